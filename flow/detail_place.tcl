source flow/common.tcl
open_stage 8_scan_stitch
read_constraints
set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port gets its own buffer; this waits for the stitch, which gives the scan outputs their drivers.
buffer_ports

# ELECTRICAL REPAIR
# This also builds the scan enable's buffer tree, which the swap left as one net.
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Ideal clocks still, so this mends logic and wires only; the clock tree stage repairs again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# Every cell's supply pins must sit on the grid's nets, and each net must be one connected grid.
global_connect
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# MACROS
check_macros

# CONSTRAINTS
# Timing is brought up to date first, so that the check's report holds nothing else.
estimate_parasitics -placement
report_tns > /dev/null
check_setup -verbose > $reports/check_setup.rpt
if {[file size $reports/check_setup.rpt] > 0} {
  error "the constraints leave gaps, see $reports/check_setup.rpt"
}

save_stage 9_detail_place
write_def $build/placed.def
write_verilog -remove_cells $::env(TAP_CELL) $build/placed.v

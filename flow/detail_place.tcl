source flow/common.tcl
open_stage 8_spares
read_constraints
set block [ord::get_db_block]

# LANE FIELDS
# Every lane group belongs to one field, groups 0 to 4 west of the die's centre line and 5 to 8 east of it. The
# global placer takes regions as exclusive only, and fields as regions leave the centre logic no room (GPL-0301),
# so a group's cells that it put across the line are moved back 2 um inside their field here, before legalizing.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set inset [to_dbu 2.0]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_datapath\.group\[(\d)\]\.} [string map {\\ ""} [$inst getName]] -> group]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$group < 5 && [$box xMax] > $centre_x} {
    $inst setLocation [expr {$centre_x - $inset - [$box dx]}] $y
    incr moved
  } elseif {$group >= 5 && [$box xMin] < $centre_x} {
    $inst setLocation [expr {$centre_x + $inset}] $y
    incr moved
  }
}
puts "LANE FIELDS moved $moved cells back into their field"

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
# The spare flops' clocks are tied off, so their clock pins are the only unclocked ones allowed.
check_setup -verbose > $reports/check_setup.rpt
set spare_flops [llength [get_cells -quiet spare_*_flop]]
set report [open $reports/check_setup.rpt]
set gaps 0
while {[gets $report line] >= 0} {
  if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> count] && $count == $spare_flops} {
    continue
  }
  if {[regexp {^\s+spare_c\d+_r\d+_flop/CLK$} $line]} {
    continue
  }
  incr gaps
}
close $report
if {$gaps > 0} {
  error "the constraints leave gaps, see $reports/check_setup.rpt"
}

save_stage 9_detail_place
write_def $build/placed.def
write_verilog -remove_cells $::env(TAP_CELL) $build/placed.v

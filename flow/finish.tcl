source flow/common.tcl
open_stage 13_detail_route
set block [ord::get_db_block]

# FILL
# Every gap in the rows gets a filler, so the wells and implants run unbroken. Decap cells are left out, since
# placed after routing they can come too close to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# SUPPLIES
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL VIEWS
# The netlist leaves out the cells that carry no logic, taps and fillers.
save_stage 14_final
write_def $build/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $build/final.v

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $build/views

# ONE CORNER
# Each model is written in a session that knows only its own corner, so that no figure of another leaks in. With
# the slow and fast corners loaded together, the fast model of route-9 took a minimum period of 879 ps for 790.
# The SRAMs have a typical view only, which stands in at every corner under the constraints' 10% derate.
set corner_libs [dict create ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS]
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/15_eco.odb

# CONSTRAINTS
# The functional mode's constraints without their driving cells, so that no arc holds a driver that the top
# then adds again.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/twister.spef
source $::env(VIEW_TIMING_STEP)

# MODEL
write_timing_model -library_name twister_$corner -cell_name twister $::env(VIEW_LIB)
puts [format "VIEWS model %s, setup %.1f ps, hold %.1f ps" $corner [worst_slack_ps max] [worst_slack_ps min]]

source flow/common.tcl
open_stage 11_repair
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# CAPACITY
# A share of each layer is held back for the detailed router's vias and pin access. M2 and M3 give more, since
# every cell pin is reached through them.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_UPPER)

# GLOBAL ROUTE
global_route -guide_file $build/route.guide -congestion_report_file $reports/route_congestion_markers.rpt -allow_congestion

# REPAIRS ON THE ROUTES
# The routes show the clock's real layers and detours, so the tree is evened out on them first, by the tool
# set's own step; the data repairs follow. Every change is made inside an incremental session, which routes
# it again at its end.
estimate_parasitics -global_routing
global_route -start_incremental
source $::env(ROUTE_CLOCK_STEP)
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect
global_route -end_incremental -guide_file $build/route.guide -congestion_report_file $reports/route_congestion_markers.rpt

# SECOND ROUND
# The hold buffers and the new routes of the first round cost some setup slack and break some slew limits,
# which a second round of repairs on the updated routes wins back.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_connect
global_route -end_incremental -guide_file $build/route.guide -congestion_report_file $reports/route_congestion_markers.rpt

# ANTENNAS
global_route -start_incremental
repair_antennas
detailed_placement
check_placement
global_connect
global_route -end_incremental -guide_file $build/route.guide -congestion_report_file $reports/route_congestion_markers.rpt

# CONGESTION
source flow/congestion_report.tcl
set adjustments [dict create M2 $::env(ROUTE_ADJUST_M2) M3 $::env(ROUTE_ADJUST_M3)]
foreach layer {M4 M5 M6 M7} {
  dict set adjustments $layer $::env(ROUTE_ADJUST_UPPER)
}
lassign [report_congestion $reports/route_congestion.txt $adjustments] overflow physical_overflow

# TIMING
estimate_parasitics -global_routing
set wns [worst_slack_ps max]
report_worst_slack -max -digits 1 > $reports/route_wns.rpt
report_tns -digits 1 >> $reports/route_wns.rpt
report_worst_slack -min -digits 1 >> $reports/route_wns.rpt
report_checks -corner slow -path_delay max -group_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/route_setup.rpt
report_checks -corner fast -path_delay min -group_count 10 -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
puts [exec cat $reports/route_wns.rpt]
source flow/clock_report.tcl
report_clock_tree $reports/route_clock

# JUDGEMENT
# Detailed routing takes an hour here, so it starts only from a global route with setup near met and no gcell
# over its whole capacity. Gcells over the adjusted capacity alone are left to the detailed router, which
# has the held-back tracks. A rejected route is kept under its own name for study.
set faults {}
if {$physical_overflow > 0} {
  lappend faults "global route overflows the whole capacity by $physical_overflow tracks, see $reports/route_congestion.txt"
}
if {$wns < $::env(ROUTE_LEAST_SLACK)} {
  lappend faults [format "setup slack on the global routes is %.1f ps, under %s ps" $wns $::env(ROUTE_LEAST_SLACK)]
}
if {[llength $faults] > 0} {
  write_db $build/12_global_route_rejected.odb
  error [join $faults "; "]
}

save_stage 12_global_route

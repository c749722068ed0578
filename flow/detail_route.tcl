source flow/common.tcl
open_stage 12_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# GUIDES
# The global route keeps its guides in the database; a database without them takes them from the file.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
if {!$guided} {
  read_guides $build/route.guide
}

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]

# VIOLATIONS
set violations 0
set report [open $reports/route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
set summary [open $reports/route_summary.txt w]
puts $summary [format "router_violations %d" $violations]
puts $summary [format "route_minutes %.1f" $minutes]
close $summary
puts [format "ROUTE %d violations after %.1f minutes" $violations $minutes]

save_stage 13_detail_route

source flow/common.tcl
open_stage 9_detail_place

# MODE
# The placed design is timed against a sign-off mode's own constraints, not the flow's.
set mode $::env(REPORT_MODE)
set ::env(FLOW_SDC) constraints/$mode.sdc
read_constraints
set block [ord::get_db_block]
estimate_parasitics -placement
set prefix $reports/place_$mode

# SETUP AT THE SLOW CORNER
report_checks -corner slow -path_delay max -group_count 20 -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -corner slow -path_delay max -group_count 1000 -endpoint_count 1 -format end -digits 1 > ${prefix}_setup_ends.rpt
report_worst_slack -max -digits 1 > ${prefix}_wns.rpt
report_tns -max -digits 1 > ${prefix}_tns.rpt

# WORST ENDS BY UNIT
# The thousand worst ends, grouped by the unit that holds the end register.
proc unit_of {name} {
  set name [regsub {/[^/]+$} [string map {\\ {}} $name] {}]
  if {[string match u_datapath.group* $name]} {
    return [expr {[string match *.u_lane.* $name] ? "lanes" : "lane group control"}]
  }
  set parts [split [regsub -all {\[[^]]*\]} $name {}] .]
  if {[lindex $parts 0] eq "u_datapath" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "ports"}]
}
set ends [open ${prefix}_setup_ends.rpt]
array set unit_count {}
array set unit_worst {}
while {[gets $ends line] >= 0} {
  if {![regexp {^(\S+) \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)} $line -> end slack]} {
    continue
  }
  set unit [unit_of $end]
  incr unit_count($unit)
  if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
    set unit_worst($unit) $slack
  }
}
close $ends
set units [open ${prefix}_setup_units.txt w]
puts $units [format "%-32s %6s %10s" unit ends worst_ps]
foreach unit [lsort -command {apply {{a b} {expr {$::unit_worst($a) < $::unit_worst($b) ? -1 : 1}}}} [array names unit_worst]] {
  puts $units [format "%-32s %6d %10.1f" $unit $unit_count($unit) $unit_worst($unit)]
}
close $units

# HOLD AT THE FAST CORNER
report_checks -corner fast -path_delay min -group_count 20 -digits 1 > ${prefix}_hold.rpt
report_worst_slack -min -digits 1 > ${prefix}_hold_wns.rpt
report_tns -min -digits 1 > ${prefix}_hold_tns.rpt

# SLEW, CAPACITANCE AND FANOUT
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
if {$mode ne "func"} {
  exit
}

# AREA
report_design_area > $reports/place_area.rpt

# UTILIZATION
# Cells, taps and macros over the core, as the specification counts it.
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "tap_area_um2 %.1f" $tap_area]
puts $summary [format "placed_cells %d" $cell_count]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary

# DENSITY MAP
source flow/density_map.tcl
write_density_map $reports/place_density.txt

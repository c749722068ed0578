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
# One character per bin of 40 rows square: the tenth of its free area that cells fill, or # where a macro covers it.
set bin [to_dbu [expr {40 * 0.27}]]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set bin_rows [expr {int(ceil(double([$core dy]) / $bin))}]
array set filled {}
array set covered {}
proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set is_macro [[$inst getMaster] isBlock]
  set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set last_column [expr {min($columns - 1, ([$box xMax] - [$core xMin]) / $bin)}]
  set first_row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set last_row [expr {min($bin_rows - 1, ([$box yMax] - [$core yMin]) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set x0 [expr {[$core xMin] + $column * $bin}]
    set width [overlap [$box xMin] [$box xMax] $x0 [expr {$x0 + $bin}]]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set y0 [expr {[$core yMin] + $row * $bin}]
      set area [expr {double($width) * [overlap [$box yMin] [$box yMax] $y0 [expr {$y0 + $bin}]]}]
      if {$is_macro} {
        set covered($column,$row) [expr {[info exists covered($column,$row)] ? $covered($column,$row) + $area : $area}]
      } else {
        set filled($column,$row) [expr {[info exists filled($column,$row)] ? $filled($column,$row) + $area : $area}]
      }
    }
  }
}
set map [open $reports/place_density.txt w]
puts $map "bin [to_um $bin] um, north row first, west column first"
for {set row [expr {$bin_rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    set whole [expr {double($bin) * $bin}]
    set blocked [expr {[info exists covered($column,$row)] ? $covered($column,$row) : 0.0}]
    set used [expr {[info exists filled($column,$row)] ? $filled($column,$row) : 0.0}]
    if {$blocked > 0.5 * $whole} {
      append line "#"
    } else {
      append line [expr {min(9, int(10.0 * $used / ($whole - $blocked)))}]
    }
  }
  puts $map $line
}
close $map

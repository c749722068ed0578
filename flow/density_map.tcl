# DENSITY MAP
# One character per bin of 40 rows square: the tenth of its free area that cells fill, or # where a macro covers
# it. Fill and decap cells are left out, so a routed block reads as its placement does.
proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

proc write_density_map {file_name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bin [to_dbu [expr {40 * 0.27}]]
  set columns [expr {int(ceil(double([$core dx]) / $bin))}]
  set bin_rows [expr {int(ceil(double([$core dy]) / $bin))}]
  array set filled {}
  array set covered {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
      continue
    }
    set is_macro [$master isBlock]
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
  set map [open $file_name w]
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
}

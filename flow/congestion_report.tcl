# CONGESTION REPORT
# Overflow over the die, and the use of horizontal tracks on the cut through the middle of each macro column.
proc report_congestion {file_name {adjustments {}}} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set horizontal {}
  set all_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
      continue
    }
    lappend all_layers $layer
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lappend horizontal $layer
    }
  }

  # OVERFLOW
  # Counted against the capacity that the layer adjustments leave, by layer, with the rows of gcells it lies in,
  # and against the whole capacity, which the adjustments give back.
  set overflow 0
  set physical_overflow 0
  set full_cells 0
  array set layer_overflow {}
  array set layer_rows {}
  for {set x 0} {$x < [llength $grid_x]} {incr x} {
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
      foreach layer $all_layers {
        set over [expr {int([$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y])}]
        set adjustment [expr {[dict exists $adjustments [$layer getName]] ? [dict get $adjustments [$layer getName]] : 0.0}]
        set whole [expr {int(floor([$grid getCapacity $layer $x $y] / (1.0 - $adjustment) + 1e-6))}]
        set physical [expr {int([$grid getUsage $layer $x $y]) - $whole}]
        if {$physical > 0} {
          incr physical_overflow $physical
        }
        if {$over > 0} {
          incr overflow $over
          incr full_cells
          set name [$layer getName]
          incr layer_overflow($name) $over
          lappend layer_rows($name) [format %.1f [to_um [lindex $grid_y $y]]]
        }
      }
    }
  }

  # MACRO COLUMNS
  # A column is a bank stack or a check store; its crossing is the cut through its middle.
  set columns {}
  foreach inst [block_macros] {
    set box [$inst getBBox]
    set key [list [$box xMin] [$box xMax]]
    if {![dict exists $columns $key]} {
      dict set columns $key [list [$inst getName] [$box yMax]]
    } else {
      lassign [dict get $columns $key] name top
      dict set columns $key [list $name [expr {max($top, [$box yMax])}]]
    }
  }

  # Nets with pins on both sides of a column's middle have to cross it; the macro's own pins count on their edge's side.
  set report [open $file_name w]
  puts $report [format "overflow %d tracks in %d gcell layers, %d tracks over the layers' whole capacity" $overflow $full_cells $physical_overflow]
  foreach name [lsort [array names layer_overflow]] {
    set rows [lsort -real -unique $layer_rows($name)]
    puts $report [format "  %s %d tracks, gcell rows from y = %s to %s um" $name $layer_overflow($name) [lindex $rows 0] [lindex $rows end]]
  }
  puts $report "column, its x range in um, the nets that must cross it, then for each horizontal layer the tracks used of those offered on the cut, over the macros and in the strip above"
  foreach key [lsort -integer -index 0 [dict keys $columns]] {
    lassign $key x0 x1
    lassign [dict get $columns $key] name top
    set crossing 0
    set middle [expr {($x0 + $x1) / 2}]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set west 0
      set east 0
      foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found px py
        if {!$found} {
          set box [[$pin getInst] getBBox]
          set px [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {$px < $middle} {
          set west 1
        } else {
          set east 1
        }
      }
      foreach pin [$net getBTerms] {
        set box [$pin getBBox]
        if {[$box xMax] < $middle} {
          set west 1
        } else {
          set east 1
        }
      }
      if {$west && $east} {
        incr crossing
      }
    }

    # Horizontal tracks used and offered on the cut, by layer, over the macros and in the strip above them
    set cut [$grid getXIdx [expr {($x0 + $x1) / 2}]]
    set line [format "%-36s %8.2f %8.2f %8d" $name [to_um $x0] [to_um $x1] $crossing]
    foreach layer $horizontal {
      set over_use 0
      set over_capacity 0
      set strip_use 0
      set strip_capacity 0
      for {set y 0} {$y < [llength $grid_y]} {incr y} {
        set use [expr {int([$grid getUsage $layer $cut $y])}]
        set capacity [expr {int([$grid getCapacity $layer $cut $y])}]
        if {[lindex $grid_y $y] < $top} {
          incr over_use $use
          incr over_capacity $capacity
        } else {
          incr strip_use $use
          incr strip_capacity $capacity
        }
      }
      append line [format "  %s %d/%d %d/%d" [$layer getName] $over_use $over_capacity $strip_use $strip_capacity]
    }
    puts $report $line
  }
  close $report
  return [list $overflow $physical_overflow]
}

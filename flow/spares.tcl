source flow/common.tcl
open_stage 8_scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]

# TILES
# The core is cut into equal tiles no larger than the pitch, and each tile with room in its rows gets one cluster,
# so no register lies further from a cluster than half a tile's diagonal. Tiles without registers get one too, since
# repair and the tree still move registers after this stage.
set core [$block getCoreArea]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
set columns [expr {int(ceil($core_width / $::env(SPARE_PITCH)))}]
set rows [expr {int(ceil($core_height / $::env(SPARE_PITCH)))}]
set tile_width [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $rows}]
set reach [expr {hypot($tile_width, $tile_height) / 2}]
puts [format "SPARE TILES %d x %d of %.3f x %.3f um, cluster reach %.1f um" $columns $rows $tile_width $tile_height $reach]

set core_x [to_um [$core xMin]]
set core_y [to_um [$core yMin]]

# MACRO KEEP-OUT
# A cluster never starts on a macro or its halo; the legalizer would carry it far.
set keep_out {}
set halo [expr {$::env(MACRO_ROW_HALO) + 1.0}]
foreach macro [block_macros] {
  set box [$macro getBBox]
  lappend keep_out [list [expr {[to_um [$box xMin]] - $halo}] [expr {[to_um [$box yMin]] - $halo}] \
    [expr {[to_um [$box xMax]] + $halo}] [expr {[to_um [$box yMax]] + $halo}]]
}

proc kept_out {x y width} {
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# CLUSTER CELLS
set kinds {}
set masters {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind name
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name is not in the libraries"
  }
  lappend kinds $kind
  dict set masters $kind $master
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "tie master $::env(SPARE_TIE) is not in the libraries"
}
set tie_pin {}
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_pin [$mterm getName]
  }
}

# CELL DENSITY
# Placed cell area in bins of 2.16 um, so that a cluster can take the emptiest spot near its tile's centre and
# push as little logic aside as possible when it is legalized.
set bin 2.16
set bin_columns [expr {int(ceil($core_width / $bin))}]
set bin_rows [expr {int(ceil($core_height / $bin))}]
set density [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set column [expr {int(($x - $core_x) / $bin)}]
  set row [expr {int(($y - $core_y) / $bin)}]
  dict incr density "$column $row" [expr {[$box dx] * [$box dy]}]
}

proc crowding {x y width} {
  set first [expr {int(($x - $::core_x) / $::bin)}]
  set last [expr {int(($x + $width - $::core_x) / $::bin)}]
  set row [expr {int(($y - $::core_y) / $::bin)}]
  set area 0
  for {set column $first} {$column <= $last} {incr column} {
    for {set near [expr {$row - 1}]} {$near <= $row + 1} {incr near} {
      if {[dict exists $::density "$column $near"]} {
        incr area [dict get $::density "$column $near"]
      }
    }
  }
  return $area
}

# CLUSTERS
# A cluster takes the least crowded point within SPARE_SEARCH of its tile's centre, on a grid of one bin, or the
# free point of the tile nearest that centre when the whole circle lies on a macro. Its cells stand in one row and
# the detailed placement legalizes them with the rest. Every input goes to the cluster's tie cell and every output
# stays open. The gates are kept from repair; the flop is not, since the tree builder stops on a flop that it may
# not touch.
set cluster_width [$tie_master getWidth]
foreach kind $kinds {
  incr cluster_width [[dict get $masters $kind] getWidth]
}
set clusters 0
set cells 0
set cluster_um [to_um $cluster_width]
set search $::env(SPARE_SEARCH)
set skipped 0
for {set column 0} {$column < $columns} {incr column} {
for {set row 0} {$row < $rows} {incr row} {
  set centre_x [expr {$core_x + ($column + 0.5) * $tile_width - $cluster_um / 2}]
  set centre_y [expr {$core_y + ($row + 0.5) * $tile_height}]
  set best {}
  for {set x [expr {$centre_x - $search}]} {$x <= $centre_x + $search} {set x [expr {$x + $bin}]} {
    for {set y [expr {$centre_y - $search}]} {$y <= $centre_y + $search} {set y [expr {$y + $bin}]} {
      if {hypot($x - $centre_x, $y - $centre_y) > $search || [kept_out $x $y $cluster_um]} {
        continue
      }
      set score [list [crowding $x $y $cluster_um] [expr {hypot($x - $centre_x, $y - $centre_y)}]]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best [list {*}$score $x $y]
      }
    }
  }
  if {$best eq ""} {
    for {set x [expr {$core_x + $column * $tile_width}]} {$x + $cluster_um < $core_x + ($column + 1) * $tile_width} {set x [expr {$x + 1.0}]} {
      for {set y [expr {$core_y + $row * $tile_height + 0.5}]} {$y < $core_y + ($row + 1) * $tile_height} {set y [expr {$y + 1.0}]} {
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {![kept_out $x $y $cluster_um] && ($best eq "" || $distance < [lindex $best 1])} {
          set best [list 0 $distance $x $y]
        }
      }
    }
  }
  if {$best eq ""} {
    incr skipped
    continue
  }
  lassign $best - - start_x start_y
  set prefix [format "spare_c%02d_r%02d" $column $row]
  set low [odb::dbNet_create $block ${prefix}_low]
  set x [expr {min([to_dbu $start_x], [$core xMax] - $cluster_width)}]
  set y [to_dbu $start_y]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  [$tie findITerm $tie_pin] connect $low
  $tie setDoNotTouch 1
  set x [expr {$x + [$tie_master getWidth]}]
  foreach kind $kinds {
    set master [dict get $masters $kind]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ni {POWER GROUND} && [$pin getIoType] eq "INPUT"} {
        $pin connect $low
      }
    }
    if {![string match SDFH* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [$master getWidth]}]
    incr cells
  }
  $low setDoNotTouch 1
  incr clusters
}
}
global_connect
source flow/spare_report.tcl
# The global placement still lets registers overlap the macros here, so their reach is judged on the routed block.
report_spares $reports/spares_created.rpt 0
puts "SPARE CLUSTERS $clusters, $skipped tiles wholly on macros, each cluster of [llength $kinds] cells and a tie cell, $cells spare cells"

save_stage 8_spares

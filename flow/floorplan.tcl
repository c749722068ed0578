source flow/common.tcl

# NETLIST
read_physical
read_timing
read_verilog $build/synth/twister.v
link_design twister
set block [ord::get_db_block]

# AREAS
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {[to_um [$twin getWidth]] * [to_um [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flop_count
  }
}

# The later buffers grow the cells, not the macros.
set scan_area [expr {$cell_area + $scan_growth}]
set grown_area [expr {$scan_area * (1.0 + $::env(CELL_GROWTH) / 100.0)}]

# OUTLINE
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set row_height [to_um [$tap_master getHeight]]
set tap_area [expr {[to_um [$tap_master getWidth]] * $row_height}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)

# Taps depend on the outline, so two rounds settle it. A row has a tap every twice the tap distance, and end caps
# on its three pieces between the macro columns.
set tap_estimate 0.0
for {set round 0} {$round < 2} {incr round} {
  set core_area [expr {($macro_area + $grown_area + $tap_estimate) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {$core_height * $aspect}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  set taps_per_row [expr {6 + int(ceil($core_width / (2.0 * $::env(TAP_DISTANCE))))}]
  set tap_estimate [expr {$rows * $taps_per_row * $tap_area}]
}

# Whole rows, and a width that is a multiple of both the site and the M5 pitch
set bank_master [[ord::get_db] findMaster fakeram7_64x256]
set stack_height [expr {2 * [to_um [$bank_master getHeight]]}]
set least_rows [expr {int(ceil(($stack_height + $::env(MIN_STRIP)) / $row_height))}]
if {$rows < $least_rows} {
  puts "FLOORPLAN height raised from $rows to $least_rows rows to keep the strip over the bank stacks"
  set rows $least_rows
}
set core_height [expr {$rows * $row_height}]
set width_step 0.432
set core_width [expr {ceil($core_area / $core_height / $width_step) * $width_step}]
puts [format "FLOORPLAN estimate asks for core %.3f x %.3f um" $core_width $core_height]

# FIXED OUTLINE
# The outline was fixed at RTL freeze. It must still sit on whole rows and width steps.
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
  set rows [expr {int(round($core_height / $row_height))}]
  set steps [expr {int(round($core_width / $width_step))}]
  if {abs($rows * $row_height - $core_height) > 1e-6 || abs($steps * $width_step - $core_width) > 1e-6} {
    error "fixed core $core_width x $core_height is not on the row height and the $width_step um step"
  }
  if {$rows < $least_rows} {
    error "fixed core of $rows rows is below the $least_rows that the bank stacks and the strip need"
  }
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set used_area [expr {$macro_area + $grown_area + $tap_estimate}]

# ARITHMETIC
puts "FLOORPLAN macros $macro_area um2"
puts [format "FLOORPLAN synthesized cells %.1f um2, %d flops" $cell_area $flop_count]
puts [format "FLOORPLAN scan flops add %.1f um2, giving %.1f um2" $scan_growth $scan_area]
puts [format "FLOORPLAN growth of %s%% gives %.1f um2" $::env(CELL_GROWTH) $grown_area]
puts [format "FLOORPLAN taps about %.1f um2" $tap_estimate]
puts [format "FLOORPLAN (%.1f + %.1f + %.1f) / %.2f = %.1f um2 of core" $macro_area $grown_area $tap_estimate $utilization $core_area]
puts [format "FLOORPLAN core %.3f x %.3f um, %d rows, aspect %.2f" $core_width $core_height $rows [expr {$core_width / $core_height}]]
puts [format "FLOORPLAN die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

set summary [open $reports/floorplan.txt w]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "flops %d" $flop_count]
puts $summary [format "scan_growth_um2 %.1f" $scan_growth]
puts $summary [format "grown_cell_area_um2 %.1f" $grown_area]
puts $summary [format "tap_estimate_um2 %.1f" $tap_estimate]
puts $summary [format "core_um %.3f %.3f" $core_width $core_height]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "rows %d" $rows]
puts $summary [format "planned_utilization_pct %.1f" [expr {100.0 * $used_area / ($core_width * $core_height)}]]
close $summary

# ROWS AND TRACKS
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

save_stage 1_floorplan

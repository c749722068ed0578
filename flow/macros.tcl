source flow/common.tcl
open_stage 1_floorplan
set block [ord::get_db_block]

# CORE EDGES
set core [$block getCoreArea]
set west [to_um [$core xMin]]
set east [to_um [$core xMax]]
set south [to_um [$core yMin]]
set north [to_um [$core yMax]]

# M4 TRACKS
# Macro pins are M4 stubs on the west edge, so each macro is moved up until its first pin sits on an M4 track.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [to_um [lindex $m4_tracks 0]]
set m4_pitch [to_um [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]

proc first_pin_offset {master orientation} {
  set height [to_um [$master getHeight]]
  set mterm [$master findMTerm {rd_out[0]}]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  set centre [expr {([to_um [$box yMin]] + [to_um [$box yMax]]) / 2.0}]
  if {$orientation in {MX R180}} {
    return [expr {$height - $centre}]
  }
  return $centre
}

proc on_track {y master orientation} {
  set pin [expr {$y + [first_pin_offset $master $orientation]}]
  set steps [expr {ceil(($pin - $::m4_origin) / $::m4_pitch - 1e-6)}]
  set snapped [expr {$::m4_origin + $steps * $::m4_pitch - [first_pin_offset $master $orientation]}]
  return [expr {round($snapped * 1000.0) / 1000.0}]
}

proc put_macro {pattern x y orientation} {
  set inst [find_macro $pattern]
  set y [on_track $y [$inst getMaster] $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACRO %-40s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orientation \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  return $inst
}

# BANK STACKS
# Each bank is a column of two macros flush with the south edge, the upper one flipped so both clock pins meet at mid-height.
# Pins face the pair's channel: the west bank of a pair is mirrored, the east bank is not.
# The upper macro starts at least a gap above the lower one before its pins go on track, since the two
# macros' M4 obstructions face each other and a track's snap alone left them 24 nm apart.
proc put_bank {bank x pins_east} {
  set low_orientation [expr {$pins_east ? "MY" : "R0"}]
  set high_orientation [expr {$pins_east ? "R180" : "MX"}]
  set low [put_macro "*u_bank_${bank}*u_sram_low*u_macro" $x $::south $low_orientation]
  set top [to_um [[$low getBBox] yMax]]
  put_macro "*u_bank_${bank}*u_sram_high*u_macro" $x [expr {$top + $::env(MACRO_STACK_GAP)}] $high_orientation
}

set bank_width [to_um [[[find_macro "*u_bank_0*u_sram_low*u_macro"] getMaster] getWidth]]
set store_width [to_um [[[find_macro "*u_sram_west*u_macro"] getMaster] getWidth]]
set channel $::env(BANK_CHANNEL)
set gap $::env(STORE_GAP)

# West pair and its channel
set bank0_x $west
set bank1_x [expr {$bank0_x + $bank_width + $channel}]
put_bank 0 $bank0_x 1
put_bank 1 $bank1_x 0

# East pair and its channel
set bank3_x [expr {$east - $bank_width}]
set bank2_x [expr {$bank3_x - $channel - $bank_width}]
put_bank 2 $bank2_x 1
put_bank 3 $bank3_x 0

# CHECK STORES
# Each store sits back to back with its pair, pins towards its own lane field.
set store_west_x [expr {$bank1_x + $bank_width + $gap}]
set store_east_x [expr {$bank2_x - $gap - $store_width}]
put_macro "*u_sram_west*u_macro" $store_west_x $south MY
put_macro "*u_sram_east*u_macro" $store_east_x $south R0

# ROWS
# Rows are cut around the macros here, so that the grid's rails and the taps follow the cut rows.
set halo $::env(MACRO_ROW_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# BUS STRIPS
# Over each pair's crossing (the inner bank and its check store) the strip above the stack is kept for the buses.
# The blockages are soft: the placer leaves the strips empty, while taps and legalizing may still use them.
set stack_top [to_um [[[find_macro "*u_bank_1*u_sram_high*u_macro"] getBBox] yMax]]
set strips [list \
  [list $bank1_x [expr {$store_west_x + $store_width}]] \
  [list $store_east_x [expr {$bank2_x + $bank_width}]]]
foreach strip $strips {
  lassign $strip x0 x1
  set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $stack_top] [to_dbu $x1] [to_dbu $north]]
  $blockage setSoft
  puts [format "BLOCKAGE %9.3f %9.3f %9.3f %9.3f" $x0 $stack_top $x1 $north]
}

# CHANNELS
# Each pair's channel, between its two banks and as tall as the stacks, is kept for the SRAM hold buffers. Both
# banks' pins face it, so cells placed in it leave no room at its mouths for the words that cross the stacks:
# in the first runs with the slot-gated v2c store the placer filled the east channel with 600 to 700 cells
# and the global route overflowed at bank 2's east edge. Soft blockages keep the global placer out, while
# the hold buffers and legalizing may still use the channels.
set channels [list \
  [list [expr {$bank0_x + $bank_width}] $bank1_x] \
  [list [expr {$bank2_x + $bank_width}] $bank3_x]]
foreach channel_box $channels {
  lassign $channel_box x0 x1
  set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $south] [to_dbu $x1] [to_dbu $stack_top]]
  $blockage setSoft
  puts [format "BLOCKAGE %9.3f %9.3f %9.3f %9.3f" $x0 $south $x1 $stack_top]
}

check_macros

save_stage 2_macros

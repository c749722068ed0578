source flow/common.tcl
open_stage 2_macros
set block [ord::get_db_block]

# M5 TRACKS
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set track_origin [to_um [lindex $tracks 0]]
set track_pitch [to_um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]

# The table's offsets count from the die's centre line, taken on the nearest M5 track.
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set centre [expr {$track_origin + round(($die_width / 2.0 - $track_origin) / $track_pitch) * $track_pitch}]

# PINS
set table [open flow/pins.csv]
set placed 0
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match port,* $line]} {
    continue
  }
  lassign [split $line ,] port direction edge layer_name offset
  if {[$block findBTerm $port] eq "NULL"} {
    error "pin table names $port, which the netlist lacks"
  }
  set x [expr {$centre + $offset}]
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  place_pin -pin_name $port -layer $layer_name -location [list $x $y] -force_to_die_boundary
  incr placed
}
close $table

# Every port must be in the table.
if {$placed != [llength [$block getBTerms]]} {
  error "pin table places $placed of [llength [$block getBTerms]] ports"
}
puts "PINS placed $placed ports about x = $centre um"

save_stage 3_pins

source flow/common.tcl
read_db $build/15_eco.odb
set block [ord::get_db_block]
set views $build/views
file mkdir $views

# PARASITICS
# ASAP7 has one set of extraction rules, so this one SPEF serves the SS, TT and FF models alike.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/twister.spef

# ABSTRACT
# Every routing layer that the block uses is blocked over the whole die, as the array's rows route nothing across
# a copy. Only M1 to M7 keep their obstructions. M8 and M9 hold nothing but the supply straps, which are the
# block's VDD and VSS pins, and the threshold implants end inside the core margin.
write_abstract_lef -bloat_occupied_layers $views/abstract.lef
set kept_layers {M1 M2 M3 M4 M5 M6 M7}
set source [open $views/abstract.lef]
set target [open $views/twister.lef w]
set in_obstructions 0
set keep 1
while {[gets $source line] >= 0} {
  set words [string map {; ""} [string trim $line]]
  if {$words eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $words eq "END"} {
    set in_obstructions 0
    set keep 1
  } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
    set keep [expr {[lindex $words 1] in $kept_layers}]
  }
  if {$keep} {
    puts $target $line
  }
}
close $source
close $target
file delete $views/abstract.lef

# PIN ORDER
# One line for each signal pin, by edge and then from west to east. x is the pin's centre from the die's west edge,
# and the offset counts from the centre line on the nearest pin track, as in the committed pin table.
set die [$block getDieArea]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]] getGridX]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_origin}]
set centre [expr {$track_origin + round(([$die xMax] / 2.0 - $track_origin) / $track_pitch) * $track_pitch}]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin [$bterm getName] has [llength $bpins] shapes"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    error "pin [$bterm getName] lies off the die's edge"
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set x [to_um [expr {$middle - [$die xMin]}]]
  set offset [to_um [expr {$middle - $centre}]]
  lappend pins [list $edge $x [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $offset]
}
set table [open $views/twister_pins.csv w]
puts $table "port,direction,edge,layer,x_um,offset_um"
foreach pin [lsort -index 0 [lsort -index 1 -real $pins]] {
  lassign $pin edge x name direction layer offset
  puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $offset]
}
close $table
puts "VIEWS [llength $pins] signal pins, abstract on [join $kept_layers {, }]"

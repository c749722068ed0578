# CLOCK ARRIVALS FOR THE VIEWS' CONSTRAINTS
# Run in OpenSTA, as the views' constraints check and an array's owner time the block: the views' netlist and SPEF,
# one corner's Liberty alone and one mode's constraints. Writes the helper's own reference pin at this corner, which
# is the one that the project's constraints take there, the registers' mean arrival, and the early and late rising
# arrival at every register clock pin, one Tcl list a line. The rising arrivals come only from the clock's rising
# edge, the registers' active one.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set mode [need VIEW_MODE]
set corner [need VIEW_CORNER]
set target [need VIEW_ARRIVALS]
set views [need VIEW_DIR]
set corner_libs [dict create ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS]
foreach lib [concat [need [dict get $corner_libs $corner]] [need MACRO_LIBS]] {
  read_liberty $lib
}
read_verilog $views/twister.v
link_design twister
read_spef $views/twister.spef
set ::clock_tree_built 1
read_sdc [need VIEW_SOURCE_SDC]
set_propagated_clock [all_clocks]

# The helper's pin is the one that the project's constraints take at this corner.
set reference [at_mean_arrival clk]
if {[llength $reference] != 4 || [lindex $reference 2] ne "-reference_pin"} {
  error "the port reference is not a clock pin: $reference"
}
set helper [get_full_name [lindex $reference 3]]
set mean [mean_clock_arrival clk]

# Macros and clock gates are no registers of the tree, and spare flops have their clock tied off and give none.
set file [open $target.new w]
puts $file [list helper $helper]
puts $file [list mean [format %.6f $mean]]
set count 0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $clock_pin] ref_name]
  if {[string match fakeram* $master] || [string match ICG* $master]} {
    continue
  }
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6} {
    puts $file [list [get_full_name $clock_pin] $early $late]
    incr count
  }
}
close $file
if {$count < 1000} {
  error "only $count register clock pins have a rising arrival at $corner"
}
file rename -force $target.new $target
puts [format "VIEWS %s %s arrivals: %d register clock pins, mean %.2f ps, helper's pin %s" $mode $corner $count $mean $helper]

# SETTINGS
# The targets are the specification's; a tighter tolerance given by the caller only serves to see the check fail.
set utilization_target 48.0
set utilization_tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 2.0}]
set aspect_min [expr {[info exists ::env(ASPECT_MIN)] ? $::env(ASPECT_MIN) : 4.5}]
set aspect_max [expr {[info exists ::env(ASPECT_MAX)] ? $::env(ASPECT_MAX) : 5.5}]

proc fail {reason} {
  puts "FAIL area: $reason"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  return $path
}

proc run_check {} {
  global utilization_target utilization_tolerance aspect_min aspect_max

  # LAYOUT
  read_lef [need_file [need TECH_LEF]]
  foreach lef [concat [need CELL_LEFS] [need MACRO_LEFS]] {
    read_lef [need_file $lef]
  }
  read_def [need_file [need CHECK_DEF]]
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]

  # OUTLINE
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {[$core dx] <= 0 || [$core dy] <= 0} {
    fail "the layout has no core area"
  }
  set core_aspect [expr {double([$core dx]) / [$core dy]}]
  set die_aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {[$die dx] / $microns}] [expr {[$die dy] / $microns}] [expr {[$core dx] / $microns}] [expr {[$core dy] / $microns}]]

  # USED AREA
  # Standard cells, taps and macros count; fill and decap cells, which only close the rows, do not.
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set spacers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_SPACER"} {
      incr spacers
    } elseif {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / ($microns * $microns)}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  puts [format "cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, %d fill cells left out" \
    $cell_area $tap_area $macro_area $core_area $spacers]
  puts [format "FIGURE utilization_pct %.2f" $utilization]
  puts [format "FIGURE core_aspect %.3f" $core_aspect]
  puts [format "FIGURE die_aspect %.3f" $die_aspect]

  # VERDICT
  set misses {}
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend misses [format "utilization %.2f%% outside %.1f +/- %.1f%%" $utilization $utilization_target $utilization_tolerance]
  }
  if {$core_aspect < $aspect_min || $core_aspect > $aspect_max} {
    lappend misses [format "core aspect %.3f outside %.2f to %.2f" $core_aspect $aspect_min $aspect_max]
  }
  if {[llength $misses]} {
    fail [join $misses ", "]
  }
  puts "PASS area"
}

if {[catch {run_check} message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
exit 0

source flow/common.tcl
read_timing
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set name $::env(ECO_NAME)

# CELLS AS THEY STAND
# Every instance, fill and taps too, with its master, place and orientation, to compare with at the end.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set cells_before [cell_places]

# PLAN
# The patch's gates, their pins and its ports, one per line, as flow/eco_patch.py wrote them from patch.v and
# patch.pins.
set gates {}
set gate_cells [dict create]
set gate_pins [dict create]
set ports [dict create]
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      lappend gates [lindex $words 1]
      dict set gate_cells [lindex $words 1] [lrange $words 2 3]
    }
    pin {
      dict lappend gate_pins [lindex $words 1] [lrange $words 2 4]
    }
    port {
      dict set ports [lindex $words 1] [list [lindex $words 2] [lrange $words 3 end]]
    }
    default {
      error "ECO plan: unknown line $line"
    }
  }
}
close $plan

# BASE PINS
# Every pin that patch.pins names must exist. An input port takes the net that is on its pin now, before any
# load pin has moved.
proc find_iterm {path} {
  set cut [string last / $path]
  set inst [[ord::get_db_block] findInst [string range $path 0 [expr {$cut - 1}]]]
  if {$cut < 1 || $inst eq "NULL"} {
    error "ECO: patch.pins names $path, and the base has no such instance"
  }
  set iterm [$inst findITerm [string range $path [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ECO: patch.pins names $path, and [$inst getName] ([[$inst getMaster] getName]) has no such pin"
  }
  return $iterm
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [iterm_centre $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $points
}

set port_nets [dict create]
set port_points [dict create]
set load_pins [dict create]
dict for {port entry} $ports {
  lassign $entry direction paths
  set iterms {}
  foreach path $paths {
    lappend iterms [find_iterm $path]
  }
  if {$direction eq "input"} {
    set net [[lindex $iterms 0] getNet]
    if {$net eq "NULL"} {
      error "ECO: input port $port joins [lindex $paths 0], which has no net"
    }
    dict set port_nets $port $net
    dict set port_points $port [net_points $net]
  } else {
    foreach iterm $iterms path $paths {
      if {[$iterm getIoType] ne "INPUT"} {
        error "ECO: output port $port moves $path, which is not an input pin"
      }
    }
    dict set load_pins $port $iterms
    set points {}
    foreach iterm $iterms {
      lappend points [iterm_centre $iterm]
    }
    dict set port_points $port $points
  }
}

# SPARES
# A spare is free while its output has no net. Its function is its master's name without the kit's suffix and
# the drive strength.
proc cell_function {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} base
  regsub {x([0-9]+|[0-9]*p[0-9]+)f?$} $base {} base
  return $base
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_r(\d+)_(\w+)$} [$inst getName] -> column row kind] || $kind eq "tie"} {
    continue
  }
  incr spare_count
  set used 0
  foreach iterm [output_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [cell_function [[$inst getMaster] getName]] $inst
  }
}
puts "ECO spares: $spare_count in the base, [llength [concat {*}[dict values $free]]] free"

# CHOICE OF SPARES
# Each gate takes the nearest free spare of its function to the mean place of the pins that its nets reach, by
# Manhattan distance. A net inside the patch counts the spares already taken for it.
set taken [dict create]
set gate_spares [dict create]
set wire_points [dict create]
set report_rows {}
foreach gate $gates {
  lassign [dict get $gate_cells $gate] cell function
  set points {}
  foreach entry [dict get $gate_pins $gate] {
    lassign $entry pin kind net
    if {$kind eq "port"} {
      lappend points {*}[dict get $port_points $net]
    } elseif {$kind eq "wire" && [dict exists $wire_points $net]} {
      lappend points {*}[dict get $wire_points $net]
    }
  }
  if {[llength $points] == 0} {
    dict for {port port_list} $port_points {
      lappend points {*}$port_list
    }
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best NULL
  set best_distance 0
  if {[dict exists $free $function]} {
    foreach inst [dict get $free $function] {
      if {[dict exists $taken [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "ECO: gate $gate ($cell) needs a free spare of function $function, and none is left"
  }
  dict set taken [$best getName] $gate
  dict set gate_spares $gate $best
  set box [$best getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  foreach entry [dict get $gate_pins $gate] {
    lassign $entry pin kind net
    if {$kind eq "wire"} {
      dict lappend wire_points $net $centre
    }
    if {[$best findITerm $pin] eq "NULL"} {
      error "ECO: gate $gate has pin $pin, which spare [$best getName] ([[$best getMaster] getName]) lacks"
    }
  }
  lappend report_rows [format "%-16s %-24s %-8s %9.3f %9.3f %9.3f %9.3f %9.3f" $gate [$best getName] $function \
    [to_um [lindex $centre 0]] [to_um [lindex $centre 1]] [to_um $x] [to_um $y] [to_um $best_distance]]
  puts "ECO gate $gate takes [$best getName] at [to_um [lindex $centre 0]] [to_um [lindex $centre 1]] um, [format %.3f [to_um $best_distance]] um from its pins' mean place"
}

# TIMING BEFORE
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/eco.spef
  read_spef $::build/eco.spef
}

proc report_slack {path_delay corner args} {
  with_output_to_variable text {report_checks -path_delay $path_delay -corner $corner -digits 1 {*}$args}
  if {[regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    return $slack
  }
  return "-"
}

proc patch_timing {label} {
  set lines {}
  lappend lines [format "%s worst setup %.1f ps, hold %.1f ps" $label [worst_slack_ps max] [worst_slack_ps min]]
  dict for {port iterms} $::load_pins {
    foreach iterm $iterms {
      set pin [get_pins -of_objects [get_cells -quiet [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
      lappend lines [format "%s %s: hold at fast %s ps, setup at slow %s ps" $label [get_full_name $pin] \
        [report_slack min fast -through $pin] [report_slack max slow -through $pin]]
    }
  }
  return $lines
}

extract_for_timing
set timing_lines [patch_timing before]

# REWIRING
# The spares' inputs leave their cluster's tie net for the patch's nets, their outputs drive new nets, and each
# listed load pin moves onto the net of its output port. Every net whose pins change is routed again.
global_route -start_incremental
set touched [dict create]

# The database refuses to rewire a dont_touch instance or net, as the spare gates are, so the mark is lifted
# for the move and put back after it.
proc move_pin {iterm target} {
  set old [$iterm getNet]
  set objects [list [$iterm getInst] $target]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set marks {}
  foreach object $objects {
    lappend marks [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] $old
  }
  $iterm connect $target
  dict set ::touched [$target getName] $target
  foreach object $objects mark $marks {
    $object setDoNotTouch $mark
  }
}

set new_nets [dict create]
proc patch_net {kind net} {
  set key $kind:$net
  if {![dict exists $::new_nets $key]} {
    if {$kind eq "port" && [dict exists $::port_nets $net]} {
      dict set ::new_nets $key [dict get $::port_nets $net]
    } else {
      set net_name eco_${::name}_$net
      if {[[ord::get_db_block] findNet $net_name] ne "NULL"} {
        error "ECO: the base already has a net $net_name"
      }
      dict set ::new_nets $key [odb::dbNet_create [ord::get_db_block] $net_name]
    }
  }
  return [dict get $::new_nets $key]
}

foreach gate $gates {
  set spare [dict get $gate_spares $gate]
  set planned [dict create]
  foreach entry [dict get $gate_pins $gate] {
    lassign $entry pin kind net
    dict set planned $pin [list $kind $net]
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $planned $pin]} {
      if {[$iterm getIoType] eq "INPUT"} {
        error "ECO: gate $gate leaves input $pin open; tie it low with 1'b0 to keep it on the tie net"
      }
      continue
    }
    lassign [dict get $planned $pin] kind net
    if {$kind ne "tie"} {
      move_pin $iterm [patch_net $kind $net]
    }
  }
}

dict for {port iterms} $load_pins {
  set target [patch_net port $port]
  foreach iterm $iterms {
    move_pin $iterm $target
  }
}

# Each touched net must still have one driver, and a new net at least one load.
dict for {net_name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    error "ECO: net $net_name has $drivers drivers after the rewiring"
  }
  if {$loads == 0 && [string match eco_* $net_name]} {
    error "ECO: net $net_name drives nothing"
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DETAILED ROUTE
# The route step keeps to metal, since a repeater on an antenna would be a new cell. The router can stop on a
# pin without access (DRT-1231) on a net that was not touched; that net's wires are taken up too and the route
# is run again.
source $::env(ECO_ROUTE_STEP)
set rerouted_also {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {eco_detailed_route $reports/eco_metal_drc.rpt} message]} {
    break
  }
  set stuck {}
  if {[string match *DRT-1231* $message]} {
    foreach {match net_name} [regexp -all -inline {net ([^ ,;:]+)} $message] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend stuck $net_name
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {$attempt >= 3 || [llength $stuck] == 0} {
    error "ECO: detailed routing stopped: $message"
  }
  lappend rerouted_also {*}$stuck
  puts "ECO route again with the wires of [join $stuck {, }] taken up"
}

set violations 0
set drc [open $reports/eco_metal_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc
set wiring_faults [eco_wiring_faults]

# CELLS UNCHANGED
# A metal-only change adds, removes, moves, turns and resizes nothing, fill and taps included.
set cells_after [cell_places]
set changed_cells {}
dict for {inst place} $cells_before {
  if {![dict exists $cells_after $inst]} {
    lappend changed_cells "removed $inst"
  } elseif {[dict get $cells_after $inst] ne $place} {
    lappend changed_cells "changed $inst: $place to [dict get $cells_after $inst]"
  }
}
dict for {inst place} $cells_after {
  if {![dict exists $cells_before $inst]} {
    lappend changed_cells "added $inst"
  }
}

# TIMING AFTER
extract_for_timing
lappend timing_lines {*}[patch_timing after]

# REPORT
set report [open $reports/eco_metal.txt w]
puts $report "ECO $name on $::env(ECO_BASE_DB)"
puts $report ""
puts $report "Spares used (places in um; target is the mean place of the pins that the gate's nets reach; distance is Manhattan)"
puts $report [format "%-16s %-24s %-8s %9s %9s %9s %9s %9s" gate spare function x y target_x target_y distance]
foreach row $report_rows {
  puts $report $row
}
puts $report ""
puts $report "Nets rerouted by the stage ([expr {[dict size $touched] + [llength $rerouted_also]}])"
foreach net_name [lsort [dict keys $touched]] {
  puts $report "  $net_name"
}
foreach net_name $rerouted_also {
  puts $report "  $net_name (DRT-1231)"
}
puts $report ""
puts $report "Router's extraction"
foreach line $timing_lines {
  puts $report "  $line"
}
puts $report ""
puts $report "router_violations $violations"
puts $report "wiring_faults $wiring_faults"
puts $report "cells_changed [llength $changed_cells]"
close $report
puts [exec cat $reports/eco_metal.txt]

if {[llength $changed_cells] > 0} {
  error "ECO: the patch changed cells: [join [lrange $changed_cells 0 9] {; }]"
}
if {$violations > 0} {
  error "ECO: the reroute left $violations violations, see $reports/eco_metal_drc.rpt"
}
if {$wiring_faults > 0} {
  error "ECO: the wiring has $wiring_faults faults after the reroute"
}

save_stage 15_eco
write_def $build/eco.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $build/eco.v

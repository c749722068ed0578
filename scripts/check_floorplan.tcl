# SESSION
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {name passed detail} {
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {$dbu / $::microns}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {$aspect >= 4.5 && $aspect <= 5.5}] [format "die %.3f x %.3f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
verdict aspect_setting [expr {$::env(CORE_ASPECT) >= 4.5 && $::env(CORE_ASPECT) <= 5.5}] "setting $::env(CORE_ASPECT)"

# The core is the one fixed at RTL freeze.
set fixed [expr {abs([um [$core dx]] - $::env(CORE_WIDTH)) < 0.001 && abs([um [$core dy]] - $::env(CORE_HEIGHT)) < 0.001}]
verdict fixed_outline $fixed [format "core %.3f x %.3f um, fixed %s x %s" [um [$core dx]] [um [$core dy]] $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]

# UTILIZATION
# Cells, taps and macros over the core.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
# The specification's band, 46% to 50%, is the routed layout's, which the area check holds at sign-off. The placed
# design has no clock tree, timing repair or hold buffers yet, which added 1.74 points on route-11 (45.28% placed,
# 47.02% routed), so here it is held to the band's upper end only, and its figure is printed.
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
set utilization_max [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 50.0}]
verdict utilization [expr {$utilization <= $utilization_max}] [format "%.2f%% of the core, at most %.1f%% placed" $utilization $utilization_max]
verdict utilization_setting [expr {$::env(CORE_UTILIZATION) == 48}] "setting $::env(CORE_UTILIZATION)%"

# MACROS
# Planned orientation of each macro: pins towards the pair's channel or the store's lane field, upper banks flipped.
# Lower banks and stores sit on the south core edge, upper banks right on top of them.
set plan {
  *u_bank_0*u_sram_low*u_macro MY
  *u_bank_0*u_sram_high*u_macro R180
  *u_bank_1*u_sram_low*u_macro R0
  *u_bank_1*u_sram_high*u_macro MX
  *u_bank_2*u_sram_low*u_macro MY
  *u_bank_2*u_sram_high*u_macro R180
  *u_bank_3*u_sram_low*u_macro R0
  *u_bank_3*u_sram_high*u_macro MX
  *u_sram_west*u_macro MY
  *u_sram_east*u_macro R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 10}] "[llength $macros] macros"
foreach {pattern orientation} $plan {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    verdict macro_orientation 0 "$pattern found [llength $found] instances"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  if {[string match *high* $pattern]} {
    set placed [expr {abs([$box yMin] - [$core yMin] - $height) < $microns / 10}]
  } else {
    set placed [expr {[$box yMin] == [$core yMin]}]
  }
  verdict macro_orientation [expr {[$inst getOrient] eq $orientation && $placed}] \
    [format "%s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# KEEP-OUTS
# No row and no cell may come within the halo of a macro.
set halo [expr {round($::env(MACRO_ROW_HALO) * $microns)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
verdict keep_out_cells [expr {$intruders == 0}] "$intruders cells within [um $halo] um of a macro"
set crossing_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr crossing_rows
      break
    }
  }
}
verdict keep_out_rows [expr {$crossing_rows == 0}] "$crossing_rows rows within the halo"
# Two strips above the pair crossings keep the buses' room, and two blockages keep the placer out of the pairs' channels.
set strips [llength [lsearch -all -inline [lmap blockage [$block getBlockages] {$blockage isSoft}] 1]]
verdict soft_blockages [expr {$strips == 4}] "$strips soft blockages over the pair crossings and the channels"

# PINS
# Every port sits on the edge and layer that the pin table gives, and none on the east or west edge.
# Its offset from the die's centre line, taken on the nearest M5 track, is the table's to within a track.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
set centre [expr {$m5_origin + round(([$die xMax] / 2.0 - $m5_origin) / $m5_pitch) * $m5_pitch}]
set table [open flow/pins.csv]
array set planned_edge {}
array set planned_offset {}
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match port,* $line]} {
    continue
  }
  lassign [split $line ,] port direction edge layer offset
  set planned_edge($port) [list $edge $layer]
  set planned_offset($port) $offset
}
close $table
set pin_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || ![info exists planned_edge($name)]} {
    lappend pin_faults "$name unplanned or not placed once"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge other
  }
  set offset [um [expr {([$box xMin] + [$box xMax]) / 2.0 - $centre}]]
  if {[list $edge $layer] ne $planned_edge($name)} {
    lappend pin_faults "$name on $edge $layer"
  } elseif {abs($offset - $planned_offset($name)) > [um $m5_pitch]} {
    lappend pin_faults [format "%s at %.3f um from the centre line" $name $offset]
  }
}
verdict pins [expr {[llength $pin_faults] == 0}] [expr {[llength $pin_faults] ? [lrange $pin_faults 0 9] : "all ports on their planned edge, layer and offset"}]

# SCAN CHAINS
# Each chain is traced from its scan input to its scan output, hop by hop from a flop's QN to the next flop's SI.
# A hop may pass through the buffers and inverters that repair put on a net.
proc next_hop {net chain} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getName] eq "scan_out\[$chain\]"} {
        return [list port $term]
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[[$pin getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {![$pin isOutputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {none {}}
}

set lengths {}
array set visited {}
set chain_faults {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    lassign [next_hop $net $chain] kind item
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "none"} {
      lappend chain_faults "chain $chain stops after $length flops"
      break
    }
    if {[info exists visited([$item getName])]} {
      lappend chain_faults "chain $chain meets [$item getName] twice"
      break
    }
    set visited([$item getName]) 1
    incr length
    set net [[$item findITerm QN] getNet]
  }
  lappend lengths $length
}
# Spare flops stay off the chains and are counted apart.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained [tcl::mathop::+ {*}$lengths]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan_chains [expr {[llength $lengths] == 8 && [llength $chain_faults] == 0}] [expr {[llength $chain_faults] ? $chain_faults : "lengths $lengths"}]
verdict scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains, $spare_flops spare flops apart"
verdict scan_balance [expr {$spread <= 1 + [tcl::mathfunc::max {*}$lengths] / 100}] "lengths differ by $spread"

# LANE GROUPS
# Each lane group's flops lie on its own field's side of the die's centre line, groups 0 to 4 west and 5 to 8
# east, so that no control copy spans the centre.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
for {set group 0} {$group < 9} {incr group} {
  set xs {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match "u_datapath.group\\\[$group\\\].*" $name] && [string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    verdict lane_group 0 "group $group has no flops"
    continue
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set inside [expr {$group < 5 ? $east < $centre_x : $west > $centre_x}]
  verdict lane_group $inside [format "group %d: %d flops from %.1f to %.1f um, %.1f um wide, centre %.1f" \
    $group [llength $xs] [um $west] [um $east] [um [expr {$east - $west}]] [um $centre_x]]
}

# LAYERS
# Signals stay on M1 to M7, and the supplies have their block pins on M8 and M9 only.
set tech [ord::get_db_tech]
set signal_top [lindex [split $::env(SIGNAL_LAYERS) -] 1]
set clock_top [lindex [split $::env(CLOCK_LAYERS) -] 1]
set top_level [[$tech findLayer M7] getRoutingLevel]
verdict signal_layers [expr {[[$tech findLayer $signal_top] getRoutingLevel] <= $top_level && [[$tech findLayer $clock_top] getRoutingLevel] <= $top_level}] "signals $::env(SIGNAL_LAYERS), clock $::env(CLOCK_LAYERS)"
verdict block_layer [expr {[$block getMaxRoutingLayer] <= $top_level}] "router's top layer level [$block getMaxRoutingLayer]"
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq {M8 M9}}] "supply pins on $supply_layers"
# VERDICT
if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"

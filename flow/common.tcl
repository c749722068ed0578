# SESSION
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# TECHNOLOGY AND CELLS
proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# TIMING VIEWS
# Reports after routing add the typical corner, at which the clock slew is judged.
proc read_timing {{typical 0}} {
  if {$typical} {
    define_corners slow fast typical
  } else {
    define_corners slow fast
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
  if {$typical} {
    foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
      read_liberty -corner typical $lib
    }
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
}

# STRICT QUERIES
# While the constraints are read, a query of theirs whose pattern matches nothing stops the stage.
# Queries from inside procedures, such as the port reference helper, are left as they are.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {query arguments} {
  set caller [info frame -2]
  if {[dict get $caller type] eq "proc"} {
    return [::loose_$query {*}$arguments]
  }
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [::loose_$query -quiet {*}$options $pattern]] == 0} {
      error "constraints: $query $pattern matches nothing"
    }
  }
  return [::loose_$query {*}$arguments]
}

# CONSTRAINTS AND WIRES
proc read_constraints {} {
  foreach query $::queries {
    rename ::$query ::loose_$query
    proc ::$query {args} "strict_query $query \$args"
  }
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach query $::queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# DATABASE
proc open_stage {name {typical 0}} {
  read_timing $typical
  read_db $::build/$name.odb
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# MACROS
proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc find_macro {pattern} {
  set found {}
  foreach inst [block_macros] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro query $pattern found [llength $found] instances"
  }
  return [lindex $found 0]
}

# UNITS
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# MACRO LEGALITY
# Each macro is fixed inside the core, on the manufacturing grid, and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [block_macros]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "MACROS [llength $macros] fixed, inside the core and apart"
}

# SLACK
# The timer keeps seconds inside, and the constraints speak in ps.
proc worst_slack_ps {side} {
  return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

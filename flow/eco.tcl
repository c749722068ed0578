source flow/common.tcl
open_stage 14_final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction is read where it was made from this same routed database; otherwise the router
# extracts the wires itself with the platform's rules.
# After the round's own changes the wires are always extracted afresh.
proc read_parasitics {{fresh 0}} {
  set slow $::env(ECO_SPEF_SLOW)
  set fast $::env(ECO_SPEF_FAST)
  set database [file mtime $::build/14_final.odb]
  if {!$fresh && [file exists $slow] && [file exists $fast] && [file mtime $slow] > $database && [file mtime $fast] > $database} {
    read_spef -corner slow $slow
    read_spef -corner fast $fast
    puts "ECO parasitics from sign-off's extraction"
    return
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/eco.spef
  read_spef $::build/eco.spef
  puts "ECO parasitics from the router's extraction"
}

# CLOCK SLEW
# Setup repair after the tree may draw a few registers away from their leaf buffer, which leaves them on a long
# clock wire. The slew is read at the slow corner, which bounds the typical one that the specification limits.
source flow/clock_report.tcl
proc slow_clock_pins {} {
  set slow {}
  foreach pin [clock_sinks] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      lappend slow $pin
    }
  }
  return $slow
}

# MISSES
proc count_misses {} {
  set misses [dict create]
  dict set misses setup [expr {[worst_slack_ps max] < 0}]
  dict set misses hold [expr {[worst_slack_ps min] < 0}]
  dict set misses electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  dict set misses clock [llength [slow_clock_pins]]
  return $misses
}

read_parasitics
set before [count_misses]
set before_setup [worst_slack_ps max]
set before_hold [worst_slack_ps min]
puts "ECO before: setup $before_setup ps, hold $before_hold ps, [dict get $before electrical] electrical misses, [dict get $before clock] slow clock pins"

# REPAIR ROUND
# Nothing is touched when the routed design meets timing and the electrical limits. Otherwise the fillers make
# room, the repairs run on extracted wires, and only the nets that they changed are routed again.
set changed 0
if {[dict get $before setup] || [dict get $before hold] || [dict get $before electrical] > 0 || [dict get $before clock] > 0} {
  set changed 1
  remove_fillers
  global_route -start_incremental

  # A leaf net with slow clock pins gets a buffer in the middle of them, which drives those pins alone.
  set slow_nets [dict create]
  foreach pin [slow_clock_pins] {
    dict lappend slow_nets [get_full_name [get_property $pin net]] $pin
  }
  dict for {net pins} $slow_nets {
    set x_sum 0.0
    set y_sum 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_property $pin instance]] getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $pins]
    set location [list [to_um [expr {$x_sum / $count}]] [to_um [expr {$y_sum / $count}]]]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pins -location $location
    puts "ECO clock buffer at $location for $count pins of $net"
  }
  if {[dict get $before electrical] > 0} {
    repair_design
  }
  if {[dict get $before setup]} {
    repair_timing -setup
  }
  if {[dict get $before hold]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  read_parasitics 1
}

# ROUTER MARKERS
set violations 0
if {$changed} {
  set report [open $reports/eco_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}

# RESULT
set summary [open $reports/eco.txt w]
puts $summary [format "changed %d" $changed]
puts $summary [format "setup_before_ps %.1f" $before_setup]
puts $summary [format "hold_before_ps %.1f" $before_hold]
puts $summary [format "electrical_before %d" [dict get $before electrical]]
puts $summary [format "slow_clock_pins_before %d" [dict get $before clock]]
set after [count_misses]
puts $summary [format "setup_after_ps %.1f" [worst_slack_ps max]]
puts $summary [format "hold_after_ps %.1f" [worst_slack_ps min]]
puts $summary [format "electrical_after %d" [dict get $after electrical]]
puts $summary [format "slow_clock_pins_after %d" [dict get $after clock]]
puts $summary [format "router_violations %d" $violations]
close $summary
puts [exec cat $reports/eco.txt]
if {$violations > 0} {
  error "the ECO round's reroute left $violations markers, see $reports/eco_drc.rpt"
}

# SPARES
source flow/spare_report.tcl
report_spares $reports/spares.rpt

save_stage 15_eco
write_def $build/eco.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $build/eco.v

source flow/common.tcl
open_stage 14_final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction is read where it was made from this same routed database; otherwise the router
# extracts the wires itself with the platform's rules.
proc read_parasitics {} {
  set slow $::env(ECO_SPEF_SLOW)
  set fast $::env(ECO_SPEF_FAST)
  set database [file mtime $::build/14_final.odb]
  if {[file exists $slow] && [file exists $fast] && [file mtime $slow] > $database && [file mtime $fast] > $database} {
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

# MISSES
proc count_misses {} {
  set misses [dict create]
  dict set misses setup [expr {[worst_slack_ps max] < 0}]
  dict set misses hold [expr {[worst_slack_ps min] < 0}]
  dict set misses electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  return $misses
}

read_parasitics
set before [count_misses]
set before_setup [worst_slack_ps max]
set before_hold [worst_slack_ps min]
puts "ECO before: setup $before_setup ps, hold $before_hold ps, [dict get $before electrical] electrical misses"

# REPAIR ROUND
# Nothing is touched when the routed design meets timing and the electrical limits. Otherwise the fillers make
# room, the repairs run on extracted wires, and only the nets that they changed are routed again.
set changed 0
if {[dict get $before setup] || [dict get $before hold] || [dict get $before electrical] > 0} {
  set changed 1
  remove_fillers
  global_route -start_incremental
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
  read_parasitics
}

# RESULT
set summary [open $reports/eco.txt w]
puts $summary [format "changed %d" $changed]
puts $summary [format "setup_before_ps %.1f" $before_setup]
puts $summary [format "hold_before_ps %.1f" $before_hold]
puts $summary [format "electrical_before %d" [dict get $before electrical]]
set after [count_misses]
puts $summary [format "setup_after_ps %.1f" [worst_slack_ps max]]
puts $summary [format "hold_after_ps %.1f" [worst_slack_ps min]]
puts $summary [format "electrical_after %d" [dict get $after electrical]]
close $summary
puts [exec cat $reports/eco.txt]

save_stage 15_eco
write_def $build/eco.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $build/eco.v

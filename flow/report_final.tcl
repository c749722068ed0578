source flow/common.tcl
open_stage 15_eco 1
set block [ord::get_db_block]

# MODE
# The routed design is timed against a sign-off mode's own constraints, behind the built tree.
set mode $::env(REPORT_MODE)
set ::clock_tree_built 1
set ::env(FLOW_SDC) constraints/$mode.sdc
read_constraints
set_propagated_clock [all_clocks]
set prefix $reports/final_$mode

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final_$mode.spef
read_spef $build/final_$mode.spef

# SETUP AT THE SLOW CORNER
report_checks -corner slow -path_delay max -group_count 10 -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup.rpt
report_worst_slack -max -digits 1 > ${prefix}_summary.rpt
report_tns -max -digits 1 >> ${prefix}_summary.rpt

# HOLD AT THE FAST CORNER
report_checks -corner fast -path_delay min -group_count 10 -fields {slew capacitance fanout} -digits 1 > ${prefix}_hold.rpt
report_worst_slack -min -digits 1 >> ${prefix}_summary.rpt
report_tns -min -digits 1 >> ${prefix}_summary.rpt

# SLEW, CAPACITANCE AND FANOUT
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
puts [exec cat ${prefix}_summary.rpt]
if {$mode ne "func"} {
  exit
}

# CLOCK TREE
# Insertion and skew at the slow corner as elsewhere in the flow, and the clock slew at the typical corner,
# where the specification bounds it.
source flow/clock_report.tcl
report_clock_tree $reports/final_clock
file delete $reports/final_clock_typical_slews.rpt
foreach pin [clock_sinks] {
  report_slews -corner typical -digits 1 $pin >> $reports/final_clock_typical_slews.rpt
}
set slowest 0.0
set slowest_pin ""
set slews [open $reports/final_clock_typical_slews.rpt]
while {[gets $slews line] >= 0} {
  if {[regexp {^(\S+) \^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $line -> pin rise fall]} {
    if {max($rise, $fall) > $slowest} {
      set slowest [expr {max($rise, $fall)}]
      set slowest_pin $pin
    }
  }
}
close $slews
set clock_summary [open $reports/final_clock.txt a]
puts $clock_summary [format "typical_slew_max_ps %.1f %s" $slowest $slowest_pin]
close $clock_summary
puts [format "CLOCK slew at the typical corner at most %.1f ps, at %s" $slowest $slowest_pin]

# AREA AND THRESHOLD FLAVOURS
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
# HOLD BUFFERS
# Every round of hold repair names its buffers hold*, so the count covers the tree, global route and ECO rounds.
set hold_count 0
set hold_ends [dict create scan_input 0 sram 0 data 0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_count
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {[$load getIoType] ne "INPUT" || [string match hold* [$load_inst getName]]} {
        continue
      }
      if {[[$load_inst getMaster] isBlock]} {
        dict incr hold_ends sram
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        dict incr hold_ends scan_input
      } else {
        dict incr hold_ends data
      }
    }
  }
}

set summary [open $reports/final_summary.txt w]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "placed_cells %d" $cell_count]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt_count / $cell_count}]]
puts $summary "hold_buffers $hold_count"
dict for {kind count} $hold_ends {
  puts $summary "hold_chain_ends_$kind $count"
}
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $reports/final_summary.txt]

# DENSITY MAP
source flow/density_map.tcl
write_density_map $reports/final_density.txt

source flow/common.tcl
open_stage 10_scan_order

# CONSTRAINTS BEHIND THE TREE
# With the tree built, the port delays count from the registers' mean clock arrival, which the constraints
# only take when they are read again. The clocks are propagated from here on.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ELECTRICAL REPAIR
repair_design

# SETUP AT THE SLOW CORNER
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# HOLD AT THE FAST CORNER
# The SRAMs ask 50 ps of hold on every input, and the scan enable is free here, so shift paths are mended too.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# HOLD BUFFERS
# A new buffer counts against the SRAMs when the chain of new buffers that it starts ends at a macro pin.
proc macro_bound {inst added} {
  for {set step 0} {$step < 32} {incr step} {
    set output {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      return 0
    }
    set next {}
    foreach pin [$output getITerms] {
      if {[$pin isInputSignal]} {
        set load [$pin getInst]
        if {[[$load getMaster] isBlock]} {
          return 1
        }
        if {[dict exists $added [$load getName]]} {
          set next $load
        }
      }
    }
    if {$next eq ""} {
      return 0
    }
    set inst $next
  }
  return 0
}

set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set added [$inst getName] $inst
  }
}
set macro_buffers 0
dict for {name inst} $added {
  incr macro_buffers [macro_bound $inst $added]
}
set summary [open $reports/hold_buffers.txt w]
puts $summary "hold_buffers [dict size $added]"
puts $summary "hold_buffers_to_srams $macro_buffers"
close $summary
puts "REPAIR [dict size $added] hold buffers, $macro_buffers of them in chains that end at an SRAM pin"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/repair_wns.rpt
report_tns -digits 1 >> $reports/repair_wns.rpt
report_worst_slack -min -digits 1 >> $reports/repair_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.rpt
puts [exec cat $reports/repair_wns.rpt]
source flow/clock_report.tcl
report_clock_tree $reports/repair_clock

save_stage 11_repair

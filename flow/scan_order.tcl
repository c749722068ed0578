source flow/common.tcl
open_stage 10_clock_tree

# CHAIN ORDER BEHIND THE TREE
# The chains were stitched by place before the tree existed, so neighbours in a chain often hang from different
# leaf buffers and the scan input of the second sees its clock later than the first launches. At the fast corner a
# direct wire then falls a few ps short of hold, and repair puts buffers on it, which also load the flop in
# function. Here each chain keeps its flops, its ports and its last flop, and is ordered again by the tree: the
# flops of one leaf run one after the other, and the chain steps from leaf to leaf where the next leaf's clock
# comes no later than the last one's, within a window of the leaves that lie next along the old order.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set window $::env(SCAN_ORDER_WINDOW)
set step_ps $::env(SCAN_ORDER_STEP)

# Spare flops stay off the chains.
proc is_scan_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

# The scan inputs on a net, through the buffers and inverters that repair put on it.
proc scan_inputs_behind {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[is_scan_flop $inst]} {
        if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI"} {
          lappend found $pin
        }
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getName]
    }
  }
  error "[$inst getName] has no clock driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock arrival at the fast corner, in ps, and the hold slack at a scan input, from the placed wires.
proc arrival_ps {inst} {
  return [expr {[get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]}]
}

proc scan_hold_slacks {} {
  set slacks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SI] getNet] ne "NULL"} {
      lappend slacks [get_property [get_pins "[$inst getName]/SI"] slack_min]
    }
  }
  return $slacks
}

proc slack_counts {slacks} {
  set below0 0
  set below_margin 0
  set worst {}
  foreach slack $slacks {
    if {$slack < 0} { incr below0 }
    if {$slack < $::env(HOLD_MARGIN)} { incr below_margin }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [format "%d scan inputs, %d below 0 ps, %d below the %s ps hold margin, worst %.1f ps" \
    [llength $slacks] $below0 $below_margin $::env(HOLD_MARGIN) $worst]
}

# TRACE
# Each chain from its input port to its output port, as the stitch left it and repair buffered it.
set chains {}
set input_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set first_net {}
  while 1 {
    set inputs [scan_inputs_behind $net]
    if {[llength $inputs] == 0} {
      break
    }
    if {[llength $inputs] != 1} {
      error "chain $chain forks after [llength $members] flops"
    }
    set pin [lindex $inputs 0]
    if {$first_net eq ""} {
      set first_net [$pin getNet]
    }
    set inst [$pin getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {[llength $members] == 0} {
    error "chain $chain has no flops"
  }
  lappend chains $members
  lappend input_nets $first_net
}

proc pair_counts {chains} {
  set same 0
  set pairs 0
  foreach members $chains {
    for {set index 1} {$index < [llength $members]} {incr index} {
      incr pairs
      if {[leaf_of [lindex $members [expr {$index - 1}]]] eq [leaf_of [lindex $members $index]]} {
        incr same
      }
    }
  }
  return [list $pairs $same]
}

lassign [pair_counts $chains] pairs same
set before_slacks [slack_counts [scan_hold_slacks]]
puts "SCAN ORDER before: $pairs flop to flop hops, $same of them within one leaf; $before_slacks"

# ORDER
proc nearest_first {members from_x from_y} {
  set left $members
  set ordered {}
  set x $from_x
  set y $from_y
  while {[llength $left] > 0} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [centre [lindex $left $index]] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    lappend ordered $inst
    lassign [centre $inst] x y
    set left [lreplace $left $best $best]
  }
  return $ordered
}

set step [expr {$step_ps}]
set ordered_chains {}
set record [open $reports/scan_order.txt w]
set arrival_rises {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [lindex $members end]
  set body [lrange $members 0 end-1]

  # Leaves in the order in which the old chain first met them.
  set leaves {}
  set leaf_members [dict create]
  foreach inst $body {
    set leaf [leaf_of $inst]
    if {![dict exists $leaf_members $leaf]} {
      lappend leaves $leaf
      dict set leaf_members $leaf {}
    }
    dict lappend leaf_members $leaf $inst
  }
  set leaf_arrival [dict create]
  foreach leaf $leaves {
    set total 0.0
    foreach inst [dict get $leaf_members $leaf] {
      set total [expr {$total + [arrival_ps $inst]}]
    }
    dict set leaf_arrival $leaf [expr {$total / [llength [dict get $leaf_members $leaf]]}]
  }

  # From the first leaf, take the earliest of the next leaves in the old order whose clock comes no later than
  # the present one's by more than the step; where none does, the one with the earliest clock.
  set left $leaves
  set current [lindex $left 0]
  set left [lrange $left 1 end]
  set leaf_order [list $current]
  while {[llength $left] > 0} {
    set candidates [lrange $left 0 [expr {$window - 1}]]
    set now [dict get $leaf_arrival $current]
    set choice {}
    foreach leaf $candidates {
      if {[dict get $leaf_arrival $leaf] <= $now + $step} {
        set choice $leaf
        break
      }
    }
    if {$choice eq ""} {
      foreach leaf $candidates {
        if {$choice eq "" || [dict get $leaf_arrival $leaf] < [dict get $leaf_arrival $choice]} {
          set choice $leaf
        }
      }
    }
    set index [lsearch -exact $left $choice]
    set left [lreplace $left $index $index]
    lappend leaf_order $choice
    set current $choice
  }

  # Within a leaf, nearest flop first from where the chain enters it.
  lassign [centre [lindex $body 0]] x y
  set ordered {}
  set previous_arrival {}
  foreach leaf $leaf_order {
    set run [nearest_first [dict get $leaf_members $leaf] $x $y]
    lassign [centre [lindex $run end]] x y
    set ordered [concat $ordered $run]
    if {$previous_arrival ne ""} {
      lappend arrival_rises [expr {[dict get $leaf_arrival $leaf] - $previous_arrival}]
    }
    set previous_arrival [dict get $leaf_arrival $leaf]
  }
  lappend ordered $last
  if {[llength $ordered] != [llength $members]} {
    error "chain $chain lost flops in the order"
  }
  lappend ordered_chains $ordered
  puts $record "chain $chain length [llength $ordered] leaves [llength $leaf_order]"
  foreach inst $ordered {
    puts $record "  [$inst getName] [leaf_of $inst]"
  }
}
close $record

# RESTITCH
# Each scan input leaves its old net for the output of the flop before it. Buffers and inverters that then drive
# nothing are taken out, since repair put them there for the old order.
set touched {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered [lindex $ordered_chains $chain]
  set previous_net [lindex $input_nets $chain]
  foreach inst $ordered {
    set pin [$inst findITerm SI]
    set old [$pin getNet]
    if {$old ne $previous_net} {
      lappend touched $old
      $pin disconnect
      $pin connect $previous_net
    }
    set previous_net [[$inst findITerm QN] getNet]
  }
}

set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set output {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      continue
    }
    if {[llength [$output getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach pin [$output getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

# REPORTS
estimate_parasitics -placement
lassign [pair_counts $ordered_chains] pairs same
set after_slacks [slack_counts [scan_hold_slacks]]
set rises [lsort -real $arrival_rises]
set positive 0
foreach rise $rises {
  if {$rise > $step} { incr positive }
}
puts "SCAN ORDER after: $pairs flop to flop hops, $same of them within one leaf; $after_slacks"
puts [format "SCAN ORDER %d steps between leaves, %d of them to a clock more than %s ps later, the latest %.1f ps; %d buffers and inverters left driving nothing were removed" \
  [llength $rises] $positive $step [lindex $rises end] $removed]
set summary [open $reports/scan_order_summary.txt w]
puts $summary "before $before_slacks"
puts $summary "after $after_slacks"
puts $summary "hops $pairs within_leaf $same leaf_steps [llength $rises] later_than_step $positive latest_rise_ps [format %.1f [lindex $rises end]] removed $removed"
close $summary

save_stage 10_scan_order

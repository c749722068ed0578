source flow/common.tcl
open_stage 7_global_place
set block [ord::get_db_block]

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set chain_count $::env(SCAN_CHAINS)
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count chains"
}

# CHAIN ENDS
# The last flop of a chain drives its scan output in operation too, so its value must be known in every cycle after
# reset, or the port is unknown. A reset alone does not ensure it, since the input skid's data registers are cleared
# by reset and then load in_data whether or not a beat is offered. The chains end on the scheduler's write-back valid
# line instead. Reset clears it, it only shifts the read valid along, and it lies beside the scan ports.
# Synthesis names a register with a synchronous reset $_SDFF_ or $_SDFFE_. One whose reset waits for its enable
# ($_SDFFCE_) does not count, so a line that synthesis changed stops the stage.
set end_pattern {u_scheduler.delay_valid*}
set ends {}
set rest {}
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  if {![string match $end_pattern $name]} {
    lappend rest $flop
  } elseif {[string match {*$_SDFF_*} $name] || [string match {*$_SDFFE_*} $name]} {
    lappend ends $flop
  } else {
    error "chain end $name has no synchronous reset"
  }
}
if {[llength $ends] < $chain_count} {
  error "only [llength $ends] flops match $end_pattern for $chain_count chain ends"
}

# Nearest end per port
set die_top [[$block getDieArea] yMax]
set chain_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
  set best {}
  set best_distance {}
  foreach flop $ends {
    lassign $flop inst x y
    set distance [expr {abs($x - $port_x) + ($die_top - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend chain_ends $best
  set ends [lsearch -all -inline -not -exact $ends $best]
}

# The line's flops that end no chain are stitched with the rest.
set rest [concat $rest $ends]

# CHAIN ORDER
# The other flops are shared out equally from west to east, and each chain snakes through its band in stripes.
# The band ends at the side nearer the chain's last flop, so the hop to it stays short.
# The sort is stable, so sorting along the stripe first and by stripe second gives the snake.
set stripe [to_dbu $::env(SCAN_STRIPE)]
set by_x [lsort -integer -index 1 $rest]
set rest_count [llength $by_x]

proc snake {members stripe turn} {
  set keyed {}
  foreach flop $members {
    lassign $flop inst x y
    set row [expr {$y / $stripe}]
    set along [expr {($row + $turn) % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along $x $y]
  }
  return [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $rest_count / $chain_count}]
  set last [expr {($chain + 1) * $rest_count / $chain_count - 1}]
  set members [lrange $by_x $first $last]
  lassign [lindex $chain_ends $chain] end_inst end_x end_y
  set best {}
  set best_distance {}
  foreach turn {0 1} {
    set ordered [snake $members $stripe $turn]
    lassign [lindex $ordered end] inst row along x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $ordered
      set best_distance $distance
    }
  }
  lappend chains [concat [lmap flop $best {lindex $flop 0}] [list $end_inst]]
}

# OUTPUT NETS
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

# STITCH
# The scan outputs are tied low in the RTL, so each port leaves its tie cell for the last flop of its chain.
set record [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $input_net
  }

  set previous $input_net
  foreach inst $members {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      error "[$inst getName] is stitched twice"
    }
    $pin connect $previous
    set previous [output_net $inst]
  }

  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach pin [$tied getITerms] {
      set driver [$pin getInst]
      if {[$pin isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }

  puts $record "chain $chain length [llength $members]"
  foreach inst $members {
    puts $record "  [$inst getName]"
  }
  puts "SCAN chain $chain of [llength $members] flops, ending on [[lindex $members end] getName]"
}
close $record

save_stage 8_scan_stitch

# The stitched netlist lets the scan and reset checks judge a stitch before the layout goes on.
write_verilog -remove_cells $::env(TAP_CELL) $build/stitched.v

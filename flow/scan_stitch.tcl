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

# CHAIN ORDER
# Each chain takes an equal share of the flops from west to east and snakes through its band in stripes.
# It ends in the stripe nearest the north edge, at the end nearer its scan output, so that the functional path
# from its last flop to the port stays short; the long wire goes to the first flop, which only shift times.
# The sort is stable, so sorting along the stripe first and by stripe second gives the snake.
set stripe [to_dbu $::env(SCAN_STRIPE)]
set by_x [lsort -integer -index 1 $flops]
set die_top [[$block getDieArea] yMax]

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
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $by_x $first $last]
  set port [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
  set best {}
  set best_distance {}
  foreach turn {0 1} {
    set ordered [snake $members $stripe $turn]
    lassign [lindex $ordered end] inst row along x y
    set distance [expr {abs($x - $port_x) + ($die_top - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $ordered
      set best_distance $distance
    }
  }
  set order [lmap flop $best {lindex $flop 0}]

  # The last flop drives its scan output in operation too, so it must be one that reset clears, or the port
  # stays unknown after reset. The reset flop nearest the end of the order takes the last place. Synthesis
  # names a register with a synchronous reset $_SDFF_ or $_SDFFE_; one whose reset waits for its enable
  # ($_SDFFCE_) does not count.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    if {[string match {*$_SDFF_*} $name] || [string match {*$_SDFFE_*} $name]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain has no flop that reset clears"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lappend chains $order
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
  puts "SCAN chain $chain of [llength $members] flops"
}
close $record

save_stage 8_scan_stitch

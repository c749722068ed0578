source flow/common.tcl
open_stage 9_detail_place
read_constraints
set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wires far above what M5 and the layers over it give, which overstates the tree's delay.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ROOT
# The clock enters at the north centre and drops to a root buffer in the middle of the strip, so the farthest
# sinks, the SRAMs at the two ends, lie the same way from it. Everything on the clock net moves below the root.
set clock_net [[$block findBTerm clk] getNet]
set die [$block getDieArea]
set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
set root [odb::dbInst_create $block $root_master clock_root]
set root_x [expr {([$die xMin] + [$die xMax] - [$root_master getWidth]) / 2}]
set root_y [expr {([$die yMin] + [$die yMax]) / 2}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
set sinks [$clock_net getITerms]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
foreach pin $sinks {
  $pin disconnect
  $pin connect $root_net
}
detailed_placement
$root setPlacementStatus FIRM
puts "CLOCK root [$root getName] at [to_um [lindex [$root getLocation] 0]] [to_um [lindex [$root getLocation] 1]] drives [llength $sinks] pins"

# TREE
# The SRAM clock pins stay on the net, so the tree builder balances them with the registers beside them. The
# clock gates' branches are balanced against the free ones by the same call.
# A bank's read gate serves registers from its channel to the rotators, 200 um apart, and the placer leaves
# it by its enable logic. The tree builder is let copy such a gate towards each group of its registers, and
# given the skew bound, by options of the router's own that the tool set passes in.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -buf_list $::env(CLOCK_TREE_BUFFERS) \
  {*}$::env(CLOCK_TREE_TOOL_OPTIONS)

# SINGLE ROOT
# The tree builder also buffers the short net from the pin to the root, which put a second BUFx24 in series with
# the root and 28 ps on every sink in route-7. That buffer is taken out again, and the pin drives the root.
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {$inst eq "NULL" || [$inst getName] eq [$root getName] || ![[$inst getMaster] isCore]} {
    continue
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "clock pin net drives [$inst getName], which is no buffer"
  }
  set extra_net [[$inst findITerm Y] getNet]
  set loads [$extra_net getITerms]
  foreach load $loads {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $clock_net
    }
  }
  puts "CLOCK removed [$inst getName] between the pin and [llength $loads] loads"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $extra_net
}

# LEGALIZE
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# REPORTS
source flow/clock_report.tcl
report_clock_tree $reports/clock_tree
report_cts -out_file $reports/clock_tree_cells.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 10_clock_tree

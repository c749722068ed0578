proc fail {reason} {
  puts "FAIL power: $reason"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  return $path
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

proc write_table {path instances} {
  set scene [sta::cmd_scene]
  set table [open $path w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach instance $instances {
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    puts $table "[get_full_name $instance]\t[get_property $instance ref_name]\t$internal\t$switching\t$leakage\t$total"
  }
  close $table
}

set started [clock seconds]
set out [need POWER_OUT]
file mkdir $out

# DESIGN
# A placed layout comes in as DEF, so that its wires can be estimated; otherwise the netlist is read alone.
foreach lib [need POWER_LIBS] {
  read_liberty [need_file $lib]
}
set def ""
if {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""} {
  set def [need_file $::env(POWER_DEF)]
  foreach lef [need POWER_LEFS] {
    read_lef [need_file $lef]
  }
  read_def $def
} else {
  read_verilog [need_file [need POWER_NETLIST]]
  link_design twister
}
puts "design read after [elapsed]"

# CONSTRAINTS AND PARASITICS
# A routed block has its tree and its extraction. A placed one has neither, so its clock stays ideal and its
# wires are estimated from the placement; a bare netlist gets pin loads only.
set spef ""
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set spef [need_file $::env(POWER_SPEF)]
  set ::clock_tree_built 1
}
read_sdc [need_file [need POWER_SDC]]
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
  report_parasitic_annotation -report_unannotated > $out/parasitics.txt
  set parasitics "extracted, [file tail $spef]"
} elseif {$def ne ""} {
  source [need_file [need POWER_RC]]
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} else {
  set parasitics "none, pin loads only"
}

# A placed block has no tree, so the clock port and each clock gate drive all their registers alone, with slews
# of nanoseconds. OpenSTA would then cut the simulated activity of those nets to what such a slew allows and
# price every clock pin at it. Every pin on the clock nets gets the slew of a built tree instead, before the
# activity is first worked out.
if {$spef eq ""} {
  set slew [need POWER_CLOCK_SLEW]
  set clock_nets [get_nets clk]
  set gates [get_cells -quiet * -filter "ref_name =~ ICG*"]
  if {[llength $gates] > 0} {
    set clock_nets [concat $clock_nets [get_nets -of_objects [get_pins -of_objects $gates -filter "direction == output"]]]
  }
  set_clock_transition $slew [all_clocks]
  set_assigned_transition $slew [get_pins -of_objects $clock_nets]
  set parasitics "$parasitics, ideal clock with $slew ps slew"
}
puts "parasitics: $parasitics, after [elapsed]"

# ACTIVITY
read_saif -scope twister [need_file [need POWER_SAIF]]
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

# POWER
report_power -digits 6 > $out/power.rpt
set instances [get_cells *]
write_table $out/instances.tsv $instances
puts "power reported after [elapsed]"

# ACTIVITY USED
# The transition density that the report took at each pin, for the reader to hold against the simulation's.
set used [open $out/activity_used.tsv w]
foreach pin [get_pins -of_objects $instances] {
  if {[get_property $pin direction] ne "internal"} {
    puts $used "[get_full_name $pin]\t[lindex [get_property $pin activity] 0]"
  }
}
close $used

# REGISTER CLOCK PINS
# Every register pin but the clock is held at its simulated duty, to the nearest hundredth, with no transitions,
# so a register's power is then that of its clock pin alone. The pins are set in one call per duty, because each
# call makes the next query propagate the activities again.
set registers [get_cells -quiet * -filter "ref_name =~ SDF* || ref_name =~ DFF*"]
if {[llength $registers] == 0} {
  fail "the netlist holds no register"
}
array set by_duty {}
set held 0
foreach pin [get_pins -of_objects $registers] {
  if {[get_property $pin direction] eq "internal" || [get_property $pin is_register_clock]} {
    continue
  }
  set duty [format %.2f [lindex [get_property $pin activity] 1]]
  lappend by_duty($duty) $pin
  incr held
}
foreach duty [array names by_duty] {
  set_power_activity -pins $by_duty($duty) -density 0 -duty $duty
}
write_table $out/clock_pins.tsv $registers
puts "register clock pins reported after [elapsed], $held data pins held"
puts "PASS power"

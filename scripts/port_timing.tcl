proc fail {reason} {
  puts "FAIL port_timing: $reason"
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

# A figure that the timer leaves open, or reads as infinite, is no figure.
proc figure {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.3f $value]
}

# Latency lines of report_clock_latency, in the order rise then fall.
proc clock_latencies {clock} {
  with_output_to_variable text "report_clock_latency -clock $clock -digits 3"
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
      lappend found $early $late
    }
  }
  if {[llength $found] != 4} {
    fail "report_clock_latency of $clock gave [expr {[llength $found] / 2}] latency lines, not 2"
  }
  return $found
}

# Every driver with a load must take its wires from the SPEF. Floating outputs, such as the SRAMs' spare read
# bits, have none to take.
proc check_annotation {} {
  with_output_to_variable text "report_parasitic_annotation -report_unannotated"
  set floating 0
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      fail "the annotation report names $name, which is no pin"
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
      incr floating
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] drivers with loads have no parasitics, such as [join [lrange $missing 0 3] {, }]"
  }
  puts "PARASITICS every loaded driver annotated, $floating floating outputs without wires"
}

proc measure {} {
  set session [need PORT_TIMING_SESSION]

  # DESIGN
  foreach lib [need PORT_TIMING_LIBS] {
    read_liberty [need_file $lib]
  }
  if {$session eq "model"} {
    read_liberty [need_file [need PORT_TIMING_MODEL]]
  }
  read_verilog [need_file [need PORT_TIMING_NETLIST]]
  link_design [need PORT_TIMING_TOP]

  # WIRES AND CONSTRAINTS
  # The parasitics come first, since a port reference that the constraints take from the tree is found while they
  # are read, and without wires it would be found on other arrivals.
  if {$session eq "flat"} {
    read_spef [need_file [need PORT_TIMING_SPEF]]
  }
  set ::clock_tree_built 1
  read_sdc [need_file [need PORT_TIMING_SDC]]
  set_propagated_clock [all_clocks]
  if {$session eq "flat"} {
    check_annotation
  }
  report_worst_slack -max -digits 1

  # CLOCK PORTS
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] [get_name $clock]
    }
  }

  # PORTS
  # Inputs give their setup and hold slack, and outputs their latest and earliest arrival. A port held by case
  # analysis gives none.
  set out [open [need PORT_TIMING_OUT] w]
  puts $out "port,quantity,value"
  set constants 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {[dict exists $clock_ports $name]} {
      puts $out "$name,slew_rise,[figure [get_property $pin slew_max_rise]]"
      puts $out "$name,slew_fall,[figure [get_property $pin slew_max_fall]]"
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set quantities {}
      incr constants
    } elseif {[get_property $port direction] eq "input"} {
      set quantities {setup_rise slack_max_rise setup_fall slack_max_fall hold_rise slack_min_rise hold_fall slack_min_fall}
    } else {
      set quantities {max_rise arrival_max_rise max_fall arrival_max_fall min_rise arrival_min_rise min_fall arrival_min_fall}
      # Sessions that compare two sets of constraints also want each output's own slack.
      if {[info exists ::env(PORT_TIMING_OUTPUT_SLACK)] && $::env(PORT_TIMING_OUTPUT_SLACK)} {
        lappend quantities setup_rise slack_max_rise setup_fall slack_max_fall hold_rise slack_min_rise hold_fall slack_min_fall
      }
    }
    if {![llength $quantities]} {
      puts $out "$name,constant,none"
    }
    foreach {quantity property} $quantities {
      puts $out "$name,$quantity,[figure [get_property $pin $property]]"
    }
  }

  # CLOCK INSERTION
  # The model carries the insertion without derates, so both sessions read it with the derates taken off.
  set_timing_derate -early -cell_delay 1.0
  set_timing_derate -late -cell_delay 1.0
  set_timing_derate -early -net_delay 1.0
  set_timing_derate -late -net_delay 1.0
  dict for {name clock} $clock_ports {
    lassign [clock_latencies $clock] early_rise late_rise early_fall late_fall
    puts $out "$name,latency_min_rise,[figure $early_rise]"
    puts $out "$name,latency_max_rise,[figure $late_rise]"
    puts $out "$name,latency_min_fall,[figure $early_fall]"
    puts $out "$name,latency_max_fall,[figure $late_fall]"
  }
  close $out
  puts "PORTS [llength [get_ports *]] measured, $constants held constant"
}

if {[catch {measure} message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
exit 0

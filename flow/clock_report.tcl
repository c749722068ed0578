# CLOCK SINKS
# Registers behind the gates and the SRAM clock pins all count, the gates themselves and the spare flops do not.
proc clock_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [get_property $pin instance]
    if {![string match ICG* [get_property $inst ref_name]] && ![string match spare_* [get_full_name $inst]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach inst [block_macros] {
    set pin [get_pins [$inst getName]/clk]
    dict set sinks [get_full_name $pin] $pin
  }
  return [dict values $sinks]
}

# INSERTION, SKEW AND SLEW
# Late arrivals at the slow corner, derates included, from the clock port to each sink.
proc report_clock_tree {prefix} {
  set report [open $prefix.txt w]
  set count 0
  set macro_count 0
  foreach pin [clock_sinks] {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set name [get_full_name $pin]
    set is_macro [string match */clk $name]
    if {$count == 0} {
      set earliest $arrival
      set latest $arrival
      set earliest_pin $name
      set latest_pin $name
      set slowest $slew
      set slowest_pin $name
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $name
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin $name
    }
    if {$is_macro} {
      puts $report [format "macro %-44s %6.1f ps, slew %5.1f ps" $name $arrival $slew]
      incr macro_count
    }
    incr count
  }
  puts $report [format "sinks %d, of them %d SRAM clock pins" $count $macro_count]
  puts $report [format "insertion_max_ps %.1f %s" $latest $latest_pin]
  puts $report [format "insertion_min_ps %.1f %s" $earliest $earliest_pin]
  puts $report [format "skew_ps %.1f" [expr {$latest - $earliest}]]
  puts $report [format "slew_max_ps %.1f %s" $slowest $slowest_pin]
  close $report
  puts [exec cat $prefix.txt]

  # The timer's own figures: latency by corner, and skew between registers that share a path
  report_clock_latency -corner slow -digits 1 > ${prefix}_latency.rpt
  report_clock_latency -corner fast -digits 1 >> ${prefix}_latency.rpt
  report_clock_skew -corner slow -digits 1 > ${prefix}_skew.rpt
  report_clock_skew -hold -corner fast -digits 1 >> ${prefix}_skew.rpt
}

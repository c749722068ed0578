# SETTINGS
# The limits are the specification's; a tighter value given by the caller only serves to see the check fail.
set insertion_limit_ps [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350.0}]
set skew_limit_ps [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/clock"}]

proc fail {reason} {
  puts "FAIL clock_tree: $reason"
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

proc run_check {} {
  global insertion_limit_ps skew_limit_ps work
  file mkdir $work

  # LAYOUT
  set layout [need_file [need CHECK_DEF]]
  read_lef [need_file [need TECH_LEF]]
  foreach lef [concat [need CELL_LEFS] [need MACRO_LEFS]] {
    read_lef [need_file $lef]
  }
  read_def $layout
  set block [ord::get_db_block]

  # SLOW CORNER
  # The SRAMs have a typical view only, which stands in at the slow corner.
  foreach lib [concat [need SLOW_LIBS] [need MACRO_LIBS]] {
    read_liberty [need_file $lib]
  }
  read_sdc [need_file [need CHECK_SDC]]
  set_propagated_clock [all_clocks]

  # PARASITICS
  # Sign-off's extraction is used when given; a routed layout is extracted here, a placed one estimated.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [need_file $::env(CHECK_SPEF)]
    set parasitics "spef"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [need_file [need PLATFORM_DIR]/rcx_patterns.rules]
    write_spef $work/clock_check.spef
    read_spef $work/clock_check.spef
    set parasitics "extracted"
  } else {
    source [need_file [need PLATFORM_DIR]/setRC.tcl]
    estimate_parasitics -placement
    set parasitics "placement"
  }
  puts "parasitics $parasitics"

  # SINKS
  # Every register clock pin and every SRAM clock pin; the clock gates pass the clock on and are not sinks.
  # Spare flops are no sinks, and their clock must stay on their cluster's tie net.
  set sinks {}
  set macro_sinks 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] && [regexp {^SDF} [$master getName]]} {
      set term [$inst findITerm CLK]
      if {$term eq "NULL" || [$term getNet] eq "NULL" || ![string match spare_*_low [[$term getNet] getName]]} {
        fail "spare flop [$inst getName] has its clock off its tie net"
      }
      incr spare_flops
      continue
    }
    if {[$master isBlock]} {
      set term [$inst findITerm clk]
      incr macro_sinks
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
      set term [$inst findITerm CLK]
    } else {
      continue
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      fail "[$inst getName] has no clock connection"
    }
    lappend sinks [$inst getName]/[[$term getMTerm] getName]
  }
  if {[llength $sinks] == 0} {
    fail "no clock sinks found"
  }

  # ARRIVALS
  # Latest rising arrival of each sink at the slow corner, with the mode's derates.
  # The timer is brought up to date first, since a pin property read before that crashed it on a routed layout.
  report_worst_slack -max
  set latest -1e9
  set earliest 1e9
  set unclocked 0
  set report [open $work/clock_sinks.txt w]
  foreach name $sinks {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    puts $report [format "%8.1f %s" $arrival $name]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $name
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $name
    }
  }
  close $report
  if {$unclocked} {
    fail "$unclocked of [llength $sinks] sinks have no clock arrival"
  }
  set skew [expr {$latest - $earliest}]
  puts "sinks [llength $sinks], of them $macro_sinks SRAM clock pins"
  puts [format "latest %.1f ps at %s" $latest $latest_pin]
  puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]
  puts [format "FIGURE clock_insertion_max_ps %.1f" $latest]
  puts [format "FIGURE clock_insertion_min_ps %.1f" $earliest]
  puts [format "FIGURE clock_skew_ps %.1f" $skew]
  puts "FIGURE clock_sinks [llength $sinks]"
  puts "FIGURE clock_spare_flops $spare_flops"

  # VERDICT
  set misses {}
  if {$latest > $insertion_limit_ps} {
    lappend misses [format "insertion %.1f ps over %.1f ps" $latest $insertion_limit_ps]
  }
  if {$skew > $skew_limit_ps} {
    lappend misses [format "skew %.1f ps over %.1f ps" $skew $skew_limit_ps]
  }
  if {[llength $misses]} {
    fail [join $misses ", "]
  }
  puts "PASS clock_tree"
}

if {[catch {run_check} message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
exit 0

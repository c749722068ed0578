# SRAM INPUT HOLD
# The worst hold slack at each SRAM's input pins, by pin group (address, write data, enables), from the routed
# netlist with one corner's parasitics and the functional constraints. Run in OpenSTA with one corner loaded.
# The specification's clocking section asks 10 ps of hold slack there, past the clock's 8 ps uncertainty, for the
# SRAMs' typical-only views. Fails when a pin group has less, when an input is missing, when a pin group has no
# timed path, or when the netlist holds no SRAM.
proc fail {reason} {
  puts "FAIL sram_hold: $reason"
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

proc measure {} {
  foreach lib [need SRAM_HOLD_LIBS] {
    read_liberty [need_file $lib]
  }
  read_verilog [need_file [need SRAM_HOLD_NETLIST]]
  link_design twister
  read_spef [need_file [need SRAM_HOLD_SPEF]]
  set ::clock_tree_built 1
  read_sdc [need_file [need SRAM_HOLD_SDC]]
  set_propagated_clock [all_clocks]

  set groups {address addr_in* "write data" wd_in* enables {we_in ce_in}}
  set macros [get_cells -quiet * -filter "ref_name =~ fakeram*"]
  if {[llength $macros] == 0} {
    fail "no SRAM in the netlist"
  }
  set margin [need SRAM_HOLD_MARGIN]
  set short 0
  set out [open [need SRAM_HOLD_OUT] w]
  puts $out "macro,group,pins,worst_hold_ps"
  foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    foreach {group patterns} $groups {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet "$macro/$pattern"]
      }
      if {[llength $pins] == 0} {
        fail "$macro has no $group pins"
      }
      set worst {}
      foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && [string is double $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        fail "$macro: no $group pin has a timed hold path"
      }
      puts $out [format "%s,%s,%d,%.1f" $macro $group [llength $pins] $worst]
      puts [format "SRAM %-48s %-10s %4d pins, worst hold %6.1f ps" $macro $group [llength $pins] $worst]
      if {$worst < $margin} {
        incr short
      }
      if {![info exists ::lowest] || $worst < $::lowest} {
        set ::lowest $worst
      }
    }
  }
  close $out
  puts [format "FIGURE sram_hold_worst_ps %.1f" $::lowest]
  if {$short > 0} {
    fail "$short SRAM pin groups have less than $margin ps of hold slack"
  }
}

if {[catch {measure} message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
puts "PASS sram_hold: every SRAM pin group has at least $::env(SRAM_HOLD_MARGIN) ps of hold slack"
exit 0

# SETTINGS
# The limit is the specification's; a tighter value given by the caller only serves to see the check fail.
set slvt_limit_pct [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]

proc fail {reason} {
  puts "FAIL vt_share: $reason"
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
  global slvt_limit_pct

  # LAYOUT
  read_lef [need_file [need TECH_LEF]]
  foreach lef [concat [need CELL_LEFS] [need MACRO_LEFS]] {
    read_lef [need_file $lef]
  }
  read_def [need_file [need CHECK_DEF]]
  set block [ord::get_db_block]

  # CELLS BY THRESHOLD
  # The kit names the flavour at the end of each cell: _R regular, _L low and _SL super-low threshold.
  # Macros, taps and fill cells have no function to speed up and are left out.
  array set counts {SLVT 0 LVT 0 RVT 0}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr counts(SLVT)
    } elseif {[string match *_ASAP7_75t_L $name]} {
      incr counts(LVT)
    } elseif {[string match *_ASAP7_75t_R $name]} {
      incr counts(RVT)
    } else {
      lappend unknown $name
    }
  }
  if {[llength $unknown]} {
    fail "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  }
  set total [expr {$counts(SLVT) + $counts(LVT) + $counts(RVT)}]
  if {$total == 0} {
    fail "the layout has no standard cells"
  }
  foreach flavour {SLVT LVT RVT} {
    puts [format "%-4s %7d cells, %5.2f%%" $flavour $counts($flavour) [expr {100.0 * $counts($flavour) / $total}]]
  }
  set share [expr {100.0 * $counts(SLVT) / $total}]
  puts "FIGURE vt_cells $total"
  puts [format "FIGURE slvt_share_pct %.2f" $share]

  # VERDICT
  if {$share > $slvt_limit_pct} {
    fail [format "SLVT share %.2f%% over %.1f%%" $share $slvt_limit_pct]
  }
  puts "PASS vt_share"
}

if {[catch {run_check} message]} {
  fail "stopped: [lindex [split $message \n] 0]"
}
exit 0

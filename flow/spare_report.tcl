# SPARE REPORT
# Lists every cluster's cells and places, and each register's distance to the nearest cluster. The stage stops
# when a spare has lost its tie or gained a load, or, once the cells are legal, when a register lies beyond
# SPARE_REACH.
proc report_spares {file {legal 1}} {
  set block [ord::get_db_block]
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+_r\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      if {[$pin getIoType] eq "OUTPUT" && $kind ne "tie" && $net ne "NULL"} {
        error "spare [$inst getName] drives [$net getName]"
      }
      if {[$pin getIoType] eq "INPUT" && ($net eq "NULL" || [$net getName] ne "${cluster}_low")} {
        error "spare input [$inst getName]/[[$pin getMTerm] getName] is off its tie net"
      }
    }
    set box [$inst getBBox]
    dict lappend clusters $cluster [list $kind [[$inst getMaster] getName] [to_um [$box xMin]] [to_um [$box yMin]] \
      [expr {[to_um [$box dx]] * [to_um [$box dy]]}]]
  }
  if {[dict size $clusters] == 0} {
    error "the layout holds no spare cells"
  }

  set out [open $file w]
  set centres {}
  set area 0.0
  set count 0
  foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set xs {}
    set ys {}
    foreach cell [dict get $clusters $cluster] {
      lassign $cell kind master x y cell_area
      puts $out [format "%-16s %-6s %-22s %9.3f %8.3f" $cluster $kind $master $x $y]
      lappend xs $x
      lappend ys $y
      set area [expr {$area + $cell_area}]
      incr count
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lappend centres [list $cluster $centre_x $centre_y]
  }

  # REGISTER DISTANCE
  set farthest 0.0
  set farthest_name {}
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest {}
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name [format "%s at %.1f %.1f" [$inst getName] $x $y]
    }
    incr registers
  }
  set summary [format "SPARES %d clusters, %d cells, %.3f um2; %d registers within %.1f um of a cluster (farthest %s)" \
    [dict size $clusters] $count $area $registers $farthest $farthest_name]
  puts $out $summary
  close $out
  puts $summary
  if {$legal && $farthest > $::env(SPARE_REACH)} {
    error "register $farthest_name lies [format %.1f $farthest] um from the nearest spare cluster, over $::env(SPARE_REACH)"
  }
}

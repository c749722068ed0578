# ECO ROUTE
# The router cures antennas on the patched nets with metal bridges alone, since its default cure may add a
# repeater, which a metal-only change cannot have.
proc eco_detailed_route {drc_report} {
  detailed_route -output_drc $drc_report -bridge_antennas -verbose 1
}

# The router's own wiring check counts opens, loose ends, rings and joints by metal alone.
proc eco_wiring_faults {} {
  return [check_wiring]
}

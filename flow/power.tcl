source flow/common.tcl
open_stage 3_pins
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# Rails at the cells' own rail width
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps over the rows
# Each strap set starts a quarter pitch in, which centres the VDD and VSS straps in their pitch.
add_pdn_stripe -grid core -layer M5 -width $::env(GRID_M5_WIDTH) -pitch $::env(GRID_M5_PITCH) -offset [expr {$::env(GRID_M5_PITCH) / 4}]
add_pdn_stripe -grid core -layer M6 -width $::env(GRID_M6_WIDTH) -pitch $::env(GRID_M6_PITCH) -offset [expr {$::env(GRID_M6_PITCH) / 4}]
add_pdn_stripe -grid core -layer M7 -width $::env(GRID_M7_WIDTH) -pitch $::env(GRID_M7_PITCH) -offset [expr {$::env(GRID_M7_PITCH) / 4}]

# Block pins: M8 from edge to edge so that abutted copies join, M9 across it
add_pdn_stripe -grid core -layer M8 -width $::env(GRID_M8_WIDTH) -pitch $::env(GRID_M8_PITCH) -offset [expr {$::env(GRID_M8_PITCH) / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $::env(GRID_M9_WIDTH) -pitch $::env(GRID_M9_PITCH) -offset [expr {$::env(GRID_M9_PITCH) / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(GRID_V6_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(GRID_V8_CUT_PITCH)

# MACRO GRID
# M5 straps over each macro meet its M4 supply pins and rise to M8 by via stacks.
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $::env(GRID_M5_WIDTH) -pitch $::env(GRID_M5_PITCH) -offset [expr {$::env(GRID_M5_PITCH) / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
# The stack's M6 and M7 pads take the size of its via arrays, and across a full-width M8 strap they broke the
# deck's 640 nm limit on M6 height and the V7 enclosure at the strap's edge, so each array keeps to a few rows.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $::env(GRID_V6_CUT_PITCH) -max_rows $::env(GRID_MACRO_STACK_ROWS)

pdngen

save_stage 4_power

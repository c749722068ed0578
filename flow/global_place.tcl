source flow/common.tcl
open_stage 6_scan_swap
read_constraints

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage 7_global_place

source flow/common.tcl
open_stage 4_power

# TAPS AND END CAPS
# The tap cell serves as the end cap too, since the kit has no cell of that class.
set halo $::env(MACRO_ROW_HALO)
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(TAP_DISTANCE) -halo_width_x $halo -halo_width_y $halo
global_connect

save_stage 5_taps

# SETTINGS
# A mutant's copy of the RTL, synthesized for its equivalence proof: the proof's top, with the modules that the
# proof leaves out kept as black boxes.
set out_dir $::env(MUTANT_OUT)
set top $::env(MUTANT_TOP)
set rtl_files $::env(MUTANT_RTL)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# As in the project's synthesis, registers stay one to one with the RTL and keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set boxes {}
foreach module $::env(MUTANT_BOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top -boxes_by_parameters {*}$boxes {*}$rtl_files

# CLOCK GATES
set_dont_touch [get_cells -hierarchical *u_clock_gate*]

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/net.v

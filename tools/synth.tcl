# SETTINGS
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first so that their ps and fF set the units, and the SRAM views last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Flops without a scan twin are barred, so that every register can take the scan flop later.
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers stay one to one with the RTL, so that the per-group control copies survive and the equivalence check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
read_rtl -top twister {*}$rtl_files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CLOCK GATES
# The instantiated gates stay as written, also those that a constant enable would remove.
set_dont_touch [get_cells -hierarchical *u_clock_gate*]

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/twister.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

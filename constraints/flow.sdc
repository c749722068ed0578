# FUNCTIONAL CONSTRAINTS
source [file join [file dirname [info script]] func.sdc]

# SCAN ENABLE
# Layout leaves the scan enable free, so that shift paths and the clock gates' test pins get hold repair.
unset_case_analysis [get_ports scan_en]

# Shifting runs at 10 ns with 5 ns left for the port, so the enable's tree gets the whole functional period here rather than a functional input's share.
set_input_delay {*}$outside -max 0 [get_ports scan_en]

# SRAM HOLD MARGIN
# The SRAMs' views are typical only and give one hold time, 50 ps, to every input at every slew and corner. Their
# delays take a 10% derate in the functional constraints, but their hold time takes none, so the routed block holds
# a further 5 ps, 10% of that hold time, at their inputs alone: 10 ps past the clock's 8 ps uncertainty. Repair
# works on placement estimates, and routing and sign-off's extraction can each take a few ps from a short path, so
# the SRAM clock pins take 18 ps of hold uncertainty here against the clock's 8. With repair's hold margin of 5 ps
# on every path, the SRAM inputs are aimed at 15 ps and every other input at 5 ps, and the ECO round mends any
# SRAM input left under 10 ps on the routed block.
set_clock_uncertainty -hold 18 [get_pins {*.u_macro/clk}]

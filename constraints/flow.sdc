# FUNCTIONAL CONSTRAINTS
source [file join [file dirname [info script]] func.sdc]

# SCAN ENABLE
# Layout leaves the scan enable free, so that shift paths and the clock gates' test pins get hold repair.
unset_case_analysis [get_ports scan_en]

# Shifting runs at 10 ns with 5 ns left for the port, so the enable's tree gets the whole functional period here rather than a functional input's share.
set_input_delay {*}$outside -max 0 [get_ports scan_en]

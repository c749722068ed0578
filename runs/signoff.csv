name,figure,value
twister,bench_cycles,17943
twister,bench_sustained_pct,97
twister,cell_area_um2,18060
twister,core_area_um2,69837.7
twister,die_area_um2,72918.4
twister,excepted_endpoints,0
twister,exceptions,1
twister,hold_slack_ns,0.005532
twister,period_ns,0.941
twister,power_mw,144.773
twister,setup_slack_ns,0.072693
twister,synth_cells,88651
twister,timed_endpoints,149497
twister,wire_length_um,1.84409e+06

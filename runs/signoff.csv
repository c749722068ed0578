name,figure,value
twister,bench_cycles,17943
twister,bench_sustained_pct,97
twister,cell_area_um2,17499.5
twister,core_area_um2,69837.7
twister,die_area_um2,72918.4
twister,excepted_endpoints,0
twister,exceptions,1
twister,hold_slack_ns,0.007509
twister,period_ns,0.941
twister,power_mw,120.979
twister,setup_slack_ns,0.042811
twister,synth_cells,76636
twister,timed_endpoints,152477
twister,wire_length_um,1.78072e+06

name,figure,value
eco_hold,bench_cycles,17943
eco_hold,bench_sustained_pct,97
eco_hold,cell_area_um2,17499.5
eco_hold,core_area_um2,69837.7
eco_hold,die_area_um2,72918.4
eco_hold,excepted_endpoints,0
eco_hold,exceptions,1
eco_hold,hold_slack_ns,0.007834
eco_hold,period_ns,0.941
eco_hold,power_mw,120.979
eco_hold,setup_slack_ns,0.042811
eco_hold,synth_cells,76636
eco_hold,timed_endpoints,152477
eco_hold,wire_length_um,1.78073e+06
twister,bench_cycles,17943
twister,bench_sustained_pct,97
twister,cell_area_um2,17654.6
twister,core_area_um2,69837.7
twister,die_area_um2,72918.4
twister,excepted_endpoints,0
twister,exceptions,1
twister,hold_slack_ns,0.006784
twister,period_ns,0.941
twister,power_mw,122.317
twister,setup_slack_ns,0.053487
twister,synth_cells,76659
twister,timed_endpoints,153059
twister,wire_length_um,1.8632e+06

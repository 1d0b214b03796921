name,figure,value
tcr,bench_search_cycles,81844
tcr,bench_sweep_cycles,10230
tcr,cell_area_um2,934755
tcr,core_area_um2,2.71819e+06
tcr,die_area_um2,2.84199e+06
tcr,excepted_endpoints,4198
tcr,exceptions,32
tcr,hold_slack_ns,0.070911
tcr,max_delays_ns,7.518
tcr,period_ns,7.518
tcr,power_mw,75.7018
tcr,setup_slack_ns,0.169746
tcr,synth_cells,37853
tcr,timed_endpoints,60009
tcr,wire_length_um,2.24164e+06

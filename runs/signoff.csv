name,figure,value
tcr,bench_search_cycles,81844
tcr,bench_sweep_cycles,10230
tcr,cell_area_um2,937270
tcr,core_area_um2,2.71819e+06
tcr,die_area_um2,2.84199e+06
tcr,excepted_endpoints,4202
tcr,exceptions,32
tcr,hold_slack_ns,0.021195
tcr,max_delays_ns,7.518
tcr,period_ns,7.518
tcr,power_mw,74.906
tcr,setup_slack_ns,1.02889
tcr,synth_cells,37853
tcr,timed_endpoints,59958
tcr,wire_length_um,2.25144e+06
tcr150,bench_search_cycles,81844
tcr150,bench_sweep_cycles,10230
tcr150,cell_area_um2,937270
tcr150,core_area_um2,2.71819e+06
tcr150,die_area_um2,2.84199e+06
tcr150,excepted_endpoints,4202
tcr150,exceptions,32
tcr150,hold_slack_ns,0.021195
tcr150,max_delays_ns,6.666
tcr150,period_ns,6.666
tcr150,power_mw,84.4568
tcr150,setup_slack_ns,0.202893
tcr150,synth_cells,37853
tcr150,timed_endpoints,59958
tcr150,wire_length_um,2.25144e+06
tcr150_enable_eco,bench_search_cycles,81845
tcr150_enable_eco,bench_sweep_cycles,10230
tcr150_enable_eco,cell_area_um2,994837
tcr150_enable_eco,core_area_um2,2.71819e+06
tcr150_enable_eco,die_area_um2,2.84199e+06
tcr150_enable_eco,excepted_endpoints,4772
tcr150_enable_eco,exceptions,32
tcr150_enable_eco,hold_slack_ns,0.047741
tcr150_enable_eco,max_delays_ns,6.666
tcr150_enable_eco,period_ns,6.666
tcr150_enable_eco,power_mw,87.6838
tcr150_enable_eco,setup_slack_ns,0.302687
tcr150_enable_eco,synth_cells,41807
tcr150_enable_eco,timed_endpoints,63264
tcr150_enable_eco,wire_length_um,2.40293e+06
tcr_enable_eco,bench_search_cycles,81845
tcr_enable_eco,bench_sweep_cycles,10230
tcr_enable_eco,cell_area_um2,994837
tcr_enable_eco,core_area_um2,2.71819e+06
tcr_enable_eco,die_area_um2,2.84199e+06
tcr_enable_eco,excepted_endpoints,4772
tcr_enable_eco,exceptions,32
tcr_enable_eco,hold_slack_ns,0.047741
tcr_enable_eco,max_delays_ns,7.518
tcr_enable_eco,period_ns,7.518
tcr_enable_eco,power_mw,77.7695
tcr_enable_eco,setup_slack_ns,1.12869
tcr_enable_eco,synth_cells,41807
tcr_enable_eco,timed_endpoints,63264
tcr_enable_eco,wire_length_um,2.40293e+06

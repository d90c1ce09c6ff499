name,figure,value
nmc_bank,bench_fills_per_kcycle,1000
nmc_bank,bench_nodes_per_kcycle,4000
nmc_bank,bench_pop_latency_cycles,3
nmc_bank,bench_request_latency_cycles,8
nmc_bank,cell_area_um2,4406.69
nmc_bank,core_area_um2,19960.3
nmc_bank,die_area_um2,19960.3
nmc_bank,excepted_endpoints,948
nmc_bank,exceptions,14
nmc_bank,hold_slack_ns,0.007981
nmc_bank,max_delays_ns,1
nmc_bank,period_ns,1
nmc_bank,power_mw,31.8484
nmc_bank,setup_slack_ns,0.064405
nmc_bank,synth_cells,24409
nmc_bank,timed_endpoints,40016
nmc_bank,wire_length_um,272962
nmc_top,bench_fills_per_kcycle,1000
nmc_top,bench_nodes_per_kcycle,4000
nmc_top,bench_pop_latency_cycles,3
nmc_top,bench_request_latency_cycles,8
nmc_top,cell_area_um2,4297.89
nmc_top,core_area_um2,126026
nmc_top,die_area_um2,126332
nmc_top,excepted_endpoints,6544
nmc_top,exceptions,24
nmc_top,hold_slack_ns,0.015535
nmc_top,max_delays_ns,1
nmc_top,period_ns,1
nmc_top,power_mw,150.608
nmc_top,setup_slack_ns,0.011499
nmc_top,synth_cells,18513
nmc_top,timed_endpoints,61540
nmc_top,wire_length_um,515951
nmc_top_eco,bench_fills_per_kcycle,1000
nmc_top_eco,bench_nodes_per_kcycle,4000
nmc_top_eco,bench_pop_latency_cycles,3
nmc_top_eco,bench_request_latency_cycles,8
nmc_top_eco,cell_area_um2,4317.59
nmc_top_eco,core_area_um2,126026
nmc_top_eco,die_area_um2,126332
nmc_top_eco,eco_cells_changed,159
nmc_top_eco,excepted_endpoints,6480
nmc_top_eco,exceptions,24
nmc_top_eco,hold_slack_ns,0.014442
nmc_top_eco,max_delays_ns,1
nmc_top_eco,period_ns,1
nmc_top_eco,power_mw,149.817
nmc_top_eco,setup_slack_ns,0.029215
nmc_top_eco,synth_cells,18264
nmc_top_eco,timed_endpoints,61380
nmc_top_eco,wire_length_um,534006

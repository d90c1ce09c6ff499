name,figure,value
nmc_bank,bench_fills_per_kcycle,1000
nmc_bank,bench_nodes_per_kcycle,4000
nmc_bank,bench_pop_latency_cycles,3
nmc_bank,bench_request_latency_cycles,8
nmc_bank,cell_area_um2,4395.46
nmc_bank,core_area_um2,18977.5
nmc_bank,die_area_um2,18977.5
nmc_bank,excepted_endpoints,938
nmc_bank,exceptions,14
nmc_bank,hold_slack_ns,0.011396
nmc_bank,max_delays_ns,1
nmc_bank,period_ns,1
nmc_bank,power_mw,31.7948
nmc_bank,setup_slack_ns,0.03659
nmc_bank,synth_cells,24363
nmc_bank,timed_endpoints,39976
nmc_bank,wire_length_um,268784

name,figure,value
mlse_tile,bench_cycles,3464
mlse_tile,bench_idle_end_ns,3534.38
mlse_tile,bench_idle_start_ns,54.375
mlse_tile,bench_symbol_rate_gsps,27.5862
mlse_tile,bench_workload_end_ns,2538.22
mlse_tile,bench_workload_start_ns,572.895
mlse_tile,cell_area_um2,2335.48
mlse_tile,core_area_um2,3764.79
mlse_tile,die_area_um2,4058.96
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.004196
mlse_tile,period_ns,0.87
mlse_tile,power_mw,12.5773
mlse_tile,setup_slack_ns,0.002843
mlse_tile,synth_cells,15213
mlse_tile,timed_endpoints,9740
mlse_tile,wire_length_um,82884.5
mlse_top,bench_cycles,3464
mlse_top,bench_idle_end_ns,3534.38
mlse_top,bench_idle_start_ns,54.375
mlse_top,bench_symbol_rate_gsps,27.5862
mlse_top,bench_workload_end_ns,2538.22
mlse_top,bench_workload_start_ns,572.895
mlse_top,cell_area_um2,4947.13
mlse_top,core_area_um2,66161.2
mlse_top,die_area_um2,67286.6
mlse_top,excepted_endpoints,8
mlse_top,exceptions,4
mlse_top,hold_slack_ns,0.003173
mlse_top,max_delays_ns,2.935
mlse_top,period_ns,0.87
mlse_top,power_mw,158.305
mlse_top,setup_slack_ns,0.010792
mlse_top,synth_cells,22138
mlse_top,timed_endpoints,34512
mlse_top,wire_length_um,494658
mlse_top_eco,bench_cycles,3464
mlse_top_eco,bench_idle_end_ns,3534.38
mlse_top_eco,bench_idle_start_ns,54.375
mlse_top_eco,bench_symbol_rate_gsps,27.5862
mlse_top_eco,bench_workload_end_ns,2538.22
mlse_top_eco,bench_workload_start_ns,572.895
mlse_top_eco,cell_area_um2,5022.87
mlse_top_eco,core_area_um2,66161.2
mlse_top_eco,die_area_um2,67286.6
mlse_top_eco,excepted_endpoints,8
mlse_top_eco,exceptions,4
mlse_top_eco,hold_slack_ns,0.010991
mlse_top_eco,max_delays_ns,2.935
mlse_top_eco,period_ns,0.87
mlse_top_eco,power_mw,158.256
mlse_top_eco,setup_slack_ns,0.001239
mlse_top_eco,synth_cells,22138
mlse_top_eco,timed_endpoints,34652
mlse_top_eco,wire_length_um,488786

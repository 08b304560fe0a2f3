name,figure,value
mlse_tile,bench_cycles,3464
mlse_tile,bench_idle_end_ns,3867.5
mlse_tile,bench_idle_start_ns,59.5
mlse_tile,bench_symbol_rate_gsps,25.2101
mlse_tile,bench_workload_end_ns,2777.46
mlse_tile,bench_workload_start_ns,626.892
mlse_tile,cell_area_um2,2320.47
mlse_tile,core_area_um2,3764.79
mlse_tile,die_area_um2,4058.96
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.010194
mlse_tile,period_ns,0.952
mlse_tile,power_mw,8.22611
mlse_tile,setup_slack_ns,0.034625
mlse_tile,synth_cells,15053
mlse_tile,timed_endpoints,9700
mlse_tile,wire_length_um,84598.5

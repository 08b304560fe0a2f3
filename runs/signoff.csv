name,figure,value
mlse_tile,bench_cycles,3464
mlse_tile,bench_idle_end_ns,3867.5
mlse_tile,bench_idle_start_ns,59.5
mlse_tile,bench_symbol_rate_gsps,25.2101
mlse_tile,bench_workload_end_ns,2777.46
mlse_tile,bench_workload_start_ns,626.892
mlse_tile,cell_area_um2,2299.82
mlse_tile,core_area_um2,3764.79
mlse_tile,die_area_um2,4058.96
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.007295
mlse_tile,period_ns,0.952
mlse_tile,power_mw,11.2813
mlse_tile,setup_slack_ns,0.007818
mlse_tile,synth_cells,15029
mlse_tile,timed_endpoints,9700
mlse_tile,wire_length_um,80763.1
mlse_top,bench_cycles,3464
mlse_top,bench_idle_end_ns,3867.5
mlse_top,bench_idle_start_ns,59.5
mlse_top,bench_symbol_rate_gsps,25.2101
mlse_top,bench_workload_end_ns,2777.46
mlse_top,bench_workload_start_ns,626.892
mlse_top,cell_area_um2,4890.32
mlse_top,core_area_um2,66161.2
mlse_top,die_area_um2,67286.6
mlse_top,excepted_endpoints,8
mlse_top,exceptions,4
mlse_top,hold_slack_ns,0.004658
mlse_top,max_delays_ns,2.976
mlse_top,period_ns,0.952
mlse_top,power_mw,142.066
mlse_top,setup_slack_ns,0.015306
mlse_top,synth_cells,22042
mlse_top,timed_endpoints,34572
mlse_top,wire_length_um,495127

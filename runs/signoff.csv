name,figure,value
frd_shard,bench_core_reset_response_kept_to,3
frd_shard,bench_core_reset_response_slverr_from,5
frd_shard,bench_idle_latency_cycles,13
frd_shard,bench_requests_per_cycle,3.116
frd_shard,bench_workload_end_ns,2747.7
frd_shard,bench_workload_start_ns,395.7
frd_shard,cell_area_um2,5410.86
frd_shard,core_area_um2,13488.2
frd_shard,die_area_um2,13718.3
frd_shard,excepted_endpoints,0
frd_shard,exceptions,2
frd_shard,hold_slack_ns,0.010079
frd_shard,period_ns,1.176
frd_shard,power_mw,23.2237
frd_shard,setup_slack_ns,0.012367
frd_shard,synth_cells,31428
frd_shard,timed_endpoints,26878
frd_shard,wire_length_um,239626
frd_shard-eco,bench_core_reset_response_kept_to,3
frd_shard-eco,bench_core_reset_response_slverr_from,5
frd_shard-eco,bench_idle_latency_cycles,13
frd_shard-eco,bench_read_pass_requests_per_cycle,3.139
frd_shard-eco,bench_requests_per_cycle,3.116
frd_shard-eco,bench_workload_end_ns,2747.7
frd_shard-eco,bench_workload_start_ns,395.7
frd_shard-eco,cell_area_um2,5449.71
frd_shard-eco,core_area_um2,13488.2
frd_shard-eco,die_area_um2,13718.3
frd_shard-eco,excepted_endpoints,0
frd_shard-eco,exceptions,2
frd_shard-eco,hold_slack_ns,0.010981
frd_shard-eco,period_ns,1.176
frd_shard-eco,power_mw,23.2858
frd_shard-eco,setup_slack_ns,0.014175
frd_shard-eco,synth_cells,31010
frd_shard-eco,timed_endpoints,26882
frd_shard-eco,wire_length_um,253184
frd_top,bench_idle_latency_cycles,13
frd_top,bench_requests_per_cycle,3.116
frd_top,bench_workload_end_ns,2747.7
frd_top,bench_workload_start_ns,395.7
frd_top,cell_area_um2,6731.18
frd_top,core_area_um2,149256
frd_top,die_area_um2,150080
frd_top,excepted_endpoints,8
frd_top,exceptions,8
frd_top,hold_slack_ns,0.003465
frd_top,max_delays_ns,3.528
frd_top,period_ns,1.176
frd_top,power_mw,207.473
frd_top,setup_slack_ns,0.01997
frd_top,synth_cells,29212
frd_top,timed_endpoints,40010
frd_top,wire_length_um,921376
frd_top-eco,bench_idle_latency_cycles,13
frd_top-eco,bench_read_pass_requests_per_cycle,3.139
frd_top-eco,bench_requests_per_cycle,3.116
frd_top-eco,bench_workload_end_ns,2747.7
frd_top-eco,bench_workload_start_ns,395.7
frd_top-eco,cell_area_um2,6731.18
frd_top-eco,core_area_um2,149256
frd_top-eco,die_area_um2,150080
frd_top-eco,excepted_endpoints,8
frd_top-eco,exceptions,8
frd_top-eco,hold_slack_ns,0.003465
frd_top-eco,max_delays_ns,3.528
frd_top-eco,period_ns,1.176
frd_top-eco,power_mw,207.974
frd_top-eco,setup_slack_ns,0.01997
frd_top-eco,synth_cells,29212
frd_top-eco,timed_endpoints,40010
frd_top-eco,wire_length_um,921376

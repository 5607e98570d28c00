name,figure,value
tps,bench_bist_cycles,4503
tps,bench_busy_end_ns,74248
tps,bench_busy_start_ns,52482
tps,bench_cycles,81070
tps,bench_idle_end_ns,47958
tps,bench_idle_start_ns,42873
tps,bench_lanes,4
tps,bench_refresh_cycles,2129
tps,bench_report_latency_cycles,1396
tps,bench_vector_interval_cycles,9
tps,cell_area_um2,26551.5
tps,core_area_um2,56177.6
tps,die_area_um2,58299.5
tps,excepted_endpoints,184
tps,exceptions,15
tps,hold_slack_ns,0.002934
tps,max_delays_ns,19.017
tps,multicycles,9
tps,period_ns,1.017
tps,power_mw,217.239
tps,setup_slack_ns,0.006534
tps,synth_cells,171373
tps,timed_endpoints,233295
tps,vector_interval_times_lanes,36
tps,wire_length_um,1.00768e+06

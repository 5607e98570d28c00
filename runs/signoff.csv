name,figure,value
tps,bench_bist_cycles,4503
tps,bench_busy_end_ns,74282
tps,bench_busy_start_ns,52512
tps,bench_cycles,81103
tps,bench_idle_end_ns,47987
tps,bench_idle_start_ns,42902
tps,bench_lanes,4
tps,bench_refresh_cycles,2129
tps,bench_report_latency_cycles,1405
tps,bench_vector_interval_cycles,9

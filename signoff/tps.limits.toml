kind = "block"
kit = "asap7"
cells = 340000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 5.0
macro_mw.fakeram_256x64 = 7.0

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.017
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "in_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "out_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "bist_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "vector_interval_times_lanes"
value = "bench_vector_interval_cycles * bench_lanes"
max = 36.0

[[goal]]
figure = "bench_max_refresh_cycles"
max = 2400

[[goal]]
figure = "bench_max_report_latency_cycles"
max = 2000

[[goal]]
figure = "bench_max_bist_cycles"
max = 20000

[[goal]]
figure = "die_area_um2"
min = 58299
max = 58300

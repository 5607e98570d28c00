include = "signoff/tps.limits.toml"
design = "design.json"

[vars]
work = "build/flow"
power_from = "busy_start_ns"
power_to = "busy_end_ns"

[files]
synth = "$work/results/asap7/tps/base/1_2_yosys.v"
odb = "$work/results/asap7/tps/base/6_final.odb"
gds = "$work/results/asap7/tps/base/6_final.gds"

# power over the workload's busy window; scripts/check_idle_power.sh sets the idle one through -D
[power]
from_ns = "$power_from"
to_ns = "$power_to"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "the tester drives bist_start at its own rate, so it passes a two-flop synchronizer"

# budgets for port and mode pairs that the locked limits leave open
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.51]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

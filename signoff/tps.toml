include = "signoff/tps.limits.toml"
design = "design.json"
# 220,000 instances flat: every tool gets four times its usual time
patience = 4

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

[[coverage.exclude]]
module = "tps_bist"
text = ["default: begin"]
reason = "the state register only ever holds its seven named codes (IDLE to RELEASE), so the default arm, for the eighth code, cannot be entered"

[[coverage.exclude]]
module = "tps_factor_exponent"
text = ["default: begin"]
reason = "the state register only ever holds its three named codes, so the default arm cannot be entered"

[[coverage.exclude]]
module = "tps_ingress"
text = ["default: mode_next = INIT;"]
reason = "the admission mode only ever holds its three named codes, so its default arm cannot be entered"

[[coverage.exclude]]
module = "tps_factor_exponent"
text = ["magnitude <= largest < 0"]
reason = "the largest diagonal is a sum of squared magnitudes plus the diagonal load, which is never negative"

[[coverage.exclude]]
module = "tps_factor"
text = ["diagonal_start <= normal_real < 0"]
reason = "a normalized diagonal comes from a sum of squared magnitudes plus the diagonal load, which is never negative"

[[coverage.exclude]]
module = "tps_factor_sequencer"
text = ["pivot_entry && first_slot && !credit"]
reason = "every refresh runs the same schedule, because the reciprocal square root has a fixed latency, and that schedule returns a pivot credit before the last one is taken"

[[coverage.exclude]]
module = "tps_lane"
text = ["!slot_exists[slot]"]
reason = "at 4 lanes every slot of a lane holds one of the 36 entries, so the guard only acts at 5 or 6 lanes"

[[coverage.exclude]]
module = "tps_registers"
text = ["refresh_count != 16'hFFFF"]
reason = "REFRESH_COUNT saturates after 65,535 refreshes, over 130 million cycles, which no bench run reaches"

[[coverage.exclude]]
module = "tps_score"
text = ["if (reported < 0)"]
reason = "every rank-1 score is at least 1, so the best score of a subband is never negative"

[[coverage.exclude]]
module = "tps_sram_*"
text = ["check_2 && mismatch"]
reason = "the memory models have no faults and the bench cannot reach inside the block to inject one, so the March compare never mismatches"

[[coverage.exclude]]
module = "tps_whiten"
text = ["exponent > 6'd54"]
reason = "a factor bank's block exponent is at most 34 and the identity factors carry 24, so the input shift never needs clamping"

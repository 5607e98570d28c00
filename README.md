# Sardinella-TPS

Sardinella-TPS is the uplink precoder (TPMI) selector of a 5G massive-MIMO
baseband, one instance per 100 MHz carrier. Neighbor-cell SRS vectors build
a per-subband interference covariance, which is Cholesky-factored at each
window close. Each own-cell UE's 4-port SRS channel is whitened with those
factors, reduced to 4x4 Gram matrices averaged over the PRBs received, and
scored against every rank-1 and rank-2 TPMI. The best TPMI per subband and
wideband goes to the uplink scheduler. The block is flat in ASAP7 at
983.04 MHz with 4 accumulation lanes and 15 SRAM macros, memory BIST and
scan. Release 1.0 (git tag `v1.0`) is signed off: on the final database of
run route-9, one whole `signoff run signoff/tps.toml` and the
`--release` run give SIGNOFF PASS, and the project's own scripts pass.

![routed layout, run route-9: signal wires by layer, macros at the north and south edges](runs/route-9.png)

The picture is the routed database of run route-9, the release run from an
empty build folder: the frozen RTL at its frozen outline, from the flow's
final report.

## Targets

The RTL is frozen at commit 8c9aeda, with its core outline of 298.944 x
187.920 um (die 303.264 x 192.240 um, 58,299.5 um2) from run place-5. The
layout is run route-9 (runs/route-9.rst): `make signoff` from an empty build
folder with the flow of commit 1ce4a0a, its ECO swap pass and final stages
rerun with the ECO of commit 6324a6d. Sign-off figures come from the whole
run and the release run on that final database at commit 6ad5e74 (both
SIGNOFF PASS; runs/signoff.csv is the whole run's record), marked
"sign-off"; the own scripts' figures come from the same database. Bench,
coverage and mutant figures are sign-off's, on the RTL and bench frozen at
commit b864cea.

| target | limit | measured | from |
|---|---|---|---|
| clock at SS 0.63 V 100 C, setup slack | 1.017 ns | +2.927 ps in func, capture and bist (TT +158.4 ps, FF +228.4 ps; shift +1,536 ps); hold +1.496 ps SS, +2.903 ps TT, +2.731 ps FF in all four modes; extracted, 5% OCV, 30 ps setup uncertainty | sign-off slack, route-9 |
| placed worst setup slack | -51 ps after placement | -60.9 ps after placement (444 endpoints), +0.007 ps after the flow's setup repair (missed by 10 ps before repair); scan flops sized in placement stalled global placement | place-6, route-9; place-7 |
| neighbor-vector interval x lanes | 36 cycles | 9 x 4 = 36 | sign-off bench, workload |
| refresh, close accepted to factors complete | 2,400 cycles | 2,346 (worst, short UEs), the same from random power-up states | sign-off bench, shortue; tests/powerup |
| report latency, last column to last word | 2,000 cycles | 1,616 (worst, short UEs) | sign-off bench, shortue |
| BIST, all 15 macros | 20,000 cycles | 4,503 start to done, March 1,280 (two-port) and 2,560 (single-port), every macro passing on the RTL and on route-9's final netlist (gatesim 18 of 18, each macro's cycles and result printed) | sign-off bench and gatesim, bist |
| synthesized cells | 510,000 (1.5 x 340,000) | 171,579 flat with flop names kept (the flow's count); sign-off counts 159,850 without buffers and ties | place-6 and route-9; sign-off size |
| placed cells | about 170,000 (corrected estimate) | 189,731 by sign-off (the flow's final report: 189,746), fill and taps aside | sign-off placement, route-9 |
| outline | 1.6:1 at 54% starting utilization, die 58,299 to 58,300 um2 | core 298.944 x 187.920 um, die 58,299.5 um2; 54.6% start, 57.9% final (sign-off's utilization figure: 58.3%) | scripts/check_layout.tcl; sign-off goals, route-9 |
| clock skew | 80 ps | 62.3 ps at SS (42.5 ps FF by the own script); register clock slew at most 34.6 ps at TT, 0 of 25,273 pins over 60 ps | sign-off clocks, route-9; scripts/check_clocks.tcl |
| port registers against the mean clock arrival | 40 ps | within 36.9 ps at SS (26.9 ps FF by sign-off, 25.3 ps by the own script); 0 of 347 over 40 ps by the own script, 0 of 364 over sign-off's 50.85 ps bar | sign-off clocks; scripts/check_clocks.tcl, route-9 |
| SLVT share | 25% | 6.3% of cells (6.0% of area) | scripts/check_layout.tcl, route-9 |
| slew, capacitance, fanout | none over | none over, every output port buffered (25 of 25 items) | sign-off electrical, route-9 |
| idle power against full load | 15% | 12.7%: standard cells 9.73 mW idle against 76.48 mW busy (macros taken out: 100.8 and 140.0 mW); busy total 216.46 mW | scripts/check_idle_power.sh; sign-off power, route-9 |
| static IR drop | 3% a rail | 2.27% (15.9 mV), with the specification's macro powers | sign-off ir, route-9 |
| DRC and LVS | clean | DRC 0 violations on 124 of 620 windows (97,865 markers of the 16 stock-block rules not judged), LVS and the router check pass | sign-off drc, lvs, routing, route-9 |
| match with the RTL | proved, or random runs where undecided | rtl and equiv pass; 211 of 78,190 compare points rest on 20,000 random cycles | sign-off rtl, equiv, route-9 |
| scan chains | at most 16, within 10% | 16 chains of 1,579 or 1,580 flops, each ending in a `test_mode` gate and a port buffer; the shift simulation passes through all 16 | scripts/check_layout.tcl, scripts/scan_shift.sh, route-9 |
| coverage | 90% of lines and branches | 99.9% of lines and 99.9% of branches, 11 exclusions with reasons | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off mutants |
| TPMI agreement with a float reference | | 94.4% subband, 95.5% wideband over 400 scenarios | runs/width_study.md |

## Release 1.0

The release is the commit tagged `v1.0`. Its flow, constraints and sign-off
configuration are those of commit 6ad5e74, at which both sign-off runs were
made; it adds runs/signoff.csv from the whole run, the run records and an
analysis script that the flow does not run (`scripts/placed_startpoints.tcl`).

- Run route-9 (runs/route-9.rst): `make signoff` in a fresh clone of commit
  1ce4a0a with an empty build folder reached GDS in about 5 h (detailed
  routing 2 h 8 min at 8 threads, peak 47.8 GB with the swap file). Its ECO
  swap pass crashed at the resizer's first threshold swap (review row I14);
  the swap pass with the fix (6324a6d) and the final stages were then run by
  hand, and found nothing open.
- `signoff run signoff/tps.toml --record` (whole run, 4,778 s) and
  `signoff run signoff/tps.toml --release` (4,823 s) on that final database:
  SIGNOFF PASS, 28 and 29 checks passed; not applicable: frozen, antenna
  (the kit has none), rebuilt, levels, faults (none listed), and record in
  the run that writes it. signoff/pending is empty.
- Own scripts on the same database: check_clocks, check_layout, scan_shift,
  check_idle_power and the views' read-back all pass.
- Since the release's database came through hand steps, run route-10
  (runs/route-10.rst) repeated `make signoff` at commit 6ad5e74 from an
  empty build folder, unattended: its final database is byte for byte the
  one that both sign-off runs judged (sha256 5996bc1f...), reached in 4 h 4
  min (detailed routing 1 h 24 min), and its GDS has the same cells, shapes
  and instances (strmcmp). Its views' read-back, check_clocks, check_layout,
  scan_shift and check_idle_power pass with route-9's figures, and its own
  whole run gives SIGNOFF PASS with the same runs/signoff.csv: one
  unattended `make signoff` in 5 h 30 min.

Hand-off views are built by `make views` from the final database into
build/views (table in doc/integration.rst). On route-9 they were built with
commit 54e32ed and read back by `scripts/check_views.sh`: LEF, Liberty at
the slow, typical and fast corners, both netlists and the GDS agree on all
313 signal pins, and every port budget of every corner is met (narrowest:
fast output hold, 79.6 ps of margin).

## Closed and open

Signed off at release 1.0 (whole run and release run on route-9's final
database): lock, size, design, bench, structure, coverage, grid, equiv,
gatesim, mutants, drc, rtl, macros, lvs, placement, crossings, parasitics,
electrical, slack (setup and hold in all four modes at SS, TT and FF),
corners, power, exceptions, constrained, clocks, sdc, ir, routing, goals
and record.

Closed besides: the specification, interface, integration notes and review
table; the bit-exact model with its float reference and width study; the
full RTL at full size, frozen at commit 8c9aeda with its outline; the
testbench, whose nine runs pass against the model's cases on the RTL and on
the final netlist; the four-state run and the random power-up runs; the BIST
fault bench (a coupling fault in a two-port macro and a stuck-at fault in a
single-port macro each set only that macro's fail bit, read back through
BIST_FAIL, STATUS and BIST_CYCLES); the clock tree with the macros on the
register tree, the gates' trees balanced, early leaves delayed, far leaf
buffers moved to their sinks' centre, and the scan chains stitched again in
leaf order with a `test_mode` gate and a port buffer at each chain end; a
synthesis that keeps flop names; the own scripts (register skew, port
arrival, utilization, SLVT share, chains, scan shift, idle power, views
read-back) on route-9's final database.

Open:

- The placed worst slack misses the -51 ps bar by 10 ps before the flow's
  repair (place-6, repeated by route-9). Letting the resizer size scan flops
  during placement stalled global placement's timing-driven repair
  (place-7), so the don't-use list keeps them barred until the tree. All
  444 failing placed endpoints start at 34 of those x1 scan flops
  (`scripts/placed_startpoints.tcl`, runs/place-7.rst), so sizing just
  those before placement is the next fix; it changes the flow and is not in
  release 1.0. It is not a sign-off bar, and the signed-off database meets
  timing.
- From an empty build folder the flow takes 4 to 5 h to GDS (route-10:
  4 h 4 min) and a whole sign-off run 1 h 20 min to 2 h 40 min, so `make
  signoff` takes about 5 h 30 min to 7 h. The stages keep stamps of their inputs (`scripts/stage.sh`), so a
  kept build folder resumes at the first stage whose inputs changed.
- Detailed routing peaks at 47.8 GB at 8 threads (route-9), so a rebuild
  needs the swap step's file on a 47 GB machine.
- Weaknesses: register copies are kept apart by `(* keep *)` or inversion;
  `scripts/check_clocks.tcl` uses the sign-off command's clock-arrival
  procedures, which are not a documented interface; the fault bench is not
  part of sign-off coverage; the views check times each corner's model
  against an ideal parent clock; the whitening unit bench's Icarus runs take
  about 8 minutes each; the rtl check's 211 undecided points rest on random
  runs only; the ECO's route step stopped with RSZ-0074 on a small test
  design (`gcd`), and its resizer swaps crash outside the router's
  incremental mode (route-9), so the swap pass uses its own swaps; the
  SRAMs' timing rests on typical-only Liberty and their power on the
  specification's figures.

The block is flat, so there is no hierarchy to time flat.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, top `tps` |
| `tb/` | top-level testbench, macro and clock-gate simulation models |
| `model/` | bit-exact arithmetic (`tps_fixed.py`), block model, float reference, width study, case generator |
| `tests/` | model tests, unit benches (BIST fault injection among them), random power-up runs, scan shift, generated cases |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `bist` |
| `flow/` | ORFS configuration, the floorplan, pin, power-grid, scan and clock hooks, and the post-route ECO |
| `scripts/` | own checks (clocks, layout, floorplan, scan shift, idle power, views read-back), cell count by unit, four-state run, swap step, layout picture, startpoints of placed misses |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review, model, verification |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the `signoff` command on the machine, which is the
project's sign-off, together with OpenROAD-flow-scripts and its ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and
KLayout. Python 3 with numpy and pytest runs the model and its tests.
Detailed routing peaks near the machine's 47 GB at 8 threads, so the
routing targets run `scripts/ensure_swap.sh`, which adds a swap file under
/var/cache when memory and swap together are under 100 GB (root needed), and
says so in its log. CI never routes.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, unit benches, random power-up runs, the four-state run, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement and its setup repair, with its checks and `signoff run --early` |
| `make model-test` | model tests only |
| `make cases` | regenerates tests/cases from the model |
| `make -f flow/flow.mk flow-place` | synthesis, floorplan and placement into build/flow, each stage skipped when the stamp of its inputs matches (`scripts/stage.sh`) |
| `make cell-count` | cell count by unit into runs/cell_count.md |
| `make -f flow/flow.mk flow-finish TPS_WORK=...` | clock tree, global routing with repair, detailed routing (8 threads, with the swap step), the post-route ECO (`flow-eco`: extraction in its own session, SLVT swaps of failing setup paths and slew drivers, then, only if a class is still open, port buffers, clock-leaf moves, sizing and buffering with an incremental route; settings in flow/eco.mk), then `flow-final`: fill, final report and GDS; stamped stages as above |
| `make signoff` | the level from a clean checkout to GDS with the ECO, then `signoff run --record` as soon as the final database exists, with the views and the own checks beside it (outside CI; it waits for the run) |
| `signoff run signoff/tps.toml --release --out build/signoff/release` | the release bars on the final database: every check, nothing pending (outside CI) |
| `make views` | hand-off views into build/views (GDS, abstract LEF, Liberty for each corner in a session of its own, the netlist with and without physical cells, SPEF, the SDC of each mode), read back by `scripts/check_views.sh`; `tests/views/bad_inputs.sh build/views` shows that check failing on broken copies |

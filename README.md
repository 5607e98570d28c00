# Sardinella-TPS

Sardinella-TPS is the uplink precoder (TPMI) selector of a 5G massive-MIMO
baseband, one instance per 100 MHz carrier. Neighbor-cell SRS vectors build
a per-subband interference covariance, which is Cholesky-factored at each
window close. Each own-cell UE's 4-port SRS channel is whitened with those
factors, reduced to 4x4 Gram matrices averaged over the PRBs received, and
scored against every rank-1 and rank-2 TPMI. The best TPMI per subband and
wideband goes to the uplink scheduler. The block is flat in ASAP7 at
983.04 MHz with 4 accumulation lanes and 15 SRAM macros, memory BIST and
scan. It is not signed off.

![routed layout, run route-3: signal wires by layer, macros at the north and south edges](runs/route-3.png)

The picture is the routed database of run route-3 (the place-4 design of
commit fcc5c1a), from the flow's final report.

## Targets

The RTL is frozen at commit 8c9aeda, with its core outline of 298.944 x
187.920 um (die 303.264 x 192.240 um), 54% starting utilization at 1.6:1
from run place-5. Bench, coverage and mutant figures come from `signoff run
--only lock,design,bench,mutants,coverage` on that commit. Layout and
sign-off figures come from run route-3 (runs/route-3.rst), which routed the
earlier place-4 design (commit fcc5c1a, 215,516 cells) to GDS, since the
frozen RTL has only been placed so far (run place-5, runs/place-5.rst).

| target | limit | measured | from |
|---|---|---|---|
| clock at SS 0.63 V 100 C, setup slack | 1.017 ns | -47.7 ps setup (func, capture and bist, SS), -57.0 ps hold (shift, SS), -44.1 ps hold (FF) (open) | route-3, sign-off |
| placed worst setup slack | -51 ps after placement | -122.8 ps after placement, -5.0 ps after the flow's setup repair | place-5 |
| neighbor-vector interval x lanes | 36 cycles | 9 x 4 = 36 | bench, workload |
| refresh, close accepted to factors complete | 2,400 cycles | 2,346 (worst, short UEs) | bench, shortue |
| report latency, last column to last word | 2,000 cycles | 1,616 (worst, short UEs) | bench, shortue |
| BIST, all 15 macros | 20,000 cycles | 4,503 start to done, March 1,280 (two-port) and 2,560 (single-port) | bench, bist |
| synthesized cells against the locked size | 150,000 (1.5 x 100,000) | 169,211 flat, 174,015 by unit (open) | place-5 |
| placed cells | about 50,000 (estimate) | 178,312 instances; estimate corrected in the specification | place-5 |
| outline | 1.6:1 at 54% starting utilization | core 298.944 x 187.920 um, 54.0% (frozen) | place-5 |
| clock skew | 80 ps | 92.4 ps slow, 67.0 ps fast, extracted (open) | route-3, scripts/check_clocks.tcl |
| port registers against the mean clock arrival | 40 ps | within 12 ps | route-3, scripts/check_clocks.tcl |
| SLVT share | 25% | 7.3% of cells (6.6% of area) | route-3, scripts/check_layout.tcl |
| idle power against full load | 15% | open: the workload fails on the final netlist (scan_out, see below) | route-3, scripts/check_idle_power.sh |
| static IR drop | 3% | open: no workload power on the final netlist | route-3, sign-off |
| DRC and LVS | clean | DRC clean on 139 of 693 windows (stock-rule markers not judged), LVS by metal trace clean | route-3, sign-off |
| scan chains | at most 16, within 10% | 16 chains of 1,745 or 1,746 flops; the shift simulation passes on the final database | route-3, scripts/scan_shift.sh |
| coverage | 90% of lines and branches | 99.9% of lines and 99.9% of branches, 11 exclusions with reasons | signoff coverage, 8c9aeda |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, 8c9aeda |
| TPMI agreement with a float reference | | 94.4% subband, 95.5% wideband over 400 scenarios | runs/width_study.md |

## Closed and open

Closed: the specification, interface and review table; the bit-exact model
with its float reference and width study; the full RTL at full size,
pipelined and then reduced in area without changing a result, and frozen
at commit 8c9aeda with its outline; the testbench, whose nine runs pass
against the model's cases, with coverage and mutants in CI; the four-state
run; the clock tree with the macros on the register tree, the gates' trees
balanced and the scan chains stitched again in leaf order after the tree;
the own checks for skew, port arrival, utilization, SLVT share, chains, idle
power and scan shift; the first pass through detailed routing, GDS and the
whole sign-off run (run route-3), with every miss in signoff/pending.

Open:

- The frozen RTL has only been placed (run place-5): -122.8 ps before the
  flow's setup repair and -5.0 ps after it, against the -51 ps bar before
  repair. Its clock tree, routing and sign-off come next.
- On the final netlist each scan chain ends on a functional flop, so
  `scan_out` follows functional data with `scan_en` and `test_mode` low,
  which the interface forbids. Every bench run fails on that netlist (the
  synthesized one passes), and with it power, static IR drop and the idle
  power check cannot run. The fix is a `test_mode` gate at each chain end in
  the stitching scripts.
- The rtl check leaves 1,194 RTL registers without a netlist partner
  (merged or renamed by synthesis) and reads 10,948 register next states as
  different; the final netlist is proved equal to the synthesized one. Not
  yet traced.
- Synthesized cells (169,211) are over the locked 150,000.
- Register skew reads 92.4 ps at the slow corner on the routed database,
  against 80 ps.
- Route-3 misses setup by 47.7 ps and hold by 57.0 ps, with no repair after
  global routing and no ECO.
- Detailed routing peaked at 47.6 GB, so it needs swap space on this
  machine.
- The whole sign-off run of route-3 had not finished its routing, parasitics,
  clocks, sdc, constrained, exceptions, goals and record checks when this
  was written, so those results and runs/signoff.csv are missing.
- The hand-off views target has not run.
- Weaknesses: the refresh figure has moved by a few cycles with unrelated
  edits (not traced); register copies are kept apart by `(* keep *)` or
  inversion; `scripts/check_clocks.tcl` uses the sign-off command's
  clock-arrival procedures, which are not a documented interface; the BIST
  failure path is never exercised by a run; the whitening unit bench's
  Icarus runs take about 8 minutes each since the Gram's carry-save tree is
  written as loops over a wide vector.

The block is flat, so there is no hierarchy to time flat.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, top `tps` |
| `tb/` | top-level testbench, macro and clock-gate simulation models |
| `model/` | bit-exact arithmetic (`tps_fixed.py`), block model, float reference, width study, case generator |
| `tests/` | model tests, unit benches, generated cases |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `bist` |
| `flow/` | ORFS configuration and the floorplan, pin, power-grid, scan and clock hooks |
| `scripts/` | own checks: cell count by unit, floorplan and scan targets, four-state run, layout picture |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, model, verification |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the `signoff` command on the machine, which is the
project's sign-off, together with OpenROAD-flow-scripts and its ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and
KLayout. Python 3 with numpy and pytest runs the model and its tests.
Detailed routing of the place-4 design peaked at 47.6 GB, so `make signoff`
on a machine with 47 GB of memory needs swap space beside it (run route-3
used 56 GB of swap).

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, unit benches, the four-state run, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement and its setup repair, with its checks and `signoff run --early` |
| `make model-test` | model tests only |
| `make cases` | regenerates tests/cases from the model |
| `make -f flow/flow.mk flow-place` | synthesis, floorplan and placement into build/flow |
| `make cell-count` | cell count by unit into runs/cell_count.md |
| `make -f flow/flow.mk flow-finish TPS_WORK=...` | clock tree, routing, fill, final report and GDS from a placed database |
| `make signoff` | the level from a clean checkout to GDS, then `signoff run` and the own layout checks (outside CI) |
| `make views` | hand-off views into build/views: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode |

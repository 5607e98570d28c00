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

![placed layout, run place-4: flops coloured by unit, other cells grey, macros outlined](runs/place-4.png)

The picture is run place-4 (commit fcc5c1a): ingress orange, lanes blue,
factorizer green, whitening yellow, scoring red, report pink.

## Targets

Bench, coverage and mutant figures come from the bench and `signoff run
--only lock,design,bench,mutants,coverage` on commit 64c9cf7. Layout figures
come from run place-4 (runs/place-4.rst, commit fcc5c1a) unless another run
is named. The RTL of both is the same.

| target | limit | measured | from |
|---|---|---|---|
| clock at SS 0.63 V 100 C, placed worst setup slack | 1.017 ns, slack of -51 ps or better after placement | -55.1 ps after placement, +0.1 ps after the flow's post-placement setup repair | place-4 |
| neighbor-vector interval x lanes | 36 cycles | 9 x 4 = 36 | bench, workload |
| refresh, close accepted to factors complete | 2,400 cycles | 2,348 (worst, short UEs) | bench, shortue |
| report latency, last column to last word | 2,000 cycles | 1,618 (worst, short UEs) | bench, shortue |
| BIST, all 15 macros | 20,000 cycles | 4,505 start to done, March 1,280 (two-port) and 2,560 (single-port) | bench, bist |
| placed cells | about 50,000 (estimate) | 220,721 instances; estimate corrected in the specification | place-4 |
| synthesized cells against the locked size | 150,000 (1.5 x 100,000) | 215,516 (open) | place-4 |
| outline | 1.6:1 at 54% starting utilization | core 325.296 x 203.040 um, 54.0% at the start and 56.9% after the tree | place-4, route-2 |
| clock skew | 80 ps | 77.2 ps at the slow corner, 60.1 at the fast, placement parasitics; not yet on a routed database | route-2 |
| port registers against the mean clock arrival | 40 ps | 15.6 ps (slow), 8.8 ps (fast) | route-2 |
| SLVT share | 25% | 7.3% of cells (6.6% of cell area) after the tree and its repair | route-2 |
| idle power against full load | 15% | open, no final netlist | |
| static IR drop | 3% | open, no final database | |
| scan chains | at most 16, within 10% | 16 chains of 1,745 or 1,746 flops; the shift simulation passes on place-3 and route-1 | place-4, scripts/scan_shift.sh |
| coverage | 90% of lines and branches | 99.9% of lines and 99.9% of branches, 11 exclusions with reasons | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants |
| TPMI agreement with a float reference | | 94.4% subband, 95.5% wideband over 400 scenarios | runs/width_study.md |

## Closed and open

Closed: the specification, interface and review table; the bit-exact model
with its float reference and width study; the full RTL at full size,
pipelined so that placed timing closes after the flow's setup repair; the
testbench, whose nine runs pass against the model's cases, with coverage
turned on in CI; the mutant check at 30 of 30; the four-state run; the clock
tree with the macros on the register tree and the gates' trees balanced; the
own checks for skew, port arrival, utilization, SLVT share, chains, idle
power and scan shift; global routing of the pipelined design with no
overflow (run route-2); the early sign-off
run on the placed database; the sign-off configuration with the locked
limits.

Open: detailed routing, and with it the GDS, the final database and netlist
and the whole sign-off run. The router ran out of the machine's 47 GB in its
first pass at 8 and at 4 threads on the 250,000-instance flat block (run
route-1), so the cell count, four times the plan's estimate and over the
locked size, now blocks the layout as well. Placed timing misses the -51 ps
bar by 4 ps before the flow's setup repair (two endpoints in one
square-root core). After the clock tree (run route-2) setup is met to 2 ps
but hold misses by 59 ps on scan-in pins after 21,082 hold buffers, since the
chains are stitched before the tree. The RTL is not
frozen, since routing the block calls for fewer cells or partitions, which
are RTL changes; the outline above is the current one and is not frozen.
Every known miss is listed in signoff/pending with its figure. The block is
flat, so there is no hierarchy to time flat.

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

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

![routed layout, run route-4: signal wires by layer, macros at the north and south edges](runs/route-4.png)

The picture is the routed database of run route-4, the frozen RTL at its
frozen outline, from the flow's final report.

## Targets

The RTL is frozen at commit 8c9aeda, with its core outline of 298.944 x
187.920 um (die 303.264 x 192.240 um, 58,299.5 um2) from run place-5. Two
runs give the layout figures. Run route-4 (runs/route-4.rst; place-5's
synthesis, flow of commit 308e4a8) is the last one with a final database,
GDS and sign-off results. Run route-5 (runs/route-5.rst; run place-6's
synthesis that keeps flop names, flow of commit fe29618) reached detailed
routing, and run route-6 (runs/route-6.rst) repeated it from an empty build
folder through detailed routing, with extracted parasitics before the ECO;
their rows are marked route-5 or route-6 and name the stage. Bench, coverage and mutant figures come from sign-off's
lock, design, bench, coverage and mutants checks, run on the frozen RTL and
bench at commit b864cea (runs/signoff.csv holds the bench's figures).

| target | limit | measured | from |
|---|---|---|---|
| clock at SS 0.63 V 100 C, setup slack | 1.017 ns | route-4 final (extracted): -37.1 ps setup in func, hold -0.5 ps (open); route-5: +8.0 ps after the tree's repair, -7.3 ps (3 endpoints, TNS -13.2 ps) and no hold miss at global routing; route-6 after detailed routing, extracted, before the ECO: -6.1 ps (2 endpoints, TNS -10.4 ps), hold +4.3 ps | route-4, route-5, route-6 |
| placed worst setup slack | -51 ps after placement | -60.9 ps after placement (444 endpoints), +0.007 ps after the flow's setup repair (open by 10 ps before repair) | place-6 |
| neighbor-vector interval x lanes | 36 cycles | 9 x 4 = 36 | bench, workload |
| refresh, close accepted to factors complete | 2,400 cycles | 2,346 (worst, short UEs), the same from random power-up states | bench, shortue; tests/powerup |
| report latency, last column to last word | 2,000 cycles | 1,616 (worst, short UEs) | bench, shortue |
| BIST, all 15 macros | 20,000 cycles | 4,503 start to done, March 1,280 (two-port) and 2,560 (single-port), every macro passing on the RTL, on route-4's final netlist and on route-5's tree netlist | bench and gate-level bench, bist |
| synthesized cells | 510,000 (1.5 x 340,000) | 171,579 flat with flop names kept; sign-off's count without buffers and ties 159,850 | place-6, sign-off size on route-5's tree netlist |
| placed cells | about 170,000 (corrected estimate) | 198,630 instances after routing, fill aside | route-4 |
| outline | 1.6:1 at 54% starting utilization, die 58,299 to 58,300 um2 | core 298.944 x 187.920 um; 54.8% at the floorplan and 58% at global routing (route-5); 54.0% start, 57.7% final (route-4) | place-6, route-5, route-4 |
| clock skew | 80 ps | route-4 final, extracted: 64.3 ps slow, 47.3 ps fast; route-5 tree, placement parasitics: 48.8 ps slow, 35.4 ps fast | scripts/check_clocks.tcl |
| port registers against the mean clock arrival | 40 ps | within 24.0 ps (route-4 final), 20.4 ps (route-5 tree) | scripts/check_clocks.tcl |
| SLVT share | 25% | 7.2% of cells (6.3% of area) | route-4, scripts/check_layout.tcl |
| slew, capacitance, fanout | none over | route-4 final: 17 slew pins (open); route-5 at global routing: none, with repair aiming 20% under the limits | route-4, route-5 |
| idle power against full load | 15% | busy window 216.24 mW; idle window not yet run (open) | route-4, scripts/check_idle_power.sh |
| static IR drop | 3% | not yet judged (open) | |
| DRC and LVS | clean | route-4: 0 detailed-routing violations, but sign-off DRC fails on its GDS (14 M2 shapes missing, 41,673 markers in 5 rules on 124 windows; open, untraced); LVS not yet judged | route-4, sign-off |
| match with the RTL | proved, or random runs where undecided | tree's netlist of route-5: all items pass, 25,458 of 25,670 next states and 1,906 of 1,906 macro inputs proved, 212 points on 64 random runs with 0 differences (route-4: 7,890 next states different) | sign-off rtl, route-5 |
| scan chains | at most 16, within 10% | route-5: 16 chains of 1,579 or 1,580 flops, each ending in a `test_mode` gate, shift simulation passes on the tree's database; route-4: the same on its final netlist (1,553 or 1,554) | scripts/scan_shift.sh |
| coverage | 90% of lines and branches | 99.9% of lines and 99.9% of branches, 11 exclusions with reasons | signoff coverage, b864cea |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, b864cea |
| TPMI agreement with a float reference | | 94.4% subband, 95.5% wideband over 400 scenarios | runs/width_study.md |

## Closed and open

The block is not signed off.

Closed: the specification, interface, integration notes and review table;
the bit-exact model with its float reference and width study; the full RTL
at full size, frozen at commit 8c9aeda with its outline; the testbench,
whose nine runs pass against the model's cases on the RTL and on the final
netlist, with coverage and mutants in CI; the four-state run and the random
power-up runs; the BIST fault bench (a coupling fault in a two-port macro and
a stuck-at fault in a single-port macro each set only that macro's fail
bit); the clock tree with the macros on the register tree, the gates' trees
balanced, early leaves delayed, and the scan chains stitched again in leaf
order with a `test_mode` gate at each chain end; a synthesis that keeps
flop names, under which the comparison with the RTL, equivalence, size,
structure, crossings and the gate-level bench pass (run route-5, on the
tree's netlist); the frozen design through detailed routing, the
threshold-swap ECO and GDS (run route-4); register skew, port arrival,
utilization, SLVT share, chains and scan shift on route-4's final database;
the hand-off views target with its read-back check.

Open (each in signoff/pending with its figure):

- Run route-6 (route-5's flow again from an empty build folder) finished
  detailed routing with no violation; with extracted parasitics before the
  ECO it reads -6.1 ps of setup (2 endpoints) and +4.3 ps of hold. Its ECO,
  fill, final report, GDS, views and the whole sign-off run were still
  running when this revision landed (runs/route-6.rst).
- Setup at the slow corner: route-4's final database misses by 37.1 ps
  (extracted). Route-5 is at -7.3 ps with global-route parasitics; the
  post-route threshold-swap ECO follows detailed routing.
- Slew: 17 pins over the limit on route-4's final database; route-6 has 7,
  up to 3.96 ps over, after detailed routing and before the ECO.
- Sign-off DRC fails on route-4's GDS where route-3's passed: 14 M2 wires
  or vias of the database are missing from the GDS, and corner-spacing and
  V1 enclosure markers appear; not yet traced (the GDS was streamed while
  the final report still ran).
- No whole sign-off run has finished on a final database since route-3, so
  runs/signoff.csv holds only the bench's figures, and tps:record stays
  open.
- Idle power against full load and static IR drop are not yet measured on
  a final netlist.
- The placed worst slack misses the -51 ps bar by 10 ps before the flow's
  repair (place-6).
- The release run from a clean checkout (`make signoff`), `--release` and
  the v1.0 tag have not been made.
- The post-route ECO runs threshold swaps only. Its sizing and buffering step
  with an incremental route is written but off, since the router's first
  pass walks the whole die (36 GB at 10% of it after 6 minutes at 4 threads).
- Detailed routing peaks at 47.8 GB at 8 threads, so a rebuild needs the swap
  step's file on a 47 GB machine; at 14 threads it kept up to 10 GB in swap
  and took 2 h 10 min (route-6), so it stays at 8.
- Weaknesses: register copies are kept apart by `(* keep *)` or inversion;
  `scripts/check_clocks.tcl` uses the sign-off command's clock-arrival
  procedures, which are not a documented interface; the fault bench is not
  part of sign-off coverage;
  the views check times the slow model only, against an ideal parent clock;
  the whitening unit bench's Icarus runs take about 8 minutes each; the
  rtl check's 212 undecided points rest on random runs only.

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
| `scripts/` | own checks (clocks, layout, floorplan, scan shift, idle power, views read-back), cell count by unit, four-state run, swap step, layout picture |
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
| `make -f flow/flow.mk flow-place` | synthesis, floorplan and placement into build/flow |
| `make cell-count` | cell count by unit into runs/cell_count.md |
| `make -f flow/flow.mk flow-finish TPS_WORK=...` | clock tree, global routing with repair, detailed routing (8 threads, with the swap step), the threshold-swap ECO (`flow-eco`; sizing and buffering with an incremental route behind `TPS_ECO_ROUTE=1`), fill, final report and GDS from a placed database |
| `make signoff` | the level from a clean checkout to GDS with the ECO, then `signoff run --record` and the own checks (outside CI) |
| `make views` | hand-off views into build/views (GDS, abstract LEF, Liberty for each corner in a session of its own, netlist, SPEF, the SDC of each mode), read back by `scripts/check_views.sh` |

# Sardinella-TPS

Sardinella-TPS is the uplink precoder (TPMI) selector of a 5G massive-MIMO
baseband, one instance per 100 MHz carrier. Neighbor-cell SRS vectors build
a per-subband interference covariance, which is Cholesky-factored at each
window close. Each own-cell UE's 4-port SRS channel is whitened with those
factors, reduced to 4x4 Gram matrices averaged over the PRBs received, and
scored against every rank-1 and rank-2 TPMI. The best TPMI per subband and
wideband goes to the uplink scheduler. The block is flat in ASAP7 at
983.04 MHz with 4 accumulation lanes and 15 SRAM macros, memory BIST and
scan.

The current RTL is signed off as release 1.2 (commit e6b93e0): run route-15, `make signoff`
at commit b3ca406 from an empty build folder in a fresh clone, gives SIGNOFF
PASS in its whole run, and the project's own scripts pass on its final
database. Release 1.2 mends the BIST start handshake fault of release 1.1
(review row I19): on release 1.1 a rise of `bist_start` that the block first
samples one edge after `bist_done` rises makes `bist_done` fall and never
rise again; the bench run `bistorder` fails on release 1.1 and passes on
release 1.2. Release 1.1 is commit 55beeb6 (run route-11) and release 1.0 is
commit dadc0f1 (run route-9).

![routed layout, run route-15: signal wires by layer, macros at the north and south edges](runs/route-15.png)

The picture is the routed database of run route-15, release 1.2's layout at
the frozen outline, from the flow's final report.

## Targets

The outline is frozen: core 298.944 x 187.920 um (die 303.264 x 192.240 um,
58,299.5 um2) from run place-5. The table is release 1.2's: its layout is
run route-15 (runs/route-15.rst), `make signoff` at commit b3ca406 in a fresh
clone with an empty build folder. Sign-off figures come from that whole run
(SIGNOFF PASS; runs/signoff.csv is its record), marked "sign-off"; the own
scripts' figures come from the same final database.

| target | limit | measured | from |
|---|---|---|---|
| clock at SS 0.63 V 100 C, setup slack | 1.017 ns | +6.53 ps in func, capture and bist (TT +163.9 ps, FF +225.7 ps; shift +1,669.6 ps); hold +21.6 ps SS, +13.2 ps TT, +2.9 ps FF in all four modes; extracted, 5% OCV, 30 ps setup uncertainty | sign-off slack, route-15 |
| placed worst setup slack | -51 ps after placement | -93.92 ps after placement (missed, see Open), -4.63 ps after the flow's setup repair, +6.53 ps at the end | route-15 |
| neighbor-vector interval x lanes | 36 cycles | 9 x 4 = 36 | sign-off bench, workload |
| refresh, close accepted to factors complete | 2,400 cycles | 2,364 (worst legal case: 4-PRB UEs across a subband edge ahead of the close), 2,283 with short UEs half across an edge, 1,255 behind 140 UE starts, 2,129 in the workload | sign-off bench, edgeue, shortue, uestarts, workload |
| report latency, last column to last word | 2,000 cycles | 1,607 (worst, behind 4-PRB UEs across a subband edge), 656 behind 140 UE starts | sign-off bench, edgeue, uestarts |
| BIST, all 15 macros | 20,000 cycles | 4,503 start to done, March 1,280 (two-port) and 2,560 (single-port), every macro passing on the RTL and on route-15's final netlist (gatesim 24 of 24, each macro's cycles and result printed) | sign-off bench and gatesim, bist, route-15 |
| synthesized cells | 510,000 (1.5 x 340,000) | 171,388 flat with flop names kept (the flow's count); sign-off counts 159,665 without buffers and ties | route-15; sign-off size |
| placed cells | about 170,000 (corrected estimate) | 188,769 by sign-off, fill and taps aside | sign-off placement, route-15 |
| outline | 1.6:1 at 54% starting utilization, die 58,299 to 58,300 um2 | core 298.944 x 187.920 um, die 58,299.5 um2; 54.5% start, 57.8% final (sign-off's utilization figure: 58.2%) | scripts/check_layout.tcl; sign-off goals, route-15 |
| clock skew | 80 ps | 76.9 ps at SS (76.9 ps slow, 57.5 ps fast by the own script); register clock slew at most 49.3 ps, under 60 ps at every pin | sign-off clocks, route-15; scripts/check_clocks.tcl |
| port registers against the mean clock arrival | 40 ps | within 17.1 ps slow and 12.9 ps fast by the own script, 0 of 347 over 40 ps; 47.9 ps by sign-off's measure against its 50.85 ps bar | scripts/check_clocks.tcl; sign-off clocks, route-15 |
| SLVT share | 25% | 6.0% of cells (5.7% of area) | scripts/check_layout.tcl, route-15 |
| slew, capacitance, fanout | none over | none over, every output port buffered (25 of 25 items) | sign-off electrical, route-15 |
| idle power against full load | 15% | 12.9%: standard cells 9.973 mW idle against 77.241 mW busy (macros taken out: 100.804 and 139.998 mW); busy total 217.239 mW | scripts/check_idle_power.sh; sign-off power, route-15 |
| static IR drop | 3% a rail | 2.27% (15.86 mV), with the specification's macro powers | sign-off ir, route-15 |
| DRC and LVS | clean | DRC, LVS and the router check pass (DRC 0 violations; 99,265 markers of the stock-block rules not judged) | sign-off drc, lvs, routing, route-15 |
| match with the RTL | proved, or random runs where undecided | rtl and equiv pass (rtl 7 of 7 items, equiv 6 of 6) | sign-off rtl, equiv, route-15 |
| scan chains | at most 16, within 10% | 16 chains of 1,585 or 1,586 flops, each ending in a `test_mode` gate and a port buffer; the shift simulation passes through all 16 | scripts/check_layout.tcl, scripts/scan_shift.sh, route-15 |
| coverage | 90% of lines and branches | 99.6% of lines and 99.7% of branches, 11 exclusions with reasons | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; both survivors change no output (doc/verification.rst) | sign-off mutants |
| TPMI agreement with a float reference | | 94.4% subband, 95.5% wideband over 400 scenarios | runs/width_study.md |

## Release 1.2

Release 1.2 is commit e6b93e0. Its RTL, bench, flow, constraints and
sign-off configuration are those of commit b3ca406, at which `make signoff`
from an empty build folder gave SIGNOFF PASS (run route-15).

- Own scripts on the same database: the views' read-back, check_clocks,
  check_layout, scan_shift and check_idle_power pass. `signoff lock` passes.
- Hand-off views are built by `make views` into build/views (table in
  doc/integration.rst). On route-15 LEF, Liberty at the slow, typical and fast
  corners, both netlists and the GDS agree on all 313 signal pins, and every
  port budget of every corner is met (narrowest: fast input hold, 77.8 ps of
  margin at `in_valid`).
- Release 1.1 (commit 55beeb6, run route-11) has the BIST start fault of
  review row I19; release 1.2 replaces it.

Scripts of ECOs that a layout does not use stay in the tree outside the build
and CI: route-6's DRT-1231 pin patch is `eco/route-6.mk`, which runs at commit
6ad5e74, where `flow/eco.mk` carries it.

## Closed and open

Signed off at release 1.2 (whole run on route-15's final database): lock, size,
design, bench, structure, coverage, grid, equiv, gatesim, mutants, drc, rtl,
macros, lvs, placement, crossings, parasitics, electrical, slack (setup and
hold in all four modes at SS, TT and FF), corners, power, exceptions,
constrained, clocks, sdc, ir, routing and goals; `signoff lock` passes in
this checkout.

Closed: the specification, interface, integration notes and review table;
the bit-exact model with its float reference and width study; the full RTL
at full size at its frozen outline, with the BIST start mend (review row
I19); the testbench, whose runs pass against the model's cases on the
current RTL; the four-state run and the random power-up runs; the unit
benches and the BIST fault bench; the clock tree with the macros on the
register tree and the scan chains stitched again in leaf order; release
1.2's layout (run route-15) and its own scripts; review rows I19 (BIST start
mend), I21 (clock leaf split) and I22 (the split's net named apart from its
buffer), with every other row of doc/design_review.rst but those listed
below.

Open:

- The tree's post-step still moves a leaf buffer to the centre of its
  sinks' box, however far apart they lie; only the ECO's route step splits
  such a leaf (review row I21).
- On release 1.2's layout the register clock skew is 76.9 ps at the slow corner against 80 ps, and sign-off's port register spread 47.9 ps against its 50.85 ps bar.
- The placed worst setup slack misses the plan's -51 ps bar before repair on
  the current RTL (-93.92 ps on route-15); the flow's repairs close it.
- Hold at the fast corner has 2.9 ps of margin on release 1.2's layout
  (sign-off slack, route-15).
- The ECO's route step can stop with DRT-1231 on scan-enable pins of
  untouched flops (review row I8): the three such pins met so far are named
  in `flow/eco.mk`; a new stop costs a new session of the step, about
  1 h 10 min to 1 h 30 min. After a flop swap the same session's setup figure
  is wrong, so `flow/eco_hold.tcl` reports hold only; the final report and
  sign-off judge setup. The timer's cause is not known.
- From an empty build folder the flow takes 3 to 7 h to GDS and a whole
  sign-off run about 55 min to 2 h 40 min, so on the slower of this
  project's machines `make signoff` from an empty build folder outlasts an
  8-hour session (runs/route-13.rst, runs/route-14.rst); detailed routing peaks at 40 to
  49 GB at 8 threads and the ECO's route step about 74 GB with swap, so a rebuild needs
  swap on a 47 GB machine (`scripts/ensure_swap.sh`).
- The bench is built for 4 lanes, so the refresh and report figures at 6
  lanes were not measured.
- The release run (`signoff run --release`) was not run for release 1.2;
  `make signoff` runs the whole run, which has no release-only entries.
- Weaknesses: two mutants survive that change no output (doc/verification.rst);
  the bench never sends a rejected UE start while a UE is open, so two branch
  arms stay unreached; register copies are kept apart by `(* keep *)` or
  inversion; `scripts/check_clocks.tcl` uses the sign-off command's
  clock-arrival procedures, which are not a documented interface; the fault
  bench is not part of sign-off coverage; the views check times each corner's
  model against an ideal parent clock; the whitening unit bench's Icarus runs
  take about 8 minutes each; the rtl check's undecided registers rest on
  random runs only; the SRAMs' timing rests on typical-only Liberty and their
  power on the specification's figures.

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
| `eco/` | settings of earlier ECOs that the flow no longer includes |
| `scripts/` | own checks (clocks, layout, floorplan, scan shift, idle power, views read-back), cell count by unit, four-state run, swap step, layout picture, startpoints of placed misses, the sign-off verdict of `make signoff` |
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
| `make -f flow/flow.mk flow-finish TPS_WORK=...` | clock tree, global routing with repair, detailed routing (8 threads, with the swap step), the post-route ECO (`flow-eco`: extraction in its own session, SLVT swaps of failing setup paths and slew drivers, and what stays open printed; then, unless nothing is open or only register clock pins over 60 ps at the slow corner (`TPS_ECO_ROUTE=auto`; 1 always, 0 never), port buffers, clock-leaf moves, sizing and buffering with an incremental route; settings in flow/eco.mk), then the hold swaps (`flow-eco-hold`, `flow/eco_hold.tcl`), then `flow-final`: fill, final report and GDS; stamped stages as above |
| `make signoff` | the level from a clean checkout to GDS with the ECO, then `signoff run --record` as soon as the final database exists, with the views and the own checks beside it (outside CI); it fails unless every own check passes and the run ends in SIGNOFF PASS |
| `signoff run signoff/tps.toml --release --out build/signoff/release` | the release bars on the final database: every check, nothing pending (outside CI) |
| `make views` | hand-off views into build/views (GDS, abstract LEF, Liberty for each corner in a session of its own, the netlist with and without physical cells, SPEF, the SDC of each mode), read back by `scripts/check_views.sh`; `tests/views/bad_inputs.sh build/views` shows that check failing on broken copies |

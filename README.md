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

![routed layout, run route-9: signal wires by layer, macros at the north and south edges](runs/route-9.png)

The picture is the routed database of run route-9, the release run from an
empty build folder: the frozen RTL at its frozen outline, from the flow's
final report.

## Targets

The RTL is frozen at commit 8c9aeda, with its core outline of 298.944 x
187.920 um (die 303.264 x 192.240 um, 58,299.5 um2) from run place-5. The
newest layout figures come from run route-9 (runs/route-9.rst), the release
run from an empty build folder with the flow of commit 1ce4a0a and the ECO
swap pass of commit 6324a6d: the flow's own extracted timing and final
report, marked route-9. Sign-off has not yet judged route-9's final
database, so the sign-off figures still come from the whole sign-off run on
route-6's final database (the flow of commit fe29618 and the ECO of commit
c0cea2f; constraints of commit 401fadd), recorded in runs/route-7.rst and
runs/signoff.csv at commit 544fc4d, and the own scripts' figures and views
from that same database, marked route-6. Bench, coverage and mutant
figures come from sign-off's lock, design, bench, coverage and mutants
checks, run on the frozen RTL and bench at commit b864cea (runs/signoff.csv
holds the bench's figures).

| target | limit | measured | from |
|---|---|---|---|
| clock at SS 0.63 V 100 C, setup slack | 1.017 ns | route-9 final, the flow's extracted timing: +2.93 ps (no setup or hold violation; hold +1.5 ps by the ECO's extraction at SS, TT and FF), sign-off not yet run (open). Route-6 final, whole sign-off run: -1.8 ps in func, capture and bist (2 of 51,702 endpoints); hold +4.3 ps in all four modes | route-9 final report; route-6, whole run of route-7 |
| placed worst setup slack | -51 ps after placement | -60.9 ps after placement (444 endpoints), +0.007 ps after the flow's setup repair (open by 10 ps before repair); scan flops sized in placement stalled global placement | place-6, route-9; place-7 |
| neighbor-vector interval x lanes | 36 cycles | 9 x 4 = 36 | bench, workload |
| refresh, close accepted to factors complete | 2,400 cycles | 2,346 (worst, short UEs), the same from random power-up states | bench, shortue; tests/powerup |
| report latency, last column to last word | 2,000 cycles | 1,616 (worst, short UEs) | bench, shortue |
| BIST, all 15 macros | 20,000 cycles | 4,503 start to done, March 1,280 (two-port) and 2,560 (single-port), every macro passing on the RTL, on route-4's final netlist, and in sign-off's gate-level runs on route-6's and route-9's final netlists (route-9: gatesim 18 of 18 in the whole run, each macro's cycles printed) | bench and gate-level bench, bist |
| synthesized cells | 510,000 (1.5 x 340,000) | 171,579 flat with flop names kept; sign-off's count without buffers and ties 159,850 | place-6, sign-off size on route-5's tree netlist |
| placed cells | about 170,000 (corrected estimate) | 189,746 instances after routing, fill and taps aside (route-9; route-6: 198,357) | route-9 final report |
| outline | 1.6:1 at 54% starting utilization, die 58,299 to 58,300 um2 | core 298.944 x 187.920 um; 54.6% start, 57.9% final (route-9) | route-9, scripts/check_layout.tcl |
| clock skew | 80 ps | route-9 final, extracted: 62.3 ps slow, 42.5 ps fast (route-6: 59.0 and 40.8); register clock pins: none over 60 ps by the flow's extracted timing; sign-off clocks not yet run on route-9 (open; route-6: 19 pins over 60 ps at TT, worst 74.4 ps) | scripts/check_clocks.tcl, route-9 ECO; sign-off clocks, route-6 |
| port registers against the mean clock arrival | 40 ps | within 36.9 ps slow, 25.3 ps fast, 0 of 347 over (route-9 final) | scripts/check_clocks.tcl |
| SLVT share | 25% | 6.3% of cells (6.0% of area) | route-9 final, scripts/check_layout.tcl |
| slew, capacitance, fanout | none over | route-9 final, the flow's extracted timing: none over, every output port buffered (the ECO swapped one driver to SLVT for 7 pins up to 0.40 ps over); sign-off not yet run (open). Route-6 final, sign-off: 5 slew pins at FF up to 1.3 ps over and 16 unbuffered `scan_out` ports | route-9 ECO and final report; route-6, sign-off electrical |
| idle power against full load | 15% | 12.7%: standard cells 9.73 mW idle against 76.48 mW busy (macros taken out: 100.8 and 140.0 mW) | route-9 final, scripts/check_idle_power.sh |
| static IR drop | 3% | passes on route-6's final database | sign-off ir, route-6 |
| DRC and LVS | clean | route-6, ECO rerun that writes its database before extracting: DRC (124 of 620 windows), LVS and the router check pass. The first final database failed all three, since the ECO's extraction had dropped the router's patches | route-6, sign-off drc, lvs, routing |
| match with the RTL | proved, or random runs where undecided | route-6 final netlist: rtl and equiv pass | sign-off rtl, equiv, route-6 |
| scan chains | at most 16, within 10% | route-9 final: 16 chains of 1,579 or 1,580 flops, each ending in a `test_mode` gate and a port buffer; shift simulation passes through all 16 | route-9, scripts/check_layout.tcl, scripts/scan_shift.sh |
| coverage | 90% of lines and branches | 99.9% of lines and 99.9% of branches, 11 exclusions with reasons | signoff coverage, b864cea |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, b864cea |
| TPMI agreement with a float reference | | 94.4% subband, 95.5% wideband over 400 scenarios | runs/width_study.md |

## Closed and open

The block is not signed off. The release run (route-9, runs/route-9.rst)
rebuilt the frozen RTL from an empty build folder in a clean clone of
commit 1ce4a0a, through detailed routing with no violation, and its
post-route ECO found nothing open by the flow's own extracted timing: setup
+2.9 ps and hold +1.5 ps at every corner, no slew, capacitance or fanout
miss after one SLVT swap, every output port buffered, and no register clock
pin over 60 ps. No route step was needed. The whole sign-off run on its
final database had started but not finished when this landed, so the three
rows that route-6's whole run left open (slack, clocks, electrical) stay in
signoff/pending with route-9's figures until sign-off judges them.

Closed: the specification, interface, integration notes and review table;
the bit-exact model with its float reference and width study; the full RTL
at full size, frozen at commit 8c9aeda with its outline; the testbench,
whose nine runs pass against the model's cases on the RTL and on the final
netlist, with coverage and mutants in CI; the four-state run and the random
power-up runs; the BIST fault bench (a coupling fault in a two-port macro and
a stuck-at fault in a single-port macro each set only that macro's fail
bit, read back through BIST_FAIL, STATUS and BIST_CYCLES); the clock tree
with the macros on the register tree, the gates' trees balanced, early
leaves delayed, far leaf buffers moved to their sinks' centre, and the scan
chains stitched again in leaf order with a `test_mode` gate and a port
buffer at each chain end; a synthesis that keeps flop names. On route-6's
final database, in the whole run of route-7: the comparison with the RTL,
equivalence, size, structure, crossings and the gate-level bench (every
macro passing BIST); placement, grid, power, macros, corners, parasitics
and static IR drop; DRC, LVS and the router check; hold in all four modes;
register skew, port arrival, utilization, SLVT share, chains, scan shift and
idle power at 12.7% of full load (own scripts).
On route-9's final database: register skew, port arrival, utilization,
SLVT share, chains and scan shift (own scripts), the hand-off views and
their read-back (`scripts/check_views.sh`, seen to fail on four broken
copies), idle power at 12.7% of full load, and, in the whole run still
going when this landed, lock, size, design, bench, structure, coverage,
placement, equiv, mutants, gatesim (every macro passing BIST on the final
netlist), lvs, drc, power and rtl.

Open (each in signoff/pending with its figure):

- Setup, clock slew and electrical: sign-off's verdict on route-9's final
  database. Route-6's whole run read setup -1.8 ps, 19 register clock pins
  over 60 ps at TT and 5 slew pins up to 1.3 ps over with 16 unbuffered
  `scan_out` ports; route-9 carries the fixes (leaf moves and port buffers
  at the tree, scan flops resizable from the tree, two-pass ECO) and the
  flow's extracted timing finds all three classes clean.
- The whole sign-off run: from an empty build folder the flow takes about
  4 h 40 min to its final database (synthesis 8 min, placement 30, tree 34,
  global routing 56, detailed routing 2 h 8 min, ECO 12, final 25), and a
  whole sign-off run took 2 h 40 min beside other runs (route-7), so both do
  not fit in one working session. The stages keep stamps of their inputs
  (`scripts/stage.sh`), now without the checkout's path, so a kept build
  folder resumes at the first stage whose inputs changed. `--release` and
  the v1.0 tag wait for a whole run that passes.
- The placed worst slack misses the -51 ps bar by 10 ps before the flow's
  repair (place-6). Letting the resizer size scan flops during placement
  stalled global placement's timing-driven repair (place-7), so the
  don't-use list keeps them barred until the tree.
- Detailed routing peaks at 47.8 GB at 8 threads (route-9), so a rebuild
  needs the swap step's file on a 47 GB machine.
- Weaknesses: register copies are kept apart by `(* keep *)` or inversion;
  `scripts/check_clocks.tcl` uses the sign-off command's clock-arrival
  procedures, which are not a documented interface; the fault bench is not
  part of sign-off coverage; the views check times each corner's model
  against an ideal parent clock; the whitening unit bench's Icarus runs take
  about 8 minutes each; the rtl check's 212 undecided points rest on random
  runs only; the ECO's route step stopped with RSZ-0074 on a small test
  design (`gcd`), and its resizer swaps crash outside the router's
  incremental mode (route-9), so the swap pass uses its own swaps; the swap
  pass and the final stages of route-9 ran by hand after that crash, outside
  the stamps.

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
| `make -f flow/flow.mk flow-place` | synthesis, floorplan and placement into build/flow, each stage skipped when the stamp of its inputs matches (`scripts/stage.sh`) |
| `make cell-count` | cell count by unit into runs/cell_count.md |
| `make -f flow/flow.mk flow-finish TPS_WORK=...` | clock tree, global routing with repair, detailed routing (8 threads, with the swap step), the post-route ECO (`flow-eco`: extraction in its own session, SLVT swaps of failing setup paths and slew drivers, then, only if a class is still open, port buffers, clock-leaf moves, sizing and buffering with an incremental route; settings in flow/eco.mk), then `flow-final`: fill, final report and GDS; stamped stages as above |
| `make signoff` | the level from a clean checkout to GDS with the ECO, then `signoff run --record` as soon as the final database exists, with the views and the own checks beside it (outside CI; it waits for the run) |
| `make views` | hand-off views into build/views (GDS, abstract LEF, Liberty for each corner in a session of its own, the netlist with and without physical cells, SPEF, the SDC of each mode), read back by `scripts/check_views.sh`; `tests/views/bad_inputs.sh build/views` shows that check failing on broken copies |

route-9: the release run from a clean checkout
==============================================

``make signoff`` started at 12:48 UTC in a fresh clone of commit 1ce4a0a under /var/cache, with an empty build
folder (build/ a link to /var/cache/sardinella/build), at 8 threads, alone on the machine except for the
place-7 trial (6 threads, stopped in global placement at 14:03). It runs the flow of route-8 from synthesis
(runs/route-8.rst): the RTL frozen at commit 8c9aeda, the tree-step fixes of the clock leaves, port buffers
and resizable scan flops, and the two-pass ECO.

Stages
------

=================== ============ ============ ==========================================================
stage               start (UTC)  end (UTC)    figures
=================== ============ ============ ==========================================================
synthesis           12:48        12:56        171,579 cells (as place-6)
floorplan and       12:56        13:26        -60.884 ps before the placement repair (444 endpoints, TNS
placement                                     -6.17 ns), +0.007 ps after it; 268 hold buffers
tree                13:26        14:00        13 of 1,616 leaves moved, 48 trim delay buffers, 16 chains
                                              of 1,579 or 1,580 flops restitched, 16 output ports
                                              buffered; repair -123.13 -> +14.085 ps (2,284 resized,
                                              2,056 of them threshold swaps; 26 buffers), 13,378 hold
                                              buffers (-23.84 ps left within the 20 ps margin), +15.05 /
                                              -22.67 ps after legalization; 25,283 registers kept, 361
                                              scan flops resized or swapped
global routing      14:00        14:56        no overflow (M2 43.96%, M3 33.96% used), 1.295 m; pin access
                                              534 s; repair_design 111 slew pins (58 resized, 152
                                              buffers); setup repair of 593 endpoints to +2.975 ps
                                              (1,336 resized, 996 threshold swaps, 63 buffers, 10
                                              clones, 135 pin swaps), 1,844 hold buffers, 2,316 s in
                                              all; stage report WNS -8.82 ps, TNS -22.71 ps
detailed routing    15:00        17:04        8 threads, alone; 2 h 8 min (routing 1 h 57 min 33 s);
                                              violations 58,236 / 7,123 / 4,694 / 168 / 5 / 0 after
                                              the six passes; 1.006 m of wire; peak 47,831 MB resident
                                              (48,979 MB by the shell's count) with 53 GiB of swap file
                                              added by the swap step, about 2 GB of it used
ECO, swap pass      17:04        17:15        stopped, see below
=================== ============ ============ ==========================================================

Through global routing, every figure repeats route-8's.

Extracted, before the ECO
-------------------------

The ECO's own session reads the routed database with its extracted parasitics (``5_2_route_eco_before.spef``)
at every corner::

    tps eco: before repair, extracted
    worst slack max 2.9
    worst slack min 1.5
    tns max 0.0
    _186463_/B                            320.00  320.40   -0.40 (VIOLATED)
    ... 7 slew pins in all, at most 0.40 ps over 320 ps

So setup (+2.9 ps) and hold (+1.5 ps) pass before any ECO change, where route-6 read -6.1 ps at the same
point; 20 ps better than global routing's -8.82 ps. Seven pins miss the slew limit by 0.07 to 0.40 ps.

The ECO's crash
---------------

The swap pass (``TPS_ECO_ROUTE=0``) stopped at the resizer's first threshold swap::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
     6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

The one endpoint is within the ECO's setup margin, not failing. Route-6's swap pass ran the same call but found
nothing to swap. The swap reaches the global router's database callback although no incremental global
routing was started in that session, and the router holds no routes there. The fix (commit 6324a6d): the
resizer's threshold swaps run only in the route step, which starts the router's incremental mode first. The
swap pass keeps its own footprint-equal swaps (``replace_cell`` on failing setup paths and on drivers of slew
misses). The stopped make left the ``eco`` stage without a stamp. The swap pass and the final stages then ran
by hand in the clone (``make -f flow/flow.mk flow-eco TPS_ECO_ROUTE=0``, then ``flow-final``), with eco.tcl of
6324a6d copied in.

ECO swap pass and final stages, by hand
---------------------------------------

``flow-eco`` with ``TPS_ECO_ROUTE=0`` (17:16 to 17:28; the extraction session again, then the swap pass)::

    tps eco: 0 cells on failing setup paths swapped to SLVT
    tps eco: 1 drivers of slew misses swapped to SLVT
    tps eco: 1 cells swapped to another threshold flavour
    tps eco: after repair, extracted
    worst slack max 2.9
    worst slack min 1.5
    tns max 0.0
    tps eco: open after this pass: nothing
    flow-eco: nothing open after the threshold swaps, so no route step

Nothing open means, by the flow's timing with the ECO's own extraction at the slow, typical and fast corners
and the flow's constraints: setup and hold not negative, no slew, capacitance or fanout miss, every output port
driven by a buffer, and no register clock pin over 60 ps. So the route step, whose setting would have let it
run, had nothing to do. ``flow-final`` (fill, final report, GDS) followed, 17:28 to 17:50. Final report at SS
with extracted parasitics::

    worst slack max 2.93
    tns max 0.00
    max slew violation count 0
    max fanout violation count 0
    max cap violation count 0
    setup violation count 0
    hold violation count 0
    Design area 32742 um^2 58% utilization.

189,746 instances besides 217,434 fill and 8,010 tap cells (route-6: 198,357 before fill): 25,273 flops, 10
clock gates, 15 macros, 1,998 clock buffers and 342 clock inverters, 27,489 repair buffers. The routed picture
is ``route-9.png`` (the final report's routing view, scaled to 640 pixels).

Total from the empty build folder to GDS: 5 h 2 min, of which about 12 minutes were the ECO's crashed first
try and 8 minutes the lost ``eco`` stage restart.

The whole sign-off run (``signoff run signoff/tps.toml -j 8 --record``, from the main checkout at commit
250101c on the same build folder) started at 17:50, with ``make views`` and the own scripts beside it.

Own scripts on route-9's final database
---------------------------------------

Run beside the whole sign-off run, from the main checkout::

    check_clocks: slow skew 62.3 ps against at most 80.0 ps
    check_clocks: slow port registers up to 36.9 ps from the mean against at most 40.0 ps, 0 of 347 over
    check_clocks: fast skew 42.5 ps against at most 80.0 ps
    check_clocks: fast port registers up to 25.3 ps from the mean against at most 40.0 ps, 0 of 347 over
    check_clocks: PASS
    check_layout: starting utilization 54.6% against 54% (tolerance 1 point): met
    check_layout: final utilization, standard cells and macros over core: 57.9%
    check_layout: SLVT cells 12018 of 189731, 6.3% by count against at most 25%
    check_layout: 25273 scan flops, 0 flops without scan
    check_layout: chain scan_in[0] to scan_out[0], 1579 flops   (16 chains of 1,579 or 1,580)
    scan_shift: PASS, 16 chains, lengths 1579 1580 1579 1580 1579 1580 1579 1580 1580 1579 1580 1579 1580 1579 1580 1580

Views
-----

The first ``make views`` (commit 250101c) failed its own read-back: the new netlist check found no physical
cell in ``6_final.v``, which the flow writes without them, so the second netlist had been written from the
same cells (189,746 instances in each). The view is now ``6_final_physical.v`` with the physical cells (commit
54e32ed). Every other part of that read-back passed, with each corner's model timed::

    pins: lef 313 signal and 2 supply, netlist 313, gds 315 labels, liberty slow 313, liberty typical 313, liberty fast 313
    budget: slow in_* setup, 194 ports, worst slack 244.9 ps at in_valid
    budget: slow in_* hold, 194 ports, worst slack 180.3 ps at in_valid
    budget: slow out_* setup, 66 ports, worst slack 143.0 ps at out_ready
    budget: slow out_* hold, 66 ports, worst slack 157.5 ps at out_ready
    budget: typical in_* hold, 194 ports, worst slack 120.4 ps at in_valid
    budget: typical out_* hold, 66 ports, worst slack 107.6 ps at out_ready
    budget: fast in_* hold, 194 ports, worst slack 88.7 ps at in_valid
    budget: fast out_* hold, 66 ports, worst slack 79.6 ps at out_ready

``make views`` again with commit 54e32ed (18:01 to 18:12) wrote the views and its read-back passed::

    netlists: 415190 instances with physical cells, 189746 without
    pins: lef 313 signal and 2 supply, netlist 313, gds 315 labels, liberty slow 313, liberty typical 313, liberty fast 313
    budget: fast in_* setup, 194 ports, worst slack 408.9 ps at in_valid
    budget: fast out_* hold, 66 ports, worst slack 79.6 ps at out_ready
    PASS check_views: /work/main/build/views

The narrowest budget margin is the fast model's output hold at 79.6 ps; every setup and hold budget of every
corner is met.

``tests/views/bad_inputs.sh build/views`` on those views: each broken copy makes the read-back fail with the
expected line. Its first try expected the wrong wording for a pin dropped from the LEF (the check failed, with
"gds has 1 pins that the lef lacks"), so the expectation was corrected::

    PASS bad input lef_pin: check_views failed with 'FAIL pins: gds has 1 pins that the lef lacks (in_valid)'
    PASS bad input logic_tap: check_views failed with 'FAIL netlist 6_final.v: physical cells in it (TAPCELL_ASAP7_75t_L)'
    PASS bad input logic_master: check_views failed with 'FAIL netlist: the two netlists differ in 2 logic masters (BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL)'
    PASS bad input missing_lib: check_views failed with 'FAIL files: tps_fast.lib missing or empty'

``check_idle_power`` on the final netlist::

    check_idle_power: busy window 21770 ns, total 216.460 mW, macros 139.984 mW, standard cells 76.475 mW
    check_idle_power: idle window 5085 ns, total 110.534 mW, macros 100.804 mW, standard cells 9.731 mW
    check_idle_power: idle standard-cell power 12.7% of full load against at most 15%
    check_idle_power: PASS

Whole sign-off run and release run
----------------------------------

The whole run of session 10 stopped at 18:31 UTC with the session, 41 minutes in, after the checks listed in
the first version of this record had passed. With the build folder kept, the three pending rows (slack,
electrical, clocks) were dropped from signoff/pending at commit 6ad5e74, since the flow's extracted timing
found all three classes clean, and two runs on route-9's final database started side by side at 20:02 UTC
from /work/main at that commit, each with its own --out:

- ``signoff run signoff/tps.toml -j 8 --record --out build/signoff/tps``: 4,778 s, wrote runs/signoff.csv;
- ``signoff run signoff/tps.toml --release -j 6 --out build/signoff/release``: 4,823 s.

Both read the same inputs (report.json: 6_final.odb sha256 5996bc1f..., 6_final.gds 450333b1...,
1_2_yosys.v 2a910c7c...). The whole run::

    signoff 1.6d: tps (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  bench        12 of 12 items passed, 95 s
    PASS  structure    6 of 6 items passed, 95 s
    PASS  coverage     14 of 14 items passed, 141 s
    PASS  grid         7 of 7 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  gatesim      18 of 18 items passed, 816 s
    PASS  mutants      2 of 2 items passed, 966 s
    PASS  drc          3 of 3 items passed, 1673 s
    PASS  rtl          7 of 7 items passed, 1814 s
    PASS  macros       11 of 11 items passed, 1928 s
    PASS  lvs          7 of 7 items passed, 2150 s
    PASS  placement    4 of 4 items passed, 2288 s
    PASS  crossings    9 of 9 items passed, 2300 s
    PASS  parasitics   3 of 3 items passed, 2384 s
    PASS  electrical   25 of 25 items passed, 2384 s
    PASS  slack        72 of 72 items passed, 2396 s
    PASS  corners      17 of 17 items passed, 2396 s
    PASS  power        3 of 3 items passed, 2521 s
    PASS  exceptions   3 of 3 items passed, 3784 s
    PASS  constrained  33 of 33 items passed, 3786 s
    PASS  clocks       20 of 20 items passed, 3787 s
    PASS  sdc          38 of 38 items passed, 3787 s
    PASS  ir           2 of 2 items passed, 4049 s
    PASS  routing      6 of 6 items passed, 4778 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run passed the same checks (its times differ) and its record check::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS tps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check ran 49 s after the whole run had rewritten runs/signoff.csv with route-9's figures, so it
compared route-9 with route-9. Against route-6's figures committed before (544fc4d) the largest moves are
setup slack (-1.813 to +2.927 ps, 0.5% of the period) and hold slack (+4.263 to +1.496 ps), inside the 2%.

Figures of the whole run (report.json):

============================== ==================================================================
figure                         route-9 final, sign-off
============================== ==================================================================
setup slack, SS                +2.927 ps in func, capture and bist; +158.4 ps TT, +228.4 ps FF;
                               shift +1,536 ps
hold slack                     +1.496 ps SS, +2.903 ps TT, +2.731 ps FF, in all four modes
register clock skew            62.3 ps (limit 80)
port registers                 within 36.9 ps of the mean arrival (limit 40)
clock insertion                430.4 ps SS, 320.5 ps TT, 258.6 ps FF
clock slew                     34.6 ps
electrical                     25 of 25 items: no slew, capacitance or fanout miss
static IR drop                 2.27% (15.9 mV), limit 3% a rail
power, busy window             216.46 mW (standard cells 76.5 mW, macros 140.0 mW, clock 18.5 mW)
placed cells                   189,731; cell area 26,609 um2; utilization 58.3%
wire                           1.006 m, 1,919,043 vias; 0 router violations
DRC                            0 violations on 124 of 620 windows; 97,865 stock-rule markers not judged
rtl                            211 of 78,190 compare points on 20,000 random cycles, the rest proved
============================== ==================================================================

So route-9's final database is signed off: one whole run and the release run give SIGNOFF PASS, and the own
scripts (above) pass on it. How it was reached is not one unattended ``make signoff``: the ECO's swap pass
crashed (I14), its fixed script (6324a6d) and the final stages were run by hand, and the whole run was
started by hand at 6ad5e74 once the pending rows were dropped. Run route-10 repeats
``make signoff`` at commit 6ad5e74 (the release keeps its flow, constraints and sign-off configuration) from
an empty build folder, to check that it needs no hand step.

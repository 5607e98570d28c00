place-6: a synthesis that keeps register names, and the placement-only false path tested
=====================================================================================

The frozen RTL of commit 8c9aeda was synthesized again with the flow of commit fe29618 and placed with
three global-placement settings side by side (4 threads each), judged at detailed placement against run
place-5. The chosen placement (p0) goes on to run route-5.

Synthesis
---------

``flow/synth_keep.tcl`` (the flow's canonicalize hook) maps register arrays to flops under their own
names and keeps every flop, so that synthesis no longer merges equal registers or packs array words, the
causes that route-3 and route-4's ``rtl`` check traced:

=================================== ============ ============
figure                              place-5      place-6
=================================== ============ ============
synthesized cells (flat)            169,211      171,579
flip-flops in the netlist           24,864       25,551
cell area                           28,398 um2   28,795 um2
scan flops after dead-logic removal 24,855       25,273
chains                              1,553-1,554  1,579-1,580
utilization at the floorplan        54.0%        54.8%
=================================== ============ ============

The floorplan removes 714 unused instances, 278 of them kept flops whose outputs nothing reads. The
outline is the frozen one.

Placement settings
------------------

Run place-5 read a worst slack of -4 ns from global placement's timing-driven mode and put it down to the
unbuffered ``scan_en``. Two settings were tried against the flow as it stands (p0):

* p1: ``scan_en`` and ``test_mode`` out of global placement's timing view (a false path set only in that
  session);
* p2: as p1, with ``-timing_driven_net_weight_max 4``.

Global placement still reported ``worst slack -4e-09`` in all three. Loaded again with the false path,
each database at the end of global placement reads a datapath worst slack of -51.1 ps (p1), -50.6 ps
(p2) and -57.0 ps (p0). But the false path took the slack away from ``scan_en``'s net while the
timing-driven step buffered it for real, and that step then strung its 25,273 loads on a chain of 37
buffers::

    -3574.4   slack (VIOLATED)   scan_en -> 37 buffers -> u_report.queue_low[15][6]$_DFFE_PP_/SE  (p1)

After detailed placement:

================================ ============ ============ ============ ============
figure                           place-5      p0           p1           p2
================================ ============ ============ ============ ============
worst setup slack                -122.8 ps    -60.9 ps     -3,601 ps    -3,211 ps
endpoints failing                779          444          22,636       (same chain)
total negative slack             -37.2 ns     -6.17 ns     -32,702 ns   -32,461 ns
================================ ============ ============ ============ ============

p1 and p2 would need the following repair to rebuild the scan-enable tree, so both were stopped and the
setting is not kept. p0, the flow as committed, places at -60.9 ps with 444 endpoints (worst
``u_factor.u_scale.piece_high[30]``), where place-5 read -122.8 ps with 779 (worst in the whitening
solve). That gain comes with the new synthesis and the 20% slew and capacitance margins of repair; the
runs do not separate the two. The -51 ps placement bar is missed by 10 ps before repair.

The flow's repair after placement (3_6) then reads::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -60.884 |    -1483.5 |    -6165.4 |    444 | u_factor.u_scale.piece_high\[30\]$_DFF_P_/D
    final |       4 |     166 |        6 |      2 |     8 |    +0.0% |    0.007 |        0.0 |        0.0 |      0 | u_factor.closed_rd_addr\[4\]$_DFF_P_/D

with 268 hold buffers after it, at 55% utilization (30,912 um2).

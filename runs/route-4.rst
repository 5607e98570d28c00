route-4: the frozen design through the tree, routing, ECO and sign-off
======================================================================

The placed database of run place-5 (frozen RTL of commit 8c9aeda), after the flow's post-placement setup
repair, was taken through the clock tree, global routing with repair, detailed routing, the threshold-swap
ECO, fill, the final report and the GDS with the flow of commit 308e4a8 (``flow-finish`` stages, 8
threads). The whole sign-off run on the result is recorded below.

Clock tree
----------

The gate trees were balanced as before (means from 459.0 to 476.4 ps). The new leaf trim then found the
early tail of the register arrivals on nets that drive both leaf buffers and registers: the tree builder
hangs some registers one level up, so they skip a buffer and arrive about 26 ps early. Those registers got
a buffer of their own, and pure leaves a delay buffer ahead of their leaf buffer::

    tps clock trim: round 0, 1628 leaves, registers from 410.8 to 496.0 ps, skew 85.2 ps, step 40.0 ps
    tps clock trim: round 0, 41 delay buffers
    tps clock trim: round 1, 1628 leaves, registers from 436.5 to 496.0 ps, skew 59.6 ps, step 39.1 ps

A first trim that delayed the driver of every early net moved whole subtrees and made the skew worse
(91.6 to 92.1 ps on route-2's tree), which is how the mixed nets were found. ``scripts/check_clocks.tcl``
on the tree's database, with placement parasitics, reads 52.9 ps at the slow corner with port registers
within 17.1 ps of the mean.

The chains were stitched again in leaf order, 12,523 scan inputs moved, and each chain now ends in an AND
gate with ``test_mode``. A first attempt stopped on a hold buffer at the head of chain 15, which the
trace did not follow, and a second one showed the gate's new port-to-port path from ``test_mode`` to
``scan_out`` at -3.8 ns in the flow's constraints, where two 4 ns tester budgets met in one 5-cycle path.
That path is timed in shift mode against the 10 ns period, so the flow's SDC leaves it to that mode. The
shift simulation passes through all 16 chains of the tree's database (1,553 or 1,554 flops).

After the tree and before its repair, setup read -124.0 ps (1,351 endpoints under the 15 ps margin, worst
in the Gram). The repair took it to -31.8 ps and added 15,330 hold buffers, leaving -39.6 ps of hold at a
Gram scan input that it could not mend.

Global routing
--------------

Global routing has no overflow (M2 at 43% and M3 at 35% of their resources, 1.30 m of wire). With the
repair after global routing now enabled, repair_design fixed 35 slew violations with 80 buffers, setup
repair went from -54.7 to -51.5 ps with 767 buffers and 2,606 resizings (2,008 of them threshold swaps),
and hold repair reached +20.0 ps with 449 buffers. The stage ends at -53.1 ps of setup with global-route
parasitics at 58% utilization. The worst endpoint, ``u_whiten.u_solve.g_unit[0].u_mac.sum_a_re[38]``,
sits in the region that place-5 already traced to the scoring unit moving into the solve's band.

Detailed routing
----------------

Detailed routing ran alone on the machine at 8 threads with jemalloc, after ``scripts/ensure_swap.sh``
found 47 GiB of memory and 55 GiB of swap. It finished in 1 h 30 min with no violation left, 1.01 m of
wire and 1.91 million vias::

    [INFO DRT-0199]   Number of violations = 56083.
    [INFO DRT-0199]   Number of violations = 6927.
    [INFO DRT-0199]   Number of violations = 4614.
    [INFO DRT-0199]   Number of violations = 160.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:10:08, elapsed time = 01:30:16, memory = 4071.08 (MB), peak = 47787.64 (MB)

The peak on this die is 47.8 GB, as on route-3's larger one, since the router keeps a batch's workers
until the batch ends. The machine's used memory, sampled each minute, reached 48.3 GB with 3.5 GB in swap
in the first two passes (27.7 and 32.9 minutes).

Post-route ECO
--------------

``flow/eco.tcl`` read the routed database with OpenRCX parasitics at both corners. Only threshold-flavour
swaps ran, since a flavour keeps the footprint and pins and so every wire stays. The script checks that no
swapped cell changed width. The buffering and sizing step with an incremental route stays off: on route-3's
database its router pass walked the whole die, 36 GB at 10% of it after 6 minutes at 4 threads.

=============================== =============== ===============
extracted, ECO's own timing     before          after 113 swaps
=============================== =============== ===============
setup worst slack               -37.2 ps        -37.1 ps
setup total negative slack      -0.94 ns        -0.81 ns
hold worst slack                -1.5 ps         -1.4 ps
=============================== =============== ===============

On route-3's routed database the same step took setup from -47.7 to +5.1 ps with 821 swaps. Here the worst
paths end in ``u_whiten.u_solve.g_unit[0].u_mac.sum_a_re``, whose cells are already at the fastest flavour,
so the swaps gain little and the rest needs the placement fix that run place-5 traced. Seven pins remain
up to 46 ps over the 320 ps slew limit, on hold buffers and scan inputs.

Final database
--------------

The flow's final report, with extracted parasitics at the slow and fast corners:

=============================== ============== ==============
figure                          route-3        route-4
=============================== ============== ==============
setup worst slack (func)        -47.7 ps       -37.1 ps
setup total negative slack      -3.12 ns       -0.81 ns
hold worst slack                -47.7 ps       -0.5 ps
slew violations                 67             17
instances (fill aside)          244,398        198,630
utilization                     57.3%          58%
die                             329.616 x      303.264 x
                                207.360 um     192.240 um
=============================== ============== ==============

Own checks on the final database:

* ``scripts/check_clocks.tcl`` with the final SPEF: register skew 64.3 ps at the slow corner and 47.3 ps at
  the fast one (route-3: 92.4 and 67.0), port registers within 24.0 ps of the mean. Passes.
* ``scripts/check_layout.tcl``: 54.0% starting and 57.7% final utilization, SLVT 7.2% of cells (6.3% of
  area), 24,855 scan flops in 16 chains of 1,553 or 1,554. Passes.
* ``scripts/scan_shift.sh``: the shift simulation passes through all 16 chains of the final netlist, each
  through its ``test_mode`` gate.

Views
-----

``make views`` wrote the GDS, abstract LEF, netlist, SPEF, the three Liberty views (each in a session of
its own corner) and the four mode SDCs from the final database, and ``scripts/check_views.sh`` read them
back::

    pins: lef 313 signal and 2 supply, netlist 313, gds 315 labels, liberty slow 313, liberty typical 313, liberty fast 313
    budget: in_* setup, 194 ports, worst slack 188.3 ps at in_valid
    budget: in_* hold, 194 ports, worst slack 178.8 ps at in_data[88]
    budget: out_* setup, 66 ports, worst slack 134.9 ps at out_ready
    budget: out_* hold, 66 ports, worst slack 145.8 ps at out_data[0]
    PASS check_views: /work/main/build/views

The views check times the slow model only, against an ideal parent clock.

Sign-off
--------

The whole ``signoff run signoff/tps.toml -j 12 --record`` was started on the final database as soon as
the GDS existed, and had not finished when this record landed, 45 minutes in::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 56 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  bench        12 of 12 items passed, 82 s
    PASS  coverage     14 of 14 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  mutants      2 of 2 items passed, 312 s
    FAIL  gatesim      18 of 19 items passed, 432 s
            fail pending/*: nothing fails under the pending row tps:gatesim: remove the row
    PASS  placement    4 of 4 items passed, 617 s
    OPEN  rtl          4 of 6 items passed, 1343 s
    PASS  grid         7 of 7 items passed, 2089 s
    FAIL  drc          2 of 8 items passed, 2629 s
            fail gds/wires: 14 wires, vias or pins of the database are missing from the GDS: on M2 at 296.394 31.437 um, ...
            fail rule/V1.M2.EN.2: 38293 of 'enclosure of V1 by M2 on one side : 5nm' at (18.30, 172.14) in tps, ...

The gate-level bench passes every run on the final netlist, its BIST run reporting each of the 15 macros
passing (1,280 cycles for the two-port and 2,560 for the single-port macros); the check failed only on its
stale pending row, which is removed. The rtl check reads 7,890 of 23,935 register next states and 626
macro inputs as different, with 3,997 RTL registers unpartnered, the same merge and packing cause traced
on route-3. DRC fails where route-3's GDS passed: 14 M2 wires or vias of the database are missing from the
GDS, and corner-spacing and V1 enclosure markers appear near the west edge. The cause is not yet traced.
A separate power run over the busy window (``scripts/check_idle_power.sh``) read 216.24 mW and passed its
power items, then stopped on the stale ``tps:power`` row, so the idle window was not run. Routing,
parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, crossings, macros, lvs, ir,
goals and record had not been judged, so runs/signoff.csv is not written.

route-2: clock tree and global routing of the place-4 database
================================================================

The placed database of run place-4 (commit fcc5c1a) was taken through the clock tree with the flow's full
repair after it (setup, then hold), and through global routing, with the flow of commit df2e05f
(``make do-cts do-5_1_grt``, 6 threads). Detailed routing was not started, since it ran out of memory on
the same machine in run route-1 on a design of the same size.

Clock tree
----------

Each gate's mean sink arrival after balancing, from the tree step's own lines::

    tps clock: g_lane\[0\].u_clock_gate.u_icg            1199 sinks  mean arrival  559.8 ps   1 delay buffers
    tps clock: g_lane\[2\].u_clock_gate.u_icg            1155 sinks  mean arrival  550.1 ps   3 delay buffers
    tps clock: u_clock_gate_factor.u_icg                 5853 sinks  mean arrival  539.9 ps   2 delay buffers
    tps clock: u_clock_gate_free.u_icg                   4458 sinks  mean arrival  547.6 ps   3 delay buffers
    tps clock: u_clock_gate_whiten.u_icg                12506 sinks  mean arrival  547.6 ps   2 delay buffers

The means lie between 540 and 561 ps. ``scripts/check_clocks.tcl`` on this database, at placement
parasitics:

============================== ========= =========
figure                         slow      fast
============================== ========= =========
register skew (ps)             77.2      60.1
port registers off the mean    15.6      8.8
============================== ========= =========

Repair after the tree
---------------------

With propagated clocks, 673 endpoints missed setup. Repair closed them by resizing 770 cells (528 to a
faster threshold voltage), adding 283 buffers and cloning 14 gates. Hold repair then found 19,882
endpoints and added 21,082 buffers (4.2% of the area), and stopped at -58.7 ps on scan-in pins::

    final |       9 |     770 |      283 |     14 |   100 |    +0.1% |    0.049 |        0.0 |        0.0 |      0 |
    [INFO RSZ-0046] Found 19882 endpoints with hold violations.
    final |       0 |   21082 |            0 |    +4.2% | -58.737 | -4103.289 | g_lane[2].u_lane.u_live.rd_data[13]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 21082 hold buffers.
    worst slack max -1.71
    worst slack min -58.72

Most of the hold buffers sit on the scan paths from one flop's output to the next one's scan input. The
chains are stitched by placement before the tree, so neighbours in a chain often hang on different leaf
nets, and a direct Q to SI connection between them misses hold by the skew between the two leaves. Stitching
the chains again after the tree, in leaf order, would remove most of them.

``scripts/check_layout.tcl`` on the database after the tree reads 54.0% starting and 56.9% current
utilization (cells and macros over the core), 235,422 cells of which 7.3% are SLVT (6.6% by area), and
16 chains of 1,745 or 1,746 flops with none left out.

Global routing
--------------

Global routing on M2 to M7 finished with no overflow. Setup with global-routing parasitics, before any
repair at that stage (``SKIP_INCREMENTAL_REPAIR=1``), reads -77.2 ps, against -1.7 ps at placement
parasitics after the tree::

    M2             1559231        710064           45.54%             0 /  0 /  0
    Total          8852552       1962831           22.17%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1518402 um
    [INFO GRT-0014] Routed nets: 236428
    [INFO FLW-0009] Clock clk slack -77.225

The stage's own repair, left out here for time, is where the flow would take the rest back.

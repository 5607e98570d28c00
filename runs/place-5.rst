place-5: synthesis and placement of the frozen RTL
===================================================

The RTL of commit 8c9aeda, after the area reduction of the Gram, scoring, factorizer and report
datapaths, was synthesized and placed with ``make -f flow/flow.mk flow-place`` (6 threads), flow of
commit b5d3d76. This run sets the frozen outline.

Size and outline
----------------

Synthesis gives 169,211 cells (28,398 um2), down from 215,516 (33,500 um2) in run place-4. The sign-off
size check counts buffers and ties apart, and read 198,240 cells that way for place-4. The floorplan hook
sizes the core for 54% starting utilization at 1.6:1::

    tps floorplan: cells 24431.4 um2, macros 5898.8 um2, core 298.944 x 187.920 um, utilization 0.540
    tps scan: swapped 24855 flops for SDFH, 0 sequential cells left without scan
    tps scan: 16 chains of 1553 to 1554 flops

The core of 298.944 by 187.920 um (die 303.264 by 192.240 um) is frozen in flow/config.mk. The die is 15%
smaller than place-4's, which lowers the detailed router's peak memory in proportion.

Timing
------

========================================= ============ ============
figure                                    place-4      place-5
========================================= ============ ============
worst setup slack, detailed placement     -55.1 ps     -122.8 ps
total negative slack                      -1.9 ns      -37.2 ns
endpoints failing                                      779
worst slack after the flow's repair (3_6) +0.1 ps      -5.0 ps
instances after 3_6                       220,724      178,312
========================================= ============ ============

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -122.806 |    -7863.5 |   -37216.8 |    779 | u_whiten.u_solve.z7_age4\[31\]$_DFFE_PP_/D
    final |      12 |     826 |       52 |     14 |   138 |    +0.0% |    0.040 |        0.0 |        0.0 |      0 | u_whiten.u_solve.g_unit\[3\].u_mac.partial_sum_re\[8\]$_DFF_P_/D

The repair closed setup by resizing 826 cells and adding 52 buffers. Hold repair at that stage then added
59 buffers, after which the stage reads -5.0 ps of setup. The worst endpoints before repair sit in the
whitening's solve path, whose RTL did not change. The -51 ps placement bar is missed by 72 ps before repair.
Run route-4 takes this database, after the 3_6 repair, through the tree and routing.

Why the solve got worse
-----------------------

Both databases were loaded again with their own 3_place.sdc, placement parasitics at the slow corner, and
their worst paths, cell positions and bin densities compared (scripts outside the repository). The
whitening solve's scale stage was placed apart from the rest of the solve, so its rounded result crosses
the die to the z store and the MACs' operand registers:

====================================== ============ ============
worst path into ``z7_age4``            place-4      place-5
====================================== ============ ============
rounded result ready                   833.2 ps     861.4 ps
result to the D pin                    140 ps       220 ps
launch to capture distance             72 um        142 um
last hop (buffer to AO21)              38 um        97 um
solve z-store endpoints failing        94, -0.56 ns 256, -23.4 ns
scale to z-store centroid distance     51.5 um      97.2 um
====================================== ============ ============

The rewritten scoring unit moved its product pipeline and compare registers (``u_score.wide``, the new
``u_product_im`` and ``u_product_pair``, at x of about 270 um) into the band where the solve sat in place-4,
between the scale and the z store. Within 30 um of the scale, 56% of the flops are now the scoring unit's
and none belong to the MACs or the z store. Density is not the cause: the solve's 5 um bins average 0.58 in
both runs, core utilization is 53.8% against 53.1%, and no net on the path has a fanout above 9. The die
is 8% narrower, which alone would shorten the paths.

Global placement's timing-driven mode reported a worst slack of -4 ns in both runs while the placed design
reads -123 ps. At the floorplan the worst path is the unbuffered ``scan_en`` (24,855 loads), which the
flow's SDC leaves free, so the net weights are probably scaled against a test-port path and the datapath
nets get little weight. That is not yet confirmed by a run. The fix at the cause is a placement run with
the test ports out of placement's timing view (a placement-only false path from ``scan_en`` and
``test_mode``) and a higher ``-timing_driven_net_weight_max``, judged at placement against this record.


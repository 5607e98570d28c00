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
whitening's solve path, whose RTL did not change, and why they got worse was not traced in this run. The -51 ps placement bar is
missed by 72 ps before repair. The clock tree, routing and sign-off of this database are not yet run.

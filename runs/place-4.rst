place-4: pipelined RTL
======================

Synthesis and placement of commit fcc5c1a, in which every unit's long placed paths of place-3 were
pipelined, with the flow of commit 1a057a8 (``make -f flow/flow.mk flow-place``, 8 threads, 50 minutes).

============================== =========== ===========
Figure                         place-3     place-4
============================== =========== ===========
worst setup slack (ps)         -465.6      -55.1
total negative slack (ns)      -659.7      -1.9
endpoints below 0 ps           about 4,300 195
endpoints below -51 ps         about 4,300 2
synthesized cells              207,905     215,516
flops                          23,196      27,925
instances after repair         234,319     220,721
design area (um2)              35,235      35,764
core (um)                      314.064 x   325.296 x
                               196.560     203.040
============================== =========== ===========

Tool lines::

    tps floorplan: cells 29726.6 um2, macros 5898.8 um2, core 325.296 x 203.040 um, utilization 0.539
    tps scan: swapped 27925 flops for SDFH, 0 sequential cells left without scan
    [INFO GPL-0101]    Iter: 2043, overflow: 0.195, keep resizer changes at: 1, HPWL: 844771743
    [INFO GPL-1013] Total timing-driven delta area: 1060.50 (+3.37%)
    tps scan: 16 chains of 1745 to 1746 flops
    Design area 35764 um^2 54% utilization.
    Instance count before 220712, after 220721
    worst slack max -55.10
    tns max -1918.46

The pipelining added 4,729 flops and 7,600 cells, yet the placed design has 13,600 fewer instances,
since placement repair no longer buffers broadcast nets across the die. The worst slack is 5.4% of the
period, 4 ps short of the -51 ps bar. Only two endpoints are below -51 ps, both in one square-root core:

=================================================== ==================================================== ========
start                                               end                                                  slack
=================================================== ==================================================== ========
``u_factor.u_rsqrt.g_core[2].multiplier_b[7]``      ``u_factor.u_rsqrt.g_core[2].partials[0][42]``       -55.1
``u_whiten.u_solve.g_unit[].u_mac.base_from_b_n``   ``u_whiten.u_solve.g_unit[].u_mac.sum_a_im[]``       -39.0
``u_whiten.u_gram.pair_n[]``                        ``u_whiten.u_gram.pair_high[][]``                    -34.0
``u_whiten.u_solve.u_scale.partial_sum_im[]``       ``u_whiten.u_solve.z7_age4[]``                       -15.4
=================================================== ==================================================== ========

The square-root path is one 17 by 6 partial product and its sum in 26 levels of logic, with no net
above six loads, so it is depth and not fanout. The remaining negative paths are of the same kind in the
whitening's multiply-accumulate units and the Gram's split products.

The flow's own setup repair after placement (ORFS stage 3_6, ``repair_timing -repair_tns 100``, now
part of ``flow-place``) closed the rest in 159 seconds by resizing 103 cells, 81 of them to a faster
threshold voltage, and adding 3 buffers. Hold with ideal clocks took 46 buffers::

    final |       0 |     103 |        3 |      0 |     4 |    +0.0% |    0.095 |        0.0 |        0.0 |      0 |
    [INFO RSZ-0051] Resized 103 instances: 22 up, 0 up match, 0 down, 81 VT
    [INFO RSZ-0032] Inserted 46 hold buffers.

The layout picture is ``place-4.png`` (flops coloured by unit as in earlier pictures).

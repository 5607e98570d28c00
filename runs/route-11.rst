route-11: the mended RTL from synthesis at the frozen outline
=============================================================

Route-11 lays out the RTL that mends four defects of release 1.0 (rows I15 to
I17 of doc/design_review.rst and the BIST results kept until the next run
ends): held BIST start packets, UE starts that close an open UE, 4-PRB UEs
across a subband edge, and the BIST registers cleared at a start. The RTL
adds a REST state and result registers to ``tps_bist``, a second waiting job
slot to ``tps_score``, the ``end_waiting`` handshake between ``tps_whiten`` and
``tps_ingress``, and the one-cycle close and start of ``tps_ingress``. The
flow is release 1.0's, with the constraint files among the synthesis stage's
inputs and route-6's ECO pin patch taken out of ``flow/eco.mk``
(``eco/route-6.mk``).

``make signoff`` started at 21:30 UTC on 2026-12-26 in a fresh clone of commit
b0ff65c under /var/cache, with an empty build folder of its own, at the
flow's 8 threads. Commits after b0ff65c change documents and tests only.

Flow
----

=============================== =========================== ===========================
stage                           route-11                    route-9 (release 1.0)
=============================== =========================== ===========================
synthesis                       171,938 cells, 6 min 49 s   171,579 cells
outline                         core 298.944 x 187.920 um,  the same
                                54.9% starting utilization
placement, before repair        -26.4 ps (6 endpoints)      -60.9 ps (444 endpoints)
placement, after repair         +2.16 ps                    +0.007 ps
tree: repair                    setup +14.0 ps, 7,741 hold  +15.05 ps, 13,378 hold
                                buffers                     buffers (route-8)
tree: clock trim                620 delay buffers, register
                                arrivals 458.7 to 518.4 ps
tree: scan chains               16 of 1,585 or 1,586 flops  16 of 1,579 or 1,580
global routing: repair          setup +15.0 ps (541         -53.0 -> +2.975 ps
                                resizes, 30 buffers), 353
                                hold buffers
global routing report           WNS +12.47 ps, TNS 0,       WNS -8.82 ps, 6 endpoints
                                no hold miss
global routing overflow         0                           0
utilization after global        58%                         58%
routing
=============================== =========================== ===========================

The placed miss fell from -60.9 to -26.4 ps with the new synthesis, inside the
README's placement bar of -51 ps. Nothing in the flow changed for it. The six
failing placed endpoints end at the report formatter's ``queue_write``
registers; their start points were not traced.

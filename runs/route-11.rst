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

ECO and final stages
--------------------

The threshold-swap pass found 23 cells on paths short of its 5 ps setup margin
and left one class open::

    tps eco: open after this pass: register clock pins over 60 ps 7
    flow-eco: open after the threshold swaps, so the route step runs:

The route step (commit b0ff65c) moved the leaf buffer behind those pins,
``clkbuf_leaf_107_free_clk`` (16 sinks), 5.8 um to the centre of its sinks,
removed the wires of 22 nets and stopped in the router's design read::

    Signal 11 received
     2# odb::dbBlock::getTech()
     3# odb::_dbBox::getTechVia() const
     4# drt::io::Parser::updateNetRouting(drt::frNet*, odb::dbNet*)

A probe session that loaded the swapped database and ran ``detailed_route``
on it read every net without a fault, so the ECO's edits trigger the stop.
Commit 91a7ac6 let ``flow-eco`` go on with the swapped database when the
route step stops. In its run the same route step read the design without a
fault and began to route the whole die again (``Completing 10%`` after 1 min
35 s, where route-6's route step took 1.5 h or more). That run was stopped,
and commit 8a14cb7 turned the route step off by default (review row I18).
``make signoff`` at 8a14cb7 resumed the build folder at the ECO, since only
the ECO's command line had changed::

    flow-eco: open after the threshold swaps, route step off (TPS_ECO_ROUTE=0):
    register clock pins over 60 ps 7

The final report reads setup +10.93 ps, TNS 0, and no setup, hold, slew,
capacitance or fanout violation. GDS was written at 01:30.

Sign-off and own scripts
------------------------

The whole run (``signoff run signoff/tps.toml --record``, 53 min) ends::

    SIGNOFF PASS tps: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=============================== =========================== ===========================
figure                          route-11                    route-9 (release 1.0)
=============================== =========================== ===========================
setup, SS (func)                +10.93 ps                   +2.927 ps
hold, SS / TT / FF              +24.8 / +16.9 / +8.5 ps     +1.496 / +2.903 / +2.731 ps
clock skew, SS                  55.3 ps                     62.3 ps
register clock slew, TT         59.6 ps (limit 60)          34.6 ps
port registers, SS              17.1 ps                     36.9 ps
IR drop                         2.27%                       2.27%
placed cells (sign-off)         187,549                     189,731
bench refresh, worst            2,364 (edgeue)              2,346 (shortue)
bench report latency, worst     1,607 (edgeue)              1,616 (shortue)
coverage, lines / branches      99.6% / 99.7%               99.9% / 99.9%
mutants                         29 of 30, 19 of 20          30 of 30, 20 of 20
idle power                      13.2% of full load          12.7%
=============================== =========================== ===========================

The clock slew of 59.6 ps at TT is on ``u_ingress.input_data[18]``, a port
register; the ECO's slow-corner class pointed at the same leaf. It passes, with
0.4 ps to spare.

Beside the whole run, ``make signoff`` ran the views and their read-back
(PASS; narrowest budget margin fast output hold, 78.0 ps), check_clocks (PASS,
slow skew 55.3 ps, port registers within 17.1 ps), check_layout (PASS, 54.7%
start and 57.6% final utilization, SLVT 6.6% of cells), scan_shift (PASS, 16
chains of 1,585 or 1,586 flops) and check_idle_power (PASS, 13.2%), and
exited 0. Lock is not applicable in the clone, which has no locked limits
beside it; ``signoff lock`` in the working copy passes. Not run here: the
release run (``--release``).

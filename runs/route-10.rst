route-10: ``make signoff`` at the release's flow, unattended
============================================================

Route-9's final database is the one signed off (runs/route-9.rst), but two of
its steps ran by hand: the ECO's swap pass and the final stages after the
swap-pass fix (I14 in doc/design_review.rst), and the whole sign-off run. This
run repeats ``make signoff`` with no hand step, to show that the committed
flow alone rebuilds that database.

``nice -n 10 make signoff`` started at 20:03 UTC on 2026-12-25 in a fresh clone
of commit 6ad5e74 under /var/cache, with an empty build folder of its own (a
link to /var/cache/sardinella/build10), at the flow's pinned 8 threads. The
release commit changes none of the flow, constraints or sign-off
configuration of 6ad5e74. Until 21:22 it shared the machine with route-9's
whole run and release run.

Stages
------

=================== ============ ============ ==========================================================
stage               start (UTC)  end (UTC)    compared with route-9
=================== ============ ============ ==========================================================
synthesis           20:03        20:12        1_2_yosys.v byte for byte the same (sha256 2a910c7c...)
floorplan and       20:12        20:49        3_place.odb the same (9735a901...); placement reports
placement                                     the same (-60.88 ps before repair)
tree                20:49        21:19        4_cts.odb the same (a549a5c3...); tree report the same
global routing      21:20        22:16        5_global_route.rpt the same; 5_1_grt.odb not byte-equal (12 bytes
                                              longer, first difference at byte 94,376,317 of
                                              189,215,339), so the later stages are compared by report
detailed routing    22:16        23:48        violations 58,236 / 7,123 / 4,694 / 168 / 5 / 0, as route-9;
                                              routing 1 h 24 min at 8 threads (route-9: 1 h 57 min), peak
                                              47,799 MB; 5_2_route_routed.odb byte for byte route-9's
                                              (sha256 ad644d56...)
ECO                 23:48        23:55        extraction in its own session, 1 slew driver swapped to
                                              SLVT, "open after this pass: nothing", no route step;
                                              5_2_route.odb equal to route-9's (d1e702ce...)
final               23:55        00:07        6_finish.rpt the same (+2.93 ps, TNS 0); 5_route_drc.rpt
                                              the same; 6_final.odb byte for byte route-9's (sha256
                                              5996bc1f..., the database both sign-off runs judged)
views and own       00:07        00:56        see below
scripts
=================== ============ ============ ==========================================================

The GDS file is not byte-equal to route-9's, and ``strmcmp`` of the two finds no
difference in any cell, shape or instance (exit 0, no line printed).

So ``make signoff`` from an empty build folder at the release's flow rebuilds, with no hand step, the very
final database that the whole run and the release run signed off; route-9's hand-run ECO and final stages
gave the same result as the Makefile's.

Views and own scripts
---------------------

In the same ``make signoff``, beside its whole run:

- ``make views`` and its read-back: PASS, with the same lines as route-9's (pins: LEF 313 signal and 2 supply,
  netlist, GDS and each Liberty 313; narrowest budget margin fast output hold 79.6 ps);
- check_clocks: PASS, slow skew 62.3 ps, port registers within 36.9 ps, 0 of 347 over;
- check_layout: PASS, 54.6% start and 57.9% final utilization, SLVT 6.3% of cells (6.0% of area);
- scan_shift: PASS, 16 chains of 1,579 or 1,580 flops;
- check_idle_power: PASS, idle standard-cell power 12.7% of full load.

Whole run
---------

The whole run that ``make signoff`` starts as soon as the final database exists (-j 8, --record, from 00:07,
4,774 s, beside the views and own scripts)::

    PASS  slack        72 of 72 items passed, 2627 s
    PASS  clocks       20 of 20 items passed, 4107 s
    PASS  routing      6 of 6 items passed, 4774 s
    SIGNOFF PASS tps: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed as in route-9's whole run. ``lock`` is N/A here only because the clone has no
locked folder beside it; in the project's own checkout, route-9's runs passed it. The runs/signoff.csv that it
wrote equals the committed one line for line. So one unattended ``make signoff`` from an empty build folder
gives SIGNOFF PASS with the own scripts passing, in 5 h 30 min (20:03 to 01:33).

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
detailed routing    22:16        running
=================== ============ ============ ==========================================================

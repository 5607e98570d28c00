route-13: the BIST start mend with the clock leaf split, from an empty build folder
==================================================================================

Route-13 lays out the RTL of route-12 (the BIST start mend of review row I19)
with the flow of commit aa2adf4, whose ECO route step splits a clock leaf
whose sinks cannot all lie within the leaf reach of one buffer (review row
I21) instead of moving its buffer to the centre of its sinks. Route-12's
build folder, which held its routed database, did not survive, so
route-13 starts from synthesis. The stages before the ECO have the same
inputs and thread count as route-12's.

``make signoff`` started at 22:31 UTC on 2026-12-27 in a fresh clone of
commit aa2adf4 under /var/cache, with an empty build folder of its own, at
the flow's 8 threads, on a machine of 47 GB of memory with a 40 GB swap file
added before the run.

Flow to the ECO
---------------

Every stage up to the ECO's swap pass gave route-12's figures (the stages
ran from the same inputs at the same thread count):

=============================== ===========================
stage                           route-13 (and route-12)
=============================== ===========================
synthesis                       171,388 cells
placement, before repair        WNS -93.92 ps
placement, after repair         WNS -4.63 ps, TNS -41.1 ps
global routing report           WNS -10.68 ps, TNS -130.32 ps,
                                1,453 hold buffers, overflow 0
detailed routing                0 violations after the 4th
                                optimization pass (56,702,
                                6,811, 4,443, 136, 0)
ECO swap pass                   setup -8.7 ps before, +4.7 ps
                                after 28 SLVT swaps; hold
                                +6.2 ps; open: slew 34 (net46641),
                                register clock pins over 60 ps
                                at SS 4
=============================== ===========================

This machine is slower than route-12's: the tree took 31 min, global routing
with its repair 62 min and detailed routing 1 h 40 min at 8 threads (route-12:
1 h 18 min), with a peak of 47.8 GB (jemalloc) and up to 3 GB in swap.

The ECO's route step (``5_2_route_eco.log``) split the BIST clock leaf as the
probe on route-12's database had done::

    tps eco: clock leaf clkbuf_4_11_0_bist_clk (5 sinks) split: 4 sinks stay, the buffer moving from 138.888 84.780 um to 82.296 89.100 um and reaching 2.3 um; 1 go to tps_eco_leaf_split_0 at 197.937 78.705 um, reaching 0.0 um

It put 4 buffers in front of the 104 loads of ``net46641``, moved the two
flops named in ``flow/eco.mk`` two sites east, and began detailed routing of
844 nets (606 of them neighbour nets) at 02:50.

The router's memory reached 46 GB, and up to 27 GB of swap were in use:
the route step runs with the system's allocator (review row I18), and at
times the router ran at under one core with the kernel's swap daemon busy.
Its first pass passed the window where route-12's stops came, with no stop
(1,979 violations in 29 min), and its first optimization pass left 257 (30
min). At 03:49, in its second optimization pass, the router stopped with
DRT-1231 on a third scan-enable pin of an untouched flop::

    [ERROR DRT-1231] Pin u_score.result_word\[16\]$_SDFFCE_PP0P_/SE does not have access point
    flow-eco: the route step stopped with DRT-1231 on u_score.result_word[16]$_SDFFCE_PP0P_/SE; it runs again (try 1 of 3)

The first try's log is ``5_2_route_eco_try1.log``. The flow ran the route
step again in a new session, which moved that flop two sites east (from
x = 208.386 um) beside the two named in ``flow/eco.mk`` and began to route
910 nets (667 of them neighbour nets) at about 04:05.

At the commit that adds this text the second try was in its first pass. On
this machine it needs about 1 h 30 min more if it does not stop, then come
the hold swaps and the final stages (about 30 min) and the whole sign-off run
(1 h 15 min on route-12's machine), so the run cannot reach its verdict
before the session ends. If the build folder survives, ``make signoff`` in
the clone resumes at the first stage without a stamp: at the ECO if the
second try did not finish, else at the hold swaps.

From an empty build folder on this machine, ``make signoff`` takes about
3 h 55 min to the ECO; with the ECO's route step (about 1 h 30 min a try)
and the whole sign-off run it takes longer than a session of 8 h, and each
DRT-1231 stop adds a try. The flow was not changed during the run.

After the landing
-----------------

The second try routed clean: 2,095 violations after its first pass, then
285, 211, 2 and 0, finished at about 05:15. The router's memory stayed
near 46 GB with about 27 GB in swap. Extracted after the route step, setup
slack was +6.5 ps and hold slack -7.06 ps at the slow corner; the ECO's
report listed no register clock pin over 60 ps at the slow corner and no
slew miss, only hold open. The hold-swap stage (``flow/eco_hold.tcl``)
swapped three flops, ``u_bist.fail_result[8]``, ``[11]`` and ``[7]``
(SDFHx1, L to R), which took hold to +2.93 ps. The final stage ended at
05:33 with a worst setup slack of +6.53 ps in its report.

The whole sign-off run started at about 05:33, with the views and the own
scripts beside it. The machine was shut down before it printed a verdict,
and the build folder did not survive, so route-13 has no sign-off verdict.
Run route-14 repeats it from an empty build folder with the third pin
named ahead in ``flow/eco.mk``.

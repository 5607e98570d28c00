route-6: route-5's flow again from an empty build folder, through detailed routing
==================================================================================

The build folder was empty at the start, so the frozen RTL (commit 8c9aeda) was taken again from synthesis
through placement, the clock tree, global routing and detailed routing with the flow of commit fe29618
(``make -f flow/flow.mk flow-place flow-finish``), with detailed routing at 14 threads (commit 395e15c).
The run reproduces route-5 up to global routing and is the first of this flow to finish detailed routing.

Synthesis through global routing
--------------------------------

Every figure up to global routing equals route-5's: 171,579 synthesized cells, -60.884 ps (444 endpoints,
TNS -6.17 ns) after placement, 48 leaf delay buffers and 55.7 ps estimated skew after the trim, 12,514 scan
inputs moved in the restitch, setup +7.0 ps and hold -22.6 ps after the tree's repair (13,203 hold buffers
by the repair's count), and at global routing no overflow (M2 44%, M3 34%, 1.30 m), 488 buffers and 1,695
hold buffers in the repair. The stages took 61 minutes (tree) and 101 minutes (global routing, 65 of them in
``repair_timing``).

Detailed routing
----------------

Detailed routing ran alone at 14 threads and finished with no violation after 2 h 10 min, slower than
route-4's 1 h 30 min at 8 threads::

    [INFO DRT-0199]   Number of violations = 59034.
    [INFO DRT-0267] cpu time = 07:24:42, elapsed time = 00:39:48, memory = 3419.39 (MB), peak = 47515.34 (MB)
    [INFO DRT-0199]   Number of violations = 7115.
    [INFO DRT-0267] cpu time = 07:52:22, elapsed time = 00:41:20, memory = 3419.12 (MB), peak = 47515.34 (MB)
    [INFO DRT-0199]   Number of violations = 4643.
    [INFO DRT-0199]   Number of violations = 140.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 2.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 2:09:56[h:]min:sec. CPU time: user 86313.26 sys 2931.40 (1144%). Peak memory: 48655704KB.

The machine's memory, sampled each minute, held 48.3 GB with up to 9.9 GB more in swap during the first two
passes, where route-4 had 3.5 GB in swap. The router's reported peak counts resident memory only, so more
threads did not raise it but did push more into swap, and the first two passes took 40 and 41 minutes
against route-4's 28 and 33. The flow's routing threads are set back to 8.

Extracted parasitics before the ECO
-----------------------------------

The post-route ECO read the routed database with OpenRCX parasitics at both corners::

    tps eco: before repair, extracted
    worst slack max -6.1
    worst slack min 4.3
    tns max -10.4

Two endpoints fail setup, worst ``u_whiten.u_solve.g_unit[1].u_mac.sum_b_im[39]``, and hold passes. Seven
pins are over the 320 ps slew limit by up to 3.96 ps, six of them scan-enable pins in ``u_report``'s queue
and one placement buffer input. The threshold swaps and everything after them (fill, final report, GDS,
views and sign-off) were still running when this record landed.

=============================== ============== ============== ==============
figure                          route-4        route-5        route-6
=============================== ============== ============== ==============
setup at global routing         -53.1 ps       -7.3 ps        -7.3 ps
setup extracted, before ECO     -37.2 ps       (not reached)  -6.1 ps
setup TNS extracted, before ECO -0.94 ns                      -10.4 ps
hold extracted, before ECO      -1.5 ps                       +4.3 ps
slew pins over the limit        7 after ECO                   7 (3.96 ps worst)
detailed routing                1 h 30 min, 8  (not reached)  2 h 10 min, 14
                                threads                       threads
=============================== ============== ============== ==============

Delay cells for hold, an experiment at the tree
-----------------------------------------------

The platform's don't-use list bars every ``*xp*`` cell, the ``HB`` delay cells too. A copy of the placed
database went through the tree stage with the ``HB`` cells free and the rest of the list unchanged. Hold
repair then used ``HB4xp67`` in place of ``BUFx2`` and ended at +7.3 ps of hold (within the margin at most
endpoints) where the flow ends at -22.6 ps, with setup at +4.8 ps against +7.0 ps. It did not cut the
number of hold cells (13,813 new ``HB4xp67`` against about 15,150 ``BUFx2``, counted in each tree
database), since the repair puts at least one cell on each of the 14,265 failing endpoints, mostly scan
inputs, and each ``HB4xp67`` is 40% wider. Global routing of this copy was stopped to leave the machine to
detailed routing, so the flow keeps the ``HB`` cells barred; hold after routing passes without them.

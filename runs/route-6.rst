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

Post-route ECO, final database and GDS (this revision's flow)
-------------------------------------------------------------

The ECO of commit fe29618 swapped nothing: both failing paths ran through SLVT logic only, into LVT scan
flops, which the resizer may not swap since the scan flops are on the don't-use list. ``flow/eco.tcl`` now
swaps every cell on a failing setup path, and the driver of every net with a slew miss, to the SLVT flavour
of the same footprint (commit c0cea2f)::

    tps eco: before repair, extracted           worst slack max -6.1   min 4.3   tns max -10.4
    tps eco: 2 cells on failing setup paths swapped to SLVT
    tps eco: 1 drivers of slew misses swapped to SLVT
    tps eco: after threshold swaps, extracted   worst slack max -1.8   min 4.3   tns max -1.9

The two flops went from ``SDFHx1_ASAP7_75t_L`` to ``_SL`` (4.3 ps of setup time), and the driver of the
scan-enable net took its five remaining slew pins from 3.96 to 1.28 ps over the limit; that net's wire, not
its driver, sets the slew (98 ps at the driver, 321 ps 17 um away). The first try ran these swaps inside the
global router's incremental mode, whose end dropped the wires of the 10 nets it saw change, a clock leaf net
among them (counted on the written database), and the extraction after it read -3.7 ps; the swaps now run
outside it.

The fill, final report and GDS followed (``make -f flow/flow.mk flow-final``). Final report, SS, extracted:
setup -1.81 ps (TNS -1.88 ps), 198,357 instances before fill, no net without wires.

Sign-off on this final database
-------------------------------

Sign-off ran in four parallel parts with ``--only`` on the final database (``-D work=build/flow``), not as one
whole run::

    PASS  gatesim, size, equiv, rtl, structure, crossings
    PASS  placement, grid, power, macros, corners, parasitics   N/A antenna (the kit has no antenna rules)
    PASS  ir (the pending row tps:ir is removed)
    OPEN  slack        setup -1.8 ps in func, capture and bist at SS (2 of 51,702 endpoints);
                       hold -50.8 ps in shift, bist_start into u_sync_bist.stage_1 (1 endpoint)
    OPEN  electrical   5 slew pins at FF, up to 1.3 ps over; 16 scan_out ports driven by their chain-end
                       gate with no port buffer
    FAIL  routing      Min_Area M2 42,125 and M3 2,490; Corner_Spacing M2 1,582, M3 13,723, M4 2,405,
                       M5 103, M6 6; a few end-of-line and spacing markers on M3 and M4.
                       "note: no wire has a patch: extract_parasitics drops them, so write the database
                       and the DEF before it"
    FAIL  lvs          gds/wires: 26 wires, vias or pins of the database missing from the GDS (M2)
    OPEN  drc          V1.M2.EN.2 38,588, M3.S.6 3,149, M2.S.6 431, V1.S.3 22, M4.S.2 2, M2.S.2 1,
                       gds/wires 26, on 124 of 620 windows

The own scripts on the same database: ``check_clocks`` passes (register skew 59.0 ps slow and 40.8 ps fast,
port registers within 35.5 ps of the mean), ``check_layout`` passes (54.6% starting and 58.0% final
utilization, SLVT 6.2% of cells, 16 chains of 1,579 or 1,580 flops) and ``scan_shift`` passes.

Cause of the routing, DRC and LVS failures
------------------------------------------

Sign-off's router check names it: the database has no patches. The router's patches mend minimum area and
notches, and OpenRCX drops them. The ECO of route-4 onwards extracted in the session that then wrote
``5_2_route.odb``, so every database since route-4 lost its patches before the GDS, which explains why route-3's
GDS, written before that ECO existed, passed. The missing shapes that the LVS check lists are the short M2
end segments with a zero extension that the router writes beside a via (for instance ``( 70680 * ) ( 70677 * 0 )``
in ``6_final.def``), and the stacked V1 and V2 pads without an M2 patch are the V1 enclosure markers. The
ECO of commit c0cea2f extracts in a session of its own and, in its repair session, writes the database before
it extracts. A rerun of that ECO and the fill, report and GDS on the same routed database was started to
confirm.

The shift hold miss is the path from ``bist_start`` into the first synchronizer stage, which the at-speed
SDC already leave without a hold check; ``constraints/shift.sdc`` now does the same (commit 401fadd), and
the timing check was started again.

The ECO's sizing and routing step
---------------------------------

Five tries of the step (``TPS_ECO_ROUTE=1``) on the same database ended before a routed result:

1. ``repair_design`` stopped with RSZ-0074 (no global route for a net): the routed database keeps no global
   routes. The repair now estimates changed nets from placement and keeps the extracted parasitics elsewhere.
2. A full ``global_route`` to make them routed 10 nets only (it skips nets with wires), and the next one,
   after the repair, crashed in the router's obstruction setup while reading wires.
3. ``global_route -start_incremental`` after an extraction and a swap in the same session crashed in the
   router's net setup. The extraction moved to its own session and the incremental mode now starts before
   any change.
4. The repair then inserted 1 buffer for slew and 5 for setup, resized 1 cell and swapped pins on 3 (81
   cells changed, 225 nets to route again, +6.3 ps by its estimate), and detailed routing ran 40 minutes
   into its first pass before DRT-1231: ``Pin u_ingress.queue_head[77]$_DFFE_PP_/SE does not have access
   point``, on a flop beside the new cells. The nets of cells within 1 um of a changed cell are now routed
   again too (commit 401fadd).
5. With 1,282 neighbouring nets added (1,507 nets to route again) the router stopped with the same DRT-1231 on
   the same pin, 19 minutes into its first pass (50% of the die, 1,095 violations at that point). So the
   pin's access is lost to the cells next to it, not to its own wires. The ECO's ``detailed_placement`` runs
   without the placement padding that the flow gives it before global routing, so the new buffers may abut
   the flop (at 50.652, 147.420 um); that is the next thing to check. The step stays off by default.

Idle power
----------

``scripts/check_idle_power.sh`` ran sign-off's power check over the workload's busy and idle windows on the
final database. Sign-off's report now gives each figure as an object with its value, which the script read
as a number and stopped on; it now reads either form, and fails on a figure that is neither (seen once with
a figure set to a string)::

    check_idle_power: busy window 21770 ns, total 216.472 mW, macros 139.985 mW, standard cells 76.487 mW
    check_idle_power: idle window 5085 ns, total 110.537 mW, macros 100.804 mW, standard cells 9.733 mW
    check_idle_power: idle standard-cell power 12.7% of full load against at most 15%
    check_idle_power: PASS

ECO rerun with the database written before extraction
-----------------------------------------------------

The ECO of commit c0cea2f and ``flow-final`` ran again on the same routed database in a folder of their own
(``build/flow_a4``). The ECO's figures are unchanged (-1.8 ps, TNS -1.9 ps, hold +4.3 ps, the same 5 slew
pins), and the final report reads -1.81 ps as before. The DEF now keeps the router's patches: 307,385
``RECT`` patches in the nets of ``6_final.def``, against none in the first final database.

On the rerun's GDS, sign-off's LVS passes (``--only drc,lvs``; 7 of 8 items, the eighth asking for the
pending row to go): the 26 missing M2 shapes are back, so the tps:lvs row is removed.

Hand-off views
--------------

``make views TPS_WORK=build/flow_a4`` wrote the views from the rerun's final database, each Liberty view in
a session of its own corner from ``6_final.sdc`` less its 215 ``set_driving_cell`` commands, and
``scripts/check_views.sh`` read them back::

    pins: lef 313 signal and 2 supply, netlist 313, gds 315 labels, liberty slow 313, liberty typical 313, liberty fast 313
    budget: in_* setup, 194 ports, worst slack 243.4 ps at in_valid
    budget: in_* hold, 194 ports, worst slack 180.7 ps at in_data[68]
    budget: out_* setup, 66 ports, worst slack 140.1 ps at out_ready
    budget: out_* hold, 66 ports, worst slack 156.7 ps at out_data[25]
    PASS check_views: /work/main/build/views

On the same GDS sign-off's DRC passes too (124 of 620 windows; 3 of 4 items, the fourth asking for the
pending row to go), so the tps:drc row is removed: the markers of route-4 and of the first final database
were the patches that the ECO's extraction had dropped.

The timing checks ran again with the new ``constraints/shift.sdc`` (first final database, whose timing the
rerun repeats): hold passes in all four modes and at every corner, and what stays open is setup at -1.8 ps
in func, capture and bist at SS (2 endpoints), the 5 slew pins at FF and the 16 ``scan_out`` ports without
a port buffer.

Sign-off's router check also passes on the rerun's final database (6 of 7 items, the seventh asking for the
pending row to go; 1.006 m of wire), so the tps:routing row is removed.

The clock checks on the first final database, which finished after 2 h 52 min, found 19 of 25,273 register
clock pins over the 60 ps clock slew at the typical corner in every mode, worst 74.4 ps at
``u_bist.g_group[0].address[5]``; the skew items pass. The leaf behind them is not yet traced (tps:clocks).
The exceptions, sdc and constrained checks pass.

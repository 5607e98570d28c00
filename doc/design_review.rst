Design review
=============

The faults found in the plan before design work are listed here, each
shown by a concrete case worked through the requirements and the plan, with
its failing case, its severity, the fix and the test or run that covers it.
Rows R1 to R5 come from a second pass over the plan, and rows I1 onwards from
the implementation runs. The last column says where the covering test stands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - The carrier has 273 PRBs and the widest SRS 272, so subband 8 holds 17
       PRBs and a full-band UE sends 4 x 272 columns. Expecting 32 PRBs in
       every subband marked every UE in service malformed.
     - high
     - UE start carries the first PRB and the count, the order check follows
       the range, each subband is scored over the PRBs received, PRBs above
       272 are dropped and counted.
     - Bench run ``edges``: a 272-PRB UE and a 48-PRB UE from PRB 100, reports
       equal to the model's and not malformed.
     - bench run ``edges`` passes
   * - 2
     - A subband with no neighbor traffic has a zero covariance at the first
       close, and one that saw a single vector is rank 1. The pivot is zero or
       negative and its reciprocal square root saturates, which also spoils
       the wideband.
     - high
     - Diagonal load before factoring, each pivot floored at 2^-16, floored
       subbands flagged in the factors and in every report that uses them.
     - Bench run ``edges``: untouched and rank-1 subbands closed and used,
       flags and reports equal to the model's.
     - bench run ``edges`` passes
   * - 3
     - With ``R = R - (R >>> k) + p`` the covariance settles at ``p * 2^k`` and
       wraps its 32-bit parts at ``k = 10``.
     - high
     - Normalized forgetting ``R = R + (((p << 9) - R) >>> k)``, below 2^30
       for every ``k``.
     - Bench run ``edges`` at ``k = 15`` with full-scale vectors, and a lane
       assertion that no part leaves the bound.
     - bench run ``edges`` passes, lane assertion in every run
   * - 4
     - Clock gates enabled by busy alone give an idle unit no edge during a
       synchronous reset, and close every macro's clock in a BIST run.
     - high
     - Each gate enable is busy, reset or BIST active. A shared macro's gate
       is enabled by either user. The minimum reset covers the enable
       register and the latch.
     - Four-state Icarus run after the minimum reset, bench run ``bist`` with
       every macro passing, bench run ``reset`` in mid-traffic.
     - runs ``bist`` and ``reset`` pass, four-state Icarus run ``scripts/fourstate.sh`` passes
   * - 5
     - With ``out_ready`` low for 3,000 cycles a bounded egress queue fills,
       dispatch waits, and the refresh and vector targets fail.
     - high
     - Dispatch never waits on ``out_ready``. A report or readback that finds
       the 32-word queue full is dropped whole and counted.
     - Bench run ``egress`` with ``out_ready`` low for 20,000 cycles of mixed
       traffic, drop counter equal to the model's.
     - bench run ``egress`` passes
   * - 6
     - A BIST start accepted in cycle ``t`` lowers ``in_ready`` only in
       ``t + 2``, so the word behind it is lost. A start during an open UE
       deadlocks or loses the UE.
     - medium
     - The word behind the start waits in the input register. An open UE gets
       an aborted report. Orphan columns and UE ends are counted.
     - Bench run ``bist``: a start packet followed back to back by a UE start,
       and a start in the middle of an open UE.
     - bench run ``bist`` passes
   * - 7
     - ``scan_en`` and ``test_mode`` held by case analysis in every mode leave
       the scan-enable network untimed.
     - medium
     - Both are timed inputs in ``shift``.
     - ``signoff run`` timing in ``shift`` lists ``scan_en`` paths.
     - passes: in run route-9's whole run, slack in ``shift`` times the
       ``scan_en`` paths (worst setup +5.16 ns at SS)
   * - 8
     - Whitening and Gram need about 22 real multipliers for one column every
       9 cycles, far above the cells planned.
     - medium
     - Budget raised to 14,000 cells, widths set by the model.
     - First synthesis cell count by unit, workload column rate.
     - count done (place-1), 4x the plan, budget corrected; column rate 9.2 cycles
   * - 9
     - Scan and BIST pins keep a 4 ns budget in the 1.017 ns modes and miss by
       about 3 ns.
     - medium
     - ``bist_start`` synchronized with ``set_max_delay``. ``bist_done``,
       ``bist_fail`` and ``scan_out`` get a setup multicycle of 5 and hold of
       4 with a stated stability rule.
     - ``signoff run`` timing in all four modes, bench assertions on the
       BIST outputs.
     - bench assertions pass in every run; sign-off slack passes in all
       four modes on route-9's final database (whole run)
   * - 10
     - Root-level gates delay gated branches only, so port registers sit 54 ps
       from the mean arrival.
     - medium
     - Every branch passes one gate cell, the ports' branch through a gate
       held on.
     - First clock-tree run: skew script and sign-off port skew.
     - passes: port registers within 36.9 ps of the mean at SS in
       route-9's whole run and in ``scripts/check_clocks.tcl``
   * - 11
     - A lane word returns only after 9 cycles, longer than the 4-cycle loop,
       so forwarding paths could never fire.
     - low
     - No forwarding. An assertion checks that no read meets an update in
       flight.
     - Lane assertion in every bench run, mutants over the lane.
     - lane assertion in every run passes; mutants not run yet

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Subband Grams summed over PRBs and the wideband Gram summed over
       subbands raise the apparent SNR with the bandwidth while the identity
       term stays 1. A flat channel then reports rank 1 in every subband and
       rank 2 wideband.
     - high
     - Each Gram is averaged over the PRBs received before scoring, the
       wideband over the UE's PRB count.
     - Model test on the flat-channel case, and the bench's reports on it.
     - model tests pass; bench reports equal the model's
   * - R2
     - A registered ``out_ready`` can affect the outputs only two cycles
       later, so a held word is taken twice or a changed word is lost.
     - high
     - ``out_ready`` directly enables the output registers, timed with its
       510 ps input delay.
     - Bench monitors with random ``out_ready`` in run ``egress``.
     - bench run ``egress`` passes
   * - R3
     - A configuration write behind a close or a vector changes the refresh or
       the vector already in progress.
     - medium
     - ``k`` is captured with each dispatched vector and the diagonal load
       with each executed close.
     - Bench run ``edges``: writes right behind a vector and a close.
     - bench run ``edges`` passes
   * - R4
     - A BIST run can start while a finished UE is still being whitened and
       scored, losing its report.
     - high
     - The run also waits for whitening and scoring to empty and for every
       finished UE's report to reach the egress queue.
     - Bench run ``bist``: a start right behind a UE end.
     - bench run ``bist`` passes
   * - R5
     - One-PRB UEs in the FIFO stall dispatch at the scoring rate and break
       the refresh and report limits.
     - medium
     - UE starts below 4 PRBs are rejected, scoring keeps one Gram waiting,
       and both budgets count factor loads and scoring.
     - Bench run ``shortue`` with a FIFO of 4-PRB UEs ahead of a close.
     - bench run ``shortue`` passes (refresh 2,346, report 1,616 cycles at
       commit 8c9aeda)

Found in implementation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - I1
     - Each scan chain ended on a functional flop, so ``scan_out`` followed
       functional data with ``scan_en`` and ``test_mode`` low, and every bench
       run failed on the final netlist of run route-3.
     - high
     - The stitch after the tree ends each chain in an AND gate with
       ``test_mode``.
     - Gate-level bench in sign-off; the scan trace requires exactly one
       gate fed from ``test_mode`` at each chain end.
     - scan shift passes through the gates on route-4's final netlist, and
       every gate-level bench run passes on it (route-4); on route-9's
       final netlist too (scan shift, and gatesim 18 of 18 in the whole run)
   * - I2
     - The BIST failure path was never exercised, so a compare or sampling
       fault would go unseen.
     - medium
     - None needed in the RTL.
     - Fault bench: coupling fault in a two-port macro, stuck-at in a
       single-port macro, an upset seen only by the last read.
     - passes; sampling one cycle early fails it
   * - I3
     - The units' reset registers are undefined for two edges after power-up,
       so the design's assertions fired on random state in 10 of 20 seeds.
     - low
     - The bench holds assertions off for its reset cycles.
     - ``tests/powerup/run.sh``, nine starts a run, figures equal to the start
       of zeros.
     - passes
   * - I4
     - The refresh figure moved by a few cycles with RTL edits that were
       meant to keep timing.
     - low
     - None: each move is a pipeline-depth change in the lanes or the
       factorizer, measured commit by commit.
     - ``tests/powerup/run.sh`` shows the figure independent of power-up
       state.
     - explained in the verification document
   * - I5
     - Synthesis merged equal registers (per-unit reset copies, address
       copies) and packed register arrays into wider words, so the
       comparison with the RTL found no partner for 3,997 RTL registers and
       read the units behind a merged reset register as different.
     - medium
     - The synthesis hook ``flow/synth_keep.tcl`` maps arrays to flops
       under their names and keeps every flop (25,551 flops against 24,864).
     - sign-off ``rtl`` on the final netlist of run route-5.
     - see runs/route-5.rst; ``rtl`` and ``equiv`` pass on route-9's final
       netlist in the whole run
   * - I6
     - The post-route ECO extracted parasitics in the session that then
       wrote its database, and OpenRCX drops the router's patches, so every
       final database from run route-4 to route-6's first lost them:
       minimum-area and corner-spacing markers in the router's check, V1
       enclosure markers in DRC and M2 shapes missing from the GDS.
     - high
     - ``flow/eco.tcl`` reads parasitics from its own extraction session
       (``flow/eco_extract.tcl``) and writes the database before it
       extracts again.
     - Sign-off routing, drc and lvs on the ECO's rerun (run route-6).
     - DRC and LVS pass; the routing check's result is in runs/route-6.rst
   * - I7
     - The ECO's swaps inside the global router's incremental mode left the
       10 nets they touched without wires, a clock net among them.
     - high
     - The swaps run outside that mode, and the ECO fails if any net is
       left without wires.
     - Nets without wires counted on the ECO's database (run route-6).
     - 0 nets without wires
   * - I8
     - The ECO's incremental detailed route stopped twice with DRT-1231 (a
       pin without an access point) on ``u_ingress.queue_head[77]/SE``, a
       scan-enable pin on a net the ECO had not touched. In the router's
       source the error is raised when none of a pin's access points lies
       inside the window being routed; a net that keeps its wires is
       gathered by its wires, so its pin can fall in a window that holds
       none of its access points. A net without wires is gathered from its
       guides.
     - high
     - ``flow/eco.tcl`` removes the wires of the nets on the pins named in
       ``TPS_ECO_REROUTE_PINS`` and moves each cell named in
       ``TPS_ECO_SHIFT_INSTS`` two sites east, since a third stop on the
       same pin came with its net's wires removed, so the flop's place
       decides. New, resized and moved cells keep one free site on each
       side, and the nets of cells within 1 um of them are routed again.
       A DRT-1231 met in the route adds its pin, read from the router's
       messages, to ``5_2_route_eco_access.txt``, and the flow runs the
       route step again in a new session, which treats that pin as a named
       one (at most ``TPS_ECO_ROUTE_RETRIES`` times). On route-12 the same
       stop came twice more, on scan-enable pins of untouched flops 40 to
       47 um from any moved cell, and a second route in the same session
       after a stop found 20,608 violations at 60% of its first pass
       against 610, so the router never runs twice in one session.
     - ECO of run route-7 (third try, with the flop moved); the ECOs of
       route-12, route-13 and route-14.
     - route-7 passed the window where the others stopped (runs/route-7.rst);
       route-12: see runs/route-12.rst; route-13 stopped once more, in its
       second optimization pass, on ``u_score.result_word[16]``'s
       scan-enable pin, and the flow's second try, with that flop moved,
       routed clean (runs/route-13.rst); ``flow/eco.mk`` names that pin
       too, and route-14's route step moves all three flops at its first
       try (runs/route-14.rst)
   * - I9
     - 19 register clock pins of the BIST clock were over the 60 ps clock
       slew at TT (74.4 ps worst, run route-6). The BIST clock's level-4
       leaf buffers (``clkbuf_4_8`` to ``_15_0_bist_clk``) sat where the
       tree branches, 50 to 85 um from all their registers, each with the
       tree's dummy load (``clkload*``) beside it, so the leaf wire sets the
       slew (78.9 ps at SS against 74.4 at TT) and a larger driver would not
       mend it. A first test on the distance to the sinks' centroid missed
       them, since it stopped at the dummy load.
     - medium
     - The tree's post-step moves each leaf buffer whose farthest register
       is over ``TPS_CLOCK_LEAF_REACH_UM`` (35 um) away to the centre of its
       sinks' box, with its dummy load, before the gated trees are balanced.
       The ECO still moves the driver of any register clock pin over 60 ps
       at SS, but only in its route step.
     - Tree of run route-8: 13 of 1,616 leaves moved, the BIST ones to
       within 2.5 to 17 um of their registers; placement estimate at SS;
       sign-off ``clocks`` on the final database.
     - register clock slew at most 40.7 ps at SS (89.7 ps before the move)
       by the placement estimate; route-9 final: no register clock pin over
       60 ps by the flow's extracted timing; sign-off ``clocks`` passes
       (20 of 20 items, whole run on route-9's final database)
   * - I10
     - The stitch adds each chain end's ``test_mode`` gate after the flow
       has buffered the ports, so the 16 ``scan_out`` ports were driven by
       their AND gates and sign-off's electrical check failed
       (``port_buffers``).
     - low
     - The tree's post-step, after the restitch, gives every output port
       driven by anything but a buffer a port buffer of the flow's own
       master (``flow/port_buffers.tcl``, ``TPS_PORT_BUFFER``); the ECO
       runs the same procedure and finds none.
     - Tree of run route-8; sign-off ``electrical`` on the final database.
     - 16 ports buffered at the tree; route-9's ECO finds no unbuffered
       output port; sign-off ``electrical`` passes (25 of 25 items, whole
       run on route-9's final database)
   * - I11
     - With the port buffers, the clock moves and the timing repair in one
       incremental window of the global router, the router crashed in its
       net update at the window's end (signal 11 in
       ``GlobalRouter::updateNetPins``, run route-7's first try). The port
       buffers alone and the clock moves alone each passed a window.
     - medium
     - The port buffers and clock moves are placed and globally routed in a
       window of their own, before the repair opens a second one.
     - Both windows ran to their end with the ECO's own cells (test run
       before route-7's ECO, and route-7's ECO itself).
     - passes
   * - I12
     - Route-6's last two setup misses (-6.1 ps extracted) ended on LVT scan
       flops behind SLVT logic. The flow's don't-use list bars every scan
       flop (``SDF*``), since the scan swap places them, so no repair
       before routing could swap or size those flops; only the ECO's own
       swap reached them (-1.8 ps left).
     - medium
     - From the tree on, the don't-use list leaves out the positive-edge
       scan flops (``SDFH*``, ``flow/flow.mk``); ``SDFL``, clocked on the
       falling edge, stays barred. The tree's post-step stops if the repair
       changes the register set.
     - Tree of run route-8.
     - 361 scan flops resized or swapped by the tree's repair, register set
       unchanged; setup +15.05 ps after it (route-5: +8.0)
   * - I13
     - The ECO's route step ran 1.5 h or more of detailed routing on this
       die however few nets it touched, and it runs whenever it is on, even
       when the threshold swaps leave nothing open.
     - medium
     - The ECO runs in two passes (``flow/flow.mk``): the threshold swaps on
       the routed database, then the route step on the swapped database
       only if ``5_2_route_eco_open.txt`` lists a class still open (setup,
       hold, slew, capacitance, fanout, unbuffered output ports or register
       clock pins over the clock slew).
     - Each branch run on a routed ASAP7 ``gcd``: setup open, route step
       runs; nothing open, no route step; open with the step off. The clock
       class was seen to trip with a 5 ps limit.
     - passes on ``gcd``. On that design the route step itself stopped with
       RSZ-0074 in its repair (a buffer tree built from global routes), as
       it did before the split; listed as a weakness
   * - I14
     - The ECO's swap pass stopped at the resizer's first threshold swap
       (signal 11 in ``GlobalRouter::addDirtyNet``, reached from the
       database's callback on ``swapMaster``), since the swap pass starts
       no incremental global routing. Route-6's swap pass had found nothing
       to swap, so the call never swapped there.
     - medium
     - The resizer's threshold swaps run only in the route step, after the
       router's incremental mode has started; the swap pass keeps its own
       footprint-equal SLVT swaps (``replace_cell``) of failing setup paths
       and slew drivers.
     - ECO of run route-9, swap pass rerun with the fix.
     - passes: one slew driver swapped, nothing open after the pass
       (setup +2.9 ps, hold +1.5 ps by the flow's extracted timing)


After release 1.0
-----------------

These rows come from legal traffic that a release handled against the
interface document or missed the specification's limits with. Each failing
case is a bench run that fails on that release: rows I15 to I17 on release
1.0, row I19 on release 1.1. Rows I18, I20, I21 and I22 are flow faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - I15
     - Two BIST start packets accepted at consecutive edges, or a start
       packet taken as the held word of a run started by ``bist_start``,
       gave one run. The ingress took the held start packet out of the input
       register at once, while the controller still held its request and
       ignored it.
     - high
     - The ingress leaves a start packet in the input register while it
       holds for a run, so it starts its own run once the run ends. The
       controller keeps its request for 4 cycles after ``done``, so
       ``bist_done`` stays high for at least 8 cycles before the next run
       and its 5-cycle multicycle still holds.
     - Bench run ``bistorder`` (a run from each of two held packets) and the
       port monitor's held-start rule.
     - passes
   * - I16
     - 140 UE starts back to back, each closing the open UE as malformed,
       cost two whitening commands of 9 cycles each a word: ``REFRESH_CYCLES``
       3,238 behind a close, and 2,391 cycles from the last column of a UE
       behind them to its report.
     - high
     - A UE start that finds a UE open closes it and opens the new UE in
       the same cycle, with the abort and the start as one whitening
       command. A column may follow a UE start in its third cycle and a UE
       start may follow a UE end at once.
     - Bench run ``uestarts``.
     - passes: refresh 1,255, report 656 cycles
   * - I17
     - 4-PRB UEs across a subband edge took 216 cycles each against 162 for
       their 18 words, so a close behind seven of them read
       ``REFRESH_CYCLES`` 2,482. The first column of a new subband waited
       for the scoring unit's only waiting slot, which the previous UE's end
       job held, and the first column of a UE waited for the scoring unit to
       empty.
     - high
     - The scoring unit keeps two jobs waiting behind the one it scores,
       only one of them a subband job, since its sums sit in the unit's raw
       registers. A subband hand-off needs room behind any end job still
       waiting, and the ingress holds a UE end while the whitening still
       holds one, so at most one end waits. Such a UE now takes 198 cycles,
       two 36-cycle subband and UE changes and 14 columns of 9.
     - Bench run ``edgeue``.
     - passes: refresh 2,364 (one PRB below the edge) and 2,356 (two),
       report 1,607 cycles
   * - I18
     - The ECO's route step on route-11's database, run for 7 register
       clock pins over 60 ps at the slow corner, moved one clock leaf
       buffer and stopped with signal 11 in the router's design read
       (``Parser::updateNetRouting``, ``dbBox::getTechVia``). The router
       read the same database without the ECO's edits in a probe session,
       and the same route step ran past that point on a second try, where it
       began to route the whole die again.
     - medium
     - The route step does not run when the only class left open is
       register clock pins over 60 ps at the slow corner
       (``TPS_ECO_ROUTE=auto`` in ``flow/flow.mk``), since the
       specification's clock slew limit is 60 ps at the typical corner,
       which sign-off and ``scripts/check_clocks.tcl`` judge. Any other open
       class, which sign-off judges at every corner, runs it. It runs with
       the system's allocator: with jemalloc preloaded it stopped with
       signal 11 in jemalloc's free on route-12's database, twice in the same
       place, and without it ran on. When it stops, the swapped database goes
       on, and ``5_2_route_eco_stopped.txt`` lists the classes still open for
       sign-off to judge.
     - Runs route-11 and route-12, their own scripts and whole sign-off runs.
     - see runs/route-11.rst and runs/route-12.rst
   * - I19
     - A rise of ``bist_start`` that the block first samples one edge after
       ``bist_done`` rises was accepted by the BIST controller, which had
       just become idle, and ignored by the ingress, which was still in its
       hold for one more cycle. The request then waited for a drain that
       only a later start could give, and ``bist_done`` stayed low.
     - high
     - The controller becomes idle one edge after its request falls, on the
       edge at which the ingress leaves its hold, so both take or both
       ignore every start. Such a rise is now ignored as part of the run
       that ends; one first sampled an edge later starts a run.
     - Bench run ``bistorder``, its edge trials (a pin rise at each edge
       from 8 before to 16 after the rise of ``bist_done``), and the port
       monitor.
     - passes
   * - I20
     - After detailed routing of route-12, 34 load pins were over the 320 ps
       slew limit at the slow corner (up to 339 ps), all on one net of 104
       NOR2 loads in the ingress input register behind a BUFx24, already the
       strongest buffer. The global-route repair had estimated it under its
       20% margin, and the ECO's ``repair_design``, which sees the net's
       extracted parasitics, repaired nothing.
     - medium
     - The ECO's route step sorts the loads of each net with a slew miss
       along the longer side of their bounding box and splits them into
       groups of at most 26, each behind a new BUFx12 at the group's centre
       (``TPS_ECO_SPLIT_LOADS``, ``TPS_ECO_SPLIT_BUFFER``), then routes the
       changed nets again.
     - Run route-12, its ECO and its whole sign-off run.
     - passes: no slew or capacitance miss after the ECO, sign-off
       ``electrical`` passes (25 of 25 items, whole run on route-12's final
       database)
   * - I21
     - The tree's leaf ``clkbuf_4_11_0_bist_clk`` (run route-12) drove five
       registers in two groups 117 um apart (four BIST result flops near
       x = 81 um, ``u_bist.g_group[1].element[1]`` at x = 197 um) from
       x = 138.9 um, the centre of their box, about 58 um from each. After
       the swap pass four register clock pins were over 60 ps at the slow
       corner, so the ECO's route step moved the buffer to the centre of its
       sinks (x = 110 um, the tree's dummy load counted), which put the lone
       register 88 um away: 95.8 ps at the typical corner against the specification's
       60 ps, sign-off ``clocks`` failing. Moving one buffer cannot serve
       sinks further apart than twice the reach.
     - high
     - The ECO's route step moves a leaf buffer to the centre of its
       sinks' box only when every sink then lies within
       ``TPS_CLOCK_LEAF_REACH_UM``, dummy loads not counted. Otherwise it
       cuts the sinks at the widest gap along the longer side of their box,
       moves the buffer to the larger group and drives the other from a new
       buffer of the same master on the same input net, so that both keep
       the leaf's insertion delay. The tree's post-step still moves a leaf
       to the centre of its box, and is not changed.
     - A probe on route-12's swapped database, with no routing, ran the
       split; then a layout with it, its ECO and its whole sign-off run.
     - probe: the buffer moved to the four result flops (reach 2.3 um), and
       ``tps_eco_leaf_split_0`` took the lone register (estimated clock
       slew 21.4 ps at SS); route-12's whole run, without the split, fails
       ``clocks`` on this pin (runs/route-12.rst). Route-13's ECO split the
       leaf the same way, and after its route step the ECO's report listed
       no register clock pin over 60 ps at the slow corner
       (runs/route-13.rst). Route-14's whole sign-off run passes
       ``clocks`` with the split (20 of 20 items) and fails on the split's
       names (row I22, runs/route-14.rst); route-15's whole run, with the
       split and row I22's mend, gives SIGNOFF PASS (runs/route-15.rst)
   * - I22
     - The ECO's route step gave the split clock leaf's new buffer and its
       output net one name, ``tps_eco_leaf_split_0``. A Verilog module holds
       one namespace for nets and instances, so the final netlist does not
       read back: Yosys stops on it, and every check that reads that netlist
       (gatesim, equiv, rtl, structure, crossings, power, ir) fails, as does
       ``parasitics``, which finds that net without parasitics at SS, TT
       and FF.
     - high
     - ``flow/eco.tcl`` names the split's net ``tps_eco_leaf_split_net_N``
       and each slew split's net ``tps_eco_split_net_*``, apart from their
       buffers ``tps_eco_leaf_split_N`` and ``tps_eco_split_*``.
     - Run route-15 (``make signoff`` from an empty build folder at the
       mend) and its whole sign-off run.
     - passes: route-15's whole sign-off run gives SIGNOFF PASS; the final
       netlist reads back (gatesim, equiv, rtl, structure, crossings, power
       and ir pass) and ``parasitics`` passes at SS, TT and FF
       (runs/route-15.rst)

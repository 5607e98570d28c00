Integration
===========

Sardinella-TPS is handed to chip integration as a flat hard block with one
clock, one synchronous reset, a 192-bit ingress and a 64-bit egress
valid/ready interface, and the scan and memory BIST pins. One instance is
placed per 100 MHz carrier. The packets, registers and report formats are
given in the interface document, and the units, floorplan and clocking in the
specification.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final
database of the flow (``TPS_WORK``). Each Liberty view is written in an
OpenROAD session of its own corner (``flow/abstract.tcl``), because with
several corners loaded the fast view takes the slow corner's clock-to-output.
The views are written without the input drivers of the block's constraints,
since the timing model would count a driving cell into every arc from that
port, and the parent times its own drivers.

====================== ====================================================================
File                   Contents
====================== ====================================================================
``6_final.gds``        Layout, top cell ``tps``, pin labels on the pin layers
``6_final.v``          Netlist of the final database as the flow writes it, without physical cells
``6_final_physical.v`` The same netlist with the physical cells (taps, fill, decap) as well
                       (``flow/netlist_physical.tcl``)
``6_final.spef``       Extracted parasitics; ASAP7 has one set of extraction rules, so this one
                       file serves the slow, typical and fast corners
``tps.lef``            Abstract: outline, pins, supply pins, obstruction on M1 to M9
``tps_slow.lib``       Timing model, SS 0.63 V 100 C
``tps_typical.lib``    Timing model, typical corner
``tps_fast.lib``       Timing model, FF corner
``constraints/``       ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc`` and the
                       shared files that they source
====================== ====================================================================

The timing models are written with the flow's own constraints, in which
``scan_en`` and ``test_mode`` are free, and without derates. Their arcs are
taken from the clock pin and include the clock tree, whose earliest and latest
register arrivals are given as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``. A timer that keeps the parent clock
ideal removes these from the setup, hold and clock-to-output arcs, so the
block's registers are then clocked at the ideal edge. The models have no
minimum clock-to-output arcs, so hold at the outputs is estimated from the
maximum ones. ``VDD`` and ``VSS`` appear in the Liberty as plain input pins
with no capacitance.

The mode constraints source ``/opt/signoff/sdc.tcl`` of the installed
sign-off tool for ``at_mean_arrival``, which refers every port delay to the
register nearest the mean clock arrival. The chip level needs that file, or
its own reference, to read them.

``scripts/check_views.sh VIEWS`` reads a views folder back. It fails on a
missing file, checks that the LEF, the three Liberty views, both netlists and
the GDS labels of the top cell carry the same pins with the same directions
and layers, loads the LEF and each Liberty in OpenROAD under a parent netlist
that instantiates the block, and times each corner's model, setup and hold,
against the port budgets below in func mode, with an ideal parent clock.
``make views`` runs it as its last step; ``tests/views/bad_inputs.sh VIEWS``
shows it failing on broken copies of a views folder.

Pins
----

Every port delay is taken from the mean clock arrival at the block's
registers, at a period of 1.017 ns (10 ns in shift). Minimum delays are 0 ps.
Outputs are loaded with 4 fF, and the egress outputs with 10 fF. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` and ``clk`` by ``BUFx4_ASAP7_75t_R``.

============== === ===== ===== ============ ============ ============ ===========
Port           Dir Side  Layer func         capture      bist         shift      
============== === ===== ===== ============ ============ ============ ===========
``clk``        in  south M5    1.017 ns     1.017 ns     1.017 ns     10 ns
``rst_n``      in  south M5    510 ps       510 ps       510 ps       4 ns
``in_valid``   in  west  M4    380 ps       380 ps       380 ps       4 ns
``in_data``    in  west  M4    380 ps       380 ps       380 ps       4 ns
``in_ready``   out west  M4    380 ps       380 ps       380 ps       4 ns
``out_ready``  in  east  M4    510 ps       510 ps       510 ps       4 ns
``out_valid``  out east  M4    510 ps       510 ps       510 ps       4 ns
``out_data``   out east  M4    510 ps       510 ps       510 ps       4 ns
``scan_en``    in  south M5    held 0       held 0       held 0       4 ns
``test_mode``  in  south M5    held 0       held 1       held 0       4 ns
``scan_in``    in  south M5    false path   false path   false path   4 ns
``scan_out``   out south M5    4 ns, MC 5   4 ns, MC 5   4 ns, MC 5   4 ns
``bist_start`` in  south M5    5.017 ns max 5.017 ns max 5.017 ns max 14 ns max
``bist_done``  out south M5    4 ns, MC 5   4 ns, MC 5   4 ns, MC 5   4 ns
``bist_fail``  out south M5    4 ns, MC 5   4 ns, MC 5   4 ns, MC 5   4 ns
============== === ===== ===== ============ ============ ============ ===========

"MC 5" is a setup multicycle of 5 with hold at the launching edge. These
outputs change at most once a BIST run or only in capture, and stay stable
until the tester strobes them. ``bist_start`` passes a two-flop synchronizer,
so it is bounded by a maximum delay (its 4 ns outside delay plus one period)
and has no hold check, in shift too. ``rst_n`` gets the
egress budget because the chip's reset controller is across the die.

``clk`` and ``rst_n`` are placed at the middle of the south edge, 0.96 um
apart, beside the root of the clock tree. Scan chain ``i`` has its
``scan_in`` and ``scan_out`` pins 0.96 um apart at the middle of the i-th
sixteenth of the south edge. The pin placer spreads the ingress pins over the
west edge, the egress pins over the east edge and the other test pins over the
south edge. The layers above are those of the abstract of run route-11 (260
pins on M4, 53 on M5, the two supplies on M9).

Clock and reset
---------------

``clk`` is the only clock, at 983.04 MHz (1.017 ns) in functional, capture and
BIST modes and at up to 100 MHz in scan shift. The block's tree is built to
80 ps of register skew. Its insertion delay is given by the clock tree path
arcs of each Liberty view (328 ps to 427 ps on the rising edge at the slow
corner in run route-15), and the chip tree must balance the block's ``clk`` pin with that
insertion.

``rst_n`` is synchronous and active low. It must be held low for at least 8
rising edges of ``clk`` while the clock runs, so that it passes the port
register, the reset tree and the clock-gate enables and then reaches every
unit on a clocked edge. A reset may be applied in
mid-traffic. ``in_ready`` and ``out_valid`` can stay high for up to three
rising edges after ``rst_n`` falls, and a word transferred at those edges is
lost with the rest of the block's contents. Open UEs are closed without a
report and both factor banks are marked incomplete.

After ``rst_n`` rises the live covariance is cleared, which takes 81 cycles at
4 lanes. ``in_ready`` and ``out_valid`` stay low until then, and the first
word is accepted at the first rising edge at which ``in_valid`` and
``in_ready`` are both high. Counting the first rising edge with ``rst_n``
high as edge 0, that is edge 92 at the earliest (65 at 6 lanes). Configuration registers are back at their reset
values, so a non-default forgetting shift or diagonal load must be written
again before the first neighbor vector.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, as pins on M9. The core
grid has M1 and M2 followpin rails, M5 and M6 straps, a sparse M7 set, and M8
and M9 straps of 1.6 um at a 21.6 um pitch over the whole core. The chip grid
connects to the M9 straps. Each macro has a grid of its own from its M4
supply bars through M5 to M7 onto the core's M8 straps.

The static drop limit is 3% of the supply on each rail. In a chip this limit is
shared between the chip grid and the block, since the drops add. The block's
share is analysed with 5 mW for each two-port macro and 7 mW for each
single-port macro.

Scan
----

The block has 16 scan chains of equal length within 10%, with the macros
outside the chains. For shift, ``scan_en`` and ``test_mode`` are held high
and the chains shift from ``scan_in`` to ``scan_out`` at up to 100 MHz. Each
chain inverts its data, because the scan flops have only an inverting output.
For capture, ``scan_en`` is lowered with ``test_mode`` kept high, which holds
every clock gate open, and one at-speed pulse is applied. ``scan_en`` is
raised again before the next shift.

In functional use ``scan_en`` and ``test_mode`` must be held low. Each chain
ends in an AND gate with ``test_mode`` between the last flop and ``scan_out``,
so every ``scan_out`` stays low in functional mode.

Memory BIST
-----------

Every macro has an at-speed March C- test from the block's own controller. A
run is started by a rising edge of ``bist_start`` or by a BIST start packet on
the ingress (control opcode 3). ``bist_start`` must stay high for at least 2
cycles of ``clk`` and low for at least 2 before its next rise. A start is honoured only while no run is
requested or running and no reset is being applied: a rise of ``bist_start`` that the block first samples
at the edge at which ``bist_done`` rises, at the next edge or earlier in the run is ignored, and one first
sampled later starts a run. A tester that waits for ``bist_done`` before its next rise, sampling
``bist_done`` no more often than every five cycles, therefore always starts a run. Once started, the block
stops accepting words and begins the run when its datapath has drained and
every finished UE's report has reached the egress queue. It does not wait for
``out_ready``. A UE still open at that point is closed with an aborted report.
A start packet taken as the word held over a run starts a run of its own once
that run ends.

``bist_done`` falls when the run starts and rises when it ends. The result is
read on ``bist_fail``, one bit a macro, no sooner than five cycles after
``bist_done`` rises, and ``bist_done`` is sampled at most every five cycles.
When a held start packet follows a run, ``bist_done`` stays high for 8 cycles
before it falls again.
The same result is in register ``BIST_FAIL`` and the run length in
``BIST_CYCLES``, both readable with a configuration read. After a run the
datapath is as after reset, while configuration, counters and status are
kept.

Each macro's March takes 10 cycles a word. The results below come from the
bench's ``bist`` run on the RTL of commit b0ff65c and on the final netlists
of runs route-11 and route-15 (sign-off's gate-level run, ``bist`` test from three random
starts and all ones, in the whole sign-off run that gave SIGNOFF PASS,
gatesim 24 of 24 items), which all read every fail bit clear, with a whole
run of 4,503 cycles including the drain on the RTL. The gate-level run prints each
macro's cycles and result (``bist macro N cycles C result pass``).

=========================== ====================== ======== ======== ======== =========
Instance                    Type                   Elements Cycles   RTL      Netlist
=========================== ====================== ======== ======== ======== =========
Ingress FIFO 0 to 2         fakeregfile_128x64     6        1,280    pass     pass
Live banks, lanes 0 to 3    fakeregfile_128x64     6        1,280    pass     pass
Closed banks, lanes 0 to 3  fakeregfile_128x64     6        1,280    pass     pass
Factor banks 0 and 1        fakeram_256x64         6        2,560    pass     pass
Own-UE banks 0 and 1        fakeram_256x64         6        2,560    pass     pass
=========================== ====================== ======== ======== ======== =========

Keep-outs
---------

The LEF obstructs M1 to M9 over the whole outline, so the chip must route no
signal over the block. The frozen core is 298.944 um by 187.920 um with a
2.16 um margin on every side, so the die is 303.264 um by 192.240 um, the
outline of the abstract of runs route-6, route-9 and route-11. Inside the block, macros have a 1 um halo that is kept free of rows and of the
core grid, facing macros are 12.096 um apart for their pin channel, and gaps
between back-to-back macros narrower than that carry a placement blockage. No
chip-level halo is needed beyond the outline, because every pin is on the
block edge.

Estimates
---------

The kit's Liberty views of both SRAM macros are typical only, and every timing
figure that rests on them is an estimate, including the macro paths inside the
block's slow and fast models. Their LEF views are abstracts with no internal
layout, so the GDS has empty macro cells, and DRC, LVS and extraction inside
the macros are not covered. The macro powers used for the drop analysis are
the specification's, not measured.

Open items
----------

Release 1.2 is signed off: the whole sign-off run on the final database of
run route-15 gives SIGNOFF PASS, and ``signoff/pending`` is empty. It mends
release 1.1's BIST start fault (row I19 of ``doc/design_review.rst``).
Figures of this document that name run route-11 come from release 1.1's
layout. What stays open besides is outside sign-off's bars:

- The register clock skew is 76.9 ps at the slow corner against 80 ps (sign-off clocks, run route-15).
- The figures listed under Estimates above rest on typical-only SRAM timing
  and on the specification's macro powers.

route-12: the BIST start mend from synthesis at the frozen outline
==================================================================

Route-12 lays out the RTL in which the BIST controller becomes idle one edge
after its request falls, on the edge at which the ingress leaves its hold
(``tps_bist``: a RELEASE state between REST and IDLE; row I19 of
doc/design_review.rst). In release 1.1 (route-11) a rise of ``bist_start``
that the block first sampled one edge after the rise of ``bist_done`` was
taken by the controller, which had just become idle, and ignored by the
ingress, which was still in its hold; the request then waited for a drain
that only a later start gave, and ``bist_done`` stayed low. The flow is
route-11's, with one change: a register clock leaf buffer that reaches a
sink further than 25 um (was 35 um) moves to the centre of its sinks
(``TPS_CLOCK_LEAF_REACH_UM``), since the 7 register clock pins over 60 ps at
the slow corner on route-11 hung on a leaf of 16 sinks reaching 29.1 um.

``make signoff`` started at 04:24 UTC on 2026-12-27 in a fresh clone of
commit 0f7eb6f under /var/cache, with an empty build folder of its own, at
the flow's 8 threads. At 04:34, during placement, the clone was moved to
commit a152eef, which changes only the reason text of one coverage exclusion
in ``signoff/tps.toml`` (the controller's state register now has seven named
codes); no stage input differs, and the whole sign-off run read a152eef.

Bench before layout
-------------------

On the RTL of 0f7eb6f, ``signoff run --only lock,design,bench,mutants,coverage``
passed (bench 15 of 15 items; coverage; mutants with the same two survivors
as release 1.1, both shown in doc/verification.rst to change no output), and
so did the unit benches, the four-state run and the random power-up runs.

The edge trials inside bench run ``bistorder``, on the RTL of release 1.1
(commit 55beeb6) and on the mended RTL::

    release 1.1:  edge trial: offset 0:       ignored
                  ERROR protocol ... bist_done fell with no BIST run started
                  ERROR ... edge trial: offset 1: bist_done fell 5 cycles after it rose
                        and did not rise within 20000 cycles
                  BENCH FAIL
    mended:       edge trial: offset 0:       ignored
                  edge trial: offset 1:       ignored
                  edge trial: offset 2: one whole run
                  ...
                  BENCH PASS

A probe outside the repository built a copy of the bench for 6 lanes (the
bench's lane count, the monitor's ``bist_fail`` width and the instance's
parameter changed) and ran ``bistorder`` on the mended RTL at 6 lanes: the
same offsets were ignored and the same runs taken, with no error. Its
``bist`` run failed only where the model's 4-lane case expects ``LANES``.

Flow
----

=============================== =========================== ===========================
stage                           route-12                    route-11 (release 1.1)
=============================== =========================== ===========================
synthesis                       171,388 cells, 6 min 31 s   171,938 cells, 6 min 49 s
outline                         core 298.944 x 187.920 um,  the same
                                54.8% starting utilization
placement, before repair        -93.9 ps (TNS -18.7 ns)     -26.4 ps (6 endpoints)
placement, after repair         -4.63 ps                    +2.16 ps
tree: leaf moves                38 register leaf buffers    7
tree: clock trim                486 delay buffers, register 620 delay buffers, register
                                arrivals 446.0 to 508.1 ps  arrivals 458.7 to 518.4 ps
tree: repair                    setup -2.32 ps, 4,687 hold  setup +14.0 ps, 7,741 hold
                                buffers                     buffers
tree: scan chains               16 of 1,585 or 1,586 flops  the same
global routing: repair          setup -7.85 ps (82          setup +15.0 ps
                                endpoints, TNS -57 ps),
                                1,453 hold buffers
global routing report           WNS -10.68 ps, TNS -0.13 ns WNS +12.47 ps, TNS 0
global routing overflow         0                           0
=============================== =========================== ===========================

The placed worst path runs from ``u_whiten.u_solve.u_scale.partial_sum_im``
through a chain of ten MAJ gates and a 29 ps wire behind a BUFx10 to
``u_whiten.u_solve.z6_age3``; the solve unit's RTL did not change. The new
synthesis placed it 67 ps worse than route-11 did, so the placement bar of
-51 ps is missed again (route-9: -60.9 ps). The tree's and global routing's
repairs left the same region within 11 ps of closure.

Detailed routing ran from 06:08 to 07:26 at 8 threads (peak 40.5 GB with
jemalloc), 0 violations after the 4th optimization pass.

ECO
---

The swap pass on the extracted routed database (``5_2_route_eco_swaps.log``)
read setup -8.7 ps and hold +6.2 ps before, swapped 28 cells on failing setup
paths to SLVT, and read setup +4.7 ps after, with two classes left open::

    tps eco: open after this pass: slew 34; register clock pins over 60 ps 4

The 34 slew misses (up to 339 ps against 320 ps at the slow corner) are all
loads of one net, ``net46641``: 104 NOR2 gates of the ingress input register
in a box of 10 by 8 um, behind ``load_slew46642``, a BUFx24 (SLVT), the
strongest buffer, with 58 ps of setup slack through it (route-11's worst slew
was 304.6 ps). Sign-off judges slew at every corner, so the route step, off by
default until then, had to run; each of the following was a commit and a new
``make signoff`` in the clone, which resumed at the ECO:

- fb7991e: the route step runs unless only register clock pins are open
  (``TPS_ECO_ROUTE=auto``). It stopped with signal 11 in jemalloc's
  ``operator delete`` right after the resizer's threshold swap; run again by
  hand with the same command, it stopped in the same place, and without
  jemalloc preloaded it ran on. Its ``repair_design`` found the slew miss and
  repaired nothing.
- ba2904e: the route step runs without jemalloc.
- 30d4b51: the route step splits the loads of a net with slew misses into
  groups of at most 26 behind new BUFx12 buffers (review row I20). It put 4
  buffers in, moved the BIST clock buffer ``clkbuf_4_11_0_bist_clk``
  28.6 um to the centre of its 6 sinks, and routed 1,282 nets again, until
  the router stopped with DRT-1231 on
  ``g_lane[0].u_lane.imag_real_low_high[6]$_DFF_P_/SE``, 47 um from the
  nearest changed cell. The route step's retry reads only ``DRT-1231`` from
  the router's error, so it could not name the net.
- 57af2dd: that pin's net loses its wires before the route and the flop
  moves two sites east, as for route-6's DRT-1231 flop.

Route step at 57af2dd
---------------------

``make signoff`` at 57af2dd resumed the clone's build folder at the ECO
(08:46): the swap pass as before, then the route step put the 4 split
buffers in, moved the BIST clock buffer and the named flop, and routed 1,344
nets again, 1,122 of them nets of cells within 1 um of a changed cell. Of the
110 changed cells, 104 were the split net's loads, which kept their places and
only had a pin on a new net. The router passed the named pin and stopped at
09:38, between 80% and 90% of its first pass (923 violations), with DRT-1231
on ``u_whiten.ue_recip[2]$_DFFE_PP_/SE``, a scan-enable pin of 44 on net
``net30077``, about 40 um from the nearest moved cell. As at 30d4b51 the retry
could not read the pin, so the flow went on with the swapped database, its
34 slew misses open; the session ended in its final report.

Both stops were on scan-enable pins of untouched flops whose nets were routed
again only because one of their other pins stood beside a changed cell. In
the swapped database both pins had a preferred access point.

- 089bfd4: neighbours are taken only around new, resized or moved cells, not
  around cells that only have a pin on another net; and on a DRT-1231 the
  route step reads the pin from the router's messages (``utl::teeStringBegin``),
  removes its net's wires, moves its cell two or more sites to a free place in
  its row, routes that cell's nets again and starts the route again, up to 3
  times.

Route step at 089bfd4
---------------------

``make signoff`` at 089bfd4 (11:19) resumed at the ECO. The swap pass gave
the same figures as before. The route step moved 6 cells (4 split buffers,
the BIST clock buffer, the named flop) and routed 588 nets again, 366 of them
neighbour nets. The router stopped again with DRT-1231 on
``u_whiten.ue_recip[2]$_DFFE_PP_/SE``, between 80% and 90% of its first pass
(856 violations, 35 min). This time the retry read the pin. It moved the flop
two sites west and started the route again in the same session. That second
route found 20,608 violations at 60% of its first pass, where the first had
found 610, so the run was stopped by hand.

Route step at 9c7e5f6
---------------------

Changes in this commit:

- A DRT-1231 adds its pin to ``5_2_route_eco_access.txt``, and the flow runs
  the route step again in a new session.
- ``u_whiten.ue_recip[2]`` is named in ``flow/eco.mk`` beside the first
  flop.

``make signoff`` at 9c7e5f6 (12:55) resumed at the ECO. The route step:

- moved 7 cells and routed 669 nets again (442 of them neighbour nets);
- passed the whole first pass with no stop (1,091 violations in 33 min);
- ended with 0 violations after four more passes. In violations: 216, 180,
  1, then 0.

Detailed routing took 1 h 16 min in all, at a peak of 47.2 GB with up to 27 GB
of swap in use, and found no antenna violation. Extracted, it read:

- setup +6.6 ps;
- hold -1.77 ps;
- no slew miss;
- 1 register clock pin over 60 ps at the slow corner, which sign-off judges
  at the typical corner.

The hold misses were three, all at the fast corner:

- ``bist_fail[8]``, -1.77 ps, from ``u_bist.fail_result[8]`` through one
  inverter;
- ``bist_fail[7]``, -0.58 ps;
- ``u_whiten.end_identity`` on its scan input, -0.57 ps, from
  ``u_bist.fail_result[11]`` through a hold buffer.

All three launch from BIST result flops behind the BIST clock buffer that
the step had moved. Through each cell on them the setup slack is over 600 ps.
The final stage began on this database and was stopped by hand.

Hold swaps at ea1cf75
---------------------

ea1cf75 adds the stage ``ecohold`` after the ECO (``flow/eco_hold.tcl``):
each cell on a path under 2 ps of hold slack, its launching flop included,
moves to the next slower threshold flavour of its footprint, where the setup
slack on each of its outputs is over 100 ps. The flavours share footprint
and pins, so every wire stays.

``flow-eco`` now leaves its result as ``5_2_route_eco.odb``. In the kept
build folder, whose eco stage had ended before that recipe line existed,
this copy was made by hand from the eco stage's ``5_2_route.odb``.

``make signoff`` at ea1cf75 (14:39) took the stages up to the ECO from their
stamps. The stage swapped the three launching flops from SDFHx1 LVT to RVT,
and hold went from -1.77 ps to +5.87 ps. Its own report after the swaps, in
the same session, read setup -5,155.59 ps. A new session on the written
database, with the same parasitics, read setup +6.59 ps and hold +5.87 ps,
the setup figure of the database before the swaps. The in-session setup
figure of ``flow/eco_hold.tcl`` is therefore wrong after a swap of a flop,
and the stage does not act on it.

Final stages, views, own scripts and sign-off at ea1cf75
--------------------------------------------------------

The final report read setup +6.59 ps and hold +5.64 ps. The whole sign-off
run (``signoff run signoff/tps.toml --record``) started when the final
database existed. At its ``clocks`` check it read::

    FAIL  clocks       16 of 20 items passed, 3897 s
            fail slew/func/TT: 95.835 ps (at most 60), u_bist.g_group[1].element[1]$_SDFFE_PP0P_/CLK; 1 of 25365 pins over

The same pin fails in shift, capture and bist. The run ended after 4,472 s::

    SIGNOFF FAIL tps (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

These checks pass:

- design, size, bench, structure, coverage, grid, equiv, lvs, gatesim;
- placement, macros, crossings, mutants, drc, rtl, power;
- electrical, parasitics, slack, corners, ir, exceptions, constrained, sdc,
  routing and goals.

``make signoff`` then exited with an error, as its verdict script requires.
The run's record (``--record``, written to the clone's ``runs/signoff.csv``,
not to this repository's, which stays release 1.1's) gave synthesized cells
171,370, cell area 26,551 um2, wire length 1.0078e6 um, power 217.24 mW, setup
+6.593 ps and hold +5.873 ps.

=============================== =========================== ===========================
figure                          route-12                    route-11 (release 1.1)
=============================== =========================== ===========================
setup, SS (func)                +6.59 ps                    +10.93 ps
setup, TT / FF; shift SS        +164.6 / +225.2; +1,669.6   +159.6 / +226.5; +1,736 ps
hold, SS / TT / FF              +21.5 / +13.2 / +5.9 ps     +24.8 / +16.9 / +8.5 ps
register clock slew, TT         95.8 ps, 1 pin over 60      59.6 ps
skew (own script), SS / FF      70.2 / 54.2 ps              55.3 (sign-off) / 33.7 ps
port registers (own script)     17.0 ps SS, 12.8 ps FF      17.6 ps
IR drop, VDD / VSS              2.27% / 2.25%               2.27%
bench refresh, worst            2,364 (edgeue)              2,364 (edgeue)
bench report latency, worst     1,607 (edgeue)              1,607 (edgeue)
BIST, start to done             4,503 cycles                4,503 cycles
coverage; mutants               pass; 29 of 30, 19 of 20    99.6% / 99.7%; 29 of 30,
                                                            19 of 20
idle power                      12.9% of full load          13.2%
=============================== =========================== ===========================

The failing pin hangs on ``clknet_4_11_0_bist_clk``. Its driver,
``clkbuf_4_11_0_bist_clk``, feeds four BIST result flops near x = 81 um and
``u_bist.g_group[1].element[1]`` at x = 197 um, and the tree's dummy load at
138.9 um, where the buffer stood before the ECO. The ECO's route step moved
the buffer to the centre of its sinks (110 um), which puts the lone register
88 um from its driver. One buffer cannot reach sinks 117 um apart within
the clock slew limit; the leaf needs a second buffer (review row I21).

The gate-level runs of sign-off passed all 48 runs: the twelve bench runs
from three random starts and from all ones. Among them was ``bistorder``,
with its edge trials on the final netlist. Each macro's BIST passed in each
``bist`` run.

Beside the whole run, ``make signoff`` ran these own scripts, and all passed:

- the views and their read-back: 313 signal pins agree in LEF, netlist, GDS
  and the three Liberty views. The narrowest port budget margin was fast
  input hold, 77.7 ps at ``in_valid``.
- check_clocks;
- check_layout: 54.5% starting and 57.8% final utilization; SLVT 6.0% of
  cells and 5.7% of area; 16 chains of 1,585 or 1,586 flops;
- scan_shift;
- check_idle_power.

In the slow Liberty view, the clock's insertion runs from 328.5 to 427.0 ps
on the rising edge. Pins are 260 on M4, 53 on M5 and the two supplies on M9.

The layout picture, ``runs/route-12.png``, is the final report's routing
view of route-12's final database, cut down to 640 pixels.

Route-12 is not signed off, and release 1.1 stays the signed-off release.

After the run
-------------

The ECO's route step now splits a clock leaf whose sinks cannot all lie
within the leaf reach of one buffer (review row I21). A probe, with no
routing, ran the new code on the swapped database, using
``clkbuf_4_11_0_bist_clk`` as the leaf::

    tps eco: clock leaf clkbuf_4_11_0_bist_clk (5 sinks) split: 4 sinks stay, the buffer moving from 138.888 84.780 um to 82.296 89.100 um and reaching 2.3 um; 1 go to tps_eco_leaf_split_0 at 197.937 78.705 um, reaching 0.0 um

The lone register's estimated clock slew at the slow corner was 21.4 ps. The
probe does not stand for a layout. With this build folder kept,
``make signoff`` at the commit that adds the split reruns the ECO, the hold
swaps, the final stages and the whole sign-off run.

``make signoff`` at b7d63f6 started at 16:12 in the same clone and resumed at
the ECO. The swap pass gave the same figures as before. The route step split
the leaf as the probe had done, put in the 4 slew-split buffers, and began
to route 844 nets (606 of them neighbour nets) at 16:28. At the commit that
adds this text it was still in detailed routing, with no result.

That run ended with the session, still in the ECO's detailed routing (its
first optimization pass at 20% at 17:23, after 1,528 violations in the
initial pass, no DRT-1231), and its build folder did not survive to the next
session. Route-12 has no result with the split; run route-13
(runs/route-13.rst) lays out the same RTL with it from an empty build folder.

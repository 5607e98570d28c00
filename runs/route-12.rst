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

State at commit 57af2dd
-----------------------

``make signoff`` at 57af2dd resumed the clone's build folder at the ECO
(08:46): the swap pass as before, then the route step put the 4 split
buffers in, moved the BIST clock buffer and the named flop, and routed 1,344
nets again. The router passed the DRT-1231 pin and was past 90% of its first
pass (923 violations, 40% at 09:18) at 09:45, when this record was written;
its result,
the final stages, the views, the own scripts and the whole sign-off run were
not reached. Nothing of route-12 is signed off, and no figure of it stands
in the README's targets table.

What stays to do: ``make signoff`` in a clone of the newest commit. With
route-12's build folder kept it resumes at the ECO (about 1 h 10 min to the
end of its route), then the final stages (about 20 min) and the whole
sign-off run (about 1 h); from an empty build folder about 5 h.

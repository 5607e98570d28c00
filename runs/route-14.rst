route-14: the BIST start mend with the clock leaf split, third stop pin named ahead
====================================================================================

Route-14 repeats route-13 (the RTL of the BIST start mend, review row I19,
with the ECO route step's clock leaf split, review row I21) from an empty
build folder, since route-13's build folder was lost with its machine before
its sign-off run printed a verdict. Its only change from route-13's inputs
is ``flow/eco.mk`` at commit 69d5e32, which names ahead the third
scan-enable pin on which route-13's ECO route stopped with DRT-1231,
``u_score.result_word[16]``, so that the ECO's route step moves that flop at
its first try, as route-13's second try did. Every stage before the ECO has
route-13's inputs and thread count.

``make signoff`` started at 05:58 UTC on 2026-12-28 in a fresh clone of
commit 69d5e32 under /var/cache, with an empty build folder of its own, at
the flow's 8 threads, on a new machine of 47 GB of memory (15 cores).
``scripts/ensure_swap.sh`` added a 53 GB swap file before detailed routing.
The clone's ``../shared`` links to the specification's folder, so that the
whole sign-off run compares the lock (route-12's run read ``lock`` as not
applicable, having no such folder beside its clone).

Flow to the ECO
---------------

Every stage up to the ECO's swap pass gave route-13's (and route-12's)
figures:

=============================== ============================== ===========
stage                           route-14 (as route-13)         finished
=============================== ============================== ===========
synthesis                       171,388 cells                  06:08
placement, before repair        WNS -93.92 ps (detailed         06:52
                                placement report)
placement, after repair         WNS -4.63 ps, TNS -41.11 ps
clock tree                      (33 min 59 s)                  07:26
global routing report           WNS -10.68 ps, TNS -130.32 ps, 08:29
                                1,453 hold buffers, overflow 0
                                (1 h 2 min 47 s)
detailed routing                0 violations after the 4th     10:23
                                optimization pass (56,702,
                                6,811, 4,443, 136, 0);
                                1 h 53 min 58 s, peak 49.0 GB
ECO swap pass                   setup -8.7 ps before, +4.7 ps  about 10:40
                                after 28 SLVT swaps; hold
                                +6.2 ps; open: slew 34,
                                register clock pins over 60 ps
                                at SS 4
=============================== ============================== ===========

The ECO's route step (``5_2_route_eco.log``) split the BIST clock leaf as
route-13's had, put 4 buffers in front of the 104 loads of ``net46641`` and
moved the three flops named in ``flow/eco.mk`` two sites east (the third from
x = 208.386 um, as route-13's second try did)::

    tps eco: clock leaf clkbuf_4_11_0_bist_clk (5 sinks) split: 4 sinks stay, the buffer moving from 138.888 84.780 um to 82.296 89.100 um and reaching 2.3 um; 1 go to tps_eco_leaf_split_0 at 197.937 78.705 um, reaching 0.0 um
    tps eco: u_score.result_word[16]$_SDFFCE_PP0P_ moves two sites east, from 208.386 um
    tps eco: 118 cells new, resized, moved or connected anew, 910 nets to route again

It began detailed routing of 910 nets (667 of them neighbour nets) at about
10:40, the same set as route-13's second try.

Its first pass left 2,095 violations, as route-13's second try's did. The
router's memory was at 46 GB with 26 GB in swap. At 11:38, when recorded, it
was in its first optimization pass (route-13's second try went on 285, 211,
2 and 0, about 1 h 10 min in all). Then come the hold swaps and the final
stages (about 30 min) and the whole sign-off run (about 1 h 15 min on
route-12's machine, where ``clocks`` took 65 min of it), so the run cannot
reach its verdict within six hours of the session's start. On this machine
``make signoff`` from an empty build folder took 4 h 42 min to the ECO's
route step.

If the build folder survives, ``make signoff`` in the clone resumes at the
first stage without a stamp and ends with the whole sign-off run.

Sign-off verdict
----------------

The route step routed clean, and the hold swaps, the final stage and the
whole sign-off run followed in the same session, after the landing above.
The whole run read the lock (``lock`` passes) and ended in SIGNOFF FAIL::

    SIGNOFF FAIL tps (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` passes (20 of 20 items), so the leaf split mends route-12's
failing register clock pin, and slack, electrical, drc, lvs and routing pass.
Every failure comes from one name: ``flow/eco.tcl`` gives the split leaf's
new buffer and its output net the same name, ``tps_eco_leaf_split_0``, so the
final netlist declares a wire and a cell of that name, which Yosys refuses::

    final.v:744293: ERROR: Cannot add cell `\tps_eco_leaf_split_0' because a signal with the same name was already created

and ``parasitics`` finds that net without parasitics at SS, TT and FF. The
mend is a distinct net name in the route step's split (review row I21); it
needs a new ECO route step and sign-off run. Route-14 is not signed off.

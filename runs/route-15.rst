route-15: the BIST start mend with distinct names for the split clock leaf
===========================================================================

Route-15 repeats route-14 (the RTL of the BIST start mend, review row I19,
with the ECO route step's clock leaf split, review row I21) from an empty
build folder, since route-14's build folder was lost with its machine. Its
only change from route-14's inputs is ``flow/eco.tcl`` at commit b3ca406,
which names the split leaf's new net ``tps_eco_leaf_split_net_N`` apart from
its buffer ``tps_eco_leaf_split_N`` (review row I22), and each slew split's
net apart from its buffer. ``flow/eco.tcl`` is an input of the ECO stage
only, so every stage before the ECO has route-14's inputs and thread count.

``make signoff`` started at 15:52 UTC on 2026-12-29 in a fresh clone of
commit b3ca406 under /var/cache, with an empty build folder of its own, at
the flow's 8 threads, on a machine of 47 GB of memory (15 cores) and no swap
space before the run. The clone's ``../shared`` links to the specification's
folder, so that the whole sign-off run compares the lock.

Progress
--------

Every stage to global routing gave route-14's figures, faster on this
machine:

=============================== ============================== ===========
stage                           route-15 (as route-14)         finished
=============================== ============================== ===========
synthesis                       171,388 cells                  15:59
placement, before repair        WNS -93.92 ps (detailed        16:32
                                placement report)
clock tree                                                     16:58
global routing report           WNS -10.68 ps, TNS -130.32 ps, 18:01
                                1,453 hold buffers, hold 0
                                failing
=============================== ============================== ===========

``scripts/ensure_swap.sh`` added a 53 GB swap file before detailed routing,
which started at 18:02 and ended at 19:49 with 0 violations after the
same passes as route-14 (56,702, 6,811, 4,443, 136, 0).

ECO
---

The ECO's swap pass repeats route-14's (28 cells swapped to SLVT on failing
setup paths; open after it: 34 slew load pins and 4 register clock pins over
60 ps at the slow corner). Its route step splits the clock leaf
``clkbuf_4_11_0_bist_clk`` as route-14's did (4 sinks stay, the buffer at
82.296, 89.100 um; 1 goes to ``tps_eco_leaf_split_0`` at 197.937,
78.705 um, now on net ``tps_eco_leaf_split_net_0``), splits net46641's 104
loads behind four BUFx12, moves the three named flops two sites east, and
routes 910 nets again. It started at about 20:08; its first pass left
2,095 violations, as route-14's did, at about 21:05, and it routed clean
(2,095, 285, 211, 2, 0) at about 21:33, at its first try.

Hold swaps and final stage
--------------------------

The hold swaps repeat route-13's: ``u_bist.fail_result[8]``, ``[11]`` and
``[7]`` from SDFHx1 LVT to RVT (setup slack 621 to 693 ps through them). The
final report (extracted, SS) reads WNS +6.53 ps, TNS 0, no hold miss. The
final database was written at 21:38 and the whole sign-off run started at
21:56, with the views and the own scripts beside it.

Own scripts
-----------

On route-15's final database:

- views: LEF, the netlist, the GDS and the Liberty of each corner agree on
  313 signal pins; every port budget is met, narrowest the fast corner's
  input hold (77.8 ps at ``in_valid``); ``check_views`` passes.
- ``check_clocks``: slow skew 76.9 ps and fast 57.5 ps against 80 ps; port
  registers within 17.1 ps (slow) and 12.9 ps (fast) of the mean arrival,
  0 of 347 over 40 ps; passes.
- ``check_layout``: starting utilization 54.5% (54%, tolerance 1 point),
  final 57.8% with macros; SLVT 6.0% of cells, 5.7% of area; 25,365 scan
  flops, 16 chains of 1,585 or 1,586; passes.
- ``scan_shift``: 16 chains shift through; passes.

- ``check_idle_power``: idle standard-cell power 9.973 mW against
  77.241 mW busy, 12.9% of full load against at most 15% (totals 110.777
  and 217.239 mW with the macros); passes.

Whole sign-off run
------------------

The whole run (``--record``, started 21:56, 5,258 s for its longest check,
routing) read the lock and ended::

    SIGNOFF PASS tps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final netlist reads back and the split's net has parasitics at every
corner (review row I22). Worst slack in func, capture and bist: setup
+6.53 ps SS, +163.9 ps TT, +225.7 ps FF (shift +1,669.6 ps SS); hold
+21.6 ps SS, +13.2 ps TT, +2.9 ps FF. Clock skew 76.9 ps, port register
spread 47.9 ps, register clock slew at most 49.3 ps; IR drop 2.27%
(15.86 mV); DRC 0 violations; 188,769 placed cells; utilization 58.2%.
``make signoff`` exited with the verdict script's PASS. runs/signoff.csv is
this run's record. Route-15 is release 1.2's layout.

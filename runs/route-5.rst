route-5: the names-kept synthesis through the tree, routing, ECO and sign-off
=============================================================================

The placed database of run place-6 (frozen RTL of commit 8c9aeda, flop names kept), after the flow's
post-placement setup repair, was taken through the clock tree, global routing with repair, detailed
routing, the threshold-swap ECO, fill, the final report and the GDS with ``make -f flow/flow.mk
flow-finish`` (flow of commit fe29618, 8 threads), on a machine whose build folder started empty.

Clock tree
----------

The gate trees were balanced (means from 485.7 to 502.3 ps, 0 to 3 delay buffers a gate) and the leaf
trim delayed 48 early leaves::

    tps clock trim: round 0, 1665 leaves, registers from 439.3 to 529.2 ps, skew 89.8 ps, step 40.0 ps
    tps clock trim: round 1, 1665 leaves, registers from 469.3 to 525.0 ps, skew 55.7 ps, step 38.8 ps

The chains were stitched again in leaf order (2,231 leaf groups, 12,514 scan inputs moved) with their
``test_mode`` gates. On the tree's database, ``scripts/check_clocks.tcl`` reads 48.8 ps of register skew
at the slow corner and 35.4 ps at the fast one with placement parasitics, port registers within 20.4 ps,
and ``scripts/scan_shift.sh`` passes through all 16 chains (1,579 or 1,580 flops).

After the tree and before its repair, setup read -123.1 ps (1,285 endpoints under the 15 ps margin, worst
in the Gram's adder banks), as in route-4 (-124.0 ps). The repair took it to +7.975 ps (4 endpoints still
inside the margin; route-4: -31.8 ps) with 1,034 resizings, 472 buffers and 15 clones, then added 13,203
hold buffers, leaving -22.6 ps of hold at a Gram scan input. The stage took 51 minutes and ends at 56%
utilization (31,396 um2).

Global routing
--------------

Global routing has no overflow (M2 at 44% and M3 at 34% of their resources, 1.30 m of wire). Repair then
fixed 105 slew violations with 242 buffers (now with the 20% margin), took setup from -37.3 to -5.5 ps
with 2,323 resizings, 488 buffers, 20 clones and 271 pin swaps (72 minutes of the stage's 105), and hold
to +20.0 ps with 1,695 buffers. The stage's report, with global-route parasitics:

=============================== ============== ==============
figure at global routing        route-4        route-5
=============================== ============== ==============
setup worst slack               -53.1 ps       -7.3 ps
setup total negative slack                     -13.2 ps
setup endpoints failing                        3
hold endpoints failing                         0
slew, capacitance, fanout       (not counted)  0, 0, 0
utilization                     58%            58% (32,798 um2)
=============================== ============== ==============

Comparison with the RTL
-----------------------

``signoff run --only rtl,equiv`` was run on the tree's database (4_cts.odb, given to sign-off as the final
database through ``-D work=``), since the final one was not yet built. Both pass on their items::

    PASS  equiv   25281 of 25281 registers' next states proved equal to the synthesised netlist
    rtl: ports, outputs (82 of 82), registers (25458 of 25670 next states proved), clocks and resets
         (25266 of 25266), macros (1906 of 1906 inputs) pass; 0 differences from the RTL in 64 random
         runs of 20000 cycles
    note: not a full proof: 212 of 78190 compare points rest on 20000 random cycles
          (g_lane[0].u_lane.imag_imag_low_low[7], ...)

The check failed only on its pending row, which is removed: route-4's netlist read 7,890 next states
and 626 macro inputs as different with 3,997 RTL registers unpartnered. The 212 undecided points are the
lanes' partial products and the scaler's low bits; 33 RTL registers (constant or unread bits such as
``u_whiten.u_solve.row0_re[7:0]``) have no netlist partner. The final netlist differs from the tree's by
repair buffers and sizes only; the whole run on it judges the check again.

``signoff run --only size,structure,crossings`` on the same netlist passes all three: size counts 159,850
of the 340,000 planned cells, and the kept flops leave no constant output, unread
input or other structure fault.

``signoff run --only gatesim`` on the same netlist (the bench on the synthesized and the tree's netlist,
from three random starts and from all ones) passes all 18 items. Its BIST run reports every macro
passing, 1,280 March cycles for each two-port and 2,560 for each single-port macro, 4,503 cycles from
start to done::

    bist macro 0 cycles 1280 result pass
    ...
    bist macro 14 cycles 2560 result pass

Detailed routing
----------------

``flow-detail-route`` ran alone on the machine at 8 threads with jemalloc; ``scripts/ensure_swap.sh`` found
47 GiB of memory and no swap, and added a 53 GiB swap file under /var/cache, as its log says::

    ensure_swap: 47 GiB of memory and 0 GiB of swap, adding 53 GiB in /var/cache/tps_swap.1798085113

Its first pass was slower than route-4's (27.7 minutes for the whole pass there)::

    Completing 50% with 10070 violations.
    elapsed time = 00:23:29, memory = 41908.46 (MB).
    Completing 60% with 20391 violations.
    elapsed time = 00:30:12, memory = 23414.33 (MB).

The first pass ended after 60 minutes with 59,034 violations and a peak of 47.6 GB (the gate-level run
above shared the machine for its last 30 minutes, with up to 3 GB in swap)::

    [INFO DRT-0267] cpu time = 07:27:45, elapsed time = 00:59:56, memory = 3361.12 (MB), peak = 47554.00 (MB)

The second pass was running when this record landed. The ECO, fill, final report, GDS, views and the whole sign-off run follow on the
routed database.

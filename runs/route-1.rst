route-1: clock tree and routing of the place-3 database
=======================================================

The placed database of run place-3 (commit 8c90e83, before the pipelining of commit fcc5c1a) was taken
through the clock tree, hold repair, global routing and detailed routing with the flow of commit
1a057a8's parent, so that every class of violation after placement would show before the RTL changed.
Setup repair was left out (``TPS_CTS_REPAIR=hold``, ``SKIP_INCREMENTAL_REPAIR=1``), since place-3
missed by 466 ps. The run reached global routing. Detailed routing ran out of the machine's 47 GB three
times and did not finish, so there is no routed database, GDS or sign-off run from it.

Clock tree
----------

The SRAM clock pins were taken off before the tree and hung on the leaf nets of their gates' trees after
it. The tree builder built each root-level gate's tree on its own, with depths from 2 (factor banks) to 7
(whitening and the port branch), and put delay on the root net ahead of the small gates. Measured with
``scripts/check_clocks.tcl`` on the database after the tree and hold repair, at placement parasitics:

============================== ========= =========
figure                         slow      fast
============================== ========= =========
register skew (ps)             127.1     83.7
port registers off the mean    25.5      16.6
============================== ========= =========

The latest registers were the read-data registers of the closed banks, which shared their leaf nets with
the SRAM clock pins, and the earliest sat in the factorizer. Mean arrival per gate ran from 457 ps
(factorizer) to 528 ps (closed banks). Two changes followed in ``flow/cts_post.tcl``: each SRAM clock
pin gets its own buffer at the leaf level, fed from the net ahead of the nearest leaf buffer, and gates
whose trees arrive early get buffers ahead of their clock pin. Rebuilt on the same placement
(``TPS_CTS_REPAIR=none``), the gates' means spread from 473 to 494 ps and the register skew fell to 82.0
ps at the slow corner and 59.5 ps at the fast one, with port registers within 38.5 ps of the mean.

Tool lines::

    tps clock: 26 macro clock pins taken off the tree
    [INFO CTS-0010]  Clock net "u_clock_gate_whiten.gated_clk" has 9232 sinks.
    [INFO RSZ-0046] Found 17408 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 20277 hold buffers.
    worst slack max -474.18
    worst slack min -94.45

Hold repair added 20,277 buffers (about 9% of the cells) and left 94 ps unmet, mostly at SRAM input pins.
That count followed from the spread between the gates' trees, which the balancing now removes.

Global routing
--------------

Global routing on M2 to M7 finished with no overflow in 15 minutes. Use was 48% on M2, 34% on M3, 27% on
M4 and under 16% above. The clock period slack at global routing was -519 ps, with setup not repaired.

::

    [INFO GRT-0096] Final congestion report:
    M2             1465505        709803           48.43%             0 /  0 /  0
    Total          8266454       2030114           24.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1562320 um
    [INFO GRT-0014] Routed nets: 249493

Detailed routing
----------------

================================ ========== =============================================
attempt                          threads    end
================================ ========== =============================================
stock                            8          killed at 20% of the first pass, 39 GB
glibc, two malloc arenas         4          stopped by hand at 20 GB before 10%
jemalloc, no maze log            8          killed at 40% of the first pass, 43 GB
jemalloc, no maze log            4          killed at 20% of the first pass, 39 GB
================================ ========== =============================================

::

    Completing 10% with 0 violations.
    elapsed time = 00:02:58, memory = 22478.99 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:06:34, memory = 39205.74 (MB).
    Command terminated by signal 9

::

    Completing 20% with 0 violations.
    elapsed time = 00:10:10, memory = 36341.95 (MB).
    Out of memory: Killed process 2492 (openroad.bin) total-vm:45422996kB, anon-rss:38757264kB

The router's memory at this size (250,000 instances flat, 1.56 m of wire) rises and falls by tens of GB
within the first pass, and its peaks passed the 47 GB of the machine. Pin access alone took 17 minutes at
8 threads and 52 at 4. The peak does not follow the thread count, so fewer threads do not bring it under the machine's
memory. Routing this block flat on this machine needs far fewer cells than the 220,000 to 250,000 it
has now (the plan's estimate was 50,000) or partitions that are routed apart.

route-9: the release run from a clean checkout
==============================================

``make signoff`` started at 12:48 UTC in a fresh clone of commit 1ce4a0a under /var/cache, with an empty build
folder (build/ a link to /var/cache/sardinella/build), at 8 threads, alone on the machine except for the
place-7 trial (6 threads, stopped in global placement at 14:03). It runs the flow of route-8 from synthesis
(runs/route-8.rst): the RTL frozen at commit 8c9aeda, the tree-step fixes of the clock leaves, port buffers
and resizable scan flops, and the two-pass ECO.

Stages
------

=================== ============ ============ ==========================================================
stage               start (UTC)  end (UTC)    figures
=================== ============ ============ ==========================================================
synthesis           12:48        12:56        171,579 cells (as place-6)
floorplan and       12:56        13:26        -60.884 ps before the placement repair (444 endpoints, TNS
placement                                     -6.17 ns), +0.007 ps after it; 268 hold buffers
tree                13:26        14:00        13 of 1,616 leaves moved, 48 trim delay buffers, 16 chains
                                              of 1,579 or 1,580 flops restitched, 16 output ports
                                              buffered; repair -123.13 -> +14.085 ps (2,284 resized,
                                              2,056 of them threshold swaps; 26 buffers), 13,378 hold
                                              buffers (-23.84 ps left within the 20 ps margin), +15.05 /
                                              -22.67 ps after legalization; 25,283 registers kept, 361
                                              scan flops resized or swapped
=================== ============ ============ ==========================================================

Through the tree, every figure repeats route-8's.

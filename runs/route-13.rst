route-13: the BIST start mend with the clock leaf split, from an empty build folder
==================================================================================

Route-13 lays out the RTL of route-12 (the BIST start mend of review row I19)
with the flow of commit aa2adf4, whose ECO route step splits a clock leaf
whose sinks cannot all lie within the leaf reach of one buffer (review row
I21) instead of moving its buffer to the centre of its sinks. Route-12's
build folder, which held its routed database, did not survive, so
route-13 starts from synthesis. The stages before the ECO have the same
inputs and thread count as route-12's.

``make signoff`` started at 22:31 UTC on 2026-12-27 in a fresh clone of
commit aa2adf4 under /var/cache, with an empty build folder of its own, at
the flow's 8 threads, on a machine of 47 GB of memory with a 40 GB swap file
added before the run.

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

No stage has finished at the time of this record.

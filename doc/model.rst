Reference model and test cases
==============================

The reference model predicts, word for word, what the block sends on egress
for a given ingress stimulus. It is a transaction-level model: it executes
packets in stream order with the arithmetic of ``model/tps_fixed.py``, and
decides the few outcomes that depend on timing from a cycle estimate. The
top-level testbench drives the stimulus files written by the case generator
and compares the block's egress with the expected files written by the
model.

============================== =====================================================
File                           Contents
============================== =====================================================
``model/tps_fixed.py``         Bit-exact arithmetic of every datapath stage
``model/tps_model.py``         Transaction-level model of the block
``model/channel.py``           Synthetic neighbor interference and UE channels
``model/float_reference.py``   The same selection in double precision
``model/width_study.py``       Fixed-point against float agreement, writes ``runs/width_study.md``
``model/gen_cases.py``         Writes the bench cases into ``tests/cases``
``tests/test_model.py``        Tests of the model, the arithmetic and the cases
============================== =====================================================

Model
-----

``tps_model.Model(lanes)`` models the block at 4 lanes or, by parameter, at
6. It keeps the live covariance of the 9 subbands, the two factor banks with
their complete and newest flags, the open UE with its latched factors and its
expected column order, the configuration registers, the counters and status
bits, and the egress queue. A close snapshots the live covariance and factors
it with the diagonal load in force, and the bank contents pass through the
18-word packing, so that the whitening sees exactly what the factor bank
holds. A UE's report is formed at its UE end, with each touched subband
scored over the PRBs it received and the wideband Gram formed from the sum of
the subband sums.

From the command line the model prints the expected lines of a stimulus::

    python3 model/tps_model.py tests/cases/edges.in
    python3 model/tps_model.py --lanes 6 my_case.in

Cycle estimate
^^^^^^^^^^^^^^

The model follows the bench's cycle count line by line. A word is accepted
when the bench presents it and the FIFO has room, and is dispatched when the
packets ahead of it are done. The costs below are estimates and are used for
no bit of any expected word. They only place each packet in time for the
decisions in the next section.

=============================== ====================================================
Step                            Estimate
=============================== ====================================================
Acceptance to dispatch          3 cycles, then the FIFO order
Neighbor vector                 ``ceil(36 / LANES)`` cycles, 9 at 4 lanes
Own-UE column                   9 cycles, plus 20 for the factor load of a new subband
Executed close                  ``ceil(36 / LANES) + 4 + 9 * ceil(36 / LANES)`` (drain and copy)
Other packets                   1 cycle
Refresh, for a BIST wait        1,000 cycles from the close's execution
Reset and live-bank sweep       8 + ``9 * ceil(36 / LANES)`` cycles
BIST run                        2,572 cycles after the drain, then the sweep
=============================== ====================================================

Timing-dependent outcomes
^^^^^^^^^^^^^^^^^^^^^^^^^

Three outcomes depend on timing. The model settles each from the estimate and
refuses (raises ``AmbiguousCase``) a stimulus whose outcome the estimate
cannot settle, so that every committed case is clear-cut.

* A close executed less than 300 cycles after the last executed close finds
  its refresh running and is an overrun. One more than 3,000 cycles after it
  finds the refresh done. A close in between is refused.
* A UE start, a ``STATUS`` read, a ``REFRESH_CYCLES`` read or a
  ``REFRESH_COUNT`` read follows the same two limits. A UE start less than 300
  cycles after a close latches the newest bank that was complete before the
  refresh.
* Reports and readback words are offered to the egress queue within a window.
  A normal report is offered from 10 cycles after its UE end to 2,000 cycles
  after the acceptance of its last column, and a header-only report or a
  readback word within 100 cycles of dispatch, never before the word ahead of
  it. ``out_ready`` is taken as unknown for 64 cycles either side of each
  ``O`` line. While ``out_ready`` is held low the queue keeps, in order,
  whatever fits in its 32 words, the word on ``out_data`` included, and drops
  the rest whole. While it is high the queue is taken never to fill once the
  backlog of a low period has drained. An offer whose fate depends on the
  exact timing is refused, as is a read of ``EGRESS_DROP_COUNT`` or
  ``STATUS`` during an offer window that ends in a drop.

A case holds, therefore, for any design whose refresh ends between 300 and
3,000 cycles after its close is executed and whose reports are offered within
the report limit.

Other refusals
^^^^^^^^^^^^^^

A word presented within 16 cycles of the start of a ``P`` line may be taken
before the run or after it, so the model refuses it. A UE start during a
refresh that rewrites the newest complete bank (which happens when the open UE
holds the older bank) is refused as well, since the complete flag may fall at
any point of the refresh's start.

Case-file format
----------------

A case is a pair of text files, ``NAME.in`` and ``NAME.out``, with one
command a line. A line that begins with ``#`` is a comment. The first line of
each committed file names its generator. Numbers are decimal except where
the table says hex, and hex is written with the most significant digit first.

Stimulus (``NAME.in``)
^^^^^^^^^^^^^^^^^^^^^^

======================= ==============================================================
Command                 Meaning
======================= ==============================================================
``W <48 hex digits>``   Present ``in_data[191:0]`` with ``in_valid`` high until a
                        rising edge with ``in_ready`` high takes it. The next command
                        begins in the cycle after that edge.
``G <n>``               ``n`` cycles with ``in_valid`` low.
``P <n>``               Hold ``bist_start`` high for ``n`` cycles, ``in_valid`` low.
``R <n>``               Hold ``rst_n`` low for ``n`` cycles, ``in_valid`` low.
``O <0|1|2>``           ``out_ready`` from the next cycle on: 0 held low, 1 held
                        high, 2 any pattern of the bench's choice (random).
``M <name>``            A marker that the bench prints with the current time.
``E``                   End of the stimulus.
======================= ==============================================================

The bench applies its own reset of at least 8 cycles before the first line
and keeps ``out_ready`` high until the first ``O`` line. What it does after
``E`` is given in the verification document (Case files). Every committed
case ends with 4,000 idle cycles before its closing reads, so nothing but
those readback words is outstanding at ``E``.

Expected egress (``NAME.out``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every word taken on egress (``out_valid`` and ``out_ready`` high at an edge)
is compared, in order, with the next line.

==================================== =======================================================
Line                                 Matches
==================================== =======================================================
``X <16 hex digits>``                A report word, ``out_data[63:0]`` exactly
``C <2 hex> <8 hex>``                A readback word of that address with that value:
                                     ``{2'b10, 6'b0, address, 16'b0, value}``
``B <2 hex> <8 hex> <8 hex>``        A readback word of that address whose value lies
                                     between the two bounds, both included
==================================== =======================================================

``B`` lines carry the two registers whose value rests on the design's own
timing: ``BIST_CYCLES`` (2,560, the single-port March, to the specification's
20,000) and ``REFRESH_CYCLES`` (``9 * ceil(36 / LANES)``, the copy, to the
specification's 2,400). At each ``R`` line the bench restarts the comparison
at the first expected line and ignores every word taken up to the last cycle
of that reset, because the expected file holds only what follows the last
reset. Each case ends with reads of every register, so the last lines of
every ``.out`` file check the counters, status and BIST results. Since
``REFRESH_CYCLES`` keeps only the last refresh, the traffic cases also read
it right behind each close, where it still holds the refresh before.

Cases
-----

The cases are written by ``model/gen_cases.py`` from fixed seeds. The
neighbor interference has two directions 12 to 22 dB above a noise of 24 LSB
rms. Each UE channel has rich scattering, a line of sight, one dominant port
or two cross-polarized port pairs, at an SNR from -5 to 25 dB, so that both
ranks and several TPMIs appear. The cycle counts below are the model's
estimates at 4 lanes, about 230,000 cycles in all.

============ ======= ========= ==================================================================
Case         Words   Cycles    Purpose and what the bench measures
============ ======= ========= ==================================================================
workload     7,421   78,000    Long neighbor-vector bursts at full rate with closes 3,500 cycles or
                               more apart, UEs of 272 PRBs (a close while it is open), 48 PRBs
                               from PRB 100 and 4 PRBs, configuration writes and reads. Markers
                               ``idle_start`` and ``idle_end`` bound 5,000 cycles with nothing in
                               flight, and ``busy_start`` and ``busy_end`` a window of sustained
                               vectors, closes and UEs. Vector interval, refresh and report
                               figures, and the activity for idle and busy power.
bist         2,597   41,000    A run by the pin in idle, a run by packet with a UE start right
                               behind it (dispatched after the run, identity factors), a run in
                               the middle of an open UE (aborted report, its later columns and UE
                               end counted as orphans) and a run right behind a UE end (the
                               report is sent). Reads of the BIST result and cycle registers,
                               with configuration kept and factor banks cleared. BIST figure.
reset        1,619   16,000    Traffic with a UE open and words in the FIFO, a reset of 8 cycles,
                               then a word presented in the first cycle after it. Expected words
                               cover only what follows the reset.
edges        1,962   31,000    A UE of 272 PRBs from PRB 1 (subband 8 with 17 PRBs) and one of 48
                               from PRB 100; a window with an untouched, a rank-1 and full-scale
                               subbands at shifts 0, 1 and 15 closed with no diagonal load
                               (floored flags); a load write right behind that close and a shift
                               write right behind a vector; words above PRB 272, orphans, five
                               rejects including a 3-PRB UE, a port out of turn, an early UE end,
                               an extra column, a UE start while a UE is open, opcodes 4 to 7,
                               reserved bits, writes to read-only and unlisted addresses, and a
                               write-one-to-clear of ``STATUS``.
egress       2,053   31,000    ``out_ready`` low from the start to cycle 20,000 over reports,
                               readbacks and a header-only report, with vector bursts and a close
                               in that time. Exactly what fits in 32 words is sent and six offers
                               are dropped (``EGRESS_DROP_COUNT`` 6). Then released, cleared,
                               and random (``O 2``) over 13 words. Vector interval and refresh
                               figures with egress blocked.
shortue      1,232   14,000    Ten UEs of 4 PRBs, five of them across a subband boundary, sent back
                               to back so that the FIFO is full when the close behind them is
                               accepted, then a UE of 16 PRBs right behind the close. Refresh and
                               report figures under the worst short-UE load.
overrun      1,279   18,000    Two closes during a refresh (``OVERRUN_COUNT`` 2), a UE started
                               during the first refresh (identity factors) and one after the
                               second executed close, then a write-one-to-clear of ``OVERRUN``.
============ ======= ========= ==================================================================

Regenerate the cases with ``python3 model/gen_cases.py`` (a case name
selects one case). The cases for a 6-lane build are written with ``--lanes
6`` into a folder given by ``--output``. They differ from the 4-lane cases
in their traffic, since a vector then takes 6 cycles and the generator fills
different gaps, and are not committed.

Float reference and width study
-------------------------------

``model/float_reference.py`` forgets, loads, factors, whitens and scores in
double precision, using the codebook tables of ``tps_fixed``. The rank-2
TPMI pairs 14 and 15, 16 and 17, 18 and 19, and 20 and 21 span the same
subspace and always score alike, so the reference treats scores within a
relative 10^-9 as equal and applies the block's tie rule.

``model/width_study.py`` runs 400 random scenarios through both and writes
``runs/width_study.md`` (about 15 s). Where no limit is reached, about 97% of
subband decisions agree and nearly every difference is a near-tie that costs
less than 0.5 dB. The remaining differences come from floored pivots at the
shortest forgetting, which a diagonal load near the noise power removes, and
from the 24-bit averaged Gram, which saturates at UE SNRs of 25 dB and more.

Tests
-----

``python3 -m pytest tests/test_model.py`` takes about 3 s. It checks the
forgetting against a float recursion, the Cholesky factors against
``numpy.linalg.cholesky``, the whitening against ``numpy.linalg.solve``, the
reciprocal square root over the pivot range, the model's reports against the
float reference on small cases, the word formats and column order, the
overrun and refusal rules, the egress queue with ``out_ready`` held low, and
that the committed cases regenerate byte for byte and that every committed
``.out`` follows from its ``.in``.

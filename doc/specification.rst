Sardinella-TPS specification
============================

Sardinella-TPS selects the uplink precoder (TPMI) of each own-cell UE for one
100 MHz carrier. Neighbor-cell SRS vectors build an interference covariance
for each of 9 subbands, which is Cholesky-factored at each window close. The
own UE's 4-port SRS channel is whitened with those factors, reduced to a 4x4
Gram matrix per subband and over the whole band, and scored against every
rank-1 and rank-2 TPMI of the 4-port codebook (3GPP TS 38.211, clause
6.3.1.5, transform precoding disabled). The best TPMI per subband and
wideband is reported to the uplink scheduler.

The block is flat in ASAP7 with one clock at 983.04 MHz, and has memory BIST
and scan. The ports, packets, registers and report formats are given in the
interface document. The numeric definition of every stage is
``model/tps_fixed.py``, which the block model and the unit benches import.

Units
-----

============================ ================== ========================================================
Unit                         Module             Work
============================ ================== ========================================================
Ingress                      ``tps_ingress``    Input register, 128-word FIFO, dispatch, UE order check, registers
Accumulation lanes           ``tps_lane``       Read-modify-write of the live covariance, copy at close
Factorizer                   ``tps_factor``     Normalization, 8x8 Cholesky of 9 subbands, factor banks
Whitening                    ``tps_whiten``     Forward substitution, Gram per subband and wideband
Scoring                      ``tps_score``      Gram normalization, rank-1 and rank-2 scores, best TPMI
Report formatter             ``tps_report``     Report assembly, egress queue, output registers
Memory BIST                  ``tps_bist``       March C- on all macros, per-macro result
============================ ================== ========================================================

``LANES`` is 4. A lane holds ``E = ceil(36 / LANES)`` covariance entries of
each subband, 9 at 4 lanes, so a neighbor vector occupies the lanes for 9
cycles and the sustained vector interval is 9 cycles (36 / 4).

Data flow
---------

A neighbor vector ``h`` (8 complex values, 11 bits) updates the 36 entries of
its subband's Hermitian covariance, 8 real diagonal and 28 complex, with
normalized forgetting::

    p = h_i * conj(h_j)
    R = R + (((p << 9) - R) >>> k)

``k`` is the forgetting shift (0 to 15). A full-scale product is 2^21, so
``R`` settles below 2^30 for every ``k`` and its 32-bit parts cannot wrap.
The difference is formed in 33 bits.

A word's read address is sampled at the edge that ends cycle ``t`` and its
update is written at the edge that ends ``t + 5``, so a read sees the update
from ``t + 6``. A vector visits each of a lane's words once, so a word is
read again no sooner than ``E`` cycles later (9 at 4 lanes, 6 at 6 lanes).
No same-address forwarding is built, and an assertion in the lane checks
that no read meets an update still in flight.

At a window close the lanes copy the live bank to the closed bank. The
factorizer then adds the diagonal load to each diagonal entry, scales the
subband by a power of two and factors it. Each own-UE column (the 8-element
channel of one UE port on one PRB) is whitened by forward substitution, and
the whitened columns of the four ports of each PRB are reduced to a 4x4 Gram
matrix. When a subband's columns are complete, its Gram is averaged over the
PRBs received and scored. At UE end the wideband Gram, the sum over all the
UE's PRBs averaged over its PRB count, is scored and the report is sent.

Entry order
^^^^^^^^^^^

The 36 entries of a subband are numbered in column-major order of the lower
triangle, ``(0,0), (1,0), ..., (7,0), (1,1), (2,1), ..., (7,7)``. Entry ``e``
is held by lane ``e / E`` in slot ``e % E``, at address ``s * E + e % E`` of
that lane's live and closed banks for subband ``s``.

Fixed-point formats
-------------------

===================== ========================= ============================================
Quantity              Format                    Notes
===================== ========================= ============================================
Input element         11-bit signed I and Q     Ingress word bits 175:0
Product ``p``         23-bit signed parts       Exact
Covariance ``R``      32-bit signed parts       Units of 2^-9 squared LSB
Normalized ``A``      16-bit signed, Q1.15      ``R * 2^(15 - x)`` saturated, ``x`` even
Work value            36-bit signed, Q.30       ``A << 15`` less exact products
Factor ``L``          16-bit signed, Q1.15      Rounded, saturated
Pivot reciprocal      18-bit mantissa, 4-bit    ``1/sqrt(d) = m * 2^(7 - s - 16)``
                      half shift ``s``
Whitened ``z``        16-bit signed, Q7.8       Unit-noise channel, saturated
Gram sum              40-bit (subband) and      Exact
                      44-bit (wideband) parts
Averaged Gram ``G``   24-bit signed, Q.8        Saturated
Rank-1 score          Q.22                      ``(2^10 + v^H G v) << 12``
Rank-2 score          Q.22                      ``(2^11 + a11)(2^11 + a22) - |a12|^2``
Reported score        32-bit unsigned, Q.8      Score >> 14, saturated
===================== ========================= ============================================

Factorizer
^^^^^^^^^^

For each subband the diagonal ``D_j = R_jj + diag_load`` is formed and the
exponent ``x`` is the bit length of the largest ``D_j``, rounded up to an even
number. Every entry is then shifted to 16 bits, ``A = R * 2^(15 - x)``, with
floor rounding and saturation. An even exponent keeps the later square root
of ``2^x`` exact.

The factorization is right-looking on work values ``W = A << 15``. For each
column ``j`` the pivot is ``d = W_jj``. A pivot below 2^14 (2^-16 in value) is
replaced by 2^14, and the subband is flagged as floored. The reciprocal square
root of ``d`` is found by an even normalization to 16 bits, a 64-entry seed
table indexed by the top 6 bits, and two Newton steps, each truncating its
products to 16 fractional bits. Column ``j`` of ``L`` is ``W_ij * r_j``,
rounded to Q1.15 and saturated. The trailing entries are then updated exactly,
``W_ik -= L_ij * conj(L_kj)``. Because these updates are exact, the order of
work inside the factorizer does not change any bit.

The factors of a subband fill 18 words of a factor bank, at address
``18 * s + w``. Words 0 to 13 hold the 28 strict lower entries in
column-major order, two complex values a word (real in bits 15:0 of each
half). Words 14 to 17 hold the 8 pivots, two a word, each 32-bit half holding
the mantissa in bits 17:0, the half shift in bits 21:18, the floored flag in
bit 22 and the exponent ``x`` in bits 28:23.

Identity factors, used before the first refresh, have ``L = 0``, mantissa
2^16, half shift 7 and exponent 24.

Whitening
^^^^^^^^^

The column ``h`` is scaled to the unit-noise level of the subband by shifting
it left by ``(8 - x) / 2 + 23``. Row ``j`` then accumulates
``h_j - sum L_jk z_k`` exactly in Q.23, shifts it right by ``8 + s_j``,
saturates it to 24 bits, multiplies it by the mantissa ``m_j`` and rounds it
to Q7.8 with 16-bit saturation. The saturated values ``z_k`` are used for the
later rows. Since ``R`` is in units of 2^-9 squared LSB, ``z`` is the channel
whitened to unit noise power scaled by ``1 / sqrt(2)``, which the Gram
normalization restores.

The whitened columns of ports 0 to 2 are kept in the own-UE channel banks,
4 words a column, two complex values a word. Ports 0 and 2 share bank 0 and
port 1 uses bank 1, so that a port-3 column can read 8 words from bank 0 and
4 from bank 1 within its 9 cycles.

Gram and scoring
^^^^^^^^^^^^^^^^

The Gram sum of a subband is ``S_pq = sum over PRBs and elements of
conj(z_p) z_q``, exact. Its average over the ``N`` PRBs received is
``G = sat24(((sat32(S >>> 7)) * floor(2^24 / N)) >>> 24)`` in Q.8, which is
``2 S / 2^16 / N``. The wideband Gram uses the sum of all subband sums and the
UE's PRB count. Averaging keeps the identity term of the scores in proportion
for any bandwidth, so subband and wideband selections agree on a flat channel.

Rank-1 scores use ``v^H G v`` for the codebook vector ``v`` (entries 0, 1,
-1, j, -j), formed with adds and negations only. Rank-2 scores use the
``a11``, ``a22`` and ``a12`` terms of the two columns, scaled by 2 for TPMI 0
to 13, whose codebook scale is 1/2 in place of the ``1 / (2 sqrt 2)`` of TPMI
14 to 21, and three multiplications.

Memories
--------

============================= ===================== ====== ======================================
Use                           Macro                 Count  Ports in use
============================= ===================== ====== ======================================
Covariance, live bank         fakeregfile_128x64    LANES  Lane read and write
Covariance, closed bank       fakeregfile_128x64    LANES  Lane write (copy), factorizer read and write
Factors                       fakeram_256x64        2      Factorizer writes one, whitening reads the other
Own-UE channels               fakeram_256x64        2      Whitened columns of ports 0 to 2
Ingress FIFO                  fakeregfile_128x64    3      One 192-bit word a location
============================= ===================== ====== ======================================

============== ================ ===========================================
Bank           Words in use     Map
============== ================ ===========================================
Live, closed   81 of 128        ``s * 9 + slot``, entry ``lane * 9 + slot``
Factor         162 of 256       ``s * 18 + word``
Own-UE 0       256 of 256       port 0 at ``prb * 4 + w``, port 2 at ``128 + prb * 4 + w``
Own-UE 1       128 of 256       port 1 at ``prb * 4 + w``
FIFO           128 of 128       ring, bits 63:0, 127:64 and 191:128
============== ================ ===========================================

``prb`` is the PRB's position within its subband (0 to 31). Each macro sits
behind a wrapper (``tps_sram_2p_128x64``, ``tps_sram_1p_256x64``) that holds
the BIST multiplexer on the macro's inputs and the first register on its read
data. A read issued in cycle ``t`` returns in cycle ``t + 2``. No BIST logic
sits between a macro's read data and that register.

The kit's Liberty views of both macros are typical only (218 ps read for the
two-port macro), so the constraints give them a 10% derate and every timing
figure that rests on them is an estimate.

Refresh and factor banks
------------------------

The factor banks are used in turn. A refresh writes the bank that the open UE
does not use or, with no UE open, the bank that does not hold the newest
complete factors. A malformed UE, or one on identity factors, counts as using
no bank. A bank loses its complete flag when its rewrite begins and
gets it back, as the newest, when the refresh ends. The whitening latches the
newest complete bank at each UE start.

Memory BIST
-----------

``tps_bist`` runs March C- on every macro at once, with one test bus for the
two-port macros and one for the single-port macros. Each word is written with
a solid background (all 64 bits equal), and each operation takes one cycle.

======= ========== ==========================
Element Order      Operations
======= ========== ==========================
M0      ascending  write 0
M1      ascending  read 0, write 1
M2      ascending  read 1, write 0
M3      descending read 0, write 1
M4      descending read 1, write 0
M5      ascending  read 0
======= ========== ==========================

A March takes 10 cycles a word, 1,280 for the 128x64 macros and 2,560 for
the 256x64 macros (``BIST_CYCLES_2P`` and ``BIST_CYCLES_1P``). With nothing to
drain, a run takes 2,569 cycles from the accepted start to ``done``, the
single-port March plus 9 cycles for the request, the settling of the clock
gates and the last compare. ``BIST_CYCLES`` counts from the edge that accepts
the start, so an idle run reads 2,569 when started by a packet and 2,570 when
started by the pin. The controller keeps its request for 4 cycles after
``done``, so a start held over the run is accepted 8 cycles after the end at
the earliest and ``bist_done`` keeps its multicycle. It becomes idle one edge
after its request falls, on the edge at which the ingress sees the request
low and leaves its hold, so the controller and the ingress take or ignore
every start together. The results of a run
(``fail_result``, the cycle counts and the finished flag behind
``STATUS.BIST_DONE``) change only when a run ends.

Each wrapper compares every read word with the expected background as it
leaves the wrapper's read-data register. Because the background is solid, an
AND reduction of the word checks a 1 background and an OR reduction checks a
0 background, which together make an exact 64-bit comparison. A mismatch sets
the macro's sticky fail bit, and the controller samples all fail bits four
cycles after the last read, once that read has passed the compare. Responses
are compacted only by this sticky OR over the reads of a run, which keeps
every mismatch, so the aliasing probability is zero. A signature register
(MISR) of degree ``n`` would alias with a probability of about ``2^-n``
(Output Response Analysis notes, section Signature Analysis), which is why
none is used. The faults that still escape are not aliasing cases:

* A fault in a wrapper's comparator or fail register that holds it at pass
  hides every memory fault of that macro, since a comparator is not
  self-testing (same notes, section Comparators). The BIST does not test its
  own logic.
* Coupling faults between two cells of one word that act only while the two
  cells hold different values are never sensitized, because every write is a
  solid background.
* The result locates the failing macro, not the word or bit.

Budgets
-------

The refresh limit counts from the close packet's acceptance at the port to
its factor bank marked complete. The report limit counts from the acceptance
of a UE's last column or of its UE end, whichever is later, since the report
is produced at the UE end, to its last report word taken at egress with
``out_ready`` high.

A close can find up to 127 words ahead of it: the 124 words that the FIFO
admits, the input register and the words in flight. Its refresh waits for
those words to be dispatched, then for the lanes to drain and copy, then for
the factorization. With vectors alone the bench reads 2,121 cycles, 1,143 of
them for the words ahead, so the drain, copy and factorization take about
980 cycles and leave 1,420 for the words ahead, 11.2 cycles a word.

A vector takes 9 cycles. A UE start below 4 PRBs, the smallest SRS
bandwidth, is rejected, so the shortest UE takes 18 words. The whitening
starts a column every 9 cycles, but the first column of a subband, or of a
UE, starts no sooner than 36 cycles after the last column before it, because
the factors of the new subband load in the shadow of that column and its
Gram must first be handed to the scoring unit. A 4-PRB UE across a subband
edge therefore takes 14 x 9 + 2 x 36 = 198 cycles, 11 cycles a word, and is
the worst legal traffic ahead of a close. The scoring unit takes about 60
cycles a job and such a UE needs three jobs, two subbands and the wideband,
so it keeps pace. It holds two jobs waiting behind the one it scores, of
which one subband job, so that a subband's hand-off never waits behind the
previous UE's end job. A UE start that closes an open UE is one whitening
command, and a UE start takes 3 cycles before the next command.

================================================ ============ ================================================
Case                                             Cycles       Derivation
================================================ ============ ================================================
Vectors ahead of the close                       1,143        127 words of 9 cycles
4-PRB UEs across a subband edge ahead of it      1,386        7 UEs of 18 words at 198 cycles
Drain, copy and factorization                    about 980    measured, vectors alone
Refresh, worst legal case                        about 2,366  measured 2,364 (bench run ``edgeue``)
================================================ ============ ================================================

The report limit is worst for a UE whose last column is accepted behind a
full FIFO of such UEs: about 1,400 cycles for the words ahead and about 200
for its own scoring and report. The measured figures are in the README and
come from the bench runs ``workload``, ``shortue``, ``edgeue`` and
``uestarts``.

Cell budget
-----------

The first synthesis (flow run place-1, ASAP7 slow corner, hierarchy kept for
the count) is far above the planned 50,000 cells. The estimate is corrected
here from that count. The function is not cut to meet it.

==================================== ============ ===============
Unit                                 Planned      Synthesized
==================================== ============ ===============
Ingress and registers                3,000        6,582
Lanes (4)                            14,000       26,808
Factorizer                           8,000        30,118
Whitening and Gram                   14,000       90,799
Scoring                              4,000        38,573
Report formatter                     1,500        15,911
BIST controller and wrappers         2,500        5,055
Total                                47,000       213,846
==================================== ============ ===============

The plan counted about 22 real multipliers of 12 bits for the whitening and
Gram. The widths that the width study selects (16-bit factors and whitened
values, 24-bit Grams, exact accumulation) need about 30 multipliers of 16 to
18 bits there, and the scoring's rank-2 products and Gram averaging work on
24- to 32-bit operands. The report formatter holds the 32-word egress queue
and a 10-word result buffer in flip-flops. ``LANES`` stays at 4, its floor,
because the count is above 50,000 at 4 lanes already.

Pipelining the paths that missed the clock after placement (commit fcc5c1a)
added 4,700 flops and brought the count to 215,617 cells: lanes 30,075,
factorizer 41,372, whitening and Gram 77,994, scoring 39,889 and report
formatter 14,702, the rest unchanged. At that size detailed routing ran out
of the machine's 47 GB (run route-1), and finished only with 56 GB of swap
space added (run route-3).

The datapaths were then made smaller without changing any result. The Gram
builds its products as Booth rows into one carry-save tree for each sum and
shares five adders among its 16 accumulators. The scoring unit normalizes
Gram entries on its rank-2 multiplier in idle cycles and keeps two product
units instead of three. The factorizer's three Newton cores share one
multiplier, and the scaler's multiply has two pieces instead of eight. The
report formatter stores narrower tokens and queue entries and reads the queue
through a one-hot pointer. The count fell to 174,015 cells (runs/cell_count.md):
factorizer 33,245, whitening and Gram 61,027, scoring 27,552 and report
formatter 10,363. The scoring unit cannot take more cycles a job, because
short UEs then queue behind it and the refresh passes 2,400 cycles, and the
Gram is busy in 8 of the 9 cycles of a port-3 column. Going further needs
narrower operands or a lower column rate, which the width study and the
throughput target rule out.

The RTL was frozen at that count (commit 8c9aeda). Its flat synthesis gives
169,211 cells (run place-5), so the planned size is corrected to about
170,000 cells, and the specification's cell ceiling is twice that, 340,000.
The tree, repair and hold buffers come on top of the synthesized count.
Since run place-6 the synthesis keeps every flop under its RTL name, so that
equal registers are no longer merged: 171,579 cells with 25,551 flops
(against 24,864), still about the corrected 170,000.

Clock, reset and modes
----------------------

``clk`` is the only clock. Functional, capture and BIST modes run it at
1.017 ns (983.04 MHz). Scan shift runs it at 10 ns. Setup uncertainty is
30 ps and hold uncertainty 8 ps. Derates are 5% early and late on cells and
nets, and 10% on the macros, whose Liberty is typical only. Setup is checked
at SS 0.63 V 100 C and hold also at FF.

========== ======================== ========= ===============================================
Mode       Constraints              Period    Held by case analysis
========== ======================== ========= ===============================================
func       ``constraints/func.sdc``     1.017 ns  ``test_mode`` 0, ``scan_en`` 0
shift      ``constraints/shift.sdc``    10 ns     none (``scan_en``, ``test_mode`` timed, 4 ns)
capture    ``constraints/capture.sdc``  1.017 ns  ``test_mode`` 1, ``scan_en`` 0
bist       ``constraints/bist.sdc``     1.017 ns  ``test_mode`` 0, ``scan_en`` 0
========== ======================== ========= ===============================================

Port budgets count from the mean clock arrival at the registers. Ingress ports
get 380 ps of outside delay in both directions, because the estimator abuts
the block. Egress ports get 510 ps, because the scheduler is across the die.
Scan and BIST pins get 4 ns, 40% of the shift period.

``bist_start`` passes a two-flop synchronizer and is bounded by
``set_max_delay`` in the 1.017 ns modes. ``bist_done``, ``bist_fail`` and
``scan_out`` keep a 4 ns output delay with a setup multicycle of 5 and a hold
multicycle of 4, because they change at most once a BIST run or only during
capture, and the interface document states how long they are stable. The
testbench asserts the BIST stability rule. ``scan_in`` reaches only scan-flop
inputs that ``scan_en`` deselects outside shift.

Reset
^^^^^

``rst_n`` is registered at the south edge and fanned out through a pipelined
reset tree, one register a unit. Each root-level clock gate is enabled by its
unit's busy signal, by reset or by an active BIST run, registered one cycle
ahead, so every unit is clocked while reset is applied. The minimum reset
length of 8 cycles covers the port register, the tree, the enable register,
the gate's latch and one clocked edge in every unit, with margin. After reset
the lanes clear the live banks.

Clock gating
^^^^^^^^^^^^

Each lane, the factorizer, the whitening and scoring, and the BIST controller
have their own root-level clock gate (``tps_clock_gate``, an ICG cell). The
closed banks are clocked from a gate enabled by the lanes' copy or the
factorizer, and the factor banks from one enabled by the factorizer or the
whitening. The ingress, report formatter, reset tree and port registers use a
gate whose enable is tied high, so that every branch from the root passes
exactly one gate cell and gated and free branches have the same depth. The
test enable of every gate is ``test_mode``. The tree is balanced to 80 ps of
skew, and registers on port paths are held within 40 ps of the mean arrival.

The tree builder builds the tree behind each gate on its own. The SRAM clock
pins are taken off before it runs and each gets its own buffer afterwards,
fed from the net ahead of the nearest leaf buffer of its gate's tree, so a
macro is clocked at the level of its unit's registers. Gates whose trees
arrive early get buffers ahead of their clock pin until every gate's mean
sink arrival is within 12 ps of the latest one.

Floorplan
---------

The core is sized from the first synthesis as (standard-cell area + macro
area) / 0.54, at 1.6:1 width to height, and the outline is fixed at RTL
freeze. Macros are turned (R0 or MY) so that their left-edge pins face the
logic that uses them, and are never rotated by 90 degrees. They sit flush
against the north and south core edges in data-flow order from west to east.

============== ========================================== ==========================================
Region         North edge                                 South edge
============== ========================================== ==========================================
West           Ingress FIFO (3)
Centre-west    Lanes 0 and 1, live and closed banks       Lanes 2 and 3, live and closed banks
Centre-east    Factor banks (2)                           Own-UE channel banks (2)
============== ========================================== ==========================================

Each lane's two banks face each other across a channel that holds the lane's
read-modify-write pipeline. The factorizer sits in the centre band between the
closed banks, and the whitening and scoring between the factor and own-UE
banks. The report formatter is at the east edge by the egress pins and the
ingress register at the west edge. Channels between facing macros are at
least 10 um wide, and channels between back-to-back macros carry a placement
blockage. Ingress pins are on the west edge, egress pins on the east edge,
and clock, reset, scan and BIST pins on the south edge.

Power uses M1 and M2 followpin rails, M5 and M6 straps, and M8 and M9 straps
over the whole core with the supply pins on M9. Each macro gets a grid from
its M4 supply pins. Signals route on M1 to M7. The static drop is analysed
with 5 mW for each two-port macro and 7 mW for each single-port macro,
against 3% of the supply.

Scan
----

Synthesis maps flops to ``DFFHQN``. After the floorplan each flop is swapped
for its scan twin ``SDFH``, and after global placement the flops are stitched
into 16 chains by placement, with lengths within 10% of each other. Because
``SDFH`` has only an inverting output, each chain inverts. Macros are outside
the chains.

Once the clock tree is built, each chain keeps its flops and its ports but is
stitched again so that the flops on one leaf clock net follow each other, the
leaf groups in the order of their mean position in the placed chain. A link
between two flops on one leaf net sees almost no skew, so only the links
between groups need hold repair. On the tree of run route-2 the hold repair
of the placement-ordered chains found 19,882 endpoints short of hold, most of
them scan inputs. Stitched again on that tree, with its scan-path hold buffers
taken out, the chains formed 2,563 leaf groups and left 443 scan inputs short
of hold at placement parasitics.

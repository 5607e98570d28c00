Interface
=========

The block has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Ingress and egress are valid/ready interfaces. A transfer takes
place on a rising edge of ``clk`` at which both valid and ready are high.
While ``in_ready`` is low the source may change or withdraw its word.

Ports
-----

``MACROS`` is ``2 * LANES + 7``, 15 at the planned 4 lanes.

=============== ===== ========== ======= ===================================================
Port            Dir   Width      Edge    Function
=============== ===== ========== ======= ===================================================
``clk``         in    1          south   Clock, 983.04 MHz (10 ns in scan shift)
``rst_n``       in    1          south   Synchronous reset, active low
``in_valid``    in    1          west    Ingress word valid
``in_data``     in    192        west    Ingress word
``in_ready``    out   1          west    Ingress ready, from a register
``out_valid``   out   1          east    Egress word valid, from a register
``out_data``    out   64         east    Egress word, from a register
``out_ready``   in    1          east    Egress ready
``scan_en``     in    1          south   Scan shift enable
``test_mode``   in    1          south   Test mode (clock gates held open)
``scan_in``     in    16         south   Scan chain inputs
``scan_out``    out   16         south   Scan chain outputs
``bist_start``  in    1          south   Memory BIST start, asynchronous to the tester
``bist_done``   out   1          south   Memory BIST finished
``bist_fail``   out   MACROS     south   Memory BIST result, one bit a macro
=============== ===== ========== ======= ===================================================

Every input except ``out_ready`` is registered before any logic, and every
output comes from a register. ``out_ready`` directly enables the
``out_valid`` and ``out_data`` registers, so that the egress handshake
completes in one cycle.

Ingress word
------------

Bits 175:0 carry eight complex values of 11 bits. Element ``n`` occupies bits
``22n+21:22n``, with the real part in the low 11 bits and the imaginary part in
the high 11 bits, both in two's complement. Bits 191:176 are the tag.

=========== ==============================================================
Tag bits    Meaning
=========== ==============================================================
15:14       Kind: 0 neighbor vector, 1 own-UE column, 2 configuration, 3 control
13:0        Fields of the kind, below. Bits not listed are reserved and ignored.
=========== ==============================================================

============== ============= =====================================================
Kind           Tag field     Meaning
============== ============= =====================================================
neighbor       8:0           PRB of the vector (0 to 272)
column         8:0           PRB of the column (0 to 272)
column         10:9          UE antenna port (0 to 3)
configuration  13            1 read, 0 write
configuration  7:0           Register address
control        13:11         Opcode: 0 window close, 1 UE start, 2 UE end, 3 BIST start
============== ============= =====================================================

A configuration write carries its data in ``in_data[31:0]``. A UE start
carries the UE identifier in ``in_data[15:0]``, the first PRB in
``in_data[24:16]`` and the PRB count in ``in_data[33:25]``. Data bits that a
kind does not use are ignored. Control opcodes 4 to 7 are ignored.

Packets
-------

Packets are executed in the order in which they were accepted. The ingress
FIFO holds 128 words, and ``in_ready`` falls before it can overflow.

Neighbor vector
    Updates the live covariance of subband ``PRB / 32`` with the forgetting
    shift that is in force when the vector is dispatched. A vector for a PRB
    above 272 is dropped and counted in ``PRB_DROP_COUNT``. The sustained rate
    is one vector every ``ceil(36 / LANES)`` cycles, 9 at 4 lanes.

Window close
    Copies the live covariance to the closed bank and starts a refresh, which
    factors all nine subbands into the factor bank that is not in use. That
    bank loses its complete flag when the refresh starts, before dispatch
    resumes after the copy. The
    diagonal load in force when the close is executed is used. A close that
    finds a refresh running is not executed: it sets ``OVERRUN`` and counts in
    ``OVERRUN_COUNT``, and traffic is not held. ``REFRESH_BUSY`` falls one
    cycle after the new bank is marked complete, and a close executed in that
    cycle is not executed. A refresh ends within 2,400 cycles of the
    acceptance of its close packet.

UE start
    Opens a UE with its identifier, first PRB and PRB count. It is rejected,
    counted in ``REJECT_COUNT`` and never opened if the count is below 4 or
    above 272, or if the range ends above PRB 272. A UE start while another UE
    is open closes the open UE as malformed first, and a rejected one then
    counts the reject. At its start the UE latches
    the newest complete factor bank, or identity factors if no refresh has
    completed since reset or since the last BIST run.

Own-UE column
    Columns of an open UE must arrive port-major within each subband that the
    range touches: for each such subband in ascending order, the columns of
    port 0 for the range's PRBs in that subband in ascending order, then
    ports 1, 2 and 3. A column that is not the next expected one marks the UE
    malformed, and its later columns are consumed until its UE end. A column
    above PRB 272 is counted in ``PRB_DROP_COUNT`` alone, whether or not a UE
    is open, and does not disturb the open UE. A column with no UE open is dropped and counted in
    ``ORPHAN_COUNT``.

UE end
    Closes the open UE. If every expected column has arrived, the full report
    is produced. Otherwise the UE is malformed and gets a header-only report.
    A UE end with no UE open is dropped and counted in ``ORPHAN_COUNT``.

Configuration write
    Takes effect for every packet behind it in the stream and for none ahead
    of it, whatever work is still in progress.

Configuration read
    Answered by one readback word on egress, in stream order with the
    reports. A read behind a UE end leaves after that UE's report. A read
    returns the value at its execution, after every packet ahead of it and
    none behind it. Refresh ends and egress drops count up to that cycle.

BIST start
    Starts a memory BIST run, as does a rising edge of ``bist_start``. See
    `Memory BIST`_.

Egress words
------------

Bits 63:62 of every egress word give its kind: 0 report header, 1 report
body, 2 readback.

A full report is a header followed by ten body words: subbands 0 to 8, then
the wideband word. A malformed or aborted UE gets the header alone.

=========== ==============================================================
Header bits Meaning
=========== ==============================================================
61          Malformed
60          Aborted by a BIST run
59          Identity factors were used (0 in a header-only report)
58          Some subband of the range had a floored pivot (0 in a header-only report)
56:48       First PRB
47:39       PRB count
15:0        UE identifier
=========== ==============================================================

=========== ==============================================================
Body bits   Meaning
=========== ==============================================================
61:58       Index: 0 to 8 subband, 9 wideband
57          Empty: the range does not touch the subband (fields below are 0)
56          Floored pivot in this subband's factors (wideband: in any subband of the range)
55          Identity factors
54          Rank minus one
53:49       TPMI
40:32       PRB count received (wideband: the UE's count)
31:0        Score, unsigned with 8 fractional bits, saturated
=========== ==============================================================

=========== ==============================================================
Readback    Meaning
=========== ==============================================================
55:48       Register address
31:0        Register value
=========== ==============================================================

Bits not listed are 0.

The score of a rank-1 TPMI is ``1 + w^H G w`` and that of a rank-2 TPMI is
``det(I + W^H G W)``, where ``G`` is the whitened Gram matrix averaged over
the PRBs received. The best score over both ranks is reported, with ties to
the lower rank and then the lower TPMI. The numeric formats are given in the
specification.

Egress queue
------------

Reports and readback words wait in an egress queue of 32 words, which
includes the word on ``out_data``. A report is offered whole once its last
word is known, and a readback word once it reaches the head of the stream
order. An offer that finds less free space than its length is dropped whole,
counted once in ``EGRESS_DROP_COUNT`` and sets ``EGRESS_DROP``. The ingress
never waits on ``out_ready``, so the vector rate and the refresh limit hold
whatever the scheduler does.

``out_valid`` and ``out_data`` change only on a clock edge at which
``out_valid`` is low or ``out_ready`` is high. A word is therefore never
withdrawn, duplicated or lost at the interface.

Registers
---------

Unlisted addresses read as 0 and ignore writes. Counters saturate at 65,535.
Counters and status bits are cleared only by reset.

====== =================== ====== ============ ===================================================
Addr   Name                Access Reset        Contents
====== =================== ====== ============ ===================================================
0x00   ``ID``              RO     0x54505301   Block identifier
0x01   ``LANES``           RO     LANES        Number of accumulation lanes
0x02   ``FORGET_SHIFT``    RW     4            [3:0] forgetting shift ``k``
0x03   ``DIAG_LOAD``       RW     512          [29:0] diagonal load, in covariance units
0x04   ``STATUS``          RO/W1C 0            See below
0x05   ``OVERRUN_COUNT``   RO     0            [15:0] closes not executed
0x06   ``EGRESS_DROP_COUNT`` RO   0            [15:0] reports and readbacks dropped
0x07   ``PRB_DROP_COUNT``  RO     0            [15:0] vectors and columns above PRB 272
0x08   ``ORPHAN_COUNT``    RO     0            [15:0] columns and UE ends with no UE open
0x09   ``REJECT_COUNT``    RO     0            [15:0] UE starts rejected
0x0A   ``BIST_FAIL``       RO     0            [MACROS-1:0] result of the last BIST run
0x0B   ``BIST_CYCLES``     RO     0            [15:0] last run, accepted start to done
0x0C   ``BIST_CYCLES_2P``  RO     0            [15:0] March length of the two-port macros
0x0D   ``BIST_CYCLES_1P``  RO     0            [15:0] March length of the single-port macros
0x0E   ``REFRESH_CYCLES``  RO     0            [15:0] last refresh, close accepted to bank complete
0x0F   ``REFRESH_COUNT``   RO     0            [15:0] refreshes completed
====== =================== ====== ============ ===================================================

====== ================= ============================================================
Bit    Name              Meaning
====== ================= ============================================================
0      ``OVERRUN``       A close was not executed (sticky, write 1 to clear)
1      ``EGRESS_DROP``   A report or readback was dropped (sticky, write 1 to clear)
2      ``PRB_DROP``      A word above PRB 272 was dropped (sticky, write 1 to clear)
3      ``ORPHAN``        A column or UE end found no UE open (sticky, write 1 to clear)
4      ``REJECT``        A UE start was rejected (sticky, write 1 to clear)
5      ``BIST_DONE``     A BIST run has finished since reset
6      ``BIST_FAIL``     Some macro failed the last BIST run
7      ``REFRESH_BUSY``  A refresh is running. It falls one cycle after the new bank is marked complete, so a read in that cycle sees bits 7 and 8 both set
8      ``FACTORS_VALID`` Some factor bank is complete
====== ================= ============================================================

The diagonal load is added to every diagonal covariance entry before a
subband is factored. The covariance unit is ``2^-9`` of a squared input LSB,
so the reset value of 512 equals a noise power of one squared LSB.

Reset
-----

``rst_n`` must be held low for at least 8 rising edges of ``clk``. It is
registered at the port, so ``in_ready`` and ``out_valid`` may stay high for up
to three rising edges after ``rst_n`` falls, and a word transferred at those
edges is lost with the rest of the block's contents. From then on, and until
the live covariance has been cleared after reset, ``in_ready`` and
``out_valid`` are low. The clearing takes ``9 * ceil(36 / LANES)`` cycles,
81 at 4 lanes. Counting the first rising edge with ``rst_n`` high as edge 0,
the first transfer can take place at edge ``9 * ceil(36 / LANES) + 11``, 92 at
4 lanes and 65 at 6. Reset clears every register, counter, status bit and queue,
closes any open UE without a report, and marks both factor banks incomplete.
Words that were in the block when reset was applied are lost.

Memory BIST
-----------

A run is started by a BIST start packet or by a rising edge of
``bist_start``, which passes a two-flop synchronizer. ``bist_start`` must be
high for at least 2 cycles of ``clk``, and low for at least 2 before its next
rise, so that the synchronizer sees every start. After a start packet is
accepted, ``in_ready`` falls two cycles later. The start packet itself is
consumed, and the one word accepted in the cycle after it is held in the input
register and executed after the run. After a rise of ``bist_start``,
``in_ready`` falls 4 cycles later, or 5 when the synchronizer's first stage
misses the edge, and the word accepted in the cycle before the fall is held in
the same way. A held start packet starts a run of its own once the run ends.
A rise of ``bist_start`` during a run belongs to that run and is ignored, up
to and including one that the block first samples at the edge after the one
at which ``bist_done`` rises. One first sampled at any later edge starts a
run, in which ``in_ready`` stays low and at whose end ``bist_done`` rises
again.

The run begins once the ingress FIFO is empty, the lanes are idle, no refresh
is running, whitening and scoring are empty, and every finished UE's report
has been offered to the egress queue. It does not wait for ``out_ready``. A UE
that is still open at that point is closed with an aborted header-only
report, which for a malformed UE has both bits 61 and 60 set. Every macro then
runs March C- at core speed, all at once. During the run the datapath is held
in reset. Afterwards it is as after reset, with the live covariance cleared
and both factor banks incomplete, while configuration registers, counters,
status and the egress queue with its words are kept. ``in_ready`` then rises
again.

A window close that is the word held in the input register is executed after
the run. ``REFRESH_CYCLES`` still counts its refresh from the close's
acceptance, so the figure then includes the run (about 3,600 cycles), and
the refresh limit of 2,400 cycles does not apply to such a close.

``bist_done`` is low from reset until the first run ends. It falls about 5
cycles after an accepted start packet or a rise of ``bist_start``, before the
drain, and rises when the run ends. It stays high for at least 8 cycles before
the next run starts. ``bist_fail`` changes only in the cycle in which
``bist_done`` rises and stays stable while ``bist_done`` is high. The tester
must wait at least five cycles after ``bist_done`` rises before it samples
``bist_fail``, and must not sample ``bist_done`` more often than every five
cycles. Bit ``i`` of ``bist_fail`` and of ``BIST_FAIL`` belongs to macro
``i``.

``bist_fail``, ``BIST_FAIL``, ``BIST_CYCLES``, ``BIST_CYCLES_2P`` and
``BIST_CYCLES_1P`` keep the last run's results until the next run ends, so
reads queued ahead of a start packet still find them, and ``BIST_DONE`` in
``STATUS`` stays set once a run has ended. ``BIST_CYCLES`` counts from the
edge at which the controller accepts the start, 3 cycles after a start packet
is taken or ``bist_start`` is seen high. An idle run reads 2,569 when started
by a packet and 2,570 when started by the pin.

======== ============================================ ==================
Bits     Macros                                       Kind
======== ============================================ ==================
0 to 2   Ingress FIFO 0 to 2                          two-port 128x64
3 to 6   Live covariance banks of lanes 0 to 3        two-port 128x64
7 to 10  Closed covariance banks of lanes 0 to 3      two-port 128x64
11, 12   Factor banks 0 and 1                         single-port 256x64
13, 14   Own-UE channel banks 0 and 1                 single-port 256x64
======== ============================================ ==================

The bit positions above are for 4 lanes. With ``LANES`` lanes the live banks
take bits 3 to ``2 + LANES`` and the other groups follow in the same order.

Scan
----

``scan_en`` and ``test_mode`` are held low in functional use. In scan shift,
``scan_en`` and ``test_mode`` are high and the 16 chains shift from
``scan_in`` to ``scan_out`` at up to 100 MHz. Each chain inverts its data,
because the scan flops have only an inverting output. ``scan_out`` changes
only while ``scan_en`` is high or in a capture cycle.

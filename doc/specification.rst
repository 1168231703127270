.. =============================================================================
.. specification.rst : function, log format, floorplan and clocking
.. =============================================================================

=====================================
Pandanus-RPI replay input injector
=====================================

1 Function
==========

Pandanus-RPI replays a recorded emulation run into one emulator board
connector. It reads a cycle-indexed log from the log memory over AXI4, seeks
to the checkpoint at or before a restore cycle R, rebuilds each 512-bit
primary-input vector from its delta record, and delivers one vector for every
design cycle from R on. Host transactions and interrupt-line states are
delivered with the vector of their own design cycle. The outputs that the
emulator returns are checked with CRC-32C over windows of 1,024 design cycles
against checksums held in the log.

The block is one level, ``pandanus_rpi``, laid out flat, and the chip
carries four instances of it. Ports and registers are given in *Pandanus-RPI
ports and registers*. This document gives the log format, the data flow, the
rules that the ports and registers follow, and the floorplan and clocking.

1.1 Clocks
----------

Every clock is asynchronous to every other. The clocks are listed below.

============  ==========  =========  ==============================================
Clock         Period      Mode       Source
============  ==========  =========  ==============================================
clk_core      0.9375 ns   func       memory PLL, one eighth of 8,533 MT/s
clk_emu       2.0 ns      func       emulator link
pclk          10.0 ns     func       host CPU subsystem
scan_clk      10.0 ns     shift      tester
============  ==========  =========  ==============================================

1.2 Sizes
---------

The main sizes are listed below.

==============================  ===========================================
Item                            Size
==============================  ===========================================
Vector                          512 bits, 16 words of 32 bits
Log record                      64 bytes, one AXI beat
Design cycle stamp              48 bits
Delta expander lanes (LANES)    16 (parameter, 8 to 16)
Vector ring                     512 slots, 8 banks of 256 x 128
Host event queue                128 entries, one bank of 256 x 128
Checkpoint index                256 entries, one bank of 256 x 128
Logged checksums                256 windows, one bank of 256 x 64
Injection crossing              64 beats of 256 bits, 4 macros of 64 x 64
Sideband crossing               8 entries of 137 bits, registers
Return crossing                 64 beats of 256 bits, 4 macros of 64 x 64
Outstanding read bursts         16 bursts of 16 beats
Release fill level              64 slots
Checksum window                 1,024 design cycles (2,048 return beats)
==============================  ===========================================


2 Log format
============

2.1 Records
-----------

The log is a sequence of 64-byte records in ascending memory order. A record
is one AXI beat. Bit k of a record is bit k of ``axi_rdata``, so byte n of the
record is bits 8n+7 to 8n. Every record except a checkpoint payload begins
with the header below.

===========  =======  ====================================================
Bits         Field    Meaning
===========  =======  ====================================================
7:0          type     record type
55:8         stamp    design cycle the record applies to
95:56        (type)   depends on the type
511:96       (type)   depends on the type
===========  =======  ====================================================

The record types are listed below. Any other type value is a log error.

======  ===============  ==================================================================
Type    Name             Fields beyond the stamp
======  ===============  ==================================================================
0x00    PAD              none; the record is skipped, its stamp is not read
0x01    CHECKPOINT       79:72 line level, 87:80 previous sample, 95:88 latch;
                         the next record is the full vector (bits 511:0), with no header.
                         The line fields and the vector hold the state entering the
                         stamp's cycle, and every other record of that stamp follows
                         the CHECKPOINT in the log
0x02    DELTA            71:56 word mask; 96+32k+31:96+32k packed word k, k = 0 to 12
0x03    DELTA_CONT       packed words 13 to 15 of the preceding DELTA at 96+32j, j = 0 to 2
0x04    HOST             79:72 line values, 87:80 line change mask, 95:88 acknowledge
                         mask, 96 transaction valid, 255:128 transaction payload
0x05    CHECKSUM         87:56 CRC-32C of the window that starts at the stamp
0x0F    END              none; the stamp is the first design cycle after the log
======  ===============  ==================================================================

Unused bits are written as 0 and are not read.

2.2 Order rules
---------------

Stamps never decrease in log order. PAD records may stand anywhere except
between a CHECKPOINT and its payload and between a DELTA and its DELTA_CONT.
Each of the following is a log error (section 7):

- a stamp below the stamp of the record before it;
- two DELTA records, or two HOST records, with one stamp;
- a DELTA whose mask has more than 13 bits set that is not followed directly
  by a DELTA_CONT of the same stamp, or a DELTA_CONT anywhere else;
- a CHECKSUM whose stamp is not a multiple of 1,024;
- a record other than PAD after END in the 1 KB block that holds END;
- a first record at a seek offset that is not a CHECKPOINT.

A log is therefore followed by PAD records up to the end of the 1 KB block
that holds END. The blocks after it are not parsed, even where the reader
has fetched them (section 2.5).

Records stamped at the END stamp and placed before END are legal and have
no effect. None of them is released or checked, and none reaches the next
replay.

All host events of one design cycle are in one HOST record, so one cycle
carries at most one host transaction.

2.3 Delta records
-----------------

A DELTA record changes the words of the running vector whose mask bit is set.
The packed words are in ascending word order. Word i of the vector takes packed
word p, where p is the number of mask bits set below bit i. Packed words 0 to
12 are in the DELTA record and 13 to 15 in its DELTA_CONT. A DELTA that
needs a DELTA_CONT is applied only together with it, never in part. A DELTA
with an empty mask is legal and changes nothing.

2.4 Checkpoint index
--------------------

The index is a table of INDEX_COUNT entries (1 to 256) at INDEX_BASE. Each
entry is 16 bytes, four to a 64-byte beat, with the cycle in bits 47:0 and the
byte offset of a CHECKPOINT record from LOG_BASE in bits 87:48. The offset is a
multiple of 64. Entries are in ascending cycle order. Bits 127:88 are not read.

2.5 Memory access
-----------------

Reads use ARID 0, ARSIZE 6 (64 bytes), ARBURST INCR, ARLOCK 0, ARCACHE 0b0011,
ARPROT 0b000 and ARQOS 0. A burst has 16 beats and starts on a 1 KB boundary,
except the first burst of a stream, which runs from its start to the next
1 KB boundary. No burst crosses a 4 KB boundary. At most 16 bursts are
outstanding.

The reader fetches beyond the records that it needs. The index stream is
read to the 1 KB boundary after its last entry. Requests on the log stream
stop only once END is parsed, so the log can be read up to 16 KB past the
end of the 1 KB block that holds END. An error response (SLVERR or DECERR)
on any of these beats, as on every beat that is not drained (section 5), is
an AXI error (section 7), so the memory must answer OKAY over that whole
reach. The burst of an error response is still taken to RLAST.


3 Replay
========

3.1 Arm and seek
----------------

The host writes RESTORE, LOG_BASE, INDEX_BASE, INDEX_COUNT and IRQ_MODE, then
writes CONTROL.ARM. These registers are copied into clk_core at the arm and
are held there until the replay ends. The block then:

1. reads the index (INDEX_COUNT entries) into the index bank;
2. finds the last entry whose cycle is at most R by binary search. An R below
   the first entry's cycle, or an INDEX_COUNT of 0 or above 256, is a seek
   error;
3. reads the log from LOG_BASE plus that entry's offset. The first record must
   be a CHECKPOINT, whose payload becomes the running vector and whose line
   fields become the line state;
4. applies every record stamped below R without releasing it. Deltas update
   the running vector, and HOST line values and acknowledges update the line
   state by the rules of section 4. Host transactions stamped below R are
   dropped;
5. writes slot R with the running vector and the line state after all records
   stamped at most R, whether or not a record is stamped R.

An R at or above the END stamp is legal. No slot is written and no vector
is released, the replay ends with STATUS.DONE once END is parsed, and CYCLE
then reads R.

3.2 Frontier and vector ring
----------------------------

The log reader publishes a frontier F. Every record stamped below F has been
accepted by its unit (expander, host queue or checksum bank). F is the stamp of
the newest record that the reader has parsed, whether it was accepted or is
waiting for room. Records stamped F may still follow, but none below it. An
END record sets F to its stamp, which closes the log.

The delta expander keeps a write pointer W (48 bits). It writes slot W, a
repeat of the running vector where no DELTA is stamped W, when all of the
following hold:

- every DELTA stamped W has been applied: W is below F, and the expander's
  input queue is empty or its head is stamped above W;
- the ring has room, that is W < C + 512, where C is the release cycle;
- W is below the END stamp.

Slot s of the ring holds the vector of design cycle C with s = C mod 512. Slot s
lies in group s mod 2 at row (s div 2) mod 256. Group 0 is banks 0 to 3 and
group 1 banks 4 to 7. Bank 4g+q holds bits 128q+127 to 128q of the vector.

Reads take one group every second clk_core cycle. A write may take either
group in any cycle. When a write and a read want one group in one cycle, the
read wins and the write waits one cycle.

3.3 Host queue and cycle match
------------------------------

Every HOST record stamped at or after R becomes one queue entry in the host
bank, two rows per entry. Entry e uses row 2e for the stamp and row 2e+1 for the
payload. The stamp row holds the stamp in bits 47:0, line values in 55:48,
change mask in 63:56, acknowledge mask in 71:64 and transaction valid in bit
72. The queue holds 128 entries. When it is full the reader stops taking
records, and F stays at the waiting record's stamp, so the expander can still
write every slot below it and the release drains the queue.

The cycle-match loop has two clk_core cycles. In the first, the stamp row of
the head entry is read and its stamp is compared with C into the release
register. In the second, the release register selects the next read address.
The payload row is read in the cycle between. When the head stamp equals C the
entry goes out with the vector of C and the head advances. A head stamp below
C is a log error.

The loop's reads and the queue's writes share the one port of the host bank.
A read wins over a write, but once the head matches, the loop stops reading
until the release has taken the entry, so writes always find free cycles and
the queue cannot lock itself. A compare result stands only for the C that it
was made with, and is dropped when C advances or the head entry leaves.

3.4 Release
-----------

Release of slot C needs W > C and room in the injection crossing for one
vector (two beats and one sideband entry). It starts once W is at least R + 64
or the END stamp has been reached, and from then on runs at up to one vector
every two clk_core cycles. Each released vector carries the line outputs of its
cycle (section 4) and the host transaction of its cycle, if any. The release
ends when C reaches the END stamp, every vector has left the injection port
and the returns of every delivered vector have been taken by the divergence
check. STATUS.DONE is then set, and the block is idle. Waiting for the returns
lets the last whole window be checked, and keeps a late return of one replay
out of the checksums of the next.

3.5 Injection and return
------------------------

A vector goes out as two 256-bit beats on clk_emu: beat 0 holds vector bits
255:0 and beat 1 bits 511:256, with ``inj_last`` high. ``inj_irq_n`` holds the
vector's line outputs on both beats. ``inj_sb_valid`` and ``inj_sb_data`` are
the host transaction and are valid on beat 0 only. ``inj_sb_valid`` is 0 on
beat 1, and ``inj_sb_data`` is 0 on every beat on which ``inj_sb_valid`` is 0.

The emulator returns two 256-bit beats per design cycle, in design-cycle order,
with ``ret_last`` on the second. The return port stores them in the return
crossing, and the divergence check reads one beat per clk_core cycle.

A beat transfers on a rising clk_emu edge with valid and ready both high. The
injection port never idles while the emulator is ready and a vector is in the
crossing, so the port carries 250 M design cycles/s.

3.6 Divergence check
--------------------

Window w covers design cycles 1024w to 1024w+1023. Its CRC-32C (reflected
polynomial 0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) runs over
the returned bytes of the window, in order: for each cycle, beat 0 then beat 1,
and within a beat byte 0 (bits 7:0) first. A CHECKSUM record stamped 1024w sets
the logged value of window w in the checksum bank at row w mod 256, with a tag
of w. From releases 1.4 and 2.1 the record waits in the log reader, as a
record that waits for room, while that row still owes window w - 256, that
is until window w - 256 has been compared or lies below the window of R. F
stays at the record's stamp while it waits, so the release goes on up to
it, and the reader is never more than 256 windows ahead of the compare.
The first window checked is the first whole window at or after R. A
window with no CHECKSUM record is not checked. A window cut off by the END
stamp is not checked.

A mismatch latches the window number, the logged value and the computed value,
sets INT_STATUS.DIVERGENCE and is held until the next arm. Later mismatches of
the same replay are not latched. Returns for cycles below the first checked
window are counted but not checked.

3.7 Window counts
-----------------

From release 1.1 the block counts the checked windows of a replay, so that
the host can tell a replay in which no window was checked from a clean one and
see how far a divergence extends. CHECKED counts the windows whose logged
value was compared with the computed one, that is every window checked under
section 3.6. DIVERGED counts those of them whose values differed, including
the first, which is also latched. Neither count includes a window with no
CHECKSUM record, a window cut off by the END stamp or a window before the
first checked one.

Both counts are 16 bits wide and stop at 0xFFFF, which is reached after
67.1 M design cycles of checked windows. Both are cleared by the arm that
starts a replay, when it reaches clk_core, and by rst_core_n. They hold
their values from the end of a replay until the next arm, so CHECK_COUNT
gives the counts of the current or last replay.

The cases at the edges of a replay are decided as follows.

=============================================  ======================================
Case                                           Outcome
=============================================  ======================================
Compare in the cycle that DISARM reaches       counted, as the mismatch of that
clk_core                                       cycle is latched
Compare after that cycle, or after an abort    neither counted nor latched
by error or reset
Arm in the cycle after a compare               the arm clears the counts and the
                                               compare is lost; it cannot occur,
                                               since an arm is taken only when idle
rst_pclk_n alone during a copy                 the counts in clk_core are kept; the
                                               copy restarts after the reset and
                                               CHECK_COUNT reads 0 until it ends,
                                               after two cycles of pslverr
rst_core_n alone                               counts and copy cleared; accesses
                                               complete with pslverr during the reset
=============================================  ======================================


4 Interrupt lines
=================

The eight lines ``inj_irq_n[7:0]`` are active low and follow the rules for
the external interrupts of a microcontroller in the reference documents, with
one design cycle in place of one machine cycle (Interrupts Programming in 8051,
sections "Sampling the low level-triggered interrupt" and "Sampling the
edge-triggered interrupt"). IRQ_MODE bit i selects level (0, the reset value,
as for IT0 and IT1) or falling edge (1) for line i. The mode is copied at arm.

Each line has a level, a previous sample and a latch. For every design cycle
c, in this order:

1. a HOST record stamped c with change mask bit i sets the level of line i to
   its line value bit i;
2. the sample s is the level;
3. an acknowledge mask bit i clears the latch of line i;
4. a fall (previous sample 1, s 0) sets the latch;
5. the previous sample becomes s.

In level mode the line output for cycle c is s, and the latch is not used for
the output. In edge mode the output is the inverse of the latch, so the line
is low from the cycle of the fall until the cycle of the acknowledge. An
acknowledge and a fall in one cycle therefore leave the latch set.

The reference documents disagree on when the latch clears. The Unit I notes
(section "TCON Register") clear it at RETI. "External Interrupts handling in
8051", the AT89S51 notes on TCON and the MCS-51 chapter clear it when the
processor vectors to the routine. The log's acknowledge stands for the
vectoring, as in the majority, so a fall after the acknowledge latches again.

The rules run in the same form during seek, in release_control and in the
reference model, so a replay from any R gives the same line outputs for a
given cycle.


5 Disarm, abort and idle
========================

CONTROL.DISARM stops a replay. The block then:

1. stops the reader issuing requests and takes every outstanding burst to
   RLAST with ``axi_rready`` high, discarding the data. The responses of
   these drained beats are ignored, so an error response there is no AXI
   error;
2. stops the release at a vector boundary and lets the injection port deliver
   the vectors already in the injection crossing;
3. discards the returns of every vector delivered, counting them on clk_emu;
4. clears the staging queues and reports idle (STATUS.BUSY 0).

The count of returns owed is kept on clk_emu and is not cleared by
rst_core_n. The emulator returns in order, so the return port discards that
many returns before it stores any return of the next replay. The root clock
gates close only once the block is idle. An abort (section 7) runs the same
steps. An arm while STATUS.BUSY is 1 is refused and sets ERROR.ARM_REFUSED.


6 Resets
========

Each domain has an active-low reset port. A reset is taken into its own
domain by a synchronizer of three stages and is synchronous to its clock in
every register and root gate enable, both when asserted and when released.
Each domain's synchronized reset is also taken through two-stage
synchronizers into every other domain that acts on it: the clk_core and
clk_emu resets into each other and into pclk, and the pclk reset into
clk_core. No clk_emu logic acts on the pclk reset. In shift mode test_mode holds every
synchronized reset inactive.

Every reset must be held low for at least 60 ns with all clocks running. The
effect of a reset of each domain alone is listed below.

==============  ==================================================================
Reset           Effect of this reset alone
==============  ==================================================================
rst_core_n      Clears every clk_core register. Both crossings are emptied. The
                replay is aborted and ERROR.CORE_RESET is set. Returns of vectors
                already delivered are still discarded on clk_emu. APB accesses to
                CONTROL, CHECK_COUNT and CYCLE complete with pslverr and no effect.
rst_emu_n       Clears every clk_emu register. Both crossings are emptied. A
                running replay is aborted and ERROR.EMU_RESET is set.
rst_pclk_n      Clears the registers. A running replay goes on, since its
                configuration was copied into clk_core at the arm. For two
                pclk cycles after the reset ends, STATUS.CORE_IN_RESET reads 1.
                From release 1.1 the window counts in clk_core are kept.
                From releases 1.4 and 2.1 an error or divergence raised in
                clk_core during the reset, or not yet acknowledged when it
                starts, is kept in clk_core and sets its ERROR and
                INT_STATUS bits, with DIV_* for a divergence, no later than
                the eighth pclk edge after rst_pclk_n rises. From releases
                1.5 and 2.2 the same holds for an event whose bits were set
                in pclk on an edge after rst_pclk_n fell, before the reset
                took effect. It also holds for one set on the last pclk
                edge before the fall, unless the synchronizer takes the fall
                one edge late, since clk_core keeps the bits of each
                acknowledged event for 40 clk_core cycles after its
                acknowledge. Any event whose bits were set in pclk earlier
                is cleared by the reset.
==============  ==================================================================

From releases 1.4 and 2.1, rst_core_n or rst_emu_n alone sets no ERROR or
INT_STATUS bit other than its own ERROR bit, and that only while a replay
is busy, so an error of an earlier replay is never set again. When
rst_pclk_n overlaps rst_core_n or rst_emu_n, whether ERROR.CORE_RESET or
ERROR.EMU_RESET is set once the resets have ended is not defined.

No port accepts a transfer while the logic behind it is in reset or waits for
the other side of its crossing: ``axi_arvalid``, ``inj_valid`` and
``ret_ready`` are low, ``axi_rready`` is low, and ``apb_pready`` is low in
pclk reset and, from releases 1.4 and 2.1, in the first pclk cycle after it.
An APB access whose setup phase falls in the pclk reset then completes at
the fifth pclk edge after rst_pclk_n rises, with its read data and its
refusal taken in the cycle before, in which STATUS.CORE_IN_RESET is 1. The
exception is a vector that ``inj_valid`` presents when the
core reset reaches the clk_emu side, at most three clk_core and three
clk_emu periods after rst_core_n falls. It stays valid until the emulator
takes it, as described below. Outside reset ``axi_rready`` is low only while the
reader's input buffer is full, because a unit cannot take the next record,
and it is high while bursts are drained.

The ports of a domain accept no transfer from the edge of its clock listed
below, counting the first edge after the reset port falls as edge 1. The
synchronizer asserts on edge 3. ``apb_pready`` follows it directly, and the
other ports are registers that clear on the next edge. The reader's
registers are behind the replay root gate, which opens one edge later when
it was closed, so ``axi_rready`` can still be 1 at edge 5 of clk_core.

==========  ===============================  ==================
Reset       Ports held low                   Low from
==========  ===============================  ==================
rst_core_n  ``axi_arvalid``, ``axi_rready``  edge 6 of clk_core
rst_emu_n   ``inj_valid``, ``ret_ready``     edge 5 of clk_emu
rst_pclk_n  ``apb_pready``                   edge 4 of pclk
==========  ===============================  ==================

A vector never goes out in part. The clk_emu side starts a vector only when
both of its beats are in the injection crossing, and takes both into its own
registers, so a vector that ``inj_valid`` has presented is completed even
across rst_core_n. Its return is then discarded, like every return owed
when the core reset arrives.

The 60 ns minimum is set by the longest chain that a reset must complete
while it is held. The three-stage synchronizer of the reset's own domain
takes up to 3 periods of that clock to assert. The two-stage synchronizer in
each other domain then takes up to 3 periods of the receiving clock, and the
receiving side needs 2 more of its edges to hold its half of each crossing
and clear its pointer. The chains through the slowest receiving domain are
listed below.

==========  ============  ===========  ============  ===========  =========
Reset       Own domain    Receiver     Synchronizer  Clear        Total
==========  ============  ===========  ============  ===========  =========
rst_core_n  3 x 0.94 ns   pclk         3 x 10 ns     2 x 10 ns    52.8 ns
rst_emu_n   3 x 2.0 ns    pclk         3 x 10 ns     2 x 10 ns    56.0 ns
rst_pclk_n  3 x 10 ns     clk_core     3 x 0.94 ns   2 x 0.94 ns  34.7 ns
==========  ============  ===========  ============  ===========  =========

The longest chain is 56 ns, for rst_emu_n, and the 60 ns minimum leaves
4 ns above it.


7 Errors
========

Each condition below sets its bit in ERROR and INT_STATUS.ERROR. All but
ARM_REFUSED end the replay, and the block runs the drain of section 5.

================  ===============================================================
Bit               Condition
================  ===============================================================
LOG               a record breaks section 2.2, or a head stamp is below C
AXI               an error response on a read beat (section 2.5)
SEEK              R below the first index entry, or INDEX_COUNT outside 1 to 256
CORE_RESET        rst_core_n seen while a replay was busy
EMU_RESET         rst_emu_n seen while a replay was busy, or an ARM that reaches
                  clk_core while clk_emu is in reset, whose replay then ends at
                  once with no vector
ARM_REFUSED       ARM written while busy (the replay goes on)
================  ===============================================================


8 Test conventions
==================

The testbench's emulator returns, for each vector it receives, the two beats
of the vector XORed with the pattern 0x9E3779B9 repeated in every 32-bit
word, in the order received. The reference model computes the expected
checksums the same way.


9 Sizes and margins
===================

9.1 Log bandwidth
-----------------

The log reader must supply the records of 250 M design cycles/s, the rate of
the injection port. In the worst case a design cycle takes three records: a
DELTA and its DELTA_CONT when more than 13 words change, and one HOST record,
which holds every host event of the cycle. The budget at a memory round trip
of 256 ns, from the address handshake of a burst to its last beat, is listed
below. That round trip is the latency assumed in *Pandanus-RPI integration
notes*, section 2.1.

==============================================  ============================
Quantity                                        Value
==============================================  ============================
Beats at 250 M design cycles/s, worst case      750 M/s (48 GB/s)
Beats per clk_core cycle                        0.70
Beats in flight at a 256 ns round trip          192 (12 bursts)
Outstanding limit                               256 beats (16 bursts)
Reader supply at a 256 ns round trip            1.0 G beats/s
Design cycles supplied, worst-case log          333 M/s
Longest round trip at 750 M beats/s             341 ns
==============================================  ============================

The 16 outstanding bursts supply one third more than the worst case needs.
That margin covers the CHECKSUM record of each window (one beat in 1,024
design cycles, which the reader takes in two clk_core cycles from releases
1.4 and 2.1) and occasional PAD records. A log with a PAD record in most
design cycles is outside the budget.

9.2 Vector ring and fill level
------------------------------

The ring holds 512 design cycles, which is 2,048 ns of replay at 4 ns per
design cycle. A memory stall shorter than that does not stop the port when
the ring is full. Release starts at a fill of 64 slots, which is 256 ns of
replay and covers one read round trip, so a burst that arrives one round trip
late just after the start does not empty the ring.

After the start the ring fills, because the stages that write it are faster
than the port. The reader supplies at least 333 M design cycles/s. With 16
lanes the expander builds one vector per clk_core cycle, and a read takes a
group in every second cycle at most, so the expander writes at least 533 M
vectors/s. The ring therefore fills until the expander stops at W = C + 512.
The release can take one vector every two clk_core cycles (533 M/s), so it
refills the injection crossing faster than the port drains it.

Where every design cycle has a HOST record, the host queue lets the reader
run at most 128 design cycles ahead of C, since the reader stops taking
records while the queue is full. That is 512 ns of replay, still twice the round trip.

9.3 Injection and return crossings
----------------------------------

Every vector takes one of the 8 sideband entries as well as two of the 64
beats, so at most 8 vectors are in the injection crossing. The release writes
a vector only when ``inj_room`` shows room for two, because ``inj_room`` is
registered and one vector may have been written in the cycle before. The
writer therefore has up to 6 vectors in flight as it sees them. The loop from
the injection port freeing an entry to the port holding the vector written
into it is listed below, with worst-case times.

==================================================  ===============  =========
Step                                                Clock edges      Time
==================================================  ===============  =========
Read pointer through the two-stage synchronizer     3 clk_core       2.81 ns
``inj_room`` register                               1 clk_core       0.94 ns
Release waits for its two-cycle slot and writes     2 clk_core       1.88 ns
Write pointer through the two-stage synchronizer    3 clk_emu        6.00 ns
Macro read and port register                        2 clk_emu        4.00 ns
Total                                                                15.6 ns
==================================================  ===============  =========

The port takes one vector every 4 ns, so 3.9 vectors leave during the loop.
The 6 vectors in flight cover that with 2 entries to spare and carry up to
384 M design cycles/s around the loop, 1.5 times the port rate. The crossing
macros are 64 beats deep, and the sideband bounds their use to 16 beats.

The return crossing is written at up to 500 M beats/s and read by the
divergence check at one beat per clk_core cycle (1.0667 G beats/s). Its
pointer loop (3 clk_core edges for the write pointer, 1 for the read, 3
clk_emu edges for the read pointer and 2 for ``ret_ready`` and the write)
takes 13.8 ns, during which 7 beats arrive. The 64 beats leave ``ret_ready``
high while clk_core runs.


10 Floorplan
============

10.1 Outline
------------

The outline has a 2:1 aspect ratio (width twice the height) and is sized so
that the standard cells with scan and the macros fill 53% of the core at the
first placement. The macros are listed below.

================================  =====  =================  ============  ============
Use                               Count  Macro              Size (um)     Area (um2)
================================  =====  =================  ============  ============
Vector ring                       8      fakeram_256x128    16.72 x 84.0  11,235.8
Host queue, checkpoint index      2      fakeram_256x128    16.72 x 84.0  2,809.0
Logged checksums                  1      fakeram_256x64     16.72 x 42.0  702.2
Injection and return crossings    8      fakeregfile_64x64  8.36 x 28.0   1,872.6
Total                             19                                      16,619.7
================================  =====  =================  ============  ============

The core area is A = (cell area + scan growth + 16,620 um2) / 0.53, with a
width of sqrt(2A) and a height of sqrt(A/2), rounded up to whole rows
(0.27 um) and sites (0.054 um). The scan growth is the area that each flop
gains when it is replaced by its scan twin after the floorplan.

The outline is fixed at the figures of the synthesis at the RTL freeze,
listed below, so that a later change of the netlist does not move the die.
Core and die are settings of the floorplan, and the floorplan check holds
them to these figures and reports the starting utilization of the current
netlist in the fixed core.

==============================  =====================================
Figure                          Value at the RTL freeze
==============================  =====================================
Standard cells                  6,750.0 um2
Scan growth (11,733 flops)      855.3 um2
Macros                          16,619.7 um2
Core area A at 53%              45,707.5 um2
Core, rounded up                302.4 x 151.2 um (560 rows, 45,722.9 um2)
Margin                          2.16 um on every side
Die                             306.72 x 155.52 um (47,701.1 um2)
==============================  =====================================

The macro band and the crossing strip need a core of at least 288 x 144 um
(41,470 um2), which holds at 53% only with 41,470 x 0.53 - 16,620 = 5,360 um2
of standard cells or more. If the first synthesis gives less, the macro
arrangement is redesigned, and the outline is not enlarged, because the
utilization is a limit of the specification.

10.2 Placement
--------------

The data flows from north to south. The ten 84 um banks and the checksum bank
form a band across the middle of the core. Every macro pin is on M4 along the
left edge, so the macros stand in facing pairs (FN, then N) with a channel of
about 15 um between the pin edges of each pair. From west to east the band
holds the index and host banks, the four vector-bank pairs and the checksum
bank.

The log reader, seek and expander are placed in the north band below the AXI
pins, and write data runs down the channels to the macro inputs. Read data
runs down to the release logic in the south band, which also holds
divergence_check, the eight crossing macros in a strip of facing pairs, and
the emulator-side registers along the south pins. The APB pins are on the
west edge, and the placer puts the APB logic in the west half of the south
band (x from about 60 to 185 um).

Macros are placed N or FN and are never rotated. Every macro has a keep-out
of at least 2 um, and soft blockages keep the channel mouths open.

10.3 Pins
---------

Each interface is placed on the edge that faces its partner on the chip, with
its clock and reset. The edges are listed below.

=====  ====================================================================
Edge   Ports
=====  ====================================================================
North  ``axi_*``, clk_core, rst_core_n
South  ``inj_*``, ``ret_*``, clk_emu, rst_emu_n
West   ``apb_*``, irq, pclk, rst_pclk_n
East   scan_clk, test_mode, scan_en, scan_in, scan_out
=====  ====================================================================


11 Clocking
===========

11.1 Clock structure
--------------------

Each functional clock passes a clock mux, then the root clock gates of its
units, then its tree. The mux (an AO22 and an inverter) selects scan_clk when
test_mode is 1, so every register shifts on one clock. The root gates are
ICGx8DC cells and take scan_en on their SE pin.

A root gate is open while its domain is in reset and for two edges after
release, so that synchronous reset reaches every gated register. It is also
open from before an arm until the block is idle (section 5), and the logic
that discards the returns owed stays clocked until their count is zero.
When no replay is armed the gates close, which holds idle standard-cell power
within 15% of full load. apb_registers, the arm and clear receivers, the
synchronizers and the pointer halves of the crossings are on ungated
branches.

11.2 Insertion delay
--------------------

The clk_core insertion delay must be at most 350 ps at the slow corner,
root gates included, to match the trees of the neighbouring blocks. Flop
skew must be at most 80 ps in each domain, apart from the scheduled offsets.
With LVT clock cells the estimate is over the limit, as listed below.

=================================  ==================
Stage                              LVT estimate
=================================  ==================
Clock mux (AO22)                   56 ps
Root gate (ICGx8DC)                37 to 50 ps
Tree                               about 300 ps
Total                              393 to 406 ps
With the late derate               up to 427 ps
=================================  ==================

The mux, the root gates and the tree buffers are therefore SLVT cells, the
tree is routed with M5 wire settings, and the mux and root gates are placed
at the top centre of the macro band, next to the 19 macro clock pins. The
estimate is then about 335 ps, 15 ps under the limit.

11.3 Scheduled macro clock offset
---------------------------------

The 19 clk_core macro clock pins and the 8 clk_emu clock pins of the
crossing macros are clocked early by a scheduled offset, about 50 ps at the
slow corner to start. The read paths from the macros, the first stage of the
cycle-match loop among them, gain that time at the slow corner.

The offset is built as skew on the register tree, and the cells of that tree
run faster at the fast corner, so an offset of 50 ps at SS is smaller at FF.
In this tree it comes out at about two thirds of the slow value (28 to 36 ps
on the first layout), not the half that a single cell would suggest, so the
intended offset is 50 ps at SS and 33 ps at FF. A single figure cannot be met
within 15 ps at both corners. The offset table therefore lists the paths, the
intended arrival and the achieved arrival for each corner, each met within
15 ps. The hold buffers for the
50 ps input hold of the macros are sized from the fast-corner offset, about
one or two HB1xp67 a pin and near 4% of cell area, within the 10% limit of
the specification.


12 Power grid
=============

The grid has M1 and M2 followpins, M5 and M6 straps that cross the M4 supply
pins of the macros, and M8 and M9 straps, which are the supply pins of the
block. Signal routing stays on M1 to M7. The M9 straps line up with the bump
columns of the chip, 50 um apart for each rail, and each bump is fed as
points along the straps under its 16 um pad rather than as one point.

The static IR drop limit of 2.5% per rail is shared between the block and the
chip grid, since their drops add. The block keeps its own drop near 1.5% and
leaves 1.0% to the chip. The macro power estimates are listed below.

=================  =====  ==========  ========
Macro              Count  Each        Total
=================  =====  ==========  ========
fakeram_256x128    10     4.0 mW      40.0 mW
fakeram_256x64     1      2.0 mW      2.0 mW
fakeregfile_64x64  8      1.5 mW      12.0 mW
Total              19                 54.0 mW
=================  =====  ==========  ========

Over a 300 x 150 um core the macros alone draw about 1.2 W/mm2. A
vector-bank pair draws 8 mW over 84 um of one 50 um bump column, about
1.9 W/mm2, which is why each bump is fed along the full width of its pad.
The macros have one typical Liberty view, so these figures are estimates.


13 Spare cells
==============

From release 1.2 the base layers hold spare cells, so that a fix found after
the base masks are made can be wired in metal alone. Release 1.2 is release
1.1 with the spares added to its routed layout. Its function is that of
release 1.1, and every target of this specification holds on it with the
same limits.

13.1 Reach
----------

A fix joins a spare to a path by a wire out to the spare and a wire back. A
fix may cost one path a tenth of the clk_core period, 93.75 ps at the slow
corner, for one spare gate with its wires. The cost was computed on a
register path of x1 gates at fanout two, with the signal wire settings of
the layout (32.3 ohm and 0.173 fF per um), the slow Liberty and the late
derate. It is listed below for a spare at a Manhattan distance d from the
path.

==========  ======================  ======================  ======================
d (um)      NAND2x1 spare           INVx1 pair              BUFx2 spare
==========  ======================  ======================  ======================
0           15.9 ps                 16.9 ps                 18.6 ps
10          41.7 ps                 39.2 ps                 36.6 ps
20          67.4 ps                 67.6 ps                 54.6 ps
25          80.3 ps                 82.1 ps                 66.2 ps
30          93.2 ps                 96.2 ps                 77.0 ps
==========  ======================  ======================  ======================

The budget is used up at 29 um by the inverter pair. The reach is set at
25 um, which leaves about 11 ps for detours and vias. The budget is for one
spare gate in series: two or three gates in series at 13 ps each reach
about 24 or 18 um within it. In release 1.1, 21,699 of the 21,855 clk_core
flops (99.3%) end paths with at least 93.75 ps of setup slack at the slow
corner, so a fix at full reach fits on them. The other 156, mostly in the
delta expander and the log reader (worst 32 ps), need a spare within a few
micrometres or a path with room elsewhere.

Every standard cell must lie within 25 um (Manhattan, centre to centre) of
the centre of a spare cluster.

13.2 Placement and amount
-------------------------

Clusters stand on a square grid of 20 um pitch whose points lie half a pitch
in from the corner of the core. On open rows no point is farther than 20 um
from a grid point. A grid point over a macro or its 2.5 um halo, or with no
standard cell within 20 um, is dropped, and a cluster is added wherever a
standard cell is then still farther than 20 um from every point, which
happens along the macros. Legalization moves
a cluster's cells by up to 5 um, so the reach of 25 um is kept.

Each cluster holds enough for a fix of about ten gates and two flops, listed
below, with two tie cells. The mix follows the design's netlist, in which
inverters, scan flops and two-level AND-OR gates are the most common cells,
and the likely fixes: an enable or status bit, a mask, a compare bit and a
state decode. Every cell is of the L flavour.

==========  ======================  =====  ==========
Kind        Cell                    Count  Width (um)
==========  ======================  =====  ==========
nand2       NAND2x1_ASAP7_75t_L     2      0.324
nor2        NOR2x1_ASAP7_75t_L      2      0.324
inv         INVx1_ASAP7_75t_L       2      0.162
aoi21       AOI21x1_ASAP7_75t_L     1      0.432
oai21       OAI21x1_ASAP7_75t_L     1      0.432
xor2        XOR2x1_ASAP7_75t_L      1      0.648
buf         BUFx2_ASAP7_75t_L       1      0.270
flop        SDFHx1_ASAP7_75t_L      2      1.350
tiehi       TIEHIx1_ASAP7_75t_L     1      0.162
tielo       TIELOx1_ASAP7_75t_L     1      0.162
==========  ======================  =====  ==========

A cluster is 6.43 um of row, 1.735 um2. On the release 1.1 layout the grid
gives 51 clusters and the macro edges 38 more, 89 in all, with 1,246 cells
and 154.4 um2, which is 1.8% of the 8,743 um2 of standard cells. About 14,700
um2 of the core was fill in release 1.1, so the clusters fit in free rows
without moving a start cell.

13.3 Ties, clock and scan
-------------------------

Every spare input is tied to the high or the low tie cell of its own
cluster, and every output is left open, so that no spare switches. Each gate
is tied in its state of least leakage in the typical Liberty, listed below.
A cluster then leaks about 11.4 nW at TT, about 1.0 uW for all 89 clusters.

==========  ==========================  ================
Kind        Inputs                      Leakage at TT
==========  ==========================  ================
nand2       low                         378 pW
nor2        high                        287 pW
inv         high                        486 pW
aoi21       high                        449 pW
oai21       low                         551 pW
xor2        high                        1,970 pW
buf         low                         1,319 pW
flop        D, SI and SE low            2,385 pW
==========  ==========================  ================

The flop's least state has SE high. Its D, SI and SE are all tied low instead,
at 12 pW more, so that a fix moves only D.

The spare flops are clocked, on clock leaf nets that drive flops alone, so
that their load and clock power are signed off with release 1.2 and a fix
that uses a flop needs no change of the clock tree. A flop with its clock
tied would be an unclocked register that the constraints would have to
explain, and a fix would have to route the clock onto a leaf whose skew was
never judged with it. The first flop of a cluster takes the leaf of the
nearest flops, and so their clock and clock gate. Where a flop of another
clock lies within 10 um of the cluster, as in the south band and around the
APB logic, the second flop takes that clock's leaf, and otherwise it joins
the first. The router lays a leaf that gains pins again from its driver,
which moved the arrival at the leaf's flops by up to 6 ps in the first
trial. A leaf whose flops start or end paths with less than 10 ps of hold
slack or 20 ps of setup slack is therefore passed over, and a leaf takes
four spare flops at most. A fix that moves a spare flop to another clock
chooses the new leaf by the same rule.

The spare flops are on no scan chain. Their SE is low, so they load their
tied D in every mode. A fix that uses a spare flop splices it into the
nearest chain in metal, from the scan output of one flop to the scan input
of the next, or leaves it off the chain and lists the coverage lost. The
floorplan check allows a spare flop off the chains only while its output
drives nothing.

13.4 Names
----------

A cluster is named ``spare_cCCrRR`` after its grid column CC and row RR, two
digits each, counted from the lower left. Its grid point lies at
x = 12.16 + 20 CC um and y = 12.16 + 20 RR um in the die. A cluster added
along a macro takes the name of its nearest grid point with a letter
appended if that name is taken (``spare_c07r03b``). Names stay within the
grid's columns 0 to 14 and rows 0 to 7. The cells of a cluster are named
``<cluster>_<kind>_<index>`` (``spare_c07r03_nand2_1``), the tie cells
``<cluster>_tiehi`` and ``<cluster>_tielo``, and their nets ``<cluster>_hi``
and ``<cluster>_lo``. A spare is unused while its output is open and its
inputs are on its own cluster's tie nets. The spare finder lists the unused
spares of given kinds nearest a point or a cell of the final layout, and
measures the reach.


14 End of a replay as the host sees it
======================================

In releases 1.1 and 1.2, STATUS.DONE and STATUS.BUSY reach pclk through
their own synchronizers, while CHECK_COUNT and CYCLE are copied by the
snapshot handshake, which runs freely between pclk and clk_core. A host that
polls STATUS until DONE and then reads CHECK_COUNT at once can therefore
read counts that are short by the last windows, and those releases ask the
host to wait 20 pclk cycles. From release 1.3 the end of a replay is shown
only once the copy holds the replay's final values.

14.1 Count wait
---------------

STATUS.BUSY stays 1 after the synchronized busy of clk_core falls, until a
snapshot that pclk requested after that fall has been copied into
CHECK_COUNT and CYCLE. The core's counts and release cycle are final when
its busy falls, and a snapshot requested after the fall is taken later in
clk_core, so the copy that ends the wait holds the final values. The copy
and the fall of BUSY happen on the same pclk edge.

The status bits are then formed as below, where busy_sync, done_sync and
arm_in_flight are those of release 1.2.

=================  ==============================================================
Bit                Value from release 1.3
=================  ==============================================================
STATUS.BUSY        busy_sync or arm_in_flight or count_wait
STATUS.DONE        done_sync and count_copied and not STATUS.BUSY
INT_STATUS.DONE    set in the pclk cycle after STATUS.DONE rises
=================  ==============================================================

The following hold as a consequence:

1. A read of CHECK_COUNT, CYCLE_LO or CYCLE_HI in the first pclk cycle after
   a read of STATUS that returned DONE returns the replay's final values.
   The same holds after STATUS.BUSY falls at the end of a replay that was
   aborted, and after the DONE interrupt. ERROR then already holds the
   cause of an abort by error or reset, unless rst_pclk_n cleared BUSY
   before it fell. An error event can wait one round trip of the event
   handshake behind an event in flight, but it is raised at least four
   clk_core cycles before the core's busy falls, and it is set in ERROR no
   later than the pclk edge on which STATUS.BUSY falls.
2. STATUS.DONE and STATUS.BUSY never read 1 together. In a replay that ends
   with DONE, BUSY falls in the same pclk cycle as DONE rises.
3. Every rule of release 1.2 that tests STATUS.BUSY tests it with the count
   wait included. An ARM written during the wait is refused and sets
   ERROR.ARM_REFUSED, and a core reset during the wait sets
   ERROR.CORE_RESET.
4. After rst_pclk_n alone the core may still hold the DONE of its last
   replay, while the copy reads 0. STATUS.DONE therefore also waits for the
   first copy after either reset, and it then rises with that replay's
   counts in CHECK_COUNT. INT_STATUS.DONE is set on that rise too, which
   release 1.2 did not do. A host that enables the DONE interrupt after a
   pclk reset is thus told of the last replay's end once more.

A round trip of the snapshot handshake takes at most four pclk cycles: the
request reaches clk_core within three clk_core periods, which is less than
one pclk period, and the acknowledge takes two synchronizer stages and the
copy in pclk. The wait ends at most two round trips, eight pclk cycles,
after busy_sync falls, so DONE rises up to 80 ns later than in release 1.2.

14.2 New state
--------------

Four pclk registers are added. None of them crosses a clock domain.

==============  =====  ===========================================================
Register        Reset  Function
==============  =====  ===========================================================
count_wait      0      Set while busy_sync or arm_in_flight is 1. Cleared by the
                       copy of a snapshot when count_request is 1.
count_request   none   Set when the request in flight was sent while count_wait
                       was 1 and busy_sync and arm_in_flight were 0. Cleared
                       while busy_sync or arm_in_flight is 1 or count_wait is 0.
count_copied    0      Set by the first copy of a snapshot after a reset.
done_low        none   1 when STATUS.DONE read 0 in the previous pclk cycle.
==============  =====  ===========================================================

count_wait and count_copied are cleared by rst_pclk_n and by rst_core_n, the
resets of the snapshot handshake. count_request has no reset of its own. It
acts only while count_wait is 1 and is 0 from the second pclk edge of either
reset. done_low is 1 from the second pclk edge of either reset, since
STATUS.DONE is 0 from the first. STATUS keeps its reset value of 0. The effect of each
reset alone during the wait is listed below.

==============  ==================================================================
Reset           Effect during the count wait
==============  ==================================================================
rst_core_n      ERROR.CORE_RESET is set, and BUSY and DONE read 0 once the reset
                reaches pclk. CHECK_COUNT and CYCLE are refused while
                CORE_IN_RESET is 1 and read 0 after it. The next replay ends
                with its own final values.
rst_pclk_n      Clears the pclk registers. The replay has already ended in
                clk_core, so BUSY reads 0 after the reset. DONE rises with the
                first copy after the reset, which holds the replay's final
                values, if the replay ended with DONE.
rst_emu_n       No effect on the wait. The replay has ended, so no abort is
                reported.
==============  ==================================================================

A DISARM during the wait has no effect, because the core is idle.

14.3 Divergence interrupt
-------------------------

The DIVERGENCE interrupt is left as in release 1.2. INT_STATUS.DIVERGENCE is
set when the divergence event reaches pclk, and DIV_WINDOW, DIV_EXPECTED and
DIV_ACTUAL are copied with it, so a handler reads the first divergence in
full. CHECK_COUNT read in that handler gives the running counts, which may
lag the core by up to 20 pclk cycles, so DIVERGED can still read 0. The
counts are final only once STATUS.BUSY falls. Holding the interrupt for a
snapshot would delay it by up to two round trips and take two more
registers, and the count would still not be final, since the replay goes
on after its first divergence.

14.4 Implementation
-------------------

Release 1.3 is release 1.2 with the change wired in metal alone. The
registers and gates of section 14.2 are release 1.2's spare cells: four
spare flops on pclk leaves and fourteen spare gates, found with the spare
finder. No cell is added, moved, resized or removed, and only signal wires
and vias change. Each used spare flop is spliced into the scan chain ahead
of the nearest flop of its clock. Every target of this specification holds
on release 1.3 with the same limits.

Release 1.2 has five spare flops on pclk leaves, and the nearest four lie
25 to 50 um from the rewired logic, beyond the reach of section 13.1. That
reach is set by the clk_core budget of 93.75 ps. The new paths are pclk
paths with a period of 10 ns, where 50 um of wire adds well under 100 ps,
so the far spare flops were taken rather than moving the clock pins of
nearer clk_core spare flops to pclk leaves.


15 Speed grade of 1,200 MHz
===========================

The 1,200 MHz grade pairs the block with 9,600 MT/s log memory, so clk_core
runs at one eighth of that rate, 0.8333 ns. It is laid out afresh as its
own level, ``pandanus_rpi_1200``, from the function of release 1.3, and it
is released as 2.0. The 1,066.7 MHz grade (releases 1.0 to 1.3) is left as
released. What changes and what stays is listed below.

==================================  ===================================================
Item                                1,200 MHz grade
==================================  ===================================================
clk_core period                     0.8333 ns (was 0.9375 ns)
SDC bounds of one clk_core period   833.3 ps: rst_core_n, and the crossings between
                                    clk_core and clk_emu or pclk in both directions
AXI budget                          375 ps in and out, as before
Uncertainty, clk_emu, pclk,         as before
scan_clk, other port budgets
Function at the ports, registers    as release 1.3, with the latencies of section 15.3
Outline, ports, pin shapes, order   as release 1.3, read from its final layout
Macros and their placement          as release 1.3
Insertion and skew limits           at most 350 ps and 80 ps, as before
==================================  ===================================================

Every other target of this specification holds for the grade at its own
period, with power and activity from the testbench run at 1,200 MHz.

15.1 Constraints
----------------

The grade uses the constraint files of the block. The function-mode file
takes the clk_core period from the environment variable CLK_CORE_PERIOD,
in ps, and sets the reset bound and the crossing bounds of section 15 from
it. Without the variable it gives 937.5 ps, and release 1.0's synthesis from
it gives the netlist of run 015 byte for byte. The shift-mode file has no
clk_core figure. Every step of the grade's flow, its
views and its sign-off configuration set CLK_CORE_PERIOD to 833.3.

15.2 Stage budgets
------------------

A register-to-register stage at the slow corner must fit, with the late
derate of 5% (10% on the macros) in its delays,

  T - U - t_setup + (L_capture - L_launch) >= t_clock_to_q + t_logic + t_wire

where T is 833.3 ps, U the 28 ps setup uncertainty, t_setup about 23 ps for
the scan flops, and L the clock latencies. A port path counts from the mean
clock arrival at the registers, so an input stage has T - 375 - U - t_setup,
about 407 ps, for the input buffer, wire and logic. A macro read stage has
the access time of 218 ps typical, 240 ps with the macro derate, and gains
what its macro's early clock leaves after the capturing registers' own early
leaves, 33.4 ps on release 1.3's layout with the reconvergence credit. Its
logic and wire therefore have about T + 33.4 - U - t_setup - 240 = 575 ps.

The worst stages of release 1.3's layout timed at 0.8333 ns are listed
below with the grade's change and the slack of the same stage on the
grade's final layout, both from the stage report of run 018's layouts
(``make grade-budget``, ``runs/grade_budget.txt``, setup at SS).

=========================================  =============  ===============================  =============
Stage                                      Release 1.3    Grade's change                   Grade
                                           at 0.8333 ns
=========================================  =============  ===============================  =============
axi_rdata to the reader's beat compare     -70.2 ps       port register with skid buffer   +157.4 ps to
                                                                                           the port
                                                                                           register,
                                                                                           +76.4 ps on
                                                                                           to the compare
Index bank to the probe compare            -69.5 ps       compare in 16-bit parts, joined  +174.2 ps
                                                          a cycle later
Host bank to the stamp-below error         -62.8 ps       compare in 16-bit parts, joined  +132.1 ps
                                                          a cycle later
Loop stage 1, host bank to match           +306.8 ps      none                             +258.3 ps
Loop stage 2, match to host bank           +138.5 ps      none                             +195.1 ps
Registers to the vector banks              +86.5 ps       none                             +199.8 ps
Registers to the AXI outputs               +223.8 ps      none                             +166.8 ps
Core reset to inj_room                     -62.3 ps       none: repair at the new period   (a)
Expander control to the head record        -40.6 ps       none: repair at the new period   (a)
Every clk_core path                        -70.2 ps       as above                         +40.1 ps
=========================================  =============  ===============================  =============

(a) Within every clk_core path, whose worst on the grade is +40.1 ps, in
the divergence check.

The AXI input stage of release 1.3 carries the stamp compare and the mask
counts behind the input buffer, about 459 ps of logic and wire against the
407 ps above, and no offset reaches a port. The two macro stages carry a
48-bit magnitude compare as a chain of about 20 cells, 640 to 645 ps, against
575 ps. A macro offset only moves slack between a macro's launched and
captured paths, and their sums at 0.8333 ns are negative for the index and
host banks, so neither is closed by the offset. Upsizing and SLVT shorten the
cell delays by about 15% and leave the access time as it is.

The cycle-match loop keeps its two stages. The first runs from the host
bank's stamp row through the 48-bit equality compare with C into the match
register, an XOR and an AND tree of about six levels. The second runs from
the match register through the choice of the next queue entry to the host
bank's address. Neither holds a magnitude compare, and both fit the budget
above on release 1.3's layout at 0.8333 ns.

15.3 Changes to the logic
-------------------------

The changes are one patch on release 1.3's sources. The function at the
ports is that of release 1.3, and the locked testbench of release 1.3 runs
unchanged on it, with clk_core at 1,200 MHz.

=================  =========================================================  =======================
Unit               Change                                                     Latency
=================  =========================================================  =======================
log_reader         R data, last and valid go into a port register that loads  +1 clk_core from an R
                   while ``axi_rready`` is 1. The beat compare with R and     beat to its record
                   the mask counts read that register. The parse and spare
                   registers behind it take the port beat when either is
                   free, and the port register holds it while both are full.
                   ``axi_rready`` is registered and is 0 while the spare
                   register is full, as before.
checkpoint_seek    The probe's cycle is compared with R in three 16-bit       +1 clk_core per probe,
                   parts as it leaves the index bank, and the parts are       at most 9 a seek
                   joined into the fit decision in a state of its own.
host_staging       The stamp-below-C error is compared in three 16-bit parts  ERROR.LOG +1 clk_core
                   in the stamp cycle and joined a cycle later. The match     after a stale HOST
                   with C stays in the stamp cycle.                           record
=================  =========================================================  =======================

The port register holds one beat, and the parse and spare registers two, so
with ``axi_rready`` registered no beat is lost when the expander stalls: a
beat accepted in the cycle that the spare register fills waits in the port
register, and ``axi_rready`` is 0 from the next cycle until the spare
register drains. The log stream opens only once the port register is empty
as well. The change adds 514 registers to the reader (512 data bits, last
and valid) and 12 to the other two units.

15.4 Clock tree, offsets and hold
---------------------------------

The clock structure of section 11 is kept. The insertion delay does not
depend on the period, so the estimate of section 11.2 holds, and the grade's
tree is built with the same settings and limits, the scheduled offset of
50 ps at SS and 33 ps at FF and the tree builder's request of 53 ps among
them. A larger offset would help the macro read stages, which section 15.3
already closes, and would cost hold buffers at the macro inputs in the
fixed outline. The offsets that the tree gives follow the placement: the
first routed trial gave offsets down to 32.1 ps at SS, a worst error of
17.9 ps, and the trial that spends spare slack on area (section 15.6) gave
44.1 to 56.3 ps at SS and 28.7 to 36.7 ps at FF (run 017). Release
2.0's tree, the same as that trial's, is within 6.5 ps of the intended
offsets at SS and 4.2 ps at FF (run 018). Hold at the fast
corner does not depend on the period, so the hold repair of the
1,066.7 MHz grade applies with the same margin.

15.5 Threshold voltages
-----------------------

Repair may swap any cell to SLVT. The stages of section 15.2 that are not
changed in the logic, the expander's control and the reset fan-out, take
SLVT first, since a swap keeps the cell's area. Hold-critical cells and hold
buffers stay LVT. The limit is 28% of cells. The grade's trials have 14 to
15% SLVT after placement and 4.7 to 8.4% after repair (run 017), and
release 2.0 has 8.2% with its spares (run 018).

15.6 Area in the fixed outline
------------------------------

The outline is release 1.3's, 45,722.9 um2 of core, and the floorplan check
holds every placed cell but the fillers, with the macros and the tap cells,
to 57% of it. The macros take 16,619.7 um2 and the taps 209.4 um2, which
leaves 9,232.9 um2 for the standard cells with the spare clusters. The
grade's budget is listed below with two routed trials (run 017).

==================================  ============  ============  ============
Item                                Budget        Trial 1       Run 018
==================================  ============  ============  ============
Placed cells                        8,570 um2     8,740.3 um2   8,714.6 um2
Clock tree, hold and setup repair   500 um2       356.9 um2     236.1 um2
Spare clusters of section 13        160 um2       161.4 um2     157.9 um2
Total                               9,230 um2     9,258.6 um2   9,108.6 um2
Bound at 57%                        9,232.9 um2   9,232.9 um2   9,232.9 um2
==================================  ============  ============  ============

Run 018's layout is that of run 017's third trial, which had the same
netlist and settings, with its 91 spare clusters. It ends 124.3 um2 below
the bound, at 56.7% in the flow's report, with hold buffers at 3.3% of the
cell area.

The first trial ends 25.7 um2 over the bound, at 57.06%. Its setup repair
sized cells for slack well beyond the target (23 ps at the end), so the
grade's placement and repair are set to give slack beyond the target back
as area (``set_opt_config -spend_slack 1``), which cut the repaired cell
area by 146.5 um2 and left 35.1 ps of setup slack. Power recovery after
global routing and a hold margin of 2 ps instead of 5 ps were tried and
gave no area worth having. The port register of section 15.3 alone takes
about 187 um2. Repair prefers threshold swaps to upsizing, since a swap
keeps the cell's area, and hold-critical cells stay LVT.

15.7 Power, IR drop and idle
----------------------------

The work per design cycle is set by the injection port, so the clock part of
full-load power grows with the clk_core frequency and the rest does not.
Release 1.3 dissipates 139.4 mW at full load. Scaled by 1.125 in full, the
grade would take about 150 mW and a static IR drop of about 1.49%, within
the block's 1.5% share of the 2.5% limit (section 12). The idle ratio stays
near release 1.3's 5.5%, and below 5.9% even with all idle power scaled by
1.125, since the root clock gates close the same logic when no replay is
armed. The grade's figures come from its own power runs at 1,200 MHz.

15.8 Spare cells
----------------

The spare clusters of section 13 are inserted on the grade's routed and
repaired layout by the same step as in release 1.2, at the same 20 um
pitch. The reach of section 13.1 is a tenth of the clk_core period, 83.3 ps
at the grade, and an inverter pair 25 um away adds 82.1 ps in the table of
section 13.1, so the 25 um reach leaves about 1 ps for detours and vias at
the grade against 11 ps at the 1,066.7 MHz grade. The reach table script
takes the period from CLK_CORE_PERIOD. A denser grid would cost about
30 clusters and 55 um2, which the outline does not have (section 15.6).
The grade's table (``make grade-tables``, ``runs/grade_spare_reach.txt``,
on run 018's final layout) gives the budget used up at 25.4 um (NAND2 and
buffer), 25.5 um (inverter pair) and 26.2 um (NAND2). Of the grade's
22,905 clk_core flops, 22,662 (98.9%) end paths with at least 84 ps of
setup slack at the slow corner, so a fix at full reach fits on them; the
other 243 need a spare within a few micrometres or a path with room
elsewhere (worst 35.7 ps).

Every clock's unused spare flops must lie within 25 um of its logic. A
cluster's second flop takes the leaf of another clock whose flops lie
within 20 um of the cluster, where release 1.2 took 10 um, so that the
clusters over the APB logic carry pclk flops (release 1.3 has one pclk
spare flop left, 121.2 um away).

15.9 Crossings and resets
-------------------------

The crossings keep their synchronizers and bounds. At the new ratios the
injection loop of section 9.3 takes 15.0 ns and the return loop 13.3 ns, so
both keep their margins. Of the reset chains in section 6, that of
rst_core_n takes 3 x 0.83 + 30 + 20 = 52.5 ns and that of rst_pclk_n takes
30 + 3 x 0.83 + 2 x 0.83 = 34.2 ns. The chain of rst_emu_n does not involve
clk_core, so the 60 ns minimum holds. Scan shift runs at 100 MHz on scan_clk
and is unchanged by the period.


16 Repair of both grades
========================

Releases 1.5 and 2.2 are releases 1.3 and 2.0 with the rules of sections
3.6 and 6 and of *Pandanus-RPI ports and registers*, sections 1.4 and 2.2,
that are stated from releases 1.4 and 2.1 or from releases 1.5 and 2.2 on.
They are the sign-off levels ``pandanus_rpi_eco4`` and
``pandanus_rpi_1200_eco2``, with the limits of their grades. One RTL patch
applies to the sources of both, and changes the units listed below.
Releases 1.4 and 2.1 (levels ``pandanus_rpi_eco3`` and
``pandanus_rpi_1200_eco1``) have the same changes except the 40-cycle
window of core_control.

================  ============================================================
Unit              Change
================  ============================================================
divergence_check  The checksum limit, one bit wider than a window number, is
                  set to R's window + 256 at the arm and to the compared
                  window + 257 after each compare read of the checksum bank.
log_reader        A CHECKSUM record at or above the limit is refused and
                  waits in the parse register. The compare with the limit is
                  registered, so every CHECKSUM record waits one cycle.
core_control      The pclk reset clears the event request and the event in
                  flight but keeps the pending events. The event in flight
                  and each event acknowledged in the 40 clk_core cycles
                  before go back to pending.
apb_registers     The event and cycle receivers ignore a toggle change in
                  the cycles of their handshake reset. apb_pready is low for
                  one cycle after the pclk reset, in which an access whose
                  setup phase fell in the reset is evaluated.
================  ============================================================

pclk sets an event's bits and acknowledges it on the same edge. The pclk
reset synchronizer asserts on the third pclk edge after rst_pclk_n falls,
and the registers clear on the fourth. An event set on the first to third
edges after the fall is therefore
acknowledged up to two pclk periods, 20 ns, before the pclk reset reaches
clk_core, give or take one clk_core cycle of the two synchronizers. The
window of 40 cycles is 37.5 ns at 1,066.7 MHz and 33.3 ns at 1,200 MHz. It
also holds an event set on the last edge before the fall (30 ns ahead),
but not one set on the edge before that (40 ns ahead, at least 41 cycles
at either grade, one cycle beyond the window at 1,066.7 MHz). The window
is counted from each event's own acknowledge. Acknowledges come at least
three pclk periods apart, so clk_core keeps two events with their counts.

The limit crosses the die from the divergence check to the log reader, and
the change adds about 65 registers, so each level is laid out afresh in
release 1.3's outline, ports, pin shapes and pin order by the flow of the
1,200 MHz grade at its own period (section 15), with spare clusters of its
own. In the layouts of the 1,066.7 MHz grade a cluster's second spare
flop takes the leaf of another clock whose flops lie within 30 um rather
than 20 um, since the APB and injection logic lie farther from the cluster
sites. The hand-off SDC of the repair comes for each mode and corner
(*Pandanus-RPI integration notes*, section 10).

.. =============================================================================
.. protocol_models.rst : Murphi models of the replay protocols
.. =============================================================================

==========================================
Pandanus-RPI protocol models
==========================================

1 Models
========

The ordering and replay rules of the block are model-checked with Rumur.
There are two Murphi models in ``model/murphi``. The message model covers
the log reads, the drain on disarm, the two crossings and the resets of one
side. The pipeline model follows staging, cycle match and release clock by
clock. Both run at the smallest sizes at which requests collide. Release 1.3
adds a third, the status model of section 6, in its patched copy, where
``make eco2-model`` runs all three.

``make model`` runs ``model/murphi/run_models.sh``, which generates each
verifier, compiles it with ``cc -O2 -mcx16``, runs it with two threads and a
limit of 300 s, and prints the state count and every cover count. A model
fails on an error, a violated invariant or liveness property, a cover that is
never reached, a deadlock or the time limit. The models are not run in CI.
Rumur comes from the Debian package ``rumur``.

Every field that is idle is undefined, so finished replays and empty queue
entries fold into one state.

1.1 Results
-----------

The results of the current models are listed below.

=================  ========  ============  ========
Model              States    Rules fired   Time
=================  ========  ============  ========
Message model      37,335    166,148       1 s
Pipeline model     1,258     5,000         below 1 s
Status model       250,446   1,842,976     24 s
=================  ========  ============  ========

Each design choice that a counterexample forced is a boolean constant at the
head of its model, under the label ``decided behaviour``. Setting one to
false brings its counterexample back (section 4).


2 Message model
===============

2.1 Contents
------------

The model is a set of interleaved rules, one for each message that a unit
can take. A message that arrives in a state that does not expect it is an
error. The units and their sizes are listed below.

=========================  ====================  ====================================
Unit                       Model size            Design size
=========================  ====================  ====================================
Log                        8 records, END at 5   any
Read bursts                2 beats               16 beats
Outstanding bursts         2                     16
Reader buffer              4 records             all outstanding beats
Restore cycle R            0 or 2                any
Vector ring                4 slots               512 slots
Host queue                 2 entries             128 entries
Expander input queue       1 entry               design choice
Release fill level         2 slots               64 slots
Injection crossing         2 vectors             64 beats and 8 sideband entries
Return crossing            2 vectors             64 beats
Returns in the emulator    2 vectors             any
Arms per run               2                     any
Disarms and resets         2 per run             any
=========================  ====================  ====================================

The log holds a CHECKPOINT with its payload at cycle 0, DELTA records at
cycles 1, 2 and 4, HOST records at cycles 1 and 3 and END at 5. With R = 2
the seek applies the DELTA of cycle 1 and drops the HOST of cycle 1. Every
record carries the number of the arm whose burst read it, and every vector
and return carries it too. These numbers are only for the checks and have no
counterpart in the design.

The model has these rules: arm, disarm, read address, read beat with or
without an error response, record parse, delta apply, slot write, vector
release, replay done, return check, drain done, the stop handshake between
the sides, vector injection, vector return, and a reset of either side with
its release. An error response aborts the replay in the middle of its burst,
which is then taken to RLAST like every other outstanding burst.

2.2 Properties
--------------

The properties checked are listed below.

========================================  ==================================================
Property                                  Check
========================================  ==================================================
No beat of an old arm consumed            a beat taken while running belongs to this arm
No unexpected beat                        no beat arrives while no burst is outstanding
Right vector for its cycle                version and host event of every injected vector
Order                                     vectors of one arm in cycle order, never an
                                          older arm after a newer one
No unexpected return                      every return is either owed or to be discarded
Returns of the right arm                  the divergence check sees only this arm's returns,
                                          in cycle order
Ring ownership                            a slot is written only when free and read only
                                          after its write
Handshakes                                a stop done reaches only a draining core
Deadlock                                  no state without an enabled rule, except the rest
                                          state after the last arm
Every replay ends                         idle is reachable from every state (liveness)
========================================  ==================================================

2.3 What the model leaves out
-----------------------------

The index read and its binary search are not modelled, so every seek starts
at the one checkpoint. PAD, CHECKSUM and DELTA_CONT records, line states,
checksums and the register interface are left out. Log and seek errors are
not modelled as aborts, so a replay ends early only by disarm, by an error
response or by a reset. An arm refused while busy changes no state and is left out. The
crossings are FIFOs of whole vectors, and the gray pointers and the
synchronizer latency are one arbitrary delay of each message.


3 Pipeline model
================

3.1 Contents
------------

The model has one rule, the clk_core edge, whose two inputs are free on every
cycle: a log record is available from memory, and the injection crossing has
room. Everything else is computed from the registers as the RTL would compute
it. The units and their sizes are listed below.

=========================  ====================  ====================================
Unit                       Model size            Design size
=========================  ====================  ====================================
Vector ring                4 slots, 2 groups     512 slots, 2 groups
Host queue                 2 entries, 2 rows     128 entries, 2 rows
Expander input queue       2 entries             design choice
Release fill level         2 slots               64 slots
Logs                       4, up to 8 records    any
=========================  ====================  ====================================

The replay starts after the seek with R = 0. The four logs are listed below.

=====  ==============================================  ==============================
Log    Records                                         Case it stands for
=====  ==============================================  ==============================
0      HOST at 5, 6 and 7, END at 8                    host queue full beyond a full
                                                       ring, no vector change
1      DELTA at 1, HOST at 2 to 6, DELTA at 9,         host_burst
       END at 10
2      DELTA at 1, two-record DELTA at 2, HOST at 2,   frontier
       DELTA at 3, END at 4
3      HOST at 0, DELTA at 1, HOST at 1, DELTA at 2,   mixed host events at R
       HOST at 3, END at 5
=====  ==============================================  ==============================

Each cycle the model evaluates these steps:

1. The reader holds the newest parsed record in a pending register and
   publishes its stamp as F. The pending record is handed to its unit when
   that unit has room, and the next record is loaded in the same cycle.
2. The expander applies the head of its queue when it is stamped W and
   complete, or else writes slot W under the rule of section 3.2 of the
   specification. A write waits one cycle when the release reads the same
   group.
3. The host bank has one port. The cycle-match loop reads the stamp row in
   its second cycle and the payload row in its first cycle after a match. A
   host record needs two free cycles, one for each row.
4. Release reads slot C when W > C, the release has started and the release
   register holds the result for C. C advances at the read, and beat 0 and
   beat 1 follow on the next cycles, beat 0 only with room.

3.2 Properties
--------------

The properties checked are listed below.

========================================  ==================================================
Property                                  Check
========================================  ==================================================
Ownership                                 every slot is written before it is read and never
                                          overwritten before its release
Right data                                the vector read for C is the vector of cycle C
Host events with their cycle              a host entry is released exactly with its cycle,
                                          and every cycle with a HOST record carries it
No head below C                           the compared head stamp is never below C
Frontier                                  W never passes F
Ring room                                 W never passes C + ring size
Queues empty at the end                   no host entry is left when the release ends
Every replay ends                         the end is reachable from every state (liveness)
========================================  ==================================================

Note that liveness here means that some choice of the two inputs reaches the
end. It finds a deadlock, but not a starvation that only a hostile memory or
emulator could cause. Rumur's stuttering check is off for this model, since
the clock rule is always enabled.

3.3 What the model leaves out
-----------------------------

The seek, the index, PAD and CHECKSUM records, line states, errors and
disarm are left out. The memory is a stream of records with arbitrary stalls,
not AXI bursts. A delta is applied in one cycle, so the LANES parameter
plays no part. The injection crossing is only its room signal. The model
takes one pending record and is not exact on the reader's throughput.


4 Findings and decisions
========================

Each counterexample below was found by a run of the models and was then
closed by the decision given with it. Where a constant is named, setting it
to false restores the counterexample.

4.1 Stop notice after an emu reset
----------------------------------

This was found with the first version of the message model.

::

   arm R=0; emu reset; disarm (core has not yet seen the emu reset);
   core takes emu reset and aborts; emu reset release;
   emu takes the stop notice; emu stop done; core takes stop done
   -> stop done not expected (the core is already idle)

The drain of section 5 of the specification needs a stop notice to the
clk_emu side and a reply once the injection crossing is empty. A notice sent
after the clk_emu reset survives it. When the core takes an emu reset it
therefore withdraws its stop notice, and the clk_emu side acts on a stop
only while the notice is held.

4.2 Beats of bursts outstanding at a core reset
-----------------------------------------------

The constant is ``MEMORY_RESET_WITH_CORE``.

::

   arm R=0; read address; core reset; emu takes core reset;
   core reset release; read beat
   -> read beat with no burst outstanding

A core reset clears the reader's count of outstanding bursts, but the
memory still returns them, and after a new arm the reader would take them
as its own. The log memory's AXI port must be reset together with
rst_core_n, as AXI requires one reset for both ends of an interface. This is
a requirement on the system, and the specification must state it.

4.3 Returns owed at an emu reset
--------------------------------

The constant is ``EMULATOR_RESET_WITH_EMU``.

::

   arm R=0; ... release vector 0; inject vector 0; emu reset;
   core takes emu reset; emu reset release; return vector
   -> return with none owed

A clk_emu reset clears the count of returns owed, so the return of a vector
delivered before it cannot be told from the return of a new replay. The
emulator must drop the returns it owes when rst_emu_n is asserted, which is
the case when the link is reset with the board.

4.4 Returns after STATUS.DONE
-----------------------------

The constant is ``DONE_WAITS_FOR_RETURNS``.

::

   arm R=2; ... vectors 2, 3 and 4 injected; return of vector 2 stored in
   the return crossing; replay done; arm R=0; check return
   -> return of an earlier arm checked

Section 3.4 of the specification sets DONE once every vector has left the
injection port. Returns of the last vectors then arrive after DONE and are
taken by the next arm, which would shift every window of its checks. The
last whole window could not be checked either. DONE is therefore set, and
BUSY cleared, only once the return of every delivered vector has been taken
by the divergence check.

4.5 Reset released before the other side has seen it
----------------------------------------------------

The constant is ``RESET_HELD_FOR_PEER``.

::

   arm R=0; disarm; core reset; core reset release (the emu side has not
   yet taken the reset); emu takes stop; emu stop done; core takes stop done
   -> stop done not expected

The model confirms the 60 ns rule of section 6 of the specification. A reset
that ends before the other side has taken it lets a stale handshake reach
the new state. With the rule held, the model passes.

4.6 Cycle-match loop starving the host writes
---------------------------------------------

The constant is ``LOOP_HOLDS_MATCH``.

::

   log 3: HOST at 0 written (2 rows); loop reads the stamp row, match for C=0;
   DELTA at 1 applied, W=1; HOST at 1 pending, F=1;
   the loop reads the payload row and the stamp row on alternate cycles
   -> liveness violated: the release waits for W >= 2, W waits for F > 1,
      and F waits for the HOST write, which never gets the port

The specification does not say how the loop and the queue writes share the
single port of the host bank. With reads winning, as for the ring, a loop
that re-reads a matched head takes every cycle. The decision is that the
release register holds a match until the release takes the entry, and that
the loop reads nothing in that time. A loop that finds no match reads only
in its second cycle, so a host record always finds free cycles.

4.7 Release register from an earlier cycle
------------------------------------------

The constant is ``MATCH_HELD_FOR_CYCLE``.

::

   log 1: HOST at 2 queued; loop compares 2 with C=1, no match;
   vector 1 released, C=2; the release register still shows no match
   -> host event not released with its cycle (cycle 2)

A release register compared against an earlier C must not decide the
release of the current one. The register is valid only for the C at which
it was compared, and it is cleared when C advances or the head entry goes
out, so the release waits for the next compare.

4.8 Writer at the frontier
--------------------------

The constant is ``WRITE_BELOW_FRONTIER``.

::

   log 2: DELTA at 1 parsed, F=1; slot 1 written
   -> invariant "frontier bounds the writer" failed
   (without that invariant) slot 1 written before the delta is applied
   -> wrong vector for its cycle
   (without the data check too) DELTA at 2 parsed, F=2, slot 2 written;
   vector 2 released before the HOST record of 2 leaves memory
   -> host event not released with its cycle

The rule W < F of section 3.2 of the specification is needed as written.
With W <= F the writer passes a delta still in the reader, and a HOST record
that follows the delta of its cycle after a memory stall is lost.

4.9 Delta applied before its continuation
-----------------------------------------

The constant is ``DELTA_WAITS_FOR_CONTINUATION``.

::

   log 2: DELTA at 2 (two records) queued; DELTA_CONT still in memory;
   the expander applies the DELTA, W=2 -> slot 2 holds words 13 to 15 of
   the old vector
   -> wrong vector for its cycle

The frontier does not protect this case, since W < F allows the delta to be
applied while its continuation is late. The expander applies a DELTA only
once its DELTA_CONT is in its queue entry.

4.10 Other decisions
--------------------

The models rest on these further choices, which the specification does not
fix.

- The model's reader issues a burst only while its record buffer has room
  for every beat still due, so it never holds ``axi_rready`` low. The RTL
  holds ``axi_rready`` low when its input buffer is full, which the model
  does not cover.
- A HOST record is accepted once both of its rows are written, and the
  reader loads no further record before then.
- The payload row is captured into a register in the cycle after its read,
  because the next stamp read replaces the SRAM output.
- C advances when slot C is read, so the slot is free in the next cycle.
- Between a core reset and the moment the clk_emu side takes it, vectors
  still delivered from the injection crossing are counted for discard.
- During a drain the clk_emu side counts every vector delivered after the
  stop notice for discard, and replies once the injection crossing is empty.
  The core reports idle after that reply, after the last outstanding RLAST
  and once the return crossing is empty.


5 Bench tests
=============

Every counterexample becomes a test of the testbench. The tests are listed
below, and all nine run within the bench runs named in the table that
follows them. Each run must end with every expected vector delivered and the
expected ERROR value, and a run that hangs fails on the bench's time limit.

=====  ==========================================================================
From   Test
=====  ==========================================================================
4.1    Arm the small case. Assert rst_emu_n for 60 ns and write CONTROL.DISARM
       at an offset of 0 to 20 pclk cycles from the reset, one run per offset.
       Expect ERROR.EMU_RESET, BUSY low within a bounded time, and a clean
       replay of the small case at the next arm.
4.2    Arm the small case with a slow memory, and assert rst_core_n while
       bursts are outstanding. The bench memory drops its outstanding bursts
       in that reset. Re-arm, and check that no beat arrives without its
       request and that every vector is right.
4.3    Arm the small case with an emulator that returns late, and assert
       rst_emu_n while returns are owed. The bench emulator drops them in
       that reset. Re-arm, and expect every vector right and no divergence.
4.4    Run the workload case twice, back to back, with an emulator that holds
       each return for 500 ns. Expect DONE only after the last return, no
       divergence in either run, and the same result both times.
4.5    Hold rst_core_n for exactly 60 ns during the drain of a disarm, then
       re-arm the small case and expect a clean replay.
4.6    The host_burst log replayed from R = 101, so that the head matches C
       before the release has started while the next HOST records wait for
       the host bank. This needs expected vectors for that R from the case
       generator. Expect the replay to finish.
4.7    The host_burst case with an always-ready emulator, so that the
       release runs at full rate through the host events. Expect every host
       transaction with its own cycle.
4.8    The frontier case as it stands. Expect the HOST of cycle 100 on the
       vector of cycle 100.
4.9    The frontier case with the DELTA of cycle 100 changing all 16 words,
       so that the stalled burst begins with its DELTA_CONT and then the HOST
       record of cycle 100. Expect the right vector and host event for
       cycle 100.
=====  ==========================================================================

The bench runs that hold the tests are listed below.

=====  ====================
Test   Bench run
=====  ====================
4.1    reset_sweep
4.2    reset_alone
4.3    reset_alone
4.4    backpressure
4.5    disarm
4.6    host
4.7    host
4.8    backpressure
4.9    backpressure
=====  ====================


6 Status model (release 1.3)
============================

6.1 Contents
------------

Release 1.3 holds STATUS.BUSY high after the core's busy falls until a copy
of the window counts, requested after that fall, has reached CHECK_COUNT.
STATUS.DONE is shown only while BUSY is low. The status model checks this
crossing on its own. It is added to ``model/murphi`` with ECO 2 and runs with
the other two models.

The core side and the host are interleaved rules, and pclk is one rule, the
pclk edge, which computes the registers as the RTL does: the synchronizers,
arm_in_flight with its acknowledge tail, cycle_request and cycle_seen, the
copy into CHECK_COUNT, count_wait, count_request and the STATUS view. The
units and their sizes are listed below.

=========================  ==============================  ================================
Unit                       Model size                      Design size
=========================  ==============================  ================================
Window counts              one value, 0 to 2               CHECKED and DIVERGED, 16 bits
Level synchronizers        two flops, 2 or 3 pclk edges    two flops
clk_core                   any rate against pclk           own clock
Host                       one STATUS read, then           any APB sequence
                           CHECK_COUNT at the next edge
Resets                     core or pclk, one at a time     either, in any order
=========================  ==============================  ================================

The model has these rules: core takes arm (busy rises, done falls, arm_ack
toggles), core clears counts (one core step later, so a snapshot in between
carries the old counts), window counted while busy, replay ends with DONE or
aborted, core takes count request (snapshot and cycle_ack toggle), core reset
and its release, pclk reset and its release, core takes pclk reset and its
release, and the pclk edge. The pclk edge also carries the host action: no
access, a STATUS read or an ARM write. A CHECK_COUNT read always follows, at
the next edge, a STATUS read that shows DONE, or BUSY low after an arm or
after BUSY was seen.

Each level from clk_core (busy, done, arm_ack, cycle_ack and the core reset)
passes through two pclk flops. The first flop may take a change from the last
pclk cycle at that edge or at the next one, chosen freely for each
synchronizer. This gives every synchronizer a delay of two or three pclk
edges, and busy and done, which change in one core cycle, can reach pclk one
pclk cycle apart, as the design assumes. Since clk_core runs at any rate, the
request takes any number of pclk cycles to be seen by the core, and the
acknowledge leaves the core at any time after it.

A reset is held until the other side has taken it, and the two resets never
overlap. The core takes a pclk reset before it sees any toggle that the reset
clears, because the reset enters its synchronizer one pclk cycle ahead of
them. The pclk side comes out of reset with the two cycles of
STATUS.CORE_IN_RESET of the design.

6.2 Properties
--------------

The properties checked are listed below.

========================================  ==================================================
Property                                  Check
========================================  ==================================================
Counts final when the host sees the end   CHECK_COUNT read after DONE, or after BUSY fell,
                                          equals the counts at the end of the replay, or 0
                                          once a core reset has cleared them
Never DONE and BUSY together              STATUS never shows both bits set
Deadlock                                  no state in which every rule leaves the state
                                          unchanged
BUSY falls with the counts copied         a state with the core idle, BUSY low and
                                          CHECK_COUNT equal to the counts is reachable from
                                          every state (liveness)
========================================  ==================================================

The covers confirm that DONE is seen and the counts are read, that busy and
done reach pclk one cycle apart, that a snapshot of the old counts is taken
after an arm, that a count request is in flight when busy falls, that DONE
shows again after a pclk reset, and that each reset hits a replay or a count
wait.

6.3 What the model leaves out
-----------------------------

ERROR, INT_STATUS, CYCLE, DIV_* and the configuration lock are not modelled.
CYCLE rides on the same handshake as CHECK_COUNT, so the result holds for it
as well. INT_STATUS.DONE, which is set in the cycle after STATUS.DONE rises,
is not checked. Disarm, log and AXI errors and the emu reset are one rule
that ends the replay without DONE. An ARM written while BUSY is 1 is refused
without effect and is left out. The host reads CHECK_COUNT one pclk cycle
earlier than a chained APB access can, which is the stricter case.

The window counts are one small value, so the model does not cover the
check that DIVERGED never exceeds CHECKED. The core's request synchronizer is
not modelled flop by flop, only as an arbitrary delay. The order of a pclk
reset and the toggles it clears is assumed as stated in section 6.1 and is
not checked by the model.

6.4 Results and findings
------------------------

The model passes in 24 s with two threads (250,446 states, 1,842,976 rules
fired). The findings of its runs are given below, each with the constant
under ``decided behaviour`` that brings it back.

The constant ``STATUS_WAITS_FOR_COUNTS`` set to false restores the status
logic of release 1.2. The model then fails first on the status bits.

::

   arm; core takes arm and a count request; replay ends with DONE;
   pclk edge: the done synchronizer takes the change, the busy
   synchronizer resolves late
   -> invariant "never DONE and BUSY together" failed (354 states)

With that invariant left out, the counts fail as well. The shortest trace
ends with BUSY falling after an aborted replay, and the shortest one that
ends with DONE is shown below (2,070 states).

::

   arm; core takes arm and a count request, snapshot 0; counts cleared;
   window counted, counts 1; replay ends with DONE;
   the acknowledge copies the old snapshot as done reaches pclk;
   host reads STATUS: DONE=1; CHECK_COUNT at the next edge reads 0
   -> invariant "counts final when the host sees the end" failed

The constant ``DONE_AFTER_FIRST_COPY`` set to false gives the count wait
alone. It fails after a pclk reset (21,717 states).

::

   arm; replay ends with DONE, counts 1; rst_pclk_n alone and its release;
   two cycles of CORE_IN_RESET; the request is sent and done reaches pclk;
   host reads STATUS: DONE=1; CHECK_COUNT at the next edge reads 0
   -> invariant "counts final when the host sees the end" failed

Either reset clears count_wait, and after a pclk reset alone the core still
holds done, so DONE returns two pclk cycles before the first copy. STATUS.DONE
must therefore also wait for the first copy after a reset. One pclk flop
does this: it is cleared with the handshake reset, set on cycle_event, and
gates done_view. BUSY is not changed, so ERROR.CORE_RESET is not affected.
Release 1.3 has this register as count_copied (specification, section 14.2).

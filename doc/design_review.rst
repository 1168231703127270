.. =============================================================================
.. design_review.rst : review findings, fixes and their tests
.. =============================================================================

=====================================
Pandanus-RPI design review
=====================================

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it: ordinary operation, limits and
errors, and the budgets. A second review of the plan added six cases. Every
finding below held for the plan, and each fix is given in the specification
or the integration notes.

In the Fix column, S refers to the sections of *Pandanus-RPI replay input
injector* and I to those of *Pandanus-RPI integration notes*. Bench runs are
named by their ``+test`` argument.


2 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A reset at power-up or while disarmed finds the root gates closed.
       Gated registers with synchronous reset get no edge, so
       ``axi_arvalid`` or ``axi_rready`` can stay unknown or high.
     - high
     - A root gate is open in reset and for two edges after release. The
       receivers, synchronizers and pointer halves are ungated (S 11.1).
     - passes: bench runs +test=reset_alone and +test=reset_all, and the
       four-state reset simulation on the RTL
   * - DR-2
     - A disarm with four bursts in flight, then an arm. The old beats
       arrive first on the one ARID and load the index bank, so the seek
       starts at a wrong offset. A burst with an error response is left
       open.
     - high
     - Disarm and abort take every burst to RLAST with ``axi_rready`` high
       before idle (S 2.5, 5). rst_core_n is asserted with the controller
       port's reset (I 2.2).
     - passes: bench runs +test=disarm (long latency, bursts in flight)
       and +test=errors (SLVERR within a burst), and the message model
   * - DR-3
     - rst_core_n alone while the injection crossing holds write pointer 40
       and read pointer 24. The write pointer drops to 0, the reader sees
       104 entries and sends stale rows. rst_emu_n alone repeats 12 cycles
       and gives a false divergence.
     - high
     - Every crossing takes both resets and holds its pointers and port
       handshakes until both sides leave reset. A core or emulator reset
       alone aborts with an ERROR bit. Minimum reset length derived (S 6).
     - passes: bench runs +test=reset_alone, +test=reset_all and
       +test=reset_sweep
   * - DR-4
     - An edge-mode line falls at R-100 and is acknowledged at R+50. Another
       falls and is acknowledged before R and stays low. A release from
       reset values at R loses the first latch and sets the second.
     - high
     - The checkpoint carries the level, previous sample and latch of each
       line, and line events below R are applied during the seek (S 2.1,
       3.1, 4).
     - passes: bench run +test=seek
   * - DR-5
     - A host transaction and a line fall both stamped 1,000. The second
       event falls below C after the first is released and is taken as a
       log error. With 129 events on one cycle the queue deadlocks.
     - high
     - One HOST record and one queue entry hold every host event of a
       cycle. A second HOST record with the same stamp is a log error
       (S 2.2, 3.3).
     - passes: bench runs +test=host and +test=errors
   * - DR-6
     - The ring is full and the next records are 129 host transactions
       beyond it with no vector change. If a full queue stalls the expander,
       the release stops at W and the queue head is never matched.
     - medium
     - The expander waits on the frontier F, never on a full queue, and the
       release drains the queue (S 3.2, 3.3). This replaces the watermark of
       the first fix (second review, case 1).
     - passes: bench run +test=host (case host_burst), and the pipeline
       model
   * - DR-7
     - Every cycle changes all 16 words, so a vector takes two records,
       0.47 beats per clk_core cycle. With 4 bursts outstanding the reader
       keeps up only below a 128 ns round trip.
     - medium
     - 16 bursts outstanding against a budget that includes host records
       (S 9.1, second review, case 6). Release starts at a fill of 64 slots
       (S 3.4, 9.2). The 256 ns latency is stated (I 2.1).
     - passes: bench run +test=workload at 256 ns latency, 250.000 M design
       cycles/s
   * - DR-8
     - An edge line falls at 100, is acknowledged at 103, rises at 110 and
       falls at 120. The Unit I notes clear the flag at RETI and drop the
       second fall. The other three references clear it at vectoring and
       latch it.
     - medium
     - The majority is followed. The logged acknowledge stands for the
       vectoring, and the conflict is recorded (S 4).
     - passes: bench run +test=host
   * - DR-9
     - With LVT clock cells the clk_core insertion is 393 to 427 ps at the
       slow corner (mux 56 ps, root gate 37 to 50 ps, tree about 300 ps,
       late derate), over 350 ps.
     - high
     - SLVT mux, root gates and tree buffers, M5 clock wire, and the mux and
       gates at the top centre of the band, about 335 ps (S 11.2).
     - passes: run 005 layout, 325.9 ps at the slow corner, root gates
       included
   * - DR-10
     - A vector-bank pair draws 8 mW over 84 um, 1.9 W/mm2 in its bump
       cell. With one source point per bump at a 50 um pitch the static
       drop is about 3.2%.
     - high
     - M9 straps on the bump columns, each bump fed along the straps under
       its 16 um pad, block drop near 1.5% (S 12, I 7).
     - passes: run 005, sign-off IR 1.40% fed at the bump points
   * - DR-11
     - A 40 ps macro clock offset set at the fast corner reads about 78 ps
       at the slow corner, so one figure cannot hold within 15 ps at both.
     - medium
     - The offset table gives the intended and achieved arrivals for each
       corner, and hold buffers are sized from the fast-corner value
       (S 11.3).
     - passes: run 005 layout, worst error 8.4 ps (SS) and 5.7 ps (FF) on
       27 pins
   * - DR-12
     - Holding read data in the ten single-port wrappers costs about 1,344
       flops and muxes (8% of cell area) and a gate in the cycle-match
       loop. The kit's models merge a write into the old word, so reused
       slots read wrong data.
     - medium
     - The project's own macro models replace the word on a write and hold
       read data until the next read. The wrappers hold nothing, and the
       real memories must behave the same (I 6).
     - passes: bench runs +test=workload (ring wraps) and +test=host (case
       host_burst, queue wraps), and the gate-level simulation in
       signoff (run 005)
   * - DR-13
     - The macro band and crossing strip need about 288 x 144 um, which a
       2:1 outline at 53% gives only with about 5,400 um2 of standard cells
       or more.
     - low
     - Checked at the first synthesis. If the cells are smaller, the macro
       arrangement is redesigned and the outline is not enlarged (S 10.1).
     - done: run 001 (cells 5,569 um2 at synthesis, band 289.9 x 116 um in a
       293.6 x 146.9 um core)


3 Second review
===============

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The watermark covers only events already parsed. After a stall has
       emptied the ring at C = 100, the DELTA for 100 ends one burst and its
       HOST record starts the next, so slot 100 goes out without its
       transaction. If the expander instead waits for the next DELTA, a log
       with HOST records on 101 to 300 and the next DELTA at 1000 fills the
       queue and hangs.
     - high
     - The reader publishes a frontier F below which every record has been
       accepted. The expander writes slot W, repeats included, when W is
       below F and the ring has room, and END moves F to its stamp (S 3.2).
     - passes: bench run +test=host (cases frontier and host_burst)
   * - 2
     - The emulator holds ``inj_ready`` low with vectors in the crossing
       and the host disarms. Idle is reported when the bursts are drained,
       the gates close and ``inj_valid`` freezes high, or after a new arm
       the old vectors go out as cycles R, R+1 and on.
     - high
     - Disarm stops the release at a vector boundary, delivers the vectors
       already in the injection crossing, and reports idle only after
       (S 5).
     - passes: bench runs +test=backpressure and +test=disarm
   * - 3
     - rst_core_n alone with ten cycles of output still in the emulator.
       After an arm at R = 4,096 the old beats are counted as cycles 4,096
       on, every window is offset, and a correct replay reports a
       divergence. A disarm or abort does the same.
     - high
     - A clk_emu count of returns owed, not cleared by rst_core_n. The old
       returns are discarded before any return of the next replay is stored
       (S 5, 6).
     - passes: bench runs +test=reset_alone and +test=disarm
   * - 4
     - Resets asserted asynchronously into running synchronous logic.
       rst_emu_n falls 10 ps before a clk_core edge, some clk_core registers
       see the abort and others do not, and the reader can land in idle with
       bursts outstanding.
     - high
     - Resets are synchronous in assertion and release in every register
       and root gate enable, and the minimum length covers the longest
       chain (S 6).
     - passes: bench run +test=reset_sweep, and the crossing check in
       signoff (run 005)
   * - 5
     - An acknowledge and a fall in one design cycle are merged into one
       entry, which loses their order. Replays from R = 50 and R = 101 can
       then give different line states.
     - medium
     - The acknowledge clears the old latch first, and a fall in the same
       cycle then sets it. The same rule runs in seek, release and the
       reference model (S 4).
     - passes: bench runs +test=host and +test=seek
   * - 6
     - The bandwidth budget left out host records. Three records a cycle
       need 0.70 beats per clk_core cycle and 192 beats in flight at 256 ns,
       against 128 from eight bursts, so the reader supplies about 167 M
       design cycles/s.
     - medium
     - Every host event of a cycle is in one record, the budget includes
       it, and 16 bursts are outstanding, with the 256 ns latency kept
       (S 9.1, I 2.1).
     - passes: bench run +test=workload, whose log has a HOST record on
       every cycle, delivers 250.000 M design cycles/s at 256 ns latency


4 Findings during implementation
================================

The findings below came after the RTL freeze, from the bench and its mutant
runs and from a review of the equivalence setting. Only the third called for
an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The emulator holds ``inj_ready`` low on a vector and rst_core_n
       falls. The port rule (``inj_valid`` low in reset) and the rule that
       no vector goes out in part contradict each other. The design starts
       vectors until the reset reaches the clk_emu side, about 8 ns after
       the fall.
     - low
     - The vector that ``inj_valid`` presents when the core reset reaches
       the clk_emu side stays valid until taken, within three clk_core and
       three clk_emu periods of the fall (S 6). The bench's port rule
       follows it.
     - passes: bench run +test=reset_alone (stall on either beat, taken
       in the reset or after it)
   * - 2
     - A mismatch in window 1, then window 2 closes before pclk copies the
       DIV registers. A design that overwrote the latched values would
       report window 2.
     - low
     - None needed. The bench slows pclk to a 4 us period in this case and
       checks the values of window 1 (S 3.6).
     - passes: bench run +test=diverge
   * - 3
     - The expander's 7-entry queue arrays are read with a 3-bit index, so
       the RTL reads an eighth entry that does not exist. Equivalence passed
       only with every X of the RTL free to take any value in the netlist,
       which could hide a real mismatch elsewhere.
     - low
     - The reads select by a decoded index, and the unused value reads as
       zero (commit 61c6da5). The equivalence job gives an X no freedom.
     - passes: equivalence of the synthesized and placed netlists; bench,
       coverage and mutants rerun (run 009)


5 Review of ECO 1
=================

The change of release 1.1 (CHECK_COUNT, specification section 3.7) was
reviewed before its RTL by a reviewer who had no part in it. The reviewer
worked the specification and the change through arm and disarm at a
window's end, each reset alone during the copy, saturation, the crossing,
scan, the reset X check, the timing of the new cells and the room in the
placed rows, with a directed simulation of the resets. No fault of the
counting, clearing, saturation or crossing logic was found. The findings are
listed below. None called for an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - The host polls STATUS until DONE and reads CHECK_COUNT at once. The
       last count lands about 3 clk_core cycles before busy falls, but the
       copy to pclk repeats only every 4 to 5 pclk cycles, so the read can
       be short by the last window. An interrupt handler for DIVERGENCE can
       likewise read DIVERGED as 0.
     - medium
     - The host waits 20 pclk cycles after it sees DONE, BUSY falling or
       DIVERGENCE before it reads the final counts (I 2.2). Holding STATUS
       back until the copy would change release 1.0's status paths, so the
       ECO leaves them as they are.
     - every bench run: the end check compares CHECK_COUNT with the
       model after DONE and the other end-of-replay reads. A read at once
       after DONE is not run.
   * - E1-2
     - rst_pclk_n alone. STATUS.CORE_IN_RESET comes from a synchronizer
       that resets to 1, so the first CHECK_COUNT access after the reset
       completes with pslverr, as CYCLE does in release 1.0.
     - low
     - Documented (S 3.7 and S 6, I 2.2). The RTL stays as in release 1.0.
     - bench run +test=diverge (pclk reset alone, back-to-back reads)
   * - E1-3
     - The reset X check reads only STATUS, ERROR and INT_STATUS, so an X
       in the unreset count snapshot would not be seen.
     - low
     - The X check also reads CHECK_COUNT and CYCLE_LO, on the RTL and on
       the netlist.
     - reset X check of ECO 1, RTL and netlist
   * - E1-4
     - The ECO adds 66 clk_core and 32 pclk flops, so the scan chain table
       of the integration notes is out of date (longest chain 782, pclk
       chain 384).
     - low
     - The table gives release 1.1's chains from the ECO's chain report.
     - scan shift check of ECO 1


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


6 Review of the spare plan
==========================

The spare plan of release 1.2 (S 13) and its insertion script were reviewed
by a reviewer who had no part in them, on the layout of a trial insertion
into release 1.1. The reviewer worked eight cases through them: a clk_emu
flop beside the south ports, a pclk status bit, a gate in the channels
between the vector banks, a spare flop on a clock leaf, a gate on a
clk_core path, the tie nets, idle power and room in the rows. The figures
come from the trial DEF, from the spare finder, and from static timing of
the trial and release 1.1 netlists with their parasitics at the slow (SS)
and fast (FF) corners. The channels gave no finding: each holds five or six
clusters, the cells there see a mean reach of 8 to 11 um and at most
20.7 um, and their two-pin nets are routed within 1% of the Manhattan length
at the median. The findings are listed below. S-1, S-3, S-8 and S-9 called
for a change of the insertion, which was made before the release run, and
the Fix column gives what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A fix needs a clk_emu flop beside ``inj_data[128]`` (187.6, 3.6 um).
       The nearest spare flop, spare_c09r00_flop_0 at 12.3 um, is on
       ``clknet_leaf_13__013594_`` (clk_core, check gate), and the nearest
       on clk_emu is spare_c06r00_flop_1 at 62.8 um. Beside ``inj_data[255]``
       the figures are 5.9 um (spare_c11r00, clk_core) and 30.8 um
       (spare_c13r00). A new pclk status bit finds spare_c02r01_flop_1
       10.5 um from the ``apb_prdata[0]`` register, on a leaf below the
       replay gate, which is closed while no replay is armed. Each pair
       takes the leaf whose driver is nearest, whatever its clock, so 170
       of the 180 spare flops are on clk_core (140 below the replay gate),
       10 on clk_emu and none on pclk.
     - high
     - The first flop of a cluster takes the leaf of the nearest flops,
       and so their clock and gate. Where a flop of another clock lies
       within 10 um, the second flop takes that clock's leaf (S 13.3). The
       trial after the change had 157 spare flops on clk_core, 16 on
       clk_emu and 5 on pclk. ``spare_clusters.txt`` of the layout lists
       the clock and leaf of every spare flop.
     - the insertion's count per clock. A reach check per clock (every
       flop within 25 um of an unused spare flop on its own clock) is not
       run.
   * - S-2
     - To use spare_c09r00_flop_0 on clk_emu, its CLK is cut from its leaf
       and wired 2.8 um to ``clknet_leaf_19__013590_`` (33 sinks, 28.3 um of
       wire), about 1 fF or 5% more load. Both leaves are then routed again
       from their drivers. In the trial such reroutes moved arrivals by
       1.3 ps at the median and up to 6.4 ps at SS and 3.7 ps at FF, while
       the worst FF hold is 9.8 ps on clk_emu and 7.3 ps on pclk. The new
       leaf was never passed through the leaf filter.
     - medium
     - The target leaf is chosen among leaves with at least 10 ps of hold,
       and the change is timed at FF with both leaves routed (I 12.3). With
       S-1 such a move becomes rare.
     - sign-off run of the metal-only change (hold at FF). The choice of
       the target leaf is not covered.
   * - S-3
     - Clusters along the east edge take leaves whose drivers are far away,
       because nearer leaves are taken or passed over and the distance is
       measured to the driver. The leaf of spare_c15r01
       (``clknet_leaf_51__013594_``) grew from 19.7 to 91.5 um of wire, its
       driver 77.0 um away. Those of spare_c14r01 and spare_c14r00 (clk_emu)
       grew by 61.4 and 54.3 um. Their flops arrive up to 6.4 ps later at
       SS, against a median shift of 1.3 ps over the 90 leaves, which
       gained 792.7 um of clock wire in all.
     - medium
     - The distance is measured to the nearest sink of the leaf, and a
       leaf takes up to four spare flops, two clusters, before a farther
       leaf is used. A leaf whose nearest sink is more than 10 um away is
       not refused.
     - spare sign-off run (timing and skew). The distance rule has no
       check of its own.
   * - S-4
     - A spare flop joins a clock leaf. The 90 leaves chosen had 10.4 to
       14.6 ps of hold before (median 11.8 ps). The largest loss was 2.9 ps
       on a leaf (spare_c14r01, 13.6 to 10.7 ps) and 3.1 ps on one flop,
       and six leaves end below 10 ps (``clknet_leaf_327__013591_`` and
       ``clknet_leaf_328__013591_`` at 8.8 ps). The worst FF hold stays
       5.7 ps on clk_core and 7.3 ps on pclk and falls from 10.4 to 9.8 ps on
       clk_emu.
     - low
     - None needed. Hanging the flops on leaves is the right choice,
       because a fix that connects only D and QN leaves the signed-off
       clock wire as it is. The 10 ps filter covers the worst shift of
       6.4 ps, and with S-3 the shifts stay near the median.
     - spare sign-off run (hold at FF), and the before-and-after slack
       table of the insertion
   * - S-5
     - A NAND2 spare at 25 um costs 80.3 ps and an inverter pair 82.1 ps at
       SS, and every cell has a spare of each kind within 22.4 um, so one
       gate in series fits on any endpoint with 93.75 ps of setup slack.
       In release 1.1, 140 clk_core endpoints have less (worst 31.9 ps),
       mostly in the units a fix is likely to touch: 98 in the delta
       expander (74 of them ``head_record`` bits), 31 in the log reader,
       and 11 in five other units. At 31.9 ps a NAND2
       spare must lie within about 6 um. A fix of two or three gates in
       series, such as a state decode, costs about 16 ps a level more, so
       it reaches about 24 or 18 um.
     - medium
     - Section 13.1 states the budget per gate in series and names the
       units whose endpoints have less than 93.75 ps. A list of those
       endpoints with the distance a spare may lie from them is not
       written.
     - not covered. The finder's reach check is geometric only.
   * - S-6
     - Each TIELO drives 14 inputs and each TIEHI 11. Tie nets are 4.9 um
       (low) and 3.4 um (high) long at the median, and 11.6 um at most
       (spare_c05r01_lo, where legalization spread the cluster over
       7.2 um). Eleven tie nets exceed 8 um. The insertion runs no antenna
       check of its own, and its router reported no violation. An antenna
       check of the trial DEF with the kit's LEF finds no violation on any
       of its 60,348 nets. DRC and LVS of the GDS were not run here.
     - low
     - None needed. A fix cuts only its own inputs from a tie net, and a
       tie cell left without load may stay (I 12.3).
     - spare sign-off run (antenna, DRC and LVS on the GDS)
   * - S-7
     - Idle power with 180 clocked spare flops. 176 are on leaves below
       the replay, check and emulator gates, which are closed when idle,
       and 4 are on ungated leaves (spare_c04r01 on clk_core, spare_c05r00
       on clk_emu). From the typical Liberty (0.63 to 1.26 fJ of clock
       energy a cycle, 0.49 fF a clock pin) and the 792.7 um of added leaf
       wire, full load rises by 0.23 to 0.35 mW and idle by about 5 uW,
       plus 1.0 uW of leakage. The idle share goes from 5.36% (1.50 of
       28.00 mW) to about 5.3%, against the limit of 15%.
     - low
     - None needed. The pclk and ungated clk_emu flops of S-1 add below
       1 uW each at idle.
     - spare sign-off run (power of the full and idle workloads)
   * - S-8
     - Legalization moved the spare cells 843.6 um in all and 4.56 um at
       most, and no start cell moved. The widest cluster spans 7.15 by
       2.97 um (spare_c05r01), and two grid clusters have a cell more than
       the planned 5 um from their point (spare_c03r07 5.37 um,
       spare_c09r03 5.03 um). The script reports the displacement but
       fails on none. A fix of ten gates and two flops fits one cluster
       only when its mix is the cluster's. A fix with two XOR2 or three
       flops takes a second cluster, which lies up to 36 um from a cell
       (3.4% of the cells are farther than 25 um from their second XOR2).
     - low
     - The insertion fails when legalization moves a spare more than
       5 um. A fix beyond one cluster's mix takes a second cluster, up to
       36 um away (I 12.3).
     - the insertion script (5 um bound) and the spare finder's reach
       check (25 um to the cluster centre)
   * - S-9
     - 34 of the 38 clusters added along the macros carry a plain grid
       name, because a letter is appended only when the grid point has a
       cluster of its own (spare_c03r04 lies 10 um from its point in x
       and in y). spare_c15r01 and spare_c15r07 name a column whose point
       (x = 312.16 um) is outside the core. The integration notes give 89
       clusters, 51 on the grid, and the trial has 90 and 52.
     - low
     - Section 13.4 describes the names as made (a letter only where the
       grid name is taken), and names are held to columns 0 to 14 and rows
       0 to 7. The integration notes take their counts from the release
       run.
     - spare finder's naming check (nearest grid point). The letter rule
       has no check of its own.
   * - S-10
     - Section 10.2 places the APB logic at the west edge, but
       apb_registers lies at x 59.6 to 183.2 um and y 24.8 to 41.3 um in
       the south band, with its read data registers at x 60 to 62 um and
       the read mux between x 60 and 110 um. Clusters spare_c02r01,
       spare_c03r01, spare_c03r01b, spare_c04r01 and spare_c05r01 reach
       the mux within about 15 um, and pclk paths have 4,328 ps of setup
       slack, so only the clock of the flop (S-1) limits a pclk fix.
     - low
     - Section 10.2 gives the place of the APB logic as laid out.
     - the specification text only


7 Review of ECO 2
=================

The count wait of release 1.3 (S 14) and its metal-only implementation were
reviewed apart from their design. The review read the
specification and register rules, the RTL patch on the ECO 1 copy, the
spare mapping and the change script, and two trial layouts made from
release 1.2's final database. The first has three spare flops and a count
wait started by either reset. The second has four spare flops with
count_wait cleared by the resets and DONE held for count_copied, which is
the change as it now stands. Figures are from the second trial unless a
finding says otherwise.

Simulations and checks were run besides the reading. The APB register
logic of each trial netlist (the fan-in of the 377 registers of
apb_registers and of the spare flops, 1,488 gates in the second trial, with
the cell functions of the typical Liberty) was simulated in Icarus Verilog
against the patched apb_registers, for three seeds of 40,000 pclk cycles
with random APB accesses, random toggles from clk_core and resets of both
kinds. Each trial matched the RTL it was made from in every register and
output, in function mode (scan_en 0), and in one seed the wait ended 645
times and DONE rose 559 times. The same simulation finds release 1.2's
netlist equal to the release 1.2 RTL and different from the 1.3 RTL within
50 cycles. A directed run of apb_registers alone gave the reset outcome of
E2-1. The scan shift check and the spare finder were run on the second
trial.

The following cases gave no finding. A read of CHECK_COUNT or CYCLE in the
first pclk cycle after a STATUS read that returned DONE, or after BUSY fell
at the end of an aborted replay, returns the final values. Read data are
taken in the setup phase, and the copy that ends the wait was requested at
least one pclk edge after busy_sync fell, while the counts settle two
clk_core cycles after the last compare and the core's busy falls only after
four idle cycles. The wait ends within the eight pclk cycles of S 14.1. A
divergence in the last window reaches pclk through the event handshake about
three pclk cycles after its compare, ahead of DONE, so the DONE handler
finds DIV_* in full, and the rule of S 14.3 for the DIVERGENCE handler holds
as stated. An ARM in the wait is refused, a DISARM in the wait reaches a core
that is not active, and an ARM right after DONE raises BUSY on the next edge
through arm_in_flight. Each reset alone and both together leave
count_request and done_low defined from the second pclk edge of the reset.
In the layout no start cell moved, no clock net was routed again (31 nets
changed route and 18 are new), and no net has an M1 wire, only V1 vias at
the pins. Paths through the new nets keep at least 8,959.7 ps of setup at
SS and 25.97 ps of hold at FF (spare_c03r01b_flop_1 to the SI of
``cycle[5]`` in shift). The worst pclk setup at SS moves from 4,328.5 to
4,327.9 ps, and the worst FF hold of each clock stays at 5.7 ps or more, as
in release 1.2.

The findings are listed below. E2-1 called for a change of the RTL and the
mapping, which was made, and the Fix column gives what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2-1
     - In the first version every rst_pclk_n set ERROR.CORE_RESET and
       INT_STATUS.ERROR, alone or with the other resets, power-up included.
       The synchronizer of the core reset into pclk resets to 1 and reads 1
       for two pclk cycles after rst_pclk_n ends, core_reset_seen resets to
       0, and count_wait at 1 made the busy view 1, so the core reset term
       fired in the first cycle after the reset. In release 1.2 the busy
       view is 0 there. The directed run read ERROR 0x08 and INT_STATUS 0x2,
       and the bench runs idle, reset_alone, reset_all, registers and
       count_reset failed on ERROR 0x08. The first trial netlist matched
       that RTL, so it carried the fault too.
     - high
     - count_wait is cleared by either reset, and STATUS.DONE also waits
       for count_copied, which the first copy after a reset sets (S 14.2).
       The busy view is 0 after a reset, and the directed run reads ERROR
       0. The second trial matches this RTL.
     - reset_all, idle and registers (ERROR reads 0 after the resets),
       count_reset (pclk reset and both resets in the wait)
   * - E2-2
     - The change uses four of the five pclk spare flops. Only
       spare_c08r01_flop_1 at (171.5, 30.8) um is left, and the spare
       finder's pclk flop reach grows from 43.8 um in release 1.2 to
       121.2 um (``apb_prdata[5]``). Only 74 of the 377 flops of
       apb_registers lie within 25 um of it, so the next fix that needs a
       pclk register will mostly find no pclk spare flop in reach.
     - medium
     - None for this change, which needs all four registers. Such a fix
       moves a spare flop of another clock to a pclk leaf by the rule of
       I 12.3. The nearest, spare_c04r01_flop_0 (clk_core) and
       spare_c04r01_flop_1 (clk_emu), lie 6.3 and 7.7 um from this change.
       I 13.4 lists the spare flops left per clock after release 1.3.
     - eco2-spares (flop reach per clock, reported without a limit)
   * - E2-3
     - The four spare flops lie 25.4, 27.9, 49.9 and 50.2 um from the
       centre of the change, against the reach of 25 um in S 13.1, and the
       nets of count_copied and done_low run about 50 um. S 14.4 does not
       say why this is allowed.
     - low
     - None needed in the layout. The reach of S 13.1 is a clk_core budget,
       and the pclk paths through the new nets keep 8,959.7 ps of setup at
       SS and 25.97 ps of hold at FF. S 14.4 now says so.
     - the change's slack table at both corners, and sign-off slack in
       both modes
   * - E2-4
     - S 14.1 says that CHECK_COUNT and CYCLE read in the first pclk cycle
       after BUSY falls at the end of an aborted replay hold the final
       values. count_read tests DONE and both handlers, and count_reset
       tests resets and CONTROL writes in the wait, but no test reads the
       counts at once after a DISARM or an error ends a replay.
     - low
     - count_read should disarm a cut case in its last window, poll STATUS
       back to back until BUSY falls, read CHECK_COUNT, CYCLE_LO and
       CYCLE_HI at once, and compare them with the same registers read
       20 pclk cycles later. The bench now aborts a cut diverge replay by
       rst_emu_n in count_reset and compares the reads at once after BUSY
       falls with those 300 ns later. An abort by DISARM or an error is
       still not read at once.
     - count_reset (emu-reset abort); DISARM and error aborts not covered
   * - E2-5
     - After rst_pclk_n alone that follows a replay ended with DONE, DONE
       rises again with the first copy and sets INT_STATUS.DONE (S 14.1),
       which release 1.2 did not do. A host that enables the DONE interrupt
       after its own reset is interrupted for the last replay. count_reset
       reads STATUS, CHECK_COUNT and ERROR after the pclk reset, but not
       INT_STATUS.
     - low
     - None in the design, since the outcome is specified. count_reset
       should check that INT_STATUS.DONE reads 1 once DONE has returned,
       which it now does.
     - count_reset (pclk reset alone)
   * - E2-6
     - All four flops are spliced into chain 4, the pclk chain, ahead of
       ``index_base[22]``, ``cycle[5]``, ``log_base[10]`` and
       ``u_pclk_reset.stage[0]``, and the chain grows from 384 to 388 flops
       (the longest has 782). The mapping refuses a chain that gains an
       odd number of flops, so that its scan output keeps its polarity,
       while the first trial put three on chain 4. This rule stands only in
       the mapping script, and the chain's test patterns must be made again
       in either case, since its length changed.
     - low
     - I 13.3 states the rule, which the mapping keeps. The scan shift
       check passes on the second trial (16 chains, 11,835 flops).
     - scan shift check of release 1.3 (every chain)
   * - E2-7
     - S 14.2 says that done_low is 1 from the first pclk edge of a reset,
       since STATUS.DONE is 0 then. A reset that arrives while DONE is shown
       finds DONE at 1 in the cycle before that edge, so done_low is 0 after
       the first edge and 1 from the second. INT_STATUS.DONE cannot be set
       in between, because count_copied holds DONE at 0 from the first edge.
     - low
     - S 14.2 now reads "from the second pclk edge of either reset".
     - the specification text only


8 Review of the 1,200 MHz grade
===============================

The plan of the 1,200 MHz grade (S 15) and its change of the logic were
reviewed by a reviewer who had no part in them. The review read S 15
against sections 6, 9, 11 and 13, the patch on release 1.3's sources, the
constraints and the grade's sign-off configuration, the timing of release
1.3's routed layout with clk_core at 0.8333 ns, and the grade's first
placement.

Simulations and checks were run besides the reading. The log reader of the
grade and that of release 1.3 were each run in Verilator against a memory
model of their own, with in-order bursts, random ``axi_arready``, random
gaps in ``axi_rvalid`` and random latency, and with the expander, host and
index inputs stalled in five patterns (always ready, half at random, stalls
of up to 40 cycles, every other cycle, one cycle in three). Each of three
seeds ran 2,000 runs: half ran the index and the log to END, a quarter were
stopped and a quarter reset at a random cycle. In the full runs both
versions gave the same records in the same order, with the same kind,
``record_below`` and mask prefixes, and the records matched the log. In
every run no record was presented while stopping, ``axi_rready`` was 0 in
reset, and ``idle`` never read 1 while the memory still owed a burst. In
each seed the port register held a beat behind two full registers in about
73,000 cycles, a stop found a beat in it about 290 times and a reset about
320 times. host_staging of both versions was driven with the same stimulus
for 400,000 cycles, with stamps near C across the 16-bit boundaries, stale
entries, resets and starts. Every output matched cycle for cycle, and the
grade's ``log_error`` equalled release 1.3's one cycle later in all of about
100,400 stale-stamp flags, except where a reset or start came between.
checkpoint_seek of both versions gave the same start address or the same
SEEK error in 20,000 seeks over tables of 1 to 256 entries, with R on,
between and below the entries, and with bad counts. The grade's seek took
191 cycles on average against 186.

The following cases gave no finding. On release 1.3's layout at 0.8333 ns
the first stage of the cycle-match loop keeps 259.5 ps of setup slack at SS
(its worst path to the match register starts at the core reset), and the
second keeps 182.4 ps to the host bank's address with the macro's 50 ps
setup. An AXI input counted from the mean clock arrival (289.5 ps) loses
81.2 ps in the pin and input buffer and up to 39.6 ps to the reader's early
leaves, which leaves about 286 ps where the port register needs none, and
the AXI control inputs keep 84.1 ps or more. At the new ratios the
injection loop of S 9.3 takes 15.0 ns, in which 3.75 vectors leave against
6 in flight, and the return loop 13.3 ns, in which 6.7 of 64 beats arrive.
The reset chains of S 6 take 52.5, 56.0 and 40.0 ns against 60 ns. The
work per design cycle is set by the injection port, so only the clock part
of full-load power grows with the frequency. Even with all idle power scaled
by 1.125 and only the clock part of full load, idle is 1.71 of 28.74 mW,
5.9%. The first placement has 15.0% SLVT cells, and its hold at the fast
corner with ideal clocks is that of release 1.0's first placement (clk_emu
-29.3 ps on 257 endpoints against -29.9 ps on 261).

The findings are listed below. None called for a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - S 15.6 gives 9,442 um2 for standard cells below the 57% bound, but
       the floorplan check counts every placed cell except fillers, and the
       taps take 209.4 um2. In the check's measure the first trial is at
       55.92% (8,740.3 um2 of cells, 209.4 um2 of taps, 16,619.7 um2 of
       macros), 492.7 um2 below the bound. The budget adds about 665 um2
       (tree and hold repair 500, spare clusters 155, pclk spare flops 10),
       which gives 57.38%, 172 um2 over. Release 1.0 grew by 496.3 um2
       from its first placement to its final layout in the same measure.
     - high
     - S 15.6 counts the taps, which leaves 9,232.9 um2 for standard cells
       and about 8,570 um2 at placement. The grade needs about 172 um2 less
       than the first trial with its additions (the port register alone is
       514 scan flops, about 187 um2), or a higher bound of the check with
       a written reason from a routed trial. Done: the grade's placement
       and repair spend slack beyond the target on area (run 017, trial
       3), and the bound is unchanged. Run 018's final layout has 9,108.6
       um2 of cells with its 91 spare clusters, 56.7% in the flow's
       report.
     - the floorplan check on the grade's final layout in ``make signoff``
       (run 018, 56.7%, passed) and on its placed layout in CI (55.9%,
       passed)
   * - G-2
     - No make target runs the floorplan check on the grade. The CI job of
       the grade stops at its synthesized netlist, while each ECO level is
       checked on its final DEF. Run by hand with the grade's settings
       (``--config flow/config_1200.mk``) on the first trial, the check
       fails on MAX_ROUTING_LAYER, CORE_AREA and DIE_AREA, because it reads
       only the export lines of the file it is given, and those come from
       ``flow/config.mk`` by include. With ``flow/config.mk`` it passes
       (55.9%, 16 chains).
     - medium
     - The check follows include lines, and make runs it on the grade's
       placed and final DEFs as on the other levels. Done.
     - ``make grade-check-floorplan`` with its fault twin in ``make
       signoff`` (run 018, final DEF: the check passed, and its twin,
       which did not move the grade's FIXED pin, passed after its fix on
       the same build) and in CI (placed DEF, both passed)
   * - G-3
     - In the reach table of release 1.1 an inverter pair at 25 um adds
       82.1 ps, which leaves 1.2 ps of the grade's 83.3 ps for detours and
       vias, against the 11 ps of S 13.1. The pair uses the whole budget at
       25.4 um, and keeps 11 ps up to 21.6 um. S 15.8 keeps the 25 um reach.
       The reach script fixes the period at 937.5 ps, so the grade's table
       of S 15.8 would again be made at 93.75 ps.
     - medium
     - Either the grade's reach is 21.6 um, with a grid pitch of about
       16.6 um, about 30 more clusters and about 55 um2 more for the budget
       of G-1, or S 15.8 states that 25 um leaves about 1 ps. The reach
       script takes the period from CLK_CORE_PERIOD in either case. Done:
       S 15.8 states that the 25 um reach leaves about 1 ps, and the reach
       script reads CLK_CORE_PERIOD. The reach is kept at 25 um, since
       the outline has no room for 30 more clusters (S 15.6).
     - the spare finder's reach and per-clock spare flop reach on the
       grade's final layout, each with its fault twin (``make
       grade-spares-reach``, ``make grade-spares-flop-reach``, run 018),
       and the grade's reach table at 83.3 ps (``make grade-tables``,
       ``runs/grade_spare_reach.txt``): the budget is used up at 25.4 um
       by the NAND2 and buffer pair and at 25.5 um by the inverter pair
   * - G-4
     - S 15.7 compares its 1.6% with the 2.5% limit, but the block keeps
       1.5% of that limit and the chip grid 1.0% (S 12, I 7). At 1.6% the
       chip grid would have 0.9%. Release 1.3 has 1.38% at 139.38 mW, so
       the plan's own 150 mW gives 1.49%.
     - low
     - S 15.7 gives 1.49% against the block's 1.5%, and the grade's static
       drop is read against 1.5%. Done in S 15.7.
     - the grade's sign-off ir check (run 018), which holds 2.5% only. The
       1.5% share is read from its report.
   * - G-5
     - S 15.2 takes 240 ps as the typical access time and 264 ps with the
       macro derate. The Liberty view gives 218 ps, and 239.8 ps is the
       derated figure of the path reports. The 50 ps offset is counted as
       gain, but the capture registers of both stages sit on early leaves.
       On release 1.3's layout at 0.8333 ns the index bank's clock arrives
       at 236.6 ps and probe_fits at 244.8 ps, so with 25.2 ps of
       reconvergence the gain is 33.4 ps. The logic and wire then have
       833.3 + 33.4 - 28 - 23.6 - 239.8 = 575.3 ps, not 568 ps.
     - low
     - S 15.2 gives 218 ps typical and 240 ps derated, and counts the
       offset against the capture register's clock. The conclusion stands,
       since the 48-bit compares took 640 to 645 ps. Done in S 15.2.
     - the specification text, and the stage report of run 018's layouts
       (``runs/grade_budget.txt``): the index and host stages keep 174.2
       and 132.1 ps on the grade


9 Review of the repair of both grades
=====================================

The repair of releases 1.3 and 2.0 (S 3.6, S 6, I 1.4 and I 2.2, made as
ECO 3 and as ECO 1 of the 1,200 MHz grade) was reviewed by a reviewer who
had no part in it. The review read the RTL and bench patches on both
grades' sources against the specification and the register rules, and
worked the cases below in the testbench under the sign-off command, with
monitors and mutants of its own on copies of the repaired sources.

The following cases gave no finding. A quiet log with R in the middle of a
window checked windows 1 and 2 and left the partial window 0 unchecked, and
a DISARM while a CHECKSUM record waited went idle. With the unreset state
of the new registers randomized, the results were those with zeros, since
no record is taken before the first arm. The bank row of a waiting record
is written three cycles after the compare read that frees it, so the write
never meets the read. A flush by error, DISARM or arm drops a waiting
record. A record at the END stamp, CHECKSUM records below R, a window
without a CHECKSUM record and a full host queue were worked through the RTL
with no deadlock. Across the pclk reset, the sweeps of the reset over the
event passed on both grades, and an acknowledge in the first cycle of the
reset in clk_core is not sent again. The acknowledge receiver of the
registers and the abort receiver of the return port act on a toggle change
only outside the reset that clears it, so they were left unchanged. A held
APB access is taken at the fourth pclk edge after rst_pclk_n rises, while
STATUS.CORE_IN_RESET is 1, and completes at the fifth, and a held write is
acted on once.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The checksum limit was a window number of 38 bits, set to R's
       window + 256 at the arm and to the compared window + 257 after each
       compare. For windows within 256 of 2^38 it wrapped: a CHECKPOINT and
       CHECKSUM at 0xFFFF_FFFF_E000, END one window later and R =
       0xFFFF_FFFF_E800 left the CHECKSUM waiting for ever and the replay
       busy, where release 1.3 ends with DONE and CYCLE = R.
     - low
     - The limit has 39 bits, and the record's window is compared with a
       leading 0. Done in the RTL patch.
     - bench ``top_window`` (after ``errors``), which fails on the 38-bit
       limit and passes on the released RTL and the repair of both grades
   * - R-2
     - In ``pclk_reset_event`` a second delivery of an event that had
       reached pclk before the reset passed, since the check took either
       outcome.
     - low
     - The check requires ERROR, INT_STATUS and DIV_* to stay 0, with no
       second irq, after such an event.
     - bench ``pclk_reset_event``, which fails on the mutant that sends
       an acknowledged event again
   * - R-3
     - Nothing checked that a kept event is set by the eighth pclk edge
       after rst_pclk_n rises (S 6). A send delayed by 150 clk_core cycles
       passed.
     - low
     - The test records the pclk edge of the first irq after the reset and
       holds it to the bound.
     - bench ``pclk_reset_event``, which fails on the delayed send
   * - R-4
     - Nothing checked the timing of a held APB access (I 1.4). apb_pready
       held low for a second cycle after the reset passed.
     - low
     - The test samples apb_pready on pclk edges 1 to 8 after rst_pclk_n
       rises and requires completion at edge 5.
     - bench ``apb_reset_access``, which fails on the longer wait


10 Review of the second repair
==============================

The second repair (S 6 and S 16, made as ECO 4 and as ECO 2 of the
1,200 MHz grade) keeps in clk_core the bits of each event acknowledged in
the 40 clk_core cycles before the pclk reset reaches it. Its first form was
reviewed by a reviewer who had no part in it, on the sources of both
grades, in the testbench with monitors and mutants of its own. One cycle of
synchronizer uncertainty was emulated by a third stage in either crossing
into clk_core.

The following cases gave no finding. The bench passed at both grades, with
every kept event set at the eighth pclk edge after rst_pclk_n rises. At the
bench's clock phases the pclk reset reached clk_core 10, 21 and 32 cycles
after the acknowledge of an event set on edges 2, 1 and 0 (edge 0 being the
last before the fall), 36 cycles for edge 0 at 1,200 MHz, and 42 to 48
cycles for edge -1, as the derivation gives. An acknowledge in the same
cycle as the reset is restored as the event in flight; the mutant that
restores only an unacknowledged event fails ``pclk_reset_event``, and so do
windows of 30 and 50 cycles. With either crossing one stage longer nothing
was lost. A kept event that met a second pclk reset, 48 trials, was set
once. A DONE event sent again has no effect in pclk, where INT_STATUS.DONE
follows the count copy (S 14.1). The bound of S 14.1 item 1 holds by a
cycle argument, a core reset clears the kept bits, and the reset X check
passed on the repaired RTL of both grades.

The two-slot form that mends R-5 was reviewed again by another reviewer
with no part in it, with a count of sets per event bit against S 6 as the
oracle. A divergence followed by DONE, with rst_pclk_n falling 1 and 9 ns
after each of 13 edges around the divergence (216 checks), and a log error
followed by an emulator-reset abort 30 ns later, over 11 abort times and
14 fall edges (1,328 checks), matched the oracle at both grades. So did a
kept event meeting a second pclk reset 5 to 125 ns after the first rise.
With the crossing of the pclk reset into clk_core held back one cycle,
the repaired RTL passed every test and probe. A third acknowledge comes at
least 63 cycles after the first, when the first has expired. The reset X
check with the slots and the event state sampled passed, 42,197 samples
known after 5 resets.

The findings of both reviews are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-5
     - The first form reloaded one count on every acknowledge and kept the
       older bits while it ran. Acknowledges come 32 cycles apart at
       1,066.7 MHz and 36 at 1,200 MHz, so a divergence set on edge -1 to
       -3 and followed by DONE was set again after the reset, at both
       grades, and so was a log error followed by an emulator-reset abort.
     - medium
     - Two slots, each with its own count from its own acknowledge.
     - bench ``event_chain`` (after ``backpressure``), which fails 3 of 61
       checks on the first form at both grades
   * - R-6
     - Two mutants of the first form passed the bench: bits accumulated
       without the count's mask, which sets an earlier replay's error
       again, and bits not accumulated, which loses the older event when
       the reset crosses one cycle after the second acknowledge.
     - low
     - ``event_chain`` runs a log error replay first and takes the trials
       in which the divergence reached pclk before the fall first.
     - ``event_chain`` fails on the accumulating mutant with ERROR.LOG set
       again. A zero-delay bench never crosses the reset one cycle late,
       so the bench leaves the older slot unchecked; the own check of
       R-8 runs it one cycle late.
   * - R-7
     - The derivation was loose: the window did not count from each
       acknowledge, the edge before the last one lies at least 41 cycles
       ahead rather than over 41, and an event set on the last edge is set
       again only if the synchronizer takes the fall on the next edge.
     - low
     - The comment in core_control and S 6 and S 16 say so.
     - --

   * - R-8
     - The bench never uses the older slot. The acknowledge of an event set
       on the third edge after the fall reaches clk_core in the same cycle
       as the pclk reset in a zero-delay bench, so the slots are cleared
       before a move. Leaving the older slot out of the restore, or merging
       old bits into it, passes ``event_chain`` and ``pclk_reset_event``;
       with the reset's crossing held back one cycle the first fails.
     - medium
     - None in the RTL. An own check runs the bench with a third stage in
       the synchronizer u_pclk_reset_core, which brings the reset into
       clk_core one cycle late.
     - own check ``make grade-eco2-check-crossing-late`` (and ``eco4-``):
       20 of 20 tests pass at both repair levels; its fault twin, the
       older slot left out of the restore, fails ``event_chain`` in 2 of
       61 checks (run 021). Old bits merged into the older slot pass it,
       since that fault shows only with three acknowledges close together;
       the own check ``make grade-eco2-check-kept-slots`` (and ``eco4-``)
       drives core_control alone with three and fails on it (run 021)
   * - R-9
     - The bench accepts windows of 36 to 41 cycles over both grades. At
       41 an event set on the edge before the last one would be restored
       when the two crossings resolve a cycle apart, which a zero-delay
       bench does not show.
     - low
     - None: 40 cycles leave one cycle at 1,066.7 MHz.
     - --

Not checked: gate-level simulation, real metastability and the rst_pclk_n
synchronizer taking the fall one edge late, sweeps of the clock phases, a
trial of rst_core_n overlapping rst_pclk_n with an event in the window,
three events close together in the whole design's simulation (run 021's
kept-slot bench drives core_control alone), a pclk reset during an ARM or
a refused ARM, and a host write of ERROR racing a bit set again.

.. =============================================================================
.. 021_kept_slots.rst : sign-off of release 2.2, kept-slot checks, area trials
.. =============================================================================

=================================================================
Run 021: sign-off of release 2.2, kept-slot checks and area trials
=================================================================

Run 021 repeated the sign-off run of ECO 2 of the 1,200 MHz grade (release
2.2, ``pandanus_rpi_1200_eco2``), which run 020 had left without a verdict,
and signed it off, added two own checks of the kept slots of core_control
at both repair levels (design review, R-8), and tried three settings
against release 2.2's utilization miss. It ran in run 020's working build, whose layouts
``make grade-eco2-layout`` rebuilt unchanged from the checkout of commit
03db051 (the final DEF's SHA-256 bae9ed42... as in the release notes,
section 7.2).


0 Verdict
=========

Release 2.2 passed. Its sign-off run (``signoff run
signoff/pandanus_rpi_1200_eco2.toml -j 8 --record``) started at 02:07
from the checkout of commit 03db051, whose sign-off inputs later commits
of the run left unchanged (they changed own checks and documents only),
and ended at 05:57 after 13,788 s with SIGNOFF PASS, 29 checks, and wrote
its first record (15 figures in ``runs/signoff.csv``). Its constraint
audits took from about 02:20 to 05:57, two single-thread processes timing
each port alone in each mode (1,291 and 1,323 entries in their last
per-port pass, function and shift).

======================  ===========================  =====================================
Level                   Release                      Verdict
======================  ===========================  =====================================
pandanus_rpi_1200_eco2  2.2, writing its record      SIGNOFF PASS, 29 passed, 15 figures
======================  ===========================  =====================================

The last lines of the run (``build/signoff/pandanus_rpi_1200_eco2.log``)
are listed below.

::

  PASS  clocks       16 of 16 items passed, 13784 s
  PASS  constrained  19 of 19 items passed, 13785 s
          note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_emu_n, rst_pclk_n
  PASS  exceptions   3 of 3 items passed, 13785 s
  PASS  sdc          23 of 23 items passed, 13788 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_replay_mcps=250 bench_cycles=7800 synth_cells=45535 die_area_um2=47701 core_area_um2=45723 cell_area_um2=9252.2 wire_length_um=7.2355e+05 power_mw=150 period_ns=0.8333 setup_slack_ns=0.038815 hold_slack_ns=0.004423 timed_endpoints=54745 exceptions=22 excepted_endpoints=1070 max_delays_ns=12.833
  SIGNOFF PASS pandanus_rpi_1200_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The checks that passed are lock, placement, size, structure, grid, design,
crossings, frozen (4 of 4), lvs, equiv, electrical, parasitics, corners,
slack (36 of 36), bench (18 of 18), coverage, power, rtl, ir, routing,
gatesim, macros, drc, mutants, clocks, constrained, exceptions, sdc and
goals. The worst slacks of its timing reports, the same as in run 020's
stopped run, are setup +38.8 ps (function, SS), +186.0 ps (TT) and
+247.6 ps (FF); hold +9.0 ps (function, FF) and +4.4 ps (shift, FF);
shift setup +4.82 ns at SS. The
clocks audit found the port registers of clk_core within 6.7 ps of their
mean arrival at SS (limit 41.7 ps) and the worst clock slew 39.1 ps at TT
(limit 60 ps). The rtl check leaves 44 compare points of the divergence
checker's CRC state to 20,000 random cycles, and mutants 14, 21, 22, 28
and 90 survive the mutant check, as in release 1.5.

``make grade-eco2-check-targets`` with this run's report in place of the
power run's passed (TARGETS CHECK PASS: idle 1.70 mW against 31.81 mW,
5.3%), and so did ``make eco4-check-targets`` with release 1.5's sign-off
report of run 020 (1.60 mW against 28.05 mW, 5.7%).


1 Late crossing of the pclk reset
=================================

In a zero-delay bench the acknowledge of an event set on the third pclk
edge after rst_pclk_n falls reaches clk_core in the same cycle as the pclk
reset, so the older of core_control's two kept slots is never restored
(design review, R-8). ``make eco4-check-crossing-late`` and ``make
grade-eco2-check-crossing-late`` (``checks/crossing_late.py``) copy the
level's RTL, give the synchronizer ``u_pclk_reset_core`` a third stage,
which brings the pclk reset into clk_core one cycle later and changes
nothing else, and run each of the bench's 20 tests alone in the simulator
with kit cell models and the project's macro models.

===================================  ===============  ===============
Result                               Release 1.5      Release 2.2
===================================  ===============  ===============
Tests passed, with the late crossing 20 of 20         20 of 20
Checks in them                       2,809            2,809
Fault twin: older slot left out of   ``event_chain``  ``event_chain``
the restore                          fails, 2 of 61   fails, 2 of 61
===================================  ===============  ===============

The fault twin fails on the trial with the pclk reset at edge 0 of the
divergence followed by DONE: irq is not seen to rise after the reset (the
bench reports edge -1), and INT_STATUS reads 0x00000004, DONE alone, with
DIV_WINDOW 0, so the divergence is lost.
A copy in which the older slot merges the recent bits into its own at each
acknowledge passed ``event_chain`` (61 checks), ``pclk_reset_event``
(195), ``errors``, ``diverge`` and ``reset_sweep`` with the late crossing,
in a run by hand on a scratch copy of release 2.2's RTL. That fault shows
only when three acknowledges come close together, which no bench test
makes.


2 The kept slots alone
======================

``make eco4-check-kept-slots`` and ``make grade-eco2-check-kept-slots``
(``checks/kept_slots_tb.sv``, ``checks/kept_slots.py``) drive core_control
alone from the rule of the specification, section 16: the event in flight
and each event acknowledged in the 40 clk_core cycles before the pclk
reset go back to pending. Each trial raises an AXI error, a seek error and
a log error, each sent alone while the one before is in flight; a model of
the pclk side acknowledges each request D cycles after it sees it, so the
acknowledges come D + 4 cycles apart, and the pclk reset reaches clk_core
k cycles after the third. D takes 29, 31, 33 and 35 (acknowledges 33 to
39 cycles apart, against at least 32 at 1,066.7 MHz and 36 at 1,200 MHz)
and k takes 1 to 50. The first request after the reset must carry each
event acknowledged up to 42 rising edges before the reset (40 cycles and
the synchronizer's two) and no other.

=============================================  ============  ============
Copy of core_control                           Release 1.5   Release 2.2
=============================================  ============  ============
Level's RTL: trials, checks failed             200, 0        200, 0
Fault twin: older slot merges the recent bits  16 of 1,200   16 of 1,200
=============================================  ============  ============

The fault twin sets again the AXI error acknowledged 69 edges before the
reset (D = 29, k = 3, first failing line). On release 2.2's RTL by hand,
the older slot left out of the restore failed 16 checks, and windows of
39 and 41 cycles (``ACK_KEEP``) 8 each. The bench does not model a
synchronizer that resolves a cycle late, and core_control runs alone, not
in the whole design.


3 Area trials of release 2.2
============================

Release 2.2 fills 57.04% of the core, 19.3 um2 over the floorplan check's
bound (run 020, section 2). Three trials started from the level's
databases in scratch folders, at four to six threads, and stopped after
global routing; areas are the standard cells of the database (without taps
and macros), against 8,948.3 um2 after the tree and 9,053.2 um2 after
global routing in the level's own layout.

- Power recovery after global routing's repair, on 25% and on 60% of the
  paths, ran in a hook, since the flow's own step stopped at its power
  report, which needs one scene named when both modes are loaded. Both
  resized 5,589 cells, 1,035 up, 1,034 down and 3,520 by threshold, and
  gave back 0.3 um2; the flow's setup slack fell from 15.0 to 10.1 ps.
- A hold margin of 3 ps instead of 5 ps inserted 1,562 hold buffers after
  the tree (1,561 with 5 ps) and 1,563 after global routing (1,572), and
  ended global routing at 9,069.8 um2, 16.6 um2 more.
- Repair of setup alone after the tree, leaving hold to global routing,
  where the wires are known: 8,821.9 um2 after the tree, then 2,982 hold
  buffers after global routing against 3,133 over both stages, and
  9,048.0 um2, 5.2 um2 less.

The hold buffers are not marginal: 1,029 endpoints violate hold after the
tree, and the repair inserts about three buffers each whatever the margin.
In the final layout the 1,908 chains of hold buffers end at 750 scan
inputs and 696 data inputs, 502 of them in the log reader. Specification,
section 15.6, reports the same for power recovery and a 2 ps margin on the
grade's first trials. No trial was kept, and the miss stays in
``signoff/pending``.


4 Rows marked 'tool:'
=====================

The early run of ECO 1 on its synthesized netlist (``signoff run
signoff/pandanus_rpi_eco1.toml --early build/eco1/synth/pandanus_rpi.v``,
sign-off command 1.6d) again failed the four scan port exceptions of the
function-mode SDC (lines 119 to 122) as matching no path, and so did the
early runs of ECO 1, the spare level and ECO 2 in CI on commit 3678364
(section 5), so the three ``early/*:exceptions:paths`` rows stay.


5 Continuous integration
========================

``.ci/run`` passed on a clean clone of commit f627480 with an empty HOME in
about 39 minutes, beside the sign-off run and the late-crossing checks'
first runs; both late-crossing checks and their fault twins passed in it.
It passed again on a clean clone of commit 3678364, with the kept-slot
checks, in 29 minutes 16 seconds beside the sign-off run; all four checks
of each repair level and their fault twins passed, and the early runs of
ECO 1 and the spare level were again open on the scan port exceptions
alone. On commit cb32d40, which adds the sign-off record and documents,
it passed again in 24 minutes 5 seconds with nothing else running,
over the 20 minutes that CI aims at.


6 Not run
=========

- ``make signoff`` end to end: its seven levels would take about seven
  hours.
- Three events acknowledged close together in the whole design's bench,
  and a synchronizer resolving a cycle late in the kept-slot bench.

.. =============================================================================
.. 019_repair_layouts.rst : repair of both grades, layouts and sign-off
.. =============================================================================

====================================================
Run 019: repair of both grades, layouts and sign-off
====================================================

Run 019 laid out the repair of both grades, ECO 3 of the 1,066.7 MHz grade
(release 1.4, sign-off level ``pandanus_rpi_eco3``) and ECO 1 of the
1,200 MHz grade (release 2.1, ``pandanus_rpi_1200_eco1``), and signed both
off. The repair mends four defects of the RTL (specification, sections 3.6
and 6, and ports and registers, sections 1.4 and 2.2) with one RTL patch
and one bench patch on release 1.3's and release 2.0's sources. Each level
was laid out afresh in release 1.3's outline and pins by the grade's flow
at its own period, with its spare clusters. The build was made in one
working build on a replaced machine, from an empty build folder at commit
c60dc1f, at eight threads a layout step and four jobs a sign-off run.


0 Verdicts
==========

Both sign-off runs passed, each writing its first record (15 figures a
level in ``runs/signoff.csv``). They started at 15:05 and ended at 18:31
(ECO 3) and 18:43 (the grade's repair), side by side at four jobs a run,
most of it in the constraint audits of both modes.

======================  ===========================  =====================================
Level                   Release                      Verdict
======================  ===========================  =====================================
pandanus_rpi_eco3       1.4, writing its record      SIGNOFF PASS, 29 passed, 15 figures
pandanus_rpi_1200_eco1  2.1, writing its record      SIGNOFF PASS, 29 passed, 15 figures
======================  ===========================  =====================================

The last lines of both runs (``build/signoff/pandanus_rpi_eco3.log`` and
``pandanus_rpi_1200_eco1.log``) are listed below.

::

  PASS  clocks       16 of 16 items passed, 12160 s
  PASS  constrained  19 of 19 items passed, 12160 s
  PASS  exceptions   3 of 3 items passed, 12160 s
  PASS  sdc          23 of 23 items passed, 12162 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_replay_mcps=250 bench_cycles=7051 synth_cells=44218 die_area_um2=47701
    core_area_um2=45723 cell_area_um2=8812.4 wire_length_um=6.7495e+05 power_mw=139.12
    period_ns=0.9375 setup_slack_ns=0.027292 hold_slack_ns=0.006464 timed_endpoints=52537
  SIGNOFF PASS pandanus_rpi_eco3: 29 passed; not applicable: antenna, rebuilt, levels,
    faults, record

  figures: bench_replay_mcps=250 bench_cycles=7800 synth_cells=47190 die_area_um2=47701
    core_area_um2=45723 cell_area_um2=9155.2 wire_length_um=6.9812e+05 power_mw=150.24
    period_ns=0.8333 setup_slack_ns=0.02752 hold_slack_ns=0.009744 timed_endpoints=54641
  SIGNOFF PASS pandanus_rpi_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels,
    faults, record

The worst slacks of the sign-off runs, in ps:

======================  ==========  ==========  ==========  ===========  ==========
Level                   Setup SS    Setup TT    Setup FF    Hold SS/TT   Hold FF
                        function    function    function    worst mode   worst mode
======================  ==========  ==========  ==========  ===========  ==========
ECO 3                   +27.3       +173.2      +239.0      +11.4/+10.2  +6.5
grade ECO 1             +27.5       +224.0      +269.7      +20.6/+15.8  +9.7
======================  ==========  ==========  ==========  ===========  ==========

Shift-mode setup at SS was +4.72 and +4.80 ns. ECO 3's worst setup path
runs from ``axi_rdata[59]`` into the reader's mask count, and the grade's
repair's from the expander's next counter to ``next_below_q``.


1 Releases 1.0 to 1.3 and 2.0 rebuilt
=====================================

The working build first rebuilt the five released levels with the make
targets of ``make signoff`` (synthesis to the grade's spare step, 13:15 to
13:43). The synthesized netlists and final DEFs of all five have the
SHA-256 of release notes, sections 1 to 5, so the releases and the pins
that the repair levels take from release 1.3 are those released. Their
sign-off runs were not repeated.


2 The repair and its bench
==========================

The RTL patch adds 39 registers to the divergence check and the log reader
(the checksum limit and the registered room compare) and one to the APB
registers (the cycle after the pclk reset), and changes the event logic of
core_control. The bench patch adds the tests ``quiet_log``,
``pclk_reset_event``, ``core_reset_idle``, ``apb_reset_access`` and
``top_window``, each chained with ``+then=`` onto an existing run, since
the sign-off bench takes twelve runs. On the released RTL of both grades
the bench fails 5 of 18 runs (the four defect tests and the refused
CHECK_COUNT read held through the pclk reset in ``diverge``), and on the
repaired RTL it passes 18 of 18.

The first layouts (section 3) used a checksum limit of 38 bits. A review
of the repair (design review, section 9) found that it wraps for the last
256 windows of the 48-bit stamp range, where a replay stayed busy, and
three checks that its mutants passed. The limit was widened to 39 bits
(commit b7d55b1), ``top_window`` was added, and the three checks were
tightened (commit 13f0b77). Each new check fails on its mutant.


3 First layouts, 38-bit limit
=============================

The first layouts of both levels read as below after the spare step
(flow's report, slack in ps, setup at SS and hold at FF).

=====================  ========  ========  ==========  ======  =====  ========
Level                  Setup     Hold      Cell area   Util.   SLVT   Spare
                                                                       move
=====================  ========  ========  ==========  ======  =====  ========
ECO 3, 937.5 ps        +22.9     +5.2      8,920.3     56.3%   11.0%  7.15 um
grade ECO 1, 833.3 ps  +4.2      +7.0      9,236.1     57.0%   12.8%  6.38 um
=====================  ========  ========  ==========  ======  =====  ========

Both spare steps stopped at the grade's 6 um limit on a legalization move,
and were run again with 8 um to see the rest. ECO 3's unused clk_emu and
pclk spare flops then lay 52.5 and 34.7 um from their logic, against the
25 um of specification section 15.8. The grade's repair filled 57.008% of
the core in the floorplan check's measure, over its 57.0% bound: its
placement had -119.9 ps of setup slack on 262 endpoints of the expander's
head record (from ``write_cycle``), against -23.0 ps for release 2.0, and
the tree and repair grew it by 348 um2 where release 2.0 grew by 236 um2.
The divergence check, which holds most of the repair's new cells, grew by
13.9 um2 of the 127.5 um2 by which the layout exceeded release 2.0. A try at the grade's repair as an ECO on release
2.0's final database was stopped at the netlist edit, since the change of
``apb_pready``, a port output, lies outside what the ECO 1 edit script
handles.


4 Final layouts, 39-bit limit
=============================

With the 39-bit limit both levels were synthesized and laid out again. The
synthesis estimate gave 44,237 cells for ECO 3 (the clock missed by 43 ps
in the estimate, at the divergence check's cycle count) and 47,209 cells
for the grade's repair (missed by 1 ps, at the expander). The stage
reports read as below.

The flow's stage reports of the final layouts read as below (slack in ps,
setup at SS and hold at FF, worst of both modes; cell area without taps
and macros, in um2).

=====================  =============  ========  ========  ==========  ======  =====  =========
Level                  Stage          Setup     Hold      Cell area   Util.   SLVT   Hold bufs
=====================  =============  ========  ========  ==========  ======  =====  =========
ECO 3, 937.5 ps        placed         -32.9     -29.4     8,289.1     54.9%   7.1%   1.1%
ECO 3                  clock tree     +6.2      -0.8      8,539.3     55.5%   5.3%   2.7%
ECO 3                  global route   +8.0      -6.6      8,651.0     55.7%   5.5%   3.8%
ECO 3                  final, spares  +21.2     +5.3      8,812.4     56.1%   5.3%   3.9%
grade ECO 1, 833.3 ps  placed         -86.9     -29.5     8,675.0     55.8%   12.1%  1.4%
grade ECO 1            clock tree     +14.8     +3.1      8,905.6     56.3%   7.8%   2.7%
grade ECO 1            global route   -3.4      +5.9      8,988.3     56.5%   12.3%  3.5%
grade ECO 1            final, spares  +18.3     +9.7      9,155.2     56.8%   12.0%  3.5%
=====================  =============  ========  ========  ==========  ======  =====  =========

Placement and clock-tree slack are with estimated wires. The spare step
added 88 clusters (1,232 cells, 152.68 um2) to ECO 3 and 90 (1,260 cells,
156.15 um2) to the grade's repair.

Both spare steps kept the 6 um limit (4.12 and 5.79 um). ECO 3's spare step
mixes the clocks of a cluster's two flops within 30 um rather than the
grade's 20 um, which puts its unused clk_emu and pclk spare flops within
18.4 and 19.9 um of their logic. The grade's repair keeps 20 um. Its
unused pclk spare flops lie within 27.2 um of their logic, 2.2 um over
the 25 um of specification section 15.8, at one flop
(``u_pclk_reset.stage[0]``, 99th percentile 24.9 um); 30 um gave the same
27.2 um, so it was not kept. The router ended with 0 violations in both,
and the totals of its congestion report after global routing were 60
(ECO 3) and 131 (the grade's repair), against 77 for release 2.0 in the
same build.


5 Own checks
============

The own checks of both levels ran by the make targets that ``make
signoff`` runs, one at a time, on the final layouts, and all passed:

- ``eco3-equivalence`` and ``grade-eco1-equivalence``: EQUIVALENT, about
  30 s each (``tools/logs/repair_equivalence.txt``);
- floorplan and scan: 56.1% and 56.8% placed, 16 chains, 176 and 180
  spare flops off the chains; scan shift, reset X on the RTL and the
  netlist, and their faults;
- offset tables (worst errors 7.4 / 7.3 ps and 7.7 / 8.5 ps at SS / FF)
  and their faults;
- spare reach (20.38 um over 88 clusters, 20.71 um over 90) and spare flop
  reach with their faults. The flop reach script reports and does not
  judge; release 2.1's pclk figure of 27.2 um is listed in
  ``signoff/pending``;
- hand-off views with one SDC a mode and corner (20 to 21 minutes each),
  the views SDC check (every file agreed with the project's constraints on
  setup, hold and every port at its corner; worst FF hold of the function
  file +9.4 ps for ECO 3) and its two faults (the clk_core period and the
  SS hold figures in the FF file);
- power reports (idle 5.4% and 5.2% of full load) and their fault;
- the layout targets with the sign-off power and their fault.

A first idle power run of ECO 3 failed, since its workload ``test=idle``
no longer names a run of the bench, whose idle run chains a second test;
the idle power is since taken from the plusargs of the idle test alone
(commit 3c8513e).

The first runs of the repair levels' sign-off, started at 14:49 with the
bench of commit 1d6f471, before the review's checks, were
stopped after 20 minutes and started again with the final bench, so that
one run of each level covers the committed sources.


6 Not run
=========

``make signoff`` was not run end to end. Its seven levels would take
about seven hours, and the five released levels are the same byte for
byte, so only the two repair levels were signed off, with their own checks
run by the same make targets that ``make signoff`` runs. CI (``.ci/run``)
passed on a clean clone of commit a368362 with an empty HOME in 27 minutes
42 seconds, beside the last four constraint audits. The lowest memory
available sampled in the run was 12.3 GB, and the kernel ended no
process.

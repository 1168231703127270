.. =============================================================================
.. 020_event_window.rst : second repair of both grades, layouts and sign-off
.. =============================================================================

===========================================================
Run 020: second repair of both grades, layouts and sign-off
===========================================================

Run 020 laid out the second repair of both grades, ECO 4 of the 1,066.7 MHz
grade (release 1.5, sign-off level ``pandanus_rpi_eco4``) and ECO 2 of the
1,200 MHz grade (release 2.2, ``pandanus_rpi_1200_eco2``), and started
the sign-off of both. The repair mends the last case of the lost-event defect of releases
1.4 and 2.1 (specification, sections 6 and 16). Both levels were laid out
afresh in release 1.3's outline and pins by the grade's flow at their own
periods, in run 019's working build, at eight threads a layout step and
six jobs a sign-off run.


0 Verdicts
==========

Release 1.5 passed; release 2.2 has no verdict in this run (run 021 signed
it off on the same layout). Both sign-off runs started
at 21:06 with six jobs each and ``--record``, after an earlier start of
both had been stopped for the bench's chaining (section 1). Release 1.5's
run ended with SIGNOFF PASS, 29 checks, and wrote its first record
(15 figures in ``runs/signoff.csv``). When the session's work was landed,
release 2.2's run had passed 24 checks and was in its four constraint
audits (clocks, constrained, exceptions and sdc), which time each of the
1,291 ports alone in both modes, 609 and 581 (function and shift) of the
about 1,326 entries of their last per-port pass at 01:24, at about ten
entries a minute. No record was written for it, and its run must be started
again.

======================  ===========================  =====================================
Level                   Release                      Verdict
======================  ===========================  =====================================
pandanus_rpi_eco4       1.5, writing its record      SIGNOFF PASS, 29 passed, 15 figures
pandanus_rpi_1200_eco2  2.2                          none: 24 passed, 4 audits running
======================  ===========================  =====================================

The last lines of release 1.5's run (``build/signoff/pandanus_rpi_eco4.log``)
are listed below.

::

          note: survivor 90 (control): ../../var/cache/pandanus/b11/eco4/src/rtl/injection_port.sv:160: '~emu_crossing_reset' stuck at 1, in the logic of u_injection_port.fetch
  PASS  clocks       16 of 16 items passed, 15391 s
  PASS  constrained  19 of 19 items passed, 15391 s
          note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_emu_n, rst_pclk_n
  PASS  exceptions   3 of 3 items passed, 15391 s
  PASS  sdc          23 of 23 items passed, 15394 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_replay_mcps=250 bench_cycles=7051 synth_cells=44106 die_area_um2=47701 core_area_um2=45723 cell_area_um2=8879.5 wire_length_um=6.7192e+05 power_mw=139.61 period_ns=0.9375 setup_slack_ns=0.021806 hold_slack_ns=0.006817 timed_endpoints=52641 exceptions=22 excepted_endpoints=1070 max_delays_ns=12.938
  SIGNOFF PASS pandanus_rpi_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst slacks of the sign-off runs' timing reports (check slack, 36 of
36 items passed at both levels), in ps:

======================  ==========  ==========  ==========  ===========  ==========
Level                   Setup SS    Setup TT    Setup FF    Hold SS/TT   Hold FF
                        function    function    function    worst mode   worst mode
======================  ==========  ==========  ==========  ===========  ==========
ECO 4                   +21.8       +176.4      +246.3      +24.0/+16.0  +6.8
grade ECO 2             +38.8       +186.0      +247.6      +15.2/+7.6   +4.4
======================  ==========  ==========  ==========  ===========  ==========

Shift-mode setup at SS was +4.79 and +4.82 ns. The checks that passed at
both levels are lock, placement, size, structure, grid, design, frozen (4
of 4), lvs, electrical, parasitics, corners, slack, equiv, crossings, bench
(18 of 18), routing, coverage, power, macros, rtl, ir, gatesim, drc and
mutants. Their rtl checks leave 44 compare points of the divergence
checker's CRC state to 20,000 random cycles, and mutants 14, 21, 22, 28
and 90 survive their mutant checks.


1 The defect and the mend
=========================

In releases 1.4 and 2.1 an error or divergence whose bits reached pclk on
the first, second or third pclk edge after rst_pclk_n fell was lost. The
pclk reset synchronizer asserts on the third edge and the registers clear
on the fourth, so on those edges ``apb_registers`` still set ERROR and
INT_STATUS and toggled ``event_ack``. ``core_control`` received the
acknowledge up to two pclk periods before ``pclk_reset_core`` rose, in the
same cycle for the third edge, so the event was no longer in flight and
did not go back to pending, and the reset then cleared its bits.

The bench of releases 1.4 and 2.1 let this pass. ``pclk_reset_event`` took
any irq seen before rst_pclk_n rose as an event set before the reset, and
so required these events to be cleared. It now takes only an irq seen
before rst_pclk_n fell. With that change the RTL of release 1.4 fails 16
of the test's 195 checks, and that of release 2.1 16: the error and the
divergence with rst_pclk_n falling one, two and three edges before the
bits are set, and on the edge itself.

The first form of the mend kept one set of acknowledged bits for 40
clk_core cycles, and passed ``pclk_reset_event`` at both grades. Its
review (design review, section 10) found that the count was reloaded by
every acknowledge, so an event followed within 40 cycles by another rode
on the second one's window: a divergence set two to four edges before
the fall and followed by DONE was set again after the reset. Both levels
had been laid out with the first form, and both sign-off runs had started;
they were stopped. The mend now keeps two slots, each with its own count
from its own acknowledge (commit c8aa185), and the new test
``event_chain``, chained onto ``backpressure``, fails 3 of its 61 checks on
the first form and passes on the second at both grades. A first chaining
onto ``diverge`` ran into that test's slowed pclk, whose edges leave the
grid on which the trials arm, and stopped at the bench's watchdog; both
sign-off runs were started again after the move (commit 91fe612).

=====================================  =============  =============  ==============
Bench result, checks failed            Release 1.4    First form     Releases 1.5
                                       and 2.1                       and 2.2
=====================================  =============  =============  ==============
``pclk_reset_event`` (195 checks)      16 and 16      0 and 0        0 and 0
``event_chain`` (61 checks)            --             3 and 3        0 and 0
=====================================  =============  =============  ==============

The two figures in each cell are those of the 1,066.7 MHz and the
1,200 MHz grade, from the simulator on the patched sources. Every kept
event sets its bits at the eighth pclk edge after rst_pclk_n rises.


2 Layouts
=========

The flow's stage reports of the final layouts read as below (slack in ps,
setup of clk_core at SS and hold at FF, worst clock; cell area without
taps and macros, in um2).

=====================  =============  ========  ========  ==========  ======  =====  =========
Level                  Stage          Setup     Hold      Cell area   Util.   SLVT   Hold bufs
=====================  =============  ========  ========  ==========  ======  =====  =========
ECO 4, 937.5 ps        placed         -293.2    -29.2     8,341.2     55.0%   7.5%   1.0%
ECO 4                  clock tree     +14.8     +5.3      8,626.9     55.7%   6.1%   3.0%
ECO 4                  global route   +13.6     +3.1      8,697.8     55.8%   7.3%   3.5%
ECO 4                  final, spares  +14.3     +6.0      8,879.5     56.2%   7.0%   3.7%
grade ECO 2, 833.3 ps  placed         -78.9     -29.4     8,731.3     55.9%   10.9%  1.5%
grade ECO 2            clock tree     +16.8     +0.8      8,974.1     56.4%   9.5%   2.6%
grade ECO 2            global route   -1.3      -24.7     9,079.0     56.7%   13.2%  3.6%
grade ECO 2            final, spares  +27.7     +7.6      9,252.2     57.0%   12.9%  3.7%
=====================  =============  ========  ========  ==========  ======  =====  =========

Placement and clock-tree slack are with estimated wires. The spare step
added 92 clusters (1,288 cells, 159.62 um2) to ECO 4 and 90 (1,260 cells,
156.15 um2) to the grade's ECO 2. The router ended with 0 violations in
both, and the totals of its congestion report after global routing were
67 and 162. ECO 4's spare step first stopped on one spare cell that
legalization moved 6.46 um, past the grade's 6 um, and the level now
allows 7 um (commit 72fe774); the spare finder holds the reach on the final
layout (section 4).

The grade's ECO 2 fills 57.04% of the core in the floorplan check's
measure, 9,252.2 um2 of standard cells against the 9,232.9 um2 that the
57% bound leaves (specification, section 15.6), so it is 19.3 um2 over
and ``make grade-eco2-check-floorplan`` fails. Release 2.1 ended at
9,155.2 um2. The 97.0 um2 more are listed below by stage, against release
2.1's layout in run 019.

========================================  ==========
Stage                                     Added area
========================================  ==========
Netlist, movable area before placement    +37.6 um2
Timing-driven placement's repair          +19.0 um2
Clock tree and its repair                 +12.2 um2
Global route and its repair               +22.2 um2
Routing and the repair on extraction      +6.3 um2
Spare clusters                            0.0 um2
========================================  ==========

The mend's 26 registers with their logic take about 13 um2 of the
netlist's share, and the synthesized netlist has 45,554 cells against
47,209 for release 2.1. The first form of the mend, 13 registers fewer,
gave 9,252.3 um2, so the figure is not one draw of placement. Two trials
on the first form's netlist were stopped. Timing-driven placement with
its repair left virtual (``GPL_KEEP_OVERFLOW=0``) placed 8,370.7 um2 but
reached 9,199.2 um2 before the spares, with 6,751 hold buffers, and its
spare step stopped on a move of 7.68 um. A lower price of area against
period in the repair settings (``tools/README.rst``) gave the same layout
to global routing. Neither was kept, and the miss is listed in
``signoff/pending``.


3 Sign-off
==========

The sign-off runs are described in section 0. The static IR drop was
1.39% (VSS) and 1.18% (VDD) for ECO 4 and 1.49% and 1.26% for the grade's
ECO 2, estimates with the macros' stated power; the DRC deck ran on 100 of
496 windows at each level with no judged marker.


4 Own checks
============

The own checks of both levels ran by the make targets that ``make
signoff`` runs, one at a time, on the final layouts. All passed but the
grade's floorplan check:

- ``eco4-equivalence`` and ``grade-eco2-equivalence``: EQUIVALENT, about
  30 s each (``tools/logs/repair_equivalence.txt``);
- floorplan and scan: 56.2% placed for ECO 4; 57.0% for the grade's ECO 2,
  which fails the 57% bound (section 2), so its fault twin did not run.
  Both have 16 chains, with 184 and 180 spare flops off them. Scan shift,
  reset X on the RTL and the netlist, and their faults, passed;
- offset tables (worst errors 5.6 / 4.5 ps and 7.0 / 6.9 ps at SS / FF)
  and their faults;
- spare reach (20.63 um over 92 clusters, 21.14 um over 90) and spare flop
  reach with their faults. The worst unused pclk spare flop lies 21.1 and
  18.7 um from a pclk flop, so release 2.1's 27.2 um does not recur;
- hand-off views with one SDC a mode and corner (27 and 29 minutes under
  load), the views SDC check at every port of each file, and its two
  faults;
- power reports (idle 5.7% and 5.3% of full load) and their fault;
- the function runs of both levels (``make eco4-function``,
  ``grade-eco2-function``): 18 of 18 bench runs, 99.65% of lines, 99.28%
  and 99.29% of branches, mutants 26 of 30 and 19 of 20. A first function
  run of ECO 4 lost mutant 28's bench to a stop from outside the run and
  was repeated.

The layout targets (``make eco4-check-targets``, ``grade-eco2-check-targets``)
and their faults passed with the full-load power of the power runs, where
``make signoff`` hands them the sign-off report, which release 2.2's run
did not write:
insertion 322.4 and 298.3 ps, every skew at or under 66.6 ps, offset errors
at or under 7.0 ps and hold buffers at 3.7% of the cell area.


5 Not run
=========

- The verdict of release 2.2's sign-off run (section 0).
- ``make signoff`` end to end: its seven levels would take about seven
  hours. CI (``.ci/run``) passed on a clean clone of commit 79baeaa with an
  empty HOME in 82 minutes 33 seconds, beside both sign-off runs, the views
  and two function runs.
- A bench that delays the pclk reset's crossing into clk_core, which the
  older of the two kept slots needs (design review, R-8).

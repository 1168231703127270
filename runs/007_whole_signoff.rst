.. =============================================================================
.. 007_whole_signoff.rst : first whole sign-off run to a verdict
.. =============================================================================

=====================================
Run 007: whole sign-off
=====================================

The layout of run 006, built from a clean checkout, was judged by one whole
run of the sign-off command, ``signoff run signoff/pandanus_rpi.toml -j 8
--record``, from that checkout at commit 0200767. Layout, netlist and RTL
are those of run 006. The run took 3 hours 4 minutes (09:07 to 12:11), of
which the constraint audit of the two slow-corner timing sessions took
about 2 hours 50 minutes. It times each of the 1,291 ports alone, before
and after the exceptions, at 2 to 8 s a port. The configuration's patience
was raised from 8 to 20 for it. The verdict was SIGNOFF PASS.

::

  PASS  lock, placement, size, design, structure, grid, crossings, lvs,
        equiv, electrical, parasitics, corners, slack (36 of 36),
        coverage, bench (18 of 18), rtl, power, routing, ir, macros,
        gatesim (24 of 24), drc, mutants, exceptions, clocks (16 of 16),
        constrained (19 of 19), sdc (23 of 23), goals
  N/A   frozen, rebuilt, antenna, levels, faults, record
  SIGNOFF PASS pandanus_rpi: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The record check was not applicable because this run wrote the record.
Its 15 figures are in ``runs/signoff.csv``, which the sign-off command
writes, and later whole runs are compared with it. The earlier rows for
clocks, sdc, constrained, exceptions and record were taken out of
``signoff/pending`` before the run, since a row under which nothing fails
fails the run.

1 Clocks
========

The clocks check judges the registers on port paths against the mean
arrival that the port budgets count from, with a limit of 5% of each
clock's period. The worst offset at each corner is listed below.

=========  ================  ==========  ==========  ==========  ========
Clock      Port registers    SS          TT          FF          Limit
=========  ================  ==========  ==========  ==========  ========
clk_core   1,152             7.2 ps      7.2 ps      7.7 ps      46.9 ps
clk_emu    473               4.2 ps      3.8 ps      4.5 ps      100 ps
pclk       183               1.0 ps      2.1 ps      3.0 ps      500 ps
scan_clk   1,828 (shift)     145.3 ps    113.5 ps    98.5 ps     500 ps
=========  ================  ==========  ==========  ==========  ========

In shift mode scan_clk reaches all three trees, and the earliest pclk
registers see it 145 ps before the mean of all registers at SS (see the
pending row scan_clk_skew). Clock-pin slew at the typical corner is at most
24.9 ps (limit 60 ps).

2 Slack
=======

The worst setup path at SS in function mode is an AXI read-data input into
the reader's running total, timed from the mean clk_core arrival. Its end
is shown below, from ``timing/func/SS/setup.rpt``.

::

  Startpoint: axi_rdata[57] (input port clocked by clk_core)
  Endpoint: u_replay_core.u_log_reader.lower_total[2]$_DFFE_PP_
                              0.3750    0.6761 v input external delay
                                        1.1035   data arrival time
                                        1.1466   data required time
                                        0.0430   slack (MET)

=========================  ==========  ==========  ==========
Slack (ps)                 SS          TT          FF
=========================  ==========  ==========  ==========
setup, func                +43.0       +182.7      +254.8
hold, func                 +31.3       +17.2       +9.3
setup, shift               +4,643      +4,943      +5,112
hold, shift                +31.3       +17.2       +9.3
=========================  ==========  ==========  ==========

3 Other figures
===============

The figures below are those of the run's report.

=========================  ===========================
Figure                     Value
=========================  ===========================
synth_cells                44,002
placed_cells               55,582
cell_area_um2              8,563.6
utilisation_pct            55.5
wire_length_um             656,466 (M2 to M7)
router_violations          0
drc_violations             0 (97,189 stock markers)
ir_drop_pct                1.50 (10.5 mV)
power_mw                   140.0 (macros 112.7)
timed_endpoints            51,965
exceptions                 22 (1,008 endpoints)
lines, branches covered    99.6 %, 99.2 %
mutants caught             26 of 30, 17 of 20
=========================  ===========================

4 Later runs on the same layout
===============================

The DRC deck samples 100 of the die's 496 windows. Two more draws of
windows (``--only drc --seed 2`` and ``--seed 3``) were run on the same
GDS, and both passed with no violation (92,934 and 96,472 stock markers).
The draws may overlap, so at most 300 of the 496 windows were judged.

The bench was extended after this run (commits 69be3a5 and a65679e). The
function checks were run again on it with ``--only
bench,coverage,mutants,gatesim``: bench 18 of 18, coverage 99.6 % and
99.2 %, mutants 26 of 30 and 18 of 20, gatesim 24 of 24, all passed. The
surviving mutants are discussed in the README.

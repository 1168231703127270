.. =============================================================================
.. 010_closure_signoff.rst : make signoff of the closed layout
.. =============================================================================

=====================================
Run 010: closure sign-off
=====================================

``make signoff`` was run once, end to end, in a fresh clone of commit
04cb474 with an empty build folder and ``SIGNOFF_FLAGS="--record -j 8"``.
It synthesized the RTL of commit 61c6da5, built the layout of run 009 to
GDS with its ECO, wrote and checked the hand-off views, ran the whole
sign-off command, and then the power reports, the offset table and the
project's own checks. The run started at 14:43, the layout was complete at
14:50 and the views at 15:06, and the sign-off command ran from 15:06 to
17:53. The constraint audit took about 2 hours 45 minutes of that. The
netlist and final DEF are equal byte for byte to those of run 009.

The sign-off command gave SIGNOFF PASS.

::

  PASS  lock, placement, size, structure, design, grid, equiv, crossings,
        coverage, lvs, parasitics, electrical, slack (36 of 36), corners,
        bench (18 of 18), macros, rtl, routing, power, gatesim (24 of 24),
        ir, drc, mutants, clocks (16 of 16), constrained (19 of 19),
        exceptions (3 of 3), sdc (23 of 23), goals (2 of 2)
  N/A   frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS pandanus_rpi: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The record check was not applicable because this run wrote the record, and
``runs/signoff.csv`` now holds its figures. The goals check judged the die
area against the locked outline goal (47,701 um2, at most 47,702 um2).
Every step of ``make signoff`` passed, as listed below.

::

  pass  macro clock pins: 27 in every session (10 fakeram_256x128 with 1 each, 1 fakeram_256x64 with 1 each, 8 fakeregfile_64x64 with 2 each)
  pass  u_divergence_check.u_bank.u_macro/clk                          SS 219.1 ps, intended 216.7 ps, error +2.4 ps   FF 147.6 ps, intended 143.6 ps, error +3.9 ps
  pass  u_injection_port.g_slice[0].u_ram.u_macro/wclk                 SS 217.0 ps, intended 216.7 ps, error +0.3 ps   FF 145.2 ps, intended 143.6 ps, error +1.6 ps
  pass  u_injection_port.g_slice[0].u_ram.u_macro/rclk                 SS 173.2 ps, intended 174.9 ps, error -1.7 ps   FF 111.3 ps, intended 112.6 ps, error -1.3 ps
  pass  u_injection_port.g_slice[1].u_ram.u_macro/wclk                 SS 219.5 ps, intended 216.7 ps, error +2.8 ps   FF 147.8 ps, intended 143.6 ps, error +4.2 ps
  pass  u_injection_port.g_slice[1].u_ram.u_macro/rclk                 SS 175.8 ps, intended 174.9 ps, error +0.9 ps   FF 110.9 ps, intended 112.6 ps, error -1.7 ps
  pass  u_injection_port.g_slice[2].u_ram.u_macro/wclk                 SS 213.7 ps, intended 216.7 ps, error -3.0 ps   FF 142.3 ps, intended 143.6 ps, error -1.3 ps
  pass  u_injection_port.g_slice[2].u_ram.u_macro/rclk                 SS 175.0 ps, intended 174.9 ps, error +0.2 ps   FF 111.8 ps, intended 112.6 ps, error -0.8 ps
  pass  u_injection_port.g_slice[3].u_ram.u_macro/wclk                 SS 213.5 ps, intended 216.7 ps, error -3.2 ps   FF 142.1 ps, intended 143.6 ps, error -1.5 ps
  pass  u_injection_port.g_slice[3].u_ram.u_macro/rclk                 SS 174.7 ps, intended 174.9 ps, error -0.2 ps   FF 111.0 ps, intended 112.6 ps, error -1.6 ps
  pass  u_replay_core.u_checkpoint_seek.u_index_bank.u_macro/clk       SS 219.0 ps, intended 216.7 ps, error +2.3 ps   FF 148.4 ps, intended 143.6 ps, error +4.8 ps
  pass  u_replay_core.u_host_staging.u_host_bank.u_macro/clk           SS 218.3 ps, intended 216.7 ps, error +1.6 ps   FF 147.7 ps, intended 143.6 ps, error +4.0 ps
  pass  u_replay_core.u_vector_staging.g_bank[0].u_bank.u_macro/clk    SS 217.4 ps, intended 216.7 ps, error +0.7 ps   FF 146.5 ps, intended 143.6 ps, error +2.9 ps
  pass  u_replay_core.u_vector_staging.g_bank[1].u_bank.u_macro/clk    SS 217.8 ps, intended 216.7 ps, error +1.1 ps   FF 143.0 ps, intended 143.6 ps, error -0.6 ps
  pass  u_replay_core.u_vector_staging.g_bank[2].u_bank.u_macro/clk    SS 215.9 ps, intended 216.7 ps, error -0.8 ps   FF 143.1 ps, intended 143.6 ps, error -0.6 ps
  pass  u_replay_core.u_vector_staging.g_bank[3].u_bank.u_macro/clk    SS 219.1 ps, intended 216.7 ps, error +2.4 ps   FF 146.4 ps, intended 143.6 ps, error +2.7 ps
  pass  u_replay_core.u_vector_staging.g_bank[4].u_bank.u_macro/clk    SS 220.4 ps, intended 216.7 ps, error +3.7 ps   FF 145.7 ps, intended 143.6 ps, error +2.1 ps
  pass  u_replay_core.u_vector_staging.g_bank[5].u_bank.u_macro/clk    SS 217.8 ps, intended 216.7 ps, error +1.1 ps   FF 143.1 ps, intended 143.6 ps, error -0.6 ps
  pass  u_replay_core.u_vector_staging.g_bank[6].u_bank.u_macro/clk    SS 213.3 ps, intended 216.7 ps, error -3.4 ps   FF 140.4 ps, intended 143.6 ps, error -3.2 ps
  pass  u_replay_core.u_vector_staging.g_bank[7].u_bank.u_macro/clk    SS 219.2 ps, intended 216.7 ps, error +2.5 ps   FF 146.5 ps, intended 143.6 ps, error +2.9 ps
  pass  u_return_port.g_slice[0].u_ram.u_macro/wclk                    SS 173.5 ps, intended 174.9 ps, error -1.4 ps   FF 111.6 ps, intended 112.6 ps, error -1.0 ps
  pass  u_return_port.g_slice[0].u_ram.u_macro/rclk                    SS 219.4 ps, intended 216.7 ps, error +2.7 ps   FF 147.5 ps, intended 143.6 ps, error +3.9 ps
  pass  u_return_port.g_slice[1].u_ram.u_macro/wclk                    SS 176.8 ps, intended 174.9 ps, error +2.0 ps   FF 111.3 ps, intended 112.6 ps, error -1.3 ps
  pass  u_return_port.g_slice[1].u_ram.u_macro/rclk                    SS 218.7 ps, intended 216.7 ps, error +2.0 ps   FF 146.8 ps, intended 143.6 ps, error +3.2 ps
  pass  u_return_port.g_slice[2].u_ram.u_macro/wclk                    SS 174.5 ps, intended 174.9 ps, error -0.4 ps   FF 111.2 ps, intended 112.6 ps, error -1.4 ps
  pass  u_return_port.g_slice[2].u_ram.u_macro/rclk                    SS 218.2 ps, intended 216.7 ps, error +1.5 ps   FF 144.7 ps, intended 143.6 ps, error +1.1 ps
  pass  u_return_port.g_slice[3].u_ram.u_macro/wclk                    SS 174.6 ps, intended 174.9 ps, error -0.3 ps   FF 111.0 ps, intended 112.6 ps, error -1.6 ps
  pass  u_return_port.g_slice[3].u_ram.u_macro/rclk                    SS 214.9 ps, intended 216.7 ps, error -1.8 ps   FF 142.5 ps, intended 143.6 ps, error -1.1 ps
  FAIL  u_divergence_check.u_bank.u_macro/clk                          SS 219.1 ps, intended 196.7 ps, error +22.4 ps   FF 147.6 ps, intended 143.6 ps, error +3.9 ps
  FAIL  u_injection_port.g_slice[0].u_ram.u_macro/wclk                 SS 217.0 ps, intended 196.7 ps, error +20.3 ps   FF 145.2 ps, intended 143.6 ps, error +1.6 ps
  FAIL  u_injection_port.g_slice[0].u_ram.u_macro/rclk                 SS 173.2 ps, intended 154.9 ps, error +18.3 ps   FF 111.3 ps, intended 112.6 ps, error -1.3 ps
  FAIL  u_injection_port.g_slice[1].u_ram.u_macro/wclk                 SS 219.5 ps, intended 196.7 ps, error +22.8 ps   FF 147.8 ps, intended 143.6 ps, error +4.2 ps
  FAIL  u_injection_port.g_slice[1].u_ram.u_macro/rclk                 SS 175.8 ps, intended 154.9 ps, error +20.9 ps   FF 110.9 ps, intended 112.6 ps, error -1.7 ps
  FAIL  u_injection_port.g_slice[2].u_ram.u_macro/wclk                 SS 213.7 ps, intended 196.7 ps, error +17.0 ps   FF 142.3 ps, intended 143.6 ps, error -1.3 ps
  FAIL  u_injection_port.g_slice[2].u_ram.u_macro/rclk                 SS 175.0 ps, intended 154.9 ps, error +20.2 ps   FF 111.8 ps, intended 112.6 ps, error -0.8 ps
  FAIL  u_injection_port.g_slice[3].u_ram.u_macro/wclk                 SS 213.5 ps, intended 196.7 ps, error +16.8 ps   FF 142.1 ps, intended 143.6 ps, error -1.5 ps
  FAIL  u_injection_port.g_slice[3].u_ram.u_macro/rclk                 SS 174.7 ps, intended 154.9 ps, error +19.8 ps   FF 111.0 ps, intended 112.6 ps, error -1.6 ps
  FAIL  u_replay_core.u_checkpoint_seek.u_index_bank.u_macro/clk       SS 219.0 ps, intended 196.7 ps, error +22.3 ps   FF 148.4 ps, intended 143.6 ps, error +4.8 ps
  FAIL  u_replay_core.u_host_staging.u_host_bank.u_macro/clk           SS 218.3 ps, intended 196.7 ps, error +21.6 ps   FF 147.7 ps, intended 143.6 ps, error +4.0 ps
  FAIL  u_replay_core.u_vector_staging.g_bank[0].u_bank.u_macro/clk    SS 217.4 ps, intended 196.7 ps, error +20.7 ps   FF 146.5 ps, intended 143.6 ps, error +2.9 ps
  FAIL  u_replay_core.u_vector_staging.g_bank[1].u_bank.u_macro/clk    SS 217.8 ps, intended 196.7 ps, error +21.1 ps   FF 143.0 ps, intended 143.6 ps, error -0.6 ps
  FAIL  u_replay_core.u_vector_staging.g_bank[2].u_bank.u_macro/clk    SS 215.9 ps, intended 196.7 ps, error +19.2 ps   FF 143.1 ps, intended 143.6 ps, error -0.6 ps
  FAIL  u_replay_core.u_vector_staging.g_bank[3].u_bank.u_macro/clk    SS 219.1 ps, intended 196.7 ps, error +22.4 ps   FF 146.4 ps, intended 143.6 ps, error +2.7 ps
  FAIL  u_replay_core.u_vector_staging.g_bank[4].u_bank.u_macro/clk    SS 220.4 ps, intended 196.7 ps, error +23.7 ps   FF 145.7 ps, intended 143.6 ps, error +2.1 ps
  FAIL  u_replay_core.u_vector_staging.g_bank[5].u_bank.u_macro/clk    SS 217.8 ps, intended 196.7 ps, error +21.1 ps   FF 143.1 ps, intended 143.6 ps, error -0.6 ps
  FAIL  u_replay_core.u_vector_staging.g_bank[6].u_bank.u_macro/clk    SS 213.3 ps, intended 196.7 ps, error +16.6 ps   FF 140.4 ps, intended 143.6 ps, error -3.2 ps
  FAIL  u_replay_core.u_vector_staging.g_bank[7].u_bank.u_macro/clk    SS 219.2 ps, intended 196.7 ps, error +22.5 ps   FF 146.5 ps, intended 143.6 ps, error +2.9 ps
  FAIL  u_return_port.g_slice[0].u_ram.u_macro/wclk                    SS 173.5 ps, intended 154.9 ps, error +18.6 ps   FF 111.6 ps, intended 112.6 ps, error -1.0 ps
  FAIL  u_return_port.g_slice[0].u_ram.u_macro/rclk                    SS 219.4 ps, intended 196.7 ps, error +22.7 ps   FF 147.5 ps, intended 143.6 ps, error +3.9 ps
  FAIL  u_return_port.g_slice[1].u_ram.u_macro/wclk                    SS 176.8 ps, intended 154.9 ps, error +22.0 ps   FF 111.3 ps, intended 112.6 ps, error -1.3 ps
  FAIL  u_return_port.g_slice[1].u_ram.u_macro/rclk                    SS 218.7 ps, intended 196.7 ps, error +22.0 ps   FF 146.8 ps, intended 143.6 ps, error +3.2 ps
  FAIL  u_return_port.g_slice[2].u_ram.u_macro/wclk                    SS 174.5 ps, intended 154.9 ps, error +19.6 ps   FF 111.2 ps, intended 112.6 ps, error -1.4 ps
  FAIL  u_return_port.g_slice[2].u_ram.u_macro/rclk                    SS 218.2 ps, intended 196.7 ps, error +21.5 ps   FF 144.7 ps, intended 143.6 ps, error +1.1 ps
  FAIL  u_return_port.g_slice[3].u_ram.u_macro/wclk                    SS 174.6 ps, intended 154.9 ps, error +19.7 ps   FF 111.0 ps, intended 112.6 ps, error -1.6 ps
  FAIL  u_return_port.g_slice[3].u_ram.u_macro/rclk                    SS 214.9 ps, intended 196.7 ps, error +18.2 ps   FF 142.5 ps, intended 143.6 ps, error -1.1 ps
  FAIL  offset table: build/checks/offsets_fault/truncated/func_fast.tsv ends before its last record
  FAIL  macro clock pins in func at SS: 26 (fakeram_256x128 10, fakeram_256x64 1, fakeregfile_64x64 15), not 27
  pass  synthesis
  pass  layout to GDS
  pass  hand-off views
  pass  views SDC
  pass  views SDC fault
  pass  sign-off
  pass  power reports
  pass  power report fault
  pass  offset table
  pass  offset table fault
  pass  floorplan and scan
  pass  scan shift
  pass  scan shift fault
  pass  reset X on RTL
  pass  reset X on netlist
  pass  reset X fault
  pass  layout targets
  pass  layout targets fault

1 Clocks
========

The clocks check judges the registers on port paths against the mean
arrival that the port budgets count from, with a limit of 5% of each
clock's period. The worst offset at each corner is listed below.

=========  ================  ==========  ==========  ==========  ========
Clock      Port registers    SS          TT          FF          Limit
=========  ================  ==========  ==========  ==========  ========
clk_core   1,152             8.7 ps      7.6 ps      7.6 ps      46.9 ps
clk_emu    473               3.9 ps      3.3 ps      3.2 ps      100 ps
pclk       183               1.9 ps      2.4 ps      2.8 ps      500 ps
scan_clk   1,834 (shift)     8.5 ps      10.8 ps     15.0 ps     500 ps
=========  ================  ==========  ==========  ==========  ========

In shift mode the port registers of scan_clk now lie within 15 ps of the
mean of all registers, against 145.3 ps in run 007, since scan_clk reaches
the three trees balanced (run 009, section 3). The flow's clock report of
the same layout gives a scan_clk spread of 64.0 ps at SS and 45.6 ps at FF
over all registers. Clock-pin slew at the typical corner is at most
26.6 ps (limit 60 ps).

2 Slack
=======

The worst setup path at SS in function mode is an AXI read-data input into
the reader, timed from the mean clk_core arrival. Its end is shown below,
from ``timing/func/SS/setup.rpt``.

::

  Startpoint: axi_rdata[11] (input port clocked by clk_core)
  Endpoint: u_replay_core.u_log_reader.beat_below[0]$_DFFE_PP_
                                        1.1355   data required time
                                       -1.1016   data arrival time
                                        0.0339   slack (MET)

The worst hold path is in shift mode, from the return data port into a
return FIFO register file on scan_clk, from ``timing/shift/FF/hold.rpt``.

::

  Startpoint: ret_data[80] (input port clocked by scan_clk)
  Endpoint: u_return_port.g_slice[1].u_ram.u_macro
                                        0.3122   data required time
                                       -0.3178   data arrival time
                                        0.0056   slack (MET)

=========================  ==========  ==========  ==========
Slack (ps)                 SS          TT          FF
=========================  ==========  ==========  ==========
setup, func                +33.9       +175.8      +242.7
hold, func                 +31.3       +17.5       +10.1
setup, shift               +4,643      +4,949      +5,121
hold, shift                +6.5        +5.7        +5.6
=========================  ==========  ==========  ==========

3 Against run 007
=================

The 15 figures of the record are listed below against those of run 007.
The command compares a later run with them within 2%.

=====================  ============  ============  ========
Figure                 Run 007       Run 010       Change
=====================  ============  ============  ========
bench_cycles           6,901         6,901         0
bench_replay_mcps      250           250           0
cell_area_um2          8,563.56      8,660.59      +1.1%
core_area_um2          45,722.9      45,722.9      0
die_area_um2           47,701.1      47,701.1      0
excepted_endpoints     1,008         1,008         0
exceptions             22            22            0
hold_slack_ns          0.009324      0.005575      -40%
max_delays_ns          12.9375       12.9375       0
period_ns              0.9375        0.9375        0
power_mw               139.99        140.709       +0.5%
setup_slack_ns         0.043003      0.033867      -21%
synth_cells            44,002        43,895        -0.2%
timed_endpoints        51,965        51,965        0
wire_length_um         656,466       666,446       +1.5%
=====================  ============  ============  ========

Four things moved. The outline did not, since it is now fixed. The slack
figures are small numbers, so their changes look large in percent.

- Setup at SS fell by 9.1 ps. The worst path is still an AXI read-data input
  into the reader, on a different bit, with a new placement of the new
  netlist.
- Hold fell from +9.3 ps (function mode, FF) to +5.6 ps, now in shift mode.
  With scan_clk balanced, the shift-mode paths from the emulator-side ports
  into the FIFO register files were repaired by the ECO to its 5 ps margin
  at FF, where in run 007 the earlier scan_clk of clk_emu left them more.
- Cell area and wire length grew by 1.1% and 1.5%, with 5,883 hold buffers
  against 5,195 and the scan_clk chains (run 009, section 3.4).
- Synthesis gave 107 cells fewer with the expander's decoded reads.

Other figures of the run are listed below.

=========================  ===========================
Figure                     Value
=========================  ===========================
placed_cells               56,800
utilisation_pct            55.7
router_violations          0
drc_violations             0 (96,921 stock markers)
ir_drop_pct                1.40 (9.79 mV, VSS); VDD 1.20
lines, branches covered    99.6 %, 99.2 %
mutants caught             26 of 30, 18 of 20
rtl compare points         47 of 38,321 on random cycles
=========================  ===========================

4 Own checks
============

The project's checks of ``make signoff`` gave the lines below.

::

  FLOORPLAN CHECK PASS
  utilization 53.5 % at the floorplan (netlist with scan, macros, taps)
  PASS scan shift: 16 chains, 11733 flops, 1033 shifts, longest chain 777
  scan shift: chain 3 of 777 flops: 130 of 256 bits wrong, first at shift 783 (1 for 0)
  PASS scan shift fault: the check fails on the damaged netlist
  PASS reset x: 11734 samples known after 5 resets of 60 ns
  PASS reset x fault: the check fails on the damaged design
  scan_clk skew across domains at slow          64.0 ps    <= 80 ps  pass
  scan_clk skew across domains at fast          45.6 ps    <= 80 ps  pass
  idle over full-load standard-cell power         5.1 %     <= 15 %  pass
  TARGETS CHECK PASS
  offset check passes: every pin within 15 ps of its scheduled offset at SS and FF
  VIEWS READBACK PASS: build/layout/views/readback.txt
  VIEWS SDC CHECK PASS: pandanus_rpi.func.sdc
  VIEWS SDC CHECK PASS: pandanus_rpi.shift.sdc

The power reports and the offset table that this run wrote are committed
as ``runs/power_idle.txt``, ``runs/power_full.txt`` and
``doc/clock_offsets.rst``, and the read-back record of the views as
``runs/010_views_readback.txt``.

5 Not run
=========

Only one DRC draw of 100 windows was run on this layout. The release run of
1.0 was not run in this session.

.. =============================================================================
.. 011_release.rst : make signoff of release 1.0
.. =============================================================================

=====================================
Run 011: release 1.0
=====================================

``make signoff`` was run once, end to end, in a fresh clone of commit
373779d, the release commit, with an empty build folder and
``SIGNOFF_FLAGS="--release -j 8"``. With ``--release`` the sign-off command
applies its release bars, under which nothing may be open. The run did not
write the record, so its record check compared the run's figures with those
of run 010 in ``runs/signoff.csv``.

The run started at 18:45. Synthesis and the layout to GDS with its ECO were
complete at 18:53, the views and their checks at 19:12, and the sign-off
command ran from 19:12 to 21:31, most of it the constraint audit. The power
reports, the offset table and the project's own checks followed, and the run
ended at 21:49, 3 hours 4 minutes in all.

The sign-off command gave SIGNOFF PASS with the release bars applied
(``"release": true`` in its ``report.json``).

::

  PASS  lock, size, placement, structure, design, grid, equiv, crossings
        (11 of 11), bench (18 of 18), coverage, lvs, macros (15 of 15),
        parasitics, electrical (13 of 13), slack (36 of 36), corners, rtl,
        power, routing, gatesim (24 of 24), ir, drc, mutants, exceptions
        (3 of 3), clocks (16 of 16), constrained (19 of 19), sdc (23 of 23),
        goals (2 of 2), record (17 of 17)
  N/A   rebuilt, frozen, antenna, levels, faults
  SIGNOFF PASS pandanus_rpi: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

The five checks that were not applicable give these reasons: no
``[[rebuilt]]`` view is listed, the configuration freezes nothing, the kit
has no antenna rules, no macro is a hardened block, and no ``[[fault]]`` is
listed. Every step of ``make signoff`` passed.

::

  pass  synthesis               pass  offset table
  pass  layout to GDS           pass  offset table fault
  pass  hand-off views          pass  floorplan and scan
  pass  views SDC               pass  scan shift
  pass  views SDC fault         pass  scan shift fault
  pass  sign-off                pass  reset X on RTL
  pass  power reports           pass  reset X on netlist
  pass  power report fault      pass  reset X fault
                                pass  layout targets
                                pass  layout targets fault


1 Against run 010
=================

The record check passed on all 17 items: 15 figures, each within 2% of run
010's (a slack within 2% of the period), and none missing on either side.
Every figure in the command's ``report.json`` equals run 010's except the
simulator's own time in the rtl check (11.1 s against 9.7 s).

=====================  ============  ============  ========
Figure                 Run 010       Run 011       Change
=====================  ============  ============  ========
bench_cycles           6,901         6,901         0
bench_replay_mcps      250           250           0
cell_area_um2          8,660.6       8,660.6       0
core_area_um2          45,722.9      45,722.9      0
die_area_um2           47,701.1      47,701.1      0
excepted_endpoints     1,008         1,008         0
exceptions             22            22            0
hold_slack_ns          0.005575      0.005575      0
max_delays_ns          12.9375       12.9375       0
period_ns              0.9375        0.9375        0
power_mw               140.709       140.709       0
setup_slack_ns         0.033867      0.033867      0
synth_cells            43,895        43,895        0
timed_endpoints        51,965        51,965        0
wire_length_um         666,446       666,446       0
=====================  ============  ============  ========

The synthesized netlist, the final DEF and the timing views at SS and FF
are equal byte for byte to those of run 010. The GDS has the same length,
and its records differ only in the dates of the library and cell headers
(194 records). The two runs built the same RTL, constraints and flow, since
the commits between 04cb474 and 373779d changed documents, run records and
tool notes only.

The slack of the run at each corner is that of run 010 (section 2 of its
record).

=========================  ==========  ==========  ==========
Slack (ps)                 SS          TT          FF
=========================  ==========  ==========  ==========
setup, func                +33.9       +175.8      +242.7
hold, func                 +31.3       +17.5       +10.1
setup, shift               +4,643      +4,949      +5,121
hold, shift                +6.5        +5.7        +5.6
=========================  ==========  ==========  ==========


2 Own checks
============

The project's checks of ``make signoff`` gave the lines below.

::

  FLOORPLAN CHECK PASS
  utilization 53.5 % at the floorplan (netlist with scan, macros, taps)
  floorplan check fails on the damaged design, as it must
  PASS scan shift: 16 chains, 11733 flops, 1033 shifts, longest chain 777
  scan shift: chain 3 of 777 flops: 130 of 256 bits wrong, first at shift 783 (1 for 0)
  PASS scan shift fault: the check fails on the damaged netlist
  PASS reset x: 11734 samples known after 5 resets of 60 ns
  PASS reset x fault: the check fails on the damaged design
  clk_core insertion delay at slow             299.2 ps   <= 350 ps  pass
  clk_core skew at slow                         62.9 ps    <= 80 ps  pass
  scan_clk skew across domains at slow          64.0 ps    <= 80 ps  pass
  scan_clk skew across domains at fast          45.6 ps    <= 80 ps  pass
  macro clock offset error at slow               3.7 ps    <= 15 ps  pass
  macro clock offset error at fast               4.8 ps    <= 15 ps  pass
  hold buffer share of cell area                  4.5 %    < 10.0 %  pass
  idle over full-load standard-cell power         5.1 %     <= 15 %  pass
  TARGETS CHECK PASS
  targets check fails on the damaged clock table, as it must
  offset check passes: every pin within 15 ps of its scheduled offset at SS and FF
  offset check fails on every damaged copy and on the unmatched pattern, as it must
  VIEWS READBACK PASS: build/layout/views/readback.txt
  VIEWS SDC CHECK PASS: pandanus_rpi.func.sdc
  VIEWS SDC CHECK PASS: pandanus_rpi.shift.sdc

The power reports and the offset table that this run wrote differ from the
committed ones of run 010 only in the commit that their headers name, and
are committed with that line renewed (``runs/power_idle.txt``,
``runs/power_full.txt``, ``doc/clock_offsets.rst``). The views read-back
record equals ``runs/010_views_readback.txt``.


3 Release
=========

The commit 373779d is tagged v1.0. The bench section added after it (core
reset under random and bursty emulator ready, commit 9710383) and the
integration-note paragraph on the hold margin at the top (commit 3badd48)
are not part of release 1.0 and were not judged by this run.


4 Not run
=========

Only one DRC draw of 100 windows was run on this layout, with the command's
default seed as in run 010. No other seed of mutants or sampled points was
run.

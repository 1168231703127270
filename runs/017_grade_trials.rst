.. =============================================================================
.. 017_grade_trials.rst : first layouts of the 1,200 MHz grade
.. =============================================================================

=============================================
Run 017: first layouts of the 1,200 MHz grade
=============================================

Run 017 laid out the 1,200 MHz grade three times from commit a805090 and
its successors in the working build, at four threads a step, while run 016
ran beside it. It decided the grade's logic change, its placement and
repair setting, its intended clock offsets and the spare step's move
limit. No sign-off run was made in run 017; the grade's first sign-off run
is run 018's. The working build was lost when the machine was shut down,
so the figures below are those read from the stage reports and logs at the
time of each trial; the trials' databases are not kept.


1 Release 1.3 at 0.8333 ns
==========================

Release 1.3's final layout and extraction were timed at the slow corner
with the function-mode constraints and CLK_CORE_PERIOD=833.3
(``flow/grade_budget.tcl``, ``runs/grade_budget.txt``). WNS was -70.2 ps
and TNS -4,274.6 ps over 341 clk_core endpoints. The stages of the
grade's budget read as below (ps).

::

  stage                                  slack  endpoint
  loop stage 1, host bank to match       306.8  u_host_staging.match_result
  loop stage 2, match to host bank       138.5  u_host_bank.u_macro/wd_in[23]
  host bank to stamp error               -62.8  u_host_staging.log_error
  index bank to probe compare            -69.5  u_checkpoint_seek.probe_fits
  vector banks to any register           290.3  u_injection_port.g_slice[3] macro
  any register to vector banks            86.5  g_bank[7] macro addr_in[6]
  AXI inputs to registers                -70.2  u_log_reader.beat_below[0]
  registers to AXI outputs               223.8  axi_rready

The AXI, host and index stages fail by the amounts that the review of the
plan predicted (SG-1, SG-2), and they are the three that the logic change
of the specification, section 15.3, addresses. The other failing
endpoints (the expander's head record, the reset fan-out into inj_room,
the reader's mask counts) had 30 to 60 ps of slack at 0.9375 ns and were
left to the layout's repair at the new period.

Release 1.3's RTL synthesized at 0.8333 ns as a trial gave a layout
estimate that missed the clock by 4 ps (42,304 cells). The grade's patched
RTL met it with 14 ps to spare: 46,053 cells, 12,360 registers (526 more)
and 23,397.0 um2 with the macros.


2 Trial 1
=========

The first trial ran the block's flow with the grade's period and release
1.3's pins, then the repair and the spare step. Its stage reports are
listed below (slack in ps, setup at SS and hold at FF, cell area without
taps and macros).

==============  ===========  ==========  ==========  =====  =====  ==========
Stage           Setup WNS    Hold WNS    Cell area   Util.  SLVT   Hold bufs
==============  ===========  ==========  ==========  =====  =====  ==========
Placed          -42.4        -29.3 (a)   8,740.3     55.9%  15.0%  1.7%
Clock tree      +27.3        -0.2        8,948.0     56.4%  3.8%   2.7%
Global route    +15.8        +6.4        9,076.1     56.7%  4.7%   4.1%
Routed          +23.1        +1.1        9,076.1     56.7%  4.7%   4.1%
Repaired        +23.1        +5.4        9,097.2     56.7%  4.7%   4.3%
Spare clusters  +23.0        +5.4        9,258.6     57.1%  4.6%   4.2%
==============  ===========  ==========  ==========  =====  =====  ==========

(a) Ideal clocks, before the tree; clk_emu.

At placement, 30 endpoints failed, all in the expander's head record and
select registers, from the end-cycle and write-cycle compares through the
pop decision to the 512 load enables of the head record (``make
stage-paths``). That is 5.1% of the period, and the tree and its repair
closed them. The pins of the floorplan matched release 1.3's final DEF in
layer, shape, position and orientation for all 1,370 signal pins. The
router ended with 0 violations, and global routing with 112 tracks of
overflow on 110 gcell edges, all with free tracks. The spare step added
93 clusters (1,302 cells, 161.4 um2, 290 nets routed, 0 violations) and
moved no slack by more than 1.6 ps.

Two targets were missed. The scheduled macro offsets came out at 32.1 to
45.6 ps at SS and 20.3 to 28.7 ps at FF, against the 50 and 33 ps that the
1,066.7 MHz grade intends, so the worst error was 17.9 ps. The grade's
macro read stages no longer need that offset, so the intended offsets were
set to the centres of the achieved ranges, 40 and 26 ps, against which the
same tree is within 11.7 ps. The floorplan check read 57.1% on the layout
with its spares, past its 57.0% bound; without them it read 56.7%.


3 Trial 2
=========

The second trial ran the same netlist with the intended offsets of 40 and
26 ps and power recovery after global routing on half of the paths with
positive slack (``flow/config_1200_route.mk``), which sizes down cells
that have slack to spare and so gives area back for the spare clusters.

Neither setting gave area back. The flow's own power recovery stopped on
an error of its power report before it changed a cell, and a hook of the
project's that ran the same recovery on half of the paths with positive
slack after global routing changed no cell's size. A hold margin of 2 ps
in place of the flow's default saved about 5 um2. All three were dropped,
and the routing settings file with them.


4 Trial 3
=========

The third trial ran timed placement and setup repair with slack spending
on (``set_opt_config -spend_slack 1`` in the grade's placement hook,
``flow/place_stitch.tcl``), so that cells on paths with slack beyond the
target are kept small rather than upsized, with the intended offsets of
trial 2. Its stage reports read as below (as in section 2; a dash is a
figure not read before the build was lost).

==============  ===========  ==========  ==========  =====  =====  ==========
Stage           Setup WNS    Hold WNS    Cell area   Util.  SLVT   Hold bufs
==============  ===========  ==========  ==========  =====  =====  ==========
Placed          -23.0        --          8,714.6     --     --     --
Clock tree      +19.1        --          8,873.1     --     --     --
Global route    --           --          8,938.5     --     --     --
Repaired        +35.1        +9.8        8,950.7     56.4%  8.4%   3.4%
==============  ===========  ==========  ==========  =====  =====  ==========

Against trial 1 the repaired layout has 146.5 um2 less cell area, 12.0 ps
more setup slack and 4.4 ps more hold slack, and the router ended with 0
violations. The placed WNS is 2.8% of the period. The macro offsets came
out at 44.1 to 56.3 ps at SS and 28.7 to 36.7 ps at FF. These are within
15 ps of the block's intended 50 and 33 ps (worst 6.3 ps and 4.3 ps) but
not of trial 2's 40 and 26 ps (16.3 ps at SS), so the grade keeps the
block's intended offsets and the clock settings file was dropped.

The spare step stopped on its own check: legalization moved one spare
cell 5.84 um, past the 5 um that release 1.2's plan allows for. The
spare plan's reach is checked on the final layout by the spare finder
against 25 um, so the grade's spare step allows moves of 6 um
(``SPARE_MOVE_UM``); the spare finder and the per-clock reach table still
hold every cluster to the reach. The spare step with that limit ran first
in run 018, from a clean checkout.


5 What was decided
==================

- The logic change of the specification, section 15.3, closes the three
  stages that failed on release 1.3's layout at 0.8333 ns.
- Slack spending in timed placement and repair is the grade's area
  setting (146.5 um2 less than trial 1, with more slack).
- The grade's intended macro offsets are the block's 50 and 33 ps.
- The grade's spare step allows legalization moves of 6 um.
- Power recovery after global routing and a smaller hold margin were
  tried and dropped.

.. =============================================================================
.. 018_grade_signoff.rst : make signoff of five levels with the sign-off pool
.. =============================================================================

=============================================================
Run 018: make signoff of releases 1.0 to 1.3 and the grade
=============================================================

Run 018 ran ``make signoff`` end to end in a fresh clone of commit 3ffd14e
with an empty build folder and ``RELEASE_SIGNOFF_FLAGS=--release
ECO1_SIGNOFF_FLAGS=--release SPARES_SIGNOFF_FLAGS=--release
ECO2_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--record``, at the
default of four jobs a sign-off run, with the scheduler of commit 5b7ae94
(at most three runs at once, each started only with 13 GB of headroom).
It was started at 01:32 and ended at 06:13 (4 h 41 min). It is the first make signoff
with five levels: releases 1.0 to 1.3 with the release bars, and the
1,200 MHz grade (release 2.0), which wrote its first record.


0 Verdicts
==========

===================  ==========================  ==========================================
Level                Release                     Verdict
===================  ==========================  ==========================================
pandanus_rpi         1.0, with the release bars  SIGNOFF PASS, 29 passed
pandanus_rpi_eco1    1.1, with the release bars  SIGNOFF PASS, 30 passed
pandanus_rpi_spares  1.2, with the release bars  SIGNOFF PASS, 30 passed
pandanus_rpi_eco2    1.3, with the release bars  SIGNOFF PASS, 30 passed
pandanus_rpi_1200    2.0, writing its record     SIGNOFF PASS, 29 passed, 15 figures
===================  ==========================  ==========================================

All five sign-off runs passed, releases 1.0 to 1.3 with the release bars
(each record check compared its figures with ``runs/signoff.csv`` and
passed) and the grade writing its 15 figures. Of the run's 112 steps, 108
passed and four failed (section 4): ECO 2's protocol model and its two
faults, and the grade's floorplan and scan check. ``make signoff`` thus
ended with exit status 2.

The lines of the grade's run are listed below
(``build/signoff/pandanus_rpi_1200.log``, times omitted).

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  frozen       4 of 4 items passed
  PASS  crossings    11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        18 of 18 items passed
  PASS  rtl          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        6 of 6 items passed
  PASS  macros       15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared


1 Memory and time
=================

The scheduler started the runs as below (``build/signoff/pool.log``) and
wrote each run's time and peak memory (``build/signoff/pool_usage.txt``).
The peak is the largest resident memory of the run's process tree seen at
the scheduler's 15 s samples, so short peaks between samples are not in
it.

::

  01:42 started pandanus_rpi with 41 GB of headroom before it
  01:45 started pandanus_rpi_eco1 with 30 GB of headroom before it
  01:58 started pandanus_rpi_1200 with 20 GB of headroom before it
  04:00 started pandanus_rpi_spares with 14 GB of headroom before it
  04:09 started pandanus_rpi_eco2 with 18 GB of headroom before it

  pandanus_rpi           start 01:42  end 04:00   2.31 h  peak  14.9 GB  exit 0
  pandanus_rpi_eco1      start 01:45  end 04:09   2.40 h  peak  17.3 GB  exit 0
  pandanus_rpi_1200      start 01:58  end 04:58   3.00 h  peak  19.4 GB  exit 0
  pandanus_rpi_spares    start 04:00  end 06:00   1.99 h  peak  16.3 GB  exit 0
  pandanus_rpi_eco2      start 04:09  end 06:12   2.05 h  peak  15.6 GB  exit 0

No more than three runs ran at once, and each of the last two started only
after one of the first three had ended. The memory available, sampled
every 3 s from 02:05 to the end, was 2.9 GB at its lowest (04:27, with
three runs in their constraint audits and project steps beside them); at
02:04, before the sampling began, it read 1.0 GB once while three runs
were in their routing and timing checks beside the hand-off views, and
was back at 14 GB within 30 s. The kernel ended no process. A run holds
15 to 19 GB at its peak with its checks, more than the 13 GB that the
scheduler reserves, but the peaks of different runs did not meet. The
grade's run took 3.0 hours against 2.3 to 2.4 for the block's levels,
most of it in its function-mode constraint audit, whose timer warns that
it finds no common period between clk_core at 0.8333 ns and clk_emu or
pclk.


2 Releases 1.0 to 1.3
=====================

Releases 1.0, 1.1, 1.2 and 1.3 were rebuilt byte for byte: the synthesized
netlists, final DEFs and final netlists have the SHA-256 of runs 013 to 015
(release notes, section 5.2). Release 1.3's level ran with the release bars for the first time (its
record is run 015's) and passed, as did releases 1.0 to 1.2. Their sign-off
slack, power and offset tables are those of run 015; the generated offset
tables and power reports differ from run 015's only in the commit that
they name.


3 The 1,200 MHz grade
=====================

The grade's synthesis gave 46,034 cells by the sign-off command's count
and met the period by 14 ps in its own layout estimate. Its layout is that
of run 017's third trial: placed at 8,714.6 um2 with -23.0 ps of setup
slack, the tree and repair to 8,950.7 um2, and 91 spare clusters (1,274
cells, 157.89 um2, largest legalization move 5.84 um) to 9,108.6 um2,
56.7% of the core, with 0 router violations. Its pins were placed from
release 1.3's final DEF (1,370 pins), and the frozen check passed. The
flow's pin placement step ran with every pin fixed and placed none; the
commit after the run skips it, and the grade rebuilt with that change gave
the same placed, routed and final DEF, byte for byte.

The grade's own checks, on its final layout: the hand-off views and their SDC
read-back with its fault, the power reports with their fault (idle 1.61
against 31.30 mW of standard-cell power, 5.2%), the offset table with its
faults (within 6.5 ps at SS and 4.2 ps at FF), the scan shift and the
four-state reset checks on the RTL and the netlist with their faults, the
spare reach (20.50 um, 91 clusters) and the per-clock spare flop reach
(clk_core 20.03 um, clk_emu 18.58 um, pclk 21.49 um with 11 pclk spare
flops) with their faults, and the layout targets with their fault, all
passed. The floorplan and scan check passed and its fault twin failed
(section 4).


4 Steps that failed, and what was done
======================================

- **ECO 2 protocol model, its fault and its request fault.** The model
  checker Rumur, which these three steps run, was not installed on the
  machine, which had been replaced since run 015; the first step said so
  and the two faults stopped when the command was not found. Rumur was
  installed from its Debian package after the steps, and the three targets
  were run again in run 018's build at commit 3ffd14e: the model passed
  and both faults failed as they must (``make eco2-model``, ``make
  eco2-model-fault``, ``make eco2-model-fault-request``).
- **Grade floorplan and scan.** The check passed on the grade's final
  DEF (56.7%, 16 chains), and its fault twin failed: the twin moves
  scan_in[0] to the west edge by editing its ``+ PLACED`` line, and the
  grade's pins are ``+ FIXED``, so it moved no pin and the check, rightly,
  did not report one. The twin now edits either form (commit 1af4831; the
  damaged DEF of release 1.0 is the same byte for byte). With that script
  the check and its twin passed on run 018's build (``make
  grade-check-floorplan``).
- **Grade equivalence.** Not a failure: the step did not exist at commit
  3ffd14e. ``make grade-equivalence`` ran on a copy of run 018's grade
  sources, synthesis and placed netlist and gave EQUIVALENT; ``make
  signoff`` runs it from commit beb0ea9 on.

So run 018 signed off every level in one ``make signoff`` within memory,
but not every project step passed in it; the four steps passed on the same
build afterwards. A ``make signoff`` with every step passing was not run
again in this session, since it takes about 4.7 hours.


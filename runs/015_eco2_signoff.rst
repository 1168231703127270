.. =============================================================================
.. 015_eco2_signoff.rst : make signoff of releases 1.0 to 1.3, with verdicts
.. =============================================================================

==========================================
Run 015: sign-off of release 1.3
==========================================

Run 014 was ended before its verdicts, when the machine's working session
ended after 17:48, so it left no sign-off verdict and wrote no record.
Run 015 ran ``make signoff`` again, end to end, in a fresh clone of commit
e3d0278 with an empty build folder and ``RELEASE_SIGNOFF_FLAGS=--release
ECO1_SIGNOFF_FLAGS=--release SPARES_SIGNOFF_FLAGS=--release
ECO2_SIGNOFF_FLAGS=--record``, at the default of four jobs a sign-off run.
Commit e3d0278 differs from run 014's commit 77b2268 only in documents,
generated reports, the tools' notes and the job count of ``make signoff``.


0 Verdicts
==========

===================  ==========================  ==========================================
Level                Release                     Verdict
===================  ==========================  ==========================================
pandanus_rpi         1.0, with the release bars  SIGNOFF PASS, 29 passed
pandanus_rpi_eco1    1.1, with the release bars  SIGNOFF PASS, 30 passed
pandanus_rpi_spares  1.2, with the release bars  SIGNOFF PASS, 30 passed, rerun alone
pandanus_rpi_eco2    1.3, writing its record     SIGNOFF PASS, 29 passed
===================  ==========================  ==========================================

The run started at 18:03 and ended at 20:38 (2 h 35 min). Of its 201
steps, 199 passed and two failed: the spare level's sign-off run, which
the kernel ended for want of memory at 18:24 (section 1), and the spare
level's layout-target step, which reads that run's report and found none.
Every other project step of the four levels passed, each with its fault
twin. The lines of the ECO 2 level's run are listed below
(``build/signoff/pandanus_rpi_eco2.log``, times omitted).

::

  PASS  frozen       7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    11 of 11 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  coverage     3 of 3 items passed
  PASS  bench        18 of 18 items passed
  PASS  equiv        6 of 6 items passed
  PASS  power        6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pandanus_rpi_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals check of the ECO 2 level read 0 cells added, removed, moved and
resized (goal 0 each) and 49 nets rerouted (goal 130 at most), and the
clocks check the worst port register 8.3 ps from the mean clock arrival of
clk_core at SS (limit 46.9 ps). The record check of releases 1.0 and 1.1
compared each of their 17 items with runs/signoff.csv and passed. The ECO 2
level wrote its 15 figures to runs/signoff.csv; later runs of it are
compared with them.

Releases 1.0, 1.1 and 1.2 were rebuilt byte for byte, and release 1.3's
layout equals run 014's: the SHA-256 of the nine files listed in run 014's
record are the same (77798299edc6... for release 1.0's netlist to
8abb53dcf10c... for release 1.3's final DEF).


1 The spare level's run
=======================

The kernel's out-of-memory killer ended the spare level's sign-off run at
18:24, nine minutes after it started, when four sign-off runs were in their
first checks beside the ECO 2 synthesis and layout and the views of the
first two levels (``Killed process 18688 (python3) ... anon-rss:7552576kB``,
47 GB on the machine). ``checks/signoff.sh`` reported the run as failed and
went on. A second start of the same command at 19:58, beside the other
three runs' constraint audits, was ended in the same way. Each sign-off run
holds about 6 to 8 GB in its own process, and each constraint audit 2 to
2.5 GB, so four levels at four jobs a run do not fit in this machine's
memory while the layouts and views are still being built. Run 014, at three
jobs a run, was not ended so, but took over 4.5 hours.

The spare level's run was then started alone at 20:48, in the same build,
with the same command that ``make signoff`` gives it (``signoff run
signoff/pandanus_rpi_spares.toml -j 4 --release --out
build/signoff/pandanus_rpi_spares``). Its verdict is in section 2.


2 The spare level, rerun alone
==============================

The spare level's run, alone, started at 20:48 and ended at 22:51 with
SIGNOFF PASS, 30 checks passed and antenna, rebuilt, levels and faults not
applicable. Its record check compared its 17 items with run 013's figures
in runs/signoff.csv and passed. Its last lines are listed below
(``build/signoff/pandanus_rpi_spares_rerun.log``, times omitted).

::

  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed
  SIGNOFF PASS pandanus_rpi_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The spare level's layout-target step was then run in the same build with
the command of ``checks/signoff.sh`` (``make spares-check-targets
SPARES_TARGETS_POWER=build/signoff/pandanus_rpi_spares/report.json``) and
passed, as did its fault twin (``make spares-check-targets-fault``).


3 Targets of release 1.3
========================

The layout-target steps of releases 1.0, 1.1 and 1.3 passed in the run,
and that of release 1.2 afterwards (section 2), each with its fault twin. The lines of release 1.3 are listed below (``make
eco2-check-targets``).

::

  SLVT share of cells                             3.1 %   <= 28.0 %  pass
  hold buffer share of cell area                  4.4 %    < 10.0 %  pass
  clk_core skew at slow                         68.3 ps    <= 80 ps  pass
  clk_core insertion delay at slow             305.1 ps   <= 350 ps  pass
  clk_core skew at fast                         50.3 ps    <= 80 ps  pass
  clk_emu skew at slow                          57.1 ps    <= 80 ps  pass
  clk_emu skew at fast                          39.0 ps    <= 80 ps  pass
  pclk skew at slow                              8.2 ps    <= 80 ps  pass
  pclk skew at fast                              5.3 ps    <= 80 ps  pass
  scan_clk skew across domains at slow          68.3 ps    <= 80 ps  pass
  scan_clk skew across domains at fast          50.3 ps    <= 80 ps  pass
  macro clock offset error at slow               3.9 ps    <= 15 ps  pass
  macro clock offset error at fast               4.5 ps    <= 15 ps  pass
  standard-cell power, full load              27.818 mW              -
  standard-cell power, idle                    1.517 mW              -
  idle over full-load standard-cell power         5.5 %     <= 15 %  pass
  TARGETS CHECK PASS

The offset error at fast reads 4.5 ps here and 4.4 ps in the offset table
of release 1.3, whose worst pin (the index bank's clock) is listed there at
144.0 ps intended and 148.4 ps achieved, each rounded to 0.1 ps.
The sign-off figures of the four levels, from this run, are listed below.

=======================  ==========  ==========  ==========  ==========
Figure                   1.0         1.1         1.2         1.3
=======================  ==========  ==========  ==========  ==========
Setup slack, SS          +33.9 ps    +33.6 ps    +33.2 ps    +33.8 ps
Hold slack, FF           +5.6 ps     +5.2 ps     +5.4 ps     +5.4 ps
Static IR drop, worst    1.40%       1.39%       1.39%       1.38%
Power, full load         140.71 mW   140.49 mW   140.76 mW   139.38 mW
Cell area                8,660.6     8,743.3     8,897.8     8,897.8 um2
=======================  ==========  ==========  ==========  ==========


4 The early runs tried again
============================

The three 'tool:' rows of ``signoff/pending`` were tried again in this
session: ``signoff run --early`` of the ECO 1, spare and ECO 2 levels on
run 014's synthesized netlists of the patched RTL (the same netlists that
run 015 built). Each passed lock, sdc (23 of 23) and constrained (19 of 19)
and again failed the four scan port exceptions of the function-mode SDC
(lines 111 to 114) as matching no path, although the command's help says
that it does not judge this before the chains are stitched. The rows stand.


5 Not checked
=============

- ``make signoff`` did not sign off the four levels in one run on this
  machine: the spare level's run ran alone afterwards (section 1). A
  change of ``make signoff`` that keeps four levels within memory, such as
  starting the last two sign-off runs once the layouts and views are built,
  is not tried.
- The ECO 2 level's run wrote its record rather than being compared with
  one, and ran without the release bars.
- The remaining items of run 014's record, section 5, hold.

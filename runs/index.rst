.. =============================================================================
.. index.rst : table of layout and sign-off runs
.. =============================================================================

=====================
Pandanus-RPI runs
=====================

1 Table of runs
===============

Each run that decided something is listed below, with its record. Slack is
setup at the slow corner and hold at the fast corner, in ps, from the
flow's own report after extraction unless the stage says otherwise. Overflow
counts global-route gcell edges over the derated capacity. DRC is the
router's count.

====  =========================  ===========  ========  ========  ========  ========  =====  ==========  =================================
Run   Stage reached              Netlist      WNS core  TNS core  Hold WNS  Overflow  DRC    Cell area   Record
====  =========================  ===========  ========  ========  ========  ========  =====  ==========  =================================
001   global placement           03:34        -12.7     -41.1     (none)    132 (a)   --     6,711 um2   001_first_placement.rst
002   routed, GDS, ECO           03:34        +42.5     0         +9.8      124       0      7,045 um2   002_first_route.rst
003   routed, GDS, ECO           04:43        +10.7     0         +9.8      89        0      8,660 um2   003_shift_hold.rst
004   routed, GDS, ECO           04:43        +15.4     0         +10.0     111       0      8,643 um2   004_grid_and_signoff.rst
005   sign-off (326a6db)         04:43        +15.6     0         +7.0      111       0      8,643 um2   005_signoff.rst
006   clean rebuild, sign-off    5341f96      +43.0     0         +9.3      108       0      8,564 um2   006_clean_rebuild.rst
007   whole sign-off: PASS       5341f96      +43.0     0         +9.3      108       0      8,564 um2   007_whole_signoff.rst
008   make signoff: PASS         81338f0      +43.0     0         +9.3      108       0      8,564 um2   008_make_signoff.rst
009   routed, GDS, ECO           61c6da5      +33.3     0         +3.8      86        0      8,661 um2   009_scan_clock_balance.rst
010   make signoff: PASS         61c6da5      +33.9     0         +5.6      86        0      8,661 um2   010_closure_signoff.rst
011   release 1.0: PASS          61c6da5      +33.9     0         +5.6      86        0      8,661 um2   011_release.rst
012   make signoff, 2 levels     8a33b27      +33.9     0         +5.6      86        0      8,661 um2   012_eco1_release.rst
012   ECO 1, release 1.1: PASS   8a33b27      +33.6     0         +5.2      --        0      8,743 um2   012_eco1_release.rst
013   make signoff, 3 levels     8f0a4cc      +33.9     0         +5.6      86        0      8,661 um2   013_spares_release.rst
013   ECO 1, release 1.1: PASS   8f0a4cc      +33.6     0         +5.2      --        0      8,743 um2   013_spares_release.rst
013   spares, release 1.2: PASS  8f0a4cc      +33.2     0         +5.4      --        0      8,898 um2   013_spares_release.rst
014   signoff, 4 levels (b)      77b2268      +33.9     0         +5.6      86        0      8,661 um2   014_eco2_release.rst
014   ECO 2, release 1.3 (b)     77b2268      +33.8     0         +5.4      --        0      8,898 um2   014_eco2_release.rst
015   release 1.0: PASS (c)      e3d0278      +33.9     0         +5.6      86        0      8,661 um2   015_eco2_signoff.rst
015   ECO 1, release 1.1: PASS   e3d0278      +33.6     0         +5.2      --        0      8,743 um2   015_eco2_signoff.rst
015   spares, release 1.2 (c)    e3d0278      +33.2     0         +5.4      --        0      8,898 um2   015_eco2_signoff.rst
015   ECO 2, release 1.3: PASS   e3d0278      +33.8     0         +5.4      --        0      8,898 um2   015_eco2_signoff.rst
016   signoff, 4 levels (d)      5b7ae94      --        --        --        --        --     --          016_pool_signoff.rst
017   grade trial 1, repaired    a805090      +23.1     0         +5.4      110       0      9,097 um2   017_grade_trials.rst
017   grade trial 3, repaired    a805090 (e)  +35.1     0         +9.8      --        0      8,951 um2   017_grade_trials.rst
018   release 1.0: PASS          3ffd14e      +33.9     0         +5.6      86        0      8,661 um2   018_grade_signoff.rst
018   ECO 1, release 1.1: PASS   3ffd14e      +33.6     0         +5.2      --        0      8,743 um2   018_grade_signoff.rst
018   spares, release 1.2: PASS  3ffd14e      +33.2     0         +5.4      --        0      8,898 um2   018_grade_signoff.rst
018   ECO 2, release 1.3: PASS   3ffd14e      +33.8     0         +5.4      --        0      8,898 um2   018_grade_signoff.rst
018   grade, release 2.0: PASS   3ffd14e      +48.1     0         +8.1      77 (f)    0      9,109 um2   018_grade_signoff.rst
019   ECO 3 trial, 38-bit (g)    1d6f471      +22.9     0         +5.2      --        0      8,920 um2   019_repair_layouts.rst
019   grade ECO 1 trial (g)      1d6f471      +4.2      0         +7.0      --        0      9,236 um2   019_repair_layouts.rst
019   ECO 3, release 1.4: PASS   6bdb4c5      +27.3     0         +6.5      60 (f)    0      8,812 um2   019_repair_layouts.rst
019   grade ECO 1, 2.1: PASS     6bdb4c5      +27.5     0         +9.7      131 (f)   0      9,155 um2   019_repair_layouts.rst
020   ECO 4, first form (h)      947969a      +12.8     0         +6.0      --        0      8,989 um2   020_event_window.rst
020   grade ECO 2, first (h)     947969a      +30.2     0         +5.0      --        0      9,252 um2   020_event_window.rst
020   grade ECO 2 trial (i)      947969a      +10.4     0         +4.9      --        0      9,199 um2   020_event_window.rst
020   ECO 4, release 1.5: PASS   72fe774      +21.8     0         +6.8      67 (f)    0      8,880 um2   020_event_window.rst
020   grade ECO 2, 2.2 (j)       72fe774      +38.8     0         +4.4      162 (f)   0      9,252 um2   020_event_window.rst
021   grade ECO 2, 2.2: PASS (k) 72fe774      +38.8     0         +4.4      162 (f)   0      9,252 um2   021_kept_slots.rst
====  =========================  ===========  ========  ========  ========  ========  =====  ==========  =================================

(a) Congested gcells in the placement estimate, before the clock tree.

(b) Sign-off slack; the run was ended before its verdicts when the
machine's working session ended, so neither row is a pass.

(c) Release 1.0 passed (SIGNOFF PASS with the release bars). The spare
level's sign-off run was ended by the kernel for want of memory and ran
again alone in the same build (run 015's record, sections 1 and 2):
SIGNOFF PASS with the release bars.

(d) Ended with the machine before its verdicts; no figure of it is used.

(e) Trial 3 used the grade's netlist of commit a805090 with the placement
and clock settings of its successors (run 017's record); the flow's slack
at 0.8333 ns.

(f) The total of the router's final congestion report after global
routing, which reads 113 for release 1.0 in the same run.

(g) First layouts of the repair with a 38-bit checksum limit, the flow's
slack after the spare step at each level's period; the grade's repair
filled 57.008% of the core, over the floorplan check's bound, and was not
signed off.

(h) First form of the second repair's mend, the flow's slack after the
spare step at each level's period; its sign-off runs were stopped when a
review found the form faulty.

(i) The grade's ECO 2 with timing-driven placement's repair left virtual,
stopped at the spare step; the flow's slack and area before the spares.

(j) Slack of the sign-off run's timing reports; the grade's ECO 2 had not
reached a verdict when the work was landed (run 020's record, section 0),
and fills 57.04% of the core, over the floorplan check's bound.

(k) Run 020's layout of release 2.2, rebuilt unchanged by ``make
grade-eco2-layout``, signed off again from the start: SIGNOFF PASS with
its first record. It still fills 57.04% of the core, over the floorplan
check's bound (``signoff/pending``).

The slack of runs 005, 007, 008, 010 to 015, 018 and the passing rows of
019 is sign-off's, worst of both modes; that of run 017 and of run 019's
trials is the flow's, at the level's period. Run 012 has two rows: release 1.0 rebuilt and signed off with
the release bars, and ECO 1 (release 1.1) on that database, which has no
global route of its own. Run 013 has three: releases 1.0 and 1.1 rebuilt
and signed off with the release bars, and the spare cells (release 1.2) on
release 1.1's database. Runs 015 and 018 have four and five: releases 1.0
to 1.3, and in run 018 the 1,200 MHz grade (release 2.0), each from the
same clean checkout. Run 019 has four: the first layouts of both repair levels and
the two that were signed off, with releases 1.0 to 1.3 and 2.0 rebuilt
byte for byte in the same build. Run 020 has five: the first form of the
second repair at both levels, a trial of the grade's ECO 2, and the two
levels whose sign-off runs were started. Run 021 has one: release 2.2's
sign-off on run 020's layout. Run 017 has two of the grade's trial layouts. The file runs/signoff.csv beside this table is
written by the sign-off command (``signoff run --record``) and holds the
figures of run 010 for release 1.0, of run 012 for ECO 1, of run 013
for the spare level, of run 015 for the ECO 2 level, of run 018 for the
grade and of run 019 for the two repair levels, with which later whole
runs are compared, of run 020 for release 1.5 and of run 021 for release
2.2. The netlist column gives
the time of day of the synthesis that the run placed, and from run 006 on
the commit that the run was built from (run 010 built commit 04cb474 and
run 011, release 1.0, commit 373779d, whose RTL is that of 61c6da5; run
012 built commit 8a33b27, whose release RTL is that of 61c6da5 and whose
ECO RTL is that with the patch of ECO 1; run 013 built commit 8f0a4cc, with
the same RTL; runs 014 and 015 built commits 77b2268 and e3d0278, with
the same RTL and ECO 2's patch; run 018 built commit 3ffd14e, with the
same RTL and patches and the grade's patch on top of ECO 2's). The RTL is frozen at
commit bb07075: later changes to the RTL need a reason from a report, a
review or a failing test. Commit 61c6da5 changed the expander's queue reads
for the review of the equivalence setting (run 009).

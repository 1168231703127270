.. =============================================================================
.. release_notes.rst : contents, sign-off and open items of each release
.. =============================================================================

==============================
Pandanus-RPI release notes
==============================

1 Release 1.0
=============

1.1 Contents
------------

Release 1.0 is the hardened ``pandanus_rpi`` block for the four emulator
board connectors of the chip. The release consists of the repository at
commit 373779d and the views that ``make views`` builds from it, which are
listed in *Pandanus-RPI integration notes*, section 10. The design is
that of the specification and the ports and registers documents of the same
commit. Its RTL was frozen at commit bb07075 and changed once after the
freeze, at commit 61c6da5, for the expander's queue reads (*Pandanus-RPI
design review*, section 4).

The main figures of the layout are listed below, from run 011, the release
run, whose figures equal those of run 010.

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
Die                                      306.72 x 155.52 um (47,701.1 um2)
Standard cells                           56,800 placed, with 19 macros
Core clock                               1.0667 GHz (937.5 ps)
Setup slack, function mode, SS           +33.9 ps
Hold slack, both modes, worst corner     +5.6 ps (shift mode, FF)
clk_core insertion delay, SS             299.2 ps
Register skew, SS                        clk_core 62.9 ps, clk_emu 56.4 ps,
                                         pclk 5.2 ps, scan_clk 64.0 ps
Idle over full-load standard-cell power  5.1% (1.43 against 27.96 mW)
Static IR drop                           1.40% (9.8 mV) (estimate)
=======================================  =====================================

1.2 Sign-off
------------

Release 1.0 is commit 373779d. Run 011 rebuilt it from a clean checkout with ``make signoff`` and the sign-off command's release
bars (``SIGNOFF_FLAGS="--release -j 8"``), and passed every step. The
sign-off run ended in SIGNOFF PASS, with 29 checks passed and 5 not
applicable (rebuilt, frozen, antenna, levels and faults, for want of
anything to judge), in both modes at SS, TT and FF. Its record check
compared the main figures with those of run 010 and found them equal, and
the netlist, final DEF and timing views are equal byte for byte to run
010's. ``signoff/pending`` is empty. The record of the run is
*Pandanus-RPI runs*, run 011.

A rebuild can be compared with the release by the SHA-256 of its
synthesized netlist and final DEF, which are listed below. Later commits
rebuild release 1.0 from the same RTL and scripts, and each run of
``make signoff`` since has given the same two files.

====================================  ================================================================
File                                  SHA-256
====================================  ================================================================
``build/synth/pandanus_rpi.v``        77798299edc62005adf87ed5816f6e9c912743e9befa45beda31d9e1fadc2d42
``build/layout/final.def``            3ec60f391de66ca4e8b60a1894d9aa7e699be340224a1e8d352a657a30e64e69
====================================  ================================================================

1.3 Open items and known weaknesses
-----------------------------------

The items below are open or rest on estimates.

- **Macro models.** The SRAM timing views are typical only and derated by
  10%, and macro power is the specification's estimate, so paths through
  the macros, the power figures and the IR drop are estimates. The timing
  model arcs of ``ret_data``, ``ret_valid`` and ``inj_ready`` end at those
  macros.
- **DRC sampling.** The sign-off deck judges 100 of the die's 496 windows in
  a run.
- **Global-route overflow.** About 80 to 110 gcell edges exceed the derated
  capacity at global route, on M6 over vector bank 5 and on M2 and M4 in
  two channel mouths. All have free tracks, and detailed routing ends with
  no violation (run 009, section 4). A floorplan fix was not tried.
- **Hold buffers.** 5,883 hold buffers take 4.5% of the cell area, against
  4.2% in run 007. Most of the growth is within clk_core, from the flow's
  hold repair at global route (run 009, section 3.4).
- **RTL proof.** In the sign-off rtl check, 47 of 38,321 compare points
  (the divergence checker's CRC state) rest on random simulation rather than
  a proof.
- **Surviving mutants.** Mutants 13, 21, 22, 28, 90 and 112 survive. Each
  was read and is reasoned not to show at the ports, but none is proved
  equivalent, except mutant 112 from release 1.3 (section 3.3).
- **Core reset with a stalled emulator.** The bench of the release stalls
  the emulator on either beat across a core reset. Other stall patterns
  across a core reset, such as random ready, are not run in the release
  (see section 1.4).
- **Hold at the top.** The block's worst hold slack is +10.1 ps in function
  mode and +5.6 ps in shift mode at FF. The timing views do not show hold
  inside the block, and flat timing at the top changes the clock arrival and
  pin loads, so internal hold is to be judged again there.

1.4 Changes after the release commit
------------------------------------

The commits after 373779d change no RTL, constraint or flow script of
release 1.0, and its layout rebuilds unchanged. Release 1.1 (section 2) is
built on it.

- The bench run reset_alone gained six parts that reset the core under
  random emulator ready and under stalls of 50 to 300 cycles, at three
  points of a replay each. They pass on the RTL, fail on a planted fault
  that drops a stalled beat in the reset, and leave the mutant survivors
  unchanged. Run 012 passed them in a whole sign-off run with the release
  bars, in which the control mutants rose to 19 of 20.
- The integration notes, section 8, say that the timing views were written
  without the input driving cell, and give the block's hold margin at FF
  to be judged again in flat timing at the top.
- The power reports and the offset table name the commit of the last run
  that wrote them, run 013 (commit 8f0a4cc), with the same figures.
- The reset X check also reads CHECK_COUNT and CYCLE_LO, which release 1.0
  answers with known values.


2 Release 1.1
=============

2.1 Contents
------------

Release 1.1 is release 1.0 with one engineering change, ECO 1, which adds
the register CHECK_COUNT at 0x04C: the number of windows of the current or
last replay whose checksum was compared, and of those that mismatched
(*Pandanus-RPI replay input injector*, section 3.7, and *Pandanus-RPI ports
and registers*, section 2, where the rules from release 1.1 are marked).
The release consists of the repository at commit 8a33b27 and the views
that ``make eco1-views`` builds from it (*Pandanus-RPI integration notes*,
sections 10 and 11).

The RTL, bench and layout scripts of release 1.0 are unchanged, so ``make``
still rebuilds release 1.0's database. The change is the patch
``eco/rtl.patch``, with the bench and model patches beside it, which make
applies to a copy in ``build/eco1/src``, and a script on release 1.0's
final database (``make eco1-layout``). The change was reviewed before its
RTL (*Pandanus-RPI design review*, section 5).

The main figures of the layout are listed below, from run 012.

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
Die                                      306.72 x 155.52 um, as release 1.0
Standard cells                           57,423 placed (887 added and 264
                                         removed by the ECO), with 19 macros
Setup slack, function mode, SS           +33.6 ps
Hold slack, both modes, worst corner     +5.2 ps (shift mode, FF)
clk_core insertion delay, SS             304.9 ps
Register skew, SS                        clk_core 68.1 ps, clk_emu 56.4 ps,
                                         pclk 8.1 ps, scan_clk 68.1 ps
Idle over full-load standard-cell power  5.4% (1.50 against 28.00 mW)
Static IR drop                           1.39% (9.8 mV) (estimate)
=======================================  =====================================

2.2 Sign-off
------------

Run 012 ran ``make signoff`` once in a fresh clone of commit 8a33b27. It
rebuilt release 1.0 byte for byte and signed it off with the release bars,
applied ECO 1 to that database, and signed off both levels side by side.
The ECO level ended in SIGNOFF PASS, with 29 checks passed and 5 not
applicable (antenna, rebuilt, levels, faults, and record, which this run
wrote), in both modes at SS, TT and FF. Its frozen check found the ports,
pins, pin order, outline, placement and clock tree of release 1.0 unchanged
but for the 264 removed gates and the 98 new clock sinks that its
configuration names, and its goals on the change passed. Every project
check of both levels passed, including the proof of the window counts. The
ECO level had no record from an earlier run, and the sign-off command
applies its release bars only against one, so release 1.1 was signed off
without them in run 012. ``signoff/pending`` holds one row, for CI's early
run on the ECO's synthesized netlist (section 2.3). The record of the run
is *Pandanus-RPI runs*, run 012. Run 013 signed release 1.1 off again with
the release bars against that record, with every figure equal to run
012's (section 3.2).

The SHA-256 of the synthesized netlist and final DEF of release 1.1 are
listed below. The ECO's start database equals release 1.0's final database.

=====================================  ================================================================
File                                   SHA-256
=====================================  ================================================================
``build/eco1/synth/pandanus_rpi.v``    886a814f736d9c1faec73e7dcfab1ea000b4d7d79fe1c606b2a2d9ed6032c706
``build/eco1/layout/final.def``        1d741c42c5f86b57eccd278372cf25f48121f234e1d711f91c19caa28569fb4b
=====================================  ================================================================

2.3 Open items and known weaknesses
-----------------------------------

The weaknesses of release 1.0 (section 1.3) hold for release 1.1. The items
below are added.

- **Early run on the synthesized netlist.** CI's early run of the ECO level
  reads its synthesized netlist, whose scan ports are not yet connected, and
  fails the four scan port exceptions as matching no path, although the
  sign-off command's help says that it does not judge this with unstitched
  chains. The row stands in ``signoff/pending`` as a fault of the command.
  The same exceptions match on the stitched layout in CI's release run and
  in the ECO's whole sign-off run.
- **Reading the final counts.** CHECK_COUNT shows the final counts of a
  replay 20 pclk cycles after DONE; a read sooner can be short (design
  review E1-1). The bench does not read at once after DONE.
- **Tag compare of the counts.** A fault that counts DIVERGED without the
  window tag compare is not caught by the bench, since it needs more than
  256 windows in one replay. From commit 8f0a4cc the count proof also
  holds the checked and diverged pulses to the compare of the
  specification, tag compare included, and fails on that fault. The fault
  fails the proof's induction step, not a run from reset, since a compare
  needs 2,048 return beats after reset. The proof covers the divergence
  check alone, not the snapshot and its copy to pclk, which the bench
  checks.
- **Hold and clock slew margins.** The hold slack at FF in function mode
  fell from +10.1 ps to +5.4 ps, on a scan link from a new flop, and the
  worst clock slew at a register rose from 26.6 ps to 46.6 ps (limit 60 ps),
  at a new sink. Both pass.
- **Repair beside the change.** The ECO's repair added hold buffers on 12
  input ports of release 1.0 (``apb_pwdata[3]``, ``ret_data[80]`` and 10
  bits of ``axi_rdata``). The repair works on placement estimates, and the
  extracted release layout met hold on those paths without them.
- **Mutant 94.** It holds the sideband latch of the release control
  (``beat0`` stuck at 1 in its enable), so the latch also updates in the
  cycles between a host match and the take. The latch reaches a port only
  through the sideband entry written on ``beat0``, and while a match waits
  for its take the values that feed the latch are constant and its update
  is idempotent, so the entry written is the same. No port shows it. A
  small proof of this (k-induction over the host staging and release
  control) was run outside the repository. The sign-off command proved the
  mutant equivalent on release 1.0 in 3 s; on the patched design its proof
  ran out of time, so it counts as a survivor there. The control bars are
  met with it (18 of 20).


3 Release 1.2
=============

3.1 Contents
------------

Release 1.2 is release 1.1 with a designed population of spare cells in
its base layers, so that the next change can be made in metal alone. Its
function is release 1.1's. The spare plan is *Pandanus-RPI replay input
injector*, section 13, and was reviewed before the release run
(*Pandanus-RPI design review*, section 6). The release consists of the
repository at commit 8f0a4cc and the views that ``make spares-views``
builds from it (*Pandanus-RPI integration notes*, sections 10 and 12).

The RTL, bench, patches and layout scripts of releases 1.0 and 1.1 are
unchanged, so ``make`` still rebuilds both databases. ``make
spares-layout`` starts from release 1.1's final database and places 89
clusters of ten spare gates, two spare flops and two tie cells (1,246
cells, 154.4 um2, 1.8% of the standard-cell area) in free row space, with
every cell of release 1.1 locked. It ties every spare input, hangs each
spare flop on a clock leaf, routes the 272 changed nets incrementally and
fills again. No cell of release 1.1 moved, changed size or was removed.

The main figures of the layout are listed below, from run 013.

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
Die                                      306.72 x 155.52 um, as release 1.0
Standard cells                           58,669 placed (1,246 spare and tie
                                         cells added to release 1.1's 57,423),
                                         with 19 macros
Spare clusters                           89, every standard cell within
                                         20.73 um of one (limit 25 um)
Setup slack, function mode, SS           +33.2 ps
Hold slack, both modes, worst corner     +5.4 ps (FF)
clk_core insertion delay, SS             304.9 ps
Register skew, SS                        clk_core 68.1 ps, clk_emu 57.1 ps,
                                         pclk 8.1 ps, scan_clk 68.1 ps
Idle over full-load standard-cell power  5.4% (1.52 against 28.27 mW)
Static IR drop                           1.39% (9.8 mV) (estimate)
=======================================  =====================================

3.2 Sign-off
------------

Run 013 ran ``make signoff`` once in a fresh clone of commit 8f0a4cc. It
rebuilt releases 1.0 and 1.1 byte for byte and signed both off with the
release bars, added the spare cells to release 1.1's database, and signed
off the three levels side by side. The spare level ended in SIGNOFF PASS,
with 29 checks passed and 5 not applicable (antenna, rebuilt, levels,
faults, and record, which this run wrote), in both modes at SS, TT and FF.
Its frozen check found the ports, pins, pin order, outline, placement,
clock tree and logic of release 1.1 unchanged but for the spare cells, and
its goals on the change passed (1,246 cells added, none removed, moved or
resized, 432 nets rerouted). Its equivalence was proved in the flow and by
the sign-off command's equiv and rtl checks. Every project check of the
three levels passed, 61 steps in all. The spare level had no earlier
record, so release 1.2 was signed off without the release bars.
``signoff/pending`` holds two rows, both for CI's early runs on the
synthesized netlist (section 3.3). The record of the run is
*Pandanus-RPI runs*, run 013.

The SHA-256 of the files of each release, as run 013 built them, are
listed below. Each level's start database equals the final database of the
level before it.

=======  =====================================  ================================================================
Release  File                                   SHA-256
=======  =====================================  ================================================================
1.0      ``build/synth/pandanus_rpi.v``         77798299edc62005adf87ed5816f6e9c912743e9befa45beda31d9e1fadc2d42
1.0      ``build/layout/final.def``             3ec60f391de66ca4e8b60a1894d9aa7e699be340224a1e8d352a657a30e64e69
1.1      ``build/eco1/synth/pandanus_rpi.v``    886a814f736d9c1faec73e7dcfab1ea000b4d7d79fe1c606b2a2d9ed6032c706
1.1      ``build/eco1/layout/final.def``        1d741c42c5f86b57eccd278372cf25f48121f234e1d711f91c19caa28569fb4b
1.2      ``build/spares/layout/final.v``        97e3cb5dd32be6a9a8b4a96086c4d63da6edef39a5d42477bae4c2af8d32d31a
1.2      ``build/spares/layout/final.def``      202ebdef67a8680b44f480ef17bbb4008587086cd827fce3177377d8d25ef75a
=======  =====================================  ================================================================

Release 1.2 has no synthesized netlist of its own. Its sign-off compares
its final netlist with release 1.1's synthesized netlist.

3.3 Open items and known weaknesses
-----------------------------------

The weaknesses of releases 1.0 and 1.1 (sections 1.3 and 2.3) hold for
release 1.2, except the tag compare of the counts, which the count proof
now covers (section 2.3). The items below are added.

- **Early run on the synthesized netlist.** As for ECO 1, CI's early run of
  the spare level reads the synthesized netlist of the patched RTL and
  fails the four scan port exceptions, a fault of the command that stands
  as a second row in ``signoff/pending``. The whole sign-off run matches
  them on the stitched layout.
- **No record before release.** The spare level wrote its first record in
  run 013, so the release bars were not applied to it.
- **Metal-only change not tried.** No change has yet been made in metal
  alone on release 1.2, so the rules of *Pandanus-RPI integration notes*,
  section 12.3, and the frozen check's ``base_layers`` are untried on it.
- **Fixes on tight paths.** The reach of 25 um holds for one spare gate on
  a path with 93.75 ps of setup slack. The 156 clk_core endpoints of
  release 1.1 with less, mostly in the delta expander and the log reader,
  need a spare within a few micrometres, and are not listed with it.
- **Spare flop clocks.** 157 spare flops are on clk_core, 16 on clk_emu and
  5 on pclk. A fix that needs a flop of another clock moves its clock pin
  to a leaf of that clock in metal, which changes both leaves' load and
  routing. No check measures the reach per clock.
- **Mutant 112 of release 1.0.** Run 013 drew a new control mutant in
  release 1.0 (``write_now`` stuck at 1 in a vector bank's chip enable),
  and the bench did not catch it. It adds writes of the last accepted
  vector to its own slot, which no port shows: such a write either repeats
  the value already written or lands in a slot that is written again
  before any read in the same run. The bars are met (18 of 20). From
  release 1.3 it is proved equivalent at the ports of the replay core
  (``make m112-proof``): a miter of the release and the mutant vector ring
  keeps write ready, write pending, landed and read data equal from the
  cycle after reset, given that a slot is read only after it has landed
  since the last reset or start, and a second proof shows that the delta
  expander, the ring and release control keep that rule with every other
  input free. Both close by induction. The ring's read data feeds only the
  injection beats, a step taken from the RTL and not by the proof, and the
  banks are assumed to power up alike in both designs. ``make
  m112-proof-fault`` plants a wrong bank row and an early read, and both
  proofs fail on them.


4 Release 1.3
=============

4.1 Contents
------------

Release 1.3 is release 1.2 with a second engineering change, ECO 2, made in
metal alone. STATUS.BUSY holds after the core's busy falls until a snapshot
requested after that fall has been copied into CHECK_COUNT and CYCLE,
STATUS.DONE shows only outside BUSY and after the first copy since a reset,
and INT_STATUS.DONE is set on the rise of STATUS.DONE (*Pandanus-RPI replay
input injector*, section 14). A host reads the final counts at once after
it sees the end, which fixes design review finding E1-1 of releases 1.1
and 1.2. The release consists of the repository at commit 77b2268 (run 015
built the same files from commit e3d0278) and the
views that ``make eco2-views`` builds from it (*Pandanus-RPI integration
notes*, sections 10 and 13).

The change was specified first and written as patches on ECO 1's copy of
the RTL, bench and model (``eco/eco2/``). A new Rumur model of the status
crossing and a review of the first two drafts and their trial layouts
(*Pandanus-RPI design review*, section 7) each found a fault in a draft,
which the release fixes. The review ran beside the RTL drafts, not ahead
of them. The RTL adds four pclk registers. The
layout takes them and fourteen gates from release 1.2's spares: three
clusters' gates beside the APB logic and four spare flops on pclk leaves,
found by the spare finder. Only signal wires and vias change: 18 new nets
and 49 nets routed again in all, within M7. No cell was added, removed,
moved or resized, no fill or tap changed, and every spare flop kept its
clock leaf. The four flops were spliced into the APB registers' scan chain.

The main figures of the layout are listed below, from run 015.

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
Die                                      306.72 x 155.52 um, as release 1.0
Standard cells                           58,669 placed, as release 1.2, with
                                         19 macros; 18 spares used
Setup slack, function mode, SS           +33.8 ps
Hold slack, both modes, worst corner     +5.4 ps (FF)
clk_core insertion delay, SS             305.1 ps (flow report)
Register skew, SS                        clk_core 68.3 ps, clk_emu 57.1 ps,
                                         pclk 8.2 ps, scan_clk 68.3 ps
Idle over full-load standard-cell power  5.5% (1.52 against 27.82 mW)
Static IR drop                           1.38% (estimate)
=======================================  =====================================

4.2 Sign-off
------------

Run 014 ran ``make signoff`` in a fresh clone of commit 77b2268 and was
ended, before its verdicts, when the machine's working session ended; it
gave no verdict. Run 015 ran ``make signoff`` again in a fresh clone of
commit e3d0278, which differs from 77b2268 only in documents, generated
reports, the tools' notes and the job count of ``make signoff``, with the
release bars on releases 1.0 to 1.2 and the ECO 2 level writing its first
record. It rebuilt releases 1.0, 1.1 and 1.2 byte for byte and made the
same release 1.3 as run 014, in 2 hours 35 minutes. Releases 1.0 and 1.1
passed with the release bars (SIGNOFF PASS, 29 and 30 checks), and the ECO
2 level passed (SIGNOFF PASS, 29 checks, record written). The kernel ended
the spare level's run for want of memory, and that run was started again
alone in the same build: it passed with the release bars (SIGNOFF PASS,
30 checks). Every other project step of the
four levels passed, each with its fault twin (199 of 201 steps; the two
others are the spare level's run and its layout-target step, which reads
that run's report).

For the ECO 2 level, the frozen check found the base layers (the same
cells in the same places, fill included), ports, pins, pin order, outline,
placement and clock tree of release 1.2 unchanged (7 of 7), and the goals
check counted no cell added, removed, moved or resized and 49 nets
rerouted, against goals of 0 and 130 (7 of 7). Its equiv check proved the
netlist against the synthesized patched RTL and its rtl check against the
patched RTL. ``signoff/pending`` holds three rows, all for CI's early runs
on a synthesized netlist (section 4.3). The records of the runs are
*Pandanus-RPI runs*, runs 014 and 015.

The SHA-256 of the files of each release, as runs 014 and 015 built them,
are listed below. Releases 1.0 to 1.2 equal those of run 013.

=======  =====================================  ================================================================
Release  File                                   SHA-256
=======  =====================================  ================================================================
1.0      ``build/synth/pandanus_rpi.v``         77798299edc62005adf87ed5816f6e9c912743e9befa45beda31d9e1fadc2d42
1.0      ``build/layout/final.def``             3ec60f391de66ca4e8b60a1894d9aa7e699be340224a1e8d352a657a30e64e69
1.1      ``build/eco1/synth/pandanus_rpi.v``    886a814f736d9c1faec73e7dcfab1ea000b4d7d79fe1c606b2a2d9ed6032c706
1.1      ``build/eco1/layout/final.def``        1d741c42c5f86b57eccd278372cf25f48121f234e1d711f91c19caa28569fb4b
1.2      ``build/spares/layout/final.v``        97e3cb5dd32be6a9a8b4a96086c4d63da6edef39a5d42477bae4c2af8d32d31a
1.2      ``build/spares/layout/final.def``      202ebdef67a8680b44f480ef17bbb4008587086cd827fce3177377d8d25ef75a
1.3      ``build/eco2/synth/pandanus_rpi.v``    6fa66e520995feca69a7de989636e1ee95fa5f22750fd6ba0ba855464133d600
1.3      ``build/eco2/layout/final.v``          e8705f48efc8a398432ade7d206bbd3a8aa40a280c20314766d2dcd8e77ce716
1.3      ``build/eco2/layout/final.def``        8abb53dcf10cf6e64256caf10f083c6b65ae0d95f6ecd2f70a972d31a006f808
=======  =====================================  ================================================================

The synthesized netlist of release 1.3 is the equivalence reference of its
sign-off, and is not the layout's netlist, which is release 1.2's with the
spares rewired.

4.3 Open items and known weaknesses
-----------------------------------

The weaknesses of releases 1.0 to 1.2 (sections 1.3, 2.3 and 3.3) hold for
release 1.3, except those that this release closes: the wait for the
counts, the untried metal-only change, the missing per-clock reach of the
spare flops and the proof of mutant 112. The items below are added.

- **make signoff at four levels.** In run 015 the machine's 47 GB did
  not hold four sign-off runs in their first checks beside the ECO 2
  layout: the kernel ended the spare level's run, which then ran alone in
  the same build. No single ``make signoff`` has yet signed off all four
  levels on this machine; starting the last two runs once the layouts and
  views are built is not tried.
- **Early run on the synthesized netlist.** As for ECO 1 and the spare
  level, CI's early run of the ECO 2 level fails the four scan port
  exceptions on the synthesized netlist, a fault of the command that stands
  as a third row in ``signoff/pending``. The ECO 1 row was tried again and
  fails the same way. All three rows were tried again in run 015's
  session and fail the same way.
- **Equivalence tool.** The project's equivalence tool ended without an
  answer on release 1.3 (no relation found between the registers), also
  with the spare flops renamed to their RTL registers, so ``make signoff``
  leaves that step out. The sign-off command's equiv and rtl checks proved
  the netlist.
- **Faults the bench does not see.** The bench does not catch DONE shown
  before the first copy after a reset, or count_request set without a
  fresh request, because at the block's clock ratios the copy lands before
  a chained read can see the difference. The status model fails on both
  (``make eco2-model-fault`` and ``make eco2-model-fault-request``). An
  abort by DISARM or an error is not read at once after BUSY falls; the
  bench covers the abort by rst_emu_n.
- **Status model assumptions.** The status model takes each synchronizer
  as two or three pclk edges with at most one cycle between busy and done,
  and assumes the order of a pclk reset and the toggles that it clears
  (*Pandanus-RPI protocol models*, section 6.3). INT_STATUS.DONE, ERROR and
  the DIVERGED count are not in the model.
- **pclk spare flops.** The change used four of the five pclk spare flops,
  so the worst distance from a pclk flop to an unused pclk spare flop grew
  from 43.8 um to 121.2 um (*Pandanus-RPI integration notes*, section
  13.4). The next fix that needs a pclk register moves the clock pin of a
  spare flop of another clock. The four flops lie 25 to 50 um from the
  change, beyond the 25 um reach of the clk_core budget, which these pclk
  paths do not need.
- **DONE interrupt after a pclk reset.** After rst_pclk_n alone, DONE of
  the last replay returns with its counts and sets INT_STATUS.DONE again,
  which release 1.2 did not do.
- **No record before release.** The ECO 2 level wrote its first record in
  run 015, so the release bars are not applied to it.


5 Release 2.0, the 1,200 MHz grade
==================================

5.1 Contents
------------

Release 2.0 is release 1.3's function laid out again for clk_core at
0.8333 ns, 1,200 MHz, for a chip that pairs the injectors with 9,600 MT/s
log memory (*Pandanus-RPI replay input injector*, section 15). It is the
sign-off level ``pandanus_rpi_1200``. It keeps release 1.3's outline,
ports, pin shapes, pin positions and pin order, macros and macro
placement, so that either grade fits the chip's slot with the same
abstract outline, and it has a layout, clock tree and spare clusters of
its own. Releases 1.0 to 1.3, the 1,066.7 MHz grade, are left as released
and rebuild byte for byte.
The release consists of the repository at commit 3ffd14e, as run 018
built it, and the views that ``make grade-views`` builds from it
(*Pandanus-RPI integration notes*, section 14); the later commits that
change the grade's build give the same netlists and DEFs (section 5.2).

The grade's sources are release 1.3's with one patch on the RTL
(``grade/rtl.patch``) and one on the bench's clk_core generator alone
(``grade/bench.patch``). The RTL patch adds a port register with a skid
buffer on the AXI R channel ahead of the reader's beat compare, and splits
the probe compare of the checkpoint seek and the stamp-below compare of the
host staging into 16-bit parts joined a cycle later. The function at the
ports is release 1.3's with the latencies of *Pandanus-RPI ports and
registers*, section 3: an R beat is used one clk_core cycle later, an index
probe takes one cycle more, and ERROR.LOG for a stale HOST record is set
one cycle later. The locked bench of release 1.3 runs unchanged on it with
clk_core at 1,200 MHz.

The constraints are the block's files with CLK_CORE_PERIOD=833.3, which
sets the clk_core period and every bound of one clk_core period; release
1.0's synthesis from the same files without the variable is unchanged byte
for byte. The layout runs the block's floorplan, grid, macro, clock tree,
scan and repair scripts with the pins placed from release 1.3's final DEF
and without the pin placer, timed placement and repair that give slack
beyond the target back as area, and release 1.2's spare step, with spare
flops on the leaves of every clock near its logic (specification,
sections 15.6 and 15.8).

The main figures of the layout are listed below, from run 018.

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
Die                                      306.72 x 155.52 um, as release 1.3
Standard cells                           58,907 placed with 19 macros, 1,274
                                         of them spare cells in 91 clusters
Setup slack, function mode, SS           +48.1 ps at 0.8333 ns
Hold slack, both modes, worst corner     +8.1 ps (FF)
clk_core insertion delay, SS             286.5 ps (flow report)
Register skew, SS                        clk_core 66.2 ps, clk_emu 59.3 ps,
                                         pclk 8.8 ps, scan_clk 69.0 ps
Idle over full-load standard-cell power  5.2% (1.61 against 31.30 mW)
Static IR drop                           1.48% (estimate)
=======================================  =====================================

5.2 Sign-off
------------

Run 018 ran ``make signoff`` in a fresh clone of commit 3ffd14e with the
release bars on releases 1.0 to 1.3 and the grade writing its first
record. The grade passed (SIGNOFF PASS, 29 checks, 15 figures written to
the record). Its frozen check found the ports, pins, pin order and outline
of release 1.3's final DEF unchanged (4 of 4), its equiv check proved the
placed and routed netlist against the grade's synthesized netlist and its
rtl check against the grade's RTL, and its bench ran release 1.3's 18
tests with clk_core at 1,200 MHz.
Releases 1.0 to 1.3 passed with the release bars (29, 30, 30 and 30
checks), each rebuilt byte for byte; release 1.3's level ran with the
release bars for the first time. The run took 4 hours 41 minutes with at
most three sign-off runs at once. Of its 112 steps, four failed and passed
afterwards on the same build: ECO 2's protocol model and its two faults,
for want of the model checker on the machine, and the grade's floorplan
and scan check, whose fault twin did not move the grade's fixed pin
(*Pandanus-RPI runs*, run 018, section 4). The grade's early run in CI is
made on its placed database and passes, so ``signoff/pending`` holds only
the three early-run rows of ECO 1, the spare level and ECO 2.

The commits after 3ffd14e change documents, pictures, checks and the
tools' notes. One of them stops the flow's pin placement step from running
on the grade (it ran with all 1,370 pins fixed and none to place); the
grade rebuilt with that change gave the same placed, routed and final DEF
and final netlist, byte for byte. The project's equivalence tool proved
the grade's placed netlist against its RTL (EQUIVALENT) on a copy of run
018's build (``make grade-equivalence``, which ``make signoff`` runs from
commit beb0ea9 on).

The SHA-256 of the files of each release, as run 018 built them, are
listed below. Releases 1.0 to 1.3 equal those of runs 013 to 015.

=======  ======================================  ================================================================
Release  File                                    SHA-256
=======  ======================================  ================================================================
1.0      ``build/synth/pandanus_rpi.v``          77798299edc62005adf87ed5816f6e9c912743e9befa45beda31d9e1fadc2d42
1.0      ``build/layout/final.def``              3ec60f391de66ca4e8b60a1894d9aa7e699be340224a1e8d352a657a30e64e69
1.1      ``build/eco1/synth/pandanus_rpi.v``     886a814f736d9c1faec73e7dcfab1ea000b4d7d79fe1c606b2a2d9ed6032c706
1.1      ``build/eco1/layout/final.def``         1d741c42c5f86b57eccd278372cf25f48121f234e1d711f91c19caa28569fb4b
1.2      ``build/spares/layout/final.v``         97e3cb5dd32be6a9a8b4a96086c4d63da6edef39a5d42477bae4c2af8d32d31a
1.2      ``build/spares/layout/final.def``       202ebdef67a8680b44f480ef17bbb4008587086cd827fce3177377d8d25ef75a
1.3      ``build/eco2/synth/pandanus_rpi.v``     6fa66e520995feca69a7de989636e1ee95fa5f22750fd6ba0ba855464133d600
1.3      ``build/eco2/layout/final.v``           e8705f48efc8a398432ade7d206bbd3a8aa40a280c20314766d2dcd8e77ce716
1.3      ``build/eco2/layout/final.def``         8abb53dcf10cf6e64256caf10f083c6b65ae0d95f6ecd2f70a972d31a006f808
2.0      ``build/grade/synth/pandanus_rpi.v``    f5ec025f5cb9e03df7cce127f25515399ce96980bbf44799925d5ea50f071e0c
2.0      ``build/grade/spares/final.v``          0f2043412093fedb3ba9a47e5c63138a2585bac49414ac0312765772d3d6063c
2.0      ``build/grade/spares/final.def``        048695d6533ba9e64cae7d1b11526727dc6c1a7c9be97e3609af1b63a99bb0ac
=======  ======================================  ================================================================

5.3 Release 1.3 against release 2.0
-----------------------------------

Both columns are from run 018. Slack is the sign-off command's, in ps,
worst of each mode and corner, with TNS the sum of the negative endpoint
slacks; the other figures are the flow's reports of the final layouts, the
generated power reports and the sign-off ir check.

=========================================  ======================  ======================
Figure                                     Release 1.3             Release 2.0
=========================================  ======================  ======================
clk_core period                            0.9375 ns               0.8333 ns
Setup WNS / TNS, function, SS              +33.8 / 0               +48.1 / 0
Setup WNS / TNS, function, TT              +175.8 / 0              +242.6 / 0
Setup WNS / TNS, function, FF              +242.5 / 0              +283.9 / 0
Setup WNS / TNS, shift, SS                 +4,330.9 / 0            +4,798.1 / 0
Setup WNS / TNS, shift, TT                 +4,757.7 / 0            +5,065.3 / 0
Setup WNS / TNS, shift, FF                 +4,986.0 / 0            +5,210.7 / 0
Hold WNS / TNS, function, SS / TT / FF     +23.9 / +14.2 / +5.4,   +26.6 / +14.8 / +8.1,
                                           TNS 0                   TNS 0
Hold WNS / TNS, shift, SS / TT / FF        +13.9 / +12.1 / +5.4,   +26.6 / +14.8 / +8.1,
                                           TNS 0                   TNS 0
clk_core insertion, SS                     305.1 ps                286.5 ps
Skew at SS: clk_core, clk_emu, pclk,       68.3, 57.1, 8.2,        66.2, 59.3, 8.8,
scan_clk (ps)                              68.3                    69.0
Worst macro offset error, SS / FF          3.9 / 4.4 ps            6.5 / 4.2 ps
SLVT share of cells                        3.1%                    8.2%
Hold-buffer share of cell area             4.4%                    3.3%
Cell area without macros and taps          8,897.8 um2             9,108.6 um2
Placed utilization, flow report            56.3%                   56.7%
Full-load power, standard cells / total    27.82 / 139.38 mW       31.30 / 149.48 mW
Idle standard-cell power, share            1.52 mW, 5.5%           1.61 mW, 5.2%
Static IR drop, worst rail                 1.38%                   1.48%
Router violations                          0                       0
Global-route congestion total (a)          113                     77
=========================================  ======================  ======================

(a) The total of the router's final congestion report after global
routing. Release 1.3's global route is release 1.0's.


5.4 Open items and known weaknesses
-----------------------------------

The weaknesses of release 1.3 (section 4.3) hold for release 2.0 where
they concern its function, bench, macro models and sign-off, except the
equivalence tool's missing answer (the tool proves the grade's placed
netlist against its RTL) and the pclk spare flops (the grade has 11 unused
pclk spare flops, the farthest 21.5 um from a pclk flop). The items below
are added.

- **Area margin.** The grade fills 56.7% of the core against the
  floorplan check's 57% bound, about 124 um2 below it. A later change in
  the base layers has little room in the fixed outline.
- **Spare reach at the grade's period.** The 25 um reach leaves about 1 ps
  of the 83.3 ps budget for detours and vias, and 243 of the grade's
  22,905 clk_core flops end paths with less than 84 ps of setup slack
  (``runs/grade_spare_reach.txt``). The grade's spare step allows
  legalization moves of 6 um, against 5 um in release 1.2.
- **Latency.** An R beat is used one clk_core cycle later, an index probe
  takes one cycle more, and ERROR.LOG for a stale HOST record is set one
  cycle later than in release 1.3. The locked bench passes; a host or
  memory model that counts exact cycles from an R beat sees the change.
- **One set of base layers for each grade.** A metal-only change has to
  be made on each grade's layout with its own spares (integration notes,
  section 14).


6 Releases 1.4 and 2.1, the repair of both grades
=================================================

6.1 Contents
------------

Releases 1.4 and 2.1 are releases 1.3 (1,066.7 MHz) and 2.0 (1,200 MHz)
with four defects of the RTL mended and their hand-off SDC given for each
corner (*Pandanus-RPI replay input injector*, section 16). They are the
sign-off levels ``pandanus_rpi_eco3`` and ``pandanus_rpi_1200_eco1``.
Releases 1.0 to 1.3 and 2.0 are left as released and rebuild byte for
byte; they keep the defects listed below, which the repair's bench finds
on their RTL.

==================================================  =========================================
Defect of releases 1.0 to 1.3 and 2.0               Repair, from releases 1.4 and 2.1
==================================================  =========================================
On a log with few DELTA and HOST records, a         A CHECKSUM record waits while its row
CHECKSUM record more than 256 windows ahead of the  owes an earlier window, so every window
compare overwrote a logged value still owed, and    with a CHECKSUM record is checked
that window was neither checked nor counted
An error or divergence raised in clk_core around    Kept in clk_core and set after the
rst_pclk_n was lost, and the replay could end with  reset, by the eighth pclk edge after
neither DONE nor an error                           rst_pclk_n rises, except an event whose
                                                    bits reach pclk on the first three
                                                    pclk edges after rst_pclk_n falls,
                                                    which is still lost (section 7)
rst_core_n alone set the last error of an earlier   A reset of one domain alone sets only its
replay in ERROR and INT_STATUS again                own ERROR bit of a busy replay
An APB access whose setup phase fell in the pclk    apb_pready stays low one cycle more and
reset completed with read data 0 and no refusal,    the access is evaluated in it
and a held write acted on that
The hand-off SDC gave the port budgets with SS      One SDC file of each mode at each corner
arrivals only, so hold at FF was 72 to 82 ps off    (integration notes, section 10)
at the inputs and as much the other way at the
outputs
==================================================  =========================================

Each level is laid out afresh in release 1.3's outline, ports, pin shapes
and pin order by the flow of the 1,200 MHz grade at its own period, with
its own spare clusters. The release consists of the repository at the
commit of run 019's record, whose RTL, layout settings and bench run 019
built and signed off, and the views that ``make eco3-views``
and ``make grade-eco1-views`` build from it (*Pandanus-RPI integration
notes*, section 10). The Makefile holds these targets up to commit
5ba04a3. Later commits build releases 1.5 and 2.2 in their place, and keep
``eco/eco3/`` in the tree outside the build (section 7).

The main figures of the two layouts are listed below, from run 019.

=======================================  ====================================  ====================================
Figure                                   Release 1.4                           Release 2.1
=======================================  ====================================  ====================================
Die                                      306.72 x 155.52 um, as release 1.3    the same
Standard cells                           57,406 placed with 19 macros, 1,232   60,739 placed with 19 macros, 1,260
                                         of them spare cells in 88 clusters    of them spare cells in 90 clusters
Setup slack, function mode, SS           +27.3 ps at 0.9375 ns                 +27.5 ps at 0.8333 ns
Hold slack, both modes, worst corner     +6.5 ps (FF, shift)                   +9.7 ps (FF)
clk_core insertion delay, SS             331.4 ps (flow report)                305.7 ps (flow report)
Register skew, SS                        clk_core 60.4 ps, clk_emu 54.8 ps,    clk_core 65.5 ps, clk_emu 59.4 ps,
                                         pclk 10.3 ps, scan_clk 61.0 ps        pclk 8.7 ps, scan_clk 67.8 ps
Idle over full-load standard-cell power  5.4% (1.49 against 27.57 mW)          5.2% (1.65 against 32.05 mW)
Static IR drop                           1.38% (estimate)                      1.50% (estimate)
=======================================  ====================================  ====================================

6.2 Sign-off
------------

Run 019 built both levels in one working build, from the RTL and layout
settings of commit 6bdb4c5 and the bench of commit 13f0b77, and ran one
sign-off run of each with ``--record``. Release 1.4 passed (SIGNOFF PASS,
29 checks, 15 figures written to the record), and release 2.1 passed as well (SIGNOFF PASS, 29 checks, 15 figures).
Their frozen checks found release 1.3's ports, pins, pin order and outline
unchanged (4 of 4), their equiv checks proved the routed netlists against
their synthesized netlists and their rtl checks against their RTL, and
their benches ran the 18 tests with the repair's tests chained on. Their
own checks, run one target at a time by the targets that ``make signoff``
runs, passed: views with the per-corner SDC and its two faults, power
reports with their fault, offset tables with their faults, floorplan and
scan, scan shift and reset X with their faults, spare reach and spare flop
reach with their faults, the equivalence tool's proof of the placed
netlist (EQUIVALENT), and the layout targets with their fault. The spare
flop reach of release 2.1 reports one pclk flop 27.2 um from the nearest
unused pclk spare flop, against the 25 um of the specification, section
15.8, which stands in ``signoff/pending``. ``make signoff`` of all seven
levels was not run in one piece; releases 1.0 to 1.3 and 2.0 were rebuilt
byte for byte in the same build (the SHA-256 of section 5.2).

The SHA-256 of the files of each repair level, as run 019 built them, are
listed below.

=======  ============================================  ================================================================
Release  File                                          SHA-256
=======  ============================================  ================================================================
1.4      ``build/eco3/synth/pandanus_rpi.v``           72970312315a751de99d71c4b65d59156cd7c0a1a25d77d892a34461dbd9e460
1.4      ``build/eco3/spares/final.v``                 1ef9c6e2209c517511ab8912fae997649220ab4b1ef001cc98a4975a0004e661
1.4      ``build/eco3/spares/final.def``               762bf9777676f3271e43afa2cd3329eaf31085a35fb3197f39f3c50fbeabc4c7
2.1      ``build/grade_eco1/synth/pandanus_rpi.v``     4182593f7dd91505addc06f871ba069f2593c4448a7bb1e2c54f4d2ef6370ded
2.1      ``build/grade_eco1/spares/final.v``           645c036b88e47273f8d6afa475ee9d81a014194190eda00d9fe4625d8d315143
2.1      ``build/grade_eco1/spares/final.def``         064fcbdd942f45f832745c4cc79a8bd71a6aeeb64955e84af3a8c74cc211c214
=======  ============================================  ================================================================

6.3 Releases 1.3 and 2.0 against 1.4 and 2.1
--------------------------------------------

Releases 1.3 and 2.0 are from run 018 and releases 1.4 and 2.1 from run
019. Slack is the sign-off command's, in ps, worst of each mode and corner;
the other figures are the flow's reports of the final layouts, the
generated power reports and the sign-off ir check.

=========================================  ==============  ==============  ==============  ==============
Figure                                     Release 1.3     Release 1.4     Release 2.0     Release 2.1
=========================================  ==============  ==============  ==============  ==============
clk_core period                            0.9375 ns       0.9375 ns       0.8333 ns       0.8333 ns
Setup WNS, function, SS                    +33.8           +27.3           +48.1           +27.5
Setup WNS, function, TT                    +175.8          +173.2          +242.6          +224.0
Setup WNS, function, FF                    +242.5          +239.0          +283.9          +269.7
Setup WNS, shift, SS                       +4,330.9        +4,720.0        +4,798.1        +4,798.2
Hold WNS, function, SS / TT / FF           +23.9 / +14.2   +29.5 / +16.2   +26.6 / +14.8   +27.6 / +15.8
                                           / +5.4          / +9.2          / +8.1          / +9.7
Hold WNS, shift, SS / TT / FF              +13.9 / +12.1   +11.4 / +10.2   +26.6 / +14.8   +20.6 / +15.8
                                           / +5.4          / +6.5          / +8.1          / +9.7
clk_core insertion, SS                     305.1 ps        331.4 ps        286.5 ps        305.7 ps
Worst macro offset error, SS / FF          3.9 / 4.4 ps    7.4 / 7.3 ps    6.5 / 4.2 ps    7.7 / 8.5 ps
SLVT share of cells                        3.1%            5.3%            8.2%            12.0%
Hold-buffer share of cell area             4.4%            3.9%            3.3%            3.5%
Cell area without macros and taps          8,897.8 um2     8,812.4 um2     9,108.6 um2     9,155.2 um2
Placed utilization, flow report            56.3%           56.1%           56.7%           56.8%
Full-load power, std. cells / total        27.82 /         27.57 /         31.30 /         32.05 /
                                           139.38 mW       139.12 mW       149.48 mW       150.24 mW
Idle standard-cell power, share            1.52 mW, 5.5%   1.49 mW, 5.4%   1.61 mW, 5.2%   1.65 mW, 5.2%
Static IR drop, worst rail                 1.38%           1.38%           1.48%           1.50%
Router violations                          0               0               0               0
Global-route congestion total (a)          113             60              77              131
=========================================  ==============  ==============  ==============  ==============

(a) The total of the router's final congestion report after global
routing. Release 1.3's global route is release 1.0's.

6.4 Open items and known weaknesses
-----------------------------------

The weaknesses of releases 1.3 and 2.0 hold for releases 1.4 and 2.1,
except that their hand-off SDC is given at each corner. The items below
are added.

- **Spare flop reach of release 2.1.** Its pclk flop
  ``u_pclk_reset.stage[0]`` lies 27.2 um from the nearest unused pclk spare
  flop (99th percentile of pclk flops 24.9 um); a fix there needs a longer
  wire or a spare flop of another clock. The item stands in
  ``signoff/pending``.
- **Area of release 2.1.** It fills 56.8% of the core against the
  floorplan check's 57% bound. A first layout of the same logic with a
  38-bit checksum limit came out at 57.008% (run 019, section 3).
- **Events at the start of a pclk reset.** An error or divergence whose
  bits reach pclk on the first, second or third pclk edge after rst_pclk_n
  falls is acknowledged to clk_core and then cleared by the reset, so it is
  lost. The bench of releases 1.4 and 2.1 took such an event as one set
  before the reset. Releases 1.5 and 2.2 mend it (section 7).
- **Kept events.** An event kept over a pclk reset sets its bits at the
  eighth pclk edge after rst_pclk_n rises in every trial of the bench,
  which is the bound of the specification, section 6.
- **Surviving mutants.** Mutants 13, 21, 22, 28, 90 and 94 (95 in release
  2.1's draw) survive the sign-off mutant check of both releases, as on
  releases 1.1 to 1.3 (sections 1.3 and 2.3).


7 Releases 1.5 and 2.2, the second repair
=========================================

7.1 Contents
------------

Releases 1.5 and 2.2 are releases 1.4 and 2.1 with the last case of the
lost-event defect mended (*Pandanus-RPI replay input injector*, sections 6
and 16). They are the sign-off levels ``pandanus_rpi_eco4`` and
``pandanus_rpi_1200_eco2``. One RTL patch and one bench patch in
``eco/eco4/`` hold the whole repair of both grades, on release 1.3's
sources and, after the grade's patches, on release 2.0's. Releases 1.0 to
1.3 and 2.0 are left as released and rebuild byte for byte. Releases 1.4
and 2.1 build at commit 5ba04a3.

==================================================  =========================================
Defect of releases 1.4 and 2.1                      Repair, from releases 1.5 and 2.2
==================================================  =========================================
An error or divergence whose bits reached pclk on   clk_core keeps the bits of each
the first, second or third pclk edge after          acknowledged event for 40 clk_core cycles
rst_pclk_n fell was acknowledged and then cleared   after its acknowledge and puts them back
by the reset, so it was lost, and the replay could  to pending with the pclk reset, so the
end with neither DONE nor an error                  event is set by the eighth pclk edge
                                                    after rst_pclk_n rises
==================================================  =========================================

An event set on the last pclk edge before the fall is set again after the
reset as well, unless the synchronizer takes the fall one edge late. Each
level is laid out afresh in release 1.3's outline, ports, pin shapes and
pin order by the flow of the 1,200 MHz grade at its own period, with its
own spare clusters. The release consists of the repository at the commit
of run 020's record and the views that ``make eco4-views`` and ``make
grade-eco2-views`` build from it (*Pandanus-RPI integration notes*,
section 10).

The main figures of the two layouts are listed below, from run 020.

=======================================  ====================================  ====================================
Figure                                   Release 1.5                           Release 2.2
=======================================  ====================================  ====================================
Die                                      306.72 x 155.52 um, as release 1.3    the same
Standard cells                           57,079 placed with 19 macros, 1,288   60,196 placed with 19 macros, 1,260
                                         of them spare cells in 92 clusters    of them spare cells in 90 clusters
Setup slack, function mode, SS           +21.8 ps at 0.9375 ns                 +38.8 ps at 0.8333 ns
Hold slack, both modes, worst corner     +6.8 ps (FF, shift)                   +4.4 ps (FF, shift)
clk_core insertion delay, SS             322.4 ps (flow report)                298.3 ps (flow report)
Register skew, SS                        clk_core 64.1 ps, clk_emu 57.5 ps,    clk_core 65.2 ps, clk_emu 54.3 ps,
                                         pclk 6.1 ps, scan_clk 66.6 ps         pclk 4.9 ps, scan_clk 65.2 ps
Idle over full-load standard-cell power  5.7% (1.60 against 28.05 mW)          5.3% (1.70 against 31.81 mW)
Static IR drop                           1.39% (estimate)                      1.49% (estimate)
Floorplan check                          56.2%                                 57.04%, over the 57% bound
=======================================  ====================================  ====================================

The slack is that of the sign-off runs' timing reports; release 2.2's
verdict is still to come (section 7.2).

7.2 Sign-off
------------

Run 020 built both levels in run 019's working build, from the RTL of
commit c8aa185 and the settings of commit 72fe774, and started one
sign-off run of each with ``--record``. Release 1.5 passed (SIGNOFF PASS,
29 checks, 15 figures written to the record): its frozen check found
release 1.3's ports, pins, pin order and outline unchanged (4 of 4), and
its sdc, constrained and exceptions audits passed. Release 2.2's run had
not reached its verdict when that work was landed. Run 021 rebuilt release
2.2's layout unchanged and signed it off from the start: SIGNOFF PASS, 29
checks, 15 figures written to the record, with frozen 4 of 4 and the sdc,
constrained, exceptions and clocks audits passed. All own checks passed
(runs 020 and 021) except the floorplan check of release 2.2, whose
utilization is 57.04% against the 57% bound. The layout targets of both
levels passed again with their sign-off reports in place of the power
runs' (run 021, section 0).

The SHA-256 of the files of each level, as run 020 built them, are listed
below.

=======  ============================================  ================================================================
Release  File                                          SHA-256
=======  ============================================  ================================================================
1.5      ``build/eco4/synth/pandanus_rpi.v``           bf0f533517b62c54047e281a79b9bbe51cff711f695231fe306ddcddfca29664
1.5      ``build/eco4/spares/final.v``                 bff3547ad5ab2f3a07c11adf89a8be81dee78fe09f992a49e178d2ec821aa45b
1.5      ``build/eco4/spares/final.def``               041ec0a3f5bc0e667ab23228c0158f2e1ad2c088bfb969b546824b80f23f597b
2.2      ``build/grade_eco2/synth/pandanus_rpi.v``     48774bc10dbc96dc42fd46204115e48c7eb887c718dc4f004d103f690069b2bf
2.2      ``build/grade_eco2/spares/final.v``           cb22517047f3f20d59576c0ffa11342c38234819d783de2f878042fe772b03ab
2.2      ``build/grade_eco2/spares/final.def``         bae9ed42b258ab0b40ec7cecd71948613465fa6112fa90150fa4e9f895dcf020
=======  ============================================  ================================================================

7.3 Releases 1.4 and 2.1 against 1.5 and 2.2
--------------------------------------------

Releases 1.4 and 2.1 are from run 019 (sign-off) and releases 1.5 and 2.2
from run 020 (the sign-off runs' timing reports and the flow's reports of
the final layouts). Slack is in ps, worst of each mode and corner.

=========================================  ==============  ==============  ==============  ==============
Figure                                     Release 1.4     Release 1.5     Release 2.1     Release 2.2
=========================================  ==============  ==============  ==============  ==============
clk_core period                            0.9375 ns       0.9375 ns       0.8333 ns       0.8333 ns
Setup WNS, function, SS                    +27.3           +21.8           +27.5           +38.8
Setup WNS, function, TT                    +173.2          +176.4          +224.0          +186.0
Setup WNS, function, FF                    +239.0          +246.3          +269.7          +247.6
Hold WNS, function, SS / TT / FF           +29.5 / +16.2   +29.6 / +16.2   +27.6 / +15.8   +25.8 / +15.2
                                           / +9.2          / +8.8          / +9.7          / +9.0
Hold WNS, shift, SS / TT / FF              +11.4 / +10.2   +24.0 / +16.0   +20.6 / +15.8   +15.2 / +7.6
                                           / +6.5          / +6.8          / +9.7          / +4.4
clk_core insertion, SS                     331.4 ps        322.4 ps        305.7 ps        298.3 ps
Worst macro offset error, SS / FF          7.4 / 7.3 ps    5.6 / 4.5 ps    7.7 / 8.5 ps    7.0 / 6.9 ps
SLVT share of cells                        5.3%            7.0%            12.0%           12.9%
Hold-buffer share of cell area             3.9%            3.7%            3.5%            3.7%
Cell area without macros and taps          8,812.4 um2     8,879.5 um2     9,155.2 um2     9,252.2 um2
Placed utilization, flow report            56.1%           56.2%           56.8%           57.0%
Full-load power, std. cells / total        27.57 /         28.05 /         32.05 /         31.81 /
                                           139.12 mW       139.61 mW       150.24 mW       150.00 mW
Idle standard-cell power, share            1.49 mW, 5.4%   1.60 mW, 5.7%   1.65 mW, 5.2%   1.70 mW, 5.3%
Static IR drop, worst rail                 1.38%           1.39%           1.50%           1.49%
Router violations                          0               0               0               0
Global-route congestion total (a)          60              67              131             162
=========================================  ==============  ==============  ==============  ==============

(a) The total of the router's final congestion report after global
routing.

7.4 Open items and known weaknesses
-----------------------------------

The weaknesses of releases 1.4 and 2.1 hold for releases 1.5 and 2.2,
except the lost events at the start of a pclk reset. The items below are
added or changed.

- **Utilization of release 2.2.** It fills 57.04% of the core, 19.3 um2
  over the floorplan check's 57% bound; release 2.1 filled 56.8%. The
  item stands in ``signoff/pending`` (run 020, section 2); three more
  trials gave no area back (run 021, section 3).
- **Kept slots.** Of the two kept slots of core_control, the older one is
  used only when the pclk reset reaches clk_core a cycle after the
  acknowledge of an event set on the third edge after the fall, which a
  zero-delay bench never shows (design review, R-8). An own check runs the
  bench with that crossing one cycle late at both repair levels: all 20
  tests pass, and with the older slot left out of the restore
  ``event_chain`` fails (run 021). Old bits merged into the older slot
  pass both the bench and that check, since that fault shows only with
  three acknowledges close together. A second own check drives
  core_control alone with three events and the pclk reset 1 to 50 cycles
  after the last, and fails on that fault and on windows of 39 and 41
  cycles; it does not run in the whole design. The bench accepts windows of
  36 to 41 cycles (R-9).
- **Set again on the last edge.** An event set on the last pclk edge
  before rst_pclk_n falls is set again after the reset, unless the
  synchronizer takes the fall one edge late.
- **Kept events.** An event kept over a pclk reset sets its bits at the
  eighth pclk edge after rst_pclk_n rises in every trial of the bench,
  which is the bound of the specification, section 6.
- **Hold.** Hold at FF in shift mode is +4.4 ps in release 2.2 and +6.8 ps
  in release 1.5.
- **Surviving mutants.** Mutants 14, 21, 22, 28 and 90 survive the mutant
  checks of both releases, as on releases 1.1 to 1.4; mutant 14 is the
  fault drawn as 13 before.

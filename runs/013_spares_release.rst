.. =============================================================================
.. 013_spares_release.rst : make signoff of releases 1.0, 1.1 and 1.2
.. =============================================================================

==========================================
Run 013: spare cells and release 1.2
==========================================

``make signoff`` was run once, end to end, in a fresh clone of commit
8f0a4cc with an empty build folder and ``RELEASE_SIGNOFF_FLAGS=--release
ECO1_SIGNOFF_FLAGS=--release SPARES_SIGNOFF_FLAGS=--record``. It rebuilt
release 1.0 from its RTL and scripts, applied ECO 1 to that database
(release 1.1), added the spare cells to release 1.1's database (release
1.2), and ran the sign-off command on the three levels side by side at
four threads each. Releases 1.0 and 1.1 ran with the release bars, whose
record check compared them with runs 010 and 012. The spare level had no
record, and the command refuses the release bars without one, so its run
wrote the record (``runs/signoff.csv``).

The run started at 07:08. Release 1.0 was built by 07:13, when its
sign-off run started, release 1.1 by 07:16 and release 1.2 by 07:17. The
views and own checks of the three levels ran beside the three sign-off
runs, which took 8,010 s, 8,219 s and 8,300 s, most of it the constraint
audit. The run ended at 09:36, 2 hours 28 minutes in all.


1 Verdicts
==========

The three sign-off runs ended in SIGNOFF PASS.

::

  pandanus_rpi         SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,
                       rebuilt, levels, faults ("release": true; record 17 of 17)
  pandanus_rpi_eco1    SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,
                       levels, faults ("release": true; record 17 of 17)
                       frozen 7 of 7, goals 6 of 6
  pandanus_rpi_spares  SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt,
                       levels, faults, record (15 figures written to the record)
                       frozen 8 of 8, goals 7 of 7, equiv 6 of 6, rtl 7 of 7

Every step of ``make signoff`` passed, 61 in all. The steps of release 1.2
are listed below; those of the other levels are those of run 012, with the
count proof's tag fault added.

::

  pass  spare layout              pass  spare offset table
  pass  spare equivalence         pass  spare offset table fault
  pass  spare hand-off views      pass  spare floorplan and scan
  pass  spare views SDC           pass  spare scan shift
  pass  spare views SDC fault     pass  spare scan shift fault
  pass  spare reach               pass  spare reset X on netlist
  pass  spare finder fault        pass  spare reset X fault
  pass  spare power reports       pass  spare sign-off
  pass  spare power report fault  pass  spare layout targets
                                  pass  spare layout targets fault

Releases 1.0 and 1.1 were rebuilt byte for byte. Their synthesized
netlists and final DEFs have the SHA-256 of the release notes, and each
later level's start database equals the final database of the level
before it. The SHA-256 are listed below.

======================================================================  ================
File                                                                    SHA-256 (start)
======================================================================  ================
release 1.0 netlist, ``build/synth/pandanus_rpi.v``                     77798299edc6...
release 1.0 final DEF, ``build/layout/final.def``                       3ec60f391de6...
release 1.1 netlist, ``build/eco1/synth/pandanus_rpi.v``                886a814f736d...
release 1.1 final DEF, ``build/eco1/layout/final.def``                  1d741c42c5f8...
release 1.1 final database, and release 1.2's ``start.odb``             058afa869c92...
release 1.2 final DEF, ``build/spares/layout/final.def``                202ebdef67a8...
release 1.2 final netlist, ``build/spares/layout/final.v``              97e3cb5dd32b...
======================================================================  ================

The equivalence tool proved release 1.2's netlist equal to the patched RTL
of release 1.1 (EQUIVALENT, with scan_en and test_mode at 0), and the
sign-off command's equiv and rtl checks passed on it. Release 1.2's
function checks (bench, coverage and mutants) ran on the same patched RTL
and bench as ECO 1's and gave the same figures: coverage 99.6% of lines
and 99.3% of branches, mutants 26 of 30 and 18 of 20.

2 The spare population
======================

The insertion placed 89 clusters on release 1.1's final database: 51 on the
20 um grid and 38 along the macro edges, where a standard cell was still
more than 20 um from every grid point. Each holds the mix of the
specification, section 13.2. The population is listed below.

==========  ======================  =====  ==========  ==============
Kind        Cell                    Count  Area (um2)  Leakage at TT
==========  ======================  =====  ==========  ==============
nand2       NAND2x1_ASAP7_75t_L     178    15.57       67.3 nW
nor2        NOR2x1_ASAP7_75t_L      178    15.57       51.0 nW
inv         INVx1_ASAP7_75t_L       178    7.79        86.5 nW
aoi21       AOI21x1_ASAP7_75t_L     89     10.38       40.0 nW
oai21       OAI21x1_ASAP7_75t_L     89     10.38       49.0 nW
xor2        XOR2x1_ASAP7_75t_L      89     15.57       175.3 nW
buf         BUFx2_ASAP7_75t_L       89     6.49        117.3 nW
flop        SDFHx1_ASAP7_75t_L      178    64.88       424.5 nW
tiehi       TIEHIx1_ASAP7_75t_L     89     3.89        0.1 nW
tielo       TIELOx1_ASAP7_75t_L     89     3.89        0.2 nW
Total                               1,246  154.42      1,011 nW
==========  ======================  =====  ==========  ==============

The spares take 154.4 um2, 1.8% of the 8,743 um2 of standard cells of
release 1.1. Their leakage, from the tie states of ``runs/spare_ties.txt``,
is about 1.0 uW at TT. Legalization moved the spare cells by 842.6 um in
all and 4.56 um at most, and no cell of release 1.1. The spare flops hang
on 157 clk_core, 16 clk_emu and 5 pclk leaf positions
(``spare_clusters.txt``).

The picture below shows the clusters over the cells of release 1.1.

.. image:: ../doc/images/spares_clusters.png
   :width: 100%

The spare finder measured the reach on the final DEF: every one of the
57,423 standard cells lies within 20.73 um of a cluster centre (limit
25 um), the 99th percentile is 18.92 um and the mean 9.34 um. The worst
cell is a queue flop of the delta expander
(``g_select[9].queued[0][0]``), 20.73 um from ``spare_c11r05``.

Every spare input is on its own cluster's tie nets and every output is
open, which the finder checked on the final DEF. The frozen check found
the ports, pins, pin order, outline, placement, clock tree and logic of
release 1.1 unchanged but for the spare cells, which its ``except`` names,
and counted the change as listed below.

==============================  ========  ==========  ======================================
Figure                          Goal      Run 013     Contents
==============================  ========  ==========  ======================================
cells_added                     <= 1,300  1,246       89 clusters of 14 cells
cells_removed                   0         0
cells_moved                     0         0
cells_resized                   0         0
nets_rerouted                   <= 600    432         178 tie nets, 94 clock leaves that
                                                      gained spare flops, and the nets that
                                                      the router moved aside
==============================  ========  ==========  ======================================


3 Targets against release 1.1
=============================

Every target of the specification holds on release 1.2, judged as for
release 1.1. The table below compares the two, both from this run.

==================================================  =================  =====================  =====================
Target                                              Limit              Release 1.1            Release 1.2
==================================================  =================  =====================  =====================
Setup slack, function mode, SS                      >= 0               +33.6 ps               +33.2 ps
Setup slack, shift mode, SS                         >= 0               +4.331 ns              +4.331 ns
Hold slack, function mode, FF                       >= 0               +5.4 ps                +5.4 ps
Hold slack, shift mode, FF                          >= 0               +5.2 ps                +5.4 ps
Port registers against the mean, clk_core, SS       <= 46.9 ps         8.3 ps                 8.3 ps
Clock slew at register pins, TT                     <= 60 ps           46.6 ps                46.6 ps
clk_core insertion delay, SS                        <= 350 ps          304.9 ps               304.9 ps
Skew, clk_core SS / FF                              <= 80 ps           68.1 / 49.8 ps         68.1 / 50.2 ps
Skew, clk_emu SS / FF                               <= 80 ps           56.4 / 38.5 ps         57.1 / 39.0 ps
Skew, pclk SS / FF                                  <= 80 ps           8.1 / 5.5 ps           8.1 / 5.5 ps
Skew, scan_clk over the three trees, SS / FF        <= 80 ps           68.1 / 49.8 ps         68.1 / 50.2 ps
Macro clock offset error, SS / FF                   <= 15 ps           3.7 / 4.6 ps           3.9 / 4.5 ps
Hold buffers, share of cell area                    < 10%              4.5%                   4.4%
SLVT cells                                          <= 28%             3.2%                   3.1%
Idle over full-load standard-cell power             <= 15%             5.4% (1.50 / 28.00)    5.4% (1.52 / 28.27)
Total power, full load (macros estimated)           --                 140.49 mW              140.76 mW
Static IR drop per rail                             <= 2.5%            1.39%                  1.39%
Die area                                            <= 47,702 um2      47,701.1 um2           47,701.1 um2
Placed cells, cell area                             ceiling 96,000     57,423, 8,743 um2      58,669, 8,898 um2
Wire length                                         --                 681,101 um             682,563 um
Router violations, DRC, LVS                         none               0, 0, passed           0, 0, passed
Replay throughput                                   >= 250 Mcycles/s   250                    250
Coverage, lines and branches                        >= 90%             99.6%, 99.3%           99.6%, 99.3%
Mutants, all and control                            26/30, 14/20       26 of 30, 18 of 20     26 of 30, 18 of 20
==================================================  =================  =====================  =====================

The total power at full load rose by 0.27 mW, 0.07 mW of it in the clock
network (7.46 against 7.40 mW), and the standard-cell power of the full
load by 0.27 mW (28.27 against 28.00 mW). The idle standard-cell power rose
by 0.02 mW, since all but a few spare flops hang below root clock gates
that close when idle. The shift-mode hold at FF rose from 5.2 to 5.4 ps,
and the function-mode setup at SS fell by 0.5 ps; the path was not
compared with release 1.1's.


4 Trials
========

Eight trial insertions on release 1.1's database, each of about a minute,
set the clock rules of the spare flops, the tie states and the grid.

- The first hung each cluster's flops on the leaf whose driver was
  nearest. The router laid each such leaf again from its driver, and the
  function-mode hold at FF fell from 5.7 to 3.8 ps in the insertion's own
  timing, on ``count_snapshot[17]``, whose leaf had gained two flops. A
  filter on the leaves' slack was added.
- The filter first read no slack for flops whose names hold brackets, as
  the database escapes them, so it passed every leaf; the names are now
  compared without the escapes. At 15 ps of hold only 29 of 488 leaves
  passed; at 10 ps, 461 pass, and the hold at FF stayed at 5.7 ps.
- The review of the plan (design review, section 6) found the flops of the
  nearest driver to be nearly all on clk_core, some below the replay gate
  beside the APB logic, and east-edge leaves stretched by up to 72 um. The
  leaf is now that of the nearest flops, a second clock is taken where one
  lies within 10 um, and a leaf takes four spare flops at most. The trial
  after this change is the layout of this run (same SHA-256).

Two trials between these set the tie states from the leakage table and
dropped one grid point with no standard cell within 20 um. A partial
sign-off run of an earlier trial (90 clusters, 270 nets routed; all but
the function checks and the constraint audit) passed every check it ran,
with 433 nets rerouted, which set the goal of 600.


5 Not checked
=============

- The spare level's sign-off run wrote its record rather than being
  compared with one, and ran without the release bars, which need a record.
- No metal-only change was made on release 1.2, so the rules of the
  integration notes, section 12.3, and the frozen check's ``base_layers``
  have not been tried on it.
- The reach is measured from cell centres to cluster centres. Whether a
  given fix meets timing through a given spare is for that fix's own run.
  Endpoints with less than 93.75 ps of setup slack (156 in release 1.1) are
  not listed with the distance that a spare may lie from them.
- Release 1.0's control mutant 112 (``write_now`` stuck at 1 in a vector
  bank's chip enable) is a new draw of this run and survived. It adds
  writes of the last accepted vector to its own slot, which either rewrite
  the value already there or land in a slot that is written again before
  any read in the same run, so no port shows it. A side-by-side simulation
  of the vector staging under the core's rules found no difference, and a
  sequence that the core never makes does show it. It was not proved
  equivalent. The draw changed because the command redraws mutants that
  it sets aside, which depended on proof time under the load of three
  runs; the bars are met (18 of 20).

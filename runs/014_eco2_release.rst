.. =============================================================================
.. 014_eco2_release.rst : make signoff of releases 1.0 to 1.3
.. =============================================================================

==========================================
Run 014: ECO 2 and release 1.3
==========================================

``make signoff`` was run once, end to end, in a fresh clone of commit
77b2268 with an empty build folder and ``RELEASE_SIGNOFF_FLAGS=--release
ECO1_SIGNOFF_FLAGS=--release SPARES_SIGNOFF_FLAGS=--release
ECO2_SIGNOFF_FLAGS=--record``. It rebuilt releases 1.0, 1.1 and 1.2 from
their RTL, patches and scripts, made ECO 2 in metal on release 1.2's final
database (release 1.3), and ran the sign-off command on the four levels
side by side at three threads each. Releases 1.0, 1.1 and 1.2 ran with the
release bars, whose record check compared them with runs 010, 012 and 013.
ECO 2 had no record, so its run wrote the record (``runs/signoff.csv``).

The run started at 13:20. Release 1.0 was built by about 13:30, when its
sign-off run started, and ECO 2's layout by 13:34. At three jobs a run,
the sign-off command ran each level's two constraint audits (function and
shift mode, about two hours each) one after the other, where run 013 at
four jobs ran them side by side. At 17:48, when this record was written,
every level's function-mode audit had ended and the shift-mode audits had
about 900 of their 1,322 ports left, so the run's verdicts are not in this
record.

Soon after this record was written, the run was ended, before its
verdicts, when the machine's working session ended (after 17:48). It gave
no verdict and wrote no record. Run 015 ran ``make signoff`` again
(*Pandanus-RPI runs*, run 015).


0 Verdicts at the time of writing
=================================

Every project step of ``make signoff`` before the sign-off verdicts had
passed, 77 in all, each with its fault twin where it has one. The steps of
release 1.3 are listed below.

::

  pass  ECO 2 sources               pass  ECO 2 spare finder fault
  pass  ECO 2 synthesis             pass  ECO 2 power reports
  pass  ECO 2 layout                pass  ECO 2 power report fault
  pass  ECO 2 hand-off views        pass  ECO 2 offset table
  pass  ECO 2 views SDC             pass  ECO 2 offset table fault
  pass  ECO 2 views SDC fault       pass  ECO 2 floorplan and scan
  pass  ECO 2 protocol model        pass  ECO 2 scan shift
  pass  ECO 2 protocol model fault  pass  ECO 2 scan shift fault
  pass  ECO 2 protocol model request fault
  pass  ECO 2 spares                pass  ECO 2 reset X on RTL
  pass  spare flop reach            pass  ECO 2 reset X on netlist
  pass  spare flop reach fault      pass  ECO 2 reset X fault
  pass  mutant 112 proof            pass  mutant 112 proof fault

Each of the four sign-off runs had passed 26 checks, with antenna and
rebuilt not applicable (and frozen for release 1.0). The lines of the ECO 2
level are listed below.

::

  PASS  frozen       7 of 7 items passed, 333 s
  PASS  lvs          7 of 7 items passed, 445 s
  PASS  crossings    11 of 11 items passed, 718 s
  PASS  slack        36 of 36 items passed, 1964 s
  PASS  equiv        6 of 6 items passed, 2018 s
  PASS  bench        18 of 18 items passed, 2159 s
  PASS  power        6 of 6 items passed, 2578 s
  PASS  ir           2 of 2 items passed, 2934 s
  PASS  rtl          7 of 7 items passed, 3731 s
  PASS  gatesim      24 of 24 items passed, 4448 s
  PASS  drc          3 of 3 items passed, 5709 s
  PASS  mutants      2 of 2 items passed, 6079 s

The checks sdc, constrained, exceptions, clocks, goals, levels, faults and
record had not reported on any level. The layout-target steps, which read
the finished reports, had not run.

Releases 1.0, 1.1 and 1.2 were rebuilt byte for byte, with the SHA-256 of
run 013, and release 1.3's layout equals its trial's. The SHA-256 are
listed below.

======================================================================  ================
File                                                                    SHA-256 (start)
======================================================================  ================
release 1.0 netlist, ``build/synth/pandanus_rpi.v``                     77798299edc6...
release 1.0 final DEF, ``build/layout/final.def``                       3ec60f391de6...
release 1.1 netlist, ``build/eco1/synth/pandanus_rpi.v``                886a814f736d...
release 1.1 final DEF, ``build/eco1/layout/final.def``                  1d741c42c5f8...
release 1.2 final netlist, ``build/spares/layout/final.v``              97e3cb5dd32b...
release 1.2 final DEF, ``build/spares/layout/final.def``                202ebdef67a8...
release 1.3 synthesized reference, ``build/eco2/synth/pandanus_rpi.v``  6fa66e520995...
release 1.3 final netlist, ``build/eco2/layout/final.v``                e8705f48efc8...
release 1.3 final DEF, ``build/eco2/layout/final.def``                  8abb53dcf10c...
======================================================================  ================


1 The change
============

Release 1.1 added CHECK_COUNT, whose pclk copy is refreshed by a snapshot
handshake that runs freely beside the synchronizers of STATUS.BUSY and
STATUS.DONE. A host that read CHECK_COUNT at once after DONE could read
counts short by the last windows, and releases 1.1 and 1.2 ask for a wait
of 20 pclk cycles (design review E1-1). ECO 2 holds STATUS.BUSY high after
the core's busy falls until a snapshot requested after that fall has been
copied, shows DONE only outside BUSY and after the first copy since a
reset, and sets INT_STATUS.DONE on the rise of STATUS.DONE (*Pandanus-RPI
replay input injector*, section 14). It adds four pclk registers and
fourteen gates, all taken from release 1.2's spares.

The change was specified first, then checked by a new Rumur model of the
status crossing (*Pandanus-RPI protocol models*, section 6), then written
as an RTL patch on ECO 1's copy. The model found that the first draft, in
which DONE returned after a pclk reset before the first copy, let a host
read 0. A second draft that started a count wait at every reset set
ERROR.CORE_RESET after every pclk reset, which the review of the change
found (*Pandanus-RPI design review*, section 7, E2-1). The release holds
count_copied, which fixes both.

The bench adds two tests, count_read and count_reset, which run after the
host and disarm tests in the same runs (the command allows twelve runs).
Both fail on release 1.2's RTL and pass on the patched RTL. Lines from the
run on release 1.2's RTL are listed below.

::

  check CHECK_COUNT read at once after DONE reads 3 checked, 1 diverged (seen 2, 1): FAILED
  check CHECK_COUNT read first in the DONE handler reads 1 checked, 0 diverged (seen 0, 0): FAILED
  check ERROR reads 00000008 after a core reset in the count wait (seen 00000000): FAILED
  check INT_STATUS.DONE set again after the pclk reset (seen 00000000): FAILED
  check ERROR reads 00000020 (seen 00000000): FAILED
  check DISARM written in the count wait (STATUS 00000002 after it): FAILED


2 Spare mapping
===============

``flow/eco2_map.py`` asked the spare finder for the unused spares of each
kind nearest the centre of the rewired cells, at (100.4, 28.9) um, and for
the unused spare flops on pclk leaves. The mapping is listed below
(``build/eco2/layout/mapping.txt``).

=============  =====  ======================  =========  ===============================
Function       Kind   Spare                   Distance   Scan chain
=============  =====  ======================  =========  ===============================
wait_hit       nor2   spare_c04r01_nor2_1     5.6 um
wait_keep      nor2   spare_c04r01_nor2_0     5.8 um
wait_keep_n    inv    spare_c04r01_inv_1      6.3 um
wait_next      aoi21  spare_c04r01_aoi21_0    6.2 um
copied_next    aoi21  spare_c04r02b_aoi21_0   17.1 um
request_turn   xor2   spare_c04r01_xor2_0     5.9 um
request_hold   nand2  spare_c04r01_nand2_0    7.0 um
request_gate   nand2  spare_c04r01_nand2_1    7.3 um
request_next   nor2   spare_c05r01_nor2_0     11.9 um
busy_view      nand2  spare_c05r01_nand2_1    15.3 um
busy_view_n    inv    spare_c04r01_inv_0      6.4 um
done_copied    nor2   spare_c05r01_nor2_1     16.5 um
done_view_n    nand2  spare_c04r02b_nand2_0   16.0 um
done_rise      nor2   spare_c04r02b_nor2_1    17.7 um
count_wait     flop   spare_c03r01_flop_1     25.4 um    4, ahead of ``index_base[22]``
count_request  flop   spare_c03r01b_flop_1    27.9 um    4, ahead of ``cycle[5]``
count_copied   flop   spare_c03r02_flop_1     49.9 um    4, ahead of ``log_base[10]``
done_low       flop   spare_c02r01_flop_1     50.2 um    4, ahead of ``u_pclk_reset.stage[0]``
=============  =====  ======================  =========  ===============================

The change cut the five loads of the inverted busy view, the STATUS.DONE
input of the read data gate (``eco1_cell_539`` B1) and the DONE event
inputs of INT_STATUS.DONE's set term (``_065853_`` A2 and A3), and moved
them onto new nets. It made 18 new nets, one from each used spare's
output, and spliced the four spare flops into scan chain 4. Every spare
flop kept its pclk leaf. The router laid 45 nets again whose pins changed,
and moved 4 more, 49 in all. The picture shows the used spares and the
rerouted nets over release 1.2, with the change enlarged below
(``make doc/images/eco2_changes.png``).

.. image:: ../doc/images/eco2_changes.png
   :width: 100%


3 Targets against release 1.2
=============================

Every target of the specification holds on release 1.3, judged as for
release 1.2. The table below compares the two, both from this run.

==================================================  =================  =====================  =====================
Target                                              Limit              Release 1.2            Release 1.3
==================================================  =================  =====================  =====================
Setup slack, function mode, SS                      >= 0               +33.2 ps               +33.8 ps
Setup slack, shift mode, SS                         >= 0               +4.331 ns              +4.331 ns
Hold slack, function mode, FF                       >= 0               +5.4 ps                +5.4 ps
Hold slack, shift mode, FF                          >= 0               +5.4 ps                +5.4 ps
clk_core insertion delay, SS (flow report)          <= 350 ps          304.9 ps               305.1 ps
Skew, clk_core SS / FF (flow report)                <= 80 ps           68.1 / 50.2 ps         68.3 / 50.3 ps
Skew, pclk SS / FF (flow report)                    <= 80 ps           8.1 / 5.5 ps           8.2 / 5.3 ps
Macro clock offset error, SS / FF                   <= 15 ps           3.9 / 4.5 ps           3.9 / 4.4 ps
Idle over full-load standard-cell power             <= 15%             5.4% (1.52 / 28.27)    5.5% (1.52 / 27.82)
Total power, full load (macros estimated)           --                 140.76 mW              139.38 mW
Static IR drop per rail, worst                      <= 2.5%            1.39%                  1.38%
Placed cells, cell area                             ceiling 96,000     58,669, 8,898 um2      58,669, 8,898 um2
Router violations, DRC, LVS                         none               0, passed, passed      0, passed, passed
Replay throughput                                   >= 250 Mcycles/s   250                    250
==================================================  =================  =====================  =====================

Both columns come from this run: slack from the sign-off timing reports,
skew and insertion from the flow's clock report (the targets check, which
reads the sign-off figures, had not run), offsets from the offset tables
and power from the power reports. The full-load power fell by 0.45 mW
because the workload run of release 1.3 lasts 6,610 ns against 6,500 ns,
as DONE comes up to 80 ns later, and the energy is spread over a longer
window. The clock figures move by 0.2 ps, since the router moved wires
beside the clock nets; no clock net was rerouted.


4 Trials
========

Three trial layouts, each of about four minutes, set the mapping and the
script, and two partial sign-off runs (frozen, equiv, rtl, structure,
crossings) judged them.

- The first draft showed DONE as the synchronized done outside BUSY and
  used three spare flops. The scan shift check failed on chain 4, which
  had gained three flops and so an inverting scan output, which set the
  mapping's rule of an even number of flops a chain. The status model then
  found that DONE returned after a pclk reset before the first copy.
- The second draft started a count wait at every reset. Its trial passed
  the partial sign-off run, but the review found that it set
  ERROR.CORE_RESET after every pclk reset (E2-1), as the bench did.
- The third draft, with count_copied, is the layout of this run (the same
  final DEF as its trial). Its partial sign-off run passed frozen 7 of 7
  with 49 nets rerouted, which set the goal of 130 with the second trial's
  119, and equiv, rtl, structure and crossings.


5 Not checked
=============

- The ECO 2 level's sign-off run wrote its record rather than being
  compared with one, and ran without the release bars.
- The equivalence tool gave no answer on release 1.3, with the netlist as
  built and with the spare flops renamed; the sign-off command's equiv and
  rtl checks stand as the proof.
- The RTL patch was drafted with the specification, and the status model
  and the review ran beside the drafts rather than before them.
- Two hand-made faults of the new logic are caught by the status model and
  not by the bench; an abort by DISARM or an error is not read at once by
  the bench.
- The status model's synchronizer and reset assumptions (protocol models,
  section 6.3) are not checked against the gate netlist.
- The per-clock reach counts unused spare flops by Manhattan distance
  between cell centres, and does not count moving a clock pin.

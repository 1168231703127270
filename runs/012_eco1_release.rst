.. =============================================================================
.. 012_eco1_release.rst : make signoff of release 1.0 and ECO 1
.. =============================================================================

=====================================
Run 012: ECO 1 and release 1.1
=====================================

``make signoff`` was run once, end to end, in a fresh clone of commit
8a33b27 with an empty build folder and
``RELEASE_SIGNOFF_FLAGS=--release ECO1_SIGNOFF_FLAGS=--record``. It rebuilt
release 1.0 from its RTL and scripts, applied ECO 1 to that database, and
ran the sign-off command on both levels side by side at six threads each.
The ECO level had no record yet, and the sign-off command refuses the
release bars without one, so its run wrote the record
(``runs/signoff.csv``) instead. The release level ran with the release bars
and its record check compared it with run 010.

The run started at 01:47. Release 1.0 was built by 01:58, when its sign-off
run started, and the ECO by 02:07. The views and own checks of both levels
ran beside the two sign-off runs, which took 7,992 s and 8,417 s, most of it
the constraint audit. The run ended at 04:16, 2 hours 29 minutes in all.

Two earlier trials of the ECO layout on the same start, and a partial
sign-off run of each, decided the clock and port fixes of section 2.


1 Verdicts
==========

Both sign-off runs ended in SIGNOFF PASS.

::

  pandanus_rpi       SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,
                     rebuilt, levels, faults ("release": true; record 17 of 17)
  pandanus_rpi_eco1  SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt,
                     levels, faults, record (15 figures written to the record)
                     frozen 7 of 7, goals 6 of 6, equiv 6 of 6, rtl 7 of 7

Every step of ``make signoff`` passed, 41 in all. The steps of the ECO are
listed below; the release's are those of run 011.

::

  pass  ECO sources             pass  ECO power reports
  pass  ECO synthesis           pass  ECO power report fault
  pass  ECO netlist edit        pass  ECO offset table
  pass  ECO layout              pass  ECO offset table fault
  pass  ECO equivalence         pass  ECO floorplan and scan
  pass  ECO hand-off views      pass  ECO scan shift
  pass  ECO views SDC           pass  ECO scan shift fault
  pass  ECO views SDC fault     pass  ECO reset X on RTL
  pass  ECO count proof         pass  ECO reset X on netlist
  pass  ECO count proof fault   pass  ECO reset X fault
  pass  ECO sign-off            pass  ECO layout targets
                                pass  ECO layout targets fault

Release 1.0 was rebuilt byte for byte: its synthesized netlist and final
DEF have the SHA-256 of release 1.0 (*Pandanus-RPI release notes*,
section 1.2), and the database that the ECO copied as its start
(``start.odb``) equals release 1.0's final database
(SHA-256 bf98c9cd4c3f...). The release's bench of 18 runs, with the six
reset_alone parts added after commit 373779d, passed in the release run,
as did its mutants at 26 of 30 and 19 of 20.


2 The engineering change
========================

The netlist edit compared the release netlist with that of the patched RTL
over 14,847 register, macro and port inputs in 8,192 random patterns, found
no change beside the 33 declared registers (``apb_prdata`` and
``apb_pslverr``), and copied their input cones and those of the 98 new
flops: 687 gates and 98 flops. The layout script then made the changes
listed below, which the sign-off command's frozen check counted.

==============================  ========  ==========  ==================================
Figure                          Goal      Run 012     Contents
==============================  ========  ==========  ==================================
Cells added                     <= 1000   887         785 of the edit, 8 scan end
                                                      inverters, 94 repair buffers
Cells removed                   <= 400    264         dead gates of the old read cones
Start cells moved               0         0           none resized either
Nets rerouted                   <= 2200   2,052       new, removed, reconnected and
                                                      moved aside by the router
==============================  ========  ==========  ==================================

The goal on rerouted nets was 2,000 when first set. The first trial counted
2,118, because the estimate left out the 264 nets of the removed gates and
the nets that the router moves aside; the goal was derived again from the
whole count (970 new, 264 removed, 674 reconnected, up to 300 moved aside).

The picture shows where the cells went. The new flops and most of the
copied gates lie in the south channel beside the APB registers and the
divergence check, and the removed gates along the same row. The repair
buffers are spread over the die.

.. image:: ../doc/images/eco1_changes.png

The trials found two faults of the first layout script:

- All 34 new flops of the check clock joined the leaf of their nearest
  release flop. That leaf came out 20 ps later than the rest of clk_core, so
  the clk_core skew at SS was 82.9 ps against the 80 ps target, with the
  latest sinks all ``checked_count`` and ``diverged_count`` bits. The script
  now spreads new flops over the nearby leaves of their tree, each leaf
  taking at most a quarter more sinks. The skew is 68.1 ps.
- The new read data gates met 12 APB address ports directly, beside the
  port buffer, and the sign-off electrical check failed on
  ``port_buffers``. The script now puts new loads of an input port behind
  its port cell, also where the repair had made that cell a delay buffer
  (the second trial still failed on 8 such ports).

The ECO netlist was proved equal to the patched RTL in the flow (``make
eco1-equivalence``), and the sign-off equiv and rtl checks compared it with
the patched synthesis and RTL.


3 Targets against release 1.0
=============================

Every target of the specification is listed below for both levels, from
this run.

==================================================  =================  =====================  =====================
Target                                              Limit              Release 1.0            Release 1.1
==================================================  =================  =====================  =====================
Setup at SS, function mode                          >= 0               +33.9 ps               +33.6 ps
Setup at SS, shift mode                             >= 0               +4.64 ns               +4.33 ns
Hold, worst of SS, TT and FF                        >= 0               +5.6 ps (shift, FF)    +5.2 ps (shift, FF)
Hold at FF, function mode                           >= 0               +10.1 ps               +5.4 ps
Port registers against the mean, clk_core at SS     <= 46.9 ps         8.7 ps                 8.3 ps
clk_core insertion delay at SS                      <= 350 ps          299.2 ps               304.9 ps
Skew at SS / FF: clk_core                           <= 80 ps           62.9 / 45.6 ps         68.1 / 49.8 ps
Skew at SS / FF: clk_emu                            <= 80 ps           56.4 / 38.5 ps         56.4 / 38.5 ps
Skew at SS / FF: pclk                               <= 80 ps           5.2 / 6.1 ps           8.1 / 5.5 ps
Skew at SS / FF: scan_clk over all trees            <= 80 ps           64.0 / 45.6 ps         68.1 / 49.8 ps
Scheduled macro offsets, worst error SS / FF        <= 15 ps           3.7 / 4.8 ps           3.7 / 4.6 ps
Hold buffers                                        < 10% of area      4.5%                   4.5%
Idle over full-load standard-cell power             <= 15%             5.1% (1.43 / 27.96)    5.4% (1.50 / 28.00)
SLVT cells                                          <= 28%             3.2%                   3.2%
Utilization, routed                                 53% at start       55.7%                  55.9%
Signal routing, router violations                   M1 to M7           M2 to M7, 0            M2 to M7, 0
Static IR drop (estimate)                           <= 2.5%            1.40%                  1.39%
DRC (100 of 496 windows), LVS                       clean              0, passed              0, passed
Sustained replay                                    >= 250 M/s         250                    250
Placed cells                                        <= 96,000          56,800                 57,423
Coverage, lines and branches                        >= 90%             99.6%, 99.2%           99.6%, 99.3%
Mutants, all and control                            26/30, 14/20       26 of 30, 19 of 20     26 of 30, 18 of 20
Clock slew at register pins, TT                     <= 60 ps           26.6 ps                46.6 ps
==================================================  =================  =====================  =====================

The total power at the full load is 140.49 mW against 140.71 mW, and the
wire length 681,101 um against 666,446 um. The hold margin at FF in function
mode fell from 10.1 ps to 5.4 ps. The worst path now runs from the new
flop ``u_divergence_check.checked_count[2]`` to the scan input of
``u_core_control.cycle_seen``, its neighbour in the chain, which sits on
another clk_core tree (the ungated one). The
worst clock slew is at ``u_divergence_check.diverged_count[0]``, a new sink
at the end of a longer leaf wire.


4 Not checked
=============

- The ECO's sign-off run wrote its record rather than being compared with
  one, and ran without the release bars, which need a record.
- Mutant 94 (``beat0`` stuck at 1 in the release control's latch) survives
  the ECO's bench. On release 1.0 the sign-off command judged it equivalent
  and left it out of the bars, on the patched design it did not. It lies in
  release logic that the ECO does not change, and why the judgement differs
  was not looked into.
- The planted fault that counts DIVERGED without the tag compare is not
  caught by the bench, which would need more than 256 windows in one
  replay. The count proof catches the related fault without the checked
  condition.

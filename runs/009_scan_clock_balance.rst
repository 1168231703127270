.. =============================================================================
.. 009_scan_clock_balance.rst : scan clock balance, fixed outline, expander reads
.. =============================================================================

=================================================
Run 009: scan clock balance and the closure items
=================================================

Run 009 is the series of layout runs that closed the items left open after
run 007, built in one build folder from the netlist of commit 61c6da5 with
the fixed outline. Its last layout is the one that run 010 rebuilt from a
clean checkout and signed off. The items are listed below, each with its
cause, its fix and the figures before and after.

1 Expander reads past the end of its queue
==========================================

The delta expander keeps seven queue entries behind its head register and
indexes them with 3 bits, so the RTL read an eighth entry that does not
exist. Synthesis warned of five such reads, and the equivalence job passed
only because it let an X of the RTL take any value in the netlist, a
setting that applied to the whole design. This is an RTL change after the
freeze (commit 61c6da5), made for the review of that setting. The reads now
select by a decoded index, so the unused eighth value reads as zero. The
queue depth and the function are unchanged.

The equivalence job now gives an X of the RTL no freedom, and the netlist
was proved equivalent to the RTL with the inputs test_mode and scan_en held
at 0 and the 19 macros compared at their pins. The RTL still holds X
constants, the select defaults of case and if chains, and the proof shows
that no path reads them. The tool's lines are kept in
``tools/logs/run009.txt``.

The proof took 18 s on the synthesized netlist and passed on the placed
netlist in CI as well. The function checks of the sign-off command were run
again on the new RTL, with the results below (``--only
lock,design,bench,coverage,mutants``).

=============  ==========================================================
Check          Result
=============  ==========================================================
bench          18 of 18 runs passed
coverage       passed, 3 of 3 items
mutants        passed, 2 of 2 items; survivors 13, 21, 22, 28, 90, 112 as
               before
=============  ==========================================================

2 Outline
=========

The floorplan derived the outline from the netlist area on every run, so
the new netlist (43,914 cells against 44,021) would have moved the die. Core
and die are now settings of the floorplan at the RTL-freeze figures, core
302.4 x 151.2 um and die 306.72 x 155.52 um (47,701.1 um2), and the
derivation is kept in the specification, section 10.1. The floorplan check
holds the outline and reports the starting utilization of the current
netlist.

::

  core 302.40 x 151.20 um, aspect 2.000
  die 306.72 x 155.52 um, 47701.1 um2
  utilization 54.7 % placed
  utilization 53.5 % at the floorplan (netlist with scan, macros, taps)
  FLOORPLAN CHECK PASS

A copy of the placed DEF with the die widened to 316.72 um fails with
``die 316.72 x 155.52 um, the frozen outline is 306.72 x 155.52``.

3 Scan clock across the three trees
===================================

3.1 Cause
---------

In shift mode scan_clk reaches every register through the clock mux of its
domain and then the functional tree. The trees are balanced per functional
clock, with insertion delays at SS of about 300 ps on clk_core, 250 ps on
clk_emu and 140 ps on pclk, so scan_clk spread 157.9 ps at SS and 108.2 ps
at FF over the registers of run 007, against the 80 ps skew target.

The tree builder also clones the muxes: the layout has 18 copies of the pclk
mux and one of the clk_emu mux, each fed by the scan_clk net through a
buffer of its own domain, which the tree builder places at one end of its
loads.

3.2 Attempts
------------

Three designs were tried, each on the same netlist, as listed below.

=====  ====================================================  ===================  ==================
Try    Design                                                scan_clk spread      Result
                                                             (SS / FF)
=====  ====================================================  ===================  ==================
1      buffer chain on the scan pin of the named mux,        not routed           missed: 1 of 19
       sized by the mean arrival at the tree stage                                pclk muxes delayed
2      chain at the scan leg of each domain, the buffer      79.5 / 56.5 ps       met by 0.5 ps
       whose fanout reaches only that domain's muxes,
       sized to equal mean arrivals at the tree stage
3      as 2, with the leg buffer moved to the centre of      64.0 / 45.6 ps       met
       its loads, the latest arrival of each domain aligned
       half a buffer below the longest tree's, and the
       chain lengthened on the extracted layout in the ECO
=====  ====================================================  ===================  ==================

Try 1 moved the mean pclk arrival by 5 ps, since the other 18 mux copies
kept their undelayed scan_clk. In try 2 the domains drifted after routing:
on the extracted layout the clk_emu and pclk registers saw scan_clk 18.5 ps
and 18.9 ps ahead of the clk_core mean, and the pclk leg, one buffer at the
west end of 18 muxes spread over 120 um, spread the pclk registers over
16.3 ps. Try 3 removes both. The leg buffer drives its muxes from their
centre, the target leaves the shorter trees inside the window of the
longest, and the ECO measures on the extraction and adds what the estimate
missed.

::

  Scan clock at clk_core latest   546.9 ps from u_core_mux.u_select/B1
  Scan clock at clk_emu  latest   491.8 ps from clkgate_enable9598/A
  Scan clock at pclk     latest   409.8 ps from clkgate_enable9601/A
  Scan clock at clk_emu   3 buffers added, latest   545.0 ps against   540.9 ps
  Scan clock at pclk      9 buffers added, latest   540.6 ps against   540.9 ps
  (ECO, extracted)
  Scan clock at pclk      1 buffers added, latest   495.1 ps against   481.3 ps

The extracted arrivals of the final layout are listed below, from the clock
report of the ECO (``eco.clocks``), in ps.

====================  =====  ========  ======  ======  ======
scan_clk over         Scene  Earliest  Mean    Latest  Spread
====================  =====  ========  ======  ======  ======
clk_core registers    SS     423.5     476.9   486.5   62.9
clk_emu registers     SS     431.2     482.8   487.6   56.4
pclk registers        SS     473.5     477.2   484.2   10.6
all registers         SS     423.5     477.2   487.6   64.0
clk_core registers    FF     240.0     276.2   285.6   45.6
clk_emu registers     FF     240.3     274.9   278.8   38.5
pclk registers        FF     262.6     266.6   273.1   10.5
all registers         FF     240.0     275.9   285.6   45.6
====================  =====  ========  ======  ======  ======

The spread over all registers is now that of the clk_core tree itself. The
targets check judges it against 80 ps, and on the clock table of run 007 it
fails with 157.9 ps at SS and 108.2 ps at FF.

3.3 Function mode
-----------------

The chains sit on the scan_clk legs ahead of the muxes, so no functional
clock passes them. At the tree stage the functional rows of the clock
report are the same before and after the chains were added (clk_core spread
59.3 ps, clk_emu 54.4 ps, pclk 2.0 ps at SS, worst macro offset error
6.6 ps in both). Two control layouts were built to the ECO at the same
8 threads from the same commit: the new netlist with the balance taken out
of the tree stage and the ECO, and the RTL-freeze netlist of run 007 with
the balance. Their final figures are listed below against run 007 and this
run, at SS and FF.

===============================  ==============  ==============  ==============  ==============
Figure (SS / FF, ps)             Run 007         Freeze netlist  New netlist,    Run 009
                                                 with balance    no balance
===============================  ==============  ==============  ==============  ==============
clk_core insertion               306.5 / 203.5   310.5 / 206.7   298.1 / 195.5   299.2 / 199.9
clk_emu insertion                245.7 / 162.1   246.0 / 161.3   249.7 / 161.9   248.9 / 161.2
pclk insertion                   138.4 / 93.2    137.9 / 92.4    142.8 / 93.5    144.2 / 94.3
clk_core skew                    60.5 / 41.9     64.0 / 44.3     62.1 / 42.2     62.9 / 45.6
clk_emu skew                     54.0 / 39.2     55.0 / 39.0     56.7 / 38.9     56.4 / 38.5
pclk skew                        2.8 / 7.5       2.9 / 7.1       5.3 / 6.0       5.2 / 6.1
worst macro offset error         6.0             9.3             5.2             4.8
scan_clk spread                  157.9 / 108.2   64.0 / 45.2     149.9 / 102.0   64.0 / 45.6
hold buffers, share of area      4.2 %           3.8 %           4.8 %           4.5 %
===============================  ==============  ==============  ==============  ==============

On the new netlist the balance moved the functional figures by at most
1.4 ps and left the worst offset error 0.4 ps lower. The changes against
run 007 of up to 7 ps in insertion and 3.4 ps in skew came with the new
netlist and its placement, and the freeze netlist moved by similar amounts
under the same flow. Every figure stays within its target (350 ps
insertion, 80 ps skew, 15 ps offset error).

3.4 Hold buffers
----------------

Hold buffers were counted by the flow's stage reports, and the final ones
were classed by the register or macro before and after each buffer in the
function-mode constraints. The counts are listed below.

=====================================================  ===========  ===========
Hold buffers                                           Run 007      Run 009
=====================================================  ===========  ===========
after the tree stage                                   3,855        3,996
after global route                                     5,042        5,589
final, after the ECO                                   5,195        5,883
share of cell area, final                              4.2 %        4.5 %
pclk registers to clk_core registers                   578          443
other crossings between register domains               11           16
registers to macros and other cells                    476          2
within clk_core                                        2,139        3,442
within clk_emu                                         88           75
within pclk                                            22           32
from macros and other cells                            1,881        1,873
=====================================================  ===========  ===========

The buffers on crossings and in front of macros fell from 1,065 to 461. On
the same netlist the balance lowered the share of hold buffers from 4.8% to
4.5% of the cell area, and on the freeze netlist from 4.2% (run 007) to
3.8% (section 3.3). The paths from pclk into clk_core keep 443, because a
pclk register now launches at about the mean of the clk_core registers, and
the latest of those capture up to 10 ps after it.

The total against run 007 grew with the new netlist, by 688, while the
buffers within clk_core grew by 1,303. The repair at global route, which
holds every endpoint above its 5 ps margin, reached a worst hold slack of
+7.0 ps after 417 buffers and went on to insert 1,677 in all, on the
reader's and the expander's registers and their scan inputs, against 1,169
in run 007. That repair is the flow's own and was not changed.

4 Global-route overflow
=======================

Every routed run shows about 100 gcell edges over the derated capacity at
global route. In this run the global route reported 111 edges over by 113
tracks, 103 edges after its repairs, and 86 edges in the stage report's own
route (``tools/logs/run009.txt``). Each time the router added that every
one of these edges still has free tracks.

The overflow markers of the flow's congestion report (``grt.congestion``)
were mapped onto the floorplan by a global route of the same database in a
scratch folder, which wrote the layer of each edge and gave 77 gcells (79
edges), and a script that is not kept in the project. All of them are
horizontal (M2, M4, M6), and they lie in the places listed below. A gcell
can overflow on more than one layer.

=====================================================  ======  ===  ===  ===
Place                                                  Gcells  M2   M4   M6
=====================================================  ======  ===  ===  ===
over vector bank 5, within 2 um of its pin edge        31      0    0    31
south band, at and under the mouth of banks 1 and 5    26      8    16   3
north band, at the mouth of banks 2 and 6              9       0    10   2
over injection slice 2, 1 um from its pin edge         6       0    0    6
elsewhere, single gcells                               5       0    2    3
=====================================================  ======  ===  ===  ===

Two causes were found. Over the memories M6 is the only horizontal layer,
and the read data of banks 1 and 5 leaves their pin edges in the channel and
runs east over bank 5 to the read selection in the south band. In the
channel mouths, the gcell columns under the M5 strap pairs lose about 1.2 M4
tracks an edge to the M2 to M5 vias of the rails, against 0.02 elsewhere.
These columns are 26% of all, and 27 of the 77 gcells lie in them, nearly
all of those overflowing on M2 or M4.

The edges are harmless, and the detailed router was started with them. Every
edge is over the derated capacity only, with free tracks left, the router
ended with 0 violations, and the nets through the overflowing gcells
were drawn no longer, against their pin boxes, than the rest.

=================================  =====  ============  =======  ===========
Nets (drawn length over pin box)   Count  Mean ratio    Median   Over 1.5 x
=================================  =====  ============  =======  ===========
through overflowing gcells         772    1.11          1.06     44 (5.7 %)
all others                         25273  1.13          1.01     1794 (7.1 %)
=================================  =====  ============  =======  ===========

A floorplan fix was not tried. Read selection cells held at the south
mouth of their own pair would keep the read data in the channel, and the
strap columns could move off the channel mouths, but either changes the
layout that was signed off, and a lower M6 derating tried on run 007's
database only moved the tightest area onto bank 5's pin column.

5 Other changes
===============

The layout stages now restart on a stamp of their inputs' content (netlist,
constraints, ``flow/config.mk`` with the cell and tree options, and the
hooks of each stage) in ``build/layout/stamps/``. A touch of every committed
file redid no layout stage, a changed ``flow/clock_prepare.tcl`` redid the
tree stage and later ones only, and a changed placement density redid the
floorplan and placement. The ECO now copies its extraction to
``final.spef``, which the views read. Before, the views of runs 006 to 008
were written with the extraction from before the ECO, which lacked 149 nets.

6 Not run
=========

The layout of this run was not judged by the sign-off command. Run 010
rebuilt it from a clean checkout and ran the whole command on it.

.. =============================================================================
.. integration.rst : what the chip top must provide to the replay injector
.. =============================================================================

==================================
Pandanus-RPI integration notes
==================================

1 Placement on the chip
=======================

1.1 Outline and pins
--------------------

The chip carries four instances of ``pandanus_rpi``, one for each emulator
board connector. Each is the same hardened block, with a die of
306.72 x 155.52 um and its signal pins on M4 and M5 at the die edge. The pins
are grouped by the partner that they face, as listed below. Ports are listed
in *Pandanus-RPI ports and registers*, section 1, and the floorplan is given
in *Pandanus-RPI replay input injector*, section 10.

=====  =====  ==================================================
Edge   Pins   Ports
=====  =====  ==================================================
North  594    ``axi_*``, clk_core, rst_core_n
South  657    ``inj_*``, ``ret_*``, clk_emu, rst_emu_n
West   84     ``apb_*``, irq, pclk, rst_pclk_n
East   35     scan_clk, test_mode, scan_en, scan_in, scan_out
=====  =====  ==================================================

1.2 Orientation
---------------

An instance is placed N or FN, never rotated and never flipped north to
south, so that its log port faces the memory controller to the north and its
emulator ports face the serializer of its connector to the south. FN mirrors
the block about its vertical axis, which moves the register port and pclk to
the east edge and the scan ports to the west edge. The orientation of each
instance follows from the side on which the host CPU bus arrives, as listed
below.

=========  =========  ===========================  ===========================  =================
Instance   Connector  North edge                   South edge                   Orientation
=========  =========  ===========================  ===========================  =================
0 to 3     0 to 3     memory controller port of    serializer of the same       N where the APB
                      the same connector           connector                    bus comes from
                                                                                the west, else FN
=========  =========  ===========================  ===========================  =================

Both orientations use the same views. The abstract LEF carries obstructions
on M1 to M8 over most of the outline, so the top routes over the block on M9
alone, between the block's supply straps (section 7).


2 Log memory
============

2.1 Latency and bandwidth
-------------------------

The block is sized for a memory round trip of at most 256 ns, from the
address handshake of a burst to its last beat, at the AXI port of each
instance. It keeps up to 16 bursts of 16 beats outstanding on one ARID and
relies on the controller returning them in order.

For the worst-case log (three records in each design cycle) each instance
reads 0.70 beats per clk_core cycle, which is 48 GB/s. The memory system must
sustain that rate for each instance that replays such a log at the full
rate of 250 M design cycles/s. The derivation is in *Pandanus-RPI replay
input injector*, section 9.1. Note that four instances replaying worst-case
logs at once need 192 GB/s in total. A lower sustained bandwidth does not
corrupt a replay, but the injection port then runs below its full rate.

The block only reads. It has no write address, write data or write response
channel, and the top ties off those channels of the controller port.

2.2 Reset coupling
------------------

AXI has one reset for both ends of a port, so rst_core_n must be asserted
together with the reset of the memory controller port that it connects to.
The block drains every outstanding burst on a disarm or an abort, but a burst
still in flight when the block is reset would otherwise reach the next
replay as log data.


3 Clocks and resets
===================

3.1 Clocks
----------

The top provides the four clocks listed below. They are asynchronous to each
other, and the block contains the synchronizers.

============  ==================================  ==========================
Clock         Source                              Use
============  ==================================  ==========================
clk_core      memory PLL, also the AXI port       function, 1.0667 GHz
clk_emu       emulator link                       function, 500 MHz
pclk          host CPU subsystem                  function, 100 MHz
scan_clk      tester                              scan shift only, 100 MHz
============  ==================================  ==========================

Each functional clock passes a clock mux that selects scan_clk when
test_mode is 1, so that in shift mode every register runs on scan_clk. The
insertion delay of each tree and the mean arrival at its registers, from the
clock port, are listed below for the layout of run 010. The clk_core tree
stays within the 350 ps that the top balances against the trees of the
neighbouring blocks (*Pandanus-RPI replay input injector*, section 11.2).

=====================  ==============  ==============  ==============  ==============
Clock                  Insertion, SS   Insertion, FF   Mean, SS        Mean, FF
=====================  ==============  ==============  ==============  ==============
clk_core               299.2 ps        199.9 ps        267.2 ps        176.8 ps
clk_emu                248.9 ps        161.2 ps        225.1 ps        145.7 ps
pclk                   144.2 ps        94.3 ps         130.2 ps        84.9 ps
scan_clk (shift mode)  521.9 ps        304.9 ps        477.2 ps        275.9 ps
=====================  ==============  ==============  ==============  ==============

The macro clock pins are clocked ahead of the registers by a scheduled
offset of 50 ps at SS and 33 ps at FF. Each pin's achieved offset and the
paths that it serves are listed in *Pandanus-RPI scheduled macro clock
offsets*. The offsets are internal to the block and need nothing from the
top.

3.2 Resets
----------

Each reset port is active low and may be asserted and released at any time,
in any order with the others. A reset must be held low for at least 60 ns
with all four functional clocks running (*Pandanus-RPI replay input
injector*, section 6, which also gives the effect of each reset alone). The
ports feed synchronizers, so the top needs no timing between a reset and a
clock edge. At power-up the top asserts all three resets, starts the clocks,
holds the resets for 60 ns and then releases them in any order, with
rst_core_n released together with the reset of the memory controller port
(section 2.2). Software then waits for STATUS.CORE_IN_RESET and
STATUS.EMU_IN_RESET to read 0 before the first arm (*Pandanus-RPI ports and
registers*, section 2).


4 Emulator link
===============

4.1 Injection
-------------

Each design cycle goes out as two 256-bit beats on clk_emu. Beat 0 carries
vector bits 255:0 together with the host transaction on ``inj_sb_valid`` and
``inj_sb_data``. Beat 1 carries vector bits 511:256 with ``inj_last`` high.
Both beats carry the interrupt line outputs of the cycle on ``inj_irq_n``.
The emulator may hold ``inj_ready`` low at any time, which stalls the replay
without loss. It must accept two beats every 4 ns on average for the replay to
reach 250 M design cycles/s.

4.2 Returns
-----------

The emulator must return exactly two 256-bit beats for each vector that it
accepts, in the order of acceptance, with ``ret_last`` high on the second.
Return beats carry no cycle number, so the block counts them to find the
design cycle of each. The emulator must not drop, repeat or reorder returns.

After a disarm, an abort or a reset of clk_core the emulator still returns
the outputs of every vector that it has accepted, and the block discards them.
A reset of clk_emu clears the count of returns owed, so the emulator must
discard its own pending returns on the same reset. Returns of vectors
accepted before an rst_emu_n must not reach the block after it.


5 Interrupts
============

The block has two kinds of interrupt output. The host interrupt ``irq`` is a
level on pclk, high while any bit of INT_STATUS is set together with its
INT_ENABLE bit (*Pandanus-RPI ports and registers*, section 2). It is cleared
by writing 1 to the INT_STATUS bits that are set.

The eight lines ``inj_irq_n`` are active-low interrupt inputs of the emulated
design, replayed from the log with one value per design cycle. A line in level
mode follows its logged level. A line in edge mode is low from a logged fall
until the logged acknowledge, with the sampling and clear rules of
*Pandanus-RPI replay input injector*, section 4.


6 Memories
==========

The block contains 19 SRAM macros of the kit, whose behaviour in simulation
is given by the project's own models. The real memories must behave as those
models do, because the block keeps no copy of read data. The required
behaviour is listed below.

===================  ==============================  ===================================
Macro                Write                           Read data
===================  ==============================  ===================================
fakeram_256x128      ce_in and we_in high: the word  updates after the edge of a read
fakeram_256x64       at addr_in is replaced          (ce_in high, we_in low) and holds
                                                     until the next read
fakeregfile_64x64    wen_in high: the masked bits    updates after the rclk edge with
                     are replaced (the mask is all   ren_in high and holds until the
                     ones)                           next read
===================  ==============================  ===================================

Read data must not be unknown in a cycle without a read. Note that the
kit's models differ from this, since their single-port models merge a
write into the old word and drive unknown read data outside a read. The
macros have one typical timing view, so the figures that rest on them are
estimates.


7 Power
=======

The supply pins of the block are its M8 and M9 straps. The chip's bumps must
stand over the M9 strap columns listed below, in block coordinates of an N
instance, with one bump row every 50 um.

=========================  ==========================================================
Item                       Value
=========================  ==========================================================
VDD columns                x = 14.34 um + 50 um x k, k = 0 to 5
VSS columns                x = 39.34 um + 50 um x k, k = 0 to 5
Column                     two M9 straps of 1.6 um at the column centre plus and
                           minus 3.0 um, from y = 2.15 um to 153.37 um
Bump rows                  centres at y = 27.76, 77.76 and 127.76 um
M8 straps                  1.6 um wide, 6.0 um pitch, across the block
=========================  ==========================================================

An N instance is therefore placed with its origin at x = (VDD bump x minus
14.34 um) modulo 50 um. An FN instance mirrors the columns to
x = 292.38 um - 50 um x k for VDD, so its origin goes to x = (VDD bump x minus
42.38 um) modulo 50 um. Each bump is assumed to feed the straps along the full
width of its 16 um pad, not at one point.

The static IR drop limit of 2.5% per rail covers the block and the chip grid
together. With the bumps above, the sign-off command measured 1.20% on VDD
and 1.40% (9.8 mV) on VSS inside the block in run 010, an estimate, since
macro power is the specification's estimate. The block is designed to take
about 1.5%, and the chip grid from the bumps to the block straps must stay
within the remaining 1.0%. The macros of one instance draw about 54 mW
(estimate).


8 Port timing
=============

The block is timed with the input and output delays listed below, counted
from the mean clock arrival at its registers (section 3.1), with a minimum of
0. Each delay is the time that the top may take outside the block on a path
through that port.

=====================  =====  =========  ======  ===================  =====
Ports                  Edge   Clock      Budget  Driver               Load
=====================  =====  =========  ======  ===================  =====
``axi_*``              north  clk_core   375 ps  BUFx4_ASAP7_75t_L    5 fF
``inj_*``, ``ret_*``   south  clk_emu    1.0 ns  BUFx4_ASAP7_75t_L    10 fF
``apb_*``, irq         west   pclk       4.0 ns  BUFx4_ASAP7_75t_L    10 fF
scan ports             east   scan_clk   4.0 ns  BUFx4_ASAP7_75t_L    10 fF
=====================  =====  =========  ======  ===================  =====

At the chip level the top times the following with the delivered SDC files
(section 10), in which each budget is written out as a delay from the
block's clock port:

1. every port path of an instance against its budget, from the clock at the
   chip's clock pin of the instance to the partner's register;
2. the insertion of each instance's clk_core against the neighbouring
   blocks, since the AXI budget assumes the controller's clock balanced to
   the block's mean arrival;
3. clk_core, clk_emu, pclk and scan_clk as asynchronous groups; the block
   bounds its own crossings, and no path from one clock to another leaves it;
4. rst_core_n, rst_emu_n and rst_pclk_n as asynchronous inputs, bounded by
   one period of their own clock with no hold check, as in the block's SDC;
5. test_mode and scan_en as static: both 0 in function mode and both 1 in
   shift mode, with the scan ports and every other input timed on scan_clk
   in shift mode.

A delay written out from a budget holds the clock arrival at one register
near the mean, at the corner that the file was written at. A -max delay
holds the late arrival and a -min delay the early one, so a file gives the
budgets at its own corner only. At FF the registers are clocked earlier than
at SS, and an SS file used for hold at FF gives every input more hold margin
than its budget and every output as much less. The early arrivals that the
two corners give on the layout of release 1.0 are listed below.

=====================  ===============  ===============  ==========
Clock                  Early, SS file   Early, FF file   Difference
=====================  ===============  ===============  ==========
clk_core               245.4 ps         163.2 ps         82.1 ps
clk_emu                206.6 ps         134.1 ps         72.5 ps
pclk                   119.8 ps         78.6 ps          41.2 ps
scan_clk (shift mode)  448.0 ps         255.4 ps         192.7 ps
=====================  ===============  ===============  ==========

The timing views were written at SS and FF from the function-mode SDC, one
corner a session and without the input driving cell, which the timing model
would otherwise count into every arc. Their setup, hold and clock-to-output
arcs of ``ret_data``, ``ret_valid`` and ``inj_ready`` end at the FIFO
register files, whose timing view is typical only and derated, so those
arcs are estimates.

The block's own worst hold slack is +10.1 ps in function mode and +5.6 ps in
shift mode, both at FF, in release 1.0 (run 010), and +5.4 ps and +5.2 ps in
release 1.1 (run 012). Flat timing of the top, with the block's
netlist and SPEF, changes the clock arrival at the block's clock ports and
the loads on its pins, and the timing views do not show hold inside the
block. Internal hold of each instance is therefore to be judged again in
flat timing at FF, in both modes, where these figures are all the margin
that the block leaves.


9 Scan and tie-offs
===================

In functional use the top drives test_mode and scan_en to 0, since the
block's function timing is closed with both at 0. scan_in is driven from the
chip's scan chains or tied to 0, and scan_out goes to the chip's scan chains
or is left open. scan_clk may be tied to 0 outside scan test.

The block has 16 scan chains, each within one clock domain and each
non-inverting from ``scan_in[i]`` to ``scan_out[i]``. Their lengths in each
release are listed below. In shift mode scan_clk reaches the registers of
all three trees within 64.0 ps at SS and 45.6 ps at FF in release 1.0
(run 010), within 68.1 ps and 49.8 ps in release 1.1 (run 012), and
within 68.1 ps and 50.2 ps in release 1.2 (run 013), so the chains may be
concatenated at the top in any order. The chains of release 1.2 are those
of release 1.1, since its spare flops are on no chain.

==========================  =========  ===========  ===========
Chains                      Domain     Release 1.0  Release 1.1
==========================  =========  ===========  ===========
0                           clk_emu    512          512
4                           pclk       352          384
1                           clk_core   776          782
2, 5, 6, 8, 9, 11, 12, 14   clk_core   776          781
3, 7, 10, 13, 15            clk_core   777          781
==========================  =========  ===========  ===========

The scan shift check of each release shifts a pattern through every chain
at once on the final netlist (1,038 shifts in release 1.1).

The scan ports' budget of 4.0 ns against scan_clk at 100 MHz leaves the top
6 ns of each shift period.


10 Delivered files
==================

``make views`` writes the hand-off views of release 1.0 into
``build/layout/views/``, from the database of ``make eco``. ``make
eco1-views`` writes those of release 1.1 into ``build/eco1/layout/views/``,
from the database of the ECO (``make eco1-layout``), and ``make
spares-views`` those of release 1.2 into ``build/spares/layout/views/``,
from the database with the spare cells (``make spares-layout``). Every set
holds the files listed below.

===============================  ===============================================
File                             Use
===============================  ===============================================
``final.gds``                    layout, merged with the kit's cells
``pandanus_rpi.lef``             abstract for placement and routing at the top
``pandanus_rpi_SS.lib``          timing model at SS (0.63 V, 100 C)
``pandanus_rpi_FF.lib``          timing model at FF (0.77 V, 0 C)
``final.v``                      netlist, for flat timing and LVS at the top
``final.spef``                   extraction of the final layout
``pandanus_rpi.func.sdc``        function mode at SS, budgets as numbers
``pandanus_rpi.shift.sdc``       shift mode at SS, budgets as numbers
``readback.txt``                 what a fresh timing session read of the views
===============================  ===============================================

The sets of releases 1.0 to 1.3 and of release 2.0 hold these two SDC files
only. They give the budgets at SS, so hold at FF timed with them is off by
the differences listed in section 8. The sets of releases 1.4, 1.5, 2.1
and 2.2 hold one SDC file of each mode at each corner in their place,
listed below. Those of releases 1.5 and 2.2 are built by ``make
eco4-views`` into ``build/eco4/spares/views/`` and ``make
grade-eco2-views`` into ``build/grade_eco2/spares/views/``. The top times each corner with that corner's
files only, setup at SS with the SS files and hold at FF with the FF files.

===============================  =========  ======
File                             Mode       Corner
===============================  =========  ======
``pandanus_rpi.func.SS.sdc``     function   SS
``pandanus_rpi.func.FF.sdc``     function   FF
``pandanus_rpi.shift.SS.sdc``    shift      SS
``pandanus_rpi.shift.FF.sdc``    shift      FF
===============================  =========  ======

The SDC files stand alone. Each is written from a timing session of its mode
at its corner, and ``make check-views-sdc`` times the block with it and with
the project's own constraints at that corner, on the same netlist and
extraction. The clocks must be the same and the worst setup slack of each
clock group must agree within 1 ps. For a per-corner file the worst hold
slack of each group must also agree, and so must the setup and hold slack
through every port that reaches a cell and is not held constant by the mode.
The check fails a function-mode file with the clk_core period at 1000 ps
and, for a per-corner set, an FF file whose -min input delays hold the SS
figures (``make check-views-sdc-fault``).


11 Changes in release 1.1
=========================

Release 1.1 adds the register CHECK_COUNT at 0x04C, which counts the
checked and the diverging windows of a replay (*Pandanus-RPI replay input
injector*, section 3.7, and *Pandanus-RPI ports and registers*, section 2).
Software that reads the final counts of a replay waits 20 pclk cycles after
it sees STATUS.DONE, BUSY falling or INT_STATUS.DIVERGENCE. No port, pin,
clock, reset, budget or mode changes.

The layout of release 1.1 is release 1.0's with an engineering change, and
its views differ from release 1.0's as listed below.

=============================  =================================================
View                           Change against release 1.0
=============================  =================================================
``final.gds``, ``final.v``,    887 cells added and 264 removed inside the block;
``final.spef``                 no cell of release 1.0 moved or resized
``pandanus_rpi.lef``           same outline, pins and supply pins; the routing
                               obstructions follow the new wires
``pandanus_rpi_SS.lib``,       same pins; the APB address arcs change most (up
``pandanus_rpi_FF.lib``        to 411 ps at SS), as those inputs now also feed the
                               new read data logic; inputs that gained a hold
                               buffer in the ECO's repair (``apb_pwdata[3]``,
                               ``ret_data[80]`` and 10 bits of ``axi_rdata``)
                               and a few other APB and scan arcs move by up to
                               40 ps;
                               the rest by 8 ps or less
SDC of both modes              same clocks, budgets and exceptions; the budgets,
                               written as delays from the clock ports, follow the
                               new mean clock arrival (up to 2.7 ps in function
                               mode and 11.3 ps in shift mode)
=============================  =================================================

The 98 new flops sit on existing leaves of the clk_core and pclk trees, and
join the scan chains of their domains (section 9).



12 Spare cells and metal-only changes
=====================================

12.1 Spare map
--------------

Release 1.2 is release 1.1 with 89 clusters of spare cells in its base
layers (*Pandanus-RPI replay input injector*, section 13). Its function,
ports, pins, budgets and modes are those of release 1.1, and its views
differ only by the spares and the rerouted nets around them. The clusters
are shown below over the cells of release 1.1: 51 on the 20 um grid and 38
along the macro edges. Every standard cell lies within 20.73 um (Manhattan)
of a cluster centre, against the plan's 25 um (run 013). Of the 178 spare
flops, 157 are on clk_core leaves, 16 on clk_emu and 5 on pclk.

.. image:: images/spares_clusters.png
   :width: 100%

Each cluster holds the cells listed below. Every input is on the cluster's
tie nets and every output is open.

==========  ======================  =====  ================================
Kind        Cell                    Count  Inputs
==========  ======================  =====  ================================
nand2       NAND2x1_ASAP7_75t_L     2      A, B low
nor2        NOR2x1_ASAP7_75t_L      2      A, B high
inv         INVx1_ASAP7_75t_L       2      A high
aoi21       AOI21x1_ASAP7_75t_L     1      A1, A2, B high
oai21       OAI21x1_ASAP7_75t_L     1      A1, A2, B low
xor2        XOR2x1_ASAP7_75t_L      1      A, B high
buf         BUFx2_ASAP7_75t_L       1      A low
flop        SDFHx1_ASAP7_75t_L      2      D, SI, SE low; CLK on a clock leaf
tiehi       TIEHIx1_ASAP7_75t_L     1      drives ``<cluster>_hi``
tielo       TIELOx1_ASAP7_75t_L     1      drives ``<cluster>_lo``
==========  ======================  =====  ================================

Cells are named ``spare_cCCrRR[x]_<kind>_<index>``, after the grid column
and row of the cluster (grid point at x = 12.16 + 20 CC um,
y = 12.16 + 20 RR um), with a letter for a cluster added along a macro.
The spare flops are on no scan chain. Each is clocked on a leaf of the
clock of the flops nearest its cluster, and where two clocks meet the
cluster has one flop on each. ``build/spares/layout/spare_clusters.txt``
lists each cluster's centre and the clock and leaf of each of its flops.

12.2 Finding spares
-------------------

The spare finder reads a final DEF and lists the unused spares nearest a
point or a cell, for example::

    python3 checks/spare_finder.py build/spares/layout/final.def \
        --near-cell 'u_apb_registers.busy_before$_DFF_P_' --kind nand2,flop --count 6
    python3 checks/spare_finder.py build/spares/layout/final.def --near 150 40 --kind aoi21
    python3 checks/spare_finder.py build/spares/layout/final.def --reach --max-reach 25

A spare counts as used once its output drives a load. The finder fails on a
population that breaks the naming scheme or whose unused spares are not on
their own cluster's tie nets, so it also checks a patched layout before its
sign-off.

12.3 Rules for a metal-only change
----------------------------------

The next change after release 1.2 is meant to leave every cell and fill cell
in place and change only the routing layers.

- Only signal wires and vias on M2 to M7 (V1 to V7) may change. M1, the
  power grid, every placed cell, the fill and the tap cells stay as they
  are, so no placement, legalization, fill removal or repair that adds or
  resizes cells may run.
- Inputs of a used spare leave the tie nets and join the fix's nets, and
  its output is connected. Each net whose pins change has its wires
  destroyed and is routed again incrementally, as in the spare insertion.
  A tie cell with no load left may stay.
- A spare flop that must run on another clock moves its CLK to the nearest
  leaf of that clock, which changes the load of both leaves (two SDFHx1
  clock pins, about 1.3 fF). A used spare flop is spliced into the nearest
  chain of its domain, from the QN of one flop to the SI of the next, or
  the coverage lost is listed.
- The change is signed off as a level of its own, whose ``[frozen]`` table
  starts from release 1.2's final database and keeps at least
  ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``
  (the same cells in the same places, fill included). Its equivalence is
  proved against the changed RTL.


13 Changes in release 1.3
=========================

13.1 What the host may do
-------------------------

Release 1.3 shows the end of a replay only once CHECK_COUNT and CYCLE hold
its final values (*Pandanus-RPI replay input injector*, section 14). A host
may read CHECK_COUNT, CYCLE_LO and CYCLE_HI in the first pclk cycle after
the STATUS read that shows DONE, or BUSY low after an aborted replay, or
after the DONE interrupt, and needs no wait. STATUS.DONE and STATUS.BUSY
never read 1 together, and BUSY falls in the cycle in which DONE rises. The
end is shown up to eight pclk cycles (80 ns) later than in release 1.2.

Releases 1.1 and 1.2 still need the wait of 20 pclk cycles after DONE,
BUSY falling or the interrupt before the final counts are read. Software
that keeps that wait runs unchanged on release 1.3, so one driver serves
all three. Software must not rely on the count wait to detect release 1.3:
the ID register is the same.

The following behaviour is new and visible to software:

- An ARM written while BUSY is 1 in the count wait is refused and sets
  ERROR.ARM_REFUSED, as for any ARM while BUSY.
- After rst_pclk_n alone the DONE of the last replay returns with the first
  copy, a few pclk cycles after CORE_IN_RESET falls, and sets
  INT_STATUS.DONE again. A host that enables the DONE interrupt after its
  own reset is told of the last replay's end once more.
- In the DIVERGENCE handler CHECK_COUNT gives running counts, which may lag
  by up to 20 pclk cycles, so DIVERGED can still read 0 there. DIV_* hold
  the first divergence, and the counts are final when BUSY falls. This is
  the same in every release.

No port, pin, clock, reset, budget or mode changes, and no register is
added.

13.2 Views
----------

The layout of release 1.3 is release 1.2's with 18 spare cells rewired in
metal. Its views differ from release 1.2's as listed below.

=============================  =================================================
View                           Change against release 1.2
=============================  =================================================
``final.gds``, ``final.v``,    18 spare cells take part in the logic; 49 signal
``final.spef``                 nets routed again, 18 of them new; no cell
                               added, removed, moved or resized; M1, vias V0
                               and the power grid unchanged
``pandanus_rpi.lef``           same outline, pins and supply pins; the routing
                               obstructions follow the new wires
``pandanus_rpi_SS.lib``,       same pins and arcs; the clock-to-output arcs of
``pandanus_rpi_FF.lib``        ``apb_prdata[21]`` and ``apb_prdata[22]``, whose
                               wires run past the change, move by up to 3.3 ps
                               at SS and 1.5 ps at FF, and every other arc by
                               less than 2 ps
SDC of both modes              same clocks, budgets and exceptions; the budgets,
                               written as delays from the clock ports, follow the
                               mean clock arrival by up to 0.5 ps
=============================  =================================================

13.3 The change in metal
------------------------

The registers and gates of the count wait are spares of release 1.2,
chosen by ``flow/eco2_map.py``, which asks the spare finder for the unused
spares of each kind nearest the centre of the rewired cells, at (100.4,
28.9) um. The table below is the mapping of run 014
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

The change reads existing nets of ``u_apb_registers``: the QN of
cycle_request, cycle_seen and the second stage of the done synchronizer,
the XNOR that gives the inverse of cycle_event, the two copies of the
inverted busy view (busy_sync or arm_in_flight) and the handshake reset. It
moves these loads onto new nets:

- the five loads of the busy view (STATUS.BUSY, the ARM refusal and accept,
  the core reset error and busy_before) to the busy view with the count
  wait (net ``eco2_busy_view_n``);
- input B1 of the read data gate of STATUS.DONE to the new DONE
  (``eco2_done_view_n``);
- inputs A2 and A3 of the set term of INT_STATUS.DONE, which took the DONE
  event, to the rise of STATUS.DONE (``eco2_done_rise``).

Each spare flop keeps the pclk leaf that it hangs on, so the clock tree is
unchanged. Each is spliced into scan chain 4, the chain of the APB
registers, from the QN of the flop before to the SI of the flop named
above, and takes that flop's scan enable. Chain 4 grows from 384 to 388
flops, and ``build/eco2/layout/scan_chains.txt`` is the new chain list.
Every SDFHx1 inverts, so a chain keeps the polarity of its scan output only
if it gains an even number of flops, and the mapping refuses a change that
adds an odd number to any chain.

13.4 Spare map after the change
-------------------------------

The used spares are in 7 clusters near the APB logic. The spare finder
sees exactly the 18 mapped spares as used and every other spare on its own
tie nets. Every standard cell still lies within 20.73 um of a cluster, as
the cluster reach counts clusters and not spares. The reach of the unused
spare flops of each clock, from each flop of that clock to the nearest
unused spare flop on its tree, is listed below (``make eco2-spares``).

==========  =====  ===================  ==========  ===============  ==================
Clock       Flops  Unused spare flops   Worst       99th percentile  Release 1.2 worst
==========  =====  ===================  ==========  ===============  ==================
clk_core    10935  157                  20.20 um    17.98 um         20.20 um
clk_emu     512    16                   18.85 um    17.71 um         18.85 um
pclk        384    1                    121.18 um   120.47 um        43.85 um
==========  =====  ===================  ==========  ===============  ==================

One pclk spare flop is left, spare_c08r01_flop_1 at (171.5, 30.8) um. The
next fix that needs a pclk register will move the clock pin of a spare
flop of another clock to a pclk leaf, by the rules of section 12.3. The
nearest to the APB logic are spare_c04r01_flop_0 (clk_core) and
spare_c04r01_flop_1 (clk_emu), about 7 um from this change.


14 The 1,200 MHz grade
======================

The 1,200 MHz grade, release 2.0, is a layout of release 1.3's function
with clk_core at 0.8333 ns, for a chip that pairs the injectors with
9,600 MT/s log memory. Either grade fits the same slot, as listed below.

============================  ===========================================================
Item                          1,200 MHz grade against release 1.3
============================  ===========================================================
Outline, pins, pin order      the same, placed from release 1.3's layout; one abstract
                              outline serves both grades
Ports, registers, modes       the same; latencies as in *Pandanus-RPI ports and
                              registers*, section 3
clk_core                      0.8333 ns, insertion at most 350 ps; the top's tree is
                              balanced against the grade's clock table
Port budgets                  the same delays in ps: 375 ps on AXI, 1.0 ns on the
                              emulator ports, 4.0 ns on APB
Crossing and reset bounds     833.3 ps where release 1.3 has 937.5 ps
Power and IR drop             the grade's own reports; more than release 1.3 by the
                              clk_core frequency
Timing views                  the grade's own Liberty, SPEF and SDC; the views of
                              release 1.3 do not time the grade
============================  ===========================================================

The top selects the grade by its views and constraints alone. The SDC of
the grade is written from the block's constraint files with CLK_CORE_PERIOD
set to 833.3, and a top that sources the block's constraints must set the
same variable.

The base layers of the two grades differ: the grade has its own cells,
clock tree and spare clusters (91 clusters with 182 spare flops, of which
11 are on pclk leaves, against release 1.3's 89 clusters). A metal-only
change is therefore made once for each grade, on that grade's own final
layout, with the spare finder run on it; spare names do not carry over
from one grade to the other. The figures below come from the flow's clock
report of each grade's final layout, at SS (run 018).

============================  ===================  ===================
Figure                        1,200 MHz grade      Release 1.3
============================  ===================  ===================
clk_core insertion            286.5 ps             305.1 ps
clk_core register arrivals    198.2 to 264.3 ps    213.9 to 282.1 ps
clk_emu insertion             239.2 ps             249.7 ps
pclk insertion                148.4 ps             148.8 ps
scan_clk insertion            396.3 ps             534.5 ps
Hold at FF, flow report       +8.2 ps              +5.7 ps
============================  ===================  ===================

The top balances its clock tree to the grade's own clock table, and judges
the grade's hold again in flat timing at the top, as for release 1.0
(section 8).


15 Changes in the repair releases
=================================

Releases 1.4 and 1.5 are the repair of release 1.3, and releases 2.1 and
2.2 that of release 2.0, each laid out afresh in the same outline, pins and
pin order, so one abstract outline still serves every level. Releases 1.5
and 2.2 differ from 1.4 and 2.1 only in keeping the events acknowledged in
the pclk edges before a pclk reset takes effect. What the top sees
differently from releases 1.3 and 2.0 is listed below.

============================  ===========================================================
Item                          Releases 1.5 and 2.2 against 1.3 and 2.0
============================  ===========================================================
APB                           apb_pready is low for one more pclk cycle after
                              rst_pclk_n, and an access held through the reset
                              completes then with valid read data or a refusal
AXI read port                 on a log with few DELTA and HOST records, axi_rready
                              can stay low with bursts outstanding while a CHECKSUM
                              record waits for its row
Interrupt and ERROR           an error or divergence raised around rst_pclk_n is set
                              after the reset, also one set in pclk on the edges
                              before the reset took effect; a reset of one domain
                              alone sets no bit of an earlier replay
Constraints                   one SDC file for each mode and corner (section 10)
Timing views, power, clocks   each release's own; the base layers, clock tree and
                              spare clusters differ from those of every other release
============================  ===========================================================

The figures below come from the flow's clock report of each final layout,
at SS (run 020).

============================  ===================  ===================
Figure                        Release 1.5          Release 2.2
============================  ===================  ===================
clk_core insertion            322.4 ps             298.3 ps
clk_core register arrivals    235.1 to 299.2 ps    212.3 to 277.5 ps
clk_emu insertion             255.1 ps             241.3 ps
pclk insertion                131.5 ps             159.6 ps
scan_clk insertion            393.7 ps             388.9 ps
============================  ===================  ===================

A metal-only change is made on each release's own final layout with the
spare finder run on it (release 1.5 has 92 clusters and release 2.2 90).

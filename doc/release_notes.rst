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
the tagged commit and the views that ``make views`` builds from it, which
are listed in *Pandanus-RPI integration notes*, section 10. The design is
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

Release 1.0 is commit 373779d, tagged v1.0. Run 011 rebuilt it from a
clean checkout with ``make signoff`` and the sign-off command's release
bars (``SIGNOFF_FLAGS="--release -j 8"``), and passed every step. The
sign-off run ended in SIGNOFF PASS, with 29 checks passed and 5 not
applicable (rebuilt, frozen, antenna, levels and faults, for want of
anything to judge), in both modes at SS, TT and FF. Its record check
compared the main figures with those of run 010 and found them equal, and
the netlist, final DEF and timing views are equal byte for byte to run
010's. ``signoff/pending`` is empty. The record of the run is
*Pandanus-RPI runs*, run 011.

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
  equivalent.
- **Core reset with a stalled emulator.** The bench of the release stalls
  the emulator on either beat across a core reset. Other stall patterns
  across a core reset, such as random ready, are not run in the release
  (see section 1.4).
- **Hold at the top.** The block's worst hold slack is +10.1 ps in function
  mode and +5.6 ps in shift mode at FF. The timing views do not show hold
  inside the block, and flat timing at the top changes the clock arrival and
  pin loads, so internal hold is to be judged again there.

1.4 Changes after the tag
-------------------------

The commits after v1.0 on the main line change no RTL, constraint, flow
script or layout.

- The bench run reset_alone gained six parts that reset the core under
  random emulator ready and under stalls of 50 to 300 cycles, at three
  points of a replay each. They pass on the RTL, fail on a planted fault
  that drops a stalled beat in the reset, and leave the mutant survivors
  unchanged. They have not been through a whole sign-off run.
- The integration notes, section 8, say that the timing views were written
  without the input driving cell, and give the block's hold margin at FF
  to be judged again in flat timing at the top.
- The power reports and the offset table name the layout of the release
  commit, whose run wrote them again with the same figures.

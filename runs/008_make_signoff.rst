.. =============================================================================
.. 008_make_signoff.rst : make signoff from a clean clone
.. =============================================================================

=====================================
Run 008: make signoff
=====================================

``make signoff`` was run once, end to end, in a fresh clone of commit
81338f0 with an empty build folder and ``SIGNOFF_FLAGS=--record``. It
synthesized the RTL, built the layout to GDS and the hand-off views, ran
the whole sign-off command and the idle power run, and then the project's
own checks. It ran from 09:07 to 12:51, with the whole sign-off run from
09:25 to 12:46. Every step passed.

::

  pass  synthesis
  pass  layout to GDS
  pass  hand-off views
  pass  sign-off
  pass  idle power
  pass  floorplan and scan
  pass  scan shift
  pass  scan shift fault
  pass  reset X on RTL
  pass  reset X on netlist
  pass  reset X fault
  pass  layout targets
  pass  layout targets fault

The netlist and the final DEF are equal byte for byte to those of the
build in runs 006 and 007. The sign-off run gave the same verdict, SIGNOFF
PASS with 28 checks passed and frozen, antenna, rebuilt, levels, faults and
record not applicable, and the 15 figures that it recorded equal those of
``runs/signoff.csv``. Lines from the own checks are shown below.

::

  PASS scan shift: 16 chains, 11733 flops, 1033 shifts, longest chain 777
  scan shift: chain 3 of 777 flops: 130 of 256 bits wrong, first at shift 783 (1 for 0)
  PASS scan shift fault: the check fails on the damaged netlist
  PASS reset x: 11734 samples known after 5 resets of 60 ns
  PASS reset x fault: the check fails on the damaged design
  idle over full-load standard-cell power         5.0 %     <= 15 %  pass
  TARGETS CHECK PASS

The layout targets are those of run 006 (``runs/006_clock_offsets.txt``
and ``runs/006_power.txt``). The skew of scan_clk across the three domains
is not among them and stays open in ``signoff/pending``. The bench changes
of commits 69be3a5 and a65679e came after this clone, and their function
checks are given in the record of run 007.

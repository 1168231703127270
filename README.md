# Pandanus-RPI

Pandanus-RPI is the deterministic replay input injector of an emulator
host-interface chip, hardened once and placed four times, one per emulator
board connector. It reads a cycle-indexed log over a 512-bit AXI4 read port,
seeks to the checkpoint at or before a restored snapshot, rebuilds every
512-bit primary-input vector from its delta record and releases it, with its
host transaction and interrupt-line states, on its exact design cycle. The
outputs that the emulator returns are checked with CRC-32C over windows of
1,024 cycles. The block is laid out flat in ASAP7 at a 1.0667 GHz core clock
(clk_core), with clk_emu (500 MHz), pclk (100 MHz) and scan_clk (100 MHz) as
asynchronous clocks, 19 SRAM macros and about 57,000 placed cells.

![Placed cells by unit, macros and pin edges](doc/images/layout.png)

**Status: release 1.0 is signed off.** Commit 373779d, tagged v1.0, was
rebuilt from a clean checkout by `make signoff` with the sign-off command's
release bars (run 011, [runs/011_release.rst](runs/011_release.rst)). The
sign-off run ended in SIGNOFF PASS (29 checks passed, 5 not applicable) in
both modes at SS, TT and FF, its record check found every main figure equal
to run 010's, and every project check passed. `signoff/pending` is empty.
Since the tag, main adds a bench section (core reset under random and
bursty emulator ready) and a paragraph of the integration notes; neither
changes the RTL, constraints or layout, and the bench section has not been
through a whole sign-off run ([doc/release_notes.rst](doc/release_notes.rst)).

## Targets and results

The table below gives each target of the specification against the figures
of run 011, the release run, built from a clean checkout of commit 373779d
(tag v1.0; records in [runs/index.rst](runs/index.rst)). They equal those of
run 010. The design is flat, so its timing is flat
timing. Figures that rest on the macros' typical-only timing views or on the
estimated macro power are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at 0.9375 ns | +33.9 ps (func); +4.64 ns (shift) | sign-off slack |
| Hold at SS, TT and FF | slack >= 0 | +5.6 ps (shift, FF); +10.1 ps in function mode worst, both modes | sign-off slack |
| Uncertainty, derates, port budgets, drivers, loads | as the limits file | passed (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3) | sign-off sdc, constrained, exceptions |
| Port registers against the mean clock arrival | 5% of the period | 8.7 ps worst for clk_core (limit 46.9 ps); scan_clk 15.0 ps (limit 500 ps) | sign-off clocks |
| clk_core insertion delay, root gates included | <= 350 ps | 299.2 ps (SS) | `checks/targets_check.py` |
| Skew per domain | <= 80 ps | clk_core 62.9 / 45.6 ps, clk_emu 56.4 / 38.5 ps, pclk 5.2 / 6.1 ps, scan_clk across the three domains 64.0 / 45.6 ps (SS / FF) | `checks/targets_check.py` |
| Scheduled macro clock offsets, intended against achieved | within 15 ps | worst 3.7 ps (SS), 4.8 ps (FF), 27 pins | [doc/clock_offsets.rst](doc/clock_offsets.rst) |
| Hold buffers | < 10% of cell area | 4.5% | flow report, `checks/targets_check.py` |
| Idle standard-cell power against full load | <= 15% | 1.43 mW against 27.96 mW, 5.1% | [runs/power_idle.txt](runs/power_idle.txt), [runs/power_full.txt](runs/power_full.txt) |
| SLVT cells | <= 28% | 3.2% | flow report |
| Outline | 2:1 at 53% starting utilization, die <= 47,702 um2 | core 302.4 x 151.2 um, die 47,701.1 um2; 53.5% at the floorplan, 55.7% routed | `checks/floorplan_check.py`, sign-off goals |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | sign-off routing |
| Static IR drop per rail | <= 2.5% | 1.40% (9.8 mV) at 180 bump points (estimate) | sign-off ir |
| DRC and LVS | no error beyond a stock block's | 0 violations in 100 of 496 windows; LVS passed | sign-off drc, lvs |
| Sustained replay | >= 250 M design cycles/s | 250.000 (two DELTA and one HOST record per cycle, 256 ns latency) | bench run workload |
| Placed instances | about 48,000 (ceiling 96,000) | 56,800 with hold buffers; 43,895 synthesized | sign-off placement, size |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.6% and 99.2%; 26 of 30 and 18 of 20 | sign-off coverage, mutants |

## Open items and known weaknesses

Nothing is open in `signoff/pending`. The items below rest on estimates or
are known weaknesses.

- **Macro models.** The SRAM timing views are typical only (derated 10%),
  and macro power is the estimate of the limits file, so paths through the
  macros, power and IR drop are estimates.
- **DRC sampling.** The deck judges 100 of the die's 496 windows a run.
- **Global-route overflow.** About 80 to 110 gcell edges exceed the derated
  capacity at global route, on M6 over vector bank 5 and on M2 and M4 at two
  channel mouths. All have free tracks and detailed routing ends with none
  (run 009, section 4). A floorplan fix was not tried.
- **Hold buffers.** Their share rose from 4.2% to 4.5% of the cell area with
  the expander change, within clk_core, where the router's hold repair at
  global route inserts past its margin (run 009, section 3.4).
- **RTL proof.** In the sign-off rtl check, 47 of 38,321 compare points (the
  divergence checker's CRC state) rest on 20,000 random cycles rather than a
  proof.
- **Surviving mutants.** The bars are met, and each survivor was read.
  Mutants 13 and 90 write or fetch once more in the first cycle of a
  crossing reset, into slots that are cleared and rewritten before any
  read, and 21 and 112 read or rewrite a RAM word that nothing uses. A sweep
  of 160 reset phases in the simulator showed no difference for 13 and 90.
  Mutants 22 and 28 only keep a root clock gate open while idle, which no
  port shows and the bench may not probe inside the design. None of these
  is proved equivalent.
- **Hold at the top.** The block leaves +10.1 ps (function) and +5.6 ps
  (shift) of hold at FF. Its timing views do not show hold inside it, so
  flat timing at the top is to judge it again (integration notes,
  section 8).
- **Core reset with a stalled emulator.** In release 1.0 the bench run
  reset_alone stalls the emulator on either beat across a core reset, and
  no other stall pattern. Since the tag, six more parts of that run reset
  the core under random ready and under stalls of 50 to 300 cycles, with 0
  or 1 beat owed at the reset; they pass on the RTL and fail on a planted
  fault that drops a stalled beat in the reset. They have run in the bench,
  coverage and mutant checks of `make ci` (the mutant survivors are
  unchanged), not in a whole sign-off run, and a reset with two beats owed
  under these patterns did not occur.

## Build and test

The test command, which CI runs from `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/pandanus_rpi.toml
--only lock,design,bench,coverage,mutants`, synthesis and the layout flow
through placement, the floorplan and scan check, the equivalence of the
placed netlist with the RTL, and `signoff run --early` on the placed design.
It takes about 15 minutes. Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesis of `rtl/` into `build/synth/` |
| `make place`, `make cts`, `make route`, `make gds`, `make eco` | the layout stages into `build/layout/` (`make eco` builds all of them) |
| `make views` | the hand-off views in `build/layout/views/`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, the stand-alone SDC of each mode and the read-back record; `make check-views-sdc` checks the SDCs |
| `make offset-table`, `make power-reports` | the scheduled-offset table in `doc/` and the idle and full-load power reports in `runs/`, from the final layout |
| `make signoff` | the whole flow from a clean checkout, the sign-off command and the project's own checks, in about 3 to 3.5 hours, most of it the sign-off command's constraint audit; `SIGNOFF_FLAGS=--record` writes the record, `SIGNOFF_FLAGS=--release` applies the release bars (run 011 passed every step) |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make check-scan`, `make check-reset-x`, `make check-targets`, `make check-floorplan` | the project's own checks on the final layout, each with a fault twin that must fail |

`build/` is a scratch folder, and every result is rebuilt from committed
files.

## Tools

The project needs the sign-off command `signoff`, which judges every
sign-off check, and the synthesis, layout, simulation and equivalence tools
named with their versions in [tools/README.rst](tools/README.rst). OpenROAD
(stage pictures), KLayout (GDS merge, and with NumPy the README picture),
Yosys, Verilator and Python 3 with pytest are used as installed. The ASAP7 kit and OpenROAD-flow-scripts are read from
`$FLOW_HOME` (default `/opt/orfs/flow`).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, ports and registers, integration notes, design review, protocol models, scheduled-offset table, release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the project's own macro models |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | bench cases written by the case generator |
| `constraints/` | SDC for the function and shift modes, and the layout's own |
| `flow/` | floorplan, grid, scan, clock tree, routing and ECO scripts |
| `tools/` | everything that names a particular tool |
| `checks/` | the project's own checks, CI and sign-off targets |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table and records of the layout and sign-off runs |

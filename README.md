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
asynchronous clocks, 19 SRAM macros and about 56,000 placed cells.

![Placed cells by unit, macros and pin edges](doc/images/layout.png)

**Status: signed off, with one own target open.** One whole run of the
sign-off command on the layout built from a clean checkout ended in
SIGNOFF PASS (run 007: 28 checks passed, 6 not applicable, in both modes at
SS, TT and FF), and `make signoff` rebuilt the same layout from a fresh
clone and passed every step (run 008). The project's own checks pass on the same layout, except
the skew of scan_clk across the three domains in shift mode, which is open
in `signoff/pending` (see below). The RTL is frozen at commit bb07075.

## Targets and results

The table below gives each target of the specification against the last
measured figure. The layout figures come from the build of a clean checkout
of commit 5341f96 (flow report `build/layout/final.rpt` and the sign-off
runs named in [runs/index.rst](runs/index.rst)). Later commits left the
RTL, constraints and layout scripts unchanged, and the rebuild of `make
signoff` (run 008) gave the same netlist and DEF byte for byte. The bench
figures come from the sign-off bench, coverage and mutant runs of the
current bench. The design is flat, so its timing is flat timing. Figures
that rest on the macros' typical-only timing views or on the estimated
macro power are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at 0.9375 ns | +43.0 ps (func); +4.64 ns (shift) | sign-off slack, runs 006 and 007 |
| Hold at SS and FF | slack >= 0 | +9.3 ps worst, both modes at FF | sign-off slack, runs 006 and 007 |
| Uncertainty, derates, port budgets, drivers, loads | as the limits file | passed (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3) | sign-off, run 007 |
| Port registers against the mean clock arrival | 5% of the period | 7.7 ps worst (clk_core, limit 46.9 ps) | sign-off clocks, run 007 |
| clk_core insertion delay, root gates included | <= 350 ps | 306.5 ps (SS) | `checks/targets_check.py`, run 006 |
| Skew per domain | <= 80 ps | clk_core 60.5 / 41.9 ps, clk_emu 54.0 / 39.2 ps (SS / FF); scan_clk across domains 157.9 / 108.2 ps, open | `checks/targets_check.py`, `runs/006_clock_offsets.txt` |
| Scheduled macro clock offsets, intended against achieved | within 15 ps | worst 6.0 ps (SS), 5.8 ps (FF), 27 pins | `runs/006_clock_offsets.txt` |
| Hold buffers | < 10% of cell area | 4.2% | `build/layout/final.rpt`, run 006 |
| Idle standard-cell power against full load | <= 15% | 1.37 mW against 27.25 mW, 5.0% | `runs/006_power.txt` |
| SLVT cells | <= 28% | 3.5% | `build/layout/final.rpt`, run 006 |
| Outline | 2:1 at 53% starting utilization | core 302.4 x 151.2 um (2.00:1); 55.5% routed | `checks/floorplan_check.py`, sign-off placement |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | sign-off routing, runs 006 and 007 |
| Static IR drop per rail | <= 2.5% | 1.50% (10.5 mV) at 180 bump points (estimate) | sign-off ir, runs 006 and 007 |
| DRC and LVS | no error beyond a stock block's | 0 violations in three draws of 100 of 496 windows; LVS passed | sign-off drc, lvs, run 007 |
| Sustained replay | >= 250 M design cycles/s | 250.000 (two DELTA and one HOST record per cycle, 256 ns latency) | bench run workload |
| Placed instances | about 48,000 (ceiling 96,000) | 55,582 with hold buffers; 44,002 synthesized | sign-off placement, size, runs 006 and 007 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.6% and 99.2%; 26 of 30 and 18 of 20 | sign-off coverage, mutants, at commit a65679e and in CI |

## Open items and known weaknesses

The items below are open or rest on estimates. Each sign-off miss would
stand in `signoff/pending` with its figure. Only the project's own row
scan_clk_skew is there now.

- **scan_clk skew across domains.** In shift mode scan_clk drives the
  clk_core, clk_emu and pclk trees through their clock muxes. The trees are
  balanced per functional clock, so the pclk registers see scan_clk about
  150 ps before the clk_core registers (157.9 ps at SS, 108.2 ps at FF,
  against the 80 ps skew target). Every chain stays within one domain and
  shift hold is met at every corner, but the cross-domain paths carry hold
  delay cells for it. Balancing would need a delay on the scan_clk leg of
  the pclk and clk_emu muxes, which was not tried.
- **Macro models.** The SRAM timing views are typical only (derated 10%),
  and macro power is the estimate of the limits file, so paths through the
  macros, power and IR drop are estimates.
- **DRC sampling.** The deck judges 100 of the die's 496 windows a run.
  Three draws were run (run 007), so at most 300 windows were judged.
- **X reads in the expander.** The delta expander's 7-entry queue arrays
  are indexed with 3 bits, so the RTL has unreachable reads of an eighth
  entry. The equivalence check treats their X as don't-care.
- **RTL proof.** In the sign-off rtl check, 45 of 38,321 compare points
  (the divergence checker's CRC state) rest on 20,000 random cycles rather
  than a proof.
- **Surviving mutants.** The bars are met (26 of 30, 18 of 20), and each
  survivor was read. Mutants 13 and 90 write or fetch once more in the
  first cycle of a crossing reset, into slots that are cleared and
  rewritten before any read, and 21 and 112 read or rewrite a RAM word that
  nothing uses. A sweep of 160 reset phases in the simulator showed no
  difference for 13 and 90. Mutants 22 and 28 only keep a root clock gate
  open while idle, which no port shows and the bench may not probe inside
  the design. The idle power check would show it, but it is not part of the
  mutant runs. None of these is proved equivalent.
- **Core reset with a stalled emulator.** The port rule was reconciled with
  the rule that no vector goes out in part (specification section 6), and
  the bench run reset_alone stalls the emulator on either beat. Other
  stall patterns across a core reset, such as random ready, are not run.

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
| `make views` | the hand-off views in `build/layout/views/`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and both SDCs |
| `make signoff` | the whole flow from a clean checkout, the sign-off command and the project's own checks, in about 4 hours, most of it the sign-off command's constraint audit; `SIGNOFF_FLAGS=--record` writes the record (run 008 passed every step) |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make check-scan`, `make check-reset-x`, `make check-targets` | the project's own checks on the final layout, each with a `-fault` twin that must fail |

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
| `doc/` | specification, ports and registers, integration notes, design review, protocol models |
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

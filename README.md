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

**Status: releases 1.0 to 1.3 are signed off (SIGNOFF PASS) in run 015,
the spare level's sign-off run alone after the other three.** Release
1.3 is release 1.2 with a second
engineering change, ECO 2, made in metal alone from release 1.2's spare
cells: STATUS shows the end of a replay only once CHECK_COUNT and CYCLE
hold its final values, so the host no longer waits 20 pclk cycles
(specification, section 14). Release 1.2 is release 1.1 with 89 clusters
of spare cells in its base layers; release 1.1 is release 1.0 (commit
373779d) with ECO 1, which adds CHECK_COUNT. Run 015
([runs/015_eco2_signoff.rst](runs/015_eco2_signoff.rst)) ran `make
signoff` from a clean checkout of commit e3d0278, in 2 hours 35 minutes.
It rebuilt releases 1.0 to 1.2 byte for byte and made ECO 2 on release
1.2's final database, the same release 1.3 as run 014, which was ended
before its verdicts. Release 1.0 and release 1.1 passed with the release
bars (SIGNOFF PASS), and the ECO 2 level passed and wrote its first record
(SIGNOFF PASS). The kernel ended the spare level's run for want of memory
(four sign-off runs at once did not fit in the machine's 47 GB), so that
run was started again alone in the same build and passed with the release
bars (SIGNOFF PASS); no single `make signoff` has yet passed all four. Every other
project step of the four levels passed, each with its fault twin.
`signoff/pending` holds three rows, a fault of the sign-off command's early
run that CI uses (see below). Release notes:
[doc/release_notes.rst](doc/release_notes.rst).

![Used spares and rerouted nets of ECO 2 over release 1.2](doc/images/eco2_changes.png)

## Targets and results

The table below gives each target of the specification against release
1.3, from run 015, built from a clean checkout of commit e3d0278 (records in
[runs/index.rst](runs/index.rst); the figures of releases 1.0 to 1.2 from
the same run are in the run record). The design is flat, so its timing is
flat timing. Figures that rest on the macros' typical-only timing views or
on the estimated macro power are estimates.

| Target | Limit | Release 1.3 (release 1.2) | Source |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at 0.9375 ns | +33.8 ps (+33.2) function; +4.33 ns shift | sign-off slack |
| Hold at SS, TT and FF | slack >= 0 | +5.4 ps (+5.4) function and shift, FF | sign-off slack |
| Uncertainty, derates, port budgets, drivers, loads | as the limits file | passed: sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 | sign-off sdc, constrained, exceptions |
| Port registers against the mean clock arrival | 5% of the period | 8.3 ps (8.3), worst for clk_core at SS (limit 46.9 ps); clock slew 46.8 ps (limit 60 ps) | sign-off clocks |
| clk_core insertion delay, root gates included | <= 350 ps | 305.1 ps (304.9), flow report at SS | `checks/targets_check.py` |
| Skew per domain, SS / FF | <= 80 ps | clk_core 68.3 / 50.3 ps (68.1 / 50.2), clk_emu 57.1 / 39.0 ps, pclk 8.2 / 5.3 ps, scan_clk over the three trees 68.3 / 50.3 ps, flow clock report | `checks/targets_check.py` |
| Scheduled macro clock offsets, intended against achieved | within 15 ps | worst 3.9 ps (SS), 4.4 ps (FF), 27 pins | [doc/clock_offsets_eco2.rst](doc/clock_offsets_eco2.rst) |
| Hold buffers | < 10% of cell area | 4.4% (4.4%) | flow report, `checks/targets_check.py` |
| Idle standard-cell power against full load | <= 15% | 1.52 mW against 27.82 mW, 5.5% (5.4%) | [runs/eco2_power_idle.txt](runs/eco2_power_idle.txt), [runs/eco2_power_full.txt](runs/eco2_power_full.txt) |
| SLVT cells | <= 28% | 3.1% (3.1%) | flow report |
| Outline | 2:1 at 53% starting utilization, die <= 47,702 um2 | core 302.4 x 151.2 um, die 47,701.1 um2, as release 1.0; 56.3% routed (56.3%) | `checks/floorplan_check.py`, sign-off goals |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | sign-off routing |
| Static IR drop per rail | <= 2.5% | 1.38% (1.39%) at 180 bump points (estimate) | sign-off ir |
| DRC and LVS | no error beyond a stock block's | passed (drc 3 of 3, 100 of 496 windows); LVS passed | sign-off drc, lvs |
| Sustained replay | >= 250 M design cycles/s | 250 (bench 18 of 18) | bench run workload |
| Placed instances | about 48,000 (ceiling 96,000) | 58,669 (58,669), 18 spare cells now in use; 43,255 synthesized for release 1.0 | sign-off placement, size |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.64% and 99.26%, 26 of 30 and 18 of 20 | sign-off coverage, mutants |
| Spare reach | every standard cell within 25 um of a cluster | 20.73 um worst (20.73), 89 clusters; unused spare flops per clock, worst: clk_core 20.20 um, clk_emu 18.85 um, pclk 121.18 um (43.85) | `checks/spare_finder.py` |
| ECO 2: frozen release 1.2 layout | base layers, ports, pins, pin order, outline, placement, clock tree | unchanged, 7 of 7 | sign-off frozen |
| ECO 2: own goals | added, removed, moved and resized 0, nets <= 130 | 0 added, 0 removed, 0 moved, 0 resized, 49 nets rerouted; goals 7 of 7 | sign-off goals |
| ECO 2: counts at once after DONE | bench reads in the first pclk cycle | count_read and count_reset pass on release 1.3 and fail on release 1.2's RTL | bench, run 014 record |

Each level's views are built from its own final database: `make views`
from release 1.0's (`build/layout/`), `make eco1-views` from ECO 1's
(`build/eco1/layout/`), `make spares-views` from release 1.2's
(`build/spares/layout/`) and `make eco2-views` from release 1.3's
(`build/eco2/layout/`). The first picture above is release 1.0's and the
second shows ECO 2's used spares and rerouted nets; ECO 1's new and removed
cells are in [doc/images/eco1_changes.png](doc/images/eco1_changes.png), and
the spare clusters in [doc/images/spares_clusters.png](doc/images/spares_clusters.png).

## Open items and known weaknesses

`signoff/pending` holds three rows, one for each of CI's early runs on the
synthesized netlist of a patched RTL (ECO 1, the spare level and ECO 2).
Each fails the four scan port exceptions as matching no path, although the
command's help says that it does not judge this before the chains are
stitched; the same exceptions match on the stitched layout in CI's release
run and in the whole sign-off runs. All three rows were tried again on
run 014's synthesized netlists and fail the same way (run 015, section 4). The items below rest on estimates or are
known weaknesses.

- **Macro models.** The SRAM timing views are typical only (derated 10%),
  and macro power is the estimate of the limits file, so paths through the
  macros, power and IR drop are estimates.
- **DRC sampling.** The deck judges 100 of the die's 496 windows a run.
- **Global-route overflow.** About 80 to 110 gcell edges of release 1.0
  exceed the derated capacity at global route, on M6 over vector bank 5 and
  on M2 and M4 at two channel mouths. All have free tracks and detailed
  routing ends with none (run 009, section 4). A floorplan fix was not tried.
- **Hold buffers.** They take 4.4% of the cell area, grown within clk_core,
  where the router's hold repair at global route inserts past its margin
  (run 009, section 3.4).
- **RTL proof.** In the sign-off rtl check, 47 compare points (the
  divergence checker's CRC state) rest on 20,000 random cycles rather than a
  proof.
- **Surviving mutants.** Mutants 13, 21, 22, 28 and 90 survive the benches,
  and each was read: 13 and 90 write or fetch once more in the first cycle
  of a crossing reset, into slots that are cleared and rewritten before any
  read, 21 reads a RAM word that nothing uses, and 22 and 28 only keep a
  root clock gate open while idle, which no port shows. None is proved
  equivalent. Mutant 94 (release control) survives the benches of releases
  1.1 to 1.3 and is argued not to show at the ports (release notes,
  section 2.3). Mutant 112 of release 1.0 is now proved equivalent at the
  replay core's ports (`make m112-proof`), with one step of the argument,
  that the ring's read data feeds only the injection beats, taken from the
  RTL.
- **Hold and slew margins.** Hold at FF is +5.4 ps in both modes in
  releases 1.2 and 1.3; the worst clock slew is 46.6 ps (limit 60 ps). The
  block's hold is to be judged again in flat timing at the top
  (integration notes, section 8).
- **ECO 2.** The equivalence tool ended without an answer on release 1.3
  (tools/README.rst, section 4.4); the sign-off command's equiv and rtl
  checks proved it. The bench does not catch two hand-made faults of the
  new logic (DONE before the first copy after a reset, and count_request
  set without a fresh request), since at the block's clock ratios the copy
  lands before a chained read can see them; the status model fails on both
  (`make eco2-model-fault`, `make eco2-model-fault-request`). An abort by
  DISARM or an error is not read at once after BUSY falls (design review
  E2-4). The ECO 2 level wrote its first record in run 015 and was signed
  off without the release bars.
- **make signoff at four levels.** In run 015 the kernel ended the spare
  level's sign-off run for want of memory nine minutes after it started,
  while four runs were in their first checks beside the ECO 2 layout (each
  run holds 6 to 8 GB in its own process). `make signoff` reported the
  step as failed, and the run was started again alone in the same build
  once the other three had ended. So no single `make signoff` has yet
  signed off all four levels on this machine; starting the last two runs
  once the layouts and views are built is not tried.
- **Spares after ECO 2.** Four of the five pclk spare flops are used, so
  the reach of unused pclk spare flops grew from 43.8 um to 121.2 um, and
  the next fix that needs a pclk register moves the clock pin of a spare
  flop of another clock (integration notes, section 13.4). The spare flops
  taken lie 25 to 50 um from the change, beyond the 25 um reach, which
  holds for clk_core paths and not for these pclk paths (specification,
  section 14.4). The 156 clk_core endpoints with less than 93.75 ps of
  setup slack need a spare nearer than the reach.
- **Window counts in releases 1.1 and 1.2.** The host of those releases
  still reads the final counts 20 pclk cycles after DONE. A fault that
  counts DIVERGED without the window tag compare is not caught by the
  bench, which would need more than 256 windows in a replay; the count
  proof covers the tag compare in its induction step, for the counters
  alone.

## Build and test

The test command, which CI runs from `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/pandanus_rpi.toml
--only lock,design,bench,coverage,mutants`, synthesis and the layout flow
through placement, the floorplan and scan check, the equivalence of the
placed netlist with the RTL, and `signoff run --early` on the placed design.
Beside these it runs, for ECO 1 and for ECO 2, the model tests of the
patched copy, `signoff run --only lock,design,bench,coverage,mutants` on it
and `--early` on its synthesized netlist, and the spare level's lock check
and `--early` run. The spare level's function checks are ECO 1's, since
both levels name the same patched RTL and bench (`eco/design.json`); no
level after release 1.0 is placed in CI. It takes 11 to 16 minutes (11
minutes 22 seconds on commit f18c841, in a clean clone with an empty HOME,
beside one sign-off run; 15 minutes 55 seconds on commit 8be8ab4).
Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesis of `rtl/` into `build/synth/` |
| `make place`, `make cts`, `make route`, `make gds`, `make eco` | the layout stages into `build/layout/` (`make eco` builds all of them) |
| `make views` | the hand-off views in `build/layout/views/`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, the stand-alone SDC of each mode and the read-back record; `make check-views-sdc` checks the SDCs |
| `make offset-table`, `make power-reports` | the scheduled-offset table in `doc/` and the idle and full-load power reports in `runs/`, from the final layout |
| `make eco1-sources`, `make eco1-synth`, `make eco1-edit`, `make eco1-layout` | ECO 1: the patched copy of the sources in `build/eco1/src`, its synthesis, the netlist edit, and the change on release 1.0's database into `build/eco1/layout/` |
| `make eco1-views`, `make eco1-proof`, `make eco1-equivalence` and the other `eco1-` checks | the views of release 1.1, the proof of the window counts, the ECO netlist against the patched RTL, and each project check on the ECO level |
| `make spares-layout`, `make spares-equivalence` | release 1.2: the spare clusters on release 1.1's database into `build/spares/layout/`, and its netlist against the patched RTL |
| `make spares-views`, `make spares-reach`, `make spares-flop-reach` and the other `spares-` checks | the views of release 1.2, the spare finder's cluster reach and per-clock spare flop reach with their faults, and each project check on the spare level |
| `make eco2-sources`, `make eco2-synth`, `make eco2-layout` | ECO 2: the patched copy in `build/eco2/src` (on top of ECO 1's), its synthesis, and the spare mapping and metal-only change on release 1.2's database into `build/eco2/layout/` |
| `make eco2-model`, `make eco2-spares`, `make eco2-views` and the other `eco2-` checks | the three protocol models on the patched copy with the status model's two faults, the spare finder on release 1.3 with its fault, the views of release 1.3, and each project check on the ECO 2 level |
| `make m112-proof`, `make m112-proof-fault` | the proof that release 1.0's mutant 112 changes no port, and its planted faults |
| `make spares-tables`, `make doc/images/eco2_changes.png` | the reach and tie tables of the spare plan in `runs/`, and the picture of ECO 2's change |
| `make signoff` | the four levels from a clean checkout: release 1.0, ECO 1, the spares and ECO 2, the four sign-off runs side by side at four jobs each and the project's own checks, in 2 hours 35 minutes (run 015), most of it the sign-off command's constraint audit; in run 015 the machine's 47 GB did not hold four runs at once, and the spare level's run was ended for want of memory and rerun alone (see the open items); run 014 ran at three jobs a run, which put each run's two audits one after the other, and had not ended after 4.5 hours; `SIGNOFF_FLAGS` applies to every run (`--record` writes the record, `--release` applies the release bars), `RELEASE_SIGNOFF_FLAGS`, `ECO1_SIGNOFF_FLAGS`, `SPARES_SIGNOFF_FLAGS` and `ECO2_SIGNOFF_FLAGS` to one |
| `make model` | the two Murphi protocol models of the release (outside CI; needs the Debian package rumur) |
| `make check-scan`, `make check-reset-x`, `make check-targets`, `make check-floorplan` | the project's own checks on the final layout, each with a fault twin that must fail |

`build/` is a scratch folder, and every result is rebuilt from committed
files. `make signoff` also writes the generated power reports and offset
tables in `runs/` and `doc/` again, with the name of the commit that it
built, so a checkout shows them changed after a run; that is expected of
generated files.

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
| `doc/` | specification, ports and registers, integration notes, design review, protocol models, scheduled-offset tables of the four releases, release notes |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | ECO 1: RTL, bench and model patches, its make include, design file and count proof; `eco/eco2/`: ECO 2's patches on top of ECO 1's, make include and design file; `eco/formal/`: the count proof and the proof of mutant 112 |
| `tb/` | self-checking testbench and the project's own macro models |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | bench cases written by the case generator |
| `constraints/` | SDC for the function and shift modes, and the layout's own |
| `flow/` | floorplan, grid, scan, clock tree, routing, ECO and spare-cell scripts, the scripts of the spare plan's tables, and ECO 2's spare mapping, metal-only change and picture |
| `tools/` | everything that names a particular tool |
| `checks/` | the project's own checks, the spare finder, CI and sign-off targets |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table and records of the layout and sign-off runs |

# Pandanus-RPI

Pandanus-RPI is the deterministic replay input injector of an emulator
host-interface chip, hardened once and placed four times, one per emulator
board connector. It reads a cycle-indexed log over a 512-bit AXI4 read port,
seeks to the checkpoint at or before a restored snapshot, rebuilds every
512-bit primary-input vector from its delta record and releases it, with its
host transaction and interrupt-line states, on its exact design cycle. The
outputs that the emulator returns are checked with CRC-32C over windows of
1,024 cycles. The block is laid out flat in ASAP7 with clk_emu (500 MHz),
pclk (100 MHz) and scan_clk (100 MHz) as asynchronous clocks beside the core
clock clk_core, 19 SRAM macros and about 58,700 placed cells, in two speed
grades of the same outline, pins and function:

- the 1,066.7 MHz grade (clk_core 0.9375 ns), releases 1.0 to 1.3, sign-off
  levels `pandanus_rpi`, `pandanus_rpi_eco1`, `pandanus_rpi_spares` and
  `pandanus_rpi_eco2`;
- the 1,200 MHz grade (clk_core 0.8333 ns), release 2.0, sign-off level
  `pandanus_rpi_1200`, for log memory of 9,600 MT/s: release 1.3's function
  laid out again in release 1.3's outline and pins (specification,
  section 15).

![Placed cells by unit, macros and pin edges of release 2.0](doc/images/grade_layout.png)

**Status: releases 1.0 to 1.3 (1,066.7 MHz) and release 2.0 (1,200 MHz)
are signed off (SIGNOFF PASS) in run 018, one `make signoff` of all five
levels from a clean checkout of commit 3ffd14e: releases 1.0 to 1.3 with
the release bars, release 2.0 writing its first record.** Run 018
([runs/018_grade_signoff.rst](runs/018_grade_signoff.rst)) took 4 hours 41 minutes (01:32 to 06:13),
with at most three sign-off runs at once and no process ended for want of
memory; it rebuilt releases 1.0 to 1.3 byte for byte. Four of its 112
project steps failed and were run again on the same build, where they
passed: ECO 2's protocol model and its two faults, because the model
checker was not installed on the machine, and the grade's floorplan and
scan check, whose fault twin moved no pin on the grade's FIXED pins (the
twin is fixed in commit 1af4831). The grade's equivalence step was added
after the run and proved the grade's placed netlist on a copy of its
build. So no single `make signoff` has yet passed every project step of
the five levels; see the open items. Release 2.0 is release 1.3's function
with a port register on the AXI R channel and two magnitude compares split
over two cycles (specification, section 15), laid out again for clk_core
at 0.8333 ns in release 1.3's outline and pins; release 1.3 is release 1.2
with ECO 2 made in metal alone, release 1.2 is release 1.1 with spare
cells, and release 1.1 is release 1.0 with ECO 1. Release notes:
[doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

The table below gives each target of the specification against release 1.3
(the 1,066.7 MHz grade) and release 2.0 (the 1,200 MHz grade), both from
run 018, `make signoff` from a clean checkout of commit 3ffd14e (records in
[runs/index.rst](runs/index.rst); releases 1.0 to 1.2 are in the run
record). Releases 1.0 to 1.3 rebuilt byte for byte, so their figures are
those of run 015. The grade's limits are the block's with clk_core at
0.8333 ns. The design is flat, so its timing is flat timing. Figures that
rest on the macros' typical-only timing views or on the estimated macro
power are estimates.

| Target | Limit | Release 1.3, 1,066.7 MHz | Release 2.0, 1,200 MHz | Source |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at the grade's period (0.9375 / 0.8333 ns) | +33.8 ps function; +4.33 ns shift | +48.1 ps function, TNS 0; +4.80 ns shift | sign-off slack |
| Hold at SS, TT and FF | slack >= 0 | +5.4 ps function and shift, FF | +8.1 ps function and shift, FF (+14.8 TT, +26.6 SS) | sign-off slack |
| Uncertainty, derates, port budgets, drivers, loads | as the limits file | passed: sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 | passed: sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 | sign-off sdc, constrained, exceptions |
| Port registers against the mean clock arrival | 5% of the period (46.9 / 41.7 ps) | 8.3 ps, clk_core at SS; clock slew 46.8 ps at TT (limit 60 ps) | 7.7 ps, clk_core at SS; clock slew 37.9 ps at TT (limit 60 ps) | sign-off clocks |
| clk_core insertion delay, root gates included | <= 350 ps | 305.1 ps, flow report at SS | 286.5 ps | `checks/targets_check.py` |
| Skew per domain, SS / FF | <= 80 ps | clk_core 68.3 / 50.3 ps, clk_emu 57.1 / 39.0 ps, pclk 8.2 / 5.3 ps, scan_clk over the three trees 68.3 / 50.3 ps | clk_core 66.2 / 48.2 ps, clk_emu 59.3 / 38.9 ps, pclk 8.8 / 4.1 ps, scan_clk over the three trees 69.0 / 50.8 ps | flow clock report, `checks/targets_check.py` |
| Scheduled macro clock offsets, intended against achieved | within 15 ps of 50 ps (SS) and 33 ps (FF) | worst 3.9 ps (SS), 4.4 ps (FF), 27 pins | worst 6.5 ps (SS), 4.2 ps (FF), 27 pins | [doc/clock_offsets_eco2.rst](doc/clock_offsets_eco2.rst), [doc/clock_offsets_1200.rst](doc/clock_offsets_1200.rst) |
| Hold buffers | < 10% of cell area | 4.4% | 3.3% | flow report, `checks/targets_check.py` |
| Idle standard-cell power against full load | <= 15% | 1.52 mW against 27.82 mW, 5.5% | 1.61 mW against 31.30 mW, 5.2% | [runs/eco2_power_idle.txt](runs/eco2_power_idle.txt), [runs/grade_power_idle.txt](runs/grade_power_idle.txt) and the full-load reports beside them |
| SLVT cells | <= 28% | 3.1% | 8.2% | flow report |
| Outline | 2:1 at 53% starting utilization, die <= 47,702 um2, floorplan check's bound 57% | core 302.4 x 151.2 um, die 47,701.1 um2; 56.3% routed | the same outline, ports, pins and pin order (frozen 4 of 4); 56.7% routed with spares | `checks/floorplan_check.py`, sign-off goals and frozen |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations | sign-off routing |
| Static IR drop per rail | <= 2.5% (block's share 1.5%) | 1.38% at 180 bump points (estimate) | 1.48% (VSS), 1.37% (VDD) (estimate) | sign-off ir |
| DRC and LVS | no error beyond a stock block's | passed (drc 3 of 3, 100 of 496 windows); LVS passed | passed (drc 3 of 3, 100 of 496 windows); LVS passed | sign-off drc, lvs |
| Sustained replay | >= 250 M design cycles/s | 250 (bench 18 of 18) | 250 (bench 18 of 18 at 1,200 MHz) | bench run workload |
| Placed instances | about 48,000 (ceiling 96,000) | 58,669, 18 spare cells in use; 43,210 synthesized | 58,907 with 1,274 spare cells; 46,034 synthesized | sign-off placement, size |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.64% and 99.26%, 26 of 30 and 18 of 20 | 99.64% and 99.28%, 26 of 30 and 19 of 20 | sign-off coverage, mutants |
| Equivalence | netlist against RTL | sign-off equiv and rtl; the equivalence tool gave no answer (open items) | sign-off equiv and rtl; the equivalence tool proves the placed netlist against the RTL (EQUIVALENT) | sign-off equiv, rtl; `make grade-equivalence` |
| Spare reach | every standard cell within 25 um of a cluster; every clock's unused spare flops within 25 um | 20.73 um, 89 clusters; unused spare flops per clock, worst: clk_core 20.20 um, clk_emu 18.85 um, pclk 121.18 um | 20.50 um, 91 clusters; clk_core 20.03 um, clk_emu 18.58 um, pclk 21.49 um (11 pclk spare flops) | `checks/spare_finder.py` |
| ECO 2: frozen release 1.2 layout | base layers, ports, pins, pin order, outline, placement, clock tree | unchanged, 7 of 7 | (not applicable) | sign-off frozen |
| ECO 2: own goals | added, removed, moved and resized 0, nets <= 130 | 0 added, 0 removed, 0 moved, 0 resized, 49 nets rerouted; goals 7 of 7 | (not applicable) | sign-off goals |

The grade's stage budgets at 0.8333 ns on both layouts are in
[runs/grade_budget.txt](runs/grade_budget.txt) (specification, section
15.2): the three stages that miss by 62.8 to 70.2 ps on release 1.3 keep
132.1 to 174.2 ps on the grade. The before-and-after table of release 1.3
against 2.0 is in the release notes, section 5.3.

Each level's views are built from its own final database: `make views`
from release 1.0's (`build/layout/`), `make eco1-views` from ECO 1's
(`build/eco1/layout/`), `make spares-views` from release 1.2's
(`build/spares/layout/`), `make eco2-views` from release 1.3's
(`build/eco2/layout/`) and `make grade-views` from release 2.0's
(`build/grade/spares/`). The first picture above is release 2.0's; release
1.0's is [doc/images/layout.png](doc/images/layout.png), the grade's spare
clusters are in [doc/images/grade_spares.png](doc/images/grade_spares.png),
ECO 2's used spares and rerouted nets in
[doc/images/eco2_changes.png](doc/images/eco2_changes.png), ECO 1's new and
removed cells in [doc/images/eco1_changes.png](doc/images/eco1_changes.png),
and release 1.2's spare clusters in
[doc/images/spares_clusters.png](doc/images/spares_clusters.png).

## Open items and known weaknesses

`signoff/pending` holds three rows, one for each of CI's early runs on the
synthesized netlist of a patched RTL (ECO 1, the spare level and ECO 2).
Each fails the four scan port exceptions as matching no path, although the
command's help says that it does not judge this before the chains are
stitched; the same exceptions match on the stitched layout in CI's release
run and in the whole sign-off runs. All three rows were tried again in CI
at commit 1af4831 and fail the same way. The grade's early run in CI is
made on its placed database, where the exceptions match, so it has no row.
The items below rest on estimates or are known weaknesses.

- **make signoff in one run.** Run 018 signed off all five levels in one
  `make signoff` within the machine's memory, but four of its 112 project
  steps failed: ECO 2's protocol model and its two faults, because the
  model checker Rumur was not installed on the replaced machine (installed
  after; the three passed on the same build), and the grade's floorplan and
  scan check, whose fault twin did not move the grade's FIXED pin (fixed in
  commit 1af4831; the check and its twin passed on the same build). The
  grade's equivalence step was added after the run started. A `make
  signoff` with every step passing has not been run since; it takes about
  4.7 hours. The scheduler reserves 13 GB a run, while the runs reached
  15 to 19 GB at their peaks; their peaks did not meet in run 018, and the
  memory available fell to 2.9 GB at its lowest in the samples from 02:05
  on, and read 1.0 GB once at 02:04, before the sampling began.
- **The grade's margins.** Release 2.0 fills 56.7% of the core against
  the floorplan check's 57% bound, which leaves about 124 um2 for a later
  change in the base layers. At the grade's period the 25 um spare reach
  leaves about 1 ps of the 83.3 ps budget for detours, and 243 of its
  22,905 clk_core flops end paths with less than 84 ps of setup slack, so a
  fix on them needs a nearer spare (`runs/grade_spare_reach.txt`). The
  grade's spare step allows legalization moves of 6 um, against release
  1.2's 5 um. Hold at FF is +8.1 ps.
- **Latency of the grade.** An R beat is used one clk_core cycle later, an
  index probe takes one cycle more and ERROR.LOG for a stale HOST record is
  set one cycle later than in release 1.3 (ports and registers, section 3);
  the locked bench of release 1.3 passes on the grade unchanged.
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
  E2-4). The ECO 2 level wrote its first record in run 015 and passed
  with the release bars in run 018.
- **Spares after ECO 2.** In release 1.3, four of the five pclk spare flops are used, so
  the reach of unused pclk spare flops grew from 43.8 um to 121.2 um, and
  the next fix that needs a pclk register moves the clock pin of a spare
  flop of another clock (integration notes, section 13.4). The spare flops
  taken lie 25 to 50 um from the change, beyond the 25 um reach, which
  holds for clk_core paths and not for these pclk paths (specification,
  section 14.4). The 156 clk_core endpoints with less than 93.75 ps of
  setup slack need a spare nearer than the reach. Release 2.0 has its own 91 clusters with 11 unused
  pclk spare flops, the farthest 21.5 um from a pclk flop.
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
both levels name the same patched RTL and bench (`eco/design.json`). For
the 1,200 MHz grade it runs the lock check, `signoff run --only
lock,design,bench,coverage,mutants` with the bench at 1,200 MHz, the
grade's synthesis and, once release 1.0 is placed, the grade's placement
with its pins from release 1.0's placed DEF (the same PINS section as
release 1.3's final DEF, byte for byte in run 018), the floorplan and scan
check with its fault twin, the equivalence of the grade's placed netlist
with its RTL and `--early` on its placed database. No level after release
1.0 but the grade is placed in CI. It took 20 minutes 0 seconds on commit
1af4831, in a clean clone with an empty HOME, beside run 018's sign-off
runs; 13 minutes 28 seconds on commit 1fccffb, in a clean clone with an empty
HOME, beside the last two of run 018's sign-off runs.
Other targets:Other targets:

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
| `make signoff` | the five levels from a clean checkout: release 1.0, ECO 1, the spares, ECO 2 and the 1,200 MHz grade, with their layouts, views and the project's own checks; the sign-off runs are queued as their layouts are built and started by a scheduler in the background, at most three at once and each only with 13 GB of headroom after the running runs' reserve, the grade's in the first group; each run's time and peak memory go to `build/signoff/pool_usage.txt`; 4 hours 41 minutes in run 018, most of it the sign-off command's constraint audits (2.0 to 3.0 hours a run); `SIGNOFF_FLAGS` applies to every run (`--record` writes the record, `--release` applies the release bars), `RELEASE_SIGNOFF_FLAGS`, `ECO1_SIGNOFF_FLAGS`, `SPARES_SIGNOFF_FLAGS`, `ECO2_SIGNOFF_FLAGS` and `GRADE_SIGNOFF_FLAGS` to one |
| `make grade-synth`, `make grade-layout`, `make grade-equivalence` | the 1,200 MHz grade: synthesis of its patched copy (`build/grade/src`) at 0.8333 ns, its layout with release 1.3's pins and its spare clusters into `build/grade/layout/` and `build/grade/spares/`, and its placed netlist against its RTL |
| `make grade-views`, `make grade-budget`, `make grade-tables`, `make grade-pictures` and the other `grade-` checks | the views of release 2.0, the stage budgets of release 1.3 and the grade at 0.8333 ns, the grade's spare reach table, its pictures, and each project check on the grade |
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
Yosys, Verilator and Python 3 with pytest are used as installed, and the
model checker Rumur (Debian package rumur) for the protocol models, which
`make signoff` runs (ECO 2's status model and its two faults) and CI does
not. The ASAP7 kit and OpenROAD-flow-scripts are read from
`$FLOW_HOME` (default `/opt/orfs/flow`).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, ports and registers, integration notes, design review, protocol models, scheduled-offset tables of the five releases, release notes |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | ECO 1: RTL, bench and model patches, its make include, design file and count proof; `eco/eco2/`: ECO 2's patches on top of ECO 1's, make include and design file; `eco/formal/`: the count proof and the proof of mutant 112 |
| `grade/` | the 1,200 MHz grade: RTL patch on ECO 2's copy, bench patch of the clk_core generator, design file and make include |
| `tb/` | self-checking testbench and the project's own macro models |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | bench cases written by the case generator |
| `constraints/` | SDC for the function and shift modes, and the layout's own |
| `flow/` | floorplan, grid, scan, clock tree, routing, ECO and spare-cell scripts, the scripts of the spare plan's tables, ECO 2's spare mapping, metal-only change and picture, and the grade's settings (`config_1200.mk`), pin placement from a DEF, placement hook and stage budget script |
| `tools/` | everything that names a particular tool |
| `checks/` | the project's own checks, the spare finder, CI and sign-off targets |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table and records of the layout and sign-off runs |

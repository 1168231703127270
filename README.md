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

**Status: release 1.2 is signed off.** Release 1.2 is release 1.1 with 89
clusters of spare cells in its base layers, so that the next fix can be
made in metal alone; its function is release 1.1's. Release 1.1 is release
1.0 (commit 373779d) with one engineering change, ECO 1, which adds the
register CHECK_COUNT. Run 013
([runs/013_spares_release.rst](runs/013_spares_release.rst)) ran `make
signoff` once from a clean checkout of commit 8f0a4cc: it rebuilt releases
1.0 and 1.1 byte for byte and signed both off with the release bars, added
the spare cells to release 1.1's database, and the three levels ended in
SIGNOFF PASS, with every project check passing (61 steps). The spare level
wrote its first record in that run, so the release bars, which compare with
a record, were not applied to it. `signoff/pending` holds two rows, a fault
of the sign-off command's early run that CI uses (see below). Release
notes: [doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

The table below gives each target of the specification against release
1.2, from run 013, built from a clean checkout of commit 8f0a4cc (records in
[runs/index.rst](runs/index.rst); the figures of releases 1.0 and 1.1 from
the same run are in the run record). The design is flat, so its timing is
flat timing. Figures that rest on the macros' typical-only timing views or
on the estimated macro power are estimates.

| Target | Limit | Release 1.2 (release 1.1) | Source |
|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at 0.9375 ns | +33.2 ps (+33.6) function; +4.33 ns shift | sign-off slack |
| Hold at SS, TT and FF | slack >= 0 | +5.4 ps (+5.2), shift, FF; +5.4 ps (+5.4) function, FF | sign-off slack |
| Uncertainty, derates, port budgets, drivers, loads | as the limits file | passed (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3) | sign-off sdc, constrained, exceptions |
| Port registers against the mean clock arrival | 5% of the period | 8.3 ps (8.3) worst for clk_core (limit 46.9 ps) | sign-off clocks |
| clk_core insertion delay, root gates included | <= 350 ps | 304.9 ps (304.9) at SS | `checks/targets_check.py` |
| Skew per domain, SS / FF | <= 80 ps | clk_core 68.1 / 50.2 ps (68.1 / 49.8), clk_emu 57.1 / 39.0 ps (56.4 / 38.5), pclk 8.1 / 5.5 ps, scan_clk over the three trees 68.1 / 50.2 ps | `checks/targets_check.py` |
| Scheduled macro clock offsets, intended against achieved | within 15 ps | worst 3.9 ps (SS), 4.5 ps (FF), 27 pins | [doc/clock_offsets_spares.rst](doc/clock_offsets_spares.rst) |
| Hold buffers | < 10% of cell area | 4.4% (4.5%) | flow report, `checks/targets_check.py` |
| Idle standard-cell power against full load | <= 15% | 1.52 mW against 28.27 mW, 5.4% (5.4%) | [runs/spares_power_idle.txt](runs/spares_power_idle.txt), [runs/spares_power_full.txt](runs/spares_power_full.txt) |
| SLVT cells | <= 28% | 3.1% (3.2%) | flow report |
| Outline | 2:1 at 53% starting utilization, die <= 47,702 um2 | core 302.4 x 151.2 um, die 47,701.1 um2, as release 1.0; 56.3% routed (55.9%) | `checks/floorplan_check.py`, sign-off goals |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | sign-off routing |
| Static IR drop per rail | <= 2.5% | 1.39% (1.39%) at 180 bump points (estimate) | sign-off ir |
| DRC and LVS | no error beyond a stock block's | 0 violations in 100 of 496 windows; LVS passed | sign-off drc, lvs |
| Sustained replay | >= 250 M design cycles/s | 250.000 | bench run workload |
| Placed instances | about 48,000 (ceiling 96,000) | 58,669 (57,423) with hold buffers and 1,246 spare and tie cells; 43,255 synthesized | sign-off placement, size |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.6% and 99.3%; 26 of 30 and 18 of 20 | sign-off coverage, mutants |
| Spare reach | every standard cell within 25 um of a cluster | 20.73 um worst, 18.92 um at the 99th percentile, 89 clusters, 154.4 um2 (1.8% of cell area) | `checks/spare_finder.py` |
| Spares: frozen release 1.1 layout | ports, pins, pin order, outline, placement, clock tree, logic | unchanged but for the spare cells and the spare flops' clock pins, as listed | sign-off frozen |
| Spares: own goals | added <= 1,300, removed, moved and resized 0, nets <= 600 | 1,246 added, 0 removed, 0 moved, 0 resized, 432 nets rerouted | sign-off goals |

Each level's views are built from its own final database: `make views`
from release 1.0's (`build/layout/`), `make eco1-views` from the ECO's
(`build/eco1/layout/`) and `make spares-views` from release 1.2's
(`build/spares/layout/`). The picture above is release 1.0's; the ECO's new
and removed cells are in [doc/images/eco1_changes.png](doc/images/eco1_changes.png),
and the spare clusters in [doc/images/spares_clusters.png](doc/images/spares_clusters.png).

## Open items and known weaknesses

`signoff/pending` holds two rows, one for each of CI's early runs on the
synthesized netlist of the patched RTL (ECO 1 and the spare level). Each
fails the four scan port exceptions as matching no path, although the
command's help says that it does not judge this before the chains are
stitched; the same exceptions match on the stitched layout in CI's release
run and in the whole sign-off runs. The items below rest on estimates or
are known weaknesses.

- **Macro models.** The SRAM timing views are typical only (derated 10%),
  and macro power is the estimate of the limits file, so paths through the
  macros, power and IR drop are estimates.
- **DRC sampling.** The deck judges 100 of the die's 496 windows a run.
- **Global-route overflow.** About 80 to 110 gcell edges of release 1.0
  exceed the derated capacity at global route, on M6 over vector bank 5 and
  on M2 and M4 at two channel mouths. All have free tracks and detailed
  routing ends with none (run 009, section 4). A floorplan fix was not tried.
- **Hold buffers.** They take 4.5% of the cell area, grown within clk_core,
  where the router's hold repair at global route inserts past its margin
  (run 009, section 3.4).
- **RTL proof.** In the sign-off rtl check, 47 compare points (the
  divergence checker's CRC state) rest on 20,000 random cycles rather than a
  proof.
- **Surviving mutants.** Mutants 13, 21, 22, 28 and 90 survive both benches,
  and each was read: 13 and 90 write or fetch once more in the first cycle
  of a crossing reset, into slots that are cleared and rewritten before any
  read, 21 reads a RAM word that nothing uses, and 22 and 28 only keep a
  root clock gate open while idle, which no port shows. None is proved
  equivalent. Mutant 94 (release control) survives the bench of releases
  1.1 and 1.2: it lets the sideband latch update between a host match and
  its take, which writes the same sideband entry, so no port shows it. The
  sign-off command proved it equivalent on release 1.0 and ran out of time
  on the patched design (release notes, section 2.3).
- **Hold and slew margins of releases 1.1 and 1.2.** Hold at FF in
  function mode fell to +5.4 ps in release 1.1, on a scan link from a new
  flop, and stays there in release 1.2; the worst clock slew rose to
  46.6 ps (limit 60 ps) at a new sink. The ECO's repair added hold buffers
  on 12 input ports. The block's hold is to be judged again in flat
  timing at the top (integration notes, section 8).
- **Spares.** The spare level wrote its first record in run 013 and was
  signed off without the release bars. No metal-only change has been made
  on release 1.2, so the rules for one (integration notes, section 12.3)
  are untried. The 25 um reach holds for one spare gate on a path with
  93.75 ps of setup slack; the 156 clk_core endpoints with less need a
  nearer spare. 157 of the 178 spare flops are on clk_core, and a fix that
  needs another clock moves a flop's clock pin in metal.
- **Mutant 112 of release 1.0.** Run 013 drew a new control mutant
  (`write_now` stuck at 1 in a vector bank's chip enable), which the bench
  does not catch. It adds writes of the last accepted vector to its own
  slot, which no port shows; it was not proved equivalent (release notes,
  section 3.3).
- **Window counts.** The host reads the final counts 20 pclk cycles after
  DONE (design review E1-1). A fault that counts DIVERGED without the window
  tag compare is not caught by the bench, which would need more than 256
  windows in a replay. The count proof covers the tag compare and fails on
  that fault in its induction step, but covers the counters alone, not
  their copy to pclk.

## Build and test

The test command, which CI runs from `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run signoff/pandanus_rpi.toml
--only lock,design,bench,coverage,mutants`, synthesis and the layout flow
through placement, the floorplan and scan check, the equivalence of the
placed netlist with the RTL, and `signoff run --early` on the placed design.
Beside these it runs ECO 1's model tests, `signoff run
signoff/pandanus_rpi_eco1.toml --only lock,design,bench,coverage,mutants` on
the patched copy, and `--early` on the ECO's synthesized netlist, and the
spare level's lock check and `--early` run on the same netlist. The spare
level's function checks (design, bench, coverage and mutants) are ECO 1's:
both levels name the same patched RTL and bench (`eco/design.json`), so CI
runs them once, on the ECO level, and the spare level is not placed in CI.
It takes about 10 minutes (10 minutes 5 seconds on commit 8f0a4cc). Other
targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesis of `rtl/` into `build/synth/` |
| `make place`, `make cts`, `make route`, `make gds`, `make eco` | the layout stages into `build/layout/` (`make eco` builds all of them) |
| `make views` | the hand-off views in `build/layout/views/`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, the stand-alone SDC of each mode and the read-back record; `make check-views-sdc` checks the SDCs |
| `make offset-table`, `make power-reports` | the scheduled-offset table in `doc/` and the idle and full-load power reports in `runs/`, from the final layout |
| `make eco1-sources`, `make eco1-synth`, `make eco1-edit`, `make eco1-layout` | ECO 1: the patched copy of the sources in `build/eco1/src`, its synthesis, the netlist edit, and the change on release 1.0's database into `build/eco1/layout/` |
| `make eco1-views`, `make eco1-proof`, `make eco1-equivalence` and the other `eco1-` checks | the views of release 1.1, the proof of the window counts, the ECO netlist against the patched RTL, and each project check on the ECO level |
| `make spares-layout`, `make spares-equivalence` | release 1.2: the spare clusters on release 1.1's database into `build/spares/layout/`, and its netlist against the patched RTL |
| `make spares-views`, `make spares-reach`, `make spares-finder-fault` and the other `spares-` checks | the views of release 1.2, the spare finder's reach check and its fault, and each project check on the spare level |
| `make spares-tables` | the reach and tie tables of the spare plan in `runs/` |
| `make signoff` | the three levels from a clean checkout: release 1.0, ECO 1 and the spares, the three sign-off runs side by side at four threads each and the project's own checks, in about 2.5 hours, most of it the sign-off command's constraint audit; `SIGNOFF_FLAGS` applies to every run (`--record` writes the record, `--release` applies the release bars), `RELEASE_SIGNOFF_FLAGS`, `ECO1_SIGNOFF_FLAGS` and `SPARES_SIGNOFF_FLAGS` to one (run 013 passed every step) |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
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
| `doc/` | specification, ports and registers, integration notes, design review, protocol models, scheduled-offset tables of the three releases, release notes |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | ECO 1: RTL, bench and model patches, its make include, design file and count proof |
| `tb/` | self-checking testbench and the project's own macro models |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | bench cases written by the case generator |
| `constraints/` | SDC for the function and shift modes, and the layout's own |
| `flow/` | floorplan, grid, scan, clock tree, routing, ECO and spare-cell scripts, and the scripts of the spare plan's tables |
| `tools/` | everything that names a particular tool |
| `checks/` | the project's own checks, the spare finder, CI and sign-off targets |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table and records of the layout and sign-off runs |

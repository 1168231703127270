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
clock clk_core, 19 SRAM macros and about 57,000 to 61,000 placed cells, in
two speed grades of the same outline, pins and function:

- the 1,066.7 MHz grade (clk_core 0.9375 ns): releases 1.0 to 1.3, sign-off
  levels `pandanus_rpi`, `pandanus_rpi_eco1`, `pandanus_rpi_spares` and
  `pandanus_rpi_eco2`, release 1.4, the repair, `pandanus_rpi_eco3`, and
  release 1.5, its second pass, `pandanus_rpi_eco4`;
- the 1,200 MHz grade (clk_core 0.8333 ns), for log memory of 9,600 MT/s:
  release 2.0, `pandanus_rpi_1200`, release 1.3's function laid out again
  in release 1.3's outline and pins (specification, section 15), release
  2.1, the repair, `pandanus_rpi_1200_eco1`, and release 2.2, its second
  pass, `pandanus_rpi_1200_eco2`.

![Placed cells by unit, macros and pin edges of release 2.2](doc/images/grade_eco2_layout.png)

**Status: release 1.5, ECO 4 of the 1,066.7 MHz grade, is signed off
(SIGNOFF PASS) in run 020, and release 2.2, ECO 2 of the 1,200 MHz grade,
in run 021, each with its first record.** Release 1.5 passed 29 checks
(sign-off slack +21.8 ps at SS, hold +6.8 ps at FF) and release 2.2 29
checks (+38.8 ps at SS, hold +4.4 ps at FF). All own checks of both levels
pass but one: release 2.2 fills 57.04% of the core against the floorplan
check's 57% bound, 19.3 um2 over, which stands in `signoff/pending`. Run
020 ([runs/020_event_window.rst](runs/020_event_window.rst)) laid out both
levels from the RTL of commit c8aa185 and the settings of commit 72fe774 in
run 019's working build, in which releases 1.0 to 1.3 and 2.0 had been
rebuilt byte for byte; run 021
([runs/021_kept_slots.rst](runs/021_kept_slots.rst)) rebuilt release 2.2's
layout unchanged from commit 03db051, signed it off, and added two own
checks of core_control's kept slots at both levels. `make signoff` of all
seven levels was not run in one piece (open items). Releases 1.0 to 1.4,
2.0 and 2.1 are left as released.

Releases 1.5 and 2.2 are releases 1.3 and 2.0 with four defects of the RTL
mended (specification, section 16): a CHECKSUM record waits while its row
of the checksum bank still owes an earlier window, an error or divergence
raised around rst_pclk_n is kept and reported after the reset, also when
its bits reached pclk in the edges before the reset took effect (the
second pass), a reset of one domain alone no longer sets the last error
again, and an APB access held through rst_pclk_n is evaluated before it
completes. Their hand-off SDC comes for each mode and corner (integration
notes, section 10). Each level is laid out afresh in release 1.3's outline
and pins by the 1,200 MHz grade's flow at its own period. Releases 1.4 and
2.1 lack the second pass; their targets (`make eco3-*`, `make
grade-eco1-*`) are in the Makefile up to commit 5ba04a3, and `eco/eco3/`
stays in the tree outside the build and CI. Release 2.0 is release 1.3's
function with a port register on the AXI R channel and two magnitude
compares split over two cycles (specification, section 15); release 1.3 is
release 1.2 with ECO 2 made in metal alone, release 1.2 is release 1.1 with
spare cells, and release 1.1 is release 1.0 with ECO 1. Release notes:
[doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

The table below gives each target of the specification against release 1.5
(the 1,066.7 MHz grade) and release 2.2 (the 1,200 MHz grade), both from
run 020, built from commit c8aa185's RTL with the flow and settings of
commit 72fe774, and release 2.2's sign-off from run 021 on the same layout
(records in [runs/index.rst](runs/index.rst)). Releases
1.0 to 1.4, 2.0 and 2.1 are in runs 015, 018 and 019 and in the release
notes. Each grade's limits are the block's with its clk_core period. The
design is flat, so its timing is flat timing. Figures that rest on the
macros' typical-only timing views or on the estimated macro power are
estimates.

| Target | Limit | Release 1.5, 1,066.7 MHz | Release 2.2, 1,200 MHz | Source |
|---|---|---|---|---|
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | slack >= 0 at the grade's period (0.9375 / 0.8333 ns) | +21.8 ps function, TNS 0; +4.79 ns shift | +38.8 ps function, TNS 0; +4.82 ns shift | sign-off slack |
| Hold at SS, TT and FF | slack >= 0 | +8.8 ps function and +6.8 ps shift at FF; +16.0 ps at TT and +24.0 ps at SS (shift) | +9.0 ps function and +4.4 ps shift at FF; +7.6 ps at TT and +15.2 ps at SS (shift) | sign-off slack |
| Uncertainty, derates, port budgets, drivers, loads | as the limits file | passed: sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 | the same | sign-off sdc, constrained, exceptions |
| Port registers against the mean clock arrival | 5% of the period (46.9 / 41.7 ps) | 7.7 ps, clk_core at SS; clock slew 32.4 ps at TT (limit 60 ps) | 6.7 ps, clk_core at SS; clock slew 39.1 ps at TT | sign-off clocks |
| clk_core insertion delay, root gates included | <= 350 ps | 322.4 ps, flow report at SS | 298.3 ps | `checks/targets_check.py` |
| Skew per domain, SS / FF | <= 80 ps | clk_core 64.1 / 43.8 ps, clk_emu 57.5 / 40.9 ps, pclk 6.1 / 7.4 ps, scan_clk over the three trees 66.6 / 48.6 ps | clk_core 65.2 / 50.4 ps, clk_emu 54.3 / 37.3 ps, pclk 4.9 / 3.8 ps, scan_clk over the three trees 65.2 / 53.2 ps | flow clock report, `checks/targets_check.py` |
| Scheduled macro clock offsets, intended against achieved | within 15 ps of 50 ps (SS) and 33 ps (FF) | worst 5.6 ps (SS), 4.5 ps (FF), 27 pins | worst 7.0 ps (SS), 6.9 ps (FF), 27 pins | [doc/clock_offsets_eco4.rst](doc/clock_offsets_eco4.rst), [doc/clock_offsets_1200_eco2.rst](doc/clock_offsets_1200_eco2.rst) |
| Hold buffers | < 10% of cell area | 3.7% | 3.7% | flow report, `checks/targets_check.py` |
| Idle standard-cell power against full load | <= 15% | 1.60 mW against 28.05 mW, 5.7% | 1.70 mW against 31.81 mW, 5.3% | [runs/eco4_power_idle.txt](runs/eco4_power_idle.txt), [runs/grade_eco2_power_idle.txt](runs/grade_eco2_power_idle.txt) and the full-load reports beside them |
| SLVT cells | <= 28% | 7.0% | 12.9% | flow report |
| Outline | 2:1 at 53% starting utilization, die <= 47,702 um2, floorplan check's bound 57% | release 1.3's outline, ports, pins and pin order (frozen 4 of 4), core 302.4 x 151.2 um, die 47,701.1 um2; 56.2% routed with spares | the same (frozen 4 of 4); **57.04% routed with spares, 19.3 um2 over the bound** (pending) | `checks/floorplan_check.py`, sign-off goals and frozen |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | M2 to M7, 0 router violations | sign-off routing |
| Static IR drop per rail | <= 2.5% (block's share 1.5%) | 1.39% (VSS), 1.18% (VDD) (estimate) | 1.49% (VSS), 1.26% (VDD) (estimate) | sign-off ir |
| DRC and LVS | no error beyond a stock block's | passed (drc 3 of 3, 100 of 496 windows); LVS passed (7 of 7) | the same | sign-off drc, lvs |
| Sustained replay | >= 250 M design cycles/s | 250 (bench 18 of 18) | 250 (bench 18 of 18 at 1,200 MHz) | bench run workload |
| Placed instances | about 48,000 (ceiling 96,000) | 57,079 with 1,288 spare cells; 44,106 synthesized | 60,196 with 1,260 spare cells; 45,554 in the synthesis log | flow report and synthesis log; sign-off placement, size passed |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.65% and 99.28%, 26 of 30 and 19 of 20 | 99.65% and 99.29%, 26 of 30 and 19 of 20 | sign-off coverage, mutants |
| Equivalence | netlist against RTL | sign-off equiv and rtl; the equivalence tool proves the placed netlist against the RTL (EQUIVALENT) | the same (EQUIVALENT) | sign-off equiv, rtl; `make eco4-equivalence`, `make grade-eco2-equivalence` |
| Spare reach | every standard cell within 25 um of a cluster; every clock's unused spare flops within 25 um | 20.63 um, 92 clusters; unused spare flops per clock, worst: clk_core 20.47 um, clk_emu 18.20 um, pclk 21.06 um | 21.14 um, 90 clusters; clk_core 19.98 um, clk_emu 19.28 um, pclk 18.68 um | `checks/spare_finder.py` |
| Frozen outline and pins of release 1.3 | ports, pins, pin order, outline | unchanged, 4 of 4 | unchanged, 4 of 4 | sign-off frozen |
| Hand-off SDC at each corner | the delivered constraints give the budgets at the corner they time | one file per mode and corner; the check agrees with the project's constraints on setup at SS and hold at FF, at every port, and fails on SS hold figures in the FF file | the same | `make eco4-check-views-sdc`, `make grade-eco2-check-views-sdc` and their faults |

The before-and-after table of releases 1.4 and 2.1 against 1.5 and 2.2 is
in the release notes, section 7.3.

Each level's views are built from its own final database: `make views`
from release 1.0's (`build/layout/`), `make eco1-views` from ECO 1's
(`build/eco1/layout/`), `make spares-views` from release 1.2's
(`build/spares/layout/`), `make eco2-views` from release 1.3's
(`build/eco2/layout/`), `make grade-views` from release 2.0's
(`build/grade/spares/`), and `make eco4-views` and `make grade-eco2-views`
from releases 1.5 and 2.2 (`build/eco4/spares/`, `build/grade_eco2/spares/`).
The picture above is release 2.2's; release 1.5's is
[doc/images/eco4_layout.png](doc/images/eco4_layout.png), release 1.4's
[doc/images/eco3_layout.png](doc/images/eco3_layout.png), release 2.1's
[doc/images/grade_eco1_layout.png](doc/images/grade_eco1_layout.png),
release 2.0's [doc/images/grade_layout.png](doc/images/grade_layout.png)
and release 1.0's [doc/images/layout.png](doc/images/layout.png). The
grade's spare clusters are in
[doc/images/grade_spares.png](doc/images/grade_spares.png), ECO 2's used
spares and rerouted nets in
[doc/images/eco2_changes.png](doc/images/eco2_changes.png), ECO 1's new and
removed cells in [doc/images/eco1_changes.png](doc/images/eco1_changes.png),
and release 1.2's spare clusters in
[doc/images/spares_clusters.png](doc/images/spares_clusters.png).

## Open items and known weaknesses

`signoff/pending` holds five rows. Three are CI's early runs on the
synthesized netlist of a patched RTL (ECO 1, the spare level and ECO 2):
each fails the four scan port exceptions as matching no path, although the
command's help says that it does not judge this before the chains are
stitched; the same exceptions match on the stitched layout in CI's release
run and in the whole sign-off runs. All three rows were tried again in CI
at commit 1af4831, and in run 021 at commit 3678364 with sign-off command
1.6d, and fail the same way. The grade and the repair levels
run their early runs in CI on their placed databases, where the exceptions
match. The other two are project targets:

- **Utilization of release 2.2.** Release 2.2 fills 57.04% of the core
  against the floorplan check's 57% bound (specification, section 15.6),
  9,252.2 um2 of standard cells with its spares, 19.3 um2 more than the
  bound leaves, so `make grade-eco2-check-floorplan` fails. Release 2.1
  filled 56.8%. The mend's 26 registers take about 13 um2; the rest comes
  from a larger synthesized netlist, timing-driven placement's repair and
  hold repair (run 020, section 2). Both forms of the mend gave the same
  area, and two placement trials gave none back, nor did power recovery,
  a 3 ps hold margin or hold repair left to global routing (run 021,
  section 3): the hold buffers, about three for each of 1,029 endpoints
  after the clock tree, come back whatever the margin.
- **Spare flop reach of release 2.1.** Its pclk flop
  `u_pclk_reset.stage[0]` lies 27.2 um from the nearest unused pclk spare
  flop, against 25 um (specification, section 15.8). Release 2.2 reaches
  every pclk flop within 18.7 um.

The items below are open, rest on estimates or are known weaknesses.

- **make signoff of seven levels.** `make signoff` builds and signs off
  seven levels: releases 1.0 to 1.3, 2.0, 1.5 and 2.2. It has not been run
  in one piece since the repair levels were added; at about three hours a
  sign-off run and three runs at once it would take about seven hours. Run
  018 ran it for the five released levels, with four of 112 steps failing
  and passing afterwards on the same build (ECO 2's models without the
  model checker, and the grade's floorplan fault twin on FIXED pins, fixed
  in commit 1af4831). Run 019 rebuilt those five levels byte for byte in
  the working build in which run 020 laid out releases 1.5 and 2.2 and ran
  every own check of theirs that `make signoff` runs, one target at a
  time; run 021 ran the four new checks of the kept slots the same way. The
  scheduler reserves 13 GB a run, while runs reached
  15 to 19 GB at their peaks in run 018.
- **Defects of the earlier releases.** Releases 1.0 to 1.3 and 2.0 keep
  the four RTL defects that releases 1.5 and 2.2 mend, and releases 1.4 and
  2.1 keep the lost event on the pclk edges before the pclk reset takes
  effect (release notes, sections 6.1 and 7.1). The hand-off SDC of
  releases 1.0 to 1.3 and 2.0 gives the port budgets with SS arrivals only,
  so hold at FF timed with it is off by 72 to 82 ps at the inputs and the
  outputs (integration notes, section 8).
- **Bench of the second repair.** In a zero-delay bench the acknowledge of
  an event set on the third pclk edge after the fall reaches clk_core in
  the same cycle as the pclk reset, so the older of core_control's two
  kept slots is never used by the bench (design review, R-8). The own
  check `make grade-eco2-check-crossing-late` (and `eco4-`) runs all 20
  bench tests with that crossing one cycle late, and fails when the older
  slot is left out of the restore (run 021). Old bits merged into the
  older slot pass it, since that fault needs three acknowledges close
  together; `make grade-eco2-check-kept-slots` (and `eco4-`) drives
  core_control alone with three events and fails on that fault, but no
  test makes three in the whole design. The bench also accepts windows of 36 to 41 cycles,
  where 41 would restore an event set on the second-last edge before the
  fall when the two crossings resolve a cycle apart (R-9). An event set on the last edge
  before the fall is set again only if the synchronizer takes the fall on
  the next edge.
- **Kept event at the edge of its bound.** An event kept over a pclk reset
  raises irq at the eighth pclk edge after rst_pclk_n rises in every trial
  of the bench, which is the bound that the specification states (section
  6), with no margin.
- **Margins of the repair levels.** Hold at FF is +4.4 ps in shift mode in
  release 2.2 and +6.8 ps in release 1.5. At release 2.2's period the
  25 um spare reach leaves about 1 ps of the 83.3 ps budget for detours.
  Release 1.5's spare step mixes spare flop clocks within 30 um, against
  the grade's 20, and allows legalization moves of 7 um, against 6.
- **Surviving mutants of the repair levels.** In the sign-off mutant checks
  of releases 1.5 and 2.2, mutants 14 (13 in earlier draws, the same fault),
  21, 22, 28 and 90 survive, as on releases 1.1 to 1.4 (below and release
  notes, section 2.3). In their rtl checks 44 compare points of the divergence checker's CRC
  state rest on 20,000 random cycles rather than a proof.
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
with its RTL and `--early` on its placed database. ECO 4 and ECO 2 of the
grade (releases 1.5 and 2.2) get the same steps as the grade, each with its
own period and bench. No level after release 1.0 but these three is placed
in CI. It passed on commit 79baeaa in a clean clone with an empty HOME in
82 minutes 33 seconds, beside both sign-off runs of run 020 at six jobs
each, the hand-off views and two function runs, a load of 40 to 50 on 15
cores; on commit a368362, beside four constraint audits alone, it took 27
minutes 42 seconds; on commit 3678364 (run 021), beside release 2.2's
sign-off run, 29 minutes 16 seconds; and on commit cb32d40, with nothing
else running, 24 minutes 5 seconds. All are over the 20 minutes that CI
aims at. The
mutant checks of its six function runs are its longest steps.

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
| `make signoff` | the seven levels from a clean checkout: release 1.0, ECO 1, the spares, ECO 2, the 1,200 MHz grade and releases 1.5 and 2.2, with their layouts, views and the project's own checks; the sign-off runs are queued as their layouts are built and started by a scheduler in the background, at most three at once and each only with 13 GB of headroom after the running runs' reserve; each run's time and peak memory go to `build/signoff/pool_usage.txt`; 4 hours 41 minutes for the first five levels in run 018, most of it the sign-off command's constraint audits (2.0 to 3.0 hours a run); `SIGNOFF_FLAGS` applies to every run (`--record` writes the record, `--release` applies the release bars), `RELEASE_SIGNOFF_FLAGS`, `ECO1_SIGNOFF_FLAGS`, `SPARES_SIGNOFF_FLAGS`, `ECO2_SIGNOFF_FLAGS`, `GRADE_SIGNOFF_FLAGS`, `ECO4_SIGNOFF_FLAGS` and `GRADE_ECO2_SIGNOFF_FLAGS` to one |
| `make grade-synth`, `make grade-layout`, `make grade-equivalence` | the 1,200 MHz grade: synthesis of its patched copy (`build/grade/src`) at 0.8333 ns, its layout with release 1.3's pins and its spare clusters into `build/grade/layout/` and `build/grade/spares/`, and its placed netlist against its RTL |
| `make grade-views`, `make grade-budget`, `make grade-tables`, `make grade-pictures` and the other `grade-` checks | the views of release 2.0, the stage budgets of release 1.3 and the grade at 0.8333 ns, the grade's spare reach table, its pictures, and each project check on the grade |
| `make eco4-synth`, `make eco4-layout`, `make grade-eco2-synth`, `make grade-eco2-layout` | the repair levels: synthesis of the patched copy (`build/eco4/src`, `build/grade_eco2/src`) at the grade's period and the layout with release 1.3's pins and spare clusters into `build/eco4/` and `build/grade_eco2/`; releases 1.4 and 2.1 have the same targets as `eco3-` and `grade-eco1-` up to commit 5ba04a3 |
| `make eco4-views`, `make grade-eco2-views`, `make repair-pictures` and the other `eco4-` and `grade-eco2-` checks | the views of releases 1.5 and 2.2 with one SDC a mode and corner, their pictures, and each project check of the grade on them; `make eco4-check-crossing-late` and `make grade-eco2-check-crossing-late` run the level's 20 bench tests with the pclk reset reaching clk_core one cycle late, and `make eco4-check-kept-slots` and `make grade-eco2-check-kept-slots` drive core_control alone with three events acknowledged close together and the pclk reset after them; each has a fault twin (`-fault`) that must fail |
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
| `doc/` | specification, ports and registers, integration notes, design review, protocol models, scheduled-offset tables of the releases, release notes |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | ECO 1: RTL, bench and model patches, its make include, design file and count proof; `eco/eco2/`: ECO 2's patches on top of ECO 1's, make include and design file; `eco/formal/`: the count proof and the proof of mutant 112 |
| `grade/` | the 1,200 MHz grade: RTL patch on ECO 2's copy, bench patch of the clk_core generator, design file and make include |
| `eco/eco4/`, `grade/eco2/` | the repair of both grades (releases 1.5 and 2.2): RTL and bench patches and the make include of both levels, and each level's design file |
| `eco/eco3/`, `grade/eco1/` | the first repair (releases 1.4 and 2.1), outside the build and CI; its targets run at commit 5ba04a3 |
| `tb/` | self-checking testbench and the project's own macro models |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | bench cases written by the case generator |
| `constraints/` | SDC for the function and shift modes, and the layout's own |
| `flow/` | floorplan, grid, scan, clock tree, routing, ECO and spare-cell scripts, the scripts of the spare plan's tables, ECO 2's spare mapping, metal-only change and picture, and the grade's settings (`config_1200.mk`), pin placement from a DEF, placement hook and stage budget script |
| `tools/` | everything that names a particular tool |
| `checks/` | the project's own checks, the spare finder, CI and sign-off targets |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table and records of the layout and sign-off runs |

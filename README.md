# Consuegra-CoPP

Consuegra-CoPP is the control-plane policer and punt classifier of a switch
chip. Four classifier slices parse the headers that the ingress pipelines trap
toward the CPU, find each packet's class in a two-way hashed table backed by
masked rules, and meter the class. An aggregate partition applies a
protocol-group and a CPU-queue bucket to every conforming packet and sends a
64-bit descriptor to the CPU queue manager. It is built in ASAP7 at 850 MHz:
`copp_slice` hardened once and placed four times, `copp_agg`, and the top
`copp_top` on an L-shaped outline, with 20 SRAM macros.

<img src="runs/img/21_copp_top_overview.png" alt="The routed L of run 21: four slices, the aggregate partition, the memories, and the H-tree in red with its tap buffers" width="800">

The routed top of run 21 (release 1.1), drawn by `make picture-copp_top`: the
four slices along the south edge, the aggregate partition in the short arm,
the 20 memories, and the core clock's H-tree in red with its tap buffers.

Release 1.1 is run 21: one uninterrupted `make signoff` from an empty build
folder on a fresh clone of f7c8c62, which gives **SIGNOFF PASS** at every
level, and `make checks` passes (flat timing with the port budgets, the 30
target rows, the grid estimate and the scan shift), in 3 hours. Each level
also passes under `signoff run --release`. The design is signed off, and
every partition pin is within its maximum port budget. Release 1.1 changes
only the top's routed ECO: it matches the top's register branches to the
partitions' mean arrival again after the tap compensation, and repairs the
partitions' port budgets on the top's side. See *Status*, *Release 1.1* and
*Release 1.0*.

## Documents

| File | Contents |
|---|---|
| doc/interface.rst | Ports, registers, formats and algorithms as seen from outside |
| doc/spec.rst | The specification: partitions, pipelines, clocks, resets, floorplan, budgets |
| doc/integration.rst | For the chip team: outline, pins, clocks, scan chains, power, the H-tree, the views and what is open |
| doc/design_review.rst | Review findings with their fixes and the tests or runs that cover them |
| runs/runs.rst | Table of runs; one record per run that decided something |

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% derates and 35 ps setup uncertainty,
hold at FF. Every SRAM timing figure rests on the memories' typical-only
models and is an estimate. Sign-off figures come from `signoff run`; the
others from the flow's reports or the project's checks named in the table.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Verdicts per 1,000 cycles (workload) | at least 1000 | 1000 | sign-off bench, run 21, f7c8c62 | closed |
| Header to descriptor latency | at most 30 cycles | 28 | sign-off bench, run 21, f7c8c62 | closed |
| Slice cells, synthesis and placement (`RULES` 24) | about 24,000 | 20,819 and 21,467 (27,015 placed after the tree and routing, run 21) | run 08, afcb2fa; run 21, f7c8c62 | estimate |
| Aggregate cells, synthesis and placement | about 18,000 | 17,869 and 18,549 (21,340 placed after routing, run 21) | run 08, afcb2fa; run 21, f7c8c62 | estimate |
| Top's own cells, synthesis and placement | about 10,000 | 4,309 and 4,788 (7,727 placed after routing, run 21) | run 17, eaf7e97; run 21, f7c8c62 | estimate |
| copp_slice sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, recorded; **PASS** under `--release` (29) | run 21, f7c8c62 | closed |
| copp_agg sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, recorded; **PASS** under `--release` (29) | run 21, f7c8c62 | closed |
| copp_top sign-off verdict | SIGNOFF PASS | **PASS**, 29 checks, recorded; **PASS** under `--release` (30) | run 21, f7c8c62 | closed |
| Setup / hold slack, copp_slice (sign-off) | at least 0 | +12.9 / +3.1 ps | run 21, f7c8c62 | closed |
| Setup / hold slack, copp_agg (sign-off) | at least 0 | +35.9 / +3.5 ps | run 21, f7c8c62 | closed |
| Setup / hold slack, copp_top (sign-off) | at least 0 | +50.1 / +8.6 ps | run 21, f7c8c62 | closed |
| Utilization, routed slice / aggregate | 54% / 52% | 54.42% / 52.10% | run 21, f7c8c62 | closed |
| Die area, slice / aggregate | at most 12,980 / 8,660 um2 | 12,949.8 / 8,622.0 | run 21, f7c8c62 | closed |
| Channels between partitions | at most 12 um | 10.37 um (slices), 11.88 um (aggregate) | checks/targets.py, run 21, f7c8c62 | closed |
| Tap arrival spread | at most 20 ps | 9.8 / 9.5 / 10.1 ps at SS / TT / FF after the routed ECO's compensation and retune (`runs/reports/21_taps.rpt`) | run 21, f7c8c62 | closed |
| Insertion delay (flat, SS) | at most 595 ps | 454.3 ps, latest register | flat timing, run 21, f7c8c62 | closed |
| Mean register latency inside a partition (SS, from its clk pin) | at most 250 ps | slice 240.4 ps, aggregate 229.6 ps | views, run 21, f7c8c62 | closed |
| Skew in a partition (flat, SS) | at most 80 ps | slice 32.4 ps, aggregate 22.2 ps | flat timing, run 21, f7c8c62 | closed |
| Skew across the hierarchy (flat) | at most 100 ps | 39.1 ps at SS, 41.8 ps at FF | flat timing, run 21, f7c8c62 | closed |
| Flat hold across partition boundaries (FF) | no violation | every boundary met, worst +10.2 ps (`u_agg` to the top) | flat timing, run 21, f7c8c62 | closed |
| Flat setup (SS) and hold (FF) | at least 0 | +12.9 ps / +4.7 ps in both modes (`runs/flat/`, `runs/reports/21_flat_summary.txt`) | flat timing, run 21, f7c8c62 | closed |
| Hold buffers | under 10% of cell area | slice 7.83%, aggregate 4.07%, top 5.91% | checks/targets.py, run 21, f7c8c62 | closed |
| Static IR drop | 0.5% per partition, 2.5% at the top, 3% summed per rail at each partition | slice 0.237%, aggregate 0.448%; top 2.12% VDD and 2.11% VSS in sign-off, worst at the FIFO memory; summed at each partition 1.81% to 2.28% (`runs/reports/21_targets_ir_fixed.txt`) | sign-off ir, run 21, f7c8c62; checks/targets.py at 24c3451 on run 21 | closed |
| Slice to aggregate | at most 3 cycles | 3 for every slice (netlist trace of the routed top) | checks/targets.py, run 21, f7c8c62 | closed |
| Mutants caught (of 30, control of 20) | 85%, 70% | slice 87% / 80%, agg 87% / 100%, top 87% / 100% | sign-off mutants, run 21, f7c8c62 | closed |
| Coverage | 90% of lines and branches | slice 98.9% / 97.9%, agg 100% / 100%, top 99.1% / 98.6% | sign-off coverage, run 21, f7c8c62 | closed |
| One `make signoff` from an empty build folder | SIGNOFF PASS at every level, `make checks` PASS | PASS at every level and `make checks` PASS in one invocation from an empty build folder, 3 h 0 min | run 21, f7c8c62 | closed |
| Port budgets, maximum side, against flat figures | flat figure within its budget | every pin within its budget; closest the slice's scan outputs 615.8 / 620 ps and header inputs 638.0 / 670 ps (`runs/flat/budgets_slow.txt`) | flat timing, run 21, f7c8c62 | closed |
| Port budgets, minimum side | a budget per group | left at 0; 914 pins in five groups below it at FF, down to -13.8 ps on the slice's header inputs and -28.8 ps on the descriptor outputs, judged by flat boundary hold (all met) | flat timing, run 21, f7c8c62 | open |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `.ci/run` installs pytest.

## Tests and builds

The test command is `bash .ci/run`. It runs the model's tests, sign-off's
lock, design, bench, coverage and mutant checks at every level, the
four-state reset check (`tests/xcheck/run.sh`), the slice's flow through
global placement with the floorplan and scan check, and sign-off's early
checks at every level. It passed on a clean clone with an empty HOME at
7bd59b2 in 14 minutes, and at dd2c737 in 21 minutes beside run 21's detailed
routing. The commits after 7bd59b2 change the README only.

`make -j4 signoff` builds every level from synthesis and runs sign-off on
each, then `make checks`. The slice routes on 8 threads and the aggregate
partition on 6, side by side, and the top on 12 once both are done. The ECO
stages run in rounds where needed (`flow/eco_rounds.sh`): a second
round repairs hold on the first round's extraction, and at the top it first
retunes the H-tree's taps. The top's ECO also matches its register branches to
the partitions' mean arrival again and repairs the partitions' port budgets on
its side (`flow/clock_top.tcl`, `flow/budgets_top.tcl`). A
partition's chain is synthesis, floorplan, placement, scan stitching, the
clock tree, global and detailed routing, the final database, the hold and
slew ECO, GDS and views (`make signoff-copp_slice`, likewise `copp_agg`). The
top waits for both partitions' views and GDS, so that it is assembled from
exactly what their own sign-off judges, and `make gds-copp_top` takes it
through its routed ECO (tap compensation and retune, branch match, slew, hold
and port budgets) to the assembled GDS of the L. The bump map is regenerated
from the top's grid before its sign-off. Run 21 ran `make -j4 signoff` from an
empty build folder in one invocation in 2 hours 59 minutes (17:36 to 20:35):
the slice 1 hour 52 minutes to its views (69 minutes of detailed route, 34 of
ECO routed on its first attempt), then the top 26 minutes from its floorplan
to its final database and 22 for its ECO in two rounds, 11 for its sign-off
and 8 for `make checks`. The aggregate partition had finished its sign-off at
18:31. Run 19 took 3 hours 50 minutes, with the slice's ECO on its third
routing attempt.

`make checks` runs the project's own checks on the final databases: flat
timing in both modes at SS and FF (`make flat`, results and the partitions'
port budgets in `runs/flat/`, now those of run 21, with each group's worst
path taken apart by `checks/port_paths.tcl`; a pin beyond its budget fails flat
timing unless signoff/pending lists that side, as `port_budgets_min` lists the
minimum side), the targets that sign-off does not measure,
the top's IR drop with each partition's current spread along its straps
(`flow/grid_top.tcl`), and the scan shift simulation. `make grid-copp_top`
gives that estimate on the top's grid alone, and also with sign-off's model,
which feeds each partition at the middle of its straps. `make groute_parasitics-copp_top` and `make
flat FLAT_TOP_STAGE=6_1_groute` give flat timing of a top that is only
globally routed, which is how the port budgets were measured. `make views`
writes the hand-off views of every level (GDS, LEF, Liberty at three corners
with each partition's measured register latency, netlist, SPEF, SDC for each
mode), listed in doc/integration.rst, and `make check-views` reads them back
into OpenROAD, each level at every corner and in both modes
(`checks/views_readback.tcl`: abstract, model and netlist ports agree, the
netlist links, the SPEF annotates every loaded driver, the SDC reads without a
warning and every register has a clock). `make picture-copp_top` draws the
routed top. `make doc-tables RUN=N` writes the integration notes'
generated tables from the routed top: `flow/tap_table.py` the taps
(`doc/taps.inc`, from the tap report), `flow/pin_table.py` the pin timing
(`doc/top_pins.inc`, from the top's Liberty views), and `flow/outline_table.py`
the outline, placements and pin groups (`doc/top_outline.inc`,
`doc/top_pin_groups.inc`, from the top's database) and the mean clock arrival
that the top's budgets count from (`doc/top_arrival.inc`, from the views). A stage reruns only when the content of its inputs or its
command changes, and `STAGE_DRY_RUN=1 make TARGET` lists the stages that
would run. It lists only stages: the `signoff run` commands of `make signoff`
are not stages and run even then, so use it on a stage target such as
`make gds-copp_top`, not on `signoff`. `make help` lists the stages.

Code that several flow scripts share lies in `flow/cell_views.tcl` (the
technology, cell and macro views), `flow/final_steps.tcl` (fillers and the
final database), `flow/session.py` (an OpenROAD session with the libraries),
`flow/scan_chains.py` (the stitching steps) and `flow/stream.py` (the GDS and
pictures). Each is an input of every stage that reads it, so a build folder
from before them reruns every stage after synthesis. On 2525e45's inputs, every
level's stages up to its stitching, the top's up to its final database and both
GDS scripts wrote the same files as 2525e45 (GDS but for their dates, SPEF but
for its date line). The partitions' stages from the clock tree on and both ECO
stages were not run again for that comparison.

## Status

Figures come from the runs and commits in the table; this text describes the
tree as of the commit that last changed it. The latest results are run 21
(`runs/21-clean-make-signoff.rst`): release 1.1, one uninterrupted
`make signoff` from an empty build folder on a fresh clone of f7c8c62. Run 20
(`runs/20-top-branches-and-budgets.rst`) took release 1.0's port groups apart
and tried the new ECO on run 18's routed top first.

The RTL is frozen as of 538a891 (see *RTL freeze* in doc/spec.rst). No change
to `rtl/` was needed since.

Closed:

* RTL of every level at full size (`RULES` 24), with the testbench's twelve
  runs passing at every level, coverage above 97%, and the mutant bar met at
  every level.
* One uninterrupted `make signoff` from an empty build folder (run 21,
  3 hours): copp_slice, copp_agg and copp_top **SIGNOFF PASS**, recorded, and
  `make checks` PASS. Each level also gives SIGNOFF PASS under `signoff run
  --release` on run 21's databases. The top: setup +50.1 ps, hold +8.6 ps,
  IR 2.12% on VDD and 2.11% on VSS against 2.5%, 0 DRC markers.
* Every partition pin within its maximum port budget in flat timing (run 21,
  `port budgets -max` PASS). Release 1.0 had four pins over in three groups
  (the slice's header inputs 740.5 ps against 670, its scan inputs 755.1
  against 655, the aggregate partition's station inputs 511.6 against 445).
  Their worst paths (`runs/reports/19_port_paths_slow.txt`) showed the cause:
  two `HB4xp67` hold buffers of 208 and 220 ps at SS on one header pin and one
  scan pin, left by the tree stage's hold repair on unrouted taps, and a
  station input's `INVx1` of 99 ps behind a register 48 ps late. The top's ECO
  now takes off feed-through hold buffers that hold does not need and speeds
  up the top's cells on a budget pin's worst path, and flat timing fails on a
  pin beyond its budget unless signoff/pending lists that side.
* The top's register branches back at the common insertion: 11.2 ps before to
  8.6 ps after the partitions' mean arrival at SS in run 21, against 38.8 ps
  before to 30.8 ps after in release 1.0. Skew across the hierarchy 39.1 ps at
  SS and 41.8 ps at FF (78.4 and 50.9 ps), insertion 454.3 ps (470.4 ps).
* The taps spread 9.8 / 9.5 / 10.1 ps at SS / TT / FF (21.7 ps at SS after
  the first ECO round). The ECO's second round swaps the tree's buffers between
  threshold flavours on the first round's extraction, which keeps every wire.
* Flat timing of run 21, both modes: setup +12.9 ps at SS, hold +4.7 ps at FF,
  every boundary hold met (worst +10.2 ps, release 1.0 +4.9 ps).
* `make checks` passes in run 21: 30 of 30 target rows, the grid estimate with
  the current spread (0.93% at most), the scan shift of all 21 chains.
* The top's grid meets sign-off's IR model, which joins a hardened partition's
  supply pin to the middle of each of its straps (run 17).
* The hand-off views of run 21 read back into OpenROAD at every level, corner
  and mode (`make check-views`, 18 of 18 sessions, with the same worst slacks as sign-off). The integration notes'
  tables are generated from run 21's top.

Open (each with its figure in signoff/pending and the runs' records):

* The minimum side of the port budgets stays at 0, judged by flat timing. Five
  groups read below it at FF in run 21, on 914 pins: the slice's header inputs
  down to -13.8 ps, station outputs -1.8 and scan inputs -10.6, the aggregate
  partition's station outputs -15.3 and descriptor outputs -28.8. The header
  figure comes from the 5% early derate on the reference pin, which arrives
  before the slices' mean, with only a port buffer behind it. The descriptor
  figure comes from the FIFO memory's hold requirement, and padding that path
  by 29 ps at FF would cost about 90 ps of the 24.3 ps left at SS. Flat
  boundary hold is met on every path.

Known weaknesses, not targets:

* The top's register branches are matched at SS only. In run 21 they lay 6.8
  to 28.7 ps before the partitions at FF, where flat timing and sign-off judge
  the boundary holds (worst +10.2 ps).
* The first ECO round times its budget repair with its new nets unwired. In
  run 20 two `HB1xp67` repeaters of the slew repair read 263 ps behind a slice
  output in the edited netlist and 374 ps once routed, and in run 21 such
  repeaters left four pins over their budgets after the first round. The
  second round repaired them both times, and the slice's scan outputs ended
  4.2 ps inside their budget in run 21.
* The budget repair's faster cells keep a pin's hold slack at FF but not its
  figure against the minimum budget.
* Run 21's slice is not release 1.0's. Its stages and their inputs are the
  same, but the detailed placement at the end of its tree stage mirrored
  11,252 instances against 11,254 in run 19, while the machine ran other work;
  every later slice database differs. Its setup at sign-off is +12.9 ps
  (release 1.0 +50.9 ps), and its ECO routed on its first attempt. Runs 18 and
  19, which ran alone, matched byte for byte. The aggregate partition matched
  run 19 byte for byte.
* `pad_hold` (`flow/hold_pad.tcl`) passes its margin to `find_timing_paths` in
  seconds, which OpenSTA reads in picoseconds, so it pads only endpoints below
  0 ps. It is a stage input of every level, so its fix waits for a rebuild of
  the partitions.
* Run 14's databases are gone, so its port groups could not be taken apart.
* A partition's second ECO round has not yet had to repair anything: in runs
  18 and 19 both partitions ended their first round with hold met once
  extracted.
* The top's first ECO round times its compensation and repairs on the final
  stage's extraction with new nets unwired. The second round corrects the taps
  within the range of the threshold flavours (about 5 to 10 ps a buffer). Its
  edited figure still uses the reference pin picked before the compensation.
* The slice's ECO routes clean only on its third attempt in runs 18 and 19
  (DRT-1231 twice), which is half of the slice's 76 minutes of ECO.
* `duplicates` still lists three pairs in the flow: the session headers of
  `flow/cts.tcl` and `flow/groute.tcl`, those of `flow/place.tcl` and
  `flow/path_summary.tcl`, and the verdict lines of the two floorplan checks,
  which are alike in shape only.
* The slice's four-entry request queue is never filled by legal traffic,
  because credits come back within the round trip; it stays as a guard.

## Release 1.1

Release 1.1 is run 21's databases: every level built by one uninterrupted
`make -j4 signoff` from an empty build folder on a fresh clone of f7c8c62,
from 17:36 to 20:35. Every figure in the targets table comes from run 21
unless the row names another run. Its partitions are built by the same stages
as release 1.0's (`STAGE_DRY_RUN=1 make gds-copp_top` on run 19's build at
f7c8c62 lists all 28 partition stages as up to date), and its top runs the new
ECO. `signoff run --release` on each level of run 21's build folder, each with
its own `--out`:

| Level | `--release` verdict | Report |
|---|---|---|
| copp_slice | SIGNOFF PASS, 29 checks | `runs/reports/21_copp_slice_release.txt` |
| copp_agg | SIGNOFF PASS, 29 checks | `runs/reports/21_copp_agg_release.txt` |
| copp_top | SIGNOFF PASS, 30 checks | `runs/reports/21_copp_top_release.txt` |

The pending row is `port_budgets_min`, a hand-off figure of the port budgets;
`port_budgets_flat` is closed. The commits after f7c8c62 change documents, run
records, two comments of the flow (`flow/budgets_top.tcl`,
`flow/settings_top.tcl`, both inputs of the top's ECO stage, which therefore
runs again at a later commit) and the IR rows of `checks/targets.py`.

| Figure | Release 1.0 (run 19) | Run 20 | Release 1.1 (run 21) |
|---|---|---|---|
| Port pins over a maximum budget (flat, SS) | 4, in three groups | 0 | 0 |
| Slice header / scan / aggregate station inputs (flat, SS) | 740.5 / 755.1 / 511.6 ps | 639.6 / 639.4 / 412.3 ps | 638.0 / 638.2 / 402.4 ps |
| Port pins below a minimum budget (flat, FF) | 895, in four groups | 893, in four groups | 914, in five groups |
| Figures at FF of those groups | -12.5, -5.1, -8.7, -32.3 ps | -12.0, -8.6, -8.6, -33.9 ps | -13.8, -1.8, -10.6, -15.3, -28.8 ps |
| Skew across the hierarchy, SS / FF (flat) | 78.4 / 50.9 ps | 37.8 / 39.9 ps | 39.1 / 41.8 ps |
| Top's mean clock arrival, SS / FF (views) | 421.1 / 265.4 ps | - | 420.9 / 264.7 ps |
| Insertion at SS (flat, latest register) | 470.4 ps | 450.4 ps | 454.3 ps |
| Top's register branches against the partitions' mean at SS | -38.8 to +30.8 ps | -11.8 to +15.7 ps | -11.2 to +8.6 ps |
| Tap spread SS / TT / FF | 10.6 / 12.1 / 15.4 ps | 9.2 / 12.1 / 15.6 ps | 9.8 / 9.5 / 10.1 ps |
| Worst boundary hold at FF (flat) | +4.9 ps | +3.4 ps | +10.2 ps |
| Flat setup at SS | +28.9 ps | +35.9 ps | +12.9 ps (a slice path) |
| Top sign-off setup / hold | +26.6 / +10.5 ps | +48.6 / +10.6 ps | +50.1 / +8.6 ps |
| Top hold buffers | 80.7 um2, 6.75% | 91.0 um2, 7.54% | 70.8 um2, 5.91% |

Run 20 ran the new ECO on run 18's partitions and routed top, with its second
round by hand. The groups at FF are the slice's header inputs, its station
outputs, (in run 21) its scan inputs, and the aggregate partition's station and
descriptor outputs.

## Release 1.0

Release 1.0 is run 19's databases: every level built by one uninterrupted
`make signoff` from an empty build folder at 8fc7b72. To rebuild it, check
out 8fc7b72 and run `make -j4 signoff` from an empty build folder; run 19 did
so in 3 hours 50 minutes and reproduced run 18 byte for byte.
`signoff run --release` on each level of run 19's build folder:

| Level | `--release` verdict | Report |
|---|---|---|
| copp_slice | SIGNOFF PASS, 29 checks | `runs/reports/19_copp_slice_release.txt` |
| copp_agg | SIGNOFF PASS, 29 checks | `runs/reports/19_copp_agg_release.txt` |
| copp_top | SIGNOFF PASS, 30 checks | `runs/reports/19_copp_top_release.txt` |

Release 1.0's pending rows were `port_budgets_flat` and `port_budgets_min`,
both hand-off figures of the port budgets, while every timing target of the
assembled design was met. Its figures are in `runs/19-clean-make-signoff.rst`.

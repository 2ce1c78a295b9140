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
| Spare cells at every level (doc/spec.rst, *Spare cells*) | 28 / 22 / 15 groups, each kind within 24 / 21 / 88 um of every row, utilization within 55.0% / 53.0% | aggregate through sign-off with its spares, 17.5 to 18.3 um, 52.36% (run 24); slice on its routed final database 54.77%, spare check PASS, ECO not finished (run 24); top 81.0 to 82.9 um at global route on estimated views (run 26); a metal-only change on the slice's spares, `frozen` with base layers PASS (run 25) | run 24, 58ab534; run 25, 3f48e95; run 26, 53d0f5f | open: the slice's and the top's routed ECO, DRC and LVS with spares |
| Channels between partitions | at most 12 um | 10.37 um (slices), 11.88 um (aggregate) | checks/targets.py, run 21, f7c8c62 | closed |
| Tap arrival spread | at most 20 ps | 9.8 / 9.5 / 10.1 ps at SS / TT / FF after the routed ECO's compensation and retune (`runs/reports/21_taps.rpt`) | run 21, f7c8c62 | closed |
| Insertion delay (flat, SS) | at most 595 ps | 454.3 ps, latest register | flat timing, run 21, f7c8c62 | closed |
| Mean register latency inside a partition (SS, from its clk pin) | at most 250 ps | slice 240.4 ps, aggregate 229.6 ps | views, run 21, f7c8c62 | closed |
| Skew in a partition (flat, SS) | at most 80 ps | slice 32.4 ps, aggregate 22.2 ps | flat timing, run 21, f7c8c62 | closed |
| Skew across the hierarchy (flat) | at most 100 ps | 39.1 ps at SS, 41.8 ps at FF | flat timing, run 21, f7c8c62 | closed |
| Top's register branches against the partitions' mean arrival at FF | reported, no limit (`fast branch range` in `7_eco.hold`, each branch in `7_eco.branches.rpt`) | run 21: -28.7 to -6.8 ps, matched at SS only; run 27 on estimated partition views, not a release figure: -17.1 to +12.4 ps before the ECO, -8.7 to +3.9 ps after its second round | routed ECO, run 21, f7c8c62; run 27, 1232139 | open |
| Flat hold across partition boundaries (FF) | no violation | every boundary met, worst +10.2 ps (`u_agg` to the top) | flat timing, run 21, f7c8c62 | closed |
| Flat setup (SS) and hold (FF) | at least 0 | +12.9 ps / +4.7 ps in both modes (`runs/flat/`, `runs/reports/21_flat_summary.txt`) | flat timing, run 21, f7c8c62 | closed |
| SLVT cells | at most 35% of cells at every level | slice 5.1%, aggregate 5.4%, top 0.5% | checks/targets.py, run 21, f7c8c62 | closed |
| Hold buffers | under 10% of cell area | slice 7.83%, aggregate 4.07%, top 5.91% by a pattern that left out `pad_hold`'s cells; run 28 with the corrected count: slice 8.10%, aggregate 3.57%, top not built | checks/targets.py, run 21, f7c8c62; run 28, 24fb8a3 | open: the top's figure with the corrected count |
| Static IR drop | 0.5% per partition, 2.5% at the top, 3% summed per rail at each partition | slice 0.237%, aggregate 0.448%; top 2.12% VDD and 2.11% VSS in sign-off, worst at the FIFO memory; summed at each partition 1.81% to 2.28% (`runs/reports/21_targets_ir_fixed.txt`) | sign-off ir, run 21, f7c8c62; checks/targets.py at 24c3451 on run 21 | closed |
| Slice to aggregate | at most 3 cycles | 3 for every slice (netlist trace of the routed top) | checks/targets.py, run 21, f7c8c62 | closed |
| Mutants caught (of 30, control of 20) | 85%, 70% | slice 87% / 80%, agg 87% / 100%, top 87% / 100% | sign-off mutants, run 21, f7c8c62 | closed |
| Coverage | 90% of lines and branches | slice 98.9% / 97.9%, agg 100% / 100%, top 99.1% / 98.6% | sign-off coverage, run 21, f7c8c62 | closed |
| One `make signoff` from an empty build folder | SIGNOFF PASS at every level, `make checks` PASS | PASS at every level and `make checks` PASS in one invocation from an empty build folder, 3 h 0 min | run 21, f7c8c62 | closed |
| Release 1.2: one `make signoff` from an empty build folder with the spares and minimum budgets | SIGNOFF PASS at every level, `make checks` PASS, `--release` PASS | run 28 with the RTL changes of fb3a725: aggregate SIGNOFF PASS; slice FAIL on `electrical` (nine scan-enable pins 325.6 ps against 320 at FF), fix in fd5eef2 not yet run; top not built | run 28, 24fb8a3 | open |
| Port budgets, maximum side, against flat figures | flat figure within its budget | every pin within its budget; closest the slice's scan outputs 615.8 / 620 ps and header inputs 638.0 / 670 ps (`runs/flat/budgets_slow.txt`) | flat timing, run 21, f7c8c62 | closed |
| Port budgets, minimum side | a budget per group | set at run 21's figures at FF less 20 ps, no higher than 0 (`doc/port_budgets.inc`); in run 21, before they were set, 914 pins in five groups read below 0, down to -13.8 ps on the slice's header inputs and -28.8 ps on the descriptor outputs | flat timing, run 21, f7c8c62; budgets at ea8dbea | open, no build against them yet |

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
60179ea in 38 minutes, beside run 28. The later commits change documents,
run records and the partition ECO (`flow/eco.tcl`, `flow/eco_steps.tcl`),
which CI does not run. The spare trial (`make spare-trial`,
`flow/spare_trial.py`) stays outside the build and CI; it ran at 3f48e95 on
run 26's slice (run 25).

`make -j4 signoff` builds every level from synthesis and runs sign-off on
each, then `make checks`. The slice routes on 8 threads and the aggregate
partition on 6, side by side, and the top on 12 once both are done. The ECO
stages run in rounds where needed (`flow/eco_rounds.sh`): a second
round repairs hold on the first round's extraction, and at the top it first
retunes the H-tree's taps. The top's ECO also matches its register branches to
the partitions' mean arrival again and repairs the partitions' port budgets on
its side (`flow/clock_top.tcl`, `flow/budgets_top.tcl`). A
partition's chain is synthesis, floorplan, global placement, the spare cells,
placement, scan stitching, the clock tree, global and detailed routing, the
final database, the hold and slew ECO, GDS and views (`make signoff-copp_slice`, likewise `copp_agg`). The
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
timing unless signoff/pending lists that side, `port_budgets_flat` for the
maximum and `port_budgets_min` for the minimum), the targets that sign-off does not measure,
the top's IR drop with each partition's current spread along its straps
(`flow/grid_top.tcl`), the scan shift simulation, and the spare cells
(`make spares`). `make grid-copp_top`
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
routed top.

Every level carries spare cells for a metal-only fix (doc/spec.rst, *Spare
cells*). The stage `spares-LEVEL` adds them to the globally placed database
(`flow/spares.py`), after the plan in `flow/spare_cells.csv`,
`flow/spare_levels.csv` and `flow/spare_units.csv`, and `place-LEVEL` goes on
from there. `make spares` (`checks/spares.py`) measures them on each level's
final database against the same plan, or on other databases given as
`SPARES_DBS="copp_slice=build/copp_slice/6_1_groute.odb"`, and prints the
utilization with and without them. `make doc-tables RUN=N` writes the integration notes'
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
tree as of the commit that last changed it. The latest release is 1.1, run 21
(`runs/21-clean-make-signoff.rst`): one uninterrupted `make signoff` from an
empty build folder on a fresh clone of f7c8c62. The targets table is on it.

Release 1.2 is being built and is not released. It adds spare cells at every
level, minimum port budgets for every partition port group, `pad_hold`'s
margin in the unit that OpenSTA reads, a match of the top's register branches
at FF, a tree stage that repeats exactly, global route repairing hold once on
its own parasitics, and the merged flow code. Its plan was reviewed before it
was built (doc/design_review.rst, R30 to R46). It also carries the two RTL
changes of fb3a725 and the testbench case that fails without them. What
stands:

* Run 28 (`runs/28-new-layout-rtl-fixes.rst`) is `make -j4 signoff` from an
  empty build folder on a fresh clone of 24fb8a3, with the RTL changes, the
  spares and the minimum budgets. The aggregate partition gave **SIGNOFF
  PASS** (28 checks, setup +7.2 ps, hold +2.6 ps, 52.20% with its spares,
  hold buffers 3.57%). The slice's sign-off failed `electrical`: nine
  scan-enable pins in `u_capture` reached 325.6 ps at FF against 320, behind a
  `BUFx24` with no larger size on a 79-load net. Everything else of the slice
  passed (setup +48.2 ps, hold +4.6 ps, 54.87% with its spares, hold buffers
  8.10%, bench, coverage, gate-level simulation and mutants), and make
  stopped there with the top at global route. The partition ECO now splits
  such a net and buffers its far half of loads (fd5eef2), which left no pin
  over the limit in a scratch session on run 28's database; no routed ECO has
  run with it yet.

* Run 22 (`runs/22-tree-stage-repeat.rst`) found why the slice's tree stage did
  not repeat. From one placed slice, two tree-stage sessions wrote
  byte-identical databases after each of their 13 steps up to the last
  detailed placement and differed only after `optimize_mirroring` (11,253 and
  11,252 cells mirrored). The command's result follows what the session did
  before it, not the database or the threads, which fits an order taken from
  memory addresses inside OpenROAD. It now runs in a session of its own
  (`flow/mirror.tcl`), in the placement, tree and top stitch stages, and four
  builds of the tree stage matched byte for byte. `flow/stage.py` also hashes
  the files that an input sources, such as the signoff SDC library, and
  `make signoff` writes the host and tool versions to `build/host.txt`.
* Run 23 (`runs/23-minimum-budget-trials.rst`) set the minimum budgets and
  measured their cost at global route. Run 27
  (`runs/27-top-eco-guards-on-estimates.rst`) ran the top's ECO with the budget
  guards, the FF match and the minimum-side repair on a top built from
  estimated partition views, which gives no release figure.
* Run 24 (`runs/24-partitions-with-spares.rst`) rebuilt both partitions with
  the spares and the first minima (20 ps below run 21's FF figures at every
  group). The aggregate partition gave **SIGNOFF PASS** (setup +36.0 ps, hold
  +3.7 ps, 52.36% with its 22 spare groups, every spare kind within 18.3 um of
  every row against 21). The slice routed with 0 violations and reached
  54.77% with its 28 groups on its final database (55.0% allowed), with hold
  buffers at 7.82% at global route; its ECO was stopped unfinished to end the
  session. The top was not built.
* Run 25 (`runs/25-spare-trial.rst`, `make spare-trial`) built a metal-only
  change from the meter group's spares on a routed slice: a buffer, an
  inverter, the AO22 mux, NOR2, XOR2, NAND2 and AOI21 feed a spare flop on the
  nearest clock leaf, which registers `q22 ? ~q23 : ~(q23 | q26)` of
  `u_meter.conformed_q`. Detailed route 74 minutes on four threads (13.2 GB),
  0 violations. Sign-off's `frozen` check with `base_layers`, `pins` and
  `outline` passed on `signoff/trials/copp_slice_spare_trial.toml` (0 cells
  added, removed, resized or moved, 310 nets rerouted), and failed on a copy
  with one filler removed. The routing check passed, DRC, LVS and timing were
  not run on the result, and it ran on run 26's slice, not on a release
  candidate's. Routing only the changed nets, with every other net held, left
  corner-spacing markers against held wires and was dropped. Run 26
  (`runs/26-spare-cells.rst`) built the spares at every level first.

The RTL is frozen as of 538a891 (see *RTL freeze* in doc/spec.rst). Two
changes since, at fb3a725, each have a failing testbench case as their reason
(`test_skip_slots` in the `poll` run, which fails on the RTL before them):
a slice's skipped header slot now starts after the low window of a one- to
three-beat header, and the aggregate partition's read holding register loads
on reads only.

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

Open (each with its figure in the runs' records):

* Release 1.2 as one uninterrupted `make signoff` from an empty build folder
  on a fresh clone, with SIGNOFF PASS at every level, `make checks` PASS and
  `--release` PASS. Run 28 stopped at the slice's sign-off (slew at nine
  scan-enable pins). The slew fix of fd5eef2 changes both partitions' ECO
  stages, so they and everything after them run again. The README's targets
  table stays on run 21, whose RTL lacks the two changes of fb3a725: the new
  RTL has a signed-off aggregate partition (run 28) and no signed-off slice
  or top yet.
* Hold-buffer figures from the corrected count. `checks/targets.py` now also
  counts the top's put-back feed-through buffers (`hold_budget_r<R>_<N>`) and
  fails on any other cell named `hold*`. The figures of run 21 in the table
  (7.83%, 4.07%, 5.91%) were taken by an older pattern that left out
  `pad_hold`'s cells, and its databases are gone. Run 28's partitions read
  8.10% and 3.57% with the corrected count; the top has no figure yet.
* The minimum side of the port budgets (signoff/pending, `port_budgets_min`).
  Each group takes run 21's flat figure at FF less 20 ps, and 25 ps more at an
  output, whose hold the partition's own session times more leniently than
  the figure; rounded down to 5 ps and no higher than 0 (*Minimum budgets* in
  doc/spec.rst). The slice's header and scan inputs get -35 ps, its station
  inputs -20 and outputs -50, `hdr_ready` -15 and scan outputs -5; the
  aggregate partition's station inputs -20 and outputs -65, descriptor
  outputs -75 and `fifo_read` -5. At global route they took the slice's hold
  buffers from 7.83% to 8.34% and the aggregate partition's from 4.07% to
  4.36% (run 23). No top has been built with them, so no group is shown to
  meet its minimum in flat timing. The descriptor outputs need no top or RTL
  change: their FF figure is `desc_data` into the FIFO memory and their SS
  figure `desc_valid` into the FIFO's level logic, so a pad inside the
  partition costs no maximum budget.
* Spare cells at every level. The aggregate partition carries them through
  sign-off (run 24), and a metal-only change on them passed the `frozen`
  check on run 26's slice (run 25). The slice's routed ECO database, GDS, DRC and LVS with
  them, and the top's, are not yet built; the top has them only at global
  route on estimated views (run 26).
* The top's register branches at FF. The FF match has run only on estimated
  partition views (run 27: -8.7 to +3.9 ps after two rounds), and its reach
  is about 6 to 7 ps a branch.
* The slice's utilization with the spares and the final minima together.
  With the first minima it read 54.77% at global route against 55.0%; the
  final minima add hold buffers at its 146 station outputs.

Known weaknesses, not targets:

* The top's register branches were matched at SS only. In run 21 they lay
  6.8 to 28.7 ps before the partitions at FF, where flat timing and sign-off
  judge the boundary holds (worst +10.2 ps). The routed ECO now also matches
  them at FF with SLVT delay buffers (`match_branches_fast`), which reach
  about 6 to 7 ps for a branch of six buffers, since no cell of the kit scales
  nearer the partitions' 1.54 from FF to SS than the SLVT buffers (1.66 to
  1.89). The partitions' minimum budgets are the contract: the tap retune and
  both branch matches stop where a partition pin's figure at FF would come
  within 10 ps of its minimum (35 ps at an output), so the branches will still
  lie up to about 20 ps early at FF. The routed timing writes every branch's
  offset at SS and FF with the reason its match stopped
  (`build/copp_top/7_eco.branches.rpt`). Run 27 ran it on an older routed top
  with estimated partition views only.
* The first ECO round times its budget repair with its new nets unwired. In
  run 20 two `HB1xp67` repeaters of the slew repair read 263 ps behind a slice
  output in the edited netlist and 374 ps once routed, and in run 21 such
  repeaters left four pins over their budgets after the first round. The
  second round repaired them both times, and the slice's scan outputs ended
  4.2 ps inside their budget in run 21.
* The budget repair's faster cells now keep a pin's figure at FF at its
  minimum budget plus the same guard as well as its hold slack, and a pin
  below its minimum gets a delay buffer on the top's side beside it
  (`repair_port_minima`). Run 27 found no such pin on estimated partition
  views, and the repair has acted only in sessions with its margin raised.
* Run 21's slice is not release 1.0's. The cause is `optimize_mirroring` in
  its tree stage (run 22), whose result follows the session's history. The
  step now runs in a session of its own, where it repeated in every trial, but
  the order inside the command was not read, since OpenROAD's source is not on
  the machine. Release 1.0 and 1.1 rebuilt with their own commits keep the old
  stage and may mirror differently again.
* `pad_hold` (`flow/hold_pad.tcl`) passed its margin to `find_timing_paths` in
  seconds, which OpenSTA reads in picoseconds, so it padded only endpoints
  below 0 ps. Since 5dd73d6 it converts the margin, and on the tree stage's
  databases it finds 44 slice and 62 aggregate endpoints below 10 ps where it
  found none. It pads an endpoint that meets hold but not the margin only
  while its setup slack is 60 ps or more. In the tree stage and global route of both partitions it added
  no cell, because the repair before it leaves none below the margin there
  (the aggregate partition's databases came out byte for byte the same; the
  slice's hold buffers read 7.83% and 7.75% at global route, because its tree
  stage's mirroring then differed from run to run, run 22). In run 24 the
  aggregate partition's ECO added no cell. Its effect on the slice's and the
  top's routed ECOs is not yet measured.
* Run 14's databases are gone, so its port groups could not be taken apart.
* A partition's second ECO round has not yet had to repair anything: in runs
  18 and 19 both partitions ended their first round with hold met once
  extracted.
* The top's first ECO round times its compensation and repairs on the final
  stage's extraction with new nets unwired. The second round corrects the taps
  within the range of the threshold flavours (about 5 to 10 ps a buffer). Its
  edited figure still uses the reference pin picked before the compensation.
* The slice's ECO routes clean only on its third attempt in runs 18 and 19
  (DRT-1231 twice), which is half of the slice's 76 minutes of ECO. The cause
  is not found. Every pin that the records name is an `SI` or `SE` pin of a
  scan flop on a net that the ECO did not reroute, and rerouting that net
  always cleared it. On a routed top, access points of existing pins did not
  move when the ECO placed 186 buffers beside flops, a routed database routed
  again unchanged gave 0 violations, and rerouting 359 flops' `D` nets gave no
  DRT-1231, so the flow was not changed. No routed slice has been probed yet.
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

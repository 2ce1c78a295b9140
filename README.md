# Consuegra-CoPP

Consuegra-CoPP is the control-plane policer and punt classifier of a switch
chip. Four classifier slices parse the headers that the ingress pipelines trap
toward the CPU, find each packet's class in a two-way hashed table backed by
masked rules, and meter the class. An aggregate partition applies a
protocol-group and a CPU-queue bucket to every conforming packet and sends a
64-bit descriptor to the CPU queue manager. It is built in ASAP7 at 850 MHz:
`copp_slice` hardened once and placed four times, `copp_agg`, and the top
`copp_top` on an L-shaped outline, with 20 SRAM macros.

<img src="runs/img/30_copp_top_overview.png" alt="The routed L of run 30: four slices, the aggregate partition, the memories, the spare cells and the H-tree in red with its tap buffers" width="800">

The routed top of run 30, drawn by `make picture-copp_top`: the four slices
along the south edge, the aggregate partition in the short arm, the 20
memories, the spare cells in purple, and the core clock's H-tree in red with
its tap buffers.

The design as it stands, with the RTL changes of fb3a725, is run 29: every
level gives **SIGNOFF PASS**, recorded and under `signoff run --release`,
and `make checks` passes (flat timing with the port budgets, the 30 target
rows, the grid estimate, the scan shift and the spare cells). Every partition
pin is within both its maximum and its minimum port budget, and
signoff/pending is empty. Run 29 went on from run 28's build folder, which
was one `make signoff` from an empty build folder; a stage reruns only when
the content of its inputs changes, so the partitions' stages up to their
final databases are run 28's, and their ECOs and everything after ran again.
It is therefore not a release: the latest release is 1.1 (run 21), whose RTL
lacks the two changes.

From an empty build folder on other hosts, `make -j4 signoff` of 68073ee
exited with status 2: the routed top's taps spread 20.6 ps at FF against the
20 ps target, and flat timing read the fillers of the top's netlist as black
boxes. The top's ECO now matches the taps at SS and FF, and the netlists leave
out cells without signal pins (`runs/30-clean-build-taps-at-ff.rst`). Run 30,
`make -j4 signoff` of the fixed tree from an empty build folder, is the check
of both; see *Status*, *Release 1.1* and *Release 1.0*.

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
Figures come from run 29 at b75eb2b (`runs/29-slew-split-signoff.rst`) unless
the row names another run.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Verdicts per 1,000 cycles (workload) | at least 1000 | 1000 | sign-off bench, run 29, b75eb2b | closed |
| Header to descriptor latency | at most 30 cycles | 28 | sign-off bench, run 29, b75eb2b | closed |
| Slice cells, synthesis and placement (`RULES` 24) | about 24,000 | 20,793 and 21,775 (27,464 placed after the tree and routing) | run 28, 24fb8a3; run 29 | estimate |
| Aggregate cells, synthesis and placement | about 18,000 | 17,896 and 18,791 (21,348 placed after routing) | run 28, 24fb8a3; run 29 | estimate |
| Top's own cells, synthesis and placement | about 10,000 | 4,309 and 4,936 (7,623 placed after routing) | run 28, 24fb8a3; run 29 | estimate |
| copp_slice sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, recorded; **PASS** under `--release` (29) | run 29, b75eb2b | closed |
| copp_agg sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, recorded; **PASS** under `--release` (29) | run 29, b75eb2b | closed |
| copp_top sign-off verdict | SIGNOFF PASS | **PASS**, 29 checks, recorded; **PASS** under `--release` (30) | run 29, b75eb2b | closed |
| Setup / hold slack, copp_slice (sign-off) | at least 0 | +48.2 / +4.7 ps | run 29, b75eb2b | closed |
| Setup / hold slack, copp_agg (sign-off) | at least 0 | +7.2 / +2.6 ps | run 29, b75eb2b | closed |
| Setup / hold slack, copp_top (sign-off) | at least 0 | +46.3 / +9.4 ps | run 29, b75eb2b | closed |
| Utilization, routed slice / aggregate | 54% / 52%, within one point | 54.88% / 52.20% with the spares (54.54% / 51.79% without) | checks/targets.py, run 29, b75eb2b | closed |
| Die area, slice / aggregate | at most 12,980 / 8,660 um2 | 12,949.8 / 8,622.0 | run 29, b75eb2b | closed |
| Spare cells at every level (doc/spec.rst, *Spare cells*) | 28 / 22 / 15 groups, each kind within 24 / 21 / 88 um of every row, utilization within 55.0% / 53.0% | 28 / 22 / 15 groups (280 / 220 / 150 cells); nearest cell of each kind within 20.3 to 21.2 um / 17.7 to 18.5 um / 78.4 to 80.3 um; 54.88% / 52.20%; in every level's GDS, DRC and LVS of sign-off; a metal-only change on them passed `frozen` on run 26's slice (run 25) | `make spares`, run 29, b75eb2b; run 25, 3f48e95 | closed; the trial was not repeated on run 29's slice |
| Channels between partitions | at most 12 um | 10.37 um (slices), 11.88 um (aggregate) | checks/targets.py, run 29, b75eb2b | closed |
| Tap arrival spread | at most 20 ps at every corner | 10.4 / 6.6 / 14.8 ps at SS / TT / FF after the routed ECO from an empty build folder, with the taps matched at SS and FF (`runs/reports/30_taps.rpt`); run 29 read 12.7 / 11.3 / 15.1 ps, and 68073ee from an empty build folder on another host 20.6 ps at FF | run 30, e726c6f | closed |
| Insertion delay (flat, SS) | at most 595 ps | 481.3 ps, latest register | flat timing, run 29, b75eb2b | closed |
| Mean register latency inside a partition (SS, from its clk pin) | at most 250 ps | slice 246.5 ps, aggregate 233.4 ps | views, run 29, b75eb2b | closed |
| Skew in a partition (flat, SS) | at most 80 ps | slice 48.1 ps, aggregate 21.8 ps | flat timing, run 29, b75eb2b | closed |
| Skew across the hierarchy (flat) | at most 100 ps | 56.3 ps at SS, 50.0 ps at FF | flat timing, run 29, b75eb2b | closed |
| Top's register branches against the partitions' mean arrival | reported, no limit (`runs/reports/29_branches.rpt`) | -8.6 to +10.8 ps at SS, -22.5 to -0.7 ps at FF | routed ECO, run 29, b75eb2b | reported |
| Flat hold across partition boundaries (FF) | no violation | every boundary met, worst +17.1 ps (`u_slice1` to the top) | flat timing, run 29, b75eb2b | closed |
| Flat setup (SS) and hold (FF) | at least 0 | +7.2 ps / +2.8 ps in both modes (`runs/flat/`, `runs/reports/29_flat_summary.txt`) | flat timing, run 29, b75eb2b | closed |
| SLVT cells | at most 35% of cells at every level | slice 4.9%, aggregate 5.2%, top 1.7% | checks/targets.py, run 29, b75eb2b | closed |
| Hold buffers | under 10% of cell area | slice 8.10%, aggregate 3.57%, top 3.59% (every cell that the flow inserts or puts back) | checks/targets.py, run 29, b75eb2b | closed |
| Static IR drop | 0.5% per partition, 2.5% at the top, 3% summed per rail at each partition | slice 0.237%, aggregate 0.448%, top 2.12% in sign-off; summed at each partition 1.82% to 2.29% (`runs/reports/29_targets.txt`) | sign-off ir and checks/targets.py, run 29, b75eb2b | closed |
| Slice to aggregate | at most 3 cycles | 3 for every slice (netlist trace of the routed top) | checks/targets.py, run 29, b75eb2b | closed |
| Mutants caught (of 30, control of 20) | 85%, 70% | slice 86.7% / 80%, agg 86.7% / 100%, top 86.7% / 100% | sign-off mutants, run 29, b75eb2b | closed |
| Coverage | 90% of lines and branches | slice 98.9% / 97.9%, agg 100% / 100%, top 99.2% / 98.6% | sign-off coverage, run 29, b75eb2b | closed |
| Port budgets, maximum side, against flat figures (SS) | flat figure within its budget | every pin within its budget; nearest the aggregate partition's station inputs 429.5 / 445 ps and the slice's header inputs 639.8 / 670 ps (`runs/flat/budgets_slow.txt`) | flat timing, run 29, b75eb2b | closed |
| Port budgets, minimum side, against flat figures (FF) | flat figure within its budget | every pin within its budget; nearest the slice's header inputs -16.2 / -35 ps and station outputs -14.6 / -50 ps (`runs/flat/budgets_fast.txt`) | flat timing, run 29, b75eb2b | closed |
| One `make signoff` from an empty build folder | SIGNOFF PASS at every level, `make checks` PASS | run 30: PASS at every level (recorded) and `make checks` PASS, from an empty build folder, restarted once four minutes in (`runs/30-clean-build-taps-at-ff.rst`); release 1.1 did it in one uninterrupted invocation (run 21) | run 30, e726c6f; run 21, f7c8c62 | closed |
| Release 1.2: one `make signoff` from an empty build folder with the spares and minimum budgets | SIGNOFF PASS at every level, `make checks` PASS, `--release` PASS | run 30 meets every figure but the top's `--release` run, which was not made, and it was restarted once four minutes in | run 30, e726c6f | open |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `.ci/run` installs pytest.

## Tests and builds

The test command is `bash .ci/run`. It runs the model's tests, sign-off's
lock, design, bench, coverage and mutant checks at every level, the
four-state reset check (`tests/xcheck/run.sh`), the slice's flow through
detailed placement with the floorplan, scan and spare cell checks, and sign-off's early
checks at every level. It passed on a clean clone with an empty HOME at
68073ee in 20 minutes. The later commits change the netlist writer
(`flow/final_steps.tcl`, used from the final stage on), the top's ECO and tap
procedures (`flow/eco_top.tcl`, `flow/eco_timing_top.tcl`,
`flow/clock_top.tcl`), flat timing and documents, none of which CI runs. The spare trial (`make spare-trial`,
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
routing attempt. Run 28, from an empty build folder, reached the end of the
slice's sign-off in 2 hours 29 minutes. Run 29, on run 28's build folder, ran
both ECOs again (the aggregate partition's 36 minutes, the slice's 56 over
two routing attempts), then the top from its tree to the end of its sign-off in
1 hour 35 minutes (detailed route 29, ECO 33) and `make checks` in 16.

`make checks` runs the project's own checks on the final databases: flat
timing in both modes at SS and FF (`make flat`, results and the partitions'
port budgets in `runs/flat/`, now those of run 29, with each group's worst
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
tree as of the commit that last changed it. The targets table is on run 29
(`runs/29-slew-split-signoff.rst`), the layout of the current RTL. The latest
release is 1.1, run 21 (`runs/21-clean-make-signoff.rst`): one uninterrupted
`make signoff` from an empty build folder on a fresh clone of f7c8c62, on the
RTL before fb3a725.

The tree since release 1.1 adds spare cells at every level, minimum port
budgets for every partition port group, `pad_hold`'s margin in the unit that
OpenSTA reads, a match of the top's register branches at FF, a tree stage
that repeats exactly, global route repairing hold once on its own parasitics,
and the merged flow code. Its plan was reviewed before it was built
(doc/design_review.rst, R30 to R46). It also carries the two RTL changes of
fb3a725 and the testbench case that fails without them, and the partition
ECO's slew split (fd5eef2). Release 1.2 is not made: no single `make
signoff` from an empty build folder has yet built this tree to the end.

* Run 30 (`runs/30-clean-build-taps-at-ff.rst`) is `make -j4 signoff` of the
  fixed tree (d48f2bc, and e726c6f for the top) from an empty build folder,
  restarted once four minutes in. On another host, 68073ee had ended with
  status 2 from an empty build folder: `make checks` read the routed top's
  taps 20.6 ps apart at FF against 20 ps, since the top's ECO matched the taps
  at SS only, and flat timing read the netlists' fillers as black boxes. The
  ECO now picks each tap delay buffer by its distance from the latest tap at
  both SS and FF, and its retune and the call for a second round judge the
  larger of the two spreads; the netlists leave out cells without signal pins,
  and flat timing fails on any cell without a timing model (seen to fail on
  the placement netlists, which hold the tap cells). On a top built from
  estimated partition views, at global route, the new compensation left the
  taps 11.5 ps apart at SS and 12.4 ps at FF, where 68073ee's left 9.2 and
  14.6 ps. In run 30 both partitions gave **SIGNOFF PASS** with run 29's
  figures, recorded and under `--release`. The top's ECO ran two rounds:
  the first left the routed taps 30.47 ps apart at SS and 16.21 ps at FF, and
  the second's retune swapped three buffers, after which the routed taps read
  10.4, 6.6 and 14.8 ps apart at SS, TT and FF (setup +45.39 ps, hold
  +10.53 ps in the ECO's own timing). The top's `7_eco.v` holds no filler.
  Flat timing passed in both modes at SS and FF with no black box (setup
  +7.2 ps, hold +2.8 ps, worst boundary hold +22.5 ps). The top's sign-off
  gave **SIGNOFF PASS** (29 checks, setup +42.4 ps, hold +9.1 ps), so every
  level of run 30 signs off. `make checks` then passed (taps 14.8 ps
  at FF against 20, the scan shift of 21 chains, the spares 80 of 80), so the
  build that failed on 68073ee now ends with every check passing.
* Run 29 (`runs/29-slew-split-signoff.rst`) is `make -j4 signoff` on a fresh
  clone of 1d144c5 in a copy of run 28's build folder. Every partition stage
  up to the final database was up to date by content; both partition ECOs and
  the top ran again. Every level gives **SIGNOFF PASS**, recorded (28, 28 and
  29 checks) and under `--release` (29, 29 and 30), and `make checks` passes.
  The slice's ECO split the 79-load scan-enable net (40 loads behind
  `slew_split_1`) and ended with 0 pins over the slew limit; its first
  routing attempt stopped on DRT-1231, the second routed clean. The aggregate
  partition's ECO wrote a database byte for byte run 28's. Every partition
  port group is within its minimum budget at FF, so `port_budgets_min` is
  closed and signoff/pending is empty. The first invocation stopped at the
  slice's sign-off because its pending row `copp_slice:electrical` had
  nothing left under it; the row was removed (b75eb2b) and make went on.
* Run 28 (`runs/28-new-layout-rtl-fixes.rst`) is `make -j4 signoff` from an
  empty build folder on a fresh clone of 24fb8a3, with the RTL changes, the
  spares and the minimum budgets. The aggregate partition gave **SIGNOFF
  PASS**. The slice's sign-off failed `electrical`: nine scan-enable pins in
  `u_capture` reached 325.6 ps at FF against 320, behind a `BUFx24` with no
  larger size on a 79-load net, which the ECO of fd5eef2 now splits. make
  stopped there with the top at global route.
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
  every level, on the RTL of fb3a725 (run 29).
* The layout of the current RTL (run 29): copp_slice, copp_agg and copp_top
  **SIGNOFF PASS**, recorded, and under `signoff run --release`, and `make
  checks` PASS. The top: setup +46.3 ps, hold +9.4 ps, IR 2.12% against 2.5%,
  0 DRC markers.
* Every partition pin within its maximum port budget at SS and its minimum
  port budget at FF in flat timing (run 29, `port budgets -max` and `-min`
  PASS). Release 1.0 had four pins over a maximum in three groups, which the
  top's ECO mended in release 1.1 by taking off feed-through hold buffers
  that hold does not need and speeding up the top's cells on a budget pin's
  worst path (`runs/reports/19_port_paths_slow.txt`). Each minimum is run
  21's flat figure at FF less 20 ps, and 25 ps more at an output (*Minimum
  budgets* in doc/spec.rst); flat timing fails on a pin beyond a budget
  unless signoff/pending lists that side, and signoff/pending is empty.
* The top's register branches: -8.6 to +10.8 ps about the partitions' mean
  arrival at SS and -22.5 to -0.7 ps at FF (run 29; run 21 at FF: -28.7 to
  -6.8 ps). Skew across the hierarchy 56.3 ps at SS and 50.0 ps at FF,
  insertion 481.3 ps, taps 12.7 / 11.3 / 15.1 ps at SS / TT / FF.
* Flat timing of run 29, both modes: setup +7.2 ps at SS, hold +2.8 ps at FF,
  every boundary hold met (worst +17.1 ps).
* Hold buffers under 10% at every level by the corrected count (every cell
  that the flow inserts or puts back, `hold_budget_r<R>_<N>` included; any
  other cell named `hold*` fails the row): slice 8.10%, aggregate 3.57%, top
  3.59% (run 29). Release 1.1's figures (7.83%, 4.07%, 5.91%) came from an
  older pattern that left out `pad_hold`'s cells.
* Spare cells at every level, in the GDS and through sign-off's DRC and LVS
  (run 29), measured by `make spares` against the plan: 28 / 22 / 15 groups,
  each kind within 21.2 / 18.5 / 80.3 um of every row against 24 / 21 / 88 um,
  and the slice at 54.88% and the aggregate partition at 52.20% with them.
* The top's grid meets sign-off's IR model, which joins a hardened partition's
  supply pin to the middle of each of its straps (run 17), and the grid
  estimate with the current spread (0.94% at most, run 29).
* The hand-off views of run 29 read back into OpenROAD at every level, corner
  and mode (`make check-views`, 18 of 18 sessions, with the same worst slacks
  as sign-off). The integration notes' tables are generated from run 29's
  top.

Open (each with its figure in the runs' records):

* Run 30's top under `signoff run --release`: not run.

* Release 1.2 as one uninterrupted `make signoff` from an empty build folder
  on a fresh clone, with SIGNOFF PASS at every level, `make checks` PASS and
  `--release` PASS. Run 29 gives every one of those verdicts, but on run 28's
  build folder; run 28 itself, from an empty folder, stopped at the slice's
  sign-off before the slew split existed.
* The spare trial (`make spare-trial`) ran on run 26's slice (run 25), with
  routing and the `frozen` check only; it has not been repeated on run 29's
  slice, nor followed by DRC, LVS and timing of the changed slice.

Known weaknesses, not targets:

* The top's register branches still lie up to 22.5 ps before the partitions
  at FF (run 29; 28.7 ps in run 21), where flat timing and sign-off judge the
  boundary holds (worst +17.1 ps). The routed ECO matches them at FF with
  SLVT delay buffers (`match_branches_fast`), which reach about 6 to 7 ps for
  a branch of six buffers, since no cell of the kit scales nearer the
  partitions' 1.54 from FF to SS than the SLVT buffers (1.66 to 1.89). The
  partitions' minimum budgets are the contract: the tap retune and both branch
  matches stop where a partition pin's figure at FF would come within 10 ps
  of its minimum (35 ps at an output), at the hold floor, or where SS would
  leave its target. `runs/reports/29_branches.rpt` gives each branch's offset
  at SS and FF with the reason its match stopped.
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
  aggregate partition's ECO added no cell, and in run 29 it padded no
  endpoint in any level's routed ECO.
* Run 14's databases are gone, so its port groups could not be taken apart.
* A partition's second ECO round has not yet had to repair anything: in runs
  18, 19 and 29 both partitions ended their first round with hold met once
  extracted.
* The top's first ECO round times its compensation and repairs on the final
  stage's extraction with new nets unwired. The second round corrects the taps
  within the range of the threshold flavours (about 5 to 10 ps a buffer). Its
  edited figure still uses the reference pin picked before the compensation.
* The slice's ECO routes clean only on its third attempt in runs 18 and 19
  (DRT-1231 twice), which is half of the slice's 76 minutes of ECO, and on its
  second in runs 28 and 29, whose first attempt stopped after about 7 minutes
  on `cfg_rdata[12]_reg/SE` both times. The cause is not found. Every pin that the records name is an `SI` or `SE` pin of a
  scan flop on a net that the ECO did not reroute, and rerouting that net
  always cleared it. On a routed top, access points of existing pins did not
  move when the ECO placed 186 buffers beside flops, a routed database routed
  again unchanged gave 0 violations, and rerouting 359 flops' `D` nets gave no
  DRT-1231, so the flow was not changed. No routed slice has been probed yet.
* `duplicates` still lists three pairs in the flow: the session headers of
  `flow/cts.tcl` and `flow/groute.tcl`, those of `flow/place.tcl` and
  `flow/path_summary.tcl`, and the verdict lines of the two floorplan checks,
  which are alike in shape only.
* The holding-register sequence of `test_skip_slots` (a low-word read, a
  write to another table, then a high-word read) fails on the aggregate
  partition's RTL before fb3a725 and passes after it; at a slice it passes on
  both RTLs, since the slice's holding register already loaded on reads
  only, so at the slice it guards against a regression and shows no fix.
* The slice's four-entry request queue is never filled by legal traffic,
  because credits come back within the round trip; it stays as a guard.

## Release 1.1

Release 1.1 is run 21's databases: every level built by one uninterrupted
`make -j4 signoff` from an empty build folder on a fresh clone of f7c8c62,
from 17:36 to 20:35, on the RTL before fb3a725. Its figures are in
`runs/21-clean-make-signoff.rst` and in the table below. Its partitions are built by the same stages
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

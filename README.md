# Consuegra-CoPP

Consuegra-CoPP is the control-plane policer and punt classifier of a switch
chip. Four classifier slices parse the headers that the ingress pipelines trap
toward the CPU, find each packet's class in a two-way hashed table backed by
masked rules, and meter the class. An aggregate partition applies a
protocol-group and a CPU-queue bucket to every conforming packet and sends a
64-bit descriptor to the CPU queue manager. It is built in ASAP7 at 850 MHz:
`copp_slice` hardened once and placed four times, `copp_agg`, and the top
`copp_top` on an L-shaped outline, with 20 SRAM macros.

<img src="runs/img/17_copp_top_overview.png" alt="The routed L of run 17: four slices, the aggregate partition, the memories, and the H-tree in red with its tap buffers" width="800">

The routed top of run 17, drawn by `make picture-copp_top`: the four slices
along the south edge, the aggregate partition in the short arm, the 20
memories, and the core clock's H-tree in red with its tap buffers. Every
level stands on the final port budgets.

In run 17 every level gives **SIGNOFF PASS**: copp_slice and copp_agg as
built by run 16's `make signoff` from a clean checkout, and copp_top rebuilt
on them with a grid made for sign-off's IR model and a tap retune in its ECO.
`make checks` passes as well (flat timing, the 30 target rows, the grid
estimate and the scan shift). These results come from run 16's build folder
and several invocations of make, so one `make signoff` from an empty build
folder with SIGNOFF PASS at every level is still open. See *Status* and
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
| Verdicts per 1,000 cycles (workload) | at least 1000 | 1000 | sign-off bench, run 16, 3600f77 | closed |
| Header to descriptor latency | at most 30 cycles | 28 | sign-off bench, run 16, 3600f77 | closed |
| Slice cells, synthesis and placement (`RULES` 24) | about 24,000 | 20,819 and 21,467 (27,015 placed after the tree and routing, run 16) | run 08, afcb2fa; run 16, b9f7872 | estimate |
| Aggregate cells, synthesis and placement | about 18,000 | 17,869 and 18,549 (21,340 placed after routing, run 16) | run 08, afcb2fa; run 16, b9f7872 | estimate |
| Top's own cells, synthesis and placement | about 10,000 | 4,309 and 4,788 (7,847 placed after routing) | run 17, eaf7e97 | estimate |
| copp_slice sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, recorded; **PASS** under `--release` (29) | run 16, b9f7872 with the ECO scripts of 9a708cb | closed |
| copp_agg sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, recorded; **PASS** under `--release` (29) | run 16, b9f7872 with the ECO scripts of 9a708cb | closed |
| copp_top sign-off verdict | SIGNOFF PASS | **PASS**, 29 checks, recorded; **PASS** under `--release` (30) | run 17, eaf7e97 on run 16's partitions | closed |
| Setup / hold slack, copp_slice (sign-off) | at least 0 | +12.9 / +3.1 ps | run 16, 9a708cb | closed |
| Setup / hold slack, copp_agg (sign-off) | at least 0 | +35.9 / +3.5 ps | run 16, 9a708cb | closed |
| Setup / hold slack, copp_top (sign-off) | at least 0 | +49.7 / +10.1 ps | run 17, eaf7e97 | closed |
| Utilization, routed slice / aggregate | 54% / 52% | 54.42% / 52.10% | run 16, 9a708cb | closed |
| Die area, slice / aggregate | at most 12,980 / 8,660 um2 | 12,949.8 / 8,622.0 | run 16, 9a708cb | closed |
| Channels between partitions | at most 12 um | 10.37 um (slices), 11.88 um (aggregate) | checks/targets.py, run 17, eaf7e97 | closed |
| Tap arrival spread | at most 20 ps | 9.8 / 9.5 / 10.1 ps at SS / TT / FF after the routed ECO's compensation and retune (`runs/reports/17_taps.rpt`) | run 17, eaf7e97 | closed |
| Insertion delay (flat, SS) | at most 595 ps | 454.8 ps, latest register | flat timing, run 17, eaf7e97 | closed |
| Mean register latency inside a partition (SS, from its clk pin) | at most 250 ps | slice 240.4 ps, aggregate 229.6 ps | views, run 16, 9a708cb | closed |
| Skew in a partition (flat, SS) | at most 80 ps | slice 32.4 ps, aggregate 22.2 ps | flat timing, run 17, eaf7e97 | closed |
| Skew across the hierarchy (flat) | at most 100 ps | 42.4 ps at SS, 41.5 ps at FF | flat timing, run 17, eaf7e97 | closed |
| Flat hold across partition boundaries (FF) | no violation | every boundary met, worst +11.0 ps (`u_agg` to the top) | flat timing, run 17, eaf7e97 | closed |
| Flat setup (SS) and hold (FF) | at least 0 | +12.9 ps / +4.7 ps in both modes (`runs/flat/`, `runs/reports/17_flat_summary.txt`) | flat timing, run 17, eaf7e97 | closed |
| Hold buffers | under 10% of cell area | slice 7.83%, aggregate 4.07%, top 6.92% | checks/targets.py, run 17, eaf7e97 | closed |
| Static IR drop | 0.5% per partition, 2.5% at the top, 3% summed per rail at each partition | slice 0.237%, aggregate 0.448% (run 16); top 2.12% VDD and 2.11% VSS in sign-off, worst at the FIFO memory; summed at each partition 1.56% to 2.26% | sign-off ir and checks/targets.py, run 17, eaf7e97 | closed |
| Slice to aggregate | at most 3 cycles | 3 for every slice (netlist trace of the routed top) | checks/targets.py, run 17, eaf7e97 | closed |
| Mutants caught (of 30, control of 20) | 85%, 70% | slice 87% / 80%, agg 87% / 100% (run 16); top 87% / 100% | sign-off mutants, run 17, eaf7e97 | closed |
| Coverage | 90% of lines and branches | slice 98.9% / 97.9%, agg 100% / 100%, top 99.1% / 98.6% | sign-off coverage, run 16, 3600f77 | closed |
| One `make signoff` from an empty build folder | SIGNOFF PASS at every level, `make checks` PASS | not run on this tree; run 16 (clean) had the top OPEN on ir, run 17 passes everywhere in run 16's build over several invocations | run 16, b9f7872; run 17, eaf7e97 | open |
| Port budgets, maximum side, against flat figures | flat figure within its budget | three groups over: slice header inputs 740.0 / 670 ps, slice scan outputs 686.1 / 620 ps, aggregate station inputs 472.7 / 445 ps; flat setup met (`runs/flat/budgets_slow.txt`) | flat timing, run 17, eaf7e97 | open |
| Port budgets, minimum side | a budget per group | left at 0; flat figures at FF down to -13.0 and -28.1 ps, judged by flat boundary hold (all met) | flat timing, run 17, eaf7e97 | open |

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
f99ea32 in 18 minutes. The commits after it
change documents, run records and signoff/pending only.

`make -j4 signoff` builds every level from synthesis and runs sign-off on
each, then `make checks`. The slice routes on 8 threads and the aggregate
partition on 6, side by side, and the top on 12 once both are done. The ECO
stages run in rounds where needed (`flow/eco_rounds.sh`): a second
round repairs hold on the first round's extraction, and at the top it first
retunes the H-tree's taps. A
partition's chain is synthesis, floorplan, placement, scan stitching, the
clock tree, global and detailed routing, the final database, the hold and
slew ECO, GDS and views (`make signoff-copp_slice`, likewise `copp_agg`). The
top waits for both partitions' views and GDS, so that it is assembled from
exactly what their own sign-off judges, and `make gds-copp_top` takes it
through its routed ECO (tap compensation and retune, slew and hold) to the assembled GDS
of the L. The bump map is regenerated from the top's grid before its
sign-off. Run 16 ran `make signoff` from a clean checkout in two invocations
in one build folder: 3 hours 6 minutes until it was stopped in the top's ECO
(whose setup check was then corrected), and 1 hour 45 minutes from there to
the end of `make checks`. Its stages add up to about 4 hours 30 minutes in
one invocation: the slice about 2 hours 20 minutes to its views (84 minutes
of detailed route, 37 of ECO), the top about 1 hour 15 minutes from its
floorplan to its GDS (18 minutes of detailed route, 39 of ECO in two rounds),
the top's sign-off about 50 minutes and `make checks` about 12. In run 17
the top took 45 minutes from its floorplan to its final database (at 12781dd,
beside the partitions' sign-off runs), 15 for its ECO in two rounds, 17 for
its sign-off and 15 for `make checks`.

`make checks` runs the project's own checks on the final databases: flat
timing in both modes at SS and FF (`make flat`, results and the partitions'
port budgets in `runs/flat/`, now those of run 17), the targets that sign-off does not measure,
the top's IR drop with each partition's current spread along its straps
(`flow/grid_top.tcl`), and the scan shift simulation. `make grid-copp_top`
gives that estimate on the top's grid alone, and also with sign-off's model,
which feeds each partition at the middle of its straps. `make groute_parasitics-copp_top` and `make
flat FLAT_TOP_STAGE=6_1_groute` give flat timing of a top that is only
globally routed, which is how the port budgets were measured. `make views`
writes the hand-off views of every level (GDS, LEF, Liberty at three corners
with each partition's measured register latency, netlist, SPEF, SDC for each
mode), listed in doc/integration.rst, and `make picture-copp_top` draws the
routed top. `make doc-tables RUN="run N"` writes the integration notes'
generated tables from the routed top: `flow/tap_table.py` the taps
(`doc/taps.inc`, from the tap report), `flow/pin_table.py` the pin timing
(`doc/top_pins.inc`, from the top's Liberty views), and `flow/outline_table.py`
the outline, placements and pin groups (`doc/top_outline.inc`,
`doc/top_pin_groups.inc`, from the top's database) and the mean clock arrival
that the top's budgets count from (`doc/top_arrival.inc`, from the views). A stage reruns only when the content of its inputs or its
command changes, and `STAGE_DRY_RUN=1 make TARGET` lists the stages that
would run. `make help` lists the stages.

## Status

Figures come from the runs and commits in the table; this text describes the
tree as of the commit that last changed it. The latest results are run 17
(`runs/17-copp-top-grid-and-taps.rst`): the top rebuilt in run 16's build
folder on run 16's partitions, at 12781dd and 945df43, with its ECO, sign-off
and `make checks` at eaf7e97. Run 16 (`runs/16-clean-make-signoff.rst`) is
the last `make signoff` from a clean checkout, and the partitions' databases,
views and GDS are still its own.

The RTL is frozen as of 538a891 (see *RTL freeze* in doc/spec.rst). No change
to `rtl/` was needed since.

Closed:

* RTL of every level at full size (`RULES` 24), with the testbench's twelve
  runs passing at every level, coverage above 97%, and the mutant bar met at
  every level (the top's at 26 of 30).
* copp_slice and copp_agg: **SIGNOFF PASS** in run 16 on the second rebudget
  of the ports, at their locked outlines, recorded, and again under
  `signoff run --release`. Their sign-off ran again at 945df43 and passed.
* copp_top: **SIGNOFF PASS** in run 17, 29 checks, recorded. Setup +49.7 ps,
  hold +10.1 ps, IR 2.12% on VDD and 2.11% on VSS against 2.5%, 0 DRC
  markers.
* The top's grid meets sign-off's IR model, which joins a hardened partition's
  supply pin to the middle of each of its straps. An M8 pair over each
  partition stands on that line, the stacks there have four cut rows, and M9
  runs at a twelfth of the slice pitch. In run 16 the grid read 4.50% there.
* The taps spread 9.8 / 9.5 / 10.1 ps at SS / TT / FF (run 17, 21.7 ps at SS in
  run 16). The ECO's second round swaps the tree's buffers between threshold
  flavours on the first round's extraction, which keeps every wire.
* The partitions' ECO times the nets that its repairs change from placement
  estimates (run 16).
* Flat timing of run 17, both modes: setup +12.9 ps at SS, hold +4.7 ps at FF,
  every boundary hold met (worst +11.0 ps), skew across the hierarchy 42.4 ps,
  insertion 454.8 ps, skew in the partitions 32.4 ps at most.
* `make checks` passes in run 17: 30 of 30 target rows (summed IR 2.26% at
  most), the grid estimate with the current spread (0.93% at most) and the scan
  shift of all 21 chains.

Open (each with its figure in signoff/pending and the runs' records):

* One `make signoff` from an empty build folder with SIGNOFF PASS at every
  level. Run 16 was one, with the top OPEN on IR; run 17 passes everywhere
  but reused run 16's build and ran in several invocations.
* Three port groups exceed their maximum budgets in run 17's flat figures
  (the slice's header inputs 740.0 against 670 ps and its scan outputs 686.1
  against 620, the aggregate partition's station inputs 472.7 against 445),
  while flat setup is met. A rebudget needs another rebuild of both
  partitions.
* The minimum side of the port budgets stays at 0, judged by flat timing.
* The partitions' ECO now runs in rounds (`flow/eco_rounds.sh`) as the top's
  does. Run 16's partitions ran one round, so the partitions' ECO stamps in
  run 16's build are stale, and a second round on a partition has run only
  where nothing needed repair (the aggregate partition's run-16 database,
  outside make, 87 s).
* The top's first ECO round times its compensation and repairs on the final
  stage's extraction with new nets unwired. The second round corrects the taps
  within the range of the threshold flavours (about 5 to 10 ps a buffer).
* Repeated code that `duplicates` lists in the flow: the chain ordering of
  `flow/scan_stitch.py` in `flow/scan_stitch_top.py`, the filler step in three
  scripts, the library loading in `flow/libs.tcl` and `flow/corners.tcl`.
* The slice's four-entry request queue is never filled by legal traffic,
  because credits come back within the round trip; it stays as a guard.
* The integration notes' outline, placements, pin groups and mean clock
  arrival are now generated from the top's database and views
  (`flow/outline_table.py`). Until then they held run 09's figures, which
  the later outline (479.520 um wide, not 481.248), the clock pin (x 181.776,
  not 234.924) and the scan ports beside their partitions had left behind.

## Release 1.0

Release 1.0 is run 17's databases: copp_slice and copp_agg from run 16 at
b9f7872 (ECO scripts of 9a708cb), and copp_top at eaf7e97. Until run 17 it
was run 16 at 3600f77, whose top failed the release bar on IR. Every figure in
the table above comes from those runs. `signoff run --release` on each level:

| Level | `--release` verdict | Report |
|---|---|---|
| copp_slice | SIGNOFF PASS, 29 checks (run 16) | `runs/reports/16_copp_slice_release.txt` |
| copp_agg | SIGNOFF PASS, 29 checks (run 16) | `runs/reports/16_copp_agg_release.txt` |
| copp_top | SIGNOFF PASS, 30 checks (run 17) | `runs/reports/17_copp_top_release.txt` |

The pending rows are `make_signoff`, `port_budgets_min` and
`port_budgets_flat`. The release does not rest on one `make signoff` from an
empty build folder, which is the open `make_signoff` row.

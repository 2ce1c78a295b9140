# Consuegra-CoPP

Consuegra-CoPP is the control-plane policer and punt classifier of a switch
chip. Four classifier slices parse the headers that the ingress pipelines trap
toward the CPU, find each packet's class in a two-way hashed table backed by
masked rules, and meter the class. An aggregate partition applies a
protocol-group and a CPU-queue bucket to every conforming packet and sends a
64-bit descriptor to the CPU queue manager. It is built in ASAP7 at 850 MHz:
`copp_slice` hardened once and placed four times, `copp_agg`, and the top
`copp_top` on an L-shaped outline, with 20 SRAM macros.

<img src="runs/img/16_copp_top_overview.png" alt="The routed L of run 16: four slices, the aggregate partition, the memories, and the H-tree in red with its tap buffers" width="800">

The routed top of run 16, drawn by `make picture-copp_top`: the four slices
along the south edge, the aggregate partition in the short arm, the 20
memories, and the core clock's H-tree in red with its tap buffers. Run 16 is
`make signoff` from a clean checkout, and every level in it stands on the
final port budgets.

The design is **not signed off**. In run 16 both partitions pass sign-off
(**SIGNOFF PASS**, and again under `--release`), and the top's sign-off is
**SIGNOFF OPEN**: 28 checks pass, among them slack, electrical, drc, lvs and
routing, and only the IR check is open. Sign-off's IR check reads 4.5% at the partitions against
the top's 2.5%, because it places each partition's current at the centres of
its supply straps; that item is open as a tool row, and the project's own
estimate with the current spread along the straps stands in. The routed taps
spread 21.7 ps at SS against 20 ps, so `make checks` fails. See *Status* and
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
| Top's own cells, synthesis and placement | about 10,000 | 4,309 and 4,753 (8,098 placed after routing, run 16) | run 12, 0ec3133; run 16, 3600f77 | estimate |
| copp_slice sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, recorded; **PASS** under `--release` (29) | run 16, b9f7872 with the ECO scripts of 9a708cb | closed |
| copp_agg sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, recorded; **PASS** under `--release` (29) | run 16, b9f7872 with the ECO scripts of 9a708cb | closed |
| copp_top sign-off verdict | SIGNOFF PASS | **OPEN**, 28 checks pass, ir open as a tool row, recorded; **FAIL** under `--release` (ir) | run 16, 3600f77 | open |
| Setup / hold slack, copp_slice (sign-off) | at least 0 | +12.9 / +3.1 ps | run 16, 9a708cb | closed |
| Setup / hold slack, copp_agg (sign-off) | at least 0 | +35.9 / +3.5 ps | run 16, 9a708cb | closed |
| Setup / hold slack, copp_top (sign-off) | at least 0 | +45.8 / +10.5 ps | run 16, 3600f77 | closed |
| Utilization, routed slice / aggregate | 54% / 52% | 54.42% / 52.10% | run 16, 9a708cb | closed |
| Die area, slice / aggregate | at most 12,980 / 8,660 um2 | 12,949.8 / 8,622.0 | run 16, 9a708cb | closed |
| Channels between partitions | at most 12 um | 10.37 um (slices), 11.88 um (aggregate) | checks/targets.py, run 16, 3600f77 | closed |
| Tap arrival spread | at most 20 ps | **21.7** / 15.9 / 14.0 ps at SS / TT / FF after the routed ECO's compensation (`runs/reports/16_taps.rpt`) | run 16, 3600f77 | open |
| Insertion delay (flat, SS) | at most 595 ps | 461.3 ps, latest register | flat timing, run 16, 3600f77 | closed |
| Mean register latency inside a partition (SS, from its clk pin) | at most 250 ps | slice 240.4 ps, aggregate 229.6 ps | views, run 16, 9a708cb | closed |
| Skew in a partition (flat, SS) | at most 80 ps | slice 32.4 ps, aggregate 22.2 ps | flat timing, run 16, 3600f77 | closed |
| Skew across the hierarchy (flat) | at most 100 ps | 45.5 ps at SS, 38.3 ps at FF | flat timing, run 16, 3600f77 | closed |
| Flat hold across partition boundaries (FF) | no violation | every boundary met, worst +6.6 ps (`u_agg` to the top) | flat timing, run 16, 3600f77 | closed |
| Flat setup (SS) and hold (FF) | at least 0 | +12.9 ps / +4.7 ps in both modes (`runs/flat/`, `runs/reports/16_flat_summary.txt`) | flat timing, run 16, 3600f77 | closed |
| Hold buffers | under 10% of cell area | slice 7.83%, aggregate 4.07%, top 9.04% | checks/targets.py, run 16, 3600f77 | closed |
| Static IR drop | 0.5% per partition, 2.5% at the top, 3% summed per rail at each partition | slice 0.237%, aggregate 0.448%; top 4.50% VDD and 4.28% VSS in sign-off, which places each partition's current at its straps' centres; 1.98% and 1.68% with the current spread along the straps (`flow/grid_top.tcl`), so 2.43% summed at the aggregate partition | sign-off ir and `make checks`, run 16, 3600f77 | open (tool row) |
| Slice to aggregate | at most 3 cycles | 3 for every slice (netlist trace of the routed top) | checks/targets.py, run 16, 3600f77 | closed |
| Mutants caught (of 30, control of 20) | 85%, 70% | slice 87% / 80%, agg 87% / 100%, top 87% / 100% | sign-off mutants, run 16, 3600f77 | closed |
| Coverage | 90% of lines and branches | slice 98.9% / 97.9%, agg 100% / 100%, top 99.1% / 98.6% | sign-off coverage, run 16, 3600f77 | closed |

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
3600f77 in 24 minutes, beside run 16's sign-off runs. The commits after it
change documents, run records and signoff/pending only.

`make -j4 signoff` builds every level from synthesis and runs sign-off on
each, then `make checks`. The slice routes on 8 threads and the aggregate
partition on 6, side by side, and the top on 12 once both are done. The ECO
stages run in rounds where needed (`flow/eco_rounds.sh` at the top): a second
round repairs hold on the first round's extraction. A
partition's chain is synthesis, floorplan, placement, scan stitching, the
clock tree, global and detailed routing, the final database, the hold and
slew ECO, GDS and views (`make signoff-copp_slice`, likewise `copp_agg`). The
top waits for both partitions' views and GDS, so that it is assembled from
exactly what their own sign-off judges, and `make gds-copp_top` takes it
through its routed ECO (tap compensation, slew and hold) to the assembled GDS
of the L. The bump map is regenerated from the top's grid before its
sign-off. Run 16 ran `make signoff` from a clean checkout in two invocations
in one build folder: 3 hours 6 minutes until it was stopped in the top's ECO
(whose setup check was then corrected), and 1 hour 45 minutes from there to
the end of `make checks`. Its stages add up to about 4 hours 30 minutes in
one invocation: the slice about 2 hours 20 minutes to its views (84 minutes
of detailed route, 37 of ECO), the top about 1 hour 15 minutes from its
floorplan to its GDS (18 minutes of detailed route, 39 of ECO in two rounds),
the top's sign-off about 50 minutes and `make checks` about 12.

`make checks` runs the project's own checks on the final databases: flat
timing in both modes at SS and FF (`make flat`, results and the partitions'
port budgets in `runs/flat/`, now those of run 16), the targets that sign-off does not measure,
the top's IR drop with each partition's current spread along its straps
(`flow/grid_top.tcl`, which stands in for sign-off's IR check at the
partitions, see *Status*), and the scan shift simulation. `make grid-copp_top`
gives the same estimate on the top's grid alone. `make groute_parasitics-copp_top` and `make
flat FLAT_TOP_STAGE=6_1_groute` give flat timing of a top that is only
globally routed, which is how the port budgets were measured. `make views`
writes the hand-off views of every level (GDS, LEF, Liberty at three corners
with each partition's measured register latency, netlist, SPEF, SDC for each
mode), listed in doc/integration.rst, and `make picture-copp_top` draws the
routed top. A stage reruns only when the content of its inputs or its
command changes, and `STAGE_DRY_RUN=1 make TARGET` lists the stages that
would run. `make help` lists the stages.

## Status

Figures come from the runs and commits in the table; this text describes the
tree as of the commit that last changed it. The latest results are run 16:
`make signoff` from a clean clone of b9f7872 in an empty build folder, with
the checkout advanced for the partitions' ECO (9a708cb) and, after the first
invocation stopped in the top's ECO, for the top's ECO (3600f77). `make
views` and `make picture-copp_top` ran after it in the same build, and at
3600f77 `STAGE_DRY_RUN=1 make gds-copp_top views picture-copp_top` then listed
no stage to run.
The record is `runs/16-clean-make-signoff.rst`.

The RTL is frozen as of 538a891 (see *RTL freeze* in doc/spec.rst). No change
to `rtl/` was needed since.

Closed:

* RTL of every level at full size (`RULES` 24), with the testbench's twelve
  runs passing at every level, coverage above 97%, and the mutant bar met at
  every level (the top's at 26 of 30).
* copp_slice and copp_agg: **SIGNOFF PASS** in run 16 on the second rebudget
  of the ports, at their locked outlines, recorded, and again under
  `signoff run --release`.
* The partitions' ECO times the nets that its repairs change from placement
  estimates. Before, a net that the slew repair split kept its old extraction,
  and run 15's slice read +35.8 ps of hold on a path that routed at -2.1 ps.
  In run 16 the slice's ECO routed on its first attempt and read +3.13 ps.
* The top's ECO repairs hold in a second round on its first round's
  extraction when that still misses (run 16: -3.80 ps, one scan path, then
  +10.08 ps with one buffer).
* copp_top: **SIGNOFF OPEN** in run 16 (recorded): every check passes but the
  IR check, which stands as a tool row. Setup +45.8 ps, hold +10.5 ps, 0 DRC
  markers.
* Flat timing of run 16, both modes: setup +12.9 ps at SS, hold +4.7 ps at FF,
  every boundary hold met (worst +6.6 ps), skew across the hierarchy 45.5 ps,
  insertion 461.3 ps, skew in the partitions 32.4 ps at most.
* The top's grid with the current spread along the partitions' straps: 1.98%
  VDD and 1.68% VSS at most on run 16, within the top's 2.5% share.
* Scan shift: all 21 chains return their pattern (run 16).

Open (each with its figure in signoff/pending and the runs' records):

* Sign-off's IR check at the top reads 4.50% on VDD and 4.28% on VSS (run 16,
  and the same with signoff 1.6d on run 14's top). It gives a hardened
  partition's supply pin one node tied to the centre of each of its pin
  shapes, so each slice's 46 mA enters along one line across its middle. This
  is a `tool:` row in signoff/pending. The project's own estimate, which
  spreads each partition's current along its straps as its cells draw it,
  stands in (`make checks`). For the same reason `checks/targets.py` fails its
  ten summed-IR rows, which add sign-off's top figure to each partition's own.
* The taps spread 21.7 ps at SS once routed (run 16), against 20 ps, so `make
  checks` fails. The compensation chose its cells on timing in which the new
  buffers' nets had no wires, and `group2` took a buffer that put it 7 ps
  later than predicted. An experiment outside make with the compensation's
  nets timed from placement estimates gave 18.9 ps at SS, but 768 hold
  buffers instead of 444, which likely breaks the top's 10% hold-buffer share;
  it is not in the flow (`runs/16-clean-make-signoff.rst`).
* One `make signoff` with SIGNOFF PASS at every level: run 16 took two
  invocations, and the top is OPEN.
* Three port groups exceed their maximum budgets in run 16's flat figures
  (the slice's header inputs 744.7 against 670 ps, the aggregate partition's
  station inputs 468.0 against 445 and its scan outputs 685.3 against 570),
  while flat setup is met. A rebudget needs another rebuild of both
  partitions.
* The minimum side of the port budgets stays at 0, judged by flat timing.
* The partitions' ECO recipe runs one round; `flow/eco.tcl` writes its
  extracted hold, and the partitions join `flow/eco_rounds.sh` at their next
  rebuild, since the change would void run 16's stamps.
* The top's first ECO round still times its compensation and repairs on the
  final stage's extraction with new nets unwired; the second round covers
  hold, not the taps.
* Repeated code that `duplicates` lists in the flow: the chain ordering of
  `flow/scan_stitch.py` in `flow/scan_stitch_top.py`, the filler step in three
  scripts, the library loading in `flow/libs.tcl` and `flow/corners.tcl`.
* The slice's four-entry request queue is never filled by legal traffic,
  because credits come back within the round trip; it stays as a guard.

## Release 1.0

Release 1.0 is run 16 at 3600f77 (flow and constraints; later commits change
documents, records and signoff/pending). Every figure in the table above
comes from run 16 unless its row names another run. `signoff run --release`
on each level of run 16's build:

| Level | `--release` verdict | Report |
|---|---|---|
| copp_slice | SIGNOFF PASS, 29 checks | `runs/reports/16_copp_slice_release.txt` |
| copp_agg | SIGNOFF PASS, 29 checks | `runs/reports/16_copp_agg_release.txt` |
| copp_top | SIGNOFF FAIL, 29 checks pass, ir fails | `runs/reports/16_copp_top_release.txt` |

The design is **not signed off**: the top fails the release bar on sign-off's
IR check, which stays in signoff/pending as a tool row, and `make checks`
fails on the tap spread at SS. The pending rows are `copp_top:ir`,
`make_signoff`, `port_budgets_min`, `tap_spread`, `ir_sum` and
`port_budgets_flat`.

# Consuegra-CoPP

Consuegra-CoPP is the control-plane policer and punt classifier of a switch
chip. Four classifier slices parse the headers that the ingress pipelines trap
toward the CPU, find each packet's class in a two-way hashed table backed by
masked rules, and meter the class. An aggregate partition applies a
protocol-group and a CPU-queue bucket to every conforming packet and sends a
64-bit descriptor to the CPU queue manager. It is built in ASAP7 at 850 MHz:
`copp_slice` hardened once and placed four times, `copp_agg`, and the top
`copp_top` on an L-shaped outline, with 20 SRAM macros.

<img src="runs/img/09_copp_top_assembled.png" alt="copp_top assembled on its L with the routed partitions (run 09)" width="420">

The design is **not signed off**. See *Status* for what passes and what is
open, and *Targets and measured results* for the run and commit of every
figure.

## Documents

| File | Contents |
|---|---|
| doc/interface.rst | Ports, registers, formats and algorithms as seen from outside |
| doc/spec.rst | The specification: partitions, pipelines, clocks, resets, floorplan, budgets |
| doc/design_review.rst | Review findings with their fixes and the tests or runs that cover them |
| runs/runs.rst | Table of runs; one record per run that decided something |

## Targets and measured results

Timing is at SS (0.63 V, 100 C) with 5% derates and 35 ps setup uncertainty,
hold at FF. Every SRAM timing figure rests on the memories' typical-only
models and is an estimate. Sign-off figures come from `signoff run`; the
others from the flow's reports or the project's checks named in the table.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Verdicts per 1,000 cycles (workload) | at least 1000 | 1000 | sign-off bench, run 08, 4055a85 | closed |
| Header to descriptor latency | at most 30 cycles | 28 | sign-off bench, run 08, 4055a85 | closed |
| Slice cells, synthesis and placement (`RULES` 24) | about 24,000 | 20,819 and 21,467 | run 08, afcb2fa | estimate |
| Aggregate cells, synthesis and placement | about 18,000 | 17,869 and 18,549 | run 08, afcb2fa | estimate |
| Top's own cells, synthesis and placement | about 10,000 | 4,309 and 4,862 | run 09, f84ac7a | estimate |
| Placed WNS, copp_slice / copp_agg / copp_top | at least -59 ps | 0 (worst +103.5) / -5.2 / 0 (worst +5.5) ps | run 08, afcb2fa; run 09, f84ac7a | closed |
| copp_slice sign-off verdict | SIGNOFF PASS | **PASS**, 27 checks | run 08, 4055a85 | closed |
| copp_agg sign-off verdict | SIGNOFF PASS | **PASS**, 27 checks | run 08, 1ef501c | closed |
| copp_top sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL, 21 passed: electrical, slack, lvs and drc (one aggregate GDS cell check), routing and ir fail, mutants open; levels failed only because the partitions' runs were in progress and passes alone | run 09, f84ac7a | open |
| Setup / hold slack, copp_slice (sign-off) | at least 0 | +9.3 / +5.8 ps | run 08, 4055a85 | closed |
| Setup / hold slack, copp_agg (sign-off) | at least 0 | +22.2 / +4.3 ps | run 08, 1ef501c | closed |
| Utilization, routed slice / aggregate | 54% / 52% | 53.85% / 53.3% | run 08, 4055a85 and 1ef501c | open |
| Channels between partitions | at most 12 um | 10.4 um (slices), 11.9 um (aggregate) | run 09, f84ac7a | closed |
| SLVT share | at most 35% at every level | slice 3.6%, aggregate 4.4%, top 0.9% of routed cells | checks/targets.py, run 09, 1ef501c | closed |
| Tap arrival spread | at most 20 ps | 30.7 / 27.5 / 25.5 ps at SS / TT / FF (routed) | run 09, f84ac7a | open |
| Insertion delay (flat, SS) | at most 595 ps | 299 to 422 ps | flat timing, run 09, 1ef501c | closed |
| Insertion inside a partition (sign-off, SS mean) | at most 250 ps | slice 275 ps, aggregate 244 ps | run 08, 4055a85 and 1ef501c | open |
| Skew in a partition (flat, SS) | at most 80 ps | slice 66.1 ps, aggregate 28.7 ps | flat timing, run 09, 1ef501c | closed |
| Skew across the hierarchy (flat, SS) | at most 100 ps | 123.2 ps | flat timing, run 09, 1ef501c | open |
| Hold buffers | under 10% of cell area | slice 7.4%, aggregate 4.7%, top 3.9% | checks/targets.py, run 09, 1ef501c | closed |
| Static IR drop | 0.5% per partition, 2.5% at the top, 3% summed per rail at each partition | slice 0.20%, aggregate 0.448%; top 11.2% VDD and 7.6% VSS at its own cells; summed at the partitions 0.19% to 0.71% | run 08, 4055a85 and 1ef501c; run 09, f84ac7a; checks/targets.py, 1ef501c | open |
| Flat hold across partition boundaries (FF) | no violation | 5 misses, worst -14.3 ps (top to `u_agg`) | flat timing, run 09, 1ef501c | open |
| Flat setup (SS) | at least 0 | -158.6 ps, scan ports in `func` | flat timing, run 09, 1ef501c | open |
| Slice to aggregate | at most 3 cycles | 3 for every slice (netlist trace of the routed top) | checks/targets.py, run 09, 1ef501c | closed |
| Mutants caught (of 30, control of 20) | 85%, 70% | slice 87% / 80%, agg 87% / 100%, top 83% / 100% | sign-off mutants, 444cd89 | open |
| Coverage | 90% of lines and branches | at least 98.9% lines, 97.9% branches | sign-off coverage, run 08, 4055a85 and 1ef501c | closed |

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
checks at every level.
It passed on a clean clone with an empty HOME at 1ef501c (about 20 minutes);
it reports the top's mutant miss, which signoff/pending lists.

Some stage stamps of the last runs do not match the committed scripts, so
`make` will rerun those stages: the slice's ECO stage (its database came from
a run whose script was edited while it ran, see run 08) and the top from its
floorplan (it was placed with the aggregate's views from before that
partition's final ECO stage, see run 09).

`make flow` takes every level through placement. `make signoff-copp_slice`
(likewise `copp_agg`) takes a partition from synthesis through routing, the
final database, the hold and slew ECO, GDS, views and the whole sign-off run,
recorded in `runs/signoff.csv`. The top's back end is `make gds-copp_top`,
which ends with the assembled GDS of the L. `make signoff` chains every level
and `make checks`; it has not yet run end to end from a clean checkout.
`make checks` runs the project's own checks on the final databases: flat
timing in both modes at SS and FF (`runs/flat/`), the targets that sign-off
does not measure, and the scan shift simulation. A stage reruns only when the
content of its inputs changes, and `STAGE_DRY_RUN=1 make TARGET` lists the
stages that would run. `make help` lists the stages.

## Status

Figures come from the runs and commits in the table. This text describes
the tree as of the commit that last changed it, with runs 08 and 09 as its
latest results.

The RTL is frozen as of 538a891 (see *RTL freeze* in doc/spec.rst). Each later
change to `rtl/` needs its reason from a report, a review finding or a failing
test.

Closed:

* RTL of every level at full size (`RULES` 24), with the testbench's twelve
  runs passing at every level, coverage above 97%, and the mutant bar met at
  copp_slice and copp_agg.
* Every level placed on its floorplan at 850 MHz within 5% of the period.
* copp_slice: routed, hold and slew ECO, GDS, views, **SIGNOFF PASS** in both
  modes (run 08), recorded in runs/signoff.csv. Utilization 53.85% against
  54%.
* copp_agg: routed, GDS, views, **SIGNOFF PASS** in both modes (run 08),
  recorded in runs/signoff.csv. Its ECO found nothing to repair, since the
  aggregate takes no hold margin (see run 08).
* The top: routed (run 09) with its own scan chains 19 and 20, global route
  without overflow, the assembled GDS of the L (`runs/img/09_copp_top_assembled.png`)
  and a complete sign-off run. Its gate-level simulation of the whole block,
  equivalence, crossings, clocks and constraints pass.
* Scan shift simulation of all 21 chains on the final netlists: every chain
  returns its pattern (`runs/reports/09_scan_shift.txt`).
* Channels, SLVT share, hold buffers and slice-to-aggregate cycles meet their
  targets (checks/targets.py).

Open (each with its figure in signoff/pending and the runs' records):

* copp_top sign-off: slew on 26 station and scan pins, setup of the eastern
  slices' scan ports in `func` (-153.6 ps), three M5 spacing markers at the
  notch's edge, static IR drop of 11.2% on VDD and 7.6% on VSS against 2.5%,
  a GDS cell check of the aggregate in lvs and drc, and mutants at 25 of 30
  (`runs/reports/09_copp_top_signoff.txt`).
* Flat timing: five hold misses across partition boundaries at FF (worst
  -14.3 ps into `u_agg`), skew across the hierarchy of 123.2 ps against
  100 ps, setup on the scan ports, 1,269 drivers without parasitics, and in
  shift the registers behind clock gates are not timed by OpenSTA.
* Tap spread of 25.5 to 30.7 ps against 20 ps once routed; the slice's
  insertion is 275 ps against 250 ps.
* The aggregate's routed utilization is 53.3% against 52%.
* The per-corner slack summary is repeated in `flow/groute.tcl`,
  `flow/groute_top.tcl`, `flow/cts_top.tcl` and `flow/final_top.tcl`, and
  `flow/scan_stitch_top.py` repeats the chain ordering of
  `flow/scan_stitch.py`. They are to be shared at the next rerun of those
  stages, since a change now would void the stamps of the signed-off runs.
* The slice's four-entry request queue is never filled by legal traffic,
  because credits come back within the round trip; it stays as a guard.

Die areas for the outline lock, from the routed databases (cell area with
taps, macros, and the core that the target gives):

| Level | Cell area (um2) | Macro area (um2) | Core at the target (um2) | Routed core (um) |
|---|---|---|---|---|
| copp_slice | 4,728.2 | 1,966.3 | 12,397 at 54% | 109.296 x 114.480 |
| copp_agg | 3,519.0 | 749.1 | 8,208 at 52% | 86.832 x 92.880 |

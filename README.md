# Consuegra-CoPP

Consuegra-CoPP is the control-plane policer and punt classifier of a switch
chip. Four classifier slices parse the headers that the ingress pipelines trap
toward the CPU, find each packet's class in a two-way hashed table backed by
masked rules, and meter the class. An aggregate partition applies a
protocol-group and a CPU-queue bucket to every conforming packet and sends a
64-bit descriptor to the CPU queue manager. It is built in ASAP7 at 850 MHz:
`copp_slice` hardened once and placed four times, `copp_agg`, and the top
`copp_top` on an L-shaped outline, with 20 SRAM macros.

<img src="runs/img/04_copp_top_place.png" alt="copp_top placed on its L" width="420">

The design is **not signed off**. `copp_agg` gives SIGNOFF PASS (run 06,
commit c66a714, after a hold ECO on its routed database); `copp_slice` and
`copp_top` have not been routed to the end yet. See *Status*.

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
models and is an estimate. Top-level figures use estimate views of the
partitions written from their placed databases.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Verdicts per 1,000 cycles (workload) | at least 1000 | 1000 | signoff bench, b00429e |
| Header to descriptor latency | at most 30 cycles | 28 | signoff bench, b00429e |
| Slice cells, synthesis and placement (`RULES` 24) | about 24,000 | 20,906 and 21,452 | run 02, 6eb8ac8; run 05, 534df2f |
| Aggregate cells, synthesis and placement | about 18,000 | 17,869 and 18,511 | run 01, b5f2312; run 03, 534df2f |
| Top's own cells, synthesis and placement | about 10,000 | 4,309 and 4,711 | run 04, 534df2f |
| Placed WNS / TNS, copp_slice | WNS at least -59 ps | 0 / 0 (worst +93.4 ps) | run 05, 534df2f |
| Placed WNS / TNS, copp_agg | WNS at least -59 ps | -0.4 / -0.4 ps | run 03, 534df2f |
| Placed WNS / TNS, copp_top | WNS at least -59 ps | 0 / 0 (worst +132.3 ps) | run 04, 534df2f |
| Utilization at placement (slice, agg) | 54%, 52% on the final database | 48%, 46% | runs 05 and 03, 534df2f |
| Utilization, routed copp_agg | 52% | 49.3% | run 06, c66a714 |
| copp_agg sign-off verdict | SIGNOFF PASS | PASS, 27 checks | run 06, c66a714 |
| Setup slack, routed copp_agg (sign-off) | at least 0 | +32.6 ps | run 06, c66a714 |
| Hold slack, routed copp_agg (sign-off, FF) | at least 0 | +2.3 ps (-2.0 ps before the ECO, run 03) | run 06, c66a714 |
| Channels between partitions | at most 12 um | 10.4 um (slices), 11.9 um (aggregate) | run 04, 534df2f |
| SLVT share | at most 35% at every level | 0% at synthesis and placement | run 01, b5f2312; run 05, 534df2f |
| Tap arrival spread | at most 20 ps | 6.9 / 4.7 / 3.6 ps at SS / TT / FF (placement parasitics) | run 04, 534df2f |
| Insertion delay | at most 595 ps | 292 to 369 ps at SS (placement parasitics) | run 04, 534df2f |
| Skew in a partition | at most 80 ps | agg 32 ps (sign-off), slice 46 ps (tree) | run 06, c66a714; run 05, 534df2f |
| Skew across the hierarchy | at most 100 ps | 76.2 ps (placement parasitics) | run 04, 534df2f |
| Hold buffers | under 10% of cell area | agg 1.2%, slice 4.9% (after the tree) | runs 03 and 05, 534df2f |
| Static IR drop | 0.5% per partition, 2.5% at the top | agg 0.448% | run 06, c66a714 |
| Flat hold across partition boundaries | no violation | not run | |
| Slice to aggregate | at most 3 cycles | 3 (netlist trace of the placed top) | checks/targets.py, edf94ef |
| Mutants caught (of 30, control of 20) | 85%, 70% | slice 87% / 80%, agg 87% / 100%, top 83% / 100% | signoff mutants, b00429e |
| Coverage | 90% of lines and branches | at least 98.8% lines, 97.3% branches | signoff coverage, e240540 |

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

`make flow` takes every level through placement. `make signoff-copp_agg`
(likewise `copp_slice`) takes a partition from synthesis to GDS, the hold ECO
stage (aggregate), views and the whole sign-off run; the top's back end is
`make route-copp_top final-copp_top gds-copp_top`. `make signoff` chains every
level and `make checks`; it has not yet run end to end. `make checks` runs the project's own checks on the final
databases: flat timing, the targets that sign-off does not measure, and the
scan shift simulation. `make help` lists the stages.

## Status

Figures come from the commits in the table; this text describes c66a714 and
later.

Closed:

* RTL of every level at full size (`RULES` 24), with the testbench's twelve
  runs passing at every level, coverage above 97%, and the mutant bar met at
  copp_slice and copp_agg.
* Constraints by level and mode; sign-off's early checks pass at every level.
* Every level placed on its floorplan at 850 MHz within 5% of the period.
* copp_agg: SIGNOFF PASS after the hold ECO on its routed database (run 06),
  recorded in runs/signoff.csv.

Open (each with its figure in signoff/pending, and in the runs' records):

* copp_slice: detailed routing converged slowly and was stopped (runs 05
  and 07), so it has no GDS or sign-off run.
* copp_top: the M5 to M8 via stacks cut M6 under the mesh, the H-tree branches
  detour and global routing overflows (run 04); top scan stitching, routing,
  the assembled GDS and the top's sign-off are not done.
* Flat timing, the summed IR drop and the scan shift simulation wait for the
  final databases. Mutants at the top: 25 of 30.
* Utilization of the routed aggregate is 49.3% against 52%, so its outline is
  to be shrunk before it is fixed as a die area. RTL is not frozen yet.
* The slice's four-entry request queue is never filled by legal traffic,
  because credits come back within the round trip; it stays as a guard.

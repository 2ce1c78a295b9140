# Consuegra-CoPP

Consuegra-CoPP is the control-plane policer and punt classifier of a switch
chip. Four classifier slices parse the headers that the ingress pipelines trap
toward the CPU, find each packet's class in a two-way hashed table backed by
masked rules, and meter the class. An aggregate partition applies a
protocol-group and a CPU-queue bucket to every conforming packet and sends a
64-bit descriptor to the CPU queue manager. It is built in ASAP7 at 850 MHz:
`copp_slice` hardened once and placed four times, `copp_agg`, and the top
`copp_top` on an L-shaped outline, with 20 SRAM macros.

![copp_slice placed](runs/img/01_copp_slice_place.png)

The design is **not signed off**. See *Status* below.

## Documents

| File | Contents |
|---|---|
| doc/interface.rst | Ports, registers, formats and algorithms as seen from outside |
| doc/spec.rst | The specification: partitions, pipelines, clocks, resets, floorplan, budgets |
| doc/design_review.rst | Review findings with their fixes and the tests or runs that cover them |
| runs/ | Table of runs and a record of each run that decided something |

## Targets and measured results

Figures are from the run and commit named. Timing is at SS (0.63 V, 100 C)
with 5% derates and 35 ps setup uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Verdicts per 1,000 cycles (workload) | at least 1000 | 1000 | signoff bench, 547de5c |
| Header to descriptor latency | at most 30 cycles | 28 | signoff bench, 547de5c |
| Slice cells at synthesis (RULES 24) | about 24,000 | 20,906 | flow synthesis, 6eb8ac8 |
| Aggregate cells at synthesis | about 18,000 | 17,869 | run 01, b5f2312 |
| Top's own cells at synthesis | about 10,000 | 4,309 | flow synthesis, b5f2312 |
| Placed WNS, copp_slice (RULES 16) | at least -59 ps | +60.6 ps | run 01, b5f2312 |
| Placed WNS, copp_agg | at least -59 ps | -0.4 ps | run 01, b5f2312 |
| Placed WNS, copp_top | at least -59 ps | not trusted (partition models) | run 01, b5f2312 |
| SLVT share | at most 35% at every level | 0% at synthesis | run 01, b5f2312 |
| Mutants caught (of 30) | at least 85% | slice 53%, agg 60%, top 67% | CI on a clean clone, 3d8706f |

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. pytest is
installed by `.ci/run`.

## Tests

The test command is `bash .ci/run`. It runs the model's tests, signoff's lock,
design, bench and mutant checks at every level, the four-state reset check
(`tests/xcheck/run.sh`), the slice's flow through global placement with the
floorplan and scan check, and signoff's early checks at every level.

`make flow` takes every level through placement; `make help` lists the stages.

## Status

Closed:

* RTL of every level, at full size, with the testbench's twelve runs passing
  at every level.
* Constraints by level and mode; signoff's early checks pass at every level.
* Every level placed on its floorplan at 850 MHz.

Open:

* Mutants at every level are under the bar (signoff/pending).
* Clock trees, routing, GDS and the full sign-off runs.

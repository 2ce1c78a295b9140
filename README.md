# Consuegra-CoPP

Consuegra-CoPP is the control-plane policer and punt classifier of a switch
chip. Four classifier slices parse the headers that the ingress pipelines trap
toward the CPU, find each packet's class in a two-way hashed table backed by
masked rules, and meter the class. An aggregate partition applies a
protocol-group and a CPU-queue bucket to every conforming packet and sends a
64-bit descriptor to the CPU queue manager. It is built in ASAP7 at 850 MHz:
`copp_slice` hardened once and placed four times, `copp_agg`, and the top
`copp_top` on an L-shaped outline, with 20 SRAM macros.

<img src="runs/img/12_copp_top_overview.png" alt="The routed L of run 12: four slices, the aggregate partition, the memories, and the H-tree in red with its tap buffers" width="800">

The routed top of run 12, drawn by `make picture-copp_top`: the four slices
along the south edge, the aggregate partition in the short arm, the 20
memories, and the core clock's H-tree in red with its tap buffers. That top
stands on run 08's partitions.

The design is **not signed off**. Both partitions passed sign-off at their
locked outlines and rebudgeted ports in run 13, a `make signoff` from a clean
checkout: copp_agg within the run, and copp_slice after its routed ECO, which
had stopped the run on DRT-1231, was finished by hand with the stage's new
second attempt. The top has not been built on those partitions. A top built
on run 08's partitions (run 12) passes sign-off's slack, electrical, routing
and lvs checks, with the taps within 15.6 ps once routed. Its IR drop at the
partitions (6.6% and 7.3% against 2.5%) and two DRC rules beside the FIFO
memory stay open. See *Status*.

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
| Verdicts per 1,000 cycles (workload) | at least 1000 | 1000 | sign-off bench, run 13, f2210e9 | closed |
| Header to descriptor latency | at most 30 cycles | 28 | sign-off bench, run 13, f2210e9 | closed |
| Slice cells, synthesis and placement (`RULES` 24) | about 24,000 | 20,819 and 21,467 | run 08, afcb2fa | estimate |
| Aggregate cells, synthesis and placement | about 18,000 | 17,869 and 18,549 | run 08, afcb2fa | estimate |
| Top's own cells, synthesis and placement | about 10,000 | 4,309 and 4,753 | run 12, 0ec3133 | estimate |
| copp_slice sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, locked outline and new budgets, recorded; its ECO's second attempt run by hand | run 13, f2210e9 with the ECO of 78a5b0e | closed |
| copp_agg sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, locked outline and new budgets, recorded | run 13, f2210e9 | closed |
| copp_top sign-off verdict | SIGNOFF PASS | not run on the final partitions; on run 08's partitions slack, electrical, routing and lvs pass, ir fails (see below) | run 12, 1973006 (flow), sign-off at 78a5b0e | open |
| Setup / hold slack, copp_agg (sign-off) | at least 0 | +29.3 / +2.5 ps | run 13, f2210e9 | closed |
| Setup / hold slack, copp_slice (sign-off) | at least 0 | +44.1 / +0.09 ps | run 13, f2210e9 with the ECO of 78a5b0e | closed |
| Setup / hold slack, copp_top (flow, after the routed ECO) | at least 0 | +68.1 / +3.3 ps | run 12, 1973006 | open until signed off on the final partitions |
| Utilization, routed slice / aggregate | 54% / 52% | 54.77% / 51.9% | run 13, f2210e9 (slice ECO of 78a5b0e) | closed |
| Die area, slice / aggregate | at most 12,980 / 8,660 um2 | 12,950 / 8,622.0 | run 13, f2210e9 (slice ECO of 78a5b0e) | closed |
| Channels between partitions | at most 12 um | 10.4 um (slices), 11.9 um (aggregate) | run 12, 0ec3133 | closed |
| Tap arrival spread | at most 20 ps | 15.6 / 13.6 / 12.3 ps at SS / TT / FF after the routed ECO's compensation (41.3 ps before it) | run 12, 1973006 (flow extraction) | open until measured on the final top |
| Insertion delay (flat, SS) | at most 595 ps | 474.3 ps, latest register | flat timing at 78a5b0e on run 12 | closed on run 08's partitions |
| Mean register latency inside a partition (SS, from its clk pin) | at most 250 ps | slice 229.7 ps (run 08) and 248.3 ps (run 11), aggregate 197.3 ps (run 13) | views of run 08 (4055a85), run 11 (41d35c5) and run 13 (f2210e9) | closed |
| Skew in a partition (flat, SS) | at most 80 ps | slice 67.7 ps (run 08's slices), aggregate 28.7 ps; slice alone 35.8 ps (sign-off, run 11) | flat timing at 78a5b0e on run 12; run 11, 41d35c5 | closed |
| Skew across the hierarchy (flat) | at most 100 ps | 89.8 ps at SS, 68.0 ps at FF | flat timing at 78a5b0e on run 12 | open until measured on the final partitions |
| Flat hold across partition boundaries (FF) | no violation | every boundary met, worst +3.9 ps (top to `u_slice1`) | flat timing at 78a5b0e on run 12 | open until measured on the final partitions |
| Flat setup (SS) and hold (FF) | at least 0 | +9.3 ps / +3.1 ps in `func`; one output-port hold in `shift` at -2.8 ps (`desc_data[27]`) | flat timing at 78a5b0e on run 12 | open |
| Hold buffers | under 10% of cell area | slice 7.93% after the tree (run 13), aggregate 4.7%, top 3.9% | run 13, f2210e9; checks/targets.py, run 09, 1ef501c | closed |
| Static IR drop | 0.5% per partition, 2.5% at the top, 3% summed per rail at each partition | slice 0.20% (run 08), aggregate 0.448% (run 13); top 6.65% VDD and 7.27% VSS at the partitions' nodes with their runs' power (run 12), about 2% at the top's own cells | sign-off ir: run 08, 4055a85; run 13, f2210e9; run 12 at 78a5b0e | open |
| Slice to aggregate | at most 3 cycles | 3 for every slice (netlist trace of the routed top) | checks/targets.py, run 09, 1ef501c | closed |
| Mutants caught (of 30, control of 20) | 85%, 70% | slice 87% / 80%, agg 87% / 100%, top 87% / 100% (26 of 30 with the scan-end check in every run) | sign-off mutants: 444cd89 (slice), run 13 f2210e9 (agg), 72e2751 (top) | closed |
| Coverage | 90% of lines and branches | at least 98.9% lines, 97.9% branches | sign-off coverage: run 08, 4055a85; copp_agg run 13, f2210e9 | closed |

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
7bf85a3 in 19 minutes; the commit after it changes this sentence only.

`make -j4 signoff` builds every level from synthesis and runs sign-off on
each, then `make checks`. The slice routes on 8 threads and the aggregate
partition on 6, side by side, and the top on 12 once both are done. A
partition's chain is synthesis, floorplan, placement, scan stitching, the
clock tree, global and detailed routing, the final database, the hold and
slew ECO, GDS and views (`make signoff-copp_slice`, likewise `copp_agg`). The
top waits for both partitions' views and GDS, so that it is assembled from
exactly what their own sign-off judges, and `make gds-copp_top` takes it
through its routed ECO (tap compensation, slew and hold) to the assembled GDS
of the L. Run 13, from a clean checkout, stopped after 2 hours 41 minutes at
the slice's ECO, so the wall time of a whole `make signoff` is not known yet.
In that run the aggregate partition reached sign-off in about 75 minutes and
the slice's detailed route took 85 minutes.

`make checks` runs the project's own checks on the final databases: flat
timing in both modes at SS and FF (`make flat`, results and the partitions'
port budgets in `runs/flat/`), the targets that sign-off does not measure,
and the scan shift simulation. `make groute_parasitics-copp_top` and `make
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
tree as of the commit that last changed it. The latest results are run 12 (a
top on run 08's partitions, routed with its ECO, flat timing and a sign-off
run) and run 13 (`make signoff` from a clean checkout, which signed off the
aggregate partition, stopped at the slice's ECO, and was finished by hand for the slice).

The RTL is frozen as of 538a891 (see *RTL freeze* in doc/spec.rst). No change
to `rtl/` was needed since.

Closed:

* RTL of every level at full size (`RULES` 24), with the testbench's twelve
  runs passing at every level, coverage above 97%, and the mutant bar met at
  every level (the top's at 26 of 30 once every run checks the slices' scan
  ends).
* copp_agg and copp_slice: **SIGNOFF PASS** at their locked outlines (51.9%
  and 54.77%) and rebudgeted ports (run 13), recorded in runs/signoff.csv.
  The slice's ECO stage stopped `make signoff` on DRT-1231, and its second
  attempt, which now reroutes every net, was run by hand.
* The partitions' port budgets, rebudgeted once from flat timing of a top on
  matched trees (run 12), in the SDCs and sign-off configurations, with the
  table in doc/spec.rst.
* The clock across the hierarchy on a routed top (run 12): the top's trees are
  balanced to each partition's measured register latency, the taps come
  within 15.6 ps once compensated after routing, skew across the hierarchy is
  89.8 ps, and every boundary hold is met in flat timing. The insertion split
  is settled in doc/spec.rst (*Clock tree*).
* The notch margin routes clean (M6 blocked over its top 0.5 um), and the
  top's slew and scan-port setup pass sign-off (run 12).

Open (each with its figure in signoff/pending and the runs' records):

* The slice's routed hold was -21.4 ps at FF between free and gated capture
  leaves, its ECO added 247 cells, and the incremental ECO route then left
  rule-flop pins without an access point (DRT-1231). The global-route
  estimates and extraction disagree on those leaves, and the cause is not
  found. Its sign-off hold is +0.09 ps.
* `make signoff` end to end, with its wall time, and the top on the final
  partitions.
* The top's IR drop at the partitions' feed (6.65% and 7.27%), and two DRC
  rules (M6.W.2, V7.M7.EN.1) at x = 115.88 um beside the FIFO memory (run 12).
* One output-port hold in `shift` at FF in flat timing (-2.8 ps).
* The minimum side of the port budgets stays at 0, judged by flat timing.
* Repeated code that `duplicates` lists in the flow: the chain ordering of
  `flow/scan_stitch.py` in `flow/scan_stitch_top.py`, the filler step in three
  scripts, the library loading in `flow/libs.tcl` and `flow/corners.tcl`.
* The slice's four-entry request queue is never filled by legal traffic,
  because credits come back within the round trip; it stays as a guard.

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

The design is **not signed off**. copp_agg passed sign-off at its locked
outline and rebudgeted ports in run 13, a `make signoff` from a clean
checkout. That run stopped at the slice's routed ECO (DRT-1231), so the slice
has no sign-off at the new budgets yet and the top was not built on the final
partitions. A top built on run 08's partitions (run 12) now passes sign-off's
slack, electrical, routing and lvs checks, with the taps within 15.6 ps once
routed. Its IR drop at the partitions (6.6% and 7.3% against 2.5%) and the
top's mutant score stay open. See *Status*.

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
| copp_slice sign-off verdict | SIGNOFF PASS | **PASS**, 27 checks, at the earlier outline and budgets (run 08); at the locked outline every check but `record` (run 11); not yet signed off at the new budgets (run 13 stopped at its ECO) | run 08, 4055a85; run 11, 41d35c5; run 13, f2210e9 | open |
| copp_agg sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, locked outline and new budgets, recorded | run 13, f2210e9 | closed |
| copp_top sign-off verdict | SIGNOFF PASS | not run on the final partitions; on run 08's partitions slack, electrical, routing and lvs pass, ir fails (see below) | run 12, 1973006 (flow), sign-off at 78a5b0e | open |
| Setup / hold slack, copp_agg (sign-off) | at least 0 | +29.3 / +2.5 ps | run 13, f2210e9 | closed |
| Setup / hold slack, copp_slice | at least 0 | +44.3 / +0.13 ps at the old budgets (sign-off, run 11); +48.0 / -21.4 ps before the ECO at the new budgets (flow, run 13) | run 11; run 13, f2210e9 | open |
| Setup / hold slack, copp_top (flow, after the routed ECO) | at least 0 | +68.1 / +3.3 ps | run 12, 1973006 | open until signed off on the final partitions |
| Utilization, routed slice / aggregate | 54% / 52% | 54.56% (run 11) / 51.9% (run 13) | run 11, 41d35c5; run 13, f2210e9 | closed |
| Die area, slice / aggregate | at most 12,980 / 8,660 um2 | 12,949.8 / 8,622.0 | run 11; run 13 | closed |
| Channels between partitions | at most 12 um | 10.4 um (slices), 11.9 um (aggregate) | run 12, 0ec3133 | closed |
| Tap arrival spread | at most 20 ps | 15.6 / 13.6 / 12.3 ps at SS / TT / FF after the routed ECO's compensation (41.3 ps before it) | run 12, 1973006 (flow extraction) | open until measured on the final top |
| Insertion delay (flat, SS) | at most 595 ps | 474.3 ps, latest register | flat timing, run 12 | closed on run 08's partitions |
| Mean register latency inside a partition (SS, from its clk pin) | at most 250 ps | slice 229.7 ps (run 08), aggregate 197.3 ps (run 13) | views of run 08 and run 13 | closed |
| Skew in a partition (flat, SS) | at most 80 ps | slice 67.7 ps (run 08's slices), aggregate 28.7 ps; slice alone 35.8 ps (sign-off, run 11) | flat timing, run 12; run 11 | closed |
| Skew across the hierarchy (flat) | at most 100 ps | 89.8 ps at SS, 68.0 ps at FF | flat timing, run 12 | open until measured on the final partitions |
| Flat hold across partition boundaries (FF) | no violation | every boundary met, worst +3.9 ps (top to `u_slice1`) | flat timing, run 12 | open until measured on the final partitions |
| Flat setup (SS) and hold (FF) | at least 0 | +9.3 ps / +3.1 ps in `func`; one output-port hold in `shift` at -2.8 ps (`desc_data[27]`) | flat timing, run 12 | open |
| Hold buffers | under 10% of cell area | slice 7.93% after the tree (run 13), aggregate 4.7%, top 3.9% | run 13; checks/targets.py, run 09 | closed |
| Static IR drop | 0.5% per partition, 2.5% at the top, 3% summed per rail at each partition | slice 0.20% (run 08), aggregate 0.448% (run 13); top 6.65% VDD and 7.27% VSS at the partitions' nodes with their runs' power (run 12), about 2% at the top's own cells | sign-off ir, run 08, run 13, run 12 | open |
| Slice to aggregate | at most 3 cycles | 3 for every slice (netlist trace of the routed top) | checks/targets.py, run 09, 1ef501c | closed |
| Mutants caught (of 30, control of 20) | 85%, 70% | slice 87% / 80%, agg 87% / 100%, top 83% / 100% | sign-off mutants, run 13 (agg), 444cd89 | open at the top |
| Coverage | 90% of lines and branches | at least 98.9% lines, 97.9% branches | sign-off coverage, run 08; copp_agg run 13 | closed |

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
It passed on a clean clone with an empty HOME at c72e02b (about 24 minutes);
it reports the top's mutant miss, which signoff/pending lists. Later commits
change documents, run records and the text of signoff/pending.

`make flow` takes every level through placement. `make signoff-copp_slice`
(likewise `copp_agg`) takes a partition from synthesis through routing, the
final database, the hold and slew ECO, GDS, views and the whole sign-off run,
recorded in `runs/signoff.csv`. The top waits for both partitions' routed
views and GDS, so that it is assembled from exactly what their own sign-off
judges. `make gds-copp_top` takes it through its routed ECO stage (tap
compensation, slew and hold) to the assembled GDS of the L. `make signoff`
chains every level and `make checks`; it has not yet run end to end from a
clean checkout, so its wall time is not known. A routed slice took 75 minutes
of detailed routing and 50 of ECO routing on 6 threads in run 11.

`make checks` runs the project's own checks on the final databases: flat
timing in both modes at SS and FF (`make flat`, results and the partitions'
port budgets in `runs/flat/`), the targets that sign-off does not measure,
and the scan shift simulation. `make views` writes the hand-off views of every
level (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC for each mode),
listed in doc/integration.rst, and `make picture-copp_top` draws the routed
top. A stage reruns only when the content of its inputs changes, and
`STAGE_DRY_RUN=1 make TARGET` lists the stages that would run. `make help`
lists the stages. The stamps in a build folder left by runs 08 to 11 do not
match the present scripts, which have changed since, so `make` reruns those
stages.

## Status

Figures come from the runs and commits in the table. This text describes the
tree as of the commit that last changed it. Its latest results are runs 08 and
09 (partitions and top), run 11 (the slice at its locked outline) and the flat
timing of fb23bbf re-run on run 09's databases. Run 10, the top rebuilt with
the closure changes on run 08's partitions, had not finished when this was
written (see runs/runs.rst).

The RTL is frozen as of 538a891 (see *RTL freeze* in doc/spec.rst). Each later
change to `rtl/` needs its reason from a report, a review finding or a failing
test. None was needed since.

Closed:

* RTL of every level at full size (`RULES` 24), with the testbench's twelve
  runs passing at every level, coverage above 97%, and the mutant bar met at
  copp_slice and copp_agg.
* copp_slice and copp_agg: **SIGNOFF PASS** in both modes (run 08), recorded in
  runs/signoff.csv. At its locked outline and with the matched leaf tree the
  slice passes every check but `record` (run 11): setup +44.3 ps, hold
  +0.13 ps, skew 35.8 ps (69.9 before), utilization 54.56%, die 12,949.8 um2.
* Outlines locked under the die-area goals: the slice's core 108.864 x
  114.480 um, the aggregate's 88.560 x 92.880 um (doc/spec.rst, *Sizes*).
* Flat timing annotates every loaded net (the 1,269 drivers without
  parasitics were the tree builder's dummy loads; 2,163 boundary nets had been
  read as two halves), clocks every register in shift, fails on any miss, and
  writes the partitions' port budgets from the flat design.
* Scan shift simulation of all 21 chains (run 09) and the hand-off views of
  every level (`make views`), with doc/integration.rst for the chip team.

Open (each with its figure in signoff/pending and the runs' records):

* copp_top sign-off (run 09): slew, setup on the eastern slices' scan ports,
  notch routing markers, the aggregate's GDS cell in lvs and drc, and mutants
  at 25 of 30. The fixes are in the tree (scan ports beside their partitions,
  the notch margin blocked on M3 to M5 and M7, slew repair in a routed ECO
  stage, the top assembled from the partitions' final views and GDS) and wait
  for the next sign-off of the top. The top's IR drop fell from 11.2% to
  1.3% with the new grid on a rebuild of run 09's top.
* Mutants: none of the five survivors is visible under legal stimulus; each
  is argued in signoff/pending, and two of the arguments are not proofs.
* Clock across the hierarchy: tap spread 25.5 to 30.7 ps once routed (run 09),
  skew across the hierarchy 136.9 ps and seven boundary hold misses at FF in
  flat timing of run 09. The matched partition leaves, the top's balanced
  register branches and the tap compensation of the top's ECO are in the tree
  and not yet measured routed.
* Port budgets: the method and the script are in place
  (`checks/port_budgets.tcl`); the budgets are taken from the first top build
  with matched clocks, and the partitions are then rebuilt on them once.
* `make signoff` from a clean checkout, with its wall time.
* The aggregate's utilization (53.3% in run 08; its locked outline is not yet
  routed) and the slice's insertion (286.7 ps against the plan's 250 ps share
  of 595 ps, whose split is to be settled from the measured H-tree).
* The chain ordering of `flow/scan_stitch.py` is repeated in
  `flow/scan_stitch_top.py`.
* The slice's four-entry request queue is never filled by legal traffic,
  because credits come back within the round trip; it stays as a guard.

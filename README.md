# Consuegra-CoPP

Consuegra-CoPP is the control-plane policer and punt classifier of a switch
chip. Four classifier slices parse the headers that the ingress pipelines trap
toward the CPU, find each packet's class in a two-way hashed table backed by
masked rules, and meter the class. An aggregate partition applies a
protocol-group and a CPU-queue bucket to every conforming packet and sends a
64-bit descriptor to the CPU queue manager. It is built in ASAP7 at 850 MHz:
`copp_slice` hardened once and placed four times, `copp_agg`, and the top
`copp_top` on an L-shaped outline, with 20 SRAM macros.

<img src="runs/img/14_copp_top_overview.png" alt="The routed L of run 14: four slices, the aggregate partition, the memories, and the H-tree in red with its tap buffers" width="800">

The routed top of run 14, drawn by `make picture-copp_top`: the four slices
along the south edge, the aggregate partition in the short arm, the 20
memories, and the core clock's H-tree in red with its tap buffers. That top
stands on run 13's partitions.

The design is **not signed off**. Both partitions pass sign-off at their
locked outlines and the first rebudget's ports. The top on the final partitions (run 14) meets every flat
timing target, and its sign-off is **SIGNOFF OPEN**: 28 checks pass, among them slack, electrical, drc, lvs and routing, and only the IR check is open. Sign-off's IR check reads
4.5% at the partitions against the top's 2.5%, because it places each
partition's current at the centres of its supply straps. That item is open as
a tool row, and the project's own estimate with the current spread along the
straps (2.0% at most) stands in. No single `make signoff` from a clean
checkout has yet run to its end. See *Status*.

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
| copp_slice sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, locked outline and run 12's port budgets, recorded; its ECO's second attempt run by hand | run 13, f2210e9 with the ECO of 78a5b0e | closed at run 12's port budgets; open on the new ones |
| copp_agg sign-off verdict | SIGNOFF PASS | **PASS**, 28 checks, locked outline, recorded | run 15, 2a178f9 (clean clone) | closed at run 12's port budgets; open on the new ones |
| copp_top sign-off verdict | SIGNOFF PASS | **OPEN**, 28 checks pass, ir open as a tool row, recorded | run 14, last ECO at 759587d, sign-off at d6c8930 | open |
| Setup / hold slack, copp_agg (sign-off) | at least 0 | +28.5 / +3.2 ps | run 15, 2a178f9 | closed |
| Setup / hold slack, copp_slice (sign-off) | at least 0 | +44.1 / +0.09 ps | run 13, f2210e9 with the ECO of 78a5b0e | closed |
| Setup / hold slack, copp_top (sign-off) | at least 0 | +35.0 / +6.8 ps | run 14, last ECO at 759587d, sign-off at d6c8930 | closed |
| Utilization, routed slice / aggregate | 54% / 52% | 54.77% (run 13) / 51.93% (run 15) | run 13, f2210e9 (slice ECO of 78a5b0e); run 15, 2a178f9 | closed |
| Die area, slice / aggregate | at most 12,980 / 8,660 um2 | 12,950 / 8,622.0 | run 13, f2210e9 (slice); run 15, 2a178f9 (aggregate) | closed |
| Channels between partitions | at most 12 um | 10.4 um (slices), 11.9 um (aggregate) | run 12, 0ec3133 | closed |
| Tap arrival spread | at most 20 ps | 16.5 / 12.6 / 13.4 ps at SS / TT / FF after the routed ECO's compensation | run 14's last ECO, 759587d (flow extraction, `runs/reports/14_eco_trial_taps.rpt`) | closed |
| Insertion delay (flat, SS) | at most 595 ps | 476.2 ps, latest register | flat timing of run 14's last ECO, 759587d | closed |
| Mean register latency inside a partition (SS, from its clk pin) | at most 250 ps | slice 242.1 ps, aggregate 232.0 ps | views of run 13's partitions at be744b2 | closed |
| Skew in a partition (flat, SS) | at most 80 ps | slice 55.5 ps, aggregate 25.1 ps | flat timing of run 14's last ECO, 759587d | closed |
| Skew across the hierarchy (flat) | at most 100 ps | 67.4 ps at SS, 62.5 ps at FF | flat timing of run 14's last ECO, 759587d | closed |
| Flat hold across partition boundaries (FF) | no violation | every boundary met, worst +11.2 ps (`u_agg` to the top) | flat timing of run 14's last ECO, 759587d | closed |
| Flat setup (SS) and hold (FF) | at least 0 | +29.3 ps / +1.5 ps in both modes | flat timing of run 14's last ECO, 759587d (`runs/reports/14_eco_trial_flat/`) | closed |
| Hold buffers | under 10% of cell area | slice 7.93% after the tree (run 13), aggregate 4.7%, top 3.9% | run 13, f2210e9; checks/targets.py, run 09, 1ef501c | closed |
| Static IR drop | 0.5% per partition, 2.5% at the top, 3% summed per rail at each partition | slice 0.20% (run 08), aggregate 0.448% (run 15); top 4.50% VDD and 4.28% VSS in sign-off, which places each partition's current at its straps' centres; 1.98% and 1.68% with the current spread along the straps (`flow/grid_top.tcl`), so 2.43% summed at the aggregate partition | sign-off ir: run 08, 4055a85 (slice); run 15, 2a178f9 (aggregate); run 14's last ECO, 759587d, signed off at d6c8930 (top); grid estimate on run 14 at be744b2 | open (tool row) |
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
d6c8930 in 27 minutes, beside other runs. The commits after it change
documents, run records and signoff/pending only.

`make -j4 signoff` builds every level from synthesis and runs sign-off on
each, then `make checks`. The slice routes on 8 threads and the aggregate
partition on 6, side by side, and the top on 12 once both are done. A
partition's chain is synthesis, floorplan, placement, scan stitching, the
clock tree, global and detailed routing, the final database, the hold and
slew ECO, GDS and views (`make signoff-copp_slice`, likewise `copp_agg`). The
top waits for both partitions' views and GDS, so that it is assembled from
exactly what their own sign-off judges, and `make gds-copp_top` takes it
through its routed ECO (tap compensation, slew and hold) to the assembled GDS
of the L. The bump map is regenerated from the top's grid before its
sign-off. The wall time of a whole `make signoff` is not known yet. The stage
times measured in runs 14 and 15 add up to about 4 hours 15 minutes: the
slice takes about 2 hours to its views (85 to 95 minutes of detailed route),
the top about an hour from its floorplan to its GDS (15 to 22 minutes of
detailed route and 25 of ECO), the top's sign-off about an hour, and `make
checks` 15 minutes.

`make checks` runs the project's own checks on the final databases: flat
timing in both modes at SS and FF (`make flat`, results and the partitions'
port budgets in `runs/flat/`, now those of run 14's last ECO), the targets that sign-off does not measure,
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
tree as of the commit that last changed it. The latest results are run 14
(the top on run 13's signed-off partitions, in run 13's build folder, with its
last ECO at 759587d on a copy of its routed database, flat timing and a
sign-off run) and run 15 (both partitions from a clean clone of 2a178f9, with
hold repaired after global route's incremental route).

The RTL is frozen as of 538a891 (see *RTL freeze* in doc/spec.rst). No change
to `rtl/` was needed since.

Closed:

* RTL of every level at full size (`RULES` 24), with the testbench's twelve
  runs passing at every level, coverage above 97%, and the mutant bar met at
  every level (the top's at 26 of 30).
* copp_agg: **SIGNOFF PASS** in run 15 (51.93%, setup +28.5 ps, hold
  +3.2 ps), recorded. copp_slice: **SIGNOFF PASS** in run 13 (54.77%, setup
  +44.1 ps, hold +0.09 ps), recorded.
* The slice's routed hold: global route's incremental route rerouted a clock
  net in the clock gates' tree after hold repair, 20 ps slower at FF. The
  stage now repairs again after it, and the routed slice read -1.7 ps instead
  of -21.4 ps (17 ECO cells instead of 247, run 15).
* The partitions' views now read back their extraction. Without it their
  Liberty and register latency had no wires, and the top's trees were built
  55 ps short (run 14).
* copp_top: **SIGNOFF OPEN** on the final partitions (run 14's last ECO,
  recorded): every check passes but the IR check, which stands as a tool row.
  Setup +35.0 ps, hold +6.8 ps, 0 DRC markers.
* Flat timing of the top on the final partitions: setup +29.3 ps at SS, hold
  +1.5 ps at FF, every boundary hold met, skew across the hierarchy 67.4 ps,
  insertion 476.2 ps, taps within 16.5 ps (run 14's last ECO).
* The top's DRC: 0 markers once the memory grid's stacks keep two cut rows
  (run 14).
* The top's grid: M8 pairs at 10.08 um over the partitions take the drop with
  the current spread along the partitions' straps from 2.9% and 3.8% to 1.4%
  and 2.0%, within the top's 2.5% share.

Open (each with its figure in signoff/pending and the runs' records):

* Sign-off's IR check at the top reads 4.50% on VDD and 4.28% on VSS. It
  gives a hardened partition's supply pin one node tied to the centre of each
  of its pin shapes, so each slice's 46 mA enters along one line across its
  middle. This is a `tool:` row in signoff/pending. The project's own
  estimate, which spreads each partition's current along its straps as its
  cells draw it, stands in: 1.98% at most on run 14's top (`make checks`).
* `make signoff` from a clean checkout, end to end, with its wall time. Run 15
  was stopped before the top when the views' missing wires were found. Its
  slice's ECO stopped twice on DRT-1231 at scan pins that no rerouted net
  touched, and routed clean on the third attempt of 6674bdb. Read on the
  extracted result, its hold was then -2.10 ps at FF, so the partition ECO's
  hold repair needs a round on extracted parasitics before the next run.
* The port budgets were taken again from run 14's flat timing (f25771b),
  because the first rebudget rested on views without wires. Both partitions
  must be rebuilt on them, which the next clean `make signoff` does.
* The minimum side of the port budgets stays at 0, judged by flat timing.
* `make checks` has not run as one target on run 14: its flat timing, grid
  estimate and scan shift simulation ran on their own, and `checks/targets.py`
  did not run, so its figures in the table (hold buffers, slice to aggregate)
  are still those of runs 09 and 13.
* Repeated code that `duplicates` lists in the flow: the chain ordering of
  `flow/scan_stitch.py` in `flow/scan_stitch_top.py`, the filler step in three
  scripts, the library loading in `flow/libs.tcl` and `flow/corners.tcl`.
* The slice's four-entry request queue is never filled by legal traffic,
  because credits come back within the round trip; it stays as a guard.

Run 16: make signoff from a clean checkout, on the second rebudget
==================================================================

``make -j4 signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of b9f7872
with an empty build folder, the slice on 8 threads and the aggregate partition
on 6. It is the first run on the port budgets taken again from run 14's flat
timing (f25771b), so both partitions were rebuilt on them.

The checkout was advanced three times while the run went on, each time
before the stage that the change reads:

* 629c64c and 9a708cb, before the partitions' ECO: the ECO times the nets
  that its repairs change from placement estimates, and repairs setup if the
  routed partition misses it (below).
* 6ae266c, 33fab73 and 3600f77, after the first invocation of make stopped
  in the top's ECO (below): a second hold round at the top, the top's routed
  setup check, and the partitions' ECO recipe put back as it ran. make was started again in the same build folder, and every stage
  before the top's ECO was up to date.

make had read ``flow/flow.mk`` at its start, so the partitions' ECO ran the
recipe of b9f7872, which calls ``flow/eco.tcl`` once. The final tree keeps
that recipe for the partitions, so that their stamps stand. ``make
signoff`` does not write the top's views; ``make views`` and ``make
picture-copp_top`` ran after it in the same build (58 s for the top's views),
and then ``STAGE_DRY_RUN=1 make gds-copp_top views picture-copp_top`` at
3600f77 listed no stage to run.

The partitions' ECO and stale parasitics (629c64c)
--------------------------------------------------

Run 15's slice ECO had routed clean but read -2.10 ps of hold at FF once its
extraction was read back. The endpoint was a scan input driven straight from
a register output whose other loads the slew repair had split off::

  6_final (extraction):  u_lookup.rule_class[4]_reg/QN  59.3 ps, slack +35.8 ps
  7_eco (extraction):    u_lookup.rule_class[4]_reg/QN  30.5 ps, slack  -2.1 ps

The ECO session timed every net from the SPEF that it had read, and a net
that the repair split kept its old extraction (EST-0027 for new nets: wire
load models). The hold repair therefore saw +35.8 ps and left the path.
``eco_estimate_changed_nets`` now estimates every net from placement, which
makes the resizer estimate each net that it changes, and reads the SPEF again
for the rest. On run 15's ``6_final`` the same session then reads +0.4 ps on
that path after the slew repair, and the hold repair takes it to +45 ps; the
slack of every other net is unchanged (setup 44.12 ps, hold -1.70 ps before
and after the estimate and the second read).

A setup repair now runs in the ECO if a routed partition misses setup at SS,
since the slice of this run reached global route at -20.0 ps (a ``u_meter``
path with 51 ps of clock skew against it). It was not needed: the slice
routed at +10.9 ps.

The partitions
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - copp_slice
     - copp_agg
   * - Global route, setup at SS / hold at FF
     - -20.0 / +10.0 ps
     - +3.9 / +10.0 ps
   * - Detailed route
     - 84 min (5,050 s), 0 violations
     - 46 min (2,777 s), 0 violations
   * - Routed, before the ECO: setup / hold / pins over the slew limit
     - +10.86 ps / +3.09 ps / 54
     - +35.92 ps / +4.13 ps / 0
   * - ECO
     - 5 slew buffers, 10 nets rerouted, 0 violations, 37 min, first attempt
     - nothing changed, 96 s
   * - ECO, extracted: setup / hold
     - +12.86 / +3.13 ps
     - +35.92 / +4.13 ps
   * - Sign-off
     - **SIGNOFF PASS**, 28 passed, recorded
     - **SIGNOFF PASS**, 28 passed, recorded
   * - Sign-off setup / hold
     - +12.9 / +3.1 ps
     - +35.9 / +3.5 ps
   * - Utilization, die area
     - 54.42%, 12,949.8 um2
     - 52.10%, 8,622.0 um2
   * - Placed cells, cell area
     - 27,015, 4,772.3 um2
     - 21,340, 3,502.3 um2
   * - IR drop, power
     - 0.237%, 32.6 mW
     - 0.448%, 29.8 mW
   * - Mean register latency at SS (views)
     - 240.4 ps
     - 229.6 ps
   * - ``signoff run --release``
     - **SIGNOFF PASS**, 29 passed
     - **SIGNOFF PASS**, 29 passed

The top's ECO (6ae266c, 33fab73)
--------------------------------

The first invocation of make built the top on run 16's partitions up to its
ECO. The first round compensated the taps (14 delay buffers), repaired slew
(26 buffers, 6 driver buffers, 1 upsized driver) and hold (444 buffers, with
the 10 ps margin), and routed clean on its first attempt (492 cells, 970 nets
rerouted). It then stopped on its own setup check::

  eco: before slow setup wns 53.17 ps, fast hold wns -5.13 ps, 14 pins over the slew limit
  eco: edited slow setup wns 74.72 ps
  eco: after slow setup wns 47.63 ps, fast hold wns -3.80 ps
  [ERROR FLW-0004] setup slack fell from 74.7 to 47.6 ps at the slow corner

The edited figure timed the new nets without wires (wire load models), so
the check held the routed result to an optimistic figure. It now holds it to
the lower of the figures before and after the edits (33fab73). The hold miss
was one scan path of the top's own registers, ``core_rdata[20]_reg`` to
``cfg_wdata[30]_reg/SI``, with 42 ps of clock skew between them; the next
endpoint read +10.5 ps. A second round (6ae266c, ``flow/eco_rounds.sh``) reads
the first round's database and extraction, times the nets it changes from
placement estimates, and repairs hold alone. It was tried first on run 14's
routed top up to its placement (one hold buffer, no error).

The second invocation of make ran the top's ECO again (the first round gave
the same 492 cells and the same figures) and then the second round::

  eco: before slow setup wns 45.57 ps, fast hold wns -3.80 ps
  eco: 1 cells added, resized or moved: hold4283
  eco: 0 violations after detailed routing
  eco: after slow setup wns 45.57 ps, fast hold wns 10.08 ps

The ECO stage took 39 minutes (2,364 s) with both rounds, beside the
partitions' sign-off runs.

The taps
--------

The tap report of the ECO database (``runs/reports/16_taps.rpt``)::

  6_final (routed, before compensation), SS:  tap spread 39.0 ps
  7_eco, SS:  tap spread 21.7 ps, insertion 439.2 to 493.4 ps, skew across the hierarchy 54.3 ps
  7_eco, TT:  tap spread 15.9 ps
  7_eco, FF:  tap spread 14.0 ps

The spread at SS misses the 20 ps target by 1.7 ps. The compensation chose
its cells from timing in which the new buffers' output nets had no wires, and
the routed taps came out 3 to 7 ps later than it predicted::

  taps: group2  205.6 ps to 224.0 ps, 1 delay buffer     routed: 231.2 ps
  taps: group8  176.5 ps to 221.1 ps, 2 delay buffers    routed: 224.6 ps
  taps: u_agg   209.7 ps, no buffer                      routed: 209.6 ps

``group2`` was 9.4 ps before the latest tap (``u_slice0``, 215.0 ps) and took
a buffer that the prediction put 9.0 ps past it; once routed it is the latest
tap. Without that buffer the routed spread would be about 15 ps (``u_agg`` at
209.6 ps to ``group8`` at 224.6 ps), which is a reading of the report, not a
run. The fix belongs in the ECO: time the compensation's new nets from
placement estimates as the partitions' ECO now does, and read the taps again
on the first round's extraction in the second round. The first part ran as
an experiment after the run (below); the second has not run.

The top's sign-off, flat timing and checks
------------------------------------------

Sign-off of the top (``runs/reports/16_copp_top_signoff.txt``, recorded)::

  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 4.4989 % (at most 2.5), 31.5 mV at u_agg (64.068, 179.28) [open: tool: ...]
        fail drop/VSS: 4.2757 % (at most 2.5), 29.9 mV at u_agg (63.876, 179.28) [open: tool: ...]
  SIGNOFF OPEN copp_top (not signed off): 28 passed; open: ir

Setup +45.8 ps at SS, hold +10.5 ps at FF, 0 DRC markers, 0 router
violations, mutants 86.7% (control 100%), utilization 57.56%, cell area
1,233.2 um2, 171.7 mW. Under ``--release`` the open item fails, and the verdict
is SIGNOFF FAIL with 29 checks passed (``runs/reports/16_copp_top_release.txt``).

``make checks`` (``runs/flat/``, ``runs/reports/16_flat_summary.txt``,
``16_targets.txt``, ``16_grid_final.txt``, ``16_scan_shift.txt``)::

  flat PASS        func SS: setup +12.9 ps, hold +25.8 ps; func FF: hold +4.7 ps
                   every boundary hold met, worst +6.6 ps (u_agg -> top, FF)
                   skew across the levels 45.5 ps (SS), 38.3 ps (FF); insertion 461.3 ps
                   skew in the slices 32.4 ps, in u_agg 22.2 ps; no unclocked register
  targets FAIL     18 of 30 pass: tap spread at SS 21.6 ps (two rows, func and shift), and the
                   ten summed IR rows, which add sign-off's top drop at each partition
                   (3.4% to 4.5%) to the partition's own
  grid PASS        1.98% VDD and 1.68% VSS at u_agg with each partition's current spread
                   along its straps; 2.43% summed with the partition's own 0.45%
  scan_shift PASS  21 chains, 0 failures
  checks FAIL

Hold buffers are 7.83% of the slice's cell area, 4.07% of the aggregate
partition's and 9.04% of the top's (7.34% over every instance). Every slice
reaches the aggregate partition in 3 cycles.

The flat port figures at SS (``runs/flat/budgets_slow.txt``) exceed three of
the budgets of f25771b, although flat setup is met everywhere: the slice's
header inputs 744.7 ps against 670, the aggregate partition's station inputs
468.0 against 445, and its scan outputs 685.3 against 570. The budgets are
counted from the mean register latency inside the partition, which rose from
run 14 to run 16 (the slices' mean latency in the flat run is 431.8 to 440.0
ps from ``clk``). At FF the minimum side reads down to -15.1 ps on the slice's
header inputs and -32.4 ps on the aggregate partition's descriptor outputs,
where the budgets stay at 0 and flat timing's boundary hold check judges.

Wall time
---------

The first invocation ran from 14:13 to 17:19 (3 h 06 min), when it was
stopped in the top's ECO after its first attempt had failed its setup check
and the retry with every net rerouted had begun. The second invocation ran
from 17:27 to 19:12 (1 h 45 min), the partitions' sign-off runs beside the
top's ECO. Stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - copp_slice
     - copp_agg
     - copp_top
   * - Synthesis to global route (sum of the stages)
     - 10 min
     - 8 min
     - 14 min (floorplan to global route, after the partitions' views)
   * - Detailed route
     - 84 min
     - 46 min
     - 18 min
   * - ECO
     - 37 min
     - 2 min
     - 39 min (two rounds, second invocation)
   * - Sign-off (first invocation for the partitions)
     - about 28 min
     - about 28 min
     - about 50 min
   * - ``make checks``
     - -
     - -
     - about 12 min

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (top on run 13's partitions, last ECO by hand)
     - Run 16 (make signoff)
   * - Top sign-off
     - OPEN (ir), setup +35.0 ps, hold +6.8 ps
     - OPEN (ir), setup +45.8 ps, hold +10.5 ps
   * - Flat setup at SS / hold at FF
     - +29.3 / +1.5 ps
     - +12.9 / +4.7 ps
   * - Worst boundary hold at FF
     - +11.2 ps
     - +6.6 ps
   * - Skew across the levels (SS)
     - 67.4 ps
     - 45.5 ps
   * - Insertion, latest register (SS)
     - 476.2 ps
     - 461.3 ps
   * - Tap spread at SS / TT / FF
     - 16.5 / 12.6 / 13.4 ps
     - 21.7 / 15.9 / 14.0 ps
   * - Grid estimate, spread current
     - 1.98% VDD at u_agg
     - 1.98% VDD at u_agg

An experiment on the taps, outside make
---------------------------------------

After the run, ``flow/eco_top.tcl`` of 3600f77 ran once more on run 16's
``6_final`` in a scratch build, with one change: ``eco_estimate_changed_nets``
before the tap compensation, so that the compensation and the repairs time
their new nets from placement estimates. One round, one attempt, 12 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16's ECO (two rounds)
     - Experiment (one round)
   * - Tap delay buffers
     - 14 (``group2`` took one)
     - 13 (``group2`` took none)
   * - Hold buffers
     - 444 + 1
     - 768
   * - Routed setup at SS / hold at FF (flow extraction)
     - +45.57 / +10.08 ps
     - +76.58 / +7.72 ps
   * - Tap spread at SS / TT / FF (func)
     - 21.7 / 15.9 / 14.0 ps
     - 18.9 / 9.7 / 11.1 ps

The taps meet their target with the estimates
(``runs/reports/16_exp_taps_estimated.rpt``), but the hold repair added 324
more buffers. With 1,092 hold buffers the top's share was 9.04% of its cell
area against 10%, so about 1,416 would likely exceed the limit; that was not
measured, nor was the experiment signed off. It is not in the flow.

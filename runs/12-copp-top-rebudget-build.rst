Run 12: the top on matched trees, flat timing at global route and the port rebudget
===================================================================================

A top build on run 08's partition views, to give the first flat timing with
matched clock trees and, from it, the partitions' port budgets. The top's
stages up to global route were those of run 10 (5333b38 and 0364db5); global
route, detailed route and the final stage ran again at 0ec3133 (notch margin
blocked on M4 and M5 only). Signal nets took the global route's estimate and
clock nets the placement estimate (``flow/groute_spef_top.tcl``,
``flow/spef_estimate.py``), and ``make flat FLAT_TOP_STAGE=6_1_groute`` read
them with the partitions' extracted SPEF.

First flat timing
-----------------

The top's register branches had been balanced to 405.1 ps, the partitions'
mean arrival as the tree stage reckoned it: the arrival at each partition's
clock pin plus the middle of its view's clock tree paths. Flat timing put the
top's registers 60 ps before the partitions' at SS::

  clk   top        1782 registers   356.0 to 390.9 ps
  clk   u_slice0   6997 registers   401.8 to 469.5 ps   (mean 436.6)
  clk   u_agg      4863 registers   415.8 to 444.6 ps   (mean 433.0)
  skew across levels 136.8 ps, boundary hold at FF -14.3 ps (11 paths into u_slice0)

The view's clock tree paths give the earliest and the latest register, 150.4
and 217.7 ps at SS for the slice, whose registers average 229.7 ps from the
clock pin. Each partition's views now carry that measured mean at every
corner (``flow/insertion.tcl``, ``*.insertion``), and the top's tree stage
balances to it (adaf170). The reports of this first pass are in
``runs/reports/12_flat_groute_midpoint/``.

Second flat timing and the budgets
----------------------------------

The tree stage ran again with the measured latency (451.0 ps at SS against
405.1), then global route, on a copy of the same placement::

  cts: mean register arrival inside the partitions 451.0 ps, 81 delay buffers
  clk   top        1782 registers   394.1 to 435.2 ps at SS, 249.9 to 278.2 ps at FF
  skew across levels 101.1 ps at SS (slices' own skew 67.6 ps, run 08)
  setup +9.3 ps at SS; boundary hold at FF -12.3 ps into u_slice3 only

``u_slice3`` has the latest tap (mean 459.8 ps against 426.4 to 436.6 for the
other slices), which the routed ECO's tap compensation addresses. The port
budgets are taken from this pass (``runs/reports/12_flat_groute/``): each
maximum is the flat figure plus 25 ps, in the partitions' SDCs and sign-off
configurations (f2210e9). The table is in doc/spec.rst, *Port budgets from
flat timing*. The minimum side stays at 0, for the reasons given there.

Routing the first pass
----------------------

Detailed route of the first pass on 12 threads took 25 minutes and stopped at
ten markers from the 6th iteration to the 60th::

  Viol/Layer  M5  M7
  Metal Spacing  4   6    (line ends at y = 131.691 um, 0.069 um below the notch)

The M7 wires end on an M6-M7 via at the top M6 track below the notch, and
the M5 wire had entered the 2 um gap left at ``clk``. M6 is now blocked over
the top 0.5 um of the margin and the gap is 0.6 um either side of the pin
(4613568).

The tap report of the routed first pass read a spread of 41.3 ps at SS
(175.2 to 216.5 ps). Its ECO stage stopped on a Tcl error in the tap
compensation, whose mean step was summed as a string (fixed in 9104cf3). That
ECO was stopped later, when the partitions' rebuild (run 13) needed the
memory.

Second pass to the routed ECO
-----------------------------

The second pass (the measured-latency tree) went on from its global route
with the notch margin of 4613568, on 4 threads: detailed route ended with 0
violations, so the M6 strip and the narrow gap at ``clk`` cleared the ten
line ends.

Its first ECO put the compensation buffers ahead of each tap buffer. That
gave each early tap's trunk net a new pin, and the ECO routed that net again
from the global router's guide, not the trunk guide. ``u_slice1``'s pad net
detoured, its tap came 32 ps later than planned, and the taps spread by
44.7 ps at SS. Hold at FF ended at -14.1 ps, because this session had lost the
trunk nets' extracted parasitics when their pins changed. The buffers now go
behind the tap buffer, one at a time, with the tap read again after each, so
that the trunk nets keep their pins and routes (1973006)::

  taps: latest tap at 207.6 ps
  taps: group8  175.4 ps to 206.1 ps, 2 delay buffers   ...   10 tap delay buffers in all
  eco: 110 cells added, resized or moved, 214 nets rerouted, 0 violations after detailed routing
  eco: after slow setup wns 68.14 ps / fast hold wns 3.32 ps, 0 pins over the slew limit

.. list-table:: Tap report after the routed ECO (``runs/reports/12_taps/7_taps.rpt``)
   :header-rows: 1

   * - Corner
     - Tap spread (ps)
     - Skew across the hierarchy, func (ps)
   * - SS
     - 15.6
     - 52.7
   * - TT
     - 13.6
     - 40.7
   * - FF
     - 12.3
     - 33.6

Flat timing of this routed top with run 08's partitions
(``runs/reports/12_flat_eco/``) passes in ``func`` at SS and FF and in
``shift`` at SS: setup +9.3 ps, hold +3.1 ps at FF, skew across the levels
89.8 ps at SS and 68.0 ps at FF, insertion at most 474.3 ps, and every
boundary hold met (at least +3.9 ps in ``func``, into ``u_slice1``). It fails ``shift`` at FF by one
output-port hold, -2.8 ps at ``desc_data[27]``. The skew figure includes run
08's slices, whose own skew is 67.7 ps.

Sign-off of the routed second pass
----------------------------------

Sign-off ran on this top at 78a5b0e, assembled with run 08's partition GDS,
before its pending rows were brought up to date
(``runs/reports/12_copp_top_signoff.txt``)::

  SIGNOFF FAIL copp_top (not signed off): 21 passed; failed: routing, lvs, slack, electrical, levels, record; open: mutants, ir, drc

* slack, electrical, routing and lvs failed only because their pending rows
  (run 09's misses) no longer match a failure, and the rows are now removed.
  The scan ports beside their partitions, the slew repair, the notch margin
  and the assembly from the partitions' own GDS all hold.
* ir: 6.65% on VDD at ``u_slice1`` and 7.27% on VSS at ``u_agg``, with each
  partition at its own run's power; the top's own cells drop about 2%. In
  the solver's output each partition is one node at its centre on M1, and
  its current reaches it along the partition's M5 pin straps through 266 via
  stacks in ``u_slice1``. How far that model stands for a partition's spread
  current is not examined yet.
* drc: 17 M6 shapes wider than 640 nm (M6.W.2) and 5 V7 cuts short of their
  M7 enclosure (V7.M7.EN.1), all at x = 115.88 um beside the FIFO memory.
* mutants: 25 of 30 with the testbench of that commit; 26 of 30 with the
  scan-end check of 72e2751.
* levels: this folder has no sign-off of the partitions' GDS, as expected of
  a trial. record: the figures differ from run 09's.

Run 10: the top rebuilt with the closure changes, on run 08's partitions
========================================================================

``make gds-copp_top -o views-copp_slice -o views-copp_agg -o gds-copp_slice
-o gds-copp_agg`` at 5333b38 and 0364db5, on the routed views and GDS of run
08's partitions. The run was to give the first flat timing with matched clock
trees, from which the partitions' port budgets are taken. It did not reach
the routed ECO stage before this record was written.

The tree stage balanced every register branch of the top to the partitions'
mean insertion, with the free registers of each group behind a buffer of
their own and the clock gates on the tap::

  cts: mean register arrival inside the partitions 405.1 ps
  cts: 53 delay buffers on the register branches
  branch means 394.3 to 415.2 ps at SS (placement parasitics)

Global route failed twice and the trunk guides once before the route ran.

* With slew and load margins on ``repair_design`` at global route, its own
  legalization left two repeaters among the stations' fixed flops without a
  site (DPL-0036, ``wire3686`` and ``wire3675``), twice, 21 minutes into the
  stage each time. The margins now stay with the routed ECO (5333b38), and a
  repeater that the placer still cannot place is removed by name and its net
  left to the ECO (af261e5).
* With the scan ports beside their partitions, a register group's tap stands
  at (15.9, 218.0) um in the short arm. Every trunk guide had to reach a row
  below the slices' north edge, and the runs spread from 344.8 to 539.8 um;
  a rebuild with the same floorplan and trunk script read 90.8 ps of tap
  spread at SS. A net with
  both ends in the short arm now runs there over the aggregate partition, and
  the runs came out 314.6 to 315.2 um (0364db5). The guides were rewritten on
  the global route database by the new script, so the global route stage's
  stamp is older than ``flow/trunks_top.py``.

::

  GRT  overflow 0 after the extra iterations (754 s)
  slew: 23 drivers of nets over the limit, 11 upsized, 0 to buffer
  groute: 12 pins over the slew limit after repair, clock pins included
  DRT  2,053 -> 524 -> 297 -> 117 -> ... -> 75 markers at the 16th iteration
       (12 threads, 51 minutes in)

The global route stage of this run blocked M3 and M7 over the notch margin as well as
M4 and M5, a variant that a separate trial had already found to detour global
routing (9.5 minutes against about 1) and to leave two buffers unplaced. It is
the likely cause of both the DPL-0036 failures and the 12-minute global route
here. The tree now blocks M4 and M5 only, with a 2 um gap at clk.

Not measured in this run: routed timing, the tap report after compensation,
flat timing, the port budgets and sign-off of the top. They come with the
next build.

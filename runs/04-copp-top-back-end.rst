Run 04: the top's L, H-tree and first global route
==================================================

Flow scripts as committed in 534df2f, ``make cts-copp_top taps-copp_top
route-copp_top``, 4 threads. The partitions are estimate views written from
their placed databases, and the top's netlist still had 17 scan bits (the
21-bit ports came in 538a891), so these figures are estimates to be repeated.

The top's placed timing had read -3,742 ps. The partition views written at
placement counted a clock tree delay of 4,571 to 7,063 ps, because the
partitions' SDC puts a driving cell on every input, clk included, and the
views were written with an unbuffered clock. The estimate views are now
written without the clock's driving cell and with a tree built in a
throwaway session (196 to 291 ps).

.. list-table::
   :header-rows: 1

   * - Stage (SS)
     - WNS (ps)
     - Hold (ps)
     - Other
   * - Placement, before
     - -3,741.8
     - -4,517
     -
   * - Placement, after
     - 0 (worst +132.3)
     - +0.85
     -
   * - H-tree and register trees
     - 0 (worst +71.9)
     - +10.9
     - 134 hold buffers
   * - Global route, no repair
     - -195.4
     - -242.4
     - overflow 306 (301 on M6)

The tap report after the tree (``reports/04_copp_top_taps_cts.rpt``, placement
parasitics) gives a tap spread of 6.9, 4.7 and 3.6 ps at SS, TT and FF,
insertion 292 to 369 ps at SS, and skew across the hierarchy of 76.2 ps (func)
and 65.3 ps (shift). The H-tree's arrival is 107 to 114 ps against its 180 ps
budget, every branch with its padding runs 190.6 to 194.8 um, and the root sits
at the computed balance point, x = 229.8 um.

Global routing is not yet usable. The mesh's stacked vias from M5 to M8 cut M6
under every M8 strap, the H-tree branches on M6 and M7 route at two to four
times their Manhattan length, and one register group's clock then arrives at
752 ps against 413 ps for its neighbour. The hold misses are between the two
stations of a slice. The next run thins the M5 to M8 stacks or moves the trunks
between the M8 straps. The scan ports of slices 2 and 3 run about 400 um to the
west pins and miss setup in func by up to 239 ps, so they need buffering.

All three slice channels are 10.4 um. The aggregate sits 11.9 um above
u_slice0 rather than 10 um, because its M4 pins need the 2.16 um grid for pin
access.

Picture of the placed L: ``img/04_copp_top_place.png``.

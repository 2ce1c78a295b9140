Run 09: the top routed and assembled with the routed partitions
===============================================================

Commit f84ac7a (top flow), ``make gds-copp_top``, 4 threads, then
``signoff run signoff/copp_top.toml --record -j 6``. The partitions are their
routed views from run 08: the slice's from its ECO database and the
aggregate's from its second rebuild before its ECO stage ran, which left the
aggregate's cells and pins as they are in its final database.

Three changes from run 04 made the top routable. The M5-to-M8 stacks under
the mesh have two cut rows, so M6 and M7 keep their tracks under each M8
strap. The H-tree trunks get guides of their own over the slices, because
global routing had detoured them to two to three times their length around
the station band. Global route now repairs slew and load on signal nets (220
slew misses, 331 buffers), since station nets had come out of the first routed
pass with 500 to 790 ps of slew. The top's own flops form chain 19 (clk,
1,781 flops) and chain 20 (mgmt_clk, 87 flops).

::

  GRT  M2 21.88%  M3 12.52%  M4 23.62%  M5 6.13%  M6 10.10%  M7 5.21%  overflow 0
  DRT  3,740 -> 524 -> ... -> 6 markers after 64 iterations, 66 min

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Tap spread SS / TT / FF (ps)
     - Skew across the hierarchy at SS (ps)
   * - Placement
     - 0 (worst +5.5)
     - -
     - -
     - -
   * - Tree (placement parasitics)
     - -3.5
     - +2.5
     - 7.1 / 4.9 / 3.7
     - 67.5
   * - Final (extracted, flow)
     - -151.5 (TNS -722.9)
     - +1.9
     - 30.7 / 27.5 / 25.5
     - 75.6 (func), 73.5 (shift)

Global-route timing read -624 ps of setup and -279 ps of hold, because the
port delays are taken from the mean register arrival and the detoured trunks
of the estimate put that at 816 ps. Extracted after routing the same paths
were within limits. The setup misses at SS are all from the slices' scan
outputs to the west ``scan_out`` pins in ``func`` (``scan_out[13]`` from
``u_slice3``, 760 ps of wire and buffers over about 450 um), which the locked
port limits give 410 ps of output delay like every other core port.

Sign-off (``reports/09_copp_top_signoff.txt``) passes 21 checks, among them
gatesim (the whole block at gate level, 24 of 24), equiv, rtl, crossings,
clocks, constraints, grid and power. It fails electrical (26 pins over the
slew limit at SS), slack (the scan ports below), routing (the notch markers
below), ir (11.17% on VDD at a west port buffer and 7.56% on VSS at the FIFO
memory, against 2.5%), and lvs and drc on one item, gds/cells, which finds
the aggregate's GDS cell not drawn as in its library view and is not yet
examined. Mutants stay at 25 of 30. The levels check failed because the
partitions' own runs were still going; run alone afterwards it passes.

Open, with their causes:

* The six detailed-route markers are M5 line ends of three nets at the notch's
  south edge (y = 131.76 um), where the router uses the 1.08 um margin above
  the long arm's core and ends a via's M5 landing against the notch's routing
  obstruction. A routing blockage on M4 and M5 over that margin, with a gap at
  the ``clk`` pin, is the fix for the next run.
* The taps spread by 25 to 31 ps against 20 ps once routed (3.7 to 7.1 ps at
  placement parasitics). The trunk guides make every branch the same length,
  but their delays differ by layer and vias, so the pads must be set by delay.
* The scan outputs of slices 2 and 3 need a faster buffered route to the west
  pins in ``func``.

Picture of the assembled L: ``img/09_copp_top_assembled.png``.

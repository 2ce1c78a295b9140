Run 05: copp_slice through global route, detailed route stopped
===============================================================

Scratch copy of the flow as committed in 534df2f (with the tap fix), ``RULES``
24, four chains, 6 threads on a loaded machine.

``make place-copp_slice`` had failed in the checkout with DPL-0033: 79 taps of
one tap column fell inside the east SRAM's keep-out blockage. The floorplan now
drops taps that overlap a keep-out, since the end cap beside each is the same
tap cell, and placement passes with WNS 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Other
   * - Clock tree
     - +9.1
     - +3.7
     - 25,126 cells, 4,552.5 um2, 51%; 2,204 hold buffers (4.9% of cell area)
   * - Global route
     - +14.9
     - -0.4
     - overflow 0; M2 44.9%, M3 48.1%, M4 40.7%, M5 15.1%

Chains hold 1,749, 1,749, 1,749 and 1,746 flops. The tree's insertion from the
pin is 240 ps at SS with a spread of 46 ps (FF 150 ps, 36 ps).

Detailed routing converged about three times slower than the aggregate's:
6,726, 1,013 and 905 markers after three iterations of 15 to 25 minutes each.
It was stopped in the fourth, after 82 minutes, so the slice has no GDS, views
or sign-off run yet. This run also predates the fix to ``scan_en`` buffering.

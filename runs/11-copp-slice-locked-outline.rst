Run 11: copp_slice at its locked outline with the matched leaf tree
===================================================================

A trial of the slice from synthesis to sign-off in a separate build folder,
6 threads, ``make signoff-copp_slice SIGNOFF_ARGS="-j 4"`` without
``--record``. The scripts are those of 633cbbd, with ``flow/cts.tcl`` and
``flow/settings.tcl`` of 41d35c5 and ``flow/eco.tcl`` and
``flow/eco_steps.tcl`` of 4ddd05d. The port budgets are still the first
ones, so this run decides the outline and the clock tree, not the final
partition.

Two changes were tried together. The core is the locked 108.864 x 114.480 um
(die 12,950 um2 against the 12,980 um2 goal). The tree builder's delay buffers
are replaced by leaf delays measured at SS, with the clock gates in SLVT. In
run 08 the gated subtrees had come out 60 ps apart, because the builder sized
its delay buffers before the subtrees below the gates existed::

  cts: round 4, 543 leaves, mean arrival 284.8 to 300.4 ps against 292.8, 0 buffers added
  cts: 298 leaf delay buffers
  route: 0 violations after detailed routing                     (75 min)
  eco: before slow setup wns 41.83 ps / fast hold wns -8.13 ps, 5 pins over the slew limit
  eco: 38 cells added, 76 nets rerouted, 0 violations after detailed routing   (50 min)
  eco: after slow setup wns 43.98 ps / fast hold wns 0.59 ps, 0 pins over the slew limit

Sign-off passed every check but ``record``, which compares setup slack with
the 9.3 ps recorded for run 08 (``runs/reports/11_copp_slice_signoff.txt``).
A run with ``--record`` replaces that figure.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 08
     - Run 11
   * - Die area (um2)
     - 13,000.2
     - 12,949.8
   * - Utilization
     - 53.85%
     - 54.56%
   * - Setup at SS / hold at FF (ps)
     - +9.3 / +5.8
     - +44.3 / +0.13
   * - Clock skew (ps)
     - 69.9
     - 35.8
   * - Mean insertion at SS (ps)
     - 275
     - 286.7
   * - Cell area (um2)
     - 4,728.2
     - 4,790.2
   * - Hold buffers after the tree
     - 3,051 (6.64%)
     - 3,532 (7.58%)

The balanced leaves cost hold buffers on scan hops between leaves, which the
old skew had covered for half of them. The ECO's detailed route took 50 of the
run's 125 routing minutes for 38 new cells, because the router's first pass
works over the whole die. Hold at FF ends at +0.13 ps, short of the 5 ps that
the ECO aims for, since ``repair_timing`` leaves some scan hops within its
margin (RSZ-0064). Flat timing was not run on this slice, since the top was
not rebuilt on it.

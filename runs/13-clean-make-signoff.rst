Run 13: make signoff from a clean checkout, on the rebudgeted ports
===================================================================

``make -j4 signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of f2210e9
with an empty build folder, the slice on 8 threads and the aggregate partition
on 6. Before the top's stages, the checkout was advanced to 4613568 and then
1973006, which change only the top's scripts (tap compensation, notch margin,
the top's ECO hold margin) and documents.

The aggregate partition passed, at its locked outline and the new port
budgets (``runs/reports/13_copp_agg_signoff.txt``, recorded in
``runs/signoff.csv``). Its routed ECO found nothing to change::

  route: 0 violations after detailed routing        (41 min)
  eco: before slow setup wns 29.27 ps / fast hold wns 2.89 ps, 0 pins over the slew limit
  eco: nothing changed, so the routing stands
  SIGNOFF PASS copp_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 08
     - Run 13
   * - Die area (um2)
     - 8,457.8
     - 8,622.0 (goal at most 8,660)
   * - Utilization
     - 53.3%
     - 51.9% (target 52%)
   * - Setup at SS / hold at FF (ps)
     - +22.2 / +4.3
     - +29.3 / +2.5
   * - Cell area (um2)
     - 3,519.0
     - 3,483.9

The slice stopped ``make signoff`` at its ECO stage, 2 hours 41 minutes in.
Detailed routing took 85 minutes and ended clean. The routed slice then read
-21.4 ps of hold at FF (TNS -2,999 ps), against -8.1 ps in run 11, and the ECO
added 247 cells. Its detailed route stopped with DRT-1231 (pins of rule flops
without an access point) on the first attempt, and again on the second, which
had rerouted the nets of every cell within a micron of the new cells::

  [ERROR DRT-1231] Pin u_lookup.u_rules.g_rule[13].mask_low_q[9]_reg/SI does not have access point
  [ERROR DRT-1231] Pin u_lookup.u_rules.g_rule[18].value_low_q[7]_reg/SI does not have access point   (second attempt)

No new cell stood beside those flops. The pins belong to rerouted nets among
wires that were kept. The stage's second attempt now reroutes every net from
its guides (78a5b0e).

The hold misses are between the capture flops' free and gated leaves, for
example ``beat_meta_q[17]`` clocked at 158.7 ps and
``g_slot[1].g_beat[0].g_meta.meta_q[17]`` at 211.8 ps at FF. The tree builds
its leaves to one arrival at SS, and they were within 7.3 ps of hold after the
tree. The global route stage repaired 118 hold endpoints, and its report after
the incremental route still read -19.8 ps (TNS -2,202 ps). A fresh global route
and estimate of the saved database read +2.9 ps instead. The estimates disagree
with each other and with the extraction, and the cause is not found yet.

The ECO's second attempt of 78a5b0e (every net rerouted from its guides) was
then run by hand in the same build folder, outside ``make``, at 78a5b0e's
scripts. It routed clean in 78 minutes on 8 threads::

  eco: 247 cells added, resized or moved, 27,822 nets rerouted
  eco: 0 violations after detailed routing
  eco: after slow setup wns 48.03 ps / fast hold wns 5.20 ps, 17 pins over the slew limit

``make signoff-copp_slice -o eco-copp_slice`` then took it through GDS, views
and sign-off, which passed (``runs/reports/13_copp_slice_signoff.txt``,
recorded in ``runs/signoff.csv``)::

  SIGNOFF PASS copp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 11
     - Run 13
   * - Die area (um2)
     - 12,949.8
     - 12,950 (goal at most 12,980)
   * - Utilization
     - 54.56%
     - 54.77% (target 54%)
   * - Setup at SS / hold at FF (ps)
     - +44.3 / +0.13
     - +44.1 / +0.09
   * - Cell area (um2)
     - 4,790.2
     - 4,816.8

The hold figure is thin: the ECO repairs to 5 ps in its own session, and
extraction after the full reroute left 0.09 ps at sign-off.

Not reached in this run: the top's stages on these partitions, the top's
sign-off and ``make checks``.

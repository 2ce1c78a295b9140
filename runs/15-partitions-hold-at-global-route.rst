Run 15: both partitions from a clean checkout, with hold repaired after the incremental route
============================================================================================

``make -j4 signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of 2a178f9
with an empty build folder, the slice on 8 threads and the aggregate partition
on 6. The run was meant as the clean ``make signoff`` of every level. It was
stopped before the top's stages, because run 14 showed that the partitions'
views of that commit carry no wires (be744b2), and a top built on them fails
flat timing. The partitions' own stages do not read their views, so their
results stand.

The global route stage's hold (2f2dd70)
---------------------------------------

In run 13 the global route stage repaired hold, and its incremental route then
rerouted ``clknet_1_0__leaf_clk``, in the slice's clock-gate tree, although
none of its pins had moved. Its wire delay went from 10.7 to 30.7 ps at FF,
and the stage ended at -19.8 ps, which detailed routing followed (-21.4 ps
routed, 247 ECO cells). The stage now repairs hold again after the
incremental route, until the routes settle::

  copp_slice groute: slow setup wns 33.1 ps, fast hold wns 10.0 ps   (run 13: -19.8 ps)
  copp_agg groute:   slow setup wns -3.2 ps, fast hold wns 10.0 ps

The routed slice then read -1.70 ps of hold at FF (TNS -1.7 ps), against
-21.4 ps (TNS -2,999 ps) in run 13, and its ECO added 17 cells, against 247.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - Slice hold at FF after detailed routing
     - -21.4 ps, TNS -2,999 ps
     - -1.70 ps, TNS -1.7 ps
   * - Slice ECO cells
     - 247
     - 17
   * - Slice detailed route
     - 82 min, 8 threads
     - 95 min, 8 threads beside the top's runs of run 14

The aggregate partition
-----------------------

It passed sign-off within the run (``runs/reports/15_copp_agg_signoff.txt``,
recorded)::

  eco: nothing changed, so the routing stands
  SIGNOFF PASS copp_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Utilization 51.93%, die 8,622 um2, setup +28.5 ps at SS, hold +3.2 ps at FF,
IR drop 0.448%.

The slice's ECO (6674bdb)
-------------------------

The slice's ECO stopped on DRT-1231 with only 33 nets rerouted::

  [ERROR DRT-1231] Pin u_lookup.u_rules.g_rule\[16\].mask_low_q\[28\]_reg/SI does not have access point

That pin's net was not among them. The stage's second attempt would have
rerouted every net (78 minutes in run 13). Each attempt now adds the nets of
the pins that the earlier attempts named, up to four attempts, before every
net is rerouted (``flow/eco_attempts.sh``). The run was stopped there, the
checkout advanced to 6674bdb, and ``make signoff-copp_slice`` ran the slice's
ECO again in the same build folder.

The second attempt stopped the same way on another scan pin, far from any
new cell, and the third, with both pins' nets rerouted as well, routed
clean::

  attempt 1: [ERROR DRT-1231] Pin u_lookup.u_rules.g_rule\[16\].mask_low_q\[28\]_reg/SI does not have access point
  attempt 2: [ERROR DRT-1231] Pin u_meter.counter_result\[137\]_reg/SI does not have access point
  attempt 3: eco: 35 nets rerouted, 0 violations after detailed routing

Each attempt took about 30 minutes on 8 threads beside the other runs. The
ECO's timing after routing now reads the extraction back (be744b2), and it
showed that the hold repair had not held::

  eco: before fast hold wns -1.70 ps tns -1.70 ps
  eco: after  fast hold wns -2.10 ps tns -2.75 ps   (8 hold buffers, repaired to 5 ps in the session)

Until be744b2 the ECO's figure after routing kept the final stage's
parasitics on the untouched nets, which is how run 13's slice read +5.2 ps
in its ECO and +0.09 ps at sign-off. The stage needs a second round of hold
repair on the extracted result, or a margin that covers the new nets' wires.
The run was stopped in the slice's views, before its sign-off.
The slice signed off in run 13 stays the final one.

Not done in this run: the slice's sign-off, the top, ``make checks``.

Run 30: the taps matched at SS and FF, netlists without physical cells, from an empty build folder
=================================================================================================

Two faults of 68073ee
---------------------

On two other hosts, ``make -j4 signoff`` of 68073ee from a clean checkout
exited with status 2. ``make checks`` failed two target rows::

    FAIL  tap_spread_fast_func  15 taps, 144.8 to 165.4 ps, spread 20.6 ps against 20 ps
    FAIL  tap_spread_fast_shift  15 taps, 144.8 to 165.4 ps, spread 20.6 ps against 20 ps

and flat timing read every filler of the top's netlist as a black box::

    Warning 198: build/copp_top/7_eco.v line 7788, module FILLER_ASAP7_75t_L not found. Creating black box for FILLER_0_10.

Run 29, on run 28's build folder, had read the taps 12.7, 11.3 and 15.1 ps
apart at SS, TT and FF.

Causes
------

* The top's ECO matched the taps at SS only. The compensation chose each
  tap's delay buffers by the tap's arrival at SS, and the second round's
  retune, and the test that calls for it, judged the spread at SS. The
  delay buffers (SLVT, RVT and LVT) and the wires behind the taps scale
  differently from SS to FF, so the spread at FF was left to fall where it
  fell, and the requirement is 20 ps at every corner.
* ``write_verilog`` wrote every instance of the database, fillers and tap
  cells included, into ``6_final.v``, ``7_eco.v``, the hand-off netlists and
  the top's global-route netlist. These cells have no signal pin and no
  Liberty cell, so a timer reads them as black boxes with a warning. Flat
  timing went on; it would have gone on as quietly had a logic cell lacked
  its model.

Fixes
-----

* 513d414: the netlists are written by ``write_logic_netlist``
  (``flow/final_steps.tcl``), which leaves out every master without a signal
  pin (fillers, tap cells, decaps). The cells stay in the databases, DEFs and
  GDS. Flat timing now fails when any leaf cell has no timing model.
* d48f2bc and e726c6f: the compensation takes, for each delay buffer, the cell
  of six that brings its tap nearest the latest tap at both SS and FF (the
  larger of the two distances), with each corner's late arrival read on its
  own in the two-corner session (``tap_arrivals_at``, ``late_arrival``,
  ``flow/clock_top.tcl``). The retune swaps flavours on the earliest and
  latest taps of either corner while the larger of the two spreads narrows,
  and a second round is called when either spread is over 10 ps.

Short sessions before the build
-------------------------------

A top built on a clone of d48f2bc from partition views estimated at placement
(``make estimate-copp_top``, then the top to global route and
``groute_parasitics-copp_top``, in a scratch folder beside run 30) served for
two sessions on ``6_1_groute.odb`` with its estimated SPEF per corner, with
``flow/clock_top.tcl`` of e726c6f and of 68073ee. Neither gives a release
figure. The top's ``6_1_groute.v`` from ``write_logic_netlist`` holds no
filler or tap cell.

.. list-table:: Tap spread after the compensation, estimated partition views, global route (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Taps
     - SS
     - FF
     - Delay buffers
   * - Before the compensation
     - 45.7
     - 38.6
     - 0
   * - Compensated as in 68073ee (SS only)
     - 9.2
     - 14.6
     - 22
   * - Compensated as in e726c6f (SS and FF)
     - 11.5
     - 12.4
     - 21

The retune then ran without an error and found no swap that narrowed the
larger spread. The first version of d48f2bc read each corner's arrival as the
mean of early and late (``mid_arrival``), which with the 5% derates lay about
16 ps below the late arrival that the loop compared it with; e726c6f reads
the late arrival, which at SS equals ``arrival_max_rise`` to 0.1 ps.

Flat timing on a bad input: with the three placement netlists
(``4_place.v``, which hold the tap cells) named by ``NETLIST_copp_slice``,
``NETLIST_copp_agg`` and ``NETLIST_copp_top``, it stopped with status 1::

    flat_timing: 11667 cells have no timing model, first PHY_EDGE_ROW_0_Left_1184 PHY_EDGE_ROW_0_Right_1190 PHY_EDGE_ROW_100_2_Left_841
    flat_timing func slow FAIL

The run
-------

Run 30 began at 00:46 as ``make -j4 eco-copp_slice eco-copp_agg`` in an
empty build folder of the working checkout, with 513d414 and d48f2bc. It was
stopped at 00:50, during the slice's global placement, and ``make -j4
signoff`` was started in the same folder; the stages that had ended
(synthesis to scan of both partitions, the top's synthesis and the aggregate
partition's placement) were kept, since a stage reruns only when the content
of its inputs changes. e726c6f was committed at 03:15; it changes only
``flow/clock_top.tcl``, which only the top's stages read, and they began at
05:27. Host: Intel Xeon at 2.0 GHz, 15 cores, 47 GiB; OpenROAD 26Q2, Yosys
0.69, KLayout 0.30.8, signoff 1.6d (``build/host.txt``). This host routes
about half as fast as run 29's.

.. list-table:: Stage times
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Stages
   * - copp_agg
     - Detailed route 84 min (5,069 s), ECO one round in 75 min (4,488 s),
       GDS and views 3 min. Sign-off (``--record``): **SIGNOFF PASS**, 28
       checks, ended 04:06; ``--release`` with its own ``--out``: **SIGNOFF
       PASS**, 29 checks.
   * - copp_slice
     - Detailed route 125 min (7,523 s), ECO 118 min (7,096 s) over two
       routing attempts (the first stopped on DRT-1231 at
       ``cfg_rdata[12]_reg/SE``, as in runs 28 and 29), GDS and views 4 min.
       Sign-off (``--record``): **SIGNOFF PASS**, 28 checks, ended 05:46;
       ``--release`` with its own ``--out``: **SIGNOFF PASS**, 29 checks.
   * - copp_top
     - Floorplan to stitching 7 min, tree 10 min, global route 9 min (ended
       05:48, overflow 0), then detailed route.

Both partitions' ECOs ended with the figures of run 29: the slice with the
same seven cells added or resized (``slew_split_110042`` among them), setup
+48.24 ps, hold +4.65 ps and 0 pins over the slew limit; the aggregate
partition with one slew buffer, setup +7.2 ps and hold +2.6 ps. Their sign-off
figures (``runs/reports/30_copp_slice_signoff.txt``,
``runs/reports/30_copp_agg_signoff.txt``) equal run 29's to the last digit
that ``runs/signoff.csv`` keeps, which the recorded runs left unchanged.
Their ``6_final.v`` and ``7_eco.v`` hold no filler.

The top's detailed route took 36 minutes (2,182 s, 0 violations), its final
stage 4, and its ECO two rounds (``runs/reports/30_eco_hold.txt``). The first
round's compensation put 24 delay buffers behind 14 taps, each within 3.4 to
16.9 ps of the latest tap at SS or FF as timed with the new nets unwired
(the latest at 230.0 ps at SS and 165.4 ps at FF). Once routed and
extracted, the taps spread 30.47 ps at SS and 16.21 ps at FF, so a second
round ran. Its retune swapped three buffers (``htree_comp_group5_0`` to
``HB1xp67_ASAP7_75t_SL``, ``htree_tap_u_slice2`` and ``htree_tap_group0`` to
``BUFx12f_ASAP7_75t_R``), taking the larger spread from 30.5 to 14.8 ps as
timed. The routed second round read 10.42 ps at SS and 14.75 ps at FF, with
setup +45.39 ps, hold +10.53 ps, 0 pins over the slew limit and every budget
pin within its budgets.

.. list-table:: Tap spread of the routed top after its ECO, one session per corner (``runs/reports/30_taps.rpt``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - SS
     - TT
     - FF
   * - 68073ee, from an empty build folder on another host
     - not known
     - not known
     - 20.6
   * - Run 29 (68073ee's ECO, run 28's build folder)
     - 12.7
     - 11.3
     - 15.1
   * - Run 30 (e726c6f, empty build folder)
     - 10.4
     - 6.6
     - 14.8

Skew across the hierarchy in the tap report: 39.7 ps at SS, 28.2 ps at TT and
22.1 ps at FF, insertion up to 510.2 ps at SS. The top's ``7_eco.v`` holds no
filler or tap cell.

Flat timing (``make flat`` with its reports in a folder of the build, run
beside the top's sign-off) passed in both modes at SS and FF, with no black
box and no Warning 198 in its log: setup +7.2 ps at SS, hold +2.8 ps at FF,
every boundary hold met (worst +22.5 ps, ``u_agg`` to the top), skew across
the hierarchy 56.3 ps at SS and 47.8 ps at FF, insertion 497.3 ps at SS, skew
in the slice 48.1 ps and in the aggregate partition 21.8 ps at SS, and every
partition port group within its maximum budget at SS and its minimum at FF.

The top's sign-off (``--record``) gave **SIGNOFF PASS**, 29 checks, at about
08:00 (``runs/reports/30_copp_top_signoff.txt``): setup +42.4 ps, hold
+9.1 ps, cell area 1,190.9 um2, power 172.5 mW. ``make checks`` then passed
(``checks PASS`` at about 08:15): the target rows, with
``tap_spread_fast_func`` and ``_shift`` at 14.8 ps against 20 ps and
``targets PASS``; the grid; the scan shift of 21 chains with 0 failures; the
spares, 80 of 80. make printed no error after it. The top's ``--release`` run
was not made in this session.

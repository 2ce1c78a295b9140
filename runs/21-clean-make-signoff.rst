Run 21: release 1.1, one make signoff from an empty build folder
================================================================

Run 21 is ``make -j4 signoff`` on a fresh clone of f7c8c62 with an empty build
folder, in one invocation of make, from 17:36:09 to 20:35:43 (2 hours
59 minutes 34 seconds). It built every level from synthesis to GDS, ECOs
included, ran ``signoff run --record`` on each level and then ``make checks``,
and make ended with status 0. The top's ECO is run 20's: it matches the top's
register branches to the partitions' mean arrival again after the tap
compensation and the retune, and repairs the partitions' port budgets on the
top's side (``runs/20-top-branches-and-budgets.rst``).

The partitions' stages are the same as release 1.0's: on run 19's build at
f7c8c62, ``STAGE_DRY_RUN=1 make gds-copp_top`` lists all 28 partition stages
as up to date and only the top's stages as to run. The aggregate partition
came out identical to run 19's (``7_eco.odb``, netlist and views, byte for
byte). The slice did not. Its synthesis, floorplan and placement are
identical, but the detailed placement at the end of its tree stage mirrored
11,252 instances where run 19's mirrored 11,254, and every later slice database
differs. The machine was running other work in that stage's minutes (run 20's
top sign-off and checks, CI and two flat timing sessions of run 19), while runs
18 and 19, which matched byte for byte, ran alone. Nothing else is known of the
cause. The slice's ECO then routed clean on its first attempt in 34 minutes
(76 minutes and three attempts in run 19), and its setup slack is +12.9 ps
where run 19's was +50.9 ps.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Stages
   * - copp_agg
     - Global route ended 17:43, detailed route 38 min (to 18:21), ECO one round
       in 1 min, views 18:23. Sign-off (``--record``) ended 18:31.
   * - copp_slice
     - Global route ended 17:44, detailed route 69 min (to 18:53), ECO one round
       in 34 min (to 19:27), views 19:28. Sign-off (``--record``) ended 19:36.
   * - copp_top
     - Floorplan 19:28 to final database 19:54 (26 min), ECO in two rounds
       22 min (to 20:16), GDS 20:16. Sign-off (``--record``) to 20:27,
       then ``make checks`` to 20:35.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - copp_slice
     - copp_agg
     - copp_top
   * - Verdict (``make signoff``, recorded)
     - PASS, 28 checks
     - PASS, 28 checks
     - PASS, 29 checks
   * - Verdict under ``--release``
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
   * - Setup / hold slack (ps)
     - +12.9 / +3.1
     - +35.9 / +3.5
     - +50.1 / +8.6
   * - Cell area (um2), power (mW)
     - 4,772.3, 32.6
     - 3,502.3, 29.8
     - 1,198.1, 171.7
   * - IR drop
     - 0.237%
     - 0.448%
     - 2.12% VDD, 2.11% VSS, at the FIFO memory

The ``--release`` runs were made on run 21's build folder, each with its own
``--out``: the aggregate partition's after its sign-off, the slice's after
its sign-off while the top was routed, the top's after ``make checks``
(``runs/reports/21_*_release.txt``).

The top's ECO (``runs/reports/21_eco.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Top ECO
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Taps at SS (ps)
     - Budget pins over
   * - Before (``6_final``)
     - +57.6
     - -5.4
     - 
     - 
   * - Round 1 routed: compensation, 6 branch buffers added, slew and hold
       repair, 8 budget moves
     - +47.8
     - +7.6
     - 21.7
     - 4
   * - Round 2 routed: flavour swaps, 3 branch buffers off, 5 budget moves,
       slew and hold repair
     - +47.7
     - +9.1
     - 9.8
     - 0
   * - Sign-off
     - +50.1
     - +8.6
     -
     -

The first round took one ``HB4xp67`` off ``u_slice3/hdr_last`` (730.8 to
624.9 ps, 39.9 ps of hold left), made two station ``INVx1`` into ``INVx2`` and
a third into SLVT, and swapped a station repeater, a scan input's port buffer
and two scan-output buffers. Once
routed, HB1xp67 repeaters behind the slices' scan and station outputs took
four pins over their budgets, and the second round made them ``BUF`` cells.
After it the top's register branches lie 11.2 ps before to 8.6 ps after the
partitions' mean arrival at SS, and 6.8 to 28.7 ps before it at FF.

``make checks``:

* Flat timing, both modes: setup +12.9 ps at SS (a slice path), hold +4.7 ps
  at FF, every boundary hold met (worst +10.2 ps, ``u_agg`` to the top at FF).
  Skew across the hierarchy 39.1 ps at SS and 41.8 ps at FF, insertion
  454.3 ps, skew in a slice 32.4 ps and in the aggregate 22.2 ps
  (``runs/reports/21_flat_summary.txt``, ``runs/flat/``).
* Port budgets at SS: no pin beyond its budget (``port budgets -max`` PASS).
  At FF, 914 pins in five groups lie below the minimum of 0, which
  signoff/pending lists (``port budgets -min`` OPEN).
* ``checks/targets.py``: 30 of 30. Taps 9.8 / 9.5 / 10.1 ps at SS / TT / FF,
  hold buffers 7.83%, 4.07% and 5.91%. Its summed IR rows read 2.58% at most;
  24c3451 fixes how they take the supply, and the same rows then read 2.28% at
  most (``runs/reports/21_targets.txt``, ``21_targets_ir_fixed.txt``).
* Worst port paths: ``runs/flat/port_paths_slow.txt`` and ``_fast.txt``,
  written by f7c8c62's ``checks/port_paths.tcl``, whose late capture-clock
  figure is taken over both edges and so is the falling edge's (dd2c737 reads
  the rising edge). The sums are not affected.
* Grid estimate with the current spread: 0.93% at most
  (``runs/reports/21_grid_final.txt``).
* Scan shift: 21 chains (``runs/reports/21_scan_shift.txt``).

Port budgets
------------

.. list-table:: Flat figures against the budgets of f25771b (ps)
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Group
     - Budget
     - Release 1.0 (run 19)
     - Run 20
     - Release 1.1 (run 21)
   * - Slice header inputs, SS
     - 670
     - 740.5
     - 639.6
     - 638.0
   * - Slice station inputs, SS
     - 395
     - 369.0
     - 341.5
     - 354.1
   * - Slice station outputs, SS
     - 360
     - 318.0
     - 319.0
     - 325.9
   * - Slice scan inputs, SS
     - 655
     - 755.1
     - 639.4
     - 638.2
   * - Slice scan outputs, SS
     - 620
     - 554.7
     - 548.7
     - 615.8
   * - Aggregate station inputs, SS
     - 445
     - 511.6
     - 412.3
     - 402.4
   * - Aggregate descriptor outputs, SS
     - 360
     - 354.9
     - 335.5
     - 335.7
   * - Slice header inputs, FF
     - 0
     - -12.5
     - -12.0
     - -13.8
   * - Slice station outputs, FF
     - 0
     - -5.1
     - -8.6
     - -1.8
   * - Slice scan inputs, FF
     - 0
     - +14.2
     - +17.4
     - -10.6
   * - Aggregate station outputs, FF
     - 0
     - -8.7
     - -8.6
     - -15.3
   * - Aggregate descriptor outputs, FF
     - 0
     - -32.3
     - -33.9
     - -28.8

Every other group is inside its budgets on both sides. The slice's scan
outputs came within 4.2 ps of their budget, through the HB1xp67 repeaters that
the second round replaced. The slice's scan inputs are new below 0 at FF, on two
pins that carry no hold buffer of the top in this run: the tree stage's hold
repair, on the new slice's views, put none on ``scan_in[14]``, which had two
in run 19. It reads -10.6 ps, and flat hold on that path is +42.8 ps. The
budget repair keeps a pin's hold slack at FF, and its figure at FF when it
takes a hold buffer off, but a faster cell is not held to the figure at FF.

After the run
-------------

``make views picture-copp_top doc-tables RUN=21`` and ``make check-views``
ran in run 21's build folder at f7c8c62. The top's views give its mean clock
arrival as 420.9 ps at SS and 264.7 ps at FF (run 19: 421.1 and 265.4 ps),
without the clock port's driving cell.

Run 29: the new layout signed off at every level, with the ECO's slew split
==========================================================================

Run 29 is ``make -j4 signoff`` on a fresh clone of 1d144c5, in a copy of run
28's build folder, started at 03:56:15. Run 28 was one ``make signoff`` from
an empty build folder on a fresh clone of 24fb8a3, and between 24fb8a3 and
1d144c5 only the partition ECO (``flow/eco.tcl``, ``flow/eco_steps.tcl``, the
slew split of fd5eef2), the layout picture (``flow/picture_top.py``),
documents and run records changed. Since a stage reruns only when the content
of its inputs or its command changes, every partition stage up to the final
database was up to date, and both partitions' ECOs and everything after them
ran again. It carries the RTL changes of fb3a725, the testbench's
``skip_slots`` case, the spare cells and the minimum port budgets. Host: AMD
EPYC (family 25, model 1), 15 cores, 47 GiB; OpenROAD 26Q2, Yosys 0.69,
KLayout 0.30.8, Verilator 5.046, Icarus Verilog 13.0, signoff 1.6d
(``build/host.txt``).

The first invocation stopped with status 2 at 05:09:36: the slice's sign-off
passed every item but one, the pending row ``copp_slice:electrical``, for
which sign-off reported that nothing failed under it and that the row must go.
The row was removed (b75eb2b), and ``make -j4 signoff`` was started again at
05:09:36 in the same folder. It ran every sign-off again, took the top on from
its global route and ended with status 0 at 06:47:43.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Stages
   * - copp_agg
     - ECO one round in 36 min (2,182 s): one slew buffer, no slew driver to
       split. Its ``7_eco.odb`` is byte for byte run 28's, so its GDS and
       views stages were up to date. Sign-off 12 min.
   * - copp_slice
     - ECO 56 min (3,369 s) over two routing attempts. The first stopped on
       DRT-1231 at ``cfg_rdata[12]_reg/SE`` after about 7 minutes, as in run
       28; the second rerouted that pin's net as well and routed clean in 45
       minutes of detailed route. GDS and views 3 min, sign-off 12 min.
   * - copp_top
     - Floorplan to placement up to date (the partitions' abstracts did not
       change), tree 5 min, global route 9 min, detailed route 29 min
       (1,768 s, 0 violations), final 2 min, ECO 33 min (1,952 s, two
       rounds), sign-off 12 min, ``make checks`` 16 min.

The slice's ECO, in its log::

    eco: before 10 pins over the slew limit
    slew: 1 drivers of nets over the limit, 0 upsized, 1 to buffer
    eco: wire2210/Y split, 40 of 79 loads behind slew_split_1 at (55.5, 16.8)
    eco: slew_repaired 0 pins over the slew limit
    eco: 7 cells added, resized or moved: hold10043 hold10044 hold10045 hold10046 load_slew10040 slew_split_110042 wire10041
    eco: 0 violations after detailed routing
    eco: after slow setup wns 48.24 ps tns 0.00 ps
    eco: after fast hold wns 4.65 ps tns 0.00 ps
    eco: after 0 pins over the slew limit

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - copp_slice
     - copp_agg
     - copp_top
   * - ``make signoff`` (``--record``)
     - **SIGNOFF PASS**, 28
     - **SIGNOFF PASS**, 28
     - **SIGNOFF PASS**, 29
   * - ``signoff run --release``, own ``--out``
     - **SIGNOFF PASS**, 29
     - **SIGNOFF PASS**, 29
     - **SIGNOFF PASS**, 30
   * - Setup / hold slack (ps)
     - +48.2 / +4.7
     - +7.2 / +2.6
     - +46.3 / +9.4
   * - Cell area (um2), power (mW)
     - 4,829.7, 32.64
     - 3,510.8, 29.73
     - 1,195.5, 172.5 (the assembly)
   * - Utilization with / without spares
     - 54.88% / 54.54%
     - 52.20% / 51.79%
     - 11.15% / 10.96%
   * - Placed cells (sign-off)
     - 27,464
     - 21,348
     - 7,623
   * - Hold buffers (corrected count)
     - 3,835, 391.2 um2, 8.10%
     - 1,228, 125.3 um2, 3.57%
     - 421, 43.0 um2, 3.59%
   * - Static IR drop (sign-off)
     - 0.237%
     - 0.448%
     - 2.12%
   * - Coverage, lines / branches
     - 98.9% / 97.9%
     - 100% / 100%
     - 99.2% / 98.6%
   * - Mutants caught, all / control
     - 86.7% / 80.0%
     - 86.7% / 100%
     - 86.7% / 100%

``make checks`` passed: flat timing in both modes at SS and FF, 30 of 30
target rows, the grid estimate with the current spread (every partition
within the top's 2.5% share, 0.94% at most), the scan shift of all 21
chains, and the spares (80 of 80 rows).

.. list-table:: Flat timing and the clock (``runs/reports/29_flat_summary.txt``, ``runs/reports/29_taps.rpt``, ``runs/reports/29_branches.rpt``)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 21 (release 1.1)
     - Run 29
   * - Flat setup at SS / hold at FF
     - +12.9 / +4.7 ps
     - +7.2 / +2.8 ps
   * - Worst boundary hold at FF
     - +10.2 ps
     - +17.1 ps (``u_slice1`` to the top)
   * - Skew across the hierarchy, SS / FF
     - 39.1 / 41.8 ps
     - 56.3 / 50.0 ps
   * - Insertion at SS, latest register
     - 454.3 ps
     - 481.3 ps
   * - Skew in a partition at SS, slice / aggregate
     - 32.4 / 22.2 ps
     - 48.1 / 21.8 ps
   * - Tap spread SS / TT / FF
     - 9.8 / 9.5 / 10.1 ps
     - 12.7 / 11.3 / 15.1 ps
   * - Top's register branches against the partitions' mean, SS
     - -11.2 to +8.6 ps
     - -8.6 to +10.8 ps
   * - The same at FF
     - -28.7 to -6.8 ps
     - -22.5 to -0.7 ps
   * - Mean register latency in the partition at SS, slice / aggregate
     - 240.4 / 229.6 ps
     - 246.5 / 233.4 ps
   * - Port pins beyond a maximum budget (SS) / a minimum budget (FF)
     - 0 / 914 (the minima were 0 then)
     - 0 / 0

Every partition port group is within its minimum budget at FF
(``runs/flat/budgets_fast.txt``); the nearest is the slice's header inputs at
-16.2 ps against -35 ps. At SS the nearest to its maximum is the aggregate
partition's station inputs, 429.5 ps against 445 ps. signoff/pending is
therefore empty.

Spares (``runs/reports/29_spares.txt``): the farthest row point from the
nearest cell of each kind is 20.3 to 21.2 um in the slice (24 um allowed),
17.7 to 18.5 um in the aggregate partition (21 um) and 78.4 to 80.3 um at the
top (88 um).

The layout picture is ``runs/img/29_copp_top_overview.png``
(``make picture-copp_top``), and the integration notes' tables come from this
run (``make doc-tables RUN=29``). The views of every level read back into
OpenROAD in ``make check-views`` (``runs/reports/29_check_views.txt``).

Reports: ``runs/reports/29_copp_{slice,agg,top}_signoff.txt`` (a per-check
summary of each ``report.json`` by ``flow/signoff_excerpt.py``),
``runs/reports/29_copp_{slice,agg,top}_release.txt`` (console),
``runs/reports/29_targets.txt``, ``29_grid_final.txt``, ``29_scan_shift.txt``.
``runs/signoff.csv`` holds the recorded figures of this run.

Not a release: the build folder was run 28's, not an empty one, so this run
is not the one uninterrupted ``make signoff`` from an empty build folder that
a release asks for. The spare trial was not repeated on this slice.

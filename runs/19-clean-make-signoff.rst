Run 19: one uninterrupted make signoff from an empty build folder
==================================================================

Run 19 is ``make -j4 signoff`` on a fresh clone of 8fc7b72 with an empty
build folder, in one invocation of make, from 07:07:41 to 10:57:18
(3 hours 49 minutes 37 seconds). It built every level from synthesis to GDS,
ECOs included, ran ``signoff run --record`` on each level and then
``make checks``, and make ended with status 0.

The flow's code at 8fc7b72 is that of b083529, the commit at which run 18's
second invocation ran: the commits between change documents, run records and
the doc-table generator's argument. Run 19 reproduced run 18 exactly. Every
sign-off figure, the partitions' and the top's final databases
(``7_eco.odb``), the top's views, the tap report, the flat timing reports in
``runs/flat/`` and the rows written to ``runs/signoff.csv`` are identical to
run 18's, byte for byte. Only the GDS files differ, in their time stamps
(600 bytes of the slice's). Each stage runs at a pinned thread count.

Stage times
-----------

Times are those at which each stage's log was last written.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Stages
   * - copp_agg
     - Synthesis to views 07:07 to 07:49 (42 min), detailed route 34 min,
       ECO one round in 1 min. Sign-off (``--record``) ended 07:57:50.
   * - copp_slice
     - Global route ended 07:14, detailed route 62 min (to 08:16), ECO 76 min
       (to 09:32) over three routing attempts: the first two stopped on
       DRT-1231, the third routed clean, as in run 18. Views 09:34, sign-off
       (``--record``) ended 09:43:09.
   * - copp_top
     - Synthesis at 07:07, then waiting for both partitions' views. Floorplan
       09:34 to final database 10:03 (29 min), ECO in two rounds 28 min (to
       10:31), GDS and bumps 10:31. Sign-off (``--record``) 10:31 to about
       10:47, then ``make checks`` to 10:57.

The slice is the long pole: 2 hours 27 minutes to its views, of which the ECO
is half.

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
     - +50.9 / +5.3
     - +35.9 / +3.5
     - +26.6 / +10.5
   * - Cell area (um2), power (mW)
     - 4,768.4, 32.6
     - 3,502.3, 29.8
     - 1,196.2, 171.6

The ``--release`` runs were made on run 19's build folder after each level's
sign-off in the make: the aggregate partition's from about 08:02 while the slice
routed, the slice's after its sign-off, the top's after ``make checks``
(``runs/reports/19_*_release.txt``).

The top's ECO, as in run 18's second invocation:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top ECO
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Tap spread at SS (ps)
   * - Round 1: tap compensation, slew and hold repair
     - +31.8
     - +8.3
     - 28.5
   * - Round 2: flavour swaps, slew and hold repair
     - +26.7
     - +10.6
     - 10.5
   * - Sign-off
     - +26.6
     - +10.5
     -

``make checks``:

* Flat timing: setup +28.9 ps at SS, hold +4.9 ps at FF, in both modes.
  Every boundary met, worst +4.9 ps (``u_agg`` to the top at FF). Skew
  across the hierarchy 78.4 ps at SS and 50.9 ps at FF, insertion 470.4 ps,
  skew in a slice 28.8 ps and in the aggregate 22.2 ps
  (``runs/reports/19_flat_summary.txt``, ``runs/flat/``).
* ``checks/targets.py``: 30 of 30. Taps 10.6 / 12.1 / 15.4 ps at SS / TT /
  FF, hold buffers 7.75%, 4.07% and 6.75%, summed IR at most 2.26%
  (``runs/reports/19_targets.txt``).
* Grid estimate with the current spread: every partition within the top's
  2.5% share, worst 0.84% (``runs/reports/19_grid_final.txt``).
* Scan shift: 21 chains (``runs/reports/19_scan_shift.txt``).

After the run
-------------

``make views picture-copp_top`` ran at 6ce7f41 in run 19's build folder, whose
flow inputs are those of 8fc7b72, so only the top's views and picture were
written. The views are identical to run 18's. ``make check-views`` read every
level's views back into OpenROAD at each corner and in both modes: 18 of 18
sessions PASS (``runs/reports/19_check_views.txt``). The worst slacks that the
read-back views give equal sign-off's: the slice +50.9 ps at SS and +5.3 ps
at FF, the aggregate partition +35.9 and +3.5 ps, the top +26.6 and +10.5 ps
(func). ``make doc-tables RUN=19`` regenerated the integration notes' tables.

Port budgets against the flat figures at SS are as in run 18
(``runs/flat/budgets_slow.txt``): the slice's header inputs 740.5 ps against
670, its scan inputs 755.1 ps against 655, and the aggregate partition's
station inputs 511.6 ps against 445, while flat setup is met.

Skew across the hierarchy
-------------------------

The rise from 42.4 ps (run 17) to 78.4 ps was read from run 18's tap reports
before and after the top's ECO, which run 19 reproduces. The top's own
registers set both ends. The tap compensation delays a register group's tap,
and with it the group's registers, whose branch delay buffers had already
been sized to the common insertion from the tap's early arrival: group7's tap
moved by 39.3 ps and its registers by up to 53.4 ps, to 503.8 ps at SS. The
early end is the branch behind the register core's access gate in group2,
at 421.8 ps. doc/spec.rst (*Clock tree*) gives the figures and the remedy that
follows, which the flow does not have yet.

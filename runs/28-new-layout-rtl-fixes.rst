Run 28: a new layout for the two RTL changes, stopped at the slice's sign-off
==========================================================================

Run 28 is ``make -j4 signoff`` on a fresh clone of 24fb8a3 with an empty build
folder, started at 21:25:55. It carries the two RTL changes of fb3a725 (the
slice's skipped header slot and the aggregate partition's read holding
register), the testbench's ``skip_slots`` case, the spare cells and the
minimum port budgets. make stopped with status 2 at 23:54:21, when the
slice's sign-off failed. The top had reached global route.

Cause
-----

The slice's sign-off failed ``electrical`` on nine scan-enable pins in
``u_capture``, in both modes at FF::

    fail slew/func/FF: 9 pins over; worst u_capture.beat_store[1297]_reg/SE 0.3256 ns (at most 0.32)

The net has 79 loads behind ``wire2210``, a ``BUFx24`` that ``repair_design``
had placed and that has no larger size. ``repair_design`` judges a net by its
Steiner tree and found two slew misses on the ECO's input, while the routed
extraction gave ten, and the ECO left nine. On the ECO's database an SLVT
``BUFx24`` took the worst pin only from 325.6 to 322.7 ps, so the slew is
mostly the wire's. Splitting the net, with the far 40 loads behind a
``BUFx12f`` at their centroid, left 0 pins over the limit in a scratch
session on the same database and extraction (the new nets on placement
estimates).

Fix (fd5eef2): the partition ECO's first round finds the drivers of routed
nets still over the limit after ``repair_design``. It upsizes them where a
larger size exists (``upsize_slew_drivers``), and otherwise splits the net
(``split_slew_net``) or, for a net to an output port, puts a buffer beside
the driver. It has not yet run in a routed ECO: a second ``make
signoff-copp_slice`` on run 28's build was started at 02:01. Its ECO split
the net (40 of 79 loads behind ``slew_split_1``) and read 0 pins over the
limit before routing, its first routing attempt stopped on DRT-1231 again,
and it was stopped during the second attempt at 02:40.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Stages
   * - copp_agg
     - Detailed route 38 min (2,308 s), ECO one round in 34 min (2,058 s), views.
       Sign-off (``--record``): **SIGNOFF PASS**, 28 checks.
   * - copp_slice
     - Global route ended 21:43, detailed route 58 min (to 22:41), ECO 54 min
       (3,257 s) over two routing attempts (the first stopped on DRT-1231 at
       ``cfg_rdata[12]_reg/SE``), views. Sign-off: FAIL on ``electrical``.
   * - copp_top
     - Floorplan 23:38 to global route, then stopped with make.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - copp_slice
     - copp_agg
   * - Verdict (``make signoff``, recorded)
     - FAIL, 27 passed, ``electrical`` failed
     - PASS, 28 checks
   * - Setup / hold slack (ps)
     - +48.2 / +4.6
     - +7.2 / +2.6
   * - Cell area (um2), power (mW)
     - 4,829.4, 32.6
     - 3,510.8, 29.7
   * - Utilization with spares (``checks/targets.py``)
     - 54.87% (54.53% without), against 54% within 1 point
     - 52.20% (51.79% without)
   * - Hold buffers (corrected count)
     - 3,835, 391.2 um2, 8.10%
     - 1,228, 125.3 um2, 3.57%
   * - Bench, coverage, gate-level simulation, mutants
     - PASS
     - PASS

The reports are in ``runs/reports/28_copp_slice_signoff.txt`` and
``runs/reports/28_copp_agg_signoff.txt``. The slice reached 54.87% at global
route already, so its ECO added no measurable area. The signoff.csv rows of
this run were not kept, since it is not a release.

The corrected hold-buffer count fails on a cell named ``hold*`` of no known
kind: with a copy of the slice's database, one hold buffer renamed
``hold_extra_1``, given as the top's, its row read FAIL
(``runs/reports/28_targets_hold_fail_demo.txt``).

Not done: the top, flat timing against the minimum budgets, ``make checks``,
the ``--release`` runs and the spare trial on this layout.

Run 26: spare cells at every level
==================================

Run 26 builds every level with the spare cells of *Spare cells* in the
specification, from an empty build folder at the commits that add them
(53d0f5f, with the plan of d31ab25). The slice went to its final database, the
aggregate partition to global route, and the top, from the partitions' views
estimated at placement (``make estimate-copp_top``), to global route. The
slice's ECO did not finish, so no level has a ``7_eco.odb``, GDS or views with
spares yet.

The spares stage takes 2 s at every level. Every group is there on every
database that was built, with its inputs on its own tie net, its outputs open
and its flops off the clock and the chains, and each kind stays within the
plan's distance (``make spares`` on the last database of each level,
``runs/reports/26_spares_pass.txt``, 69 of 69 items).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - copp_slice
     - copp_agg
     - copp_top
   * - Database measured
     - ``6_final.odb`` (routed)
     - ``6_1_groute.odb``
     - ``6_1_groute.odb`` (estimated views)
   * - Groups, spare and tie cells
     - 28, 280 and 56
     - 22, 220 and 44
     - 15, 150 and 30
   * - Spare area
     - 42.46 um2
     - 33.36 um2
     - 22.74 um2
   * - Largest distance to a kind, and the plan's
     - 19.0 to 20.5 um, 24 um
     - 17.5 to 18.3 um, 21 um
     - 81.0 to 82.9 um, 88 um
   * - Utilization without and with spares
     - 54.34% and 54.68% (routed)
     - 52.07% and 52.48%
     - 10.78% and 10.97% of the top's rows
   * - Placed, without and with
     - 49.03% and 49.37%
     - 47.49% and 47.90%
     - 8.44% and 8.63%
   * - Setup / hold at that stage
     - +27.5 / +5.7 ps (final extraction, before the ECO)
     - -14.8 / +10.0 ps (global route estimate)
     - +5.1 / -152.9 ps (estimated views)
   * - Cells, cell area
     - 27,264, 4,805.5 um2
     - 21,584, 3,533.7 um2
     - 7,365, 1,173.2 um2

Release 1.1's routed slice had 27,015 cells and 54.42%, and its aggregate
partition 21,340 cells and 52.10%. Adding the spares' 0.34 and 0.41 points
gives about 54.76% and 52.51% once routed, within the 55.0% and 53.0% that the
requirements allow. The slice's detailed route ended with 0 violations in
94 minutes (69 in run 21) on a machine with a load of 18 to 28. The
aggregate partition's global-route setup of -14.8 ps, and the slice's -9.9 ps
there, were not compared with a build without spares; an earlier slice build
of this run, with the groups in one row, read +18.6 ps at global route.
The top's hold at global route comes from the views estimated at placement,
which the routed views replace.

The slice's ECO was killed twice by the kernel's out-of-memory killer (peak
13.5 GB for the ECO while other builds on the machine held 33 to 42 GB of the
47 GB), once in its first detailed route and once in the retry that reroutes
every net. Nothing of the ECO itself failed. Its session read setup +27.5 ps
and hold +5.7 ps on the final extraction and had added six cells.

What the spares meet in the rest of the flow:

* The floorplan check as it stood failed the placed slice: ``check: FAIL 56
  flops have not been swapped, first spare_parser_flop``. It now leaves
  ``spare_`` flops out.
* Read back like the views, the slice at global route has 7,053 register
  clock pins, 56 of them unclocked, all spares. The read-back and flat timing
  now count them apart, and on that database the read-back's loop finds 6,997
  registers, none unclocked.
* OpenSTA's ``check_setup -no_clock`` lists the 56 spare clock pins. The flow
  runs it at global placement, before the spares exist.
* ``signoff run --early`` passes at every level (slice and aggregate on
  ``6_1_groute.odb``, the top on ``4_place.odb``), constrained included
  (``runs/reports/26_signoff_early.txt``).
* The scan shift simulation of the slice at global route traces its four
  chains at 1,749, 1,749, 1,749 and 1,746 flops, as in run 21, and passes
  (``runs/reports/26_scan_shift_slice.txt``).

``make spares`` fails on a copy of the slice at global route without its
``meter`` group (``checks/spares_remove_group.py``), with 27 of 28 groups, 12
cells missing and every kind 28.2 to 29.0 um from the farthest row point
against 24 um, and it fails on the missing final databases
(``runs/reports/26_spares_fail.txt``).

Not run: the slice's ECO, GDS and views, the aggregate partition past global
route, the top from the partitions' routed views, DRC, LVS, sign-off beyond
the early checks, flat timing, the views' read-back and ``make checks``.

Checks added after the run
--------------------------

The spare check now requires every spare cell to be ``FIRM``, each unit's
group to stand within 8 um of the median of its unit's cells, and every
selector of ``flow/spare_units.csv`` to find a cell. On a later build of the
same commits, the slice at global route and the aggregate partition after its
ECO pass 51 of 51 items (``runs/reports/26_spares_recheck.txt``). Every cell
is ``FIRM``, and the unit groups stand 0.73 to 1.06 um from their units. On
this run's top at global route the unit groups stand 0.8 to 5.0 um from theirs.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure, later build
     - copp_slice
     - copp_agg
     - limit
   * - Largest distance to a kind
     - 19.0 to 20.5 um
     - 17.5 to 18.3 um (routed)
     - 24 and 21 um
   * - Unit group from its unit
     - 0.73 to 0.91 um
     - 0.73 to 1.06 um
     - 8 um

``make spares-fail-demo`` removes ``groupbucket`` from a copy of the routed
aggregate partition, and the check fails on it with 21 of 22 groups, the
unit's group missing and every kind 27.1 to 27.6 um from the farthest row
point against 21 um (``runs/reports/26_spares_fail_demo.txt``). A copy with
``groupbucket`` moved 20 um failed the unit item at 21.06 um, a copy with one
spare cell set to ``PLACED`` failed the ``FIRM`` item, and a selector that
finds no cell failed both the check and the spares stage.

The spares stage now keeps the top's groups off the fixed station flops and
the H-tree's buffer places, and takes a place only where an adjacent row
holds the group's second half. Run on copies of the globally placed
databases (the top of this run, the partitions of the later build), the top's
groups overlap no fixed cell (24 station flops and 14 tap
cells before), and the spread reaches every row point within 81.9 um at the
top (81.3 um before), 19.0 um in the slice (18.9 um) and 17.7 um in the
aggregate partition (unchanged). No level has been placed or routed with
this version yet.

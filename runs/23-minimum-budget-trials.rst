Run 23: the partitions' flow with the minimum budgets and pad_hold's margin
===========================================================================

Run 23 tries three changes on the partitions' own stages before a rebuild:
``pad_hold`` with its margin in the session's unit (5dd73d6), the minimum port
budgets in the partition SDCs (ea8dbea), and both together. It starts from the
placed databases (``4_3_stitch.odb``) of a fresh build of both partitions and
runs the tree stage (``flow/cts.tcl``) and global route (``flow/groute.tcl``)
of each variant on four threads, one at a time, while the machine ran other
work. The flow before the changes gave run 21's aggregate partition again at
global route, byte for byte between two runs and with run 21's 4.07% of hold
buffers and 3,502.3 um2 of cells. The slice's tree stage did not repeat
between runs: its detailed placement differs, as run 21's did against run 19,
and its setup at global route read -20.0 ps once and +20.1 ps once with the
same cells. No top was built, and the top's ECO changes (the branch match at
FF and the budget guard) did not run.

pad_hold
--------

``find_timing_paths -slack_max`` reads its value in the session's time unit,
ps with the kit's libraries, so a margin passed in seconds found only the
endpoints below 0 ps. A session on each database counted the endpoints below
the margin three ways: with the old call, with the new one, and by reading
every hold endpoint's slack and filtering it in ps.

.. list-table:: Hold endpoints below the margin, output ports left out (ps)
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Database
     - Margin
     - Below 0
     - Below the margin
     - Old call
     - New call
   * - ``copp_agg`` placed, ideal clocks
     - 10
     - 249
     - 268
     - 249
     - 268
   * - ``copp_agg`` tree stage
     - 10
     - 0
     - 62
     - 0
     - 62
   * - ``copp_slice`` tree stage
     - 10
     - 0
     - 44
     - 0
     - 44
   * - either tree stage
     - 5
     - 0
     - 0
     - 0
     - 0

The new call found the same set as the filter each time. In the stages
themselves ``pad_hold`` added no cell with either call: ``repair_timing
-hold`` just before it leaves every endpoint at 10 ps or more, and the
endpoints counted above fall below the margin only in the detailed placement
that follows. Its effect is left to the routed ECOs, where the slice pads at
5 ps and the top at 10 ps.

Minimum budgets
---------------

.. list-table:: Hold buffers (count, um2, share of cell area) and slack (ps)
   :header-rows: 1
   :widths: 16 22 31 31

   * - Level
     - Flow
     - Tree stage
     - Global route
   * - ``copp_slice``
     - before
     - 3,397, 346.7, 7.31%; setup +70.5, hold +8.4
     - 3,660, 373.5, 7.83%; setup -20.0, hold +10.0
   * - ``copp_slice``
     - pad_hold fixed
     - 3,397, 346.7, 7.31%; setup +70.5, hold +8.4
     - 3,620, 369.5, 7.75%; setup +20.1, hold +10.0
   * - ``copp_slice``
     - both
     - 3,694, 377.0, 7.90%; setup +70.5, hold +8.4
     - 3,927, 400.8, 8.35%; setup +19.3, hold +10.0
   * - ``copp_agg``
     - before
     - 1,242, 126.8, 3.64%; setup +2.4, hold +5.9
     - 1,398, 142.7, 4.07%; setup +3.9, hold +10.0
   * - ``copp_agg``
     - pad_hold fixed
     - the same database
     - the same database
   * - ``copp_agg``
     - both
     - 1,270, 129.6, 3.72%; setup +2.4, hold +5.9
     - 1,401, 143.0, 4.08%; setup +4.1, hold +10.0

The worst hold at each port group, on the tree stage's database before, read
with the SDC before and after (``clock_tree_built`` set, as the tree stage,
global route and the ECOs read it):

.. list-table:: Worst hold at the port groups, tree stage (ps)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Group
     - Minimum
     - Before
     - After
     - Paths below 10 ps after
   * - Slice header inputs
     - -35
     - +20.9
     - -14.1
     - 277 of 291, 2,867 ps short
   * - Slice station inputs
     - -20
     - +10.4
     - -9.6
     - 12 of 62
   * - Slice station outputs
     - -25
     - +63.2
     - +38.2
     - 0
   * - Slice scan inputs
     - -35
     - +19.5
     - -15.5
     - 6 of 8
   * - Aggregate station inputs
     - -20
     - +12.0
     - -8.0
     - 28 of 264
   * - Aggregate station outputs
     - -40
     - +58.1
     - +18.1
     - 0
   * - Aggregate descriptor outputs
     - -50
     - +62.7
     - +12.7
     - 0
   * - Aggregate ``fifo_read``
     - -5
     - +70.6
     - +65.6
     - 0

Each group moved by its new minimum exactly, so the sessions read the minima
as written. The tree stage with the new SDCs repaired every group to 10 ps or
more, but for one slice station input at +9.3 ps after the stage's detailed
placement, which global route repairs at its own 10 ps margin. The descriptor outputs needed no cell, and the
aggregate partition's setup at those pins stayed at +436.3 ps at SS against
their 360 ps budget.

What was not run
----------------

Detailed routing, the ECOs, views and sign-off of the partitions with the new
budgets; any part of the top with the FF branch match and the budget guard;
flat timing against the new minima. The branch match was tried only in a Tcl
model of four branches with the kit's ``BUFx4`` delays (a branch 20 ps early
at FF came 7 ps nearer, a late one went from +12 to +5.3 ps, and one held by a
budget pin's guard stayed as it was).

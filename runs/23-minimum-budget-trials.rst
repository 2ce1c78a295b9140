Run 23: the partitions' flow with the minimum budgets and pad_hold's margin
===========================================================================

Run 23 tries three changes on the partitions' own stages before a rebuild:
``pad_hold`` with its margin in the session's unit (5dd73d6), the minimum port
budgets in the partition SDCs, and both together. It starts from the placed
databases (``4_3_stitch.odb``) of a fresh build of both partitions and runs
the tree stage (``flow/cts.tcl``) and global route (``flow/groute.tcl``) of
each variant on four threads, one at a time, while the machine ran other
work. The minima were tried twice: first at the flat figure less 20 ps
everywhere (ea8dbea), and then, after the comparison below, 25 ps lower
again at the outputs. The aggregate partition of the first try was also
routed and taken through its hold ECO. The flow before the changes gave run
21's aggregate partition again at global route, byte for byte between two
runs and with run 21's 4.07% of hold buffers and 3,502.3 um2 of cells. The slice's tree stage did not repeat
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
     - both, first minima
     - 3,694, 377.0, 7.90%; setup +70.5, hold +8.4
     - 3,927, 400.8, 8.35%; setup +19.3, hold +10.0
   * - ``copp_slice``
     - both, output minima 25 ps lower
     - 3,694, 377.0, 7.90%; setup +70.5, hold +8.4
     - 3,921, 400.1, 8.34%; setup -7.4, hold +10.0
   * - ``copp_agg``
     - before
     - 1,242, 126.8, 3.64%; setup +2.4, hold +5.9
     - 1,398, 142.7, 4.07%; setup +3.9, hold +10.0
   * - ``copp_agg``
     - pad_hold fixed
     - the same database
     - the same database
   * - ``copp_agg``
     - both, first minima
     - 1,270, 129.6, 3.72%; setup +2.4, hold +5.9
     - 1,401, 143.0, 4.08%; setup +4.1, hold +10.0
   * - ``copp_agg``
     - both, output minima 25 ps lower
     - 1,363, 139.1, 3.98%; setup +2.4, hold +5.9
     - 1,501, 153.2, 4.36%; setup +3.9, hold +10.0

The slice's setup at global route moves by tens of ps between runs whose
tree stages differ only by that detailed placement, so its four figures say
nothing of the budgets. The aggregate partition of the first try, routed on
four threads (65 minutes) with 0 violations, needed no cell in its ECO:
1,401 hold buffers, 4.08%, setup +38.8 ps and hold +6.2 ps once extracted.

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
     - -25 (-50)
     - +63.2
     - +38.2 (+13.2)
     - 0 (0)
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
     - -40 (-65)
     - +58.1
     - +18.1 (-6.9)
     - 0 (33 of 37)
   * - Aggregate descriptor outputs
     - -50 (-75)
     - +62.7
     - +12.7 (-12.3)
     - 0 (64 of 65)
   * - Aggregate ``fifo_read``
     - -5
     - +70.6
     - +65.6
     - 0

The figures in parentheses are those of the output minima 25 ps lower. Each
group moved by its new minimum exactly, so the sessions read the minima as
written. The tree stage with the new SDCs repaired every group to 10 ps or
more, but for one slice station input at +9.3 ps after the stage's detailed
placement, which global route repairs at its own 10 ps margin. With the
first minima the descriptor outputs needed no cell. With -75 ps they read
+27.1 ps at global route, and the aggregate partition's setup at those pins
stayed at +436.1 ps at SS against their 360 ps budget.

The partition's own check and flat timing
-----------------------------------------

The routed aggregate partition of the first try has the same cells as run
21's on the paths below, so its own hold slack, read with the extraction and
moved to the flat figure's requirement, can be set beside run 21's flat
slack on the same path:

.. list-table:: Own hold check against flat timing (ps at FF)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Path
     - Minimum
     - Own slack
     - Flat figure
     - Flat slack
     - Own less flat at the figure
   * - To ``desc_data[28]``
     - -50
     - +17.6
     - -28.8
     - +11.6
     - +27.2
   * - To ``req_credit[1]``
     - -40
     - +38.8
     - -15.3
     - +38.0
     - +25.5
   * - From ``ts[7]``
     - -20
     - +17.2
     - +2.6
     - +47.0
     - -7.2
   * - From ``fifo_read``
     - -5
     - +35.9
     - +18.1
     - +77.6
     - -18.6

At an output the partition's own session times hold against the early
arrival of the SDC's reference pin, with the SDC's 4 fF on the port, where
the figure counts from the mean arrival and the top's lighter load. The
output port buffer on ``desc_data[28]``, an ``HB3xp67``, takes 35.5 ps at
4 fF against 27.7 ps in flat timing. With minima at the figure less 20 ps the
outputs would keep no margin in flat timing, so their minima take 25 ps more.

``signoff run --early`` on both placed databases with the final SDCs passed
its sdc check (20 of 20 items, the port delays within the ``[[timing.port]]``
limits in both modes) and its constrained and exceptions checks.

What was not run
----------------

Detailed routing and the ECO of the slice, and of the aggregate partition
with the final minima; views and sign-off of either; any part of the top with
the FF branch match and the budget guard; flat timing against the new minima. The branch match was tried only in a Tcl
model of four branches with the kit's ``BUFx4`` delays (a branch 20 ps early
at FF came 7 ps nearer, a late one went from +12 to +5.3 ps, and one held by a
budget pin's guard stayed as it was).

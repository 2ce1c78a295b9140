Run 17: the top's grid for sign-off's partition model, and the tap retune
=========================================================================

Run 16 left the top with two misses: sign-off's IR check read 4.50% on VDD
and 4.28% on VSS at the partitions against the top's 2.5%, and the routed
taps spread 21.7 ps at SS against 20 ps. Run 17 rebuilt the top in run 16's
build folder, on run 16's partitions, whose stamps stood throughout. It ran
in three invocations, each on a fix of the one before:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - What ran
     - Result
   * - 12781dd
     - ``make -j4 signoff``: both partitions' sign-off, the top from its
       floorplan to its sign-off, with the new grid and a retune that
       resized the tree's buffers
     - Partitions SIGNOFF PASS. Top SIGNOFF FAIL on slack alone (hold
       -28.2 ps at FF into ``u_slice0``); ir passed. Taps 63.2 ps at SS
   * - 945df43
     - ``make -j4 signoff`` again, from the top's scan stitching on
       (``flow/settings_top.tcl`` had changed), with a retune that swaps
       threshold flavours only; stopped in the top's sign-off
     - Partitions SIGNOFF PASS. Top ECO hold -51.1 ps and taps 91.8 ps
       apart, because six branch runs and ``clk_root`` had lost their wires
   * - eaf7e97
     - ``make -j4 gds-copp_top bumps-copp_top``, then the top's sign-off
       with ``--record`` and ``make checks``, as ``make signoff`` runs them;
       the partitions' sign-off of the run at 945df43 stands
     - Top SIGNOFF PASS, 29 checks, recorded. ``make checks`` PASS. Under
       ``--release``: SIGNOFF PASS, 30 checks

The first invocation's top sign-off was still running when the second one
started its partitions' sign-off in the same build folder.

The grid (12781dd)
------------------

Sign-off joins a hardened partition's supply pin to the middle of each of its
pin shapes, so each slice's 46 mA enters its 37 straps per rail along one line
across its middle. The estimate of ``flow/grid_top.tcl`` with that model
reproduced sign-off on run 16's top (4.49% against 4.4989%). Each grid below
was built by ``flow/pdn_top.tcl`` on run 16's floorplan outside make and
estimated with run 16's instance power. The M6 column is worked out from the
cut rows and pairs, not measured:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Grid
     - Sign-off's model
     - Current spread
     - M6 tracks under stacks over a slice
   * - Run 16: partition M8 pairs every 10.08 um from the edge, 2 cut rows, M9 at 20.23 um
     - 4.49%
     - 1.98%
     - about 5%
   * - A pair on the straps' middle line (pitch at most 10.08 um), 2 rows
     - 4.14%
     - 1.60%
     -
   * - The same, 4 rows
     - 2.84%
     - 1.52%
     -
   * - The same, 8 rows
     - 2.50%
     - 1.48%
     -
   * - 4 rows, M9 at 10.12 um
     - 2.57%
     - 1.34%
     -
   * - 8 rows, M9 at 10.12 um
     - 2.21%
     - 1.30%
     -
   * - 16 rows, M9 at 10.12 um
     - 1.88%
     - 1.44%
     -
   * - 4 rows, M9 at 10.12 um, pairs at most 5.04 um apart (taken)
     - 1.88%
     - 0.84%
     - about 16%
   * - 6 rows, M9 at 10.12 um, pairs at most 5.04 um apart
     - 1.72%
     - 0.82%
     -
   * - 8 rows, M9 at 10.12 um, pairs at most 5.04 um apart
     - 1.69%
     - 0.81%
     - about 27%

With two cut rows the stack on the middle line carries a whole strap's current
through two cuts per via layer, and the pairs either side are 4 to 7 um away
along 3.86 ohm/um of M5. More rows cut the stack's share, and the denser M9
and M8 shorten the mesh's path from the bumps. The grid taken costs M6 tracks
over the partitions only. The top's global route used 9.9% of M6 over the
whole top in this run, with no overflow. The bump map was regenerated for the new M9 straps
(61 + 61 points).

The tap retune
--------------

The first round of the top's ECO compensated the taps as in run 16 (11 delay
buffers, 174 hold buffers, 42 slew buffers) and left them 21.7 ps apart at SS
once extracted, so ``flow/eco_rounds.sh`` ran a second round.

At 12781dd the second round resized the branch, pad, tap and delay buffers.
The new sizes moved their pins, the ECO rerouted their long runs, and two of
them came out on M2 and M4::

  7_eco_r1  clk_branch_u_slice0  M6 174.7 um, M7 36.2 um, 14 vias
  7_eco     clk_branch_u_slice0  M2 70.8, M4 19.5, M6 83.9, M7 12.6 um, 58 vias
  7_eco     clk_branch_u_slice1  M4 118.9 um, 110 vias
  taps at SS: u_slice0 260.0 ps, u_slice1 253.9 ps; spread 63.2 ps; hold -28.6 ps

At 945df43 the retune swapped threshold flavours only, which share one layout.
It ran inside the ECO's incremental global route, whose end took the wires off
every net of a swapped cell (checked in an OpenROAD session on run 16's first-round
database: the wire is kept by ``replace_cell`` and gone after
``global_route -end_incremental``). With nothing else to route, the second
round left ``clk_root`` and six branch runs without wires, and the taps read
91.8 ps apart. At eaf7e97 the swaps come before the incremental global route,
and the ECO fails if a signal net with two pins or more has no wires
(FLW-0050). The same test, run alone, finds 23 such nets in the database of
945df43 and none in the first round's::

  round 1 fast hold wns 8.01 ps, slow tap spread 21.70 ps
  taps: htree_branch_u_slice1 to BUFx16f_ASAP7_75t_SL, spread 21.7 to 19.5 ps
  taps: htree_branch_u_slice3 to BUFx16f_ASAP7_75t_SL, spread 19.5 to 15.8 ps
  taps: htree_branch_u_slice0 to BUFx16f_ASAP7_75t_R, spread 15.8 to 14.8 ps
  taps: htree_branch_group5 to BUFx16f_ASAP7_75t_R, spread 14.8 to 12.0 ps
  taps: htree_branch_group8 to BUFx16f_ASAP7_75t_R, spread 12.0 to 11.2 ps
  taps: htree_branch_group9 to BUFx16f_ASAP7_75t_R, spread 11.2 to 9.8 ps
  eco: nothing changed, so the routing stands
  round 2 fast hold wns 10.13 ps, slow tap spread 9.82 ps

The tap report of the ECO database (``runs/reports/17_taps.rpt``) gives 9.8,
9.5 and 10.1 ps at SS, TT and FF, and the ECO stage took 15 minutes (927 s).

The second round also ran outside make, with ``ECO_ROUND=2``, on copies of
first-round databases. On run 16's, resizing gave 9.7 ps at SS once routed,
and flavour swaps inside the incremental route gave 15.6 ps, in a round where
one hold buffer made the ECO run the detailed router. On run 17's, the code of
eaf7e97 gave 9.8 ps, as in the run.

The top's sign-off and checks (eaf7e97)
---------------------------------------

Sign-off of the top (``runs/reports/17_copp_top_signoff.txt``, recorded)::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD: 2.1209 % (at most 2.5), 14.8 mV at u_desc_fifo.u_memory.u_rf (121.738, 179.184)
        drop/VSS: 2.1094 % (at most 2.5), 14.8 mV at u_desc_fifo.u_memory.u_rf (121.738, 179.184)
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS copp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +49.7 ps at SS, hold +10.1 ps at FF, 0 DRC markers, mutants 86.7%
(control 100%), cell area 1,210.3 um2, 171.7 mW. The note on the IR check
says that nothing fails under the ``copp_top:ir`` row any more, and the row
is removed. The worst drop is now at the FIFO memory, the top's own largest
load, and no longer at the partitions.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 16
     - Run 17
   * - Sign-off IR, VDD / VSS
     - 4.50% / 4.28% at ``u_agg``
     - 2.12% / 2.11% at the FIFO memory
   * - Summed IR at a partition (targets.py), worst
     - 4.97% (fail)
     - 2.26%
   * - Grid estimate with the current spread
     - 1.98%
     - 0.93%
   * - Taps at SS / TT / FF
     - 21.7 / 15.9 / 14.0 ps
     - 9.8 / 9.5 / 10.1 ps
   * - Top setup / hold (sign-off)
     - +45.8 / +10.5 ps
     - +49.7 / +10.1 ps
   * - Top hold buffers (targets.py)
     - 9.04% of cell area
     - 6.92%
   * - Flat setup at SS / hold at FF
     - +12.9 / +4.7 ps
     - +12.9 / +4.7 ps
   * - Worst boundary hold (flat, FF)
     - +6.6 ps
     - +11.0 ps
   * - Skew across the hierarchy, SS / FF
     - 45.5 / 38.3 ps
     - 42.4 / 41.5 ps
   * - Latest register (flat, SS)
     - 461.3 ps
     - 454.8 ps

``make checks`` (``runs/flat/``, ``runs/reports/17_flat_summary.txt``,
``17_targets.txt``, ``17_grid_final.txt``, ``17_scan_shift.txt``) passes:
flat timing in both modes at SS and FF, 30 of 30 target rows, the grid
estimate and the scan shift of all 21 chains. The flat port figures still
exceed three maximum budgets (the slice's header inputs 740.0 ps against 670
and its scan outputs 686.1 against 620, the aggregate partition's station
inputs 472.7 against 445), with flat setup met.

``make views`` and ``make picture-copp_top`` ran after it in the same build
(50 s for the top's views), and ``STAGE_DRY_RUN=1 make gds-copp_top views
picture-copp_top`` then listed no stage to run. One ``make signoff`` from an
empty build folder has not run on this tree.


After the run the partitions' ECO recipe was changed to ``flow/eco_rounds.sh``,
as the top's is. That voids the partitions' ECO stamps in this build, and
run 17's partitions are those of run 16, which ran one round. The second round
on a partition ran once outside make, on a copy of the aggregate partition's
run-16 database, where it found nothing to repair (hold +4.13 ps, 87 s).

Run 14: the top on the final partitions
=======================================

The top built in run 13's build folder, on the partitions that run 13 signed
off, from the top's floorplan to its assembled GDS (``make -o eco-copp_slice
-o eco-copp_agg gds-copp_top``). The partitions' ECO stages are held with
``-o``: the slice's ECO was run by hand in run 13, and later scripts changed
the inputs of both stamps without changing either routed database. Four
problems stopped or spoiled the first passes, and each was fixed in the flow
before the next.

The top's ECO placement (286765b)
---------------------------------

The routed top had 0 violations after 15 minutes of detailed routing on 12
threads. Its ECO then stopped in placement::

  place1167 (BUFx3_ASAP7_75t_L) overlaps middle_cfg_rdata\[42\]_reg (SDFHx2_ASAP7_75t_R)
  [ERROR DPL-0033] detailed placement checks failed.

The slew repair had upsized ``middle_cfg_rdata[42]_reg`` in place, and the
floorplan had made it FIRM, so the placer could move neither it nor its locked
neighbour. The changed cells were also looked up by a name list that lost the
escaped brackets, so this flop got no padding. A changed FIRM cell now moves
for the ECO's placement and is fixed again after it, and each changed cell is
found by its own name.

The top's ECO routing check (2a178f9)
-------------------------------------

The ECO then routed clean, and stopped on its own check::

  eco: before slow setup wns 47.97 ps
  eco: after slow setup wns 14.89 ps
  [ERROR FLW-0004] setup slack fell from 48.0 to 14.9 ps at the slow corner

The check guards against detours of the rerouted nets, but the ECO also
delays the early taps by 15 to 31 ps and adds hold
buffers. It now compares the routed result with the edited netlist's setup
before routing. In the later pass that figure was 41.1 ps and the routed
result 40.5 ps.

The top's grid (416b36a)
------------------------

The partitions' M8 pairs at 10.08 um (doc/spec.rst, *Power and IR drop*) went
in with the bump map of the locked outlines, whose M9 straps lie 0.36 um from
those of run 12's floorplan. Global route had no overflow with the extra
stacks (M6 usage 9.94% against 9.79%).

The partitions' views (be744b2)
-------------------------------

Flat timing of that build failed on skew across the levels and on setup::

  func slow:  setup -38.0 ps, skew across levels (clk) 156.3 ps
    top        1782 registers   337.0 to 397.6 ps
    u_slice0   6997 registers   437.8 to 493.3 ps
    u_agg      4863 registers   434.4 to 459.5 ps
  func fast:  hold -18.9 ps, boundary hold top -> u_agg -5.6 ps, top -> u_slice0 -6.5 ps,
              skew across levels 115.3 ps

The top's register trees are balanced to each partition's mean register
latency from its views, and those were 55 to 90 ps short. The views' session
extracts the partition and writes its SPEF, but ``extract_parasitics`` leaves
the timer without the result, so the Liberty model and the latency were taken
without any wire::

  copp_slice, slow:  188.4 ps without the SPEF, 242.1 ps with it read back
  copp_agg, slow:    197.3 ps in run 13's views, 232.0 ps with the SPEF

The views now read their SPEF back before the timing model and the latency
are written. The partitions' ECO did the same in its timing after routing,
where the untouched nets kept the final stage's parasitics, and so did the
top's hand-off views. All three read the SPEF back now.

Pass on views with wires
------------------------

With the views rebuilt, the top reran from its tree (its floorplan, grid and
placement came out the same). Detailed routing took 22 minutes with 0
violations, and the routed ECO (at be744b2) added 17 tap delay buffers and 10
hold buffers::

  eco: before slow setup wns 50.10 ps, fast hold wns 2.09 ps, 9 pins over the slew limit
  eco: after slow setup wns 52.53 ps, fast hold wns 9.25 ps, 0 pins over the slew limit
  taps: spread 25.5 / 17.9 / 13.7 ps at SS / TT / FF

Flat timing (``runs/reports/14_flat/``) passed setup at SS (+29.3 ps), skew
across the levels (76.0 ps at SS, 65.9 ps at FF) and insertion (483.6 ps), and
missed one boundary hold at FF by 1.9 ps, from ``u_agg``'s
``desc_data[31]`` into the FIFO memory, a path that the top's own timing on
the views had at 9.3 ps or more. Sign-off of this database (not recorded, at
be744b2) passed every check but three::

  PASS  slack        36 of 36      setup +30.7 ps, hold +10.0 ps
  PASS  electrical   13 of 13
  FAIL  drc          0 markers; the checkout still had the drc pending row
  FAIL  record       compared with run 09's figures, as the run was not recorded
  open  ir           4.50% VDD and 4.28% VSS at u_agg, against 2.5%

The project's grid estimate on this database, with sign-off's instance power
and each partition's current spread along its straps, read 1.98% on VDD and
1.68% on VSS at ``u_agg`` and at most 1.53% at the slices
(``runs/reports/14_grid_final.txt``).

The last ECO (0ab7188 and 759587d)
----------------------------------

Two misses remained: the taps' 25.5 ps at SS against 20 ps, and the hold into
the FIFO memory. A tap buffer's delay cell gave 14 to 31 ps depending on the
load it drives, so a tap a few ps early was pushed well past the latest. Each
buffer now takes the one of six cells that lands its tap nearest the latest,
and a tap keeps none where a buffer would leave it further off. The FIFO
memory's clock pins take 20 ps of hold uncertainty in the ECO instead of 8. A
20 ps hold margin on every path had added 1,348 cells.

The stage ran at 759587d on a copy of this run's routed database (its final
stage, SPEF and the partition views, in a folder of its own), then the GDS
assembly and the tap report::

  eco: 13 tap delay buffers, 411 cells added, resized or moved, 806 nets rerouted
  eco: 0 violations after detailed routing
  eco: after slow setup wns 57.67 ps, fast hold wns 6.83 ps, 0 pins over the slew limit

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO at be744b2
     - Last ECO
   * - Tap spread at SS / TT / FF
     - 25.5 / 17.9 / 13.7 ps
     - 16.5 / 12.6 / 13.4 ps
   * - Flat setup at SS
     - +29.3 ps
     - +29.3 ps
   * - Flat hold at FF
     - -1.9 ps
     - +1.5 ps (inside ``u_slice2``)
   * - Worst boundary hold at FF
     - -1.9 ps
     - +11.2 ps
   * - Skew across the levels, SS / FF
     - 76.0 / 65.9 ps
     - 67.4 / 62.5 ps
   * - Insertion at SS
     - 483.6 ps
     - 476.2 ps

The reports are in ``runs/reports/14_eco_trial_flat/`` and
``runs/reports/14_eco_trial_taps.rpt``. Its sign-off, with ``--record`` at d6c8930
(``runs/reports/14_copp_top_signoff.txt``)::

  PASS  slack        36 of 36      setup +35.0 ps, hold +6.8 ps
  PASS  electrical   13 of 13
  PASS  drc          0 markers
  open  ir           4.50% VDD and 4.28% VSS at u_agg (tool row in signoff/pending)
  SIGNOFF OPEN copp_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The port budgets were taken again from the flat figures of the ECO at
be744b2 (f25771b, doc/spec.rst *Port budgets from flat timing*), since the
first rebudget rested on views without wires.

The scan shift simulation on the last ECO's netlists returned every one of
the 21 chains (``runs/reports/14_scan_shift.txt``).

Not done in this run: ``make checks`` as one target (its flat timing, grid
estimate and scan shift simulation ran on their own), and a clean ``make
signoff``.

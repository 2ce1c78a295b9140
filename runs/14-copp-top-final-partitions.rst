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

Final pass
----------

To be completed from the final pass on be744b2.

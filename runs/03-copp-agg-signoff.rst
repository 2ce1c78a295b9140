Run 03: copp_agg to GDS and its first full sign-off
===================================================

Flow scripts as committed in 534df2f, ``make signoff-copp_agg``, 6 threads on a
machine shared with other runs (load 15 to 28).

The aggregate partition went from placement through scan stitching, the clock
tree, global and detailed routing, fill, GDS and views, then through the whole
sign-off run. Twenty-six checks pass, among them DRC, LVS, routing,
equivalence, gate-level simulation, mutants, coverage, crossings, electrical,
clocks and IR drop. Two fail::

  FAIL  slack  34 of 36 items passed
    fail hold/func/FF: -0.001975 ns (at least 0), req_data[142] to
      g_slice[2].u_queue.in_data[42]_reg/D; 3 of 10087 endpoints miss,
      by 0.003981 ns in all
  ERROR record  0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, after the tree
     - Flow, global route
     - Sign-off
   * - Setup slack at SS (ps)
     - -4.1
     - +5.4
     - +31.4
   * - Hold slack at FF (ps)
     - +5.0
     - +2.9
     - -2.0
   * - Clock insertion from the pin (ps)
     - 237
     -
     - 242
   * - Clock skew (ps)
     - 32.7
     -
     - 32.0
   * - Overflow, router markers
     -
     - 0
     - 0
   * - Utilization
     - 49%
     -
     - 49.3%
   * - IR drop (limit 0.5%)
     -
     -
     - 0.448%

Other figures: 20,285 placed cells, 3,402.4 um2 of cells, 408 hold buffers
(1.2% of cell area), three chains of 1,620 flops, power 29.6 mW at TT,
detailed route 2,256 s in five iterations (3,936, 1,686, 281 markers and so on
down to 0).

The hold miss is on input ports, whose minimum delay is 0 at the mean clock
arrival, into registers clocked a little after the mean. The flow had closed
them to +2.9 ps at global route with a 6 ps margin, and routing and extraction
took another 5 ps. The margin is now 10 ps, and the last misses of this
database were taken up by an ECO stage on the routed database (run 06). The ``record``
error only says that ``runs/signoff.csv`` had no row yet.

Utilization is 49.3% against the target of 52%. The outline came from the
sizing formula with the first synthesis, and the aggregate grew less in repair
than the formula's 20%, so the outline is to be shrunk before it is fixed as a
die area.

The tree needed two changes on the way. With LVT clock buffers the slice's
insertion was 268 ps against the 250 ps budget, so both partitions take SLVT
clock buffers, and the aggregate's shorter tree (202 ps) gets two root buffers
to reach the common 240 ps target. The functional SDC's case analysis on
``scan_en`` had left it as one net of 4,992 loads with 36 ns of slew in shift
mode, so the tree stage lifts it for port buffering and one design repair.

Summary lines: ``reports/03_copp_agg_signoff.txt``. Picture:
``img/03_copp_agg_routed.png``.

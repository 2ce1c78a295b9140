Run 08: both partitions resized, routed and taken through sign-off
==================================================================

Commits afcb2fa to 1ef501c, ``make signoff-copp_slice`` and
``make signoff-copp_agg`` with ``SIGNOFF_ARGS="--record -j 4"``, 6 threads
for the flow.

Runs 06 and 07 left the routed aggregate at 49.3% and the slice at 52.6%,
against 54% and 52%. The plan's growth of 20% from the scan netlist to routing
was measured at 19% in the slice and 13% in the aggregate, and rounding the
core up added up to 2% of area. With the measured factors and the core
rounded to the nearest row pair and site, the slice's core went from
109.728 x 116.640 um to 109.296 x 114.480 um and the aggregate's from
89.424 x 95.040 um to 86.832 x 92.880 um.

Slice
-----

Before the rebuild, one run of detailed routing on run 07's database was
stopped after two iterations (10,536 and 1,472 markers) to map the markers.
They were spread over the logic between the macro columns, with none of the
macro pin edges standing out, and 327 of them involved the supply rails
(``Lef58EolKeepOut`` on M2 was the largest group, 351). Nothing pointed to a
setting, and the resized slice was routed with the same settings::

  GRT  M2 47.01%   M3 49.40%   M4 42.52%   M5 16.41%   overflow 0
  DRT  10,536 -> 1,516 -> 1,059 -> ... -> 38 -> 0 markers, 68 min

Detailed routing gained 25 ps of setup over the global-route estimate
(-16.3 ps to +8.85 ps at SS). The ECO added eight hold buffers for one
-0.56 ps endpoint at FF. Sign-off then failed on slew alone: one pin at 344 ps
at SS and eight at 322 ps at FF against 320 ps. The ECO now repairs slew with
a 10% margin ahead of hold.

Aggregate
---------

The first rebuild routed clean and passed slack, but sign-off failed equiv,
rtl and gatesim (``reports/08_copp_agg_signoff_gated_macro_clock.txt``)::

  fail macros: 2 of 434 macro inputs differ from the synthesised netlist:
    u_drop_counter.u_memory.u_rf/rclk, u_drop_counter.u_memory.u_rf/wclk
  fail final/test=workload: class 0 drop counters 4280445886/4214474942, expected 0/0

The clock tree stage hangs each macro clock pin on the nearest leaf of the
register tree. In the smaller outline the nearest leaf to the drop-counter
register file was below the clock gate of class-map entry 125, so the memory
got a gated clock. The leaf search now skips any leaf that does not reach the
clk port through buffers alone. The slice's tree came out byte-identical under
the fix. The second rebuild's ECO stopped after 22 minutes of detailed routing
with ``DRT-1231`` (no access point on a scan-enable pin beside its one new
hold buffer, on a net the ECO had not touched). The stage now tries again with
the wires of every signal net within a micron of a changed cell destroyed,
and of the nets of the pins that the first attempt named. Two more attempts,
with a site of padding around the new buffer, stopped the same way on
``entries[538]_reg/SE`` and then on ``entries[1043]_reg/SI``. The aggregate's
routed hold was already +4.3 ps at FF, so it now takes no ECO margin; its ECO
found nothing to repair and its routing stands.

The slice's second ECO (slew and hold) added 14 cells and routed clean
(setup +8.85 ps, hold +5.77 ps in the flow). Its script then stopped on a Tcl
error after the database had been written, because the script was edited
while it ran; that database is the one signed off, and the stage stamp was
not written.

Sign-off
--------

Both partitions pass (``reports/08_copp_slice_signoff.txt`` and
``reports/08_copp_agg_signoff.txt``), recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Aggregate, first rebuild
     - Aggregate, second rebuild
   * - Placement WNS at SS (ps)
     - 0 (worst +103.5)
     - -5.2
     - -5.2
   * - After the tree, setup / hold (ps)
     - +0.6 / +5.1
     - -
     - -4.2 / +7.5
   * - Hold buffers after the tree
     - 3,051 (6.6% of cell area)
     - -
     - 1,476 (4.3%)
   * - Global route setup / hold (ps)
     - -16.3 / +3.4
     - 0.0 / +5.9
     - +3.8 / +6.2
   * - Detailed route
     - 0 markers, 68 min
     - 0 markers, 39 min
     - 0 markers, 41 min
   * - Routed setup / hold, flow (ps)
     - +8.85 / -0.56
     - +15.9 / +3.1
     - +22.2 / +4.3
   * - Sign-off verdict
     - PASS (27 checks), after FAIL on slew
     - FAIL (equiv, rtl, gatesim)
     - PASS (27 checks)
   * - Sign-off setup / hold (ps)
     - +9.3 / +5.8
     - -
     - +22.2 / +4.3
   * - Utilization (sign-off)
     - 53.85% against 54%
     - -
     - 53.3% against 52%
   * - IR drop, insertion, skew
     - 0.20%, 275 ps, 69.9 ps
     - -
     - 0.448%, 244 ps, 28.7 ps

The aggregate grew more in its smaller outline (3,519.0 um2 of cells against
3,440.0 um2 in run 06), so it lands 1.3 points over its target. A core of
8,208 um2 gives 52% with this database, and the slice's 12,397 um2 gives 54%.
The slice's mean clock arrival of 275 ps at SS is over the 250 ps planned for a
partition; the aggregate's is 244 ps.

Consuegra-CoPP integration notes
================================

``copp_top`` is the control-plane policer and punt classifier of the switch
chip. It takes trapped headers from the four ingress pipelines on its south
edge, sends 64-bit descriptors to the CPU queue manager across its notch, and
is programmed through a register port on its west edge. It is built in ASAP7
with ``clk`` at 850 MHz and contains four ``copp_slice`` partitions, one
``copp_agg`` partition and 20 SRAM macros. What the block does at its ports and
registers is specified in *Consuegra-CoPP interface*, and how it is built in
*Consuegra-CoPP specification*. These notes give what the chip team needs to
place, connect, time and test it.

Every level passes sign-off in run 29 (see ``runs/runs.rst``), whose layout
carries the RTL changes of fb3a725, and the views below are written from
those databases.
A figure that names an earlier run comes from that run. Open items are listed
at the end.

Outline and notch
-----------------

The die is an L. The long arm runs along the south edge and holds the four
slices. The short arm rises at the west end and holds the aggregate
partition, with the register logic to its west and the descriptor FIFO to its
east. The notch, north of the long arm and east of the short arm, is left for
the CPU queue manager. It contains no rows, cells, wires or supply of ours,
and the database blocks routing there on every layer. Coordinates are in um
from the lower left corner of the die, from the top's database.

.. include:: top_outline.inc

LEF has no L-shaped macro, so the abstract's ``SIZE`` is the bounding box.
The ASAP7 technology LEF defines no ``OVERLAP`` layer, so the L cannot be given
that way either. Its obstructions cover only the two arms, which leaves the
notch free for routing. A placer will still take the whole bounding box as
occupied, so the chip floorplan must allow the queue manager inside it.

Pins and port groups
--------------------

Every pin is a 0.024 x 0.4 um rectangle that touches the die edge. Bus bits
run in ascending order, from west to east on the south edge and from south to
north on the west and notch edges. Each header group sits below its own slice,
so that its nets run straight north on M5, with ``valid``, ``last``, ``ready``,
``meta`` and ``data`` in that order from the west.

.. include:: top_pin_groups.inc

Every minimum delay is 0. The budgets are not measured from the clock pin.
They are set against the mean arrival of the clock at the block's own
registers, which the SDC finds on the routed layout with ``at_mean_arrival``,
a procedure that the sign-off tool supplies to SDC files.

.. include:: top_arrival.inc

The Liberty models below give what the layout itself needs at each pin, as setup and hold arcs measured from ``clk``.

Clocks and resets
-----------------

Both resets are active low, and both are asserted and released without regard
to the clocks. Inside the block each passes a two-flop synchronizer on its own
clock. Each clock must run for the whole of its reset.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Signal
     - Rate or length
     - Notes
   * - ``clk``
     - 850 MHz (1.176 ns), 100 MHz in ``shift``
     - Reaches every partition and the top's registers through the H-tree
   * - ``mgmt_clk``
     - 200 MHz (5.0 ns), 100 MHz in ``shift``
     - Asynchronous to ``clk``. Clocks only the management side of the
       register crossing and scan chain 20.
   * - ``rst_n``
     - At least 32 ``clk`` cycles
     - ``hdr{i}_ready`` and ``desc_valid`` are low from the eighth ``clk``
       edge after the fall. After the rise the tables are cleared, and
       ``hdr{i}_ready`` rises within 300 cycles.
   * - ``mgmt_rst_n``
     - At least 8 ``mgmt_clk`` cycles
     - ``reg_ack`` is low from the third ``mgmt_clk`` edge after the fall.
       ``reg_req`` may be raised in the first cycle after the rise.

The register port starts no access until 300 ``clk`` cycles after ``rst_n``
rises, as *Consuegra-CoPP interface*, section *Resets*, gives. Both resets together act as each alone, and ``mgmt_rst_n`` does
not disturb header traffic. What a reset does to an access in flight is given
in *Consuegra-CoPP interface*, section *Resets*.

Register port
-------------

The port is a four-phase handshake on ``mgmt_clk``. The unit is chosen by
``reg_addr[15:13]``, and the register map is in *Consuegra-CoPP interface*,
section *Registers*.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Host
     - Block
   * - 1
     - Raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
       stable, and holds them until ``reg_ack`` rises
     - Performs the access once
   * - 2
     - Takes the access as done when ``reg_ack`` rises
     - Raises ``reg_ack``. For a read, ``reg_rdata`` is valid until
       ``reg_ack`` falls.
   * - 3
     - Drops ``reg_req``
     - Holds ``reg_ack`` until it has seen ``reg_req`` low, then drops it
   * - 4
     - May raise ``reg_req`` again once ``reg_ack`` is low
     - Takes no new request while ``reg_ack`` is high

An access takes at most 50 ns from the rise of ``reg_req`` to the rise of
``reg_ack`` when it reaches a slice or the top, and at most 75 ns when it
reaches the aggregate partition, which under full load waits for the header
slot that it has a slice skip.

Scan
----

The block has full scan in 21 chains of at most 2,000 flops, one clock each.
In ``shift`` both clocks run at 100 MHz from their own pins and ``scan_en`` is
1. The chains invert, because the scan flop has only an inverted output. The
lengths are those that the scan shift simulation traced in run 29's final
netlists, and it passed on every chain (``runs/reports/29_scan_shift.txt``).

=====  ============  =====  ============  =================================
Chain  Owner         Flops  Clock         Ports
=====  ============  =====  ============  =================================
0      ``u_slice0``  1,749  ``clk``       ``scan_in[0]``, ``scan_out[0]``
1      ``u_slice0``  1,749  ``clk``       ``scan_in[1]``, ``scan_out[1]``
2      ``u_slice0``  1,749  ``clk``       ``scan_in[2]``, ``scan_out[2]``
3      ``u_slice0``  1,747  ``clk``       ``scan_in[3]``, ``scan_out[3]``
4      ``u_slice1``  1,749  ``clk``       ``scan_in[4]``, ``scan_out[4]``
5      ``u_slice1``  1,749  ``clk``       ``scan_in[5]``, ``scan_out[5]``
6      ``u_slice1``  1,749  ``clk``       ``scan_in[6]``, ``scan_out[6]``
7      ``u_slice1``  1,747  ``clk``       ``scan_in[7]``, ``scan_out[7]``
8      ``u_slice2``  1,749  ``clk``       ``scan_in[8]``, ``scan_out[8]``
9      ``u_slice2``  1,749  ``clk``       ``scan_in[9]``, ``scan_out[9]``
10     ``u_slice2``  1,749  ``clk``       ``scan_in[10]``, ``scan_out[10]``
11     ``u_slice2``  1,747  ``clk``       ``scan_in[11]``, ``scan_out[11]``
12     ``u_slice3``  1,749  ``clk``       ``scan_in[12]``, ``scan_out[12]``
13     ``u_slice3``  1,749  ``clk``       ``scan_in[13]``, ``scan_out[13]``
14     ``u_slice3``  1,749  ``clk``       ``scan_in[14]``, ``scan_out[14]``
15     ``u_slice3``  1,747  ``clk``       ``scan_in[15]``, ``scan_out[15]``
16     ``u_agg``     1,620  ``clk``       ``scan_in[16]``, ``scan_out[16]``
17     ``u_agg``     1,620  ``clk``       ``scan_in[17]``, ``scan_out[17]``
18     ``u_agg``     1,620  ``clk``       ``scan_in[18]``, ``scan_out[18]``
19     top           1,781  ``clk``       ``scan_in[19]``, ``scan_out[19]``
20     top           87     ``mgmt_clk``  ``scan_in[20]``, ``scan_out[20]``
=====  ============  =====  ============  =================================

Power and bumps
---------------

The supply rails are ``VDD`` and ``VSS``. The top's grid is an M8 and M9 mesh
over the whole L, joined by stacked vias to the partitions' M5 straps and to
the top's own M5 straps, with M1 rails in every row. Power enters through
bumps on the M9 straps. Each macro column of a slice, the aggregate's bucket
pair and drop counter file, and the FIFO memory have a ``VDD`` and a ``VSS``
bump above them (11 groups). The other bumps form a grid of 30.348 um in x (a
quarter of the slice pitch, so that every slice sees the same pattern) by
37.62 um in y for each rail, and each point is moved to the nearest M9 strap of
its rail. The map (``signoff/copp_top.bumps.toml``, written by
``flow/bumps_top.py``) lists 61 ``VDD`` and 61 ``VSS`` points.

M9 pairs run every 10.116 um (a twelfth of the slice pitch). M8 pairs run at
20.16 um over the top's own logic, and over each partition at 4.69 um (slice)
or 4.55 um (aggregate), spaced so that one pair stands on the middle line of
the partition's supply straps, where sign-off's IR analysis feeds a hardened
block. Their stacks down to the partitions' M5 straps have four cut rows. The
static IR drop limit is 3% per rail, split between the levels because their
drops add: 0.5% in each partition and 2.5% at the top, from the bumps to the
partition pins. Every SRAM is taken at 3 mW in the analysis, so each figure
below rests on that assumption.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 18 20

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - ``copp_slice``
     - 0.5%
     - 0.24%
     - 0.21%
     - 21
   * - ``copp_agg``
     - 0.5%
     - 0.45%
     - 0.39%
     - 21
   * - ``copp_top``
     - 2.5%
     - 2.12%
     - 2.11%
     - 21
   * - Partition and top summed at each partition pin
     - 3%
     - 1.86% to 2.28%
     - 1.81% to 2.27%
     - 21

The top's worst drop, on both rails, is at the FIFO memory
(121.7, 179.2). At the partitions sign-off reads 1.63% to 1.83% on ``VDD``
and 1.60% to 1.88% on ``VSS`` (``checks/targets.py``, whose rows before
24c3451 took the supply from the drop as printed to 0.1 mV and read up to
0.3 points off). With each partition's current spread along its straps, as
its cells draw it, the grid's estimate is 0.93% at most (``make checks``,
``runs/reports/21_grid_final.txt``).

Clock tree
----------

``clk`` enters on the notch's south edge at x = 181.788 um, the point that
balances the farthest taps, and reaches 15 taps through an H-tree on M6
(horizontal) and M7 (vertical). A partition's tap is its ``clk`` pin, and each
of the ten groups of the top's own registers has a tap buffer of its own.
Every tap is reached through a root, a branch, a pad and a tap buffer, and the
branch and pad runs of every tap add up to 255.1 um, so that the L is balanced
as a whole. After routing, the ECO puts delay buffers behind the early tap
buffers and then swaps the tree's buffers between threshold flavours on the
extracted tree (doc/spec.rst, *Clock tree*). The arrivals below are at the taps in
``func``, from the tap report of the routed ECO database
(``runs/reports/21_taps.rpt``), which also gives ``shift``.

.. include:: taps.inc

At SS the taps spread 12.7 ps (11.3 ps at TT and 15.1 ps at FF), against
20 ps. From the ``clk`` pin to the registers the insertion is 453.6 to
496.3 ps at SS in the tap report, which takes a partition's own insertion
from its model. Flat timing traces every register and finds the latest at
481.3 ps at SS, within the 595 ps limit, and a skew across the hierarchy of
56.3 ps at SS and 50.0 ps at FF against 100 ps (run 29). The top's ECO
matches its register branches to the partitions' mean arrival at SS after
the tap compensation (doc/spec.rst, *Clock tree*), and they lie 8.6 ps
before to 10.8 ps after it. At FF they lie 0.7 to 22.5 ps before it
(``runs/reports/29_branches.rpt``).

Views
-----

``make views`` writes the views of every level from its final database.
Paths are under ``build/``, and ``LEVEL`` is ``copp_slice``, ``copp_agg`` or
``copp_top``. The partitions' views come from their databases after the hold
ECO (run 29), and the top's from its database after the routed ECO. The memories
have a typical timing view only, which serves at SS and FF under a 10% derate.
Every figure that the Liberty models give is therefore an estimate, although
their arcs begin or end at registers and the memories enter only through the
loads of their pins.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - View
     - Path
     - Corner or mode
     - What it rests on
   * - GDS
     - ``copp_slice/7_eco.gds``, ``copp_agg/7_eco.gds``
     - 
     - The partitions' final DEF, streamed by KLayout
   * - GDS
     - ``copp_top/7_eco.gds``
     - 
     - The top's DEF after its routed ECO stage, with the partitions' own
       final GDS placed in it. In run 09 sign-off found the aggregate's cell
       not drawn as in its library view, because the top had been placed with
       an older abstract; the top now waits for the partitions' final views.
   * - LEF
     - ``LEVEL/views/LEVEL.lef``
     - 
     - Pins as placed. Every layer that the level uses is blocked over its
       outline, the top's over the two arms only.
   * - Liberty
     - ``LEVEL/views/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS, TT, FF, ``func``
     - A timing model of the routed level with its extracted parasitics, from
       the functional SDC without driving cells (``LEVEL/views/LEVEL.sdc``),
       one OpenROAD run for each corner. The top's model uses the
       partitions' models of the same corner. Estimates, as above.
   * - Netlist
     - ``LEVEL/views/LEVEL.v``
     - 
     - The final database, with filler and tap cells
   * - SPEF
     - ``LEVEL/views/LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - SS, TT, FF
     - OpenRCX extraction of the final database. ASAP7 has one set of
       extraction rules, so the three files differ only in name.
   * - SDC
     - ``LEVEL/views/LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``func``, ``shift``
     - The level's constraints as signed off. They source the sign-off
       tool's SDC procedures, which find the mean clock arrival on the layout,
       so they need that tool or a replacement for ``at_mean_arrival``.

A model without driving cells is needed because the timing model counts the
driving cell of a clock port into every arc. That hid hold at the level above.
Each corner is a separate OpenROAD run because a run with several corners
loaded gives the fast model the slow clock-to-output. With SS and FF loaded
together, ``copp_agg``'s fast model gave ``desc_valid`` 324.4 ps at the
smallest load instead of 195.4 ps.

``make check-views`` reads every level's views back into OpenROAD, one
session for each corner and mode (``checks/views_readback.tcl``). Each
session checks that the abstract's pins, the model's ports and the netlist's
ports are the same, that the netlist links to the cell, memory and partition
views, that the SPEF annotates every driver with a load, that the mode's SDC
reads without a warning, that every register has a clock, and that the mean
arrival file parses. Run 29's views pass all 18 sessions
(``runs/reports/29_check_views.txt``), and their worst slacks equal
sign-off's: at SS in ``func`` +48.2 ps for the slice, +7.2 ps for the
aggregate partition and +46.3 ps for the top; at FF +4.7, +2.6 and
+9.4 ps. No tool other than OpenROAD has read the views.

The top's models (run 29) give these requirements and delays at its pins,
measured from the edge at ``clk`` or ``mgmt_clk``. Each is the worst over the group's
bits and both edges, and the clock-to-output is taken at the SDC's 4 fF load.
The core clock's insertion of about 450 ps to the partitions' registers is
why the header inputs need about 300 ps of hold at the pin at SS.

.. include:: top_pins.inc

The models describe ``func`` only. ``scan_en`` is held at 0 there and has no
arcs, and the resets have setup arcs alone. The clock tree path attributes of
the top's models do not describe the block's tree. At SS they give 185.9 ps
as the minimum and 200.2 ps as the maximum rise for ``clk`` (run 29), while
the tap report puts the taps 214.5 to 227.2 ps and the registers 453.6 to
496.3 ps after the pin. Use the insertion under *Clock tree*
to balance the chip's tree.

Port budgets
------------

Each partition port faces either a station register at the top, the FIFO or a
top pin. The partitions' budgets were taken again from flat timing of run 14
(the routed top on run 13's partitions) and are set against the mean clock
arrival inside the partition. Each
maximum budget after is the flat figure plus 25 ps. Each minimum budget is
run 21's flat figure at FF less 20 ps at an input and 45 ps at an output, no
higher than 0, so that each partition repairs its own hold against this top;
the specification's *Minimum budgets* derives the margins. ``make flat`` writes each group's figure to
``runs/flat/budgets_slow.txt`` and ``runs/flat/budgets_fast.txt``
(``checks/port_budgets.tcl``). A chip that places the partitions in another
top can measure its own figures so and compare them with these budgets.

.. include:: port_budgets.inc

Spare cells
-----------

Every level carries spare cells for a metal-only fix: 28 groups in each
slice, 22 in the aggregate partition and 15 in the top's own rows, 149
groups and 1,490 spare cells across the assembled design. A group holds two ``INVx1``, one each of
``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``XOR2x1``, ``AO22x1``,
``DFFHQNx1`` and ``DFFASRHQNx1``, all LVT, and its own ``TIELOx1`` and
``TIEHIx1``. The library has no two-input mux, and ``AO22x1`` with one of the
group's inverters on the select makes one. The plan and the way the groups
are spread are in *Consuegra-CoPP specification*, section *Spare cells*.

A level has one group beside each of the units that a fix is most likely to
touch, and spreads the rest so that every point of its rows lies within a
stated distance of each kind of cell, measured along x plus y.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Level
     - Groups
     - Beside
     - Largest distance from a row to each kind
   * - ``copp_slice``
     - 28
     - parser, hash lookup and rules, meter
     - 24 um
   * - ``copp_agg``
     - 22
     - protocol-group and CPU-queue bucket updates
     - 21 um
   * - ``copp_top``
     - 15
     - register port, descriptor FIFO, the stations of each slice
     - 88 um

Instances are named ``spare_G_KIND``, where ``G`` is a unit's group
(``parser``, ``classifier``, ``meter``, ``groupbucket``, ``queuebucket``,
``regport``, ``fifo``, ``station0`` to ``station3``) or a spread group
(``spread00`` and up), and ``KIND`` is ``inverter0``, ``inverter1``,
``buffer``, ``nand2``, ``nor2``, ``aoi21``, ``xor2``, ``mux2``, ``flop``,
``resetflop``, ``tielow`` or ``tiehigh``. Inside the top's assembly a
partition's spares carry its instance name in front (``u_slice2/spare_meter_nand2``).
The nearest group to a point is found on the level's final database, for
example in OpenROAD:

.. code-block:: tcl

   set point {52.0 90.0}
   set block [ord::get_db_block]
   set scale [$block getDbUnitsPerMicron]
   set best {}
   foreach inst [$block getInsts] {
       if {![string match spare_*_nand2 [$inst getName]]} continue
       set box [$inst getBBox]
       set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
       set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
       set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
       if {$best eq "" || $distance < [lindex $best 1]} {
           set best [list [$inst getName] $distance]
       }
   }
   puts $best

Every input of a group sits on its own tie net (``spare_G_low``, and
``spare_G_high`` for the reset flop's ``RESETN`` and ``SETN``), every output
is open, and the cells are fixed in place (``FIRM``). The tie cells, the tie
nets and every spare cell but the two flops are dont_touch, and OpenDB
refuses to disconnect a pin from a dont_touch net (ODB-0372). A fix that takes
a cell therefore first clears dont_touch on that cell and on its group's tie
net (``unset_dont_touch``, or ``setDoNotTouch 0`` in OpenDB), moves the pins it
needs from the tie net to the fix's nets, and leaves the other pins tied. A
spare flop needs its ``CLK`` moved off the tie net onto the clock tree, to the
output net of a leaf buffer near it, and its ``D`` onto the fix's logic. For
``DFFASRHQNx1`` the reset stays tied high unless the fix uses it. That flop
is meant only for a fix whose output must change without a clock edge. A flop
with a synchronous reset is ``DFFHQNx1`` with the group's ``AO22x1`` (data and
reset on ``A1`` and ``A2``, ``B1`` and ``B2`` left on the low tie) in front of
its ``D``. A taken flop
joins no scan chain and is clocked as late as the leaf it is hung on, so its
paths must be timed again. Only the changed nets are routed again, on the
metal layers, and the base layers stay as they are.

``make spares`` (``checks/spares.py``) measures the groups on each level's
final database: the count and kind of every group, every cell ``FIRM``, each
unit's group within 8 um of its unit, the largest distance to each kind, the
tie nets, the open outputs, the free flops and dont_touch. ``make
check-LEVEL`` runs it on the placed database as well. A fix that takes spares
is judged against its own plan, since the counts then fall.

What is open
------------

Each item stands with its figure in the record of run 29.

* Every partition port group is within its minimum budget at FF and its
  maximum budget at SS in run 29's flat timing (``runs/flat/budgets_*.txt``).
  The nearest are the slice's header inputs, -16.2 ps against a minimum of
  -35 ps and 639.8 ps against a maximum of 670 ps. A top other than this one
  has to measure its own figures.
* The top's register branches lie up to 22.5 ps before the partitions' mean
  arrival at FF, since the branch match at FF stops at the budget guards and
  the hold floor (``runs/reports/29_branches.rpt``); every boundary hold is
  met in flat timing, the worst by +17.1 ps (``u_slice1`` to the top).
* The views carry the limits noted above: the abstract's bounding box, the
  top's clock tree path attributes, and the sign-off tool's procedures that
  the SDCs source.

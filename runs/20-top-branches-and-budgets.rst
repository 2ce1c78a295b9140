Run 20: the top's register branches and the partitions' port budgets
====================================================================

Run 19 signed off at every level while three port groups of the partitions
stood over their maximum budgets in flat timing and the top's register
branches had moved away from the common insertion in the top's ECO. This run
takes the worst path of every port group apart on run 19's build, fixes the
top's ECO at the causes, and tries the new ECO on run 18's build, whose
databases are identical to run 19's. No RTL and no partition stage changed.

Where the figures came from
---------------------------

``checks/port_paths.tcl`` (new, part of flat timing) lists the worst path of
each group's worst pin and sums its delay by kind. On run 19's build
(``runs/reports/19_port_paths_slow.txt`` and ``_fast.txt``; budgets with the
count of pins beyond them in ``runs/reports/19_budgets_*.txt``):

.. list-table:: Worst paths at SS against the maximum budgets (ps)
   :header-rows: 1
   :widths: 22 10 10 58

   * - Group (budget)
     - Run 14
     - Run 19
     - Run 19's worst path
   * - Slice header inputs (670)
     - 641.9
     - 740.5
     - From ``hdr3_last``: reference pin 464.7 late (the partition's mean
       433.4), external delay 470.0, two ``HB4xp67`` hold buffers 208.1, port
       buffer 28.3, wire 2.8
   * - Slice scan inputs (655)
     - 627.8
     - 755.1
     - From ``scan_in[14]``: the same reference and external delay, two
       ``HB4xp67`` 219.6, port buffer 30.5, wire 3.6
   * - Aggregate station inputs (445)
     - 417.5
     - 511.6
     - From ``agg_req_data[160]_reg`` in group7: launch clock 498.9 (the
       partition's mean 426.2), clock to output 147.7, two repeaters 128.4, an
       ``INVx1`` 99.4, wire 63.2

Run 14's databases are no longer on the machine, and rebuilding them would
take run 13's partitions as well, so its column gives only the recorded group
figures (``runs/reports/14_flat/budgets_slow.txt``): its worst header pin was
a hold buffer inside ``u_slice1`` and its worst station pin the aggregate
partition's ``input2247``. What grew is read from run 19 alone. Of the 1,160
header pins, 700 carry no hold buffer of the top (worst 529.7 ps in the top's
own figures), 459 carry one ``HB4xp67`` (worst 639.2 ps, inside the budget)
and one, ``u_slice3/hdr_last``, carries two. The scan inputs have one such
pin as well. The second buffer came from the tree stage's hold repair, which
times the taps before they are routed and matched: once routed, ``hdr3_last``
kept 77.1 ps of hold slack at FF with both buffers in place. The station input
grew by the launching register's clock, group7's registers being 48 ps late
after the tap compensation, and by the ``INVx1`` that drives the last hop.

At FF four groups are below their minimum budget of 0 (``19_port_paths_fast``):

* Slice header inputs, -12.5 ps on ``hdr0_meta[0]``: the reference pin (a
  register of ``u_agg``) arrives early at 262.5 ps against the slice's mean of
  285.5 ps, and the top adds a port buffer of 9.5 ps and 1.0 ps of wire. The
  reference is flat timing's own, picked from every register, and its early
  arrival carries the 5% derate, so a header bit with no hold buffer reads
  below 0 on 700 pins. Flat hold on that path is +26.0 ps.
* Slice station outputs, -5.1 ps, and the aggregate partition's station
  outputs, -8.7 ps: short paths into the top's station registers.
* Descriptor outputs, -32.3 ps on ``desc_data[26]``: 21 ps of the top's wire
  and repeater into the FIFO memory, whose hold time and the 20 ps of hold
  uncertainty that the top gives its clock pins set the required time. Flat
  hold on that path is +4.9 ps, the worst boundary of run 19. The same group
  has 354.9 ps against 360 at SS, so the 32 ps at FF that the budget asks for
  would cost about 100 ps at SS.

Skew across the hierarchy and the top's mean arrival
----------------------------------------------------

With early and late arrival averaged, as the budgets count them, run 19's top
registers have a mean of 435.7 ps at SS against 432.4 ps for the five
partitions in flat timing, but the branches spread from 38.8 ps before to
30.8 ps after the partitions' mean (group2's access-gate branch and group7).
At FF every branch lies before the partitions, by 3 to 35 ps. The 421.1 ps of
the integration notes is the top's views' figure, which leaves out the clock
port's driving cell.

Changes (ae69afa, f7c8c62)
--------------------------

* The ECO matches every register branch of the top again after the tap
  compensation and, in the second round, after the tap retune: the delay
  buffer nearest a late branch's root comes off, an early branch takes one
  more ``BUFx4``, with early and late arrival averaged at both ends, while the
  top's setup stays above the lower of its value before and 20 ps
  (``rebalance_branches``, doc/spec.rst *Clock tree*).
* The ECO repairs the partitions' port budgets on the budget pins within 15 ps
  of their budget at SS (``repair_port_budgets`` in ``flow/budgets_top.tcl``):
  a feed-through hold buffer comes off where hold at FF stays at 15 ps
  (20 ps on a scan input) and the figure at FF does not fall below its minimum
  budget, and other cells on the worst path take a faster flavour or a larger
  size, repeaters built from HB cells included.
* The routed timing reports the budgets and every branch at SS and FF, and a
  branch over 10 ps from its target or a pin over its budget calls the second
  round.
* Flat timing fails on a pin beyond its budget unless signoff/pending lists
  that side. On run 19's build it read FAIL with 4 pins over once the
  ``port_budgets_flat`` row was taken out, and OPEN with the row.

The change was reviewed before it was built (doc/design_review.rst, rows R15
to R29).

The run
-------

The new ECO ran in run 18's build folder (the same databases as run 19),
with ``make -o`` holding the top's stages before the ECO, which at this commit
rerun only because their settings file gained the new settings. Three
attempts stopped before routing, and each cause was fixed before the next:

* A bracket error in the budget repair (``llength`` given two arguments).
* ``DPL-0033`` in the ECO's placement: a buffer put back under its own name
  after a trial was taken as unchanged and locked where a resized register had
  grown. Buffers now go back as new cells under new names (review row R24).
* ``EST-0104`` in the second round: ``insert_buffer`` refuses to work once the
  round's placement estimates are mixed with the read SPEF. The second round
  now matches the branches and repairs the budgets before those estimates.

The first round then ran at the code of f7c8c62 without two later changes, the
second round's new order and the HB repeaters' faster cells, neither of which
touches a first round that has no HB repeater on a pin over its budget. The
second round ran by hand (``flow/eco_attempts.sh``) at f7c8c62's code.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Top ECO
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Taps at SS (ps)
     - Budget pins over
   * - Before the ECO (``6_final``; pins over from run 19's flat timing)
     - +33.7
     - +0.1
     - 35.7
     - 4
   * - Round 1 routed: compensation, 3 branch buffers off and 2 added,
       slew and hold repair, 4 budget moves
     - +41.9
     - +6.7
     - 28.5
     - 2
   * - Round 2 routed: 11 flavour swaps, 1 off and 3 added, 4 budget moves,
       hold repair
     - +50.5
     - +10.6
     - 9.2
     - 0

The budget moves of the first round took one ``HB4xp67`` off
``u_slice3/hdr_last`` (727.5 to 621.7 ps, hold 27.7 ps left) and off
``u_slice3/scan_in[2]`` (742.2 to 621.9 ps, hold 22.6 ps), and made the
station ``INVx1`` an ``INVx2`` and one ``AO32x1`` of the FIFO level logic an
SLVT cell. Once routed, two ``HB1xp67`` repeaters that the slew repair had put
behind ``u_slice2``'s ``cfg_rdata[4]`` took that output to 373.9 ps against
360, and the second round made them ``BUFx2``. After the second round the
branches lie 11.8 ps before to 15.7 ps after their target at SS, and 27.1 to
5.6 ps before the partitions at FF. The taps spread 9.2 / 12.1 / 15.5 ps at
SS / TT / FF, and the tap report's skew across the hierarchy at SS is
44.7 ps (82.0 ps in run 19).

Sign-off and checks
-------------------

The top's GDS and bumps were then made (``make -o`` holding every top stage up
to the ECO), ``signoff run signoff/copp_top.toml`` ran on the result without
``--record``, and ``make checks`` after it (``runs/reports/20_*``):

* Sign-off: SIGNOFF PASS, 30 checks, setup +48.6 ps, hold +10.6 ps, cell area
  1,207.0 um2, 171.65 mW.
* Flat timing: setup +35.9 ps at SS and hold +3.4 ps at FF in both modes,
  every boundary hold met (worst +3.4 ps, ``u_agg`` to the top). Skew across
  the hierarchy 37.8 ps at SS and 39.9 ps at FF, insertion 450.4 ps.
* Port budgets at SS: every pin within its budget (``port budgets -max``
  PASS). The worst figures are 639.6 ps on the header inputs (670), 639.4 ps
  on the slice's scan inputs (655) and 412.3 ps on the aggregate partition's
  station inputs (445). At FF 893 pins lie below the minimum of 0 in four
  groups (895 in run 19), down to -12.0, -8.6, -8.6 and -33.9 ps, which
  signoff/pending lists.
* ``checks/targets.py``: 30 of 30. Taps 9.2 / 12.1 / 15.6 ps, hold buffers at
  the top 91.0 um2 (7.54%, run 19 80.7 um2 and 6.75%).
* Scan shift: 21 chains.

.. list-table:: Run 19 against run 20
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 19
     - Run 20
   * - Worst pins over a maximum budget (flat, SS)
     - 4, in three groups
     - 0
   * - Slice header / scan / aggregate station inputs (ps)
     - 740.5 / 755.1 / 511.6
     - 639.6 / 639.4 / 412.3
   * - Skew across the hierarchy, SS / FF (flat)
     - 78.4 / 50.9 ps
     - 37.8 / 39.9 ps
   * - Insertion at SS (flat, latest register)
     - 470.4 ps
     - 450.4 ps
   * - Top's registers against the partitions' mean at SS (branches)
     - -38.8 to +30.8 ps
     - -11.8 to +15.7 ps
   * - Tap spread SS / TT / FF
     - 10.6 / 12.1 / 15.4 ps
     - 9.2 / 12.1 / 15.6 ps
   * - Worst boundary hold at FF (flat)
     - +4.9 ps
     - +3.4 ps
   * - Flat setup at SS
     - +28.9 ps
     - +35.9 ps
   * - Top sign-off setup / hold
     - +26.6 / +10.5 ps
     - +48.6 / +10.6 ps
   * - Top hold buffers
     - 80.7 um2, 6.75%
     - 91.0 um2, 7.54%

Run 20 is not a release: its second round ran by hand, and its partitions
are run 18's. Release 1.1 is one ``make signoff`` from an empty build folder
at the same code.

Run 27: the top's ECO with the budget guards, on estimated partition views
===========================================================================

Run 27 runs the top's routed ECO (``flow/eco_rounds.sh copp_top
flow/eco_top.tcl``) at 86c93e8 with the minimum-side repair of 1232139, before
the fix described below, on the only routed top on the machine: one
built by the release 1.1 flow from partition views estimated from their
placement (``build/copp_top/estimate/``), not from routed partitions. Its
figures show that the ECO runs and what its new reports say, and none of them
is a release figure. The estimated views carry the partitions' unrepaired
placement, so the top leaves hold into their pins untimed
(``false_hold_into_estimates``), and their minimum-side figures read higher
than a routed partition's would. The ECO ran on three threads, with the
detailed route of each round taking about 40 minutes beside other work.

Shorter sessions on the same database, on one thread, ran the ECO up to its
placement in each round (the second round reading the final stage's
database in place of the first round's) and the routed timing session on the
final stage's database, to find Tcl errors before the long run. One of them
found one: ``repair_port_minima`` named an output's loads from the database,
and a load such as ``middle_req_data\[108\]_reg/D`` was not found
(STA-0363, then STA-2200). It now takes the loads from the timer. The
repair of the minimum side found no pin within 5 ps of its minimum in the
long run, so it was tried with its margin raised in the short sessions: at
26 ps it put a ``BUFx2`` ahead of 817 header inputs (about -9.5 ps to +1 ps
each), and on the outputs alone at 45 ps it put 147 buffers behind slice and
aggregate station outputs (``u_slice1/req_data[8]`` from -24.4 to -3.5 ps
with an ``HB2xp67``).

Branches
--------

The routed timing now writes every register branch with its offsets from the
partitions' mean arrival at SS and FF and why each match stopped
(``7_eco.branches.rpt``). Before the ECO, read on the final stage's database:

.. list-table:: Register branches against the partitions' mean arrival, estimated views (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - 
     - Before the ECO
     - After round 1 (routed)
     - After round 2 (routed)
   * - At SS
     - -33.0 to +12.3
     - -19.1 to +23.9
     - -18.0 to +10.8
   * - At FF
     - -17.1 to +12.4
     - -3.7 to +9.6
     - -8.7 to +3.9
   * - Tap spread at SS
     - 34.2
     - 22.5
     - 6.9
   * - Top setup at SS / hold at FF
     - +46.3 / +2.4
     - +40.9 / +5.0
     - +46.2 / +10.0
   * - Budget pins over their maximum / below their minimum
     - 5 / 0
     - 0 / 0
     - 1 / 0

With these views the branches lie near the partitions at FF already, unlike
run 21's, because the estimated partition trees scale from FF to SS much as
the top's own branches do. The FF match therefore took only six steps in
round 1, each a late branch giving up a buffer (``htree_free_group4``
from +12.3 to +4.9 ps at FF as edited). The guard stopped one step of the
match at SS: ``htree_free_group2`` stayed 18.1 ps early at SS after the tap
compensation, because one more ``BUFx4`` would have taken
``u_slice0/req_valid`` to -21.7 ps at FF, below the figure it had before the
compensation. The estimated slice's station outputs read -24.4 ps at worst,
below their floor of -15 ps, so none of the branches that capture them may
move later. Round 1 left the descriptor FIFO's ``g_queue[2]`` branch 23.9 ps
late at SS once routed (+10.6 ps as edited), and the taps 22.5 ps apart, which
called the second round. Its tap retune took the spread from 22.5 to 6.8 ps
as timed in eight flavour swaps, none of them held back by the guard, and its
two branch matches took off two delay buffers and took two FF steps. The FF
match left ``g_queue[2]`` at -9.2 ps at FF, stopped to keep SS on its target
(-13.1 ps). Both rounds routed with 0 violations, and the whole ECO took
98 minutes. The second round's report:

.. code-block:: text

   round 2 fast hold wns 9.98 ps
   round 2 slow tap spread 6.94 ps
   round 2 slow branch offset 12.33 ps from 450.89 ps
   round 2 fast branch offset 3.89 ps from 277.70 ps
   round 2 fast branch range -8.67 to +3.89 ps, 1 held
   round 2 budget pins over their budget 1
   round 2 budget pins below their minimum 0

``htree_free_group2`` stays 18.0 ps early at SS, held by
``u_slice0/req_valid``'s floor in both rounds, and ``g_queue[2]`` is the one
branch held beyond the FF tolerance.

The pin over its maximum is ``u_agg/desc_valid`` at 366.9 ps against 360. The
second round's budget repair read it at 334.4 ps, after both branch matches,
and the routed result 32.5 ps higher. Its worst path runs through the FIFO's
level logic (six top cells, 209 ps) to ``fifo_level[5]_reg``, captured at
402.7 ps at SS. The second round's budget repair comes before its slew and
hold repair and before routing, so nothing repairs a pin that goes over after
it, and we did not find which of these moved it. With routed partitions flat
timing would fail on such a pin.

What was not run
----------------

No top built on routed partitions has run this ECO, so the FF match's reach
on run 21's early branches, the minimum-side repair on a real pin and the
guard's cost at SS on real views remain untested. The cause of
``desc_valid``'s rise in the second round is open. The tap report of the
result (``7_taps.rpt``), flat timing and sign-off did not run.

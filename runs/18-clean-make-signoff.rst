Run 18: make signoff from an empty build folder
===============================================

Run 18 built every level from synthesis in an empty build folder on a fresh
clone, with ``make -j4 signoff``. It ran in two invocations of make in that
folder:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Commit
     - What ran
     - Result
   * - 43dad88
     - ``make -j4 signoff`` from the empty folder, 01:21 to 04:47 (3 h 26 min):
       both partitions to their sign-off, the top from synthesis to its ECO
     - copp_slice and copp_agg SIGNOFF PASS, 28 checks each, recorded. The
       top's ECO stopped in round 1 on its own setup check (FLW-0004,
       -9.8 ps, then -12.6 ps after the retry that reroutes every net)
   * - b083529
     - ``make -j4 signoff`` again in the same folder, 05:02 to 06:20
       (1 h 18 min): every stage before the top's ECO was found current by
       content, both partitions' sign-off ran again, then the top's ECO,
       GDS, bumps, sign-off and ``make checks``
     - copp_slice and copp_agg SIGNOFF PASS again, copp_top SIGNOFF PASS,
       29 checks, recorded. ``make checks`` PASS

The stages add up to about 4 hours 10 minutes of wall time in one invocation.
The slice took 2 h 40 min to its views (57 min of detailed route and 87 min
of ECO, whose routing stopped twice on DRT-1231 before the third attempt
routed clean). The top took 25 min from its floorplan to its final database
and 36 min for its ECO in two rounds, beside both partitions' sign-off runs.
Its sign-off took 23 min and ``make checks`` about 7.

The top's ECO check (b083529)
-----------------------------

The SDC picks the reference pin of the port delays with ``at_mean_arrival``
when it is read. The ECO read it once, on the final stage's arrivals, and then
added eleven tap delay buffers. That moved the chosen pin
(``agg_req_data[129]_reg`` in the routed result) later, so every port path
in the ECO's own timing started late:

.. code-block:: text

   eco: before slow setup wns 33.67 ps tns 0.00 ps
   eco: edited slow setup wns 17.39 ps
   eco: after slow setup wns -9.83 ps tns -9.83 ps
   [ERROR FLW-0004] setup slack fell from 17.4 to -9.8 ps at the slow corner

The failing path ran from ``desc_ready`` into ``fifo_level[5]_reg``. The same
routed database timed in a session of its own, which reads the SDC on the
routed arrivals as sign-off does, gave the input's reference 461.9 ps against
503.7 ps, and the worst setup slack +25.9 ps. The routed result of each round is
now timed in a session of its own (``flow/eco_timing_top.tcl``), and the
second round repairs slew as well as hold, since the first left three pins
up to 28 ps over the limit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top ECO
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Tap spread at SS (ps)
   * - Before (6_final)
     - +33.7
     - +0.1
     - 35.7
   * - Round 1: 11 tap delay buffers, 21 hold buffers, 37 repair buffers, 4 resized cells
     - +31.8
     - +8.3
     - 28.5
   * - Round 2: 10 flavour swaps, 2 hold buffers, 4 repair buffers, 1 resized cell
     - +26.7
     - +10.6
     - 10.5
   * - Sign-off
     - +26.6
     - +10.5
     -

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - copp_slice
     - copp_agg
     - copp_top
   * - Verdict (``make signoff``, recorded)
     - PASS, 28 checks
     - PASS, 28 checks
     - PASS, 29 checks
   * - Verdict under ``--release``
     - PASS, 29 checks (at 43dad88)
     - PASS, 29 checks (at 43dad88)
     - PASS, 30 checks
   * - Setup / hold slack (ps)
     - +50.9 / +5.3
     - +35.9 / +3.5
     - +26.6 / +10.5
   * - Cell area (um2), power (mW)
     - 4,768.4, 32.6
     - 3,502.3, 29.8
     - 1,196.2, 171.6

``make checks``:

* Flat timing: setup +28.9 ps at SS, hold +4.9 ps at FF, in both modes.
  Every boundary met, worst +4.9 ps (``u_agg`` to the top at FF). Skew
  across the hierarchy 78.4 ps at SS and 50.9 ps at FF, insertion 470.4 ps,
  skew in a slice 28.7 ps and in the aggregate 22.2 ps
  (``runs/reports/18_flat_summary.txt``, ``runs/flat/``).
* ``checks/targets.py``: 30 of 30. Taps 10.6 / 12.1 / 15.4 ps at SS / TT /
  FF, hold buffers 7.75%, 4.07% and 6.75% (7.16% over every instance),
  summed IR at most 2.26% (``runs/reports/18_targets.txt``).
* Grid estimate with the current spread: every partition within the top's
  2.5% share, worst 0.84% (``runs/reports/18_grid_final.txt``).
* Scan shift: 21 chains (``runs/reports/18_scan_shift.txt``).

Port budgets against the flat figures at SS (``runs/flat/budgets_slow.txt``):
three groups exceed their maximum budget while flat setup is met. They are
the slice's header inputs (740.5 ps against 670), the slice's scan inputs
(755.1 ps against 655) and the aggregate partition's station inputs
(511.6 ps against 445). At FF the figures go down to -12.5 ps (slice header
inputs) and -32.3 ps (aggregate descriptor outputs) against minimum budgets
of 0.

Not done in this run
--------------------

* The make signoff ran in two invocations with a fix to the top's ECO
  between them. The stages before the top's ECO ran at 43dad88, and the
  second invocation found each of them current by content at b083529.
* The partitions' ``--release`` runs were made at 43dad88, after their
  first sign-off. Their inputs did not change in the second invocation.
* After the run, a ``make signoff`` meant as a dry run (``STAGE_DRY_RUN=1``,
  which stops only the stamped stages) started the slice's sign-off again in
  ``build/signoff/copp_slice`` and was stopped after five minutes, which
  emptied that folder. The slice's verdict and figures above come from the
  make logs, and its ``--release`` run from its own folder. The folder was
  then refilled by a sign-off run without ``--record``, which is not part of
  this record.

Run 25: a metal-only change from the slice's spare cells
=======================================================

Run 25 shows that the slice's spare cells can carry a logic change without
touching the base layers. ``make spare-trial`` copies a routed slice to
``build/trial/``, takes the spare group nearest a chosen register, moves one
spare of each combinational kind and one flop off the group's tie net into a
small function of three conform-counter bits of ``u_meter``, routes the
changed nets and writes the trial's database, DEF, netlist and GDS. Sign-off's
``frozen`` check then compares the result with the copy it started from, on a
configuration of its own (``signoff/trials/copp_slice_spare_trial.toml``). It is
a trial, not a release: the change has no use in the design, and the flop's
output is left open.

The trial ran on the routed slice of the spares build (``7_eco.odb``, sha256
5da35a7b..., one ECO round, hold +4.97 ps at FF), at 7aa9757. The release
candidate's slice was still in its third ECO attempt when the trial was run,
so the trial has not run on it. Host as in run 22, on four threads, while the
machine ran other builds.

The change
----------

The group ``meter`` is 2.54 um from ``u_meter.conformed_q[22]_reg``. The flop is
clocked from ``clknet_leaf_66_clk_regs``, whose driver is 2.11 um away and which
also clocks the three registers. In true polarity the flop takes
``q22 ? ~q23 : ~(q23 | q26)``, where ``qN`` is ``u_meter.conformed_q[N]``. The
script evaluates the flop's D through the cells' Liberty functions for all
eight values of the three bits; a copy with the mux's data pins swapped failed
that check at (0, 1, 0).

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Spare
     - Cell
     - New connections
   * - ``spare_meter_buffer``
     - ``BUFx2``
     - A from ``conformed_q[22]_reg_QN``, Y drives ``trial_select``
   * - ``spare_meter_inverter0``
     - ``INVx1``
     - A from ``trial_select``, Y drives ``trial_select_n``
   * - ``spare_meter_mux2``
     - ``AO22x1``
     - A1 ``conformed_q[23]_reg_QN``, A2 ``trial_select``, B1
       ``conformed_q[26]_reg_QN``, B2 ``trial_select_n``, Y drives ``trial_mux``
   * - ``spare_meter_nor2``
     - ``NOR2x1``
     - A ``trial_select``, B ``conformed_q[23]_reg_QN``, Y drives ``trial_carry``
   * - ``spare_meter_xor2``
     - ``XOR2x1``
     - A ``trial_mux``, B ``trial_carry``, Y drives ``trial_xor``
   * - ``spare_meter_nand2``
     - ``NAND2x1``
     - A ``trial_xor``, B ``conformed_q[26]_reg_QN``, Y drives ``trial_nand``
   * - ``spare_meter_aoi21``
     - ``AOI21x1``
     - A1 ``trial_nand``, A2 ``trial_select``, B ``trial_carry``, Y drives
       ``trial_watch``
   * - ``spare_meter_flop``
     - ``DFFHQNx1``
     - D ``trial_watch``, CLK ``clknet_leaf_66_clk_regs``, QN open

The second inverter and the reset flop stay on the tie nets. dont_touch comes
off the taken cells and ``spare_meter_low`` before their pins move (ODB-0372)
and goes back on after. No cell is added, removed, moved or resized, and the
fillers are not touched.

Routing
-------

The five nets whose pins changed (the three register outputs, the clock leaf
and ``spare_meter_low``) lose their wires, the seven new nets have none, and
``global_route -start_incremental`` / ``-end_incremental`` and
``detailed_route`` follow, as in the routed ECO. The detailed route took
74 minutes and 13.2 GB, ended with 0 violations, and rerouted 304 other nets
besides the changed ones, clock delay nets among them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before
     - After
   * - Setup WNS, SS (own extraction)
     - +28.01 ps
     - +27.41 ps
   * - Hold WNS / TNS, FF (own extraction)
     - -20.60 / -1,351.1 ps
     - -20.77 / -1,334.4 ps
   * - Routing time, four threads
     - 
     - 1.8 s global, 4,429 s detailed
   * - Frozen: cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Frozen: nets rerouted
     - 
     - 310

The hold figures come from the script's own session and were negative before
the edit too, while the ECO stage read +4.97 ps on the same database; the
cause was not found (see below). The new flop's paths are +920.5 ps setup and
+30.3 ps hold (``runs/reports/25_spare_trial_timing.txt``).

Frozen check
------------

``signoff run signoff/trials/copp_slice_spare_trial.toml --only frozen --out
build/trial/signoff-frozen`` passes with ``keep = ["base_layers", "pins",
"outline"]`` (``runs/reports/25_spare_trial_frozen.txt``), and so does the routing check
(``--only routing``, 6 of 6 items, no marker). The configuration
includes ``signoff/copp_slice.limits.toml`` and names its own files; sign-off
took it under its own name and asked for nothing more. The same check on a
copy of the trial database with one filler beside the group removed fails:
``fail base_layers: 1 changes: FILLER_341_931 (FILLER_ASAP7_75t_L gone from
51.354 93.15 MX)``. Its ``cells_removed`` figure still read 0, so fillers count
in the item but not in that figure.

What failed first
-----------------

``runs/reports/25_spare_trial_attempts.txt`` has the lines. The first full
detailed route was killed for memory at 11.7 GB beside other builds. Routing
the changed nets alone, with every other net made special and its wires copied
as special shapes, needed about 4 GB and a minute, once the stored access points
were cleared (the router crashed in ``dbITerm::setAccessPoint``), the held
nets' guides set aside (DRT-0218) and their wires detached (the router deleted
them). But sign-off's routing check found one ``Corner_Spacing`` marker on M3,
a new via 2 nm corner to corner from a held net's via, and a second pass that
made 156 neighbours ordinary nets again left 21 such markers. The router does
not judge corner spacing against special nets' shapes, so that method was
dropped (commit 037dcce keeps it).

Not checked
-----------

Sign-off's DRC, LVS and timing groups were not run on the final trial
database. On a development result from the older ``6_final.odb`` DRC passed on
its 36 sampled windows, none of which held the edit, and LVS passed. The
hold difference between the script's session and the ECO stage was not traced.
The trial was not run on the release candidate's slice.

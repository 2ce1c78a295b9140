Run 06: hold ECO on the routed aggregate
========================================

Commit c66a714 (the ECO stage; its first version ran before the fix below),
``flow/eco.tcl`` on ``build/copp_agg/6_final.odb`` from run 03, then
``signoff run signoff/copp_agg.toml --record``.

Run 03 left three input ports 2 ps short of hold at FF. The ECO reads the
parasitics of that same database, repairs hold with a 5 ps margin, locks the
old cells, destroys the wires of the nets whose pins changed and routes them
again. The first attempt's flow saw hold at +2.4 ps where sign-off had -2.0 ps,
because the SDC picked the reference pin of its port delays before the SPEF was
read. With the SDC read after the SPEF the two agreed (-2.00 against -1.975 ps).

``repair_timing`` added 31 ``HB4xp67`` cells, 62 nets were routed again, and
detailed routing ended with no marker (587, 493, 489, 10, 2, 2, 0).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 03
     - ECO, first attempt
     - ECO, second attempt
   * - Setup slack at SS (ps)
     - +31.4
     - +32.6
     - +32.6
   * - Hold slack at FF (ps)
     - -1.975, 3 endpoints
     - +2.267
     - +2.267
   * - routing, drc, lvs
     - pass
     - fail
     - pass
   * - Verdict
     - FAIL (slack, record)
     - FAIL (routing, drc, lvs)
     - PASS

The first attempt failed routing, DRC and LVS across the whole die, on nets
that the ECO did not touch::

  routing: Min_Area 8186 on M2, 406 on M3, 196 on M4; Corner_Spacing 994 on M3
  drc: V1.M2.EN.2 6961, M3.S.6 418, M2.S.6 73
  gds/wires: 3 M2 shapes missing

The stage wrote its database after ``extract_parasitics``, which drops the
router's patch shapes from every wire. The ECO now writes the database before
extraction, and starts from the SPEF that the views stage wrote from the same
database instead of extracting it.

The second attempt (commit c66a714) added the same 31 cells, rerouted the same
62 nets to no marker in 1,566 s, and passed the whole sign-off run::

  SIGNOFF PASS copp_agg: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

Utilization 49.3%, IR drop 0.448%, insertion 243 ps, skew 32 ps, power 29.6 mW.
The run was recorded in ``runs/signoff.csv``. Summary lines:
``reports/06_copp_agg_signoff_eco.txt``. Picture: ``img/06_copp_agg_eco.png``.

Runs
====

One row per level and run. Timing is at SS with 5% derates and 35 ps setup
uncertainty; hold is at FF where the stage has a clock tree. A dash means the
stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01
     - b5f2312
     - copp_slice (RULES 16)
     - placement
     - +60.6
     - 0
     - -
     - -
     - -
     - 3,664.7
   * - 01
     - b5f2312
     - copp_agg
     - placement
     - -0.4
     - -0.4
     - -
     - -
     - -
     - 3,120.3
   * - 01
     - b5f2312
     - copp_top
     - placement
     - -3,742 (not trusted)
     - -5,387,446
     - -
     - -
     - -
     - -
   * - 03
     - 534df2f
     - copp_agg
     - sign-off (GDS)
     - +31.4
     - 0
     - -2.0
     - 0
     - 0
     - 3,402.4
   * - 04
     - 534df2f
     - copp_top (estimate views)
     - placement
     - +132.3
     - 0
     - +0.85
     - -
     - -
     - -
   * - 04
     - 534df2f
     - copp_top (estimate views)
     - global route
     - -195.4
     - -
     - -242.4
     - 306
     - -
     - -
   * - 05
     - 534df2f
     - copp_slice
     - global route
     - +14.9
     - 0
     - -0.4
     - 0
     - -
     - 4,552.5
   * - 07
     - 534df2f
     - copp_slice
     - global route
     - -20.1
     - -25.3
     - +1.3
     - 0
     - -
     - 4,679.6
   * - 06
     - c66a714
     - copp_agg
     - ECO, sign-off PASS
     - +32.6
     - 0
     - +2.3
     - 0
     - 0
     - 3,405.5
   * - 08
     - 4055a85
     - copp_slice
     - ECO, sign-off PASS
     - +9.3
     - 0
     - +5.8
     - 0
     - 0
     - 4,728.2
   * - 08
     - 1ef501c
     - copp_agg
     - route, sign-off PASS
     - +22.2
     - 0
     - +4.3
     - 0
     - 0
     - 3,519.0
   * - 09
     - f84ac7a
     - copp_top
     - route, assembly, sign-off FAIL
     - -153.6
     - -
     - +1.9 (flow)
     - 0
     - 6 (router)
     - 1,189.9
   * - 10
     - 5333b38, 0364db5
     - copp_top
     - detailed route, not finished
     - -
     - -
     - -
     - 0
     - -
     - -
   * - 11
     - 41d35c5, ECO 4ddd05d
     - copp_slice
     - ECO, sign-off without ``--record`` (all checks but record pass)
     - +44.3
     - 0
     - +0.13
     - 0
     - 0
     - 4,790.2
   * - 12
     - 5333b38 to 1973006
     - copp_top (run 08's partitions)
     - routed ECO, flat timing (flow extraction, no sign-off)
     - +68.1
     - 0
     - +3.3
     - 0
     - 0
     - -
   * - 13
     - f2210e9, top scripts to 1973006
     - copp_agg
     - sign-off with ``--record`` (PASS)
     - +29.3
     - 0
     - +2.5
     - 0
     - 0
     - 3,483.9
   * - 13
     - f2210e9, ECO by hand at 78a5b0e
     - copp_slice
     - ECO stopped on DRT-1231 in make; second attempt by hand, sign-off with ``--record`` (PASS)
     - +44.1
     - 0
     - +0.09
     - 0
     - 0
     - 4,816.8
   * - 14
     - be744b2
     - copp_top (run 13's partitions)
     - routed ECO, flat timing, sign-off without ``--record`` (slack, electrical pass; ir open)
     - +30.7
     - 0
     - +10.0
     - 0
     - 0
     - 1,183.0
   * - 14
     - ECO at 759587d on a copy of the routed database
     - copp_top (run 13's partitions)
     - last ECO, flat timing, sign-off with ``--record`` (OPEN: ir, a tool row)
     - +35.0
     - 0
     - +6.8
     - 0
     - 0
     - 1,218.2
   * - 15
     - 2a178f9 (clean clone)
     - copp_agg
     - sign-off with ``--record`` (PASS)
     - +28.5
     - 0
     - +3.2
     - 0
     - 0
     - 3,488.8
   * - 15
     - 2a178f9, ECO retried at 6674bdb
     - copp_slice
     - routed (hold -1.70 ps before the ECO); ECO stopped twice on DRT-1231, third attempt routed clean, hold -2.10 ps after it; no sign-off
     - +44.4
     - 0
     - -2.10
     - 0
     - 0
     - -
   * - 16
     - b9f7872 (clean clone), ECO scripts of 9a708cb
     - copp_slice
     - make signoff: sign-off with ``--record`` (PASS), and ``--release`` (PASS)
     - +12.9
     - 0
     - +3.1
     - 0
     - 0
     - 4,772.3
   * - 16
     - b9f7872 (clean clone), ECO scripts of 9a708cb
     - copp_agg
     - make signoff: sign-off with ``--record`` (PASS), and ``--release`` (PASS)
     - +35.9
     - 0
     - +3.5
     - 0
     - 0
     - 3,502.3
   * - 16
     - 3600f77 (same build, second invocation of make)
     - copp_top (run 16's partitions)
     - make signoff: ECO in two rounds, sign-off with ``--record`` (OPEN: ir, a tool row), ``--release`` (FAIL: ir), make checks (FAIL: tap spread at SS 21.6 ps, summed IR on sign-off's figures)
     - +45.8
     - 0
     - +10.5
     - 0
     - 0
     - 1,233.2
   * - 17
     - 12781dd (run 16's build)
     - copp_top (run 16's partitions)
     - make signoff: new grid, ECO retune by resizing; sign-off FAIL on slack (hold -28.2 ps, taps 63.2 ps at SS)
     - +56.4
     - 0
     - -28.2
     - 0
     - 0
     - 1,209.6
   * - 17
     - eaf7e97 (run 16's build)
     - copp_top (run 16's partitions)
     - ECO with the retune by threshold flavours, sign-off with ``--record`` (PASS) and ``--release`` (PASS), make checks (PASS)
     - +49.7
     - 0
     - +10.1
     - 0
     - 0
     - 1,210.3
   * - 18
     - 43dad88 (empty build folder)
     - copp_slice
     - make signoff to sign-off with ``--record`` (PASS), again at b083529 (PASS); ``--release`` (PASS)
     - +50.9
     - 0
     - +5.3
     - 0
     - 0
     - 4,768.4
   * - 18
     - 43dad88 (empty build folder)
     - copp_agg
     - make signoff to sign-off with ``--record`` (PASS), again at b083529 (PASS); ``--release`` (PASS)
     - +35.9
     - 0
     - +3.5
     - 0
     - 0
     - 3,502.3
   * - 18
     - 43dad88 (empty build folder)
     - copp_top
     - make signoff stopped in the ECO's round 1 on FLW-0004 (-12.6 ps against a stale port reference)
     - -
     - -
     - -
     - 0
     - -
     - -
   * - 18
     - b083529 (same build folder)
     - copp_top
     - make signoff from the ECO: two rounds, sign-off with ``--record`` (PASS) and ``--release`` (PASS), make checks (PASS)
     - +26.6
     - 0
     - +10.5
     - 0
     - 0
     - 1,196.2
   * - 19
     - 8fc7b72 (empty build folder)
     - copp_slice
     - one uninterrupted make signoff: sign-off with ``--record`` (PASS); ``--release`` (PASS)
     - +50.9
     - 0
     - +5.3
     - 0
     - 0
     - 4,768.4
   * - 19
     - 8fc7b72 (empty build folder)
     - copp_agg
     - one uninterrupted make signoff: sign-off with ``--record`` (PASS); ``--release`` (PASS)
     - +35.9
     - 0
     - +3.5
     - 0
     - 0
     - 3,502.3
   * - 19
     - 8fc7b72 (empty build folder)
     - copp_top
     - one uninterrupted make signoff: ECO in two rounds, sign-off with ``--record`` (PASS), make checks (PASS); ``--release`` (PASS)
     - +26.6
     - 0
     - +10.5
     - 0
     - 0
     - 1,196.2
   * - 20
     - f7c8c62 (run 18's build folder)
     - copp_top
     - ECO with the branch match and budget repair on run 18's routed top, round 2 by hand; sign-off not recorded (PASS), make checks (PASS)
     - +48.6
     - 0
     - +10.6
     - 0
     - 0
     - 1,207.0
   * - 21
     - f7c8c62 (empty build folder)
     - copp_slice
     - one uninterrupted make signoff (release 1.1): sign-off with ``--record`` (PASS); ``--release`` (PASS)
     - +12.9
     - 0
     - +3.1
     - 0
     - 0
     - 4,772.3
   * - 21
     - f7c8c62 (empty build folder)
     - copp_agg
     - one uninterrupted make signoff (release 1.1): sign-off with ``--record`` (PASS); ``--release`` (PASS)
     - +35.9
     - 0
     - +3.5
     - 0
     - 0
     - 3,502.3
   * - 21
     - f7c8c62 (empty build folder)
     - copp_top
     - one uninterrupted make signoff (release 1.1): ECO in two rounds with the branch match and budget repair, sign-off with ``--record`` (PASS), make checks (PASS); ``--release`` (PASS)
     - +50.1
     - 0
     - +8.6
     - 0
     - 0
     - 1,198.1
   * - 22
     - 0ffd187 (trial, eight threads)
     - copp_slice
     - tree stage four times and global route twice from one placed slice, to find the step that does not repeat (optimize_mirroring); global route figures
     - -20.0
     - -352.0
     - +10.0
     - 0
     - -
     - 4,771.4
   * - 23
     - ea8dbea (trial, four threads)
     - copp_agg
     - hold ECO, with the first minimum budgets and pad_hold's margin in ps
     - +38.8
     - 0
     - +6.2
     - 0
     - 0
     - 3,502.8
   * - 23
     - output minima 25 ps lower (trial, four threads)
     - copp_slice
     - global route, with the final minimum budgets and pad_hold's margin in ps
     - -7.4
     - -27.5
     - +10.0
     - 0
     - -
     - 4,798.0
   * - 23
     - output minima 25 ps lower (trial, four threads)
     - copp_agg
     - global route, with the final minimum budgets and pad_hold's margin in ps
     - +3.9
     - 0
     - +10.0
     - 0
     - -
     - 3,513.1
   * - 27
     - 86c93e8 and 1232139's minimum repair (trial, three threads)
     - copp_top
     - routed ECO, two rounds, on a top built from estimated partition views, each routed with 0 violations; one budget pin over its maximum after round 2
     - +46.2
     - 0
     - +10.0
     - -
     - 0
     - -
   * - 24
     - 58ab534 (development build, shared cores)
     - copp_slice
     - spares and the first minimum budgets: global route, detailed route (0 violations, 119 min), final database; ECO stopped unfinished
     - +74.4
     - 0
     - +1.5
     - 0
     - 0
     - 4,816.1
   * - 24
     - 58ab534 (development build, shared cores)
     - copp_agg
     - spares and the first minimum budgets: through sign-off (PASS, 28 checks, not recorded)
     - +36.0
     - 0
     - +3.7
     - 0
     - 0
     - 3,524.4
   * - 25
     - 3f48e95 (trial, four threads)
     - copp_slice
     - spare trial on run 26's routed slice: a metal-only change from the meter group; frozen (base_layers, pins, outline) PASS, routing PASS
     - +27.4
     - 0
     - -20.8 (the trial script's own session, not sign-off's)
     - -
     - 0
     - -
   * - 26
     - 53d0f5f (empty build folder)
     - copp_slice
     - spare cells: final database (detailed route 0 violations); the ECO was killed for memory
     - +27.5
     - 0
     - +5.7
     - -
     - 0
     - 4,805.5
   * - 26
     - 53d0f5f (empty build folder)
     - copp_agg
     - spare cells: global route
     - -14.8
     - -21.9
     - +10.0
     - -
     - -
     - 3,533.7
   * - 26
     - 53d0f5f (empty build folder)
     - copp_top
     - spare cells: global route on the partitions' views estimated at placement
     - +5.1
     - 0
     - -152.9
     - -
     - -
     - 1,173.2

   * - 28
     - 24fb8a3 (empty build folder)
     - copp_slice
     - RTL changes of fb3a725 with spares and minimum budgets: sign-off FAIL on slew at nine scan-enable pins at FF
     - +48.2
     - 0
     - +4.6
     - -
     - 0
     - 4,829.4
   * - 28
     - 24fb8a3 (empty build folder)
     - copp_agg
     - RTL changes of fb3a725 with spares and minimum budgets: SIGNOFF PASS
     - +7.2
     - 0
     - +2.6
     - -
     - 0
     - 3,510.8
   * - 29
     - 1d144c5 and b75eb2b (run 28's build folder)
     - copp_slice
     - slew split in the ECO (fd5eef2): SIGNOFF PASS, recorded, and under ``--release``
     - +48.2
     - 0
     - +4.7
     - -
     - 0
     - 4,829.7
   * - 29
     - 1d144c5 and b75eb2b (run 28's build folder)
     - copp_agg
     - ECO again, byte for byte run 28's: SIGNOFF PASS, recorded, and under ``--release``
     - +7.2
     - 0
     - +2.6
     - -
     - 0
     - 3,510.8
   * - 29
     - b75eb2b (run 28's build folder)
     - copp_top
     - routed ECO in two rounds: SIGNOFF PASS, recorded, and under ``--release``; ``make checks`` PASS
     - +46.3
     - 0
     - +9.4
     - -
     - 0
     - 1,195.5
   * - 30
     - d48f2bc and e726c6f (empty build folder)
     - copp_slice
     - from empty, netlists without fillers: SIGNOFF PASS, recorded, and under ``--release``; ECO as run 29's
     - +48.2
     - 0
     - +4.7
     - -
     - 0
     - 4,829.7
   * - 30
     - d48f2bc and e726c6f (empty build folder)
     - copp_agg
     - from empty, netlists without fillers: SIGNOFF PASS, recorded, and under ``--release``
     - +7.2
     - 0
     - +2.6
     - -
     - 0
     - 3,510.8
   * - 30
     - e726c6f (empty build folder)
     - copp_top
     - routed ECO in two rounds, taps matched at SS and FF (10.4 / 6.6 / 14.8 ps): SIGNOFF PASS, recorded; flat timing PASS
     - +42.4
     - 0
     - +9.1
     - -
     - 0
     - 1,190.9

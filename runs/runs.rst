Runs
====

One row per run of the flow that decided something. Slack is at the slow
corner with 5% derates and the locked uncertainty; hold at the fast corner.
The record of each run is the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis, first RTL
     - 8
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,343
     - ``2026-12-22-lane-count.rst``
   * - p1
     - 8
     - placement
     - +46
     - 0
     - n/a
     - n/a
     - n/a
     - 24,146
     - ``2026-12-22-first-placement.rst``
   * - p2
     - 6
     - global route
     - -22 (placed +71)
     - -22
     - -10
     - 11 tracks
     - n/a
     - 16,434 (placed)
     - ``2026-12-22-first-placement.rst``
   * - r1
     - 6
     - detailed route
     - +55 (final)
     - 0
     - -7.7
     - 0
     - 9,415
     - 18,402
     - ``2026-12-22-first-route.rst``
   * - r2
     - 6
     - detailed route
     - +46 (final)
     - 0
     - -0.1
     - 0
     - 9,419
     - 19,056
     - ``2026-12-22-first-route.rst``
   * - r3
     - 6
     - detailed route, GDS
     - +57 (final)
     - 0
     - -1.45
     - 0
     - 0
     - 19,723
     - ``2026-12-22-upright-macros.rst``
   * - r3e
     - 6
     - ECO on r3, GDS
     - +57 (flow), sign-off slack passes
     - 0
     - +7.9 (flow), sign-off slack passes
     - 0
     - 0 (sign-off routing check)
     - 19,370 (standard cells without taps or fill, counted from the database)
     - ``2026-12-22-first-signoff.rst``
   * - r4
     - 6
     - final (ECO stopped)
     - +55 (final)
     - 0
     - +0.7 (final)
     - 0
     - 0
     - n/a
     - ``2026-12-23-review-fixes.rst``
   * - r5
     - 6
     - ECO
     - not recorded
     - not recorded
     - -8.3 (ECO)
     - not recorded
     - not recorded
     - not recorded
     - ``2026-12-23-review-fixes.rst``
   * - r6
     - 6
     - ECO, GDS
     - +59 (flow)
     - 0
     - +8.0 (flow)
     - 0
     - 0
     - n/a
     - ``2026-12-23-review-fixes.rst``
   * - r7
     - 6
     - clock tree at least, last stage not recorded; delay cells in hold repair, not kept
     - +53.3 (stage not recorded)
     - not recorded
     - +6.0 (stage not recorded)
     - not recorded
     - not recorded
     - not recorded
     - ``2026-12-23-review-fixes.rst``
   * - r8
     - 6
     - global route at least, last stage not recorded; repair margin 4 ps, not kept
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``2026-12-23-review-fixes.rst``
   * - r9
     - 6
     - ECO, GDS
     - +71 (flow), sign-off slack passes
     - 0
     - +8.1 (flow), sign-off slack passes
     - 0
     - 0 (sign-off routing check)
     - 19,314 (sign-off figure)
     - ``2026-12-23-review-fixes.rst``
   * - r10
     - 6
     - ECO, GDS
     - +63 (flow)
     - 0
     - +7.8 (flow)
     - 5 tracks at global route, cleared by detailed route
     - 0
     - n/a
     - ``2026-12-23-review-fixes.rst``
   * - r11
     - 6
     - ECO, GDS
     - +66 (flow)
     - 0
     - +7.7 (flow)
     - 4 tracks at global route, cleared by detailed route
     - 0
     - n/a
     - ``2026-12-23-review-fixes.rst``
   * - r12
     - 6
     - detailed route; 2.0 um M8, not kept
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - router violations between the VDD and VSS straps, count not recorded
     - not recorded
     - ``2026-12-23-review-fixes.rst``
   * - r12b
     - 6
     - not recorded; sign-off's ir check only (VDD 1.40%, VSS 1.80%); wider M8 and M9, not kept
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``2026-12-23-review-fixes.rst``
   * - r13
     - 6
     - not recorded; sign-off's ir check only (VDD 1.74%, VSS 1.37%); denser M9 and four bump columns, not kept
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``2026-12-23-review-fixes.rst``
   * - r14
     - 6
     - ECO, GDS; whole sign-off s3 (FAIL: hold -4.8 ps, slew)
     - +66 (flow), sign-off +71.9
     - 0
     - +7.7 (flow), sign-off -4.8
     - 4 tracks at global route, cleared by detailed route
     - 0; sign-off drc passes
     - 19,253 (sign-off figure)
     - ``2026-12-23-review-fixes.rst``
   * - r15
     - 6
     - ECO with a 16 ps hold margin
     - not recorded
     - not recorded
     - +14.8 (flow)
     - not recorded
     - not recorded
     - not recorded (6,746 ECO cells)
     - ``2026-12-23-review-fixes.rst``
   * - r16
     - 6
     - ECO, GDS; whole sign-off s4, SIGNOFF PASS
     - +66 (flow), sign-off +72.0
     - 0
     - +14.9 (flow), sign-off +2.1
     - 4 tracks at global route, cleared by detailed route
     - 0; sign-off drc passes
     - 19,715 (sign-off figure)
     - ``2026-12-23-signoff-pass.rst``
   * - h1
     - 6
     - ECO, GDS
     - +25.3 (flow)
     - 0
     - +3.1 (flow, fast corner read alone)
     - not recorded
     - 0
     - 12,257 hold cells
     - ``2026-12-23-hold-repair.rst``
   * - h2
     - 6
     - ECO, GDS
     - +42.9 (flow)
     - 0
     - +2.9 (flow, fast corner read alone)
     - not recorded
     - 0
     - about 11,980 hold cells
     - ``2026-12-23-hold-repair.rst``
   * - h3a, h3b
     - 6
     - ECO, GDS
     - +39.7, +58.6 (flow)
     - 0
     - +3.1, +3.0 (flow, fast corner read alone)
     - not recorded
     - 0
     - 10,125 and 9,634 hold cells
     - ``2026-12-23-hold-repair.rst``
   * - h4
     - 6
     - ECO, GDS; skew 60.6 ps, over the limit
     - +26.6 (flow)
     - 0
     - +2.9 (flow, fast corner read alone)
     - not recorded
     - 0
     - 7,034 hold cells
     - ``2026-12-23-hold-repair.rst``
   * - h5a
     - 6
     - ECO, GDS
     - +45.1 (flow)
     - 0
     - -6.4 at the slow corner (flow, read alone)
     - not recorded
     - 0
     - 5,428 hold cells
     - ``2026-12-23-hold-repair.rst``
   * - h5b, h6
     - 6
     - ECO, GDS; sign-off timing groups
     - +43.0 (flow), sign-off +54.3
     - 0
     - +3.1 (flow, each corner read alone), sign-off -7.5 at 134 endpoints
     - not recorded
     - 0
     - 5,666 hold cells
     - ``2026-12-23-hold-repair.rst``
   * - r17
     - 6
     - ECO, GDS; sign-off timing groups
     - +42.7 (flow), sign-off +54.3
     - 0
     - +7.9 (flow, each corner read alone), sign-off +0.9
     - not recorded
     - 0
     - 6,614 hold cells; 40,867 with the macros
     - ``2026-12-23-hold-repair.rst``
   * - s5
     - 6
     - whole sign-off on r17 with ``--record``, SIGNOFF PASS
     - sign-off +54.3
     - 0
     - sign-off +0.9
     - n/a
     - 0; sign-off drc passes
     - 17,325 (sign-off figure)
     - ``2026-12-23-signoff-r17.rst``
   * - s6
     - 6
     - ``make signoff`` from a clean checkout of ``0d88b9e``, SIGNOFF PASS, own checks pass
     - sign-off +54.3
     - 0
     - sign-off +0.9
     - n/a
     - 0; sign-off drc passes
     - 17,325 (sign-off figure)
     - ``2026-12-23-signoff-r17.rst``
   * - r17 timed at 800 ps (reading, no change)
     - 6
     - ECO database of release 1.0
     - -66.3 in the flow, -54.7 in sign-off
     - -6,642 in the flow
     - sign-off +0.9
     - n/a
     - n/a
     - n/a
     - ``2026-12-23-grade-reading.rst``
   * - g1, flow at 800 ps with SLVT in setup repair
     - 6
     - ECO; sign-off timing
     - +6.8 in the flow, sign-off +13.5
     - 0
     - sign-off -3.6 (16 port endpoints)
     - 2 edges
     - 0
     - 40,932 (flow)
     - ``2026-12-23-grade-closure.rst``
   * - g1b, g1's ECO again with parasitics read ahead of the constraints
     - 6
     - ECO; sign-off timing and layout checks
     - sign-off +13.5
     - 0
     - sign-off +2.2
     - n/a
     - 0; sign-off drc passes
     - 40,953 (flow)
     - ``2026-12-23-grade-closure.rst``
   * - r18, g1b with M9 straps every 6 um per net
     - 6
     - ECO, final database of release 1.1
     - +6.8 in the flow
     - 0
     - +7.9 in the flow, each corner read alone
     - 2 edges
     - 0
     - 40,954 (flow)
     - ``2026-12-23-grade-closure.rst``
   * - s7, whole sign-off of the 1.1 GHz configuration on r18 with ``--record``
     - 6
     - SIGNOFF PASS, 28 checks
     - sign-off +122.5
     - 0
     - sign-off +1.9
     - n/a
     - 0; sign-off drc passes
     - 17,411 (sign-off figure)
     - ``2026-12-23-signoff-r18.rst``
   * - s8, whole sign-off of the 1.25 GHz grade on r18 with ``--record``
     - 6
     - SIGNOFF PASS, 28 checks
     - sign-off +13.5
     - 0
     - sign-off +1.9
     - n/a
     - 0; sign-off drc passes
     - 17,411 (sign-off figure)
     - ``2026-12-23-signoff-r18.rst``
   * - s9, ``make signoff`` from a clean clone, both grades
     - 6
     - SIGNOFF PASS for each grade (29 checks), own checks pass
     - sign-off +122.5 and +13.5
     - 0
     - sign-off +1.9
     - n/a
     - 0; sign-off drc passes
     - 17,411 (sign-off figure)
     - ``2026-12-23-signoff-r18.rst``
   * - r19, release 1.2: r18's flow with the spare stage
     - 6
     - ECO database (``eco.def`` ``b3414e0f8770f89d``)
     - flow +32.9 at 800 ps
     - 0
     - flow +7.1
     - 0
     - 0
     - 17,400 (sign-off figure)
     - ``2026-12-24-signoff-spares.rst``
   * - s10, ``make signoff RECORD=1`` from a clean clone of ``a3882b4``, both grades
     - 6
     - SIGNOFF PASS for each grade (28 checks), own checks pass
     - sign-off +147.5 and +38.5
     - 0
     - sign-off +0.3
     - n/a
     - 0; sign-off drc passes
     - 17,400 (sign-off figure)
     - ``2026-12-24-signoff-spares.rst``
   * - e1, ECO 1 on r19 (release 1.2.1)
     - 6
     - ECO 1 database (70 nets routed, 33 spare cells used)
     - flow: new logic at least +365 at 800 ps
     - 0
     - sign-off +21.7 through the new logic
     - 0
     - 0
     - 17,400 (no cell changed)
     - ``2026-12-24-eco1.rst``
   * - s11, ``make signoff RECORD=1`` from a clean clone of ``d3dc55c``, both grades' ECO configurations
     - 6
     - SIGNOFF PASS for each grade (29 checks, frozen judged), own checks pass
     - sign-off +147.5 and +38.5
     - 0
     - sign-off +0.3
     - n/a
     - 0; sign-off drc passes
     - 17,400 (sign-off figure)
     - ``2026-12-24-signoff-eco1.rst``
   * - s12, sign-off ``electrical`` alone on ``antshrike_bc_eco1`` (release 1.2.1)
     - 6
     - electrical passes (13 of 13 items); worst slew 0.285 ns at SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``2026-12-24-eco1-slew.rst``
   * - s13, sign-off ``ir`` alone on ``antshrike_bc_eco1``
     - 6
     - ir passes; VDD 1.37%, VSS 1.14%; current of each bump
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``2026-12-24-eco1-review.rst``
   * - s14, sign-off ``ir`` alone on ``antshrike_bc_g125_eco1``
     - 6
     - ir passes; VDD 1.55%, VSS 1.29%; current of each bump
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``2026-12-24-eco1-review.rst``
   * - v1, ``make check-views`` on release 1.2.1's views (``build/eco1/views``)
     - 6
     - read-back passes, both grades (nine sessions)
     - read-back, netlist and SPEF: +141.94 and +32.94
     - n/a
     - read-back, netlist and SPEF: +7.07
     - n/a
     - n/a
     - n/a
     - ``2026-12-24-eco1-review.rst``
   * - t3, tile ``bc_lane_pair``: the tile's full flow with its own ECO stage, and views
     - 2
     - ECO database and views; sign-off layout checks (s3) pass 8 of 8
     - sign-off +25.7 (flow +10.6)
     - 0
     - sign-off +5.9 (flow +7.8)
     - not recorded
     - 0
     - not recorded (fill 75.43% in s3)
     - ``2026-12-24-tile-trial.rst``
   * - t3, top ``antshrike_bc8`` over four tiles: full flow with a hold round, views, flat timing of both levels
     - 8
     - ECO database and views; ``make flat-timing`` passes both modes at both corners, clock 292.8 to 340.2 ps over 40,115 pins (skew 47.3)
     - flat timing +40.0
     - 0
     - flat timing +0.4
     - not recorded
     - 0
     - not recorded (die 86,904)
     - ``2026-12-24-bc8-top.rst``
   * - t4, top: a trunk repeater in each channel between tiles, clock trim on the extracted design
     - 8
     - ECO database and views; flat timing passes, clock 301.0 to 341.0 ps (skew 40.0); sign-off fails electrical (feedthrough slew 0.38 ns), equiv and crossings (configuration)
     - flat timing +65.8
     - 0
     - flat timing +8.0
     - 2 tracks at global route
     - 0
     - 1,886 (top cells)
     - ``2026-12-24-bc8-top.rst``
   * - t5, top: feedthrough repeaters in the channels, port buffers in the hold round
     - 8
     - ECO database and views; flat timing passes, clock 299.6 to 340.8 ps (skew 41.2); sign-off equiv, crossings, electrical, slack and clocks pass
     - flat timing +65.8, sign-off +78.9
     - 0
     - flat timing +4.5, sign-off +8.3
     - not recorded
     - 0
     - not recorded
     - ``2026-12-24-bc8-top.rst``
   * - t6, tile: supply lines on every other trunk tap pin's track in the M7 band
     - 2
     - ECO database and views; sign-off power and ir: drop 0.99% (3.11% on t5's tile)
     - flow +7.3
     - 0
     - flow +8.0
     - 1 track at global route
     - 0
     - 5,470 (sign-off)
     - ``2026-12-24-bc8-signoff.rst``
   * - t6, top: over t6's tile, early clock pins lifted in the hold round
     - 8
     - ECO database and views; flat timing passes, clock 302.9 to 353.9 ps (skew 50.9)
     - flat timing +18.7, sign-off +54.8
     - 0
     - flat timing +8.0, sign-off +8.8
     - not recorded
     - 0
     - 2,054 (sign-off, top cells)
     - ``2026-12-24-bc8-signoff.rst``
   * - s15, tile ``bc_lane_pair`` whole sign-off with ``--record`` on t6
     - 2
     - SIGNOFF PASS, 27 checks
     - sign-off +9.0
     - 0
     - sign-off +6.6
     - n/a
     - 0
     - 5,470
     - ``2026-12-24-bc8-signoff.rst``
   * - s16, release 2.0: ``make signoff-2.0 RECORD=1`` from a clean clone of ``cddc83e``
     - 8
     - tile SIGNOFF PASS (27 checks); top SIGNOFF OPEN, 28 passed, open on drc M4.W.3 at the tiles' SRAM pins (tool row); 6,404 s
     - tile +9.0, top +54.8, flat +18.7
     - 0
     - tile +6.6, top +8.8, flat +8.0
     - n/a
     - 6,466 markers, all on the tiles' SRAMs
     - tile 5,470, top 2,054
     - ``2026-12-24-bc8-signoff.rst``
   * - t7, both levels: the tile's supply vias on the SRAM pins with 72 nm M4 pads, the top's risers on twelve call chain pins
     - 8
     - ECO databases and views; the top's drc passes (``--only drc``); flat drop on s16's databases 1.52% / 1.61% with the new risers
     - tile flow +18.3, top flow +74.9
     - 0
     - tile flow +7.1, top flow +8.0
     - not recorded
     - 0
     - n/a
     - ``2026-12-24-bc8-release-2.0.1.rst``
   * - s17, release 2.0.1: ``make signoff-2.0 RECORD=1`` from a clean clone of ``e769a99``
     - 8
     - tile SIGNOFF PASS (27 checks), top SIGNOFF PASS (29 checks); flat drop 1.69% / 1.65%; 6,760 s
     - tile +29.7, top +69.5, flat +48.1
     - 0
     - tile +4.7, top +8.1, flat +7.8
     - n/a
     - 0
     - tile 5,458, top 1,998
     - ``2026-12-24-bc8-release-2.0.1.rst``
   * - t8, both levels: balanced tile spines and risers at the macros' edges; the top's 25 um bumps, channel rows, riser stacks at tile edges, north risers, spares
     - 8
     - ECO databases of each trial; top's router 0 to 538 violations by channel rows (record); final trial 24/15/34/14/40 rows with 0.234 um north risers: 0 violations, sign-off's electrical passes
     - tile flow +15.0, top flow +106.7 (the trial of the final rows and trim)
     - 0
     - tile flow +7.8, top flow +8.2
     - top 12 at global route (2.0.1's rows: 2)
     - 0
     - n/a
     - ``2026-12-25-bc8-release-2.1.rst``
   * - s18, tile ``bc_lane_pair``: ``--only ir`` on t8's tile
     - 8
     - drop 0.570% ``VDD`` and 0.517% ``VSS`` against 0.7%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``2026-12-25-bc8-release-2.1.rst``
   * - s19, top ``antshrike_bc8``: ``--only ir`` on a t8 candidate, the tiles drawing no current
     - 8
     - drop 1.43% ``VDD`` and 1.28% ``VSS`` at the north channel against 1.3%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``2026-12-25-bc8-release-2.1.rst``
   * - s20, release 2.1 first build, ``09b9719``
     - 8
     - tile SIGNOFF PASS (27 checks, drop 0.57% / 0.52%); top's electrical failed (scan_en slew 0.330 ns); stopped
     - n/a
     - 0
     - n/a
     - n/a
     - 0
     - n/a
     - ``2026-12-25-bc8-release-2.1.rst``
   * - s21, release 2.1 second build, ``033f330``
     - 8
     - own checks: flat timing hold -7.4 ps at FF on the trunk's port registers; stopped before sign-off
     - flat +71.7
     - 0
     - flat -7.4
     - n/a
     - 0
     - n/a
     - ``2026-12-25-bc8-release-2.1.rst``
   * - s22, release 2.1: ``make signoff-2.1 RECORD=1`` from a clean clone of ``3fc8eb0``
     - 8
     - tile SIGNOFF PASS (27 checks, drop 0.57% / 0.52%), top SIGNOFF PASS (29 checks, drop 1.19% / 1.28%); flat drop 1.25% / 1.51%; 6,388 s
     - tile +21.3, top +115.7, flat +71.7
     - 0
     - tile +6.0, top +7.3, flat +7.8
     - n/a
     - 0
     - tile 5,457, top 2,004
     - ``2026-12-25-bc8-release-2.1.rst``
   * - s23, ECO 2 of the tile on s22's tile database: whole run of ``bc_lane_pair_eco2``, without ``--record``
     - 8
     - 29 checks pass (``frozen``, ``goals``: 0 cells changed, 20 nets rerouted), ``record`` fails for want of a row; drop 0.57%; 4,549 s
     - +21.0
     - 0
     - +6.0
     - n/a
     - 0
     - 5,457
     - ``2026-12-25-bc8-release-2.1.rst``
   * - s24, ECO 2 of the top on s22's top database: ``antshrike_bc8_eco2`` lock, frozen, routing, timing, electrical
     - 8
     - all pass (0 cells changed, 96 nets rerouted); goals left without the bench
     - +114.7
     - 0
     - +7.3
     - n/a
     - 0
     - n/a
     - ``2026-12-25-bc8-release-2.1.rst``
   * - s25, release 2.1.1: ``make signoff-2.1.1 RECORD=1`` from a clean clone of ``cc91cf4``
     - 8
     - tile ECO SIGNOFF PASS (29 checks, drop 0.57% / 0.52%), top ECO SIGNOFF PASS (30 checks, drop 1.19% / 1.28%), 0 cells changed at either level; 9,233 s
     - tile +21.0, top +114.7, flat +71.7
     - 0
     - tile +6.0, top +7.3, flat +7.8
     - n/a
     - 0
     - tile 5,457, top 2,004
     - ``2026-12-25-bc8-release-2.1.1.rst``
   * - s26, release 1.3 first build: ``make signoff-1.3 RECORD=1`` from a clean clone of ``8165700``
     - 6
     - own checks pass; 1.1 GHz SIGNOFF FAIL on ``clocks`` alone (clock slew 72.85 ps at TT at 19 pins, limit 60); 1.25 GHz not ended when recorded
     - sign-off +127.1 (1.1 GHz); flow +20.4 (1.25 GHz)
     - 0
     - sign-off +0.4
     - n/a
     - 0; sign-off drc passes
     - 17,524 (sign-off figure)
     - ``2026-12-25-releases-1.3-2.2.rst``
   * - s27, release 2.2 first build: ``make signoff-2.2 RECORD=1`` from a clean clone of ``8165700``
     - 8
     - own checks pass; tile SIGNOFF PASS (27 checks, drop 0.57% / 0.52%); top SIGNOFF FAIL on ``electrical`` alone (scan_en slew 0.428 ns at SS; 28 checks pass, drop 1.19% / 1.28%); flat drop 1.44% / 1.52%; 17,011 s
     - tile +28.5, top +77.3, flat +36.9
     - 0
     - tile +6.4, top +10.7, flat +8.0
     - n/a
     - 0
     - tile 5,468
     - ``2026-12-25-releases-1.3-2.2.rst``
   * - t9, fixes on copies of s26's and s27's databases: clock delay buffers sized for their leaves (flat), scan_en repeaters (top)
     - 6 and 8
     - top: sign-off electrical, slack and clocks pass, flat timing and flow check pass; flat: flow check and clock check pass, sign-off slack (+18.5 / +0.5 ps at 1.25 GHz) and clocks (clock slew 49.9 ps) pass
     - top +77.3 (sign-off), flat block +22.0 (flow, 1.25 GHz)
     - 0
     - top +10.8 (sign-off), flat block +7.8 (flow)
     - n/a
     - 0
     - n/a
     - ``2026-12-25-releases-1.3-2.2.rst``
   * - release 2.2 build at ``908cc70``: ``make signoff-2.2 RECORD=1`` from a clean clone, stopped
     - 8
     - own checks pass; the tile's whole sign-off had no verdict after 78 min, its bench models compiling on one core
     - flat +36.9
     - 0
     - flat +8.0
     - n/a
     - 0
     - n/a
     - ``2026-12-25-releases-1.3-2.2-signoff.rst``
   * - s28, release 2.2: ``make signoff-2.2 RECORD=1`` from a clean clone of ``3b4f242``
     - 8
     - own checks pass; tile SIGNOFF PASS (27 checks, drop 0.57% / 0.52%); top SIGNOFF PASS (29 checks, drop 1.19% / 1.28%); flat drop 1.44% / 1.52%; 3,280 s
     - tile +28.5, top +77.3, flat +36.9
     - 0
     - tile +6.4, top +10.8, flat +8.0
     - n/a
     - 0
     - tile 5,468, top 2,005
     - ``2026-12-25-releases-1.3-2.2-signoff.rst``
   * - s29, release 1.3: ``make signoff-1.3 RECORD=1`` from a clean clone of ``3b4f242``
     - 6
     - own checks pass (``make`` of the release checks, 853 s); SIGNOFF PASS ``antshrike_bc`` (28 checks, drop 1.50% / 1.04%) and ``antshrike_bc_g125`` (28 checks, drop 1.69% / 1.18%); ``make signoff-1.3`` 4,943 s
     - 1.1 GHz +127.5, 1.25 GHz +18.5
     - 0
     - 1.1 GHz +0.5, 1.25 GHz +0.5
     - n/a
     - 0
     - 17,512
     - ``2026-12-25-releases-1.3-2.2-signoff.rst``
   * - t10, the flat ECO stage's skew goal at 44 ps on a copy of s29's final database; sign-off lock, parasitics, clocks, slack, electrical at both grades
     - 6
     - sign-off slack, electrical and parasitics pass at both grades; ``core_clk`` sinks 52.5 ps apart in sign-off's extraction (61.1 in s29); clocks pass, sign-off's ``clock_skew_ns`` 52.9 ps
     - 1.1 GHz +120.0, 1.25 GHz +11.0
     - 0
     - +0.4
     - n/a
     - n/a
     - n/a
     - ``2026-12-25-releases-1.3-2.2-signoff.rst``

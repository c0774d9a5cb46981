Runs
====

One row per run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV, 0.25 ns setup uncertainty, scan flops and
clock gates in, and placement parasitics with ideal clocks unless the
stage says otherwise: from the clock tree on the clock is propagated, at
the final stage the parasitics are OpenRCX's, and a sign-off row gives
sign-off's worst over its corners. Hold is at the fast corner. Overflow is
that of a trial global route of the placed database, or of the stage's
own global route from the first full pass on.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - `synthesis, LANES = 2 <synthesis_lanes.rst>`_
     - ``ddc_channel``
     - 78257de
     - synthesis
     -
     -
     -
     -
     -
     - 546,263 um2 cells, 285,338 um2 macros
   * - `synthesis, LANES = 4 <synthesis_lanes.rst>`_
     - ``ddc_channel``
     - 78257de, LANES = 4
     - synthesis
     -
     -
     -
     -
     -
     - 699,739 um2 cells, 285,338 um2 macros
   * - `first placement <channel_place.rst>`_
     - ``ddc_channel``
     - 78257de
     - detailed placement
     - -0.020
     - -0.054
     - +0.050
     - 9,316
     - not run
     - 944,662 um2, 55%
   * - `first placement <top_place.rst>`_
     - ``ddc_top``
     - 78257de
     - detailed placement
     - -0.018
     - -0.046
     - +0.050
     - 21,611
     - not run
     - 7,404,480 um2, 52%
   * - `placement at the landing <channel_place.rst>`_
     - ``ddc_channel``
     - d527a25
     - detailed placement
     - +0.144
     - 0.000
     - +0.050
     - 8,572
     - not run
     - 945,809 um2, 55%
   * - `placement at the landing <top_place.rst>`_
     - ``ddc_top``
     - cd0d035
     - detailed placement
     - -0.183
     - -0.359
     - +0.050
     - 20,791
     - not run
     - 7,405,823 um2, 52%
   * - `first full pass <channel_route.rst>`_
     - ``ddc_channel``
     - b7f93dd (to detailed route), ff409f5
     - final, GDS, routed abstract
     - -0.196
     - -0.293
     - -0.138
     - 0
     - 0 router violations
     - 1,022,190 um2, 59%
   * - `sign-off of the first full pass <signoff.rst>`_
     - ``ddc_channel``
     - ff409f5
     - complete ``signoff run``: FAIL
     - -0.607
     - -1.907
     - -0.064
     -
     - 56,960 markers (M1.b, M1.e), lvs shorts at the SRAMs
     - 736,851 um2 cells, 59.3%
   * - `first pass <top_route.rst>`_
     - ``ddc_top``
     - ff409f5
     - clock tree; global route stopped
     - -0.177
     - -0.791
     - +0.051
     - 29
     - not run
     - 7,429,278 um2, 53%
   * - `second pass, rows cut <channel_route.rst>`_
     - ``ddc_channel``
     - ecdf2f3
     - final, GDS, routed abstract
     - -1.065
     - -1.240
     - -0.154
     - 0
     - 0 router violations
     - 1,021,446 um2, 59%
   * - `sign-off of the second pass <signoff.rst>`_
     - ``ddc_channel``
     - ecdf2f3
     - complete ``signoff run``: FAIL (slack, clocks, electrical)
     - -1.654
     - -3.976
     - -0.092
     -
     - 0 markers, lvs passes
     - 736,108 um2 cells, 59.3%
   * - `ECO on the second pass <channel_eco.rst>`_
     - ``ddc_channel``
     - 50ee8b9
     - ECO, final, GDS, routed abstract
     - -0.244
     - -0.279
     - +0.031
     - 0
     - 0 router violations
     -
   * - `sign-off after the ECO <signoff.rst>`_
     - ``ddc_channel``
     - 50ee8b9
     - complete ``signoff run``: OPEN (slack, clocks, electrical)
     - -0.468
     - -1.237
     - +0.066
     -
     - 0 markers, lvs passes
     - 739,187 um2 cells
   * - `top to GDS <top_route.rst>`_
     - ``ddc_top``
     - 6320a3b
     - ECO, final, GDS
     - -2.009
     - -48.678
     - -0.161
     - 4 (let through)
     - 0 router violations
     - 7,449,581 um2, 53%
   * - `sign-off of the top <signoff.rst>`_
     - ``ddc_top``
     - 6320a3b
     - complete ``signoff run``: OPEN (gatesim, ir, slack, clocks, electrical, levels)
     - -2.677
     - -94.53
     - -3.452
     -
     - 0 markers, lvs passes
     - 314,190 um2 cells
   * - `channel ECO, corner-scaled (trial) <trials_eco_clock.rst>`_
     - ``ddc_channel``
     - a0238c1, on the detailed route of ecdf2f3
     - ECO, final; sign-off timing groups only
     - -0.159
     -
     - +0.065
     -
     -
     -
   * - `top clock balance (trial) <trials_eco_clock.rst>`_
     - ``ddc_top``
     - 4d9e9b6, on the placement of 6320a3b
     - clock tree to final; sign-off timing groups only
     - -1.882
     -
     - -0.083
     - 4 (let through)
     -
     -
   * - `first full pass, clean checkout <signoff.rst>`_
     - ``ddc_channel``
     - d72c338 (stages), 00c1033 (configuration)
     - complete ``signoff run``: FAIL (record); open slack, clocks, electrical
     - -1.220
     - -3.54
     - +0.071
     - 0
     - 0 markers, lvs passes
     - 734,721 um2 cells, 59.2%
   * - `first full pass, clean checkout <signoff.rst>`_
     - ``ddc_top``
     - 00c1033 (stages from the clock tree, configuration)
     - complete ``signoff run``: FAIL (gatesim and ir on stale rows, levels, record); open slack, clocks, electrical
     - -0.721 (func), -2.537 (shift recovery)
     - -5.28
     - -2.963
     - 0
     - 0 markers, lvs passes
     - 315,339 um2 cells, 52.8%
   * - `CIC regions and ECO estimate (trial) <trials_placement_eco.rst>`_
     - ``ddc_channel``
     - 7319f61
     - floorplan to GDS; sign-off slack, clocks, electrical only
     - +0.235
     - 0
     - +0.051
     - 0
     - 0 router violations
     -
   * - `second full pass, clean checkout <signoff.rst>`_
     - ``ddc_channel``
     - 8b6ac36
     - ``make signoff`` in one go; complete ``signoff run``: OPEN (slack, clocks, electrical)
     - -1.084
     - -2.895
     - +0.071
     - 0
     - 0 markers, lvs passes
     - 734,625 um2 cells, 59.2%
   * - `second full pass, clean checkout <signoff.rst>`_
     - ``ddc_top``
     - 8b6ac36
     - ``make signoff`` in one go; complete ``signoff run``: FAIL (ir, record); open slack, clocks, electrical, levels
     - -0.482
     - -1.657
     - +0.013
     - 0
     - 0 markers, lvs passes
     - 318,449 um2 cells, 52.8%
   * - `closure trial A <trials_closure.rst>`_
     - ``ddc_channel``
     - working tree on 86eddba (the kit's cell views, outline sized again)
     - global route
     - +0.030
     - 0
     - -0.008
     - 0
     - not run
     - 59% after global route
   * - `closure trial B <trials_closure.rst>`_
     - ``ddc_channel``
     - working tree on 86eddba, as 24b36f8 but for the placement wire fit
     - global route
     - +0.037
     - 0
     - +0.046
     - 0
     - not run
     -
   * - `closure trial T <trials_closure.rst>`_
     - ``ddc_top``
     - working tree on 86eddba, placed abstract of a channel like A
     - global route, no repair there
     - -0.869
     - -5.123
     - -0.505
     - 0
     - not run
     - 53% after global route
   * - `closure trial C <trials_closure.rst>`_
     - ``ddc_channel``
     - 3da1be6, clean clone
     - detailed route and its antenna rounds (stopped before the database was written)
     - +0.311
     - 0
     - +0.021
     - 0
     - 0 router violations at iteration 6
     - 2,249,594 um of wire
   * - `closure trial T3 <trials_closure.rst>`_
     - ``ddc_top``
     - 597071f, placed abstract of C
     - global route with its repair round
     - +0.263
     - 0
     - -0.262
     - 0
     - not run
     -
   * - `channel of the third pass <signoff.rst>`_
     - ``ddc_channel``
     - 35f82fe, clean clone
     - ``make signoff`` stopped in the top's detailed route; complete ``signoff run`` of the channel beside it: FAIL (structure, equiv, rtl, antenna, record; slack and clocks on stale rows); open electrical
     - +0.358
     - 0
     - +0.041
     - 0
     - 0 markers, lvs passes
     - 737,795 um2 cells, 59.4%
   * - `third full pass, clean checkout <signoff.rst>`_
     - ``ddc_channel``
     - c400494
     - ``make signoff`` (the top unfinished); complete ``signoff run`` of the channel beside it: PASS
     - +0.358
     - 0
     - +0.046
     - 0
     - 0 markers, lvs passes
     - 737,525 um2 cells, 59.3%
   * - `third full pass, clean checkout <signoff.rst>`_
     - ``ddc_top``
     - c400494
     - detailed route; the first antenna round's reroute did not converge (685 violations at its seventeenth iteration, 2,133 at its eighteenth); stopped
     - +0.481 (global route)
     - 0
     - -0.096 (global route)
     - 0
     - not run
     -
   * - `closure trial F <trials_closure.rst>`_
     - ``ddc_top``
     - a4031f9's flow, the third pass's channel
     - final database; complete ``signoff run``: FAIL (slack open on one shift hold path, -0.031 ns; drc, lvs and levels for want of the channel's own run in the trial's folder; electrical and clocks on stale rows; record)
     - +0.145 (final)
     - 0
     - +0.044 (final)
     - 0
     - 0 router violations, 0 antenna nets after the ECO
     - 3,950,071 um of wire
   * - `closure trial F with the scan delay cells <signoff.rst>`_
     - ``ddc_top``
     - 7299a30's flow, the third pass's channel
     - final database; complete ``signoff run`` with the channel's run beside it: PASS, 29 passed
     - +0.198
     - 0
     - +0.046
     - 0
     - 0 markers, lvs passes
     - 380,111 um2 cells, 53.3%; 3,947,572 um of wire
   * - `scan_out bound at placement <trials_closure.rst>`_
     - ``ddc_top``
     - e1245a8's placement on trial F's global placement, 4 threads
     - placement
     - +0.037
     - 0
     - +0.054
     -
     -
     - path delay group +0.628 (was +3.099)
   * - `fourth full pass, clean checkout (signing run) <signoff.rst>`_
     - ``ddc_channel``
     - e1245a8
     - ``make signoff``: SIGNOFF PASS, 29 passed; ``--release``: PASS, 30 passed
     - +0.358
     - 0
     - +0.046
     - 0
     - 0 markers, lvs passes
     - 737,525 um2 cells, 59.3%; 2,286,378 um of wire
   * - `fourth full pass, clean checkout (signing run) <signoff.rst>`_
     - ``ddc_top``
     - e1245a8
     - ``make signoff``: SIGNOFF PASS, 30 passed; ``--release``: PASS, 31 passed; own checks 8 of 9 (RC correlation fails)
     - +0.198
     - 0
     - +0.046
     - 0
     - 0 markers, lvs passes
     - 380,111 um2 cells, 53.3%; 3,947,572 um of wire
   * - `T1, designed reset tree <rc_causes.rst>`_
     - ``ddc_channel``
     - f450b70 with the reset tree, 4 threads
     - detailed route
     - +0.160 (global route)
     - 0
     - +0.053 (global route)
     - 0
     - 0 violations
     - RC check 61 of 500 outside 5% with its own table (reset paths 0 of 263)
   * - `T3, no kept repairs in global placement <rc_causes.rst>`_
     - ``ddc_channel``
     - 13789b2's flow, 4 threads
     - detailed route
     - +0.283 (global route)
     - 0
     - +0.051 (global route)
     - 0
     - 0 violations
     - RC check 43 of 500 outside 5% with its own table (lanes 9, from 34)
   * - `T2, east port region <rc_causes.rst>`_
     - ``ddc_top``
     - 57f7334's flow on the signing channel, 4 threads
     - detailed route
     - -0.189 (global route)
     - -0.189
     - +0.017 (global route)
     - 0
     - 0 violations
     - RC check 132 of 500 outside 5% (acq_ready 0, from 78); placement +0.135
   * - `clock-path transition limit <clock_transition.rst>`_
     - both
     - f450b70 with the limit, 4 threads
     - channel final, top global route
     - channel +0.368 (sign-off), top -0.296 (global route)
     - 
     - channel +0.053, top -0.001
     - 0
     - 
     - worst tree pin at slow 0.1355 ns (channel), 0.139 ns (top)
   * - `density fill <density_fill.rst>`_
     - both
     - f450b70 with fill, on the signing layouts
     - GDS
     - 
     - 
     - 
     - 
     - 0 markers with density at both levels, lvs 11 of 11
     - densities 28.32% to 48.09%
   * - `antenna figures, top without pin diodes <antenna_abstract.rst>`_
     - ``ddc_top``
     - f450b70 with antenna figures, 4 threads
     - final
     - +0.165 (sign-off)
     - 0
     - +0.046
     - 0
     - antenna passes; kit's stricter deck 8 gates over 220
     - 494 diodes (1,923 in the release)
   * - `T4, sg13g2_buf_1 for hold repair alone <rc_causes.rst>`_
     - ``ddc_channel``
     - 46880ac with the rule, 4 threads
     - detailed route
     - +0.393 (global route)
     - 0
     - +0.051 (global route)
     - 0
     - 0 violations
     - RC check 35 of 500 outside 5% with its own table (mixers 0, from 24)
   * - `rehearsal pass <signoff.rst>`_
     - ``ddc_channel``
     - 12ffeb8, clean clone, 8 threads
     - sign-off: FAIL on the record alone (power 56.52 mW against 61.91)
     - +0.426
     - 0
     - +0.049
     - 0
     - 0 markers with density, lvs passes
     - 727,839 um2 cells, 58.78%; 2,314,729 um of wire
   * - `rehearsal pass <signoff.rst>`_
     - ``ddc_top``
     - 46880ac, channel held, 8 threads
     - sign-off: FAIL (antenna 1 net, slack, levels, record); own checks 6 of 9
     - -0.127
     - -0.127
     - -0.113 (shift)
     - 0
     - 0 markers with density, lvs passes
     - 382,203 um2 cells, 53.28%; 4,104,488 um of wire
   * - `antenna figures, outputs without diffusion, no pin diodes <antenna_abstract.rst>`_
     - ``ddc_top``
     - f450b70 with antenna figures, 4 threads
     - final
     - +0.168 (final stage)
     - 0
     - +0.043 (final stage)
     - 0
     - router's check 0 nets; kit's stricter deck about 7 gates over 220 (worst 261.6)
     - 691 diodes
   * - `ECO of df284d3 on the rehearsal's detailed route <rehearsal_fixes.rst>`_
     - ``ddc_top``
     - df284d3, ECO and final stages, 6 threads
     - sign-off slack and antenna only: FAIL (slack)
     - -0.017
     - -0.017
     - +0.027 (every mode)
     - 0
     - antenna 0 nets; clock pins 0.1385 ns worst at slow
     - 874 cells new or resized in the ECO
   * - `top of 1e1fa30 on the rehearsal's channel <rehearsal_fixes.rst>`_
     - ``ddc_top``
     - 1e1fa30, channel held, 6 threads
     - final; sign-off of 11 checks: all pass (partial run)
     - +0.410
     - 0
     - +0.009 (every mode)
     - 0
     - antenna 0 nets; clock pins 0.1336 ns worst; RC 112 of 500
     - 439,620 um2 cells, 54%
   * - `second rehearsal, clean pass <signoff.rst>`_
     - ``ddc_channel``
     - 1e1fa30, 8 threads
     - sign-off: FAIL (clocks: port skew 0.599 ns; record); own checks 6 of 9
     - +0.434
     - 0
     - +0.045
     - 0
     - 0 markers with density, lvs passes
     - 736,064 um2 cells; 2,354,150 um of wire
   * - `second rehearsal, clean pass <signoff.rst>`_
     - ``ddc_top``
     - 1e1fa30, 8 threads
     - sign-off: FAIL (levels, record only)
     - +0.118
     - 0
     - +0.014 (every mode)
     - 0
     - 0 markers with density, lvs passes
     - 442,520 um2 cells; 4,029,200 um of wire
   * - `channel, ECO grows clock drivers only <rehearsal_fixes.rst>`_
     - ``ddc_channel``
     - 77fd501, from the second rehearsal's detailed route, 6 threads
     - sign-off clocks, slack, electrical: FAIL (port skew 0.513 ns)
     - +0.439
     - 0
     - +0.050
     - 0
     -
     - 25 cells new or resized in the ECO
   * - `channel, no clock loads sized down <rehearsal_fixes.rst>`_
     - ``ddc_channel``
     - 6b4054d's sizing, from the second rehearsal's placement, 6 threads
     - sign-off clocks and slack pass (port skew 0.455 ns); own clock slew 12 pins over at slow
     - +0.404
     - 0
     - +0.011
     - 0
     -
     -
   * - `clean pass of 095202c <rehearsal_fixes.rst>`_
     - both
     - 095202c, 8 threads
     - the top's tree stage: stopped (``resize_clock_cell`` deleted)
     -
     -
     -
     -
     -
     -
   * - `channel, clock repeaters <rehearsal_fixes.rst>`_
     - ``ddc_channel``
     - 45880d5, from the second rehearsal's placement, 6 threads
     - sign-off clocks and slack pass (port skew 0.482 ns); own clock slew passes (0.139 ns)
     - +0.410
     - 0
     - +0.012
     - 0
     -
     - 10 clock repeaters
   * - `top on 095202c's channel <rehearsal_fixes.rst>`_
     - ``ddc_top``
     - 45880d5, from 095202c's placement, 4 threads
     - sign-off slack: FAIL (hold -0.031 ns at fast, ``seq_event[33]``); clocks pass
     - +0.518
     - 0
     - -0.031
     - 0
     -
     -
   * - `third rehearsal, clean pass <signoff.rst>`_
     - ``ddc_channel``
     - 95ea678, 8 threads
     - sign-off: FAIL (record only); own checks 7 of 9
     - +0.410
     - 0
     - +0.012
     - 0
     - 0 markers with density, lvs passes
     - 736,532 um2 cells; 2,354,920 um of wire
   * - `third rehearsal, clean pass <signoff.rst>`_
     - ``ddc_top``
     - 95ea678, 8 threads
     - sign-off: FAIL (levels, record only); own clock slew fails on one pin
     - +0.614
     - 0
     - +0.033 (every mode)
     - 0
     - 0 markers with density, lvs passes
     - 440,749 um2 cells; 4,021,989 um of wire
   * - `top, constraints read after the extraction <rehearsal_fixes.rst>`_
     - ``ddc_top``
     - 43e9bac, ECO and final from the third rehearsal's detailed route, 6 threads
     - final stage: hold +0.031 ns (-0.001 without)
     - +0.614
     - 0
     - +0.031
     - 0
     -
     -
   * - `fourth rehearsal, clean pass <signoff.rst>`_
     - ``ddc_channel``
     - d1f0fd6, 8 threads
     - sign-off: PASS (29 passed); own checks 7 of 9 with the earlier margin table
     - +0.411
     - 0
     - +0.015
     - 0
     - 0 markers with density, lvs passes
     - 736,626 um2 cells; 2,355,087 um of wire
   * - `fourth rehearsal, clean pass <signoff.rst>`_
     - ``ddc_top``
     - d1f0fd6, 8 threads
     - sign-off: FAIL (record only: setup 0.257 against 0.614 recorded)
     - +0.257
     - 0
     - +0.037 (every mode)
     - 0
     - 0 markers with density, lvs passes
     - 440,244 um2 cells; 4,014,712 um of wire
   * - `fifth rehearsal, clean pass <signoff.rst>`_
     - ``ddc_channel``
     - cb058a1, 8 threads
     - sign-off: PASS (29 passed); own checks 8 of 9; layout equal to the fourth rehearsal's
     - +0.411
     - 0
     - +0.015
     - 0
     - 0 markers with density, lvs passes
     - 736,626 um2 cells; 2,355,087 um of wire
   * - `fifth rehearsal, clean pass <signoff.rst>`_
     - ``ddc_top``
     - cb058a1, 8 threads
     - sign-off: PASS (30 passed); layout equal to the fourth rehearsal's
     - +0.257
     - 0
     - +0.037 (every mode)
     - 0
     - 0 markers with density, lvs passes
     - 440,244 um2 cells; 4,014,712 um of wire
   * - `ECO trial without taps <eco_overrange.rst>`_
     - ``ddc_top_eco``
     - the script before its taps (not committed), 4 threads, on the fifth rehearsal's top
     - ECO sizing: stopped (ODB-0372, repair on a held net)
     - -0.332 (placement estimate)
     -
     -
     -
     -
     - clear gate's wire on ``access_wdata[0]`` slowed the clock-gate enable path
   * - `ECO trial <eco_overrange.rst>`_
     - ``ddc_top_eco``
     - d56c0fb, 4 threads, on the fifth rehearsal's top
     - sign-off: FAIL on frozen (an unmatched exception) and record only (30 passed)
     - +0.189
     - 0
     - +0.048 (every mode)
     - 0
     - 0 markers with density, lvs passes
     - 442,445 um2 cells; 109 cells added, 243 nets rerouted
   * - `first ECO's signing run <eco_overrange.rst>`_
     - ``ddc_channel``, ``ddc_top``
     - d433aac then ad1aa83, 8 threads
     - sign-off: PASS (29 and 30 passed); layout equal to the fifth rehearsal's
     - +0.411, +0.257
     - 0
     - +0.015, +0.037
     - 0
     - 0 markers with density, lvs passes
     - 736,626 and 440,244 um2 cells
   * - `first ECO's signing run <eco_overrange.rst>`_
     - ``ddc_top_eco``
     - ad1aa83, 8 threads
     - sign-off: FAIL on record only (30 passed); layout equal to the 4-thread trial's
     - +0.189
     - 0
     - +0.048 (every mode)
     - 0
     - 0 markers with density, lvs passes
     - 442,445 um2 cells; 109 cells added, 243 nets rerouted
   * - `ECO with the register port's record, first run <eco_reg_port.rst>`_
     - ``ddc_top_eco``
     - 9c62db5, 8 threads
     - ECO stage: failed its log check (removed nets in the read-back SPEF)
     -
     -
     -
     -
     -
     -
   * - `ECO, second run <eco_reg_port.rst>`_
     - ``ddc_top_eco``
     - 56ff69c, 8 threads
     - sign-off stopped after slack: shift hold -0.145 ns from ``reg_req``
     -
     -
     - -0.145 (shift)
     - 0
     -
     -
   * - `release 1.2 first signing run <signoff.rst>`_
     - ``ddc_channel``, ``ddc_top``
     - 7bbd2ce, 8 threads
     - sign-off: PASS (30 and 31 passed)
     - +0.411, +0.257
     - 0
     - +0.015, +0.037
     - 0
     - 0 markers with density, lvs passes
     - 736,626 and 440,244 um2 cells
   * - `release 1.2 first signing run <signoff.rst>`_
     - ``ddc_top_eco``
     - 12be051 (ECO), 645dc33 (release run), 8 threads
     - sign-off --release: PASS (32 passed)
     - +0.175
     - 0
     - +0.014 (shift), +0.050 (func)
     - 0
     - 0 markers with density, lvs passes
     - 442,743 um2 cells; 125 cells added, 8 removed, 278 nets rerouted
   * - `release 1.2 signing run, record <signoff.rst>`_
     - ``ddc_top_eco``
     - 0ee6c96 (ECO and tests), 8 threads, on the first signing run's levels
     - sign-off --record: PASS (31 passed)
     - +0.187
     - 0
     - +0.013 (shift), +0.050 (func)
     - 0
     - 0 markers with density, lvs passes
     - 442,792 um2 cells; 126 cells added, 8 removed, 282 nets rerouted
   * - `release 1.2 signing run <signoff.rst>`_
     - ``ddc_top_eco``
     - ab1e8e8 (release run), the same ECO database
     - sign-off --release: PASS (32 passed)
     - +0.187
     - 0
     - +0.013 (shift), +0.050 (func)
     - 0
     - 0 markers with density, lvs passes
     - 442,792 um2 cells

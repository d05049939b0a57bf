Layout runs
===========

One row for each run that decided something. Setup is at SS and hold at FF,
both in functional mode, from the run's last stage (placement estimates up
to run 01, extracted wires from run 04 on). Overflow counts gcell edges over
their real capacity after global routing. Utilization counts cells, taps
and macros over the core, with the lanes counted as macros at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router violations
     - Utilization
   * - 01
     - lane
     - 05:26
     - detailed placement
     - -35.4 / -1,485
     - -11.2
     - not routed
     - not routed
     - 52.8%
   * - 01
     - top
     - 05:26
     - detailed placement
     - -140.4 / -140
     - +1.8
     - not routed
     - not routed
     - 79.4%
   * - 02
     - lane
     - 05:44
     - clock tree (four trials)
     - +1.4 / 0
     - +6.0
     - not routed
     - not routed
     - 53.8%
   * - 03
     - lane
     - 05:44
     - detailed route (banks abutted)
     - 0.0 / 0
     - +7.9
     - 0
     - 6
     - 54.1%
   * - 04
     - lane
     - 05:44
     - GDS
     - +5.3 / 0
     - +6.7
     - 0
     - 0
     - 54.2%
   * - 04
     - top
     - 05:44
     - GDS
     - -336.3 / -217,081
     - -8.1
     - 0
     - 0
     - 79.8%
   * - 05
     - lane
     - 06:08
     - GDS and views
     - +5.3 / 0
     - +6.5
     - 0
     - 0
     - 53.9%
   * - 05
     - top
     - 06:08
     - GDS and views
     - -258.7 / -101,761
     - +11.2
     - 0
     - 0
     - 79.7%
   * - 06
     - lane
     - 06:37
     - GDS and views
     - +1.6 / 0
     - +3.1
     - 0
     - 0
     - 54.1%
   * - 06
     - top
     - 06:37
     - GDS and views
     - -104.9 / -105
     - +1.8
     - 0
     - 0
     - 79.7%
   * - 07
     - lane
     - 7a220d5
     - GDS and views
     - +13.1 / 0
     - +0.7
     - 1 (adjusted)
     - 0
     - 54.1%
   * - 07
     - top
     - 7a220d5
     - GDS
     - +17.2 / 0
     - +4.7
     - not kept
     - 0
     - 79.8%
   * - 08
     - lane
     - 57c1317
     - GDS and views
     - +23.5 / 0
     - +6.4
     - 1 (adjusted)
     - 0
     - 54.2%
   * - 08
     - top
     - 57c1317
     - GDS
     - -10.1 / -10
     - +1.7
     - 17 (adjusted)
     - 0
     - 79.9%
   * - 09
     - top
     - f45946e
     - GDS
     - +15.3 / 0
     - +0.1
     - not kept
     - 0
     - 79.9%
   * - 09b
     - top
     - 98a19f1
     - GDS
     - +20.3 / 0
     - +3.6
     - not kept
     - 0
     - 79.9%
   * - 10
     - top
     - 112da8b
     - GDS
     - +23.6 / 0
     - +7.9
     - not kept
     - 0
     - 79.9%
   * - 10c
     - top
     - 112da8b with M7 0.16 um wires
     - detailed route (not kept)
     - -48.3 / -127
     - +4.9
     - not kept
     - 0
     - 79.9%
   * - 11
     - top
     - fd15254
     - GDS and views
     - +12.2 / 0
     - +13.4
     - not kept
     - 0
     - 79.9%
   * - 12
     - top
     - 877cd35
     - GDS and views
     - +12.5 / 0
     - +13.5
     - not kept
     - 0
     - 79.9%
   * - 13A
     - top
     - working copy after 6c87944 (M8 pairs across the lanes' pin middles, 0.16 um M7 wires)
     - GDS (not kept)
     - +21.0 / 0
     - +13.5
     - not kept
     - 0
     - 79.9%
   * - 13
     - top
     - working copy after 6c87944 (as 13A, spaced least-width M7 wires)
     - GDS (not kept)
     - +11.2 / 0
     - +13.5
     - not kept
     - 0
     - 79.9%
   * - 14
     - top
     - 681fb87
     - GDS and views
     - +12.8 / 0
     - +5.4
     - not kept
     - 0
     - 79.9%
   * - 15
     - top
     - 7acecd8
     - GDS and views
     - +34.8 / 0
     - +13.5
     - 75
     - 0
     - 80.0%
   * - 16
     - top
     - working copy after 7acecd8 (grid fill removed, 40 nm M6 gaps)
     - GDS (not kept)
     - +23.0 / 0
     - +5.2
     - 101
     - 44,748 (M6 spacing)
     - 79.9%
   * - 17
     - top
     - 563b4b2
     - GDS and views
     - +32.7 / 0
     - +5.7
     - 83
     - 0
     - 79.9%
   * - 18
     - lane
     - add1073
     - GDS and views
     - +33.0 / 0
     - +6.3
     - 0 (17 over the adjusted capacity)
     - 0
     - 54.1%
   * - 18a
     - top
     - add1073
     - GDS and views
     - -8.6 / -11.8
     - +13.2
     - not kept
     - 0
     - 79.9%
   * - 18
     - top
     - 4caf952
     - GDS and views
     - +10.4 / 0
     - +14.1
     - 0 (178 over the adjusted capacity)
     - 0
     - 79.8%
   * - 19
     - top
     - f893b0b
     - GDS and views
     - +26.0 / 0
     - +13.3
     - 0 (131 over the adjusted capacity)
     - 0
     - 79.8%
   * - 20
     - lane
     - dea6b16
     - GDS and views
     - +12.5 / 0
     - +4.7
     - 0 (41 over the adjusted capacity)
     - 0
     - 53.9%
   * - 21
     - top
     - 6ec2586
     - GDS and views
     - +21.2 / 0
     - +13.0
     - 0 (189 over the adjusted capacity)
     - 0
     - 79.9%
   * - 22
     - lane
     - df8a2ec
     - GDS and views
     - +27.7 / 0
     - +5.6
     - 0 (50 over the adjusted capacity)
     - 0
     - 54.1%
   * - 23
     - top
     - 33dd414
     - GDS and views
     - +18.7 / 0
     - +5.4
     - 0 (141 over the adjusted capacity)
     - 0
     - 79.8%
   * - 24
     - top
     - b9cbe1f
     - GDS and views
     - +18.4 / 0
     - +20.4
     - 0 (141 over the adjusted capacity)
     - 0
     - 79.9%
   * - 25
     - lane
     - a4ca280
     - GDS and views
     - +8.2 / 0
     - +5.0
     - 0 (72 over the adjusted capacity)
     - 0
     - 54.0%
   * - 26
     - top
     - a4ca280
     - GDS and views
     - +30.9 / 0
     - +20.7
     - 0 (137 over the adjusted capacity)
     - 0
     - 79.9%
   * - 27
     - lane
     - de49f79
     - GDS and views (its sign-off missed hold at FF by 3.7 ps on inputs)
     - +2.6 / 0
     - +5.4
     - 0 (42 over the adjusted capacity)
     - 0
     - 54.3%
   * - 28
     - top
     - de49f79
     - GDS
     - +24.8 / 0
     - +22.3
     - 0 (165 over the adjusted capacity)
     - 0
     - 79.8%
   * - 29
     - lane
     - 7d76d1b
     - GDS and views
     - +8.9 / 0
     - +5.1
     - 0 (18 over the adjusted capacity)
     - 0
     - 54.3%
   * - 30
     - top
     - 7d76d1b
     - GDS and views
     - +45.1 / 0
     - +22.2
     - 0 (91 over the adjusted capacity)
     - 0
     - 79.9%
   * - 31
     - lane
     - bc367bd (ECO stage of 0b95e32 added)
     - GDS and views
     - +20.6 / 0
     - +5.6
     - 0 (10 over the adjusted capacity)
     - 0
     - 54.0%
   * - 32
     - top
     - bc367bd
     - GDS and views
     - +70.1 / 0
     - +21.6
     - 0 (166 over the adjusted capacity)
     - 0
     - 79.9%

Sign-off runs
-------------

Runs of the sign-off command whose figures the documents quote. ``--only``
runs of the top count each lane at lane_full3's 58.13 mW through a copy of
the configuration; the whole runs take the lane's own run instead. DRC
counts judged markers in the windows drawn.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and layout
     - Commit
     - Checks
     - Result
     - Excerpt
   * - lane_full3
     - lane, run 08
     - 572f99f
     - whole
     - SIGNOFF PASS, 28 passed
     - ``signoff/lane_full3.txt``
   * - top_full3
     - top, run 11
     - fd15254
     - whole, stopped before drc, goals, levels ended
     - electrical and ir failed
     - ``signoff/top_full3_partial.txt``
   * - top_full4
     - top, run 14
     - 5c0d625
     - whole, stopped in drc
     - 24 checks passed
     - ``signoff/top_full4_partial.txt``
   * - top_drc
     - top, run 14
     - 681fb87
     - drc
     - M6.W.2 4,906, V7.M7.EN.1 766
     - ``signoff/top_run14_drc.txt``
   * - s15, s15drc
     - top, run 15
     - 7acecd8
     - slack, electrical, power, ir; drc
     - passed; M6.W.2 4,990
     - ``signoff/top_run15_timing_ir.txt``, ``signoff/top_run15_drc.txt``
   * - mut16
     - top, RTL and bench
     - b81f533
     - mutants
     - 26 of 30, control 18 of 20 (failed on the stale pending row)
     - ``signoff/top_mutants_b81f533.txt``
   * - clean f83693d, lane
     - lane, run 08
     - f83693d (clean clone, ``make signoff``)
     - whole
     - SIGNOFF PASS, 28 passed
     - ``signoff/lane_clean_f83693d.txt``
   * - clean f83693d, top
     - top, run 17
     - f83693d (clean clone, ``make signoff``)
     - whole
     - 27 passed, goals open, drc 0 judged markers but failed on the stale
       pending row
     - ``signoff/top_clean_f83693d.txt``
   * - 81a3c35
     - top, run 17
     - 81a3c35 (build of the clean clone, pending row zdec:drc removed)
     - whole
     - SIGNOFF OPEN, 28 passed, goals open
     - ``signoff/top_81a3c35.txt``
   * - clean 47520f7, lane
     - lane, run 18
     - 47520f7 (clean clone, ``make signoff``)
     - whole
     - SIGNOFF PASS, 28 passed
     - ``signoff/lane_clean_47520f7.txt``
   * - top3
     - top, run 18
     - 9daa5b0 (clean clone)
     - whole
     - 27 passed, mutants failed (25 of 30), goals open
     - figures in ``13_record_queue.rst``
   * - clean 47520f7, top
     - top, run 18
     - 47520f7 (clean clone, ``make signoff``)
     - whole
     - SIGNOFF OPEN, 28 passed, goals open
     - ``signoff/top_clean_47520f7.txt``
   * - s19t
     - top, run 19
     - f893b0b
     - slack, electrical
     - both pass, setup +45.6 ps, hold +12.7 ps
     - ``signoff/top_run19_slack.txt``
   * - clean f893b0b, lane
     - lane, run 18
     - f893b0b (clean clone, ``make signoff``)
     - whole
     - SIGNOFF PASS, 28 passed
     - ``signoff/lane_clean_f893b0b.txt``
   * - clean f893b0b, top
     - top, run 19
     - f893b0b (clean clone, ``make signoff``)
     - whole
     - SIGNOFF OPEN, 28 passed, goals open
     - ``signoff/top_clean_f893b0b.txt``
   * - release 1.0, lane
     - lane, run 18
     - 488e189 (clean clone, ``make release``)
     - whole
     - SIGNOFF PASS, 28 passed
     - ``signoff/release_1_0.txt``
   * - release 1.0, top
     - top, run 19
     - 488e189 (clean clone, ``make release``)
     - whole
     - SIGNOFF OPEN, 28 passed, goals open
     - ``signoff/release_1_0.txt``
   * - steps P3, lane
     - lane, run 20
     - 7eac2f6 (clone, ``make signoff``)
     - whole
     - 26 passed, mutants and die area goal open, record failed (rates moved, not recorded)
     - ``18_rate_steps.rst``
   * - steps P3, top
     - top, run 21
     - 7eac2f6 (clone, ``make signoff``)
     - whole, stopped in drc
     - the 25 checks that ended passed
     - ``18_rate_steps.rst``
   * - steps P3h, lane (first)
     - lane, run 22
     - b8769aa (clone, ``make signoff RECORD=1``)
     - whole
     - 27 passed, mutants failed on a pending row with nothing left to hold
     - ``18_rate_steps.rst``
   * - steps P3h, top (first)
     - top, run 23
     - b8769aa (clone, ``make signoff RECORD=1``)
     - whole, stopped after slack
     - hold missed by 5.7 ps at FF on the input bus
     - ``18_rate_steps.rst``
   * - steps P3h, lane
     - lane, run 22
     - b9cbe1f (clone, ``--record``)
     - whole
     - SIGNOFF PASS, 28 passed
     - ``signoff/steps_p3h.txt``
   * - steps P3h, top
     - top, run 24
     - b9cbe1f (clone, ``--record``)
     - whole
     - SIGNOFF OPEN, 28 passed, goals open
     - ``signoff/steps_p3h.txt``
   * - step C4, lane
     - lane, run 25
     - a4ca280 (clone, ``make signoff RECORD=1``)
     - whole
     - SIGNOFF PASS, 28 passed
     - ``signoff/step_c4.txt``
   * - step C4, top
     - top, run 26
     - 2839407 (same clone, bump points regenerated)
     - whole
     - SIGNOFF OPEN, 28 passed, goals open
     - ``signoff/step_c4.txt``
   * - repairs, lane (first)
     - lane, run 27
     - de49f79 (clone, ``make signoff RECORD=1``)
     - whole, stopped after slack
     - hold missed by 3.7 ps at FF on 34 inputs
     - ``20_repairs.rst``
   * - repairs, lane
     - lane, run 29
     - 7d76d1b (clone, ``make signoff RECORD=1``)
     - whole
     - SIGNOFF PASS, 27 passed (lock not applicable in the clone)
     - ``signoff/repairs_7d76d1b.txt``
   * - repairs, top (first)
     - top, run 30
     - 7d76d1b (same clone)
     - whole, stopped after crossings
     - crossings failed on the clears of the synchronizers
     - ``20_repairs.rst``
   * - repairs, top
     - top, run 30
     - bcd34ac (same clone, layout unchanged)
     - whole
     - SIGNOFF OPEN, 27 passed, goals open
     - ``signoff/repairs_7d76d1b.txt``
   * - offsets, lane (before the ECO)
     - lane, run 31
     - 350846b (clone, ``make signoff RECORD=1``)
     - whole
     - SIGNOFF PASS, 28 passed
     - ``signoff/offset_0b95e32.txt``
   * - offsets, top
     - top, run 32
     - 350846b with the bump points of da8bfee (same clone)
     - whole
     - drc failed (M4.S.2 inside four lanes), goals open, 27 passed
     - ``signoff/offset_0b95e32.txt``
   * - offsets, lane
     - lane, run 31 with its ECO stage
     - 0b95e32 (clone, ``signoff run --record``)
     - whole
     - SIGNOFF PASS, 28 passed
     - ``signoff/offset_0b95e32.txt``
   * - offsets, top with the ECO lane
     - top, run 32
     - 0b95e32 (same clone)
     - drc, lvs, levels
     - drc (670 windows) and lvs passed, levels passed
     - ``signoff/offset_0b95e32.txt``

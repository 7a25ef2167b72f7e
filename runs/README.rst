Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV unless stated; WNS and TNS are for core_clk in ns. The record
named in the first column gives the cause, the fix and the figures.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells / std-cell area (um2)
   * - r01_window_slots
     - 30a6eff
     - synthesis
     -
     -
     -
     -
     -
     - 33,588 / 4,900
   * - r02_first_placement
     - 56a5ee8
     - trial clock tree
     - +0.013
     - 0
     - -0.075 (FF, not repaired)
     - 1.03 estimate at placement
     -
     - 37,541 / 6,526
   * - r03_clock_tree
     - 86d96b1
     - clock tree with hold repair
     - +0.105
     - 0
     - +0.014 (FF)
     -
     -
     - 45,689 / 7,343 (hold cells 837 um2, 11.4%)
   * - r04_first_route
     - c6bfb1d
     - detailed route, stopped in pass 1
     - 0 (tree stage)
     - 0
     - -0.083 (not repaired)
     - 0
     - 11,653 in pass 1 (stopped)
     - 37,706 / -
   * - r05_first_signoff
     - 1fa5095
     - routed, GDS, whole sign-off run
     - +0.062
     - 0
     - -0.020 (shift, SS)
     - 0
     - 0 (router); M6.W.3 and M7.W.3 in the deck
     - 45,689 / 7,351
   * - r06_hold_cells (r06, r07)
     - 8df7ef2, a862612
     - clock tree with hold repair
     - no violation
     - 0
     - repaired at the tree
     -
     -
     - hold cells 10.02% (r06), 4.37% (r07)
   * - r08_tree_grid_eco
     - f101267, e04e76a
     - routed, ECO, routed again, GDS, whole sign-off run
     - +0.070
     - 0
     - +0.004 (FF)
     - 0
     - 0 (router); deck passes
     - 40,688 / 6,815
   * - r09_tree_trials
     - cddddd3
     - trial clock trees from r08's placement
     -
     -
     -
     -
     -
     - core_clk 310.9-363.1 ps at SS in the best trial
   * - r09_clean_signoff
     - ab5d91c
     - clean ``make signoff``; ECO stopped on its electrical check; sign-off and own checks by hand
     - +0.099
     - 0
     - +0.005 (FF)
     - 0
     - 0 (router); deck passes
     - 42,386 / 7,053
   * - r10_clock_trim
     - e873bf7
     - ECO rounds on r09's routed database, stopped in global route
     -
     -
     -
     -
     -
     -
   * - r11_incremental_eco
     - d546ea4, 30acf5a, 418887c
     - ECO trials on r09's databases: route of the changed nets only; 7 slew pins at SS after one round (57 in r09)
     -
     -
     -
     -
     - 19 router shorts left at new cells
     -
   * - r13_clean_signoff
     - 30acf5a (flow), cfb7f75 (ECO), 03e37e5 (sign-off)
     - clean ``make signoff``, restarted at the ECO stage twice; ECO stopped by hand in its third round; sign-off and own checks by hand
     - +0.104
     - 0
     - +0.010 (FF)
     - 0
     - 0 (deck); 1 router marker left
     - 42,176 / 7,044
   * - r14_clean_signoff
     - fac221f
     - one uninterrupted clean ``make signoff``: flow, ECO in three rounds, SIGNOFF PASS, every own check passing
     - +0.104
     - 0
     - +0.010 (FF)
     - 0
     - 0 (deck); 2 router markers left, LVS passes
     - 42,375 / 7,056
   * - r15_release
     - 4f94f90
     - release 1.1: one uninterrupted clean ``make signoff``, ECO route passes in their own sessions, ECO in three rounds, SIGNOFF PASS, every own check passing
     - +0.086
     - 0
     - +0.010 (FF)
     - 0
     - 0 (deck); 0 router violations left
     - 42,710 / 7,091
   * - r16_router_markers
     - 2759c8c
     - router checker on release 1.1's final database: 194 markers, all on the checker's tile margins, none a layout fault
     -
     -
     -
     -
     - 194 checker markers, 0 faults
     - 42,710 / 7,091
   * - r16t_eco1_trial
     - 6cfd5dc
     - release 1.2 ECO on release 1.1's database (trial): one route pass, no repair needed, SIGNOFF FAIL on equiv alone (33 CRC registers undecided, a tool row), every own check passing
     - +0.060
     - 0
     - +0.010 (FF)
     - 0
     - 0 (deck); 0 router violations left
     - 42,734 / 7,093
   * - r16_release12
     - 7fb4f66, then ab2ad03
     - release 1.2: release 1.1 rebuilt byte for byte from an empty folder, then the ECO (one route pass, nothing to repair), SIGNOFF OPEN with equiv's tool row alone, every own check passing
     - +0.060
     - 0
     - +0.010 (FF)
     - 0
     - 0 (deck); 0 router violations left
     - 42,734 / 7,093
   * - r17_eco_touched_nets
     - 5876f73 (routed), then the pin-access clause
     - release 1.1's ECO on r16's database, kept nets reopened only where they touch a changed cell: 12 + 0 instead of 2,598 + 924, round 0 in three route passes, stopped at the start of fix round 1 (5 slew pins at SS)
     - +0.104 (round 0)
     - 0
     - +0.0065 (FF, round 0)
     -
     - 0 router violations after pass 3 (20, then 3)
     - 3,419 hold cells (r16: 3,729)
   * - r18_eco_route_special
     - 330180c with trial scripts, not committed
     - the ECO's route with kept nets held as special wires, on r16's ECO inputs: kept wires bit-identical, 85 nets in 11.6 instead of 26.8 minutes, 6,075 nets no faster; corner spacing against held wires unchecked by the router, so left out
     -
     -
     -
     -
     - 24 and 801 corner spacing markers in drt::check_drc
     -
   * - r19t_release13_trial
     - 242d249
     - release 1.3's sources with the spares, in a fresh clone: placed, routed with 0 violations, stopped in the ECO's first route pass on DRT-1231; that pass again with the pin's nets reopened (commit 5b273f0) routed clean
     - +0.014 (routed base, before the ECO)
     - 0
     - -0.032 (base, shift FF)
     - 0
     - pass on the routed base (126 of 630 windows); LVS pass
     - 35,076 after synthesis; 680 spare cells
   * - r20_eco_pin_access
     - 330180c with eco.tcl of 36c24b5
     - release 1.1's ECO on r16's database with the pin-access clause: 1,329 + 353 kept nets reopened, first pass stopped on DRT-1231; run again with the pin's nets reopened (5b273f0), 7 violations left, 0 after a second pass
     -
     -
     -
     -
     - 0 router violations after pass 2 (7 after pass 1)
     -
   * - r21_release13
     - d76073b
     - release 1.3: one clean make signoff from a fresh clone, SIGNOFF PASS; ECO round 0 with 1,611 kept nets reopened, first route pass run again after DRT-1231, one fix round; core clock insertion 351.0 ps at SS (over 350)
     - +0.147
     - 0
     - +0.010 (FF)
     - 0
     - pass (126 of 630 windows); LVS pass; 0 router violations
     - 43,756 with 680 spares / 7,214
   * - r22t_clock_trials
     - 8897e2e (reverted), then 87f78b1 and 1f87a91
     - trials on copies of r21's folder: sizing with derates changed nothing (the flow constraints have them); one clock fix round on r21's final database took core_clk at SS from 351.0 to 333.5 ps
     - +0.138 (own OpenSTA session)
     - 0
     - +0.010 (FF)
     -
     - 0 router violations (one pass, 956 nets)
     - hold cells 5.97%
   * - r23_release13
     - 72e1db2
     - release 1.3: one clean make signoff from a fresh clone, SIGNOFF PASS and every own check passing; ECO round 0 as r21's (1,611 kept nets, DRT-1231 retry), clock fix round sized 10 clock buffers (core_clk at SS 351.0 to 333.8 ps) and added 275 hold buffers; release run SIGNOFF PASS at 9eecf3f; hand-off read back
     - +0.129
     - 0
     - +0.0098 (FF)
     - 0
     - pass (126 of 630 windows); LVS pass; 0 router violations
     - 44,014 with 680 spares / 7,241
   * - r24t_eco2_trial
     - eae0edc, 2e3e1aa
     - release 1.4's metal-only change on r23's final database, steps by hand: 11 spares, 30 nets routed on M2 to M5 and one stub cut, 0 router violations; sign-off 29 checks pass, frozen and goals among them (0 cells changed, 31 nets), only the record failing
     - +0.129
     - 0
     - +0.0098 (FF)
     - 0
     - pass (126 of 630 windows); LVS pass; 0 router violations
     - 44,014 with 680 spares, 11 in use / 7,241
   * - r24_rebuild_eco2
     - bd3a215 (base and timing ECO), then ebf9ad5 (make signoff)
     - base and timing ECO rebuilt in a fresh clone from release 1.3's sources in build/base, final DEF identical to r23's; then make signoff ran make eco2 (DEF identical to r24t's), SIGNOFF PASS brg_eco2 (28 passed) and every own check passing; make eco2-synth by hand in between
     - +0.129
     - 0
     - +0.0098 (FF)
     - 0
     - pass (126 of 630 windows); LVS pass; 0 router violations
     - 44,014 with 680 spares, 11 in use / 7,241
   * - r25_release14
     - e822814
     - release 1.4: one clean make signoff from an empty folder (5 h 25 min), base and timing ECO byte for byte r23's, make eco2 on 11 spares with 30 nets routed on M2 to M5 and 0 router violations; SIGNOFF PASS brg_eco2 (28 passed, frozen and goals among them: 0 cells changed, 31 nets) and every own check passing; release run SIGNOFF PASS (30 passed); hand-off read back
     - +0.129
     - 0
     - +0.0098 (FF)
     - 0
     - pass (126 of 630 windows); LVS pass; 0 router violations
     - 44,014 with 680 spares, 11 in use / 7,241
   * - r28_release15 (with trials r26t and r27)
     - dea5ddf (make signoff); release run at 9796c16
     - release 1.5: one clean make signoff from an empty folder (3 h 11 min at 12 threads), a new layout at the release 1.1 outline; ECO round 0 left core_clk at 348.4 ps and two slew pins, the fix round sized ten clock buffers (333.1 ps); own sign-off failed crossings (chain 7's flop name) and make reset-x failed to build, both mended in 9796c16 (same synthesis netlist); release run SIGNOFF PASS (29 passed) and every own check passing there
     - +0.004
     - 0
     - +0.0089 (FF, shift)
     - 0
     - pass (126 of 630 windows); LVS pass; 0 router violations
     - 45,888 with 680 spares, none in use / 7,417
   * - r29_rebuild
     - e17fa86 (make signoff); release run at 8ededbe
     - release 1.5 rebuilt after the mends of 9796c16: one clean make signoff from an empty folder (3 h 32 min at 12 threads), SIGNOFF PASS (27 passed) and every own check passing; every recorded figure equals r28's; release run SIGNOFF PASS (29 passed) with the irq run's overflow steps passing on RTL and both netlists
     - +0.004
     - 0
     - +0.0089 (FF, shift)
     - 0
     - pass (126 of 630 windows); LVS pass; 0 router violations
     - 45,888 with 680 spares, none in use / 7,417

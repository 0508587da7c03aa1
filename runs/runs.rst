=====================
Judith-BSF flow runs
=====================

Every run that decided something has a record beside this table. Slack is at
the slow corner with ideal clocks until the clock tree exists, and hold at the
fast corner. Area is standard-cell area without the eight SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01 first synthesis
     - before d9c977b
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 664,000
     - r01 first synthesis
   * - r02 first placement
     - before d9c977b
     - detailed placement
     - -0.31 (clk_h)
     - not recorded
     - +0.02
     - 0 at global route
     - not routed
     - 679,226
     - r02 first placement
   * - r03 clock tree trial
     - before d9c977b
     - clock tree
     - -0.80 (clk_f)
     - not recorded
     - -2.45
     - not routed
     - not routed
     - not recorded
     - r03 clock tree trial
   * - r04 CI flow with scan
     - 67568f6
     - detailed placement
     - -0.905 (clk_h)
     - not recorded
     - +0.110
     - not routed
     - not routed
     - 721,184
     - r04 CI flow with scan
   * - r05 CI flow, setup repair at floorplan
     - 510d940
     - detailed placement
     - +0.217 (clk_f)
     - 0
     - +0.099
     - not routed
     - not routed
     - 722,224
     - r05 setup repair at the floorplan
   * - r06 routed trial
     - r02 era, no scan
     - routed, sign-off
     - -0.662 (clk_h)
     - -1.76
     - -1.322 (shift)
     - 0
     - 0
     - 747,450
     - r06 clock trees, routing and a first sign-off
   * - r06 ECO round 1
     - r02 era, no scan
     - ECO, sign-off of timing and routing
     - -0.668 (clk_h)
     - -1.80
     - +0.003
     - 0
     - 0
     - 766,330
     - r06 clock trees, routing and a first sign-off
   * - r07 frozen RTL, routed
     - 926675a
     - routed, sign-off timing
     - -0.971 (clk_h)
     - -9.21
     - -0.359 (shift)
     - 0
     - 0
     - 790,852
     - r07 frozen RTL through routing, ECO and full sign-off
   * - r07 ECO, functional round
     - 926675a
     - ECO, full sign-off
     - -0.309 (clk_h)
     - -0.58
     - -0.345 (shift)
     - 0
     - 0
     - 792,610
     - r07 frozen RTL through routing, ECO and full sign-off
   * - r08 read enables, routed
     - a4d8ab5
     - routed, sign-off timing
     - -0.940 (clk_h)
     - -9.91
     - -0.714 (shift)
     - 0
     - 0
     - 778,820
     - r08 registered read enables, clean rebuild, ECO and sign-off
   * - r08 ECO, functional and shift rounds
     - a4d8ab5
     - ECO, sign-off without DRC
     - -0.084 (clk_h)
     - -0.08
     - met
     - 0
     - 0
     - 781,968
     - r08 registered read enables, clean rebuild, ECO and sign-off
   * - r08 ECO, setup round
     - a4d8ab5
     - ECO, full sign-off
     - +0.214 (all)
     - 0
     - +0.042
     - 0
     - 0
     - 782,017
     - r08 registered read enables, clean rebuild, ECO and sign-off
   * - r10 trial 2, routed
     - r09 changes in progress
     - routed, sign-off timing
     - -2.057 (clk_h)
     - -13.78
     - -0.370 (shift)
     - 0
     - not recorded
     - not recorded
     - r10 flow trials: ties, hold and slews
   * - r10 trial 2, ECO
     - r09 changes in progress
     - ECO, sign-off timing and electrical
     - +0.111
     - 0
     - -0.002 (shift)
     - 0
     - not recorded
     - not recorded
     - r10 flow trials: ties, hold and slews
   * - r11 release run, routed
     - 342b0a0
     - routed, sign-off timing
     - +0.084
     - 0
     - +0.0001
     - 0
     - 0
     - 811,287
     - r11 release run
   * - r11 release run, ECO
     - 342b0a0
     - ECO, full sign-off
     - +0.160 (all)
     - 0
     - +0.055
     - 0
     - 0
     - 823,360
     - r11 release run
   * - r12 record run, routed
     - d72e266
     - routed, sign-off timing
     - -0.033
     - -0.033
     - -0.119 (shift)
     - 0
     - 0
     - 816,781
     - r12 record run
   * - r12 record run, ECO
     - d72e266
     - ECO, full sign-off
     - +0.054 (all)
     - 0
     - +0.063
     - 0
     - 0
     - 825,456
     - r12 record run
   * - r13 record run, ECO
     - d72e266 (flow 15ce892)
     - ECO, full sign-off
     - +0.171 (all)
     - 0
     - +0.079
     - 0
     - 0
     - 818,906
     - r13 ECO hold one corner a session
   * - r14 clock trunk trial A, routed
     - d72e266 (flow after 30a019b)
     - routed, crossing report (no ECO)
     - not timed by sign-off
     - not timed by sign-off
     - not timed by sign-off
     - 0
     - not checked (one antenna violation)
     - not recorded
     - r14 clock trunk trial
   * - r15 record run, ECO
     - d72e266 (flow d6ef371)
     - ECO, full sign-off
     - +0.229 (all)
     - 0
     - +0.090
     - 0
     - 0
     - 811,173
     - r15 record run
   * - r16 record run, ECO
     - d72e266 (flow d6ef371, record 5f5c85d)
     - ECO, full sign-off, SIGNOFF PASS
     - +0.229 (all)
     - 0
     - +0.090
     - 0
     - 0
     - 811,173
     - r16 record run
   * - r17 record run, ECO
     - d72e266 (flow 23c9ce8)
     - ECO, full sign-off, SIGNOFF PASS
     - +0.227 (all)
     - 0
     - +0.090
     - 0
     - 0
     - 811,157
     - r17 record run
   * - r18 synthesis diagnosis, variants A to E3
     - d72e266 (flow 42fb75d)
     - synthesis only, seven variants
     - no failing endpoint at synthesis (ideal clocks, no wires)
     - 0
     - not run
     - not run
     - not run
     - 670,406 (A) to 572,782 (E2)
     - r18 synthesis diagnosis
   * - r19 release 2.0 development run
     - e95af6d (flow 87c917a, record eaf1c7c)
     - ECO, full sign-off, SIGNOFF PASS
     - +0.144 (all)
     - 0
     - +0.060
     - 0
     - 0
     - 743,866
     - r19 release 2.0 development run
   * - r20 release run, release 2.0
     - e95af6d (commit eaf1c7c)
     - full ``make signoff`` from an empty build folder, SIGNOFF PASS
     - +0.144 (all)
     - 0
     - +0.060
     - 0
     - 0
     - 743,866
     - r20 release run
   * - r21 power baseline of release 2.0
     - e95af6d (commit eaf1c7c)
     - measurement on r19's final database and sign-off run
     - +0.144 (all)
     - 0
     - +0.060
     - 0
     - 0
     - 743,866
     - r21 power baseline
   * - r22 release 3.0 development run
     - 4cf5744 (flow cecd2e4)
     - ECO, full sign-off, SIGNOFF FAIL (electrical, constrained, record)
     - +0.342 (all)
     - 0
     - +0.050
     - 0
     - 0
     - 704,368
     - r22 release 3.0 development run
   * - r23 release run, release 3.0 candidate
     - 4cf5744 (commit 1918f74)
     - full ``make signoff`` from an empty build folder, SIGNOFF FAIL (electrical)
     - +0.342 (all)
     - 0
     - +0.050
     - 0
     - 0
     - 704,383
     - r23 release run
   * - r24 release run, release 3.0
     - 4cf5744 (commit d75052e)
     - full ``make signoff`` from an empty build folder, SIGNOFF PASS
     - +0.338 (all)
     - 0
     - +0.050
     - 0
     - 0
     - 704,708
     - r24 release run
   * - r25 release run, release 3.1
     - 64c7147 (commit e7d34fb)
     - release 3.0 rebuilt, functional ECO 1, full ``make signoff`` of the patched database, SIGNOFF PASS
     - +0.338 (all)
     - 0
     - +0.050
     - 0
     - 0
     - 704,717
     - r25 release 3.1
   * - r26 where the time goes
     - 64c7147 (release 3.1), constraints of 1e37faa
     - release 3.1's final database timed at 200 MHz with sign-off's extraction
     - -1.480 (clk_q)
     - -59.97
     - +0.050
     - 0
     - 0
     - 704,717
     - r26 where the time goes
   * - r27 t1, previous RTL at 200 MHz
     - 64c7147 (commit 1e37faa)
     - routed, before the ECO (ECO stopped unfinished)
     - +0.108 (all)
     - 0
     - +0.004
     - 0
     - not run
     - not recorded
     - r27 grade trials
   * - r27 t2, current RTL and spares
     - 871a8c4 (commit 2227ce4)
     - clock tree and its hold sessions
     - -0.241 (clk_f, estimated)
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - r27 grade trials
   * - r27 t3, release flow
     - 871a8c4 (commit 9f2de8b)
     - routed, before the ECO; the ECO stopped twice (RSZ-0074, an antenna left)
     - -0.121 (clk_h)
     - -0.122
     - -0.019 (shift)
     - 0
     - not run
     - not recorded
     - r27 grade trials
   * - r28 release run of release 4.0, stopped
     - 871a8c4 (commit 8a2e79d)
     - make start passed; implementation repeated t3; stopped in the ECO (one antenna pin left)
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not recorded
     - r28 release attempt
   * - r27 t4, release flow with t3's faults mended
     - 871a8c4 (commit dcbf492)
     - final, signed off but for clocks (a divider first on a scan chain) and record
     - +0.009
     - 0
     - +0.049
     - 0
     - clean
     - 710,240
     - r27 grade trials
   * - r27 t5, the stitch mended
     - 871a8c4 (commit 6b97c9e)
     - final, signed off but for clocks (one register clock pin at 181 ps); the record of release 4.0
     - +0.042
     - 0
     - +0.033
     - 0
     - clean
     - 710,784
     - r27 grade trials
   * - r29 release run of release 4.0
     - 871a8c4 (commit 71c93b5)
     - SIGNOFF PASS judith_bsf, 31 passed; own check presetn-window failed against release 3.1's figures
     - +0.078
     - 0
     - +0.048
     - 0
     - clean
     - 710,882
     - r29 release 4.0
   * - r30 release run of release 4.0, with the interface's window
     - 871a8c4 (commit 4150c0d)
     - SIGNOFF PASS judith_bsf, 31 passed; every own check passed; final database equal to r29's
     - +0.078
     - 0
     - +0.048
     - 0
     - clean
     - 710,882
     - r29 release 4.0
   * - r31 release 4.0 rebuilt on the new build machine
     - 871a8c4 (commit 7ce14a2)
     - final database byte-identical to r29's; stopped in its sign-off
     - +0.078
     - 0
     - +0.048
     - 0
     - clean
     - 710,882
     - r31 hold cells
   * - r31 t6, clock trims to the window
     - 871a8c4 (r31's routed database)
     - stopped in the ECO's functional round
     - not timed
     - not timed
     - not timed
     - r31's routing
     - not checked
     - not recorded
     - r31 hold cells
   * - r31 t7, ECO hold margin 0.02 ns
     - 871a8c4 (r31's routed database)
     - final, SIGNOFF PASS judith_bsf (31 passed), every own check passed; 394 hold cells
     - +0.119
     - 0
     - +0.008
     - 0
     - clean
     - 702,824
     - r31 hold cells
   * - r31 t8, t7 without the last shift session
     - 871a8c4 (r31's routed database)
     - final, 392 hold cells; not signed off
     - +0.119
     - 0
     - +0.008
     - r31's routing
     - not checked
     - not recorded
     - r31 hold cells
   * - r32 release run of release 4.1
     - 871a8c4 (commit da4e519)
     - SIGNOFF PASS judith_bsf, 31 passed; every own check passed; final database equal to t7's; 394 hold cells
     - +0.119
     - 0
     - +0.008
     - 0
     - clean
     - 702,824
     - r32 release 4.1
   * - r33 release run of the functional repairs
     - bc75dab
     - stopped in the tree stage: post_cts named a removed net (mended in 51ec794)
     - not reached
     - not reached
     - not reached
     - not reached
     - not checked
     - not recorded
     - r34 release 4.2
   * - r34 release run of release 4.2
     - 51ec794, ECO's last stage of 04bb301, sign-off of d9b7cde
     - make signoff of 51ec794: every check but clocks (a spare flop's clock pin at 156.79 ps); after make eco-edges and the renewed record, the release step of d9b7cde: SIGNOFF PASS judith_bsf, 31 passed; every own check but crossing-report (clk_f insertion 2.835 ns on its window's edge); 370 hold cells
     - +0.163
     - 0
     - +0.007
     - 0
     - clean
     - 709,770
     - r34 release 4.2
   * - r35 release run of release 4.2, clk_f trimmed on both branches
     - b0e7dec; the ECO's last round from 85e9b4c and 7b237ff, by hand
     - make signoff of b0e7dec stopped in the ECO's last round (a net left without a wire); the rest by hand on its build: SIGNOFF PASS judith_bsf, 31 passed; clk_f 2.796 ns inside its window, crossing-report passed; 324 hold cells and one delay cell
     - +0.159
     - 0
     - +0.020
     - 0
     - clean
     - 709,020
     - r35 release 4.2 again
   * - r36 release run of release 4.2 from a clean checkout
     - ef8ab9c
     - make signoff of ef8ab9c to its end: start PASS, SIGNOFF PASS judith_bsf, 31 passed, every own check passed; clk_f 2.796 ns inside its window; 318 hold cells and seven delay cells
     - +0.159
     - 0
     - +0.021
     - 0
     - clean
     - 709,008
     - r36 release 4.2 from a clean checkout
   * - r37 release run of the antenna diodes, 25 um
     - 40d8cce
     - stopped in synthesis: trial t9 showed its tree stage would stop (five SRAM pins without a diode within 25 um)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
     - r39 release 4.3, antenna diodes at the SRAMs
   * - t9 diode stage, routing and final GDS before the ECO (4 threads)
     - ba126ad
     - flow's own final GDS: antenna-strict no marker (737 s); with its 2,827 diodes taken out, 222 markers on 56 gates
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
     - r39 release 4.3, antenna diodes at the SRAMs
   * - r38 release run of the antenna diodes, 40 um
     - ba126ad
     - stopped in the ECO's functional round (two SRAM pins without a diode of their own); its ECO run again with b7e9083's scripts at 4 threads ended, and antenna-strict passed on its GDS
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
     - r39 release 4.3, antenna diodes at the SRAMs
   * - r39 release run of release 4.3 from a clean checkout
     - b7e9083
     - make signoff of b7e9083 to its end: start PASS, SIGNOFF FAIL on record alone (cell area +2.1%, six fewer excepted endpoints), every own check passed with antenna-strict; record renewed (167e404) and the release step SIGNOFF PASS, 31 passed
     - +0.186
     - 0
     - +0.020
     - 0
     - clean
     - 725,842
     - r39 release 4.3, antenna diodes at the SRAMs

Plaster-ACL runs
================

Every flow run of the three levels so far is listed below, one row per run.
Timing is at the slow corner, with ideal clocks up to placement and
propagated clocks after the clock tree. Worst hold covers both corners.
Overflow is the total of the global-route congestion report at the iteration
named. The DRC column counts the sign-off deck's judged markers.

.. list-table::
   :header-rows: 1
   :widths: 8 9 9 18 10 10 8 12 6 10 12

   * - Date
     - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cells or area
     - Record
   * - 2026-12-21
     - acl_tree
     - place 1
     - placement, supply grid split (PSM-0069)
     - -14.5
     - -27.3 ps
     - not run
     - not run
     - not run
     - not measured
     - acl_tree: first placement
   * - 2026-12-21
     - acl_tree
     - place 2
     - placement, macro off the core and open supplies
     - -9.9
     - -20.8 ps
     - not run
     - not run
     - not run
     - 10,292 cells
     - acl_tree: first placement
   * - 2026-12-21
     - acl_tree
     - place 3
     - placement, checks pass
     - +4.9
     - 0
     - not run
     - not run
     - not run
     - 10,304 cells
     - acl_tree: first placement
   * - 2026-12-21
     - acl_tree
     - area
     - placement with the ABC area script
     - -41.5
     - not recorded
     - not run
     - not run
     - not run
     - 11,270 cells
     - acl_tree: first placement
   * - 2026-12-21
     - acl_tree
     - clock tree
     - clock tree and its repair
     - -181.3
     - -888.8 ps
     - -19.9
     - not run
     - not run
     - 13,892 um2
     - acl_tree: first placement
   * - 2026-12-21
     - acl_merge
     - place 1
     - placement
     - +25.2
     - 0
     - not run
     - not run
     - not run
     - 3,794 cells
     - acl_merge: first placement
   * - 2026-12-21
     - acl_merge
     - place 2
     - placement, checks pass
     - +11.2
     - 0
     - not run
     - not run
     - not run
     - 3,798 cells
     - acl_merge: first placement
   * - 2026-12-21
     - acl_merge
     - clock tree 1
     - clock tree, stopped in hold repair (RSZ-0060)
     - not timed
     - not timed
     - -34.7
     - not run
     - not run
     - +2.5% area
     - acl_merge: first placement
   * - 2026-12-21
     - acl_merge
     - clock tree 2
     - clock tree, stopped in hold repair (RSZ-0060)
     - not timed
     - not timed
     - -7.2
     - not run
     - not run
     - +4.9% area
     - acl_merge: first placement
   * - 2026-12-21
     - acl_merge
     - clock tree 3
     - clock tree and its repair
     - -53.9
     - not recorded
     - -7.2
     - not run
     - not run
     - +5.3% area
     - acl_merge: first placement
   * - 2026-12-21
     - plaster_acl
     - place 1
     - placement
     - -542.2
     - -602.5 ns
     - -14.3
     - not run
     - not run
     - 26,448 cells
     - plaster_acl: first placement
   * - 2026-12-21
     - plaster_acl
     - place 2
     - global placement diverged (GPL-0305)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - plaster_acl: first placement
   * - 2026-12-21
     - plaster_acl
     - place 3
     - placement
     - -243.1
     - -5.47 ns
     - -13,177
     - not run
     - not run
     - 26,187 cells
     - plaster_acl: first placement
   * - 2026-12-21
     - plaster_acl
     - place 4
     - placement, checks pass
     - -0.8
     - -0.8 ps
     - -15.0
     - not run
     - not run
     - 26,186 cells
     - plaster_acl: first placement
   * - 2026-12-21
     - acl_tree
     - r1
     - global route, not converged after 30 extra iterations
     - -130.5
     - -457.4 ps
     - +1.5
     - 26,240 at iteration 10, 28,110 at 20
     - not run
     - not recorded
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r2
     - global route, not converged
     - -170.6
     - -1,160.9 ps
     - -14.9
     - 14,986 at iteration 10, 8,541 at 20
     - not run
     - not recorded
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r3
     - global route, stopped at iteration 15
     - -144.7 (-43.3 at placement)
     - -2,316.6 ps
     - -34.4
     - 25,480 at iteration 10, 25,752 at 15
     - not run
     - 11,982 cells
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r4
     - placement, clock tree repair stopped, abandoned
     - -587.9 (placement)
     - -68,382.5 ps
     - not run
     - not run
     - not run
     - 13,644 cells
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r5
     - global route, 30 extra iterations, not converged
     - -126.5 (clock tree)
     - -5,881.5 ps
     - -15.5
     - 2,255 (iteration 20)
     - not run
     - 12,281 cells
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r6a
     - global route, converged
     - -150.5 (clock tree)
     - -327.7 ps
     - not recorded
     - 0 (171 at iteration 10)
     - not run
     - 11,853 cells
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r6b
     - global route, stopped
     - -107.2 (clock tree)
     - -422.5 ps
     - not recorded
     - 2,784 (iteration 15)
     - not run
     - 11,830 cells
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r7
     - global route, not converged
     - +1.0 (clock tree)
     - 0
     - +15.0
     - 6,727 (iteration 25)
     - not run
     - 11,862 cells
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r8
     - global route, stopped at iteration 25
     - +0.9 (clock tree)
     - 0
     - -26.1
     - 1,071 (iteration 25)
     - not run
     - 11,897 cells
     - acl_tree: global route
   * - 2026-12-21
     - acl_merge
     - r7
     - clock tree, command register without a clock gate
     - -0.9 (clock tree)
     - -1.7 ps
     - -7.4
     - not run
     - not run
     - 4,077 cells
     - none; figures from the flow report
   * - 2026-12-21
     - plaster_acl
     - place 5
     - placement on the r7 views, merge command port register
     - +0.8
     - 0
     - +0.5
     - not run
     - not run
     - 25,905 cells
     - plaster_acl: first placement
   * - 2026-12-21
     - acl_tree
     - r9a
     - clock tree, delay cells freed for hold (r8 placement)
     - +0.5
     - 0
     - -50.0
     - not run
     - not run
     - not counted
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r9b
     - clock tree, memories hung on leaf buffers (r8 placement)
     - +0.1
     - 0
     - -88.5
     - not run
     - not run
     - not counted
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r10
     - clock tree, leaf memories behind one gate
     - +0.3
     - 0
     - -42.1
     - not run
     - not run
     - 17,728 cells
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r11
     - global route, a gate per slot, staging hold waived
     - +1.4
     - 0
     - -23.1
     - 0
     - not run
     - 14,446 cells
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r12
     - global route, lookup least delay 50 ps
     - +1.4
     - 0
     - +15.0
     - 0 (setup -65 ps at global route, stopped)
     - not run
     - 14,125 cells
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r13
     - global route, spares, chains stitched again
     - -2.9
     - -2.9 ps
     - +15.0
     - 40, GRT-0116
     - not run
     - not counted
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r14
     - clock tree, spares on the clock port net
     - +0.0
     - 0
     - -49.7
     - stopped
     - not run
     - not counted
     - acl_tree: global route
   * - 2026-12-21
     - acl_tree
     - r15
     - global route, spares on their local clock nets
     - +2.5
     - 0
     - +15.0
     - 0
     - not run
     - 14,921 cells
     - acl_tree: global route
   * - 2026-12-21
     - acl_merge
     - m4
     - clock tree with fixed spares, legalisation failed (DPL-0036)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
     - Spare cells in doc/floorplan.rst
   * - 2026-12-21
     - plaster_acl
     - t1
     - clock trunk, global route (placement before the spares)
     - -29.9
     - not recorded
     - +9.4
     - 0 (stopped in repair)
     - not run
     - not counted
     - plaster_acl: clock trunk
   * - 2026-12-21
     - acl_merge
     - m7eco
     - sign-off after the timing ECO, copy of m7
     - +15.6
     - 0
     - +5.0
     - 0
     - 0 (deck)
     - 852.7 um2
     - First full pass
   * - 2026-12-21
     - acl_merge
     - main
     - routed, timing ECO, SIGNOFF PASS
     - +12.1
     - 0
     - +8.8
     - 0
     - 0 (deck)
     - 889.1 um2
     - First full pass
   * - 2026-12-21
     - acl_tree
     - main
     - routed, whole sign-off run (FAIL)
     - -400.4
     - -42.7 ns
     - -341.6
     - 0
     - 0 (deck)
     - 2,096.8 um2
     - First full pass
   * - 2026-12-21
     - acl_tree
     - r19
     - clock tree, spare flops hung on leaves afterwards (dropped)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not counted
     - First full pass
   * - 2026-12-21
     - plaster_acl
     - main
     - clock tree on the tree's clock-tree views, global route
     - -171.9
     - -791 ps
     - -23.7
     - 5 (GRT-0116), rerun
     - not run
     - not counted
     - First full pass
   * - 2026-12-21
     - acl_tree
     - r20
     - global route, spare flops on a branch of their own (kept)
     - -449.9 (global routes)
     - -31.1 ns
     - +15.0 (clock tree)
     - 0
     - not run
     - not counted
     - acl_tree: timing trials
   * - 2026-12-21
     - acl_tree
     - r21
     - clock tree with a repair on global routes (stopped)
     - -152 to -681
     - not judged
     - not judged
     - not judged
     - not run
     - not counted
     - acl_tree: timing trials
   * - 2026-12-21
     - acl_tree
     - r22
     - global route, far loads split off (dropped)
     - -842.7 (global routes)
     - -38.3 ns
     - -281.9
     - 76 cells (GRT-0116)
     - not run
     - not counted
     - acl_tree: timing trials
   * - 2026-12-21
     - plaster_acl
     - t2
     - clock tree, spare flops on a branch of their own
     - -337.6
     - -30.0 ns
     - -260.1
     - not run
     - not run
     - not counted
     - acl_tree: timing trials
   * - 2026-12-21
     - acl_merge
     - pass 2
     - routed, timing ECO, sign-off run (FAIL, stopped pass)
     - -2.2
     - not counted
     - +11.9
     - 0
     - 0 (deck)
     - 839.4 um2
     - Second and third full passes
   * - 2026-12-21
     - plaster_acl
     - pass 2
     - global route on the clock-tree views (stopped pass)
     - -74.4
     - -47.1 ns
     - +9.0
     - 0
     - not run
     - not counted
     - Second and third full passes
   * - 2026-12-21
     - acl_merge
     - pass 3
     - routed, timing ECO, SIGNOFF PASS
     - +4.4
     - 0
     - +14.8
     - 0
     - 0 (deck)
     - 840.4 um2
     - Second and third full passes
   * - 2026-12-21
     - plaster_acl
     - pass 3
     - global route on the clock-tree views, detailed routing stopped
     - -73.1
     - -47.4 ns
     - -62.6
     - 0
     - 11,845 (router, after two iterations)
     - not counted
     - Second and third full passes
   * - 2026-12-21
     - plaster_acl
     - t3
     - clock tree of the third pass's placement, adaptive spare padding
     - -40.2
     - -109.3 ps
     - -6.1
     - not run
     - not run
     - not counted
     - Second and third full passes
   * - 2026-12-21
     - acl_tree
     - pass 3
     - routed with the 22-iteration limit, whole sign-off run (FAIL)
     - -458.6
     - -31.9 ns
     - -90.6
     - 0
     - 5 (router), 2 (deck)
     - 2,075.7 um2
     - Second and third full passes
   * - 2026-12-22
     - acl_tree
     - r23
     - global route, stage-7 data copied for the level-2 step (dropped)
     - +11.1 (clock tree); none at global route
     - 0 (clock tree)
     - +15.0 (clock tree)
     - 37 (GRT-0116)
     - not run
     - 14,395 um2 design area
     - acl_tree: timing trials
   * - 2026-12-22
     - acl_merge
     - pass 4
     - routed, ECO, whole sign-off run (PASS)
     - +4.4
     - 0
     - +14.8
     - 0
     - 0
     - 840.4 um2
     - Fourth full pass
   * - 2026-12-22
     - acl_tree
     - pass 4
     - routed, ECO stopped at its limit, whole sign-off run (OPEN)
     - -458.6
     - -31.9 ns
     - -90.6
     - 0
     - 5 (router), 2 (deck)
     - 2,075.7 um2
     - Fourth full pass
   * - 2026-12-22
     - plaster_acl
     - pass 4
     - routed with the 4-iteration limit, whole sign-off run (FAIL)
     - -732.1
     - -12.38 ns
     - -82.4
     - 0
     - 298 (router), 24 (deck)
     - 4,022.1 um2
     - Fourth full pass
   * - 2026-12-22
     - plaster_acl
     - ct2
     - clock tree of the third pass's placement, east trunk split
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not run
     - not counted
     - Fourth full pass
   * - 2026-12-22
     - plaster_acl
     - k1
     - global route, clock nets kept from repair (dropped)
     - -365.3 (global routes)
     - -4.50 ns
     - -43.8
     - 0
     - not run
     - not counted
     - Fourth full pass
   * - 2026-12-22
     - acl_tree
     - e1
     - timing ECO with an 80-minute limit (stopped in incremental global routing)
     - +2.2 (ECO estimate)
     - 0
     - not measured
     - not run
     - not run
     - not counted
     - Fourth full pass
   * - 2026-12-22
     - acl_tree
     - e2
     - threshold voltage swaps only on the routed pass-4 database
     - -213.6
     - -7.58 ns
     - -90.6
     - not run
     - not run
     - not counted
     - Fourth full pass
   * - 2026-12-22
     - plaster_acl
     - e3
     - timing ECO (stopped in detailed routing)
     - -45.8 (ECO estimate)
     - -86.9 ps
     - -13.0 (ECO estimate)
     - not run
     - not run
     - not counted
     - Fourth full pass
   * - 2026-12-22
     - acl_merge
     - pass 5 stages, d691360
     - signed off (SIGNOFF PASS, 28)
     - +16.7
     - 0
     - +12.2
     - 0
     - 0
     - 826.5 um2
     - Closure by class: fifth pass, run by stages
   * - 2026-12-22
     - acl_tree
     - pass 5 stages, a6838c0
     - routed clean, ECO stopped, SIGNOFF OPEN
     - -833.5
     - -14.94 ns
     - -39.3
     - 0
     - 0
     - 2,200 um2
     - Closure by class: fifth pass, run by stages
   * - 2026-12-22
     - plaster_acl
     - pass 5 stages, 02fda26
     - detailed route, 15 violations at iteration 36
     - not read
     - not read
     - not read
     - 0
     - not run
     - 206,960 um2 die
     - Closure by class: fifth pass, run by stages

   * - 2026-12-22
     - acl_tree
     - t7, fifth pass CTS
     - global route, repair stopped in hold
     - -31.1
     - not read
     - -52.4 (before hold repair)
     - 0
     - not run
     - not read
     - Sixth pass: tree repaired on its global routes, top routed clean
   * - 2026-12-22
     - acl_tree
     - t9
     - global route, GRT-0232 in repair
     - not read
     - not read
     - -30.1 (CTS)
     - 0 (first route)
     - not run
     - not read
     - Sixth pass: tree repaired on its global routes, top routed clean
   * - 2026-12-22
     - acl_tree
     - t10
     - global route with repair
     - -284.7
     - -3,846 ps
     - -613.7
     - 0
     - not run
     - not read
     - Sixth pass: tree repaired on its global routes, top routed clean
   * - 2026-12-22
     - acl_tree
     - t11, 15%
     - global route, GRT-0183
     - not read
     - not read
     - +15.0 (CTS)
     - not reached
     - not run
     - not read
     - Sixth pass: tree repaired on its global routes, top routed clean
   * - 2026-12-22
     - acl_tree
     - t11, 12%, b2583a7
     - global route with repair
     - -88.6 (800 ps bound)
     - -1,541 ps
     - +2.0
     - 0
     - not run
     - not read
     - Sixth pass: tree repaired on its global routes, top routed clean
   * - 2026-12-22
     - plaster_acl
     - pass 6, d0da8e2
     - detailed route, 0 violations in 12 iterations
     - -74.5 (global route)
     - -591 ps
     - -8.7 (global route)
     - not read
     - see sign-off
     - 206,960 um2 die
     - Sixth pass: tree repaired on its global routes, top routed clean
   * - 2026-12-23
     - acl_tree
     - t11, af81621
     - detailed route capped at 24 iterations, 15 violations (as in the sixth pass)
     - not read
     - not read
     - not read
     - 0
     - 15 router
     - not read
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - acl_tree
     - t11 mend, af81621
     - mend round 1 from the capped route, 58 nets' wires removed: 1,259, 557, 467, 293 ... 7 ... 3 violations after 24 iterations
     - not read
     - not read
     - not read
     - 0
     - 3 after round 1, 5 after round 2, step failed
     - not read
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - acl_merge
     - m9 (trial)
     - routed merge, two nets' wires removed, every guide kept
     - not read
     - not read
     - not read
     - 0
     - 77 to 0 in 6 iterations
     - not read
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - acl_merge
     - m8 (trial)
     - routed merge, 173 nets' wires removed, other guides cleared
     - not read
     - not read
     - not read
     - 0
     - 161 after 5 iterations, stopped
     - not read
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - acl_merge
     - m8, af81621
     - make mend-acl_merge on the routed merge, two violations named
     - not read
     - not read
     - not read
     - 0
     - 114 to 0, passes
     - not read
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - plaster_acl
     - s8 grt 1, af81621
     - global route, 12 overflows in the west pin band, stopped after repair (EST-0005)
     - -227.6 (after repair)
     - -1,046.5 ps
     - not reached
     - 12
     - not run
     - not read
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - plaster_acl
     - s8 grt 2, af81621
     - global route with repair, 20% on horizontal layers
     - -149.7 (profile gates)
     - -676.8 ps
     - +7.9
     - 0
     - not run
     - not read
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - plaster_acl
     - s8, d38441e
     - global route with repair, profile gates padded
     - -58.8 (scan_out[2])
     - -140.6 ps
     - +5.9
     - 0
     - not run
     - not read
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - plaster_acl
     - s9 (trial)
     - global route, scan output buffers at their pins
     - -71.9 (scan_out[2])
     - -157.7 ps
     - -93.8
     - 0
     - not run
     - not read
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - plaster_acl
     - s8, d38441e
     - detailed route, 0 violations in 12 iterations; final report before the clock ECO
     - -111.9
     - -3,552 ps
     - -106.6
     - 0
     - 0 router
     - 206,960 um2 die
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - acl_tree
     - t11 sign-off, af81621
     - capped route finished, sign-off (SIGNOFF FAIL: routing, DRC, LVS)
     - -98.4
     - -2,079 ps
     - +0.6
     - 0
     - 14 router, 2 judged
     - 28,478.8 um2 die
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - acl_tree
     - t11e, d4da4c0
     - t11 with the swap ECO (478 swaps) on a copy of the routed database, partial sign-off
     - -64.8
     - -1,016 ps
     - met
     - 0
     - 14 router
     - 28,478.8 um2 die
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - plaster_acl
     - s8 clock ECO, af81621
     - 22 pads out, 5 nets routed again (77 to 0), sign-off (SIGNOFF FAIL: DRC of the tree's markers)
     - -132.1
     - -3,705 ps
     - -32.2
     - 0
     - 6 judged (the tree's)
     - 206,959.5 um2 die
     - Seventh pass: router mend, the top on the tree's global-route views
   * - 2026-12-23
     - acl_tree
     - t12, 7bc6f41
     - scan chains by clock gate group; clock tree, then global route stopped in its repair (GRT-0232)
     - -119.9 (repair, global routes)
     - -1,636 ps
     - +14.5 (clock tree stage)
     - stopped
     - not run
     - 28,478.8 um2 die
     - Eighth pass: spare chains, scan order and the level-2 corner
   * - 2026-12-23
     - acl_tree
     - t13, 7bc6f41
     - t12 with -balance_levels (obsolete, CTS-0132), equal to t12, stopped
     - as t12
     - as t12
     - as t12
     - not run
     - not run
     - 28,478.8 um2 die
     - Eighth pass: spare chains, scan order and the level-2 corner
   * - 2026-12-23
     - acl_tree
     - t14, 7bc6f41
     - t12 placement, spares chained; global route, detailed route stopped after 9 iterations at 3,253 violations
     - -111.7 (global route)
     - -953 ps
     - met at global route
     - 0
     - not run
     - 28,478.8 um2 die
     - Eighth pass: spare chains, scan order and the level-2 corner
   * - 2026-12-23
     - acl_tree
     - t15, trial script
     - t14 with the clock gate groups padded to the latest; clock tree stage only (1,998 hold endpoints, 3,014 buffers)
     - +8.9 (clock tree stage)
     - 0
     - +15.0 (clock tree stage)
     - not run
     - not run
     - 28,478.8 um2 die
     - Eighth pass: spare chains, scan order and the level-2 corner
   * - 2026-12-23
     - acl_merge
     - m9, 7bc6f41
     - spares chained, NAND4 in the compare cluster; routed (0 violations), ECO stopped on DRT-1231, sign-off SIGNOFF PASS (recorded)
     - +12.2
     - 0
     - +7.1
     - 0
     - 0
     - 7,468.7 um2 die
     - Eighth pass: spare chains, scan order and the level-2 corner
   * - 2026-12-23
     - plaster_acl
     - s8e, trial script
     - timing ECO on a copy of s8: repair to +0.04 ps estimated, detailed route stopped twice (25,981 and 2,867 violations)
     - -132.1 before
     - -3,583 ps before
     - -32.0 before
     - 0 before
     - not run
     - 206,959.5 um2 die
     - Eighth pass: spare chains, scan order and the level-2 corner
   * - 2026-12-23
     - acl_tree
     - t16, trial script
     - t11 synthesis, keep-out beside the level-2 pins, spares chained; global route failed twice (GRT-0183, then GRT-0232 in the repair)
     - not reached
     - not reached
     - +15.0 (clock tree stage)
     - 0 before the repair
     - not run
     - 28,478.8 um2 die
     - Eighth pass: spare chains, scan order and the level-2 corner
   * - 2026-12-23
     - acl_tree
     - t17, 39d1d8e
     - HB4xp67 hold repair from t11's floorplan; global route, no overflow; detailed route stopped for t19
     - -47.6
     - -786 ps
     - -0.4
     - 0
     - not run
     - 19,246 cells
     - Ninth pass: hold buffers and launch skew in the tree engine
   * - 2026-12-23
     - acl_tree
     - t18, trial script
     - t17 and clock gate groups padded to the free branch; global route
     - -78.6
     - -2,021 ps
     - -9.0
     - 0
     - not run
     - 19,422 cells
     - Ninth pass: hold buffers and launch skew in the tree engine
   * - 2026-12-23
     - acl_tree
     - t19, 105f18f
     - t17 and launch skew for the leaf select; global route, detailed route 9 violations at the 24-iteration cap
     - -32.9 (global route)
     - -217 ps (global route)
     - +4.6 (global route)
     - 0
     - not run
     - 19,366 cells
     - Ninth pass: hold buffers and launch skew in the tree engine
   * - 2026-12-23
     - acl_tree
     - t19c, 105f18f
     - t19's capped route, fill, finish, swap ECO (319 swaps); sign-off SIGNOFF OPEN (recorded)
     - -12.6
     - -12.6 ps
     - -4.6
     - 0
     - 2 M4.AUX.3
     - 28,478.8 um2 die
     - Ninth pass: hold buffers and launch skew in the tree engine
   * - 2026-12-23
     - acl_tree
     - t20, trial script
     - t19, a relay per spare flop, second design and hold repair after global route
     - -25.3
     - -295 ps
     - +6.0
     - 0
     - not run
     - 19,368 cells
     - Ninth pass: hold buffers and launch skew in the tree engine
   * - 2026-12-23
     - acl_tree
     - t21, trial script
     - t20, launch lead 90 ps, clock leaves buffered at 40 um; global route failed in the repair (GRT-0232)
     - not reached
     - not reached
     - not reached
     - stopped
     - not run
     - not measured
     - Ninth pass: hold buffers and launch skew in the tree engine
   * - 2026-12-23
     - acl_merge
     - m9 B1, 37bde60
     - B1 ECO on m9 (5 spares, M1 held), sign-off acl_merge_b1 SIGNOFF PASS (recorded)
     - +12.2
     - 0
     - +7.1
     - 0
     - 0
     - 7,468.7 um2 die
     - Ninth pass: hold buffers and launch skew in the tree engine
   * - 2026-12-23
     - acl_tree
     - t22, see record
     - t20 with launch lead 60 ps; global route, no overflow, no slew violation
     - -16.8
     - -50 ps
     - +6.1
     - 0
     - not run
     - 19,524 cells
     - Ninth pass: hold buffers and launch skew in the tree engine
   * - 2026-12-24
     - acl_merge
     - m10, 08ea02a
     - sign-off SIGNOFF PASS (recorded), 28 checks
     - +16.0
     - 0
     - +6.8
     - 0
     - 0
     - 7,468.7 um2 die, 6,363 cells
     - Tenth pass: level-2 memory, clock splits and scan chain ends
   * - 2026-12-24
     - acl_merge
     - m10 B1, cdcc9f8
     - B1 ECO on m10: 5 spares wired, routing left 1 violation and 3 unrouted nets after 3 rounds, 23 M1 changes; no database
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - Tenth pass: level-2 memory, clock splits and scan chain ends
   * - 2026-12-24
     - acl_tree
     - base, 08ea02a
     - global route, then detailed route stopped for t2
     - -69.9
     - -1,390.8 ps
     - +6.1
     - 0 (13 at iteration 10)
     - not run
     - 28,479 um2 die
     - Tenth pass: level-2 memory, clock splits and scan chain ends
   * - 2026-12-24
     - acl_tree
     - c1 (trial)
     - node memories back to back with slot 2; global route did not converge, stopped
     - not run
     - not run
     - not run
     - 4,751 boxes at iteration 25
     - not run
     - 28,479 um2 die
     - Tenth pass: level-2 memory, clock splits and scan chain ends
   * - 2026-12-24
     - acl_tree
     - t2, cf426e4
     - routed clean in 21 iterations, swap ECO (94 timing and 11 slew swaps, commit cdcc9f8), sign-off SIGNOFF OPEN (recorded): electrical, 2 slew pins
     - +3.2
     - 0
     - +1.4
     - 0
     - 0
     - 28,479 um2 die, 15,123 cells
     - Tenth pass: level-2 memory, clock splits and scan chain ends
   * - 2026-12-24
     - acl_tree
     - t2 B1, 39c1549
     - B1 ECO on t2 (6 spares, M1 unchanged, routed clean), sign-off acl_tree_b1 SIGNOFF FAIL (recorded): slack, electrical
     - -163.8
     - -2.736 ns
     - not read
     - 0
     - 0
     - 28,479 um2 die
     - Tenth pass: level-2 memory, clock splits and scan chain ends
   * - 2026-12-24
     - plaster_acl
     - base, cbf5f5d
     - routed clean in 10 iterations, finished on the routed views, no clock ECO; sign-off SIGNOFF FAIL (recorded): pending DRC row, open slack, clocks, electrical, levels
     - -79.0
     - -3.494 ns
     - -16.8
     - 0
     - 0
     - 206,959 um2 die, 32,434 cells
     - Tenth pass: level-2 memory, clock splits and scan chain ends
   * - 2026-12-24
     - acl_tree
     - t4 (from t2's clock tree)
     - global route repair with a 20% slew margin; detailed route stopped at 5 violations at the cap of 24, mend failed (DRT-1231); dropped
     - +5.2 (global route)
     - 0
     - +6.7
     - 0
     - not run
     - 134 buffers added
     - Eleventh pass: slew margins, the top on routed views, clock swaps
   * - 2026-12-24
     - acl_merge
     - b1 on the tenth pass's merge
     - B1 ECO routed in one round, 0 M1 changes; sign-off SIGNOFF PASS (recorded)
     - +20.0
     - 0
     - +6.8
     - not run
     - 0
     - 5 spares wired
     - Eleventh pass: slew margins, the top on routed views, clock swaps
   * - 2026-12-24
     - plaster_acl
     - base, 0906567
     - built on t2's routed views, routed clean in 15 iterations, clock ECO and swap-only timing ECO; sign-off SIGNOFF FAIL (recorded): stale clocks row, open slack (hold), electrical, levels
     - +30.2
     - 0
     - -17.6
     - 0
     - 0
     - 206,960 um2 die
     - Eleventh pass: slew margins, the top on routed views, clock swaps
   * - 2026-12-24
     - acl_tree
     - t5 (t2 with the slew ECO), 0e42106
     - slew ECO on t2's routed database: 2 drivers sized up, 5 nets routed again, 0 violations; sign-off SIGNOFF PASS (recorded, 28 checks)
     - +3.2
     - 0
     - +1.4
     - 0 (t2)
     - 0
     - 28,479 um2 die
     - Twelfth pass: slew ECO on the tree, hold and wire margins at the top
   * - 2026-12-24
     - acl_tree
     - t5 B1
     - B1 ECO on t5 (6 spares, M1 unchanged, routed clean in one round), sign-off acl_tree_b1 SIGNOFF FAIL (recorded): slack, electrical
     - -164.2
     - not read
     - +1.4
     - not run
     - 0
     - 6 spares wired
     - Twelfth pass: slew ECO on the tree, hold and wire margins at the top
   * - 2026-12-24
     - plaster_acl
     - base, 0e42106
     - from the eleventh pass's clock tree stage with the new second repair (120 um wire limit, hold margins at the partitions and input registers), routed clean in 14 iterations, finished on t5's views, clock ECO and swap-only timing ECO; sign-off SIGNOFF FAIL (recorded): stale levels row, open slack (hold), electrical
     - +30.2
     - 0
     - -6.2
     - 0
     - 0
     - 206,959 um2 die, 34,386 cells
     - Twelfth pass: slew ECO on the tree, hold and wire margins at the top
   * - 2026-12-24
     - plaster_acl
     - base, e475c87
     - the same routed top with the timing ECO's hold swaps (18 swaps), finished again; sign-off SIGNOFF OPEN (recorded): open slack (hold), electrical
     - +30.2
     - 0
     - -1.4
     - 0
     - 0
     - 206,959 um2 die, 34,386 cells
     - Twelfth pass: slew ECO on the tree, hold and wire margins at the top
   * - 2026-12-25
     - acl_merge
     - base, 2f24f57
     - rebuilt from an empty work folder, routed clean, timing ECO and slew ECO; sign-off SIGNOFF PASS (recorded, 28 checks)
     - +16.0
     - 0
     - +6.8
     - 0
     - 0
     - 7,468.7 um2 die
     - Thirteenth pass: reset crossing repair, partitions rebuilt, top stopped at global route
   * - 2026-12-25
     - acl_merge
     - base B1
     - B1 ECO (5 spares, M1 unchanged); sign-off acl_merge_b1 SIGNOFF PASS (recorded, 29 checks)
     - +20.0
     - 0
     - +6.8
     - 0
     - 0
     - 5 spares wired
     - Thirteenth pass: reset crossing repair, partitions rebuilt, top stopped at global route
   * - 2026-12-25
     - acl_tree
     - base, 2f24f57
     - rebuilt from an empty work folder, routed clean in 21 iterations, timing ECO with fast-corner hold swaps (30), slew ECO; sign-off SIGNOFF FAIL: slack (hold -0.8 ps at SS, 1 endpoint)
     - +1.6
     - 0
     - -0.8
     - 0
     - 0
     - 28,479 um2 die
     - Thirteenth pass: reset crossing repair, partitions rebuilt, top stopped at global route
   * - 2026-12-25
     - acl_tree
     - base, 72b981d
     - the same routed database before its ECO, timing ECO with hold swaps at both corners (29), slew ECO (0 router violations); sign-off SIGNOFF PASS (recorded, 28 checks)
     - +3.2
     - 0
     - +1.4
     - 0
     - 0
     - 28,479 um2 die
     - Thirteenth pass: reset crossing repair, partitions rebuilt, top stopped at global route
   * - 2026-12-25
     - acl_tree
     - base B1
     - B1 ECO on the signed-off tree (6 spares, M1 unchanged, routed clean), sign-off acl_tree_b1 SIGNOFF FAIL (recorded): slack, electrical
     - -164.2
     - not read
     - +1.4
     - 0
     - 0
     - 6 spares wired
     - Thirteenth pass: reset crossing repair, partitions rebuilt, top stopped at global route
   * - 2026-12-25
     - plaster_acl
     - base, 2f24f57, run 1
     - placed on the partitions' clock tree views, clock tree and global route on the tree's routed views; the stage's route ended with overflow at the west input pins and the second repair stopped at GRT-0232
     - -486.3 (global route, before the second repair)
     - -27,176 ps
     - -15.8
     - 117
     - not run
     - not routed
     - Thirteenth pass: reset crossing repair, partitions rebuilt, top stopped at global route
   * - 2026-12-25
     - plaster_acl
     - base, bb3ff04, run 2
     - from synthesis on the partitions' final views; scan shift through 13 chains passes on the placement; the stage's first global route ends with overflow at the west input pins
     - not read
     - not read
     - not read
     - 92
     - not run
     - not routed
     - Thirteenth pass: reset crossing repair, partitions rebuilt, top stopped at global route
   * - 2026-12-25
     - plaster_acl
     - base, run 2 placement, SDC after the gate pads
     - clock tree stage again on run 2's placement with the SDC read after the gate pads: 2,030 hold buffers (3,013 before)
     - -416.6 (clock tree)
     - -13,712.1 ps
     - +9.6
     - not run
     - not run
     - not routed
     - Fourteenth pass: the top's placement on the RTL with the reset repair
   * - 2026-12-25
     - plaster_acl
     - base, trial p1
     - placement with the update engine's 12 handshake registers set; the clock tree stage stopped (a register tap without registers)
     - -222.2 (placement)
     - -2,231.9 ps
     - not run
     - not run
     - not run
     - not routed
     - Fourteenth pass: the top's placement on the RTL with the reset repair
   * - 2026-12-25
     - plaster_acl
     - base, trial p2
     - placement with 32 engine registers set; clock tree stage
     - -353.3 (clock tree)
     - -29,567.7 ps
     - +10.0
     - not run
     - not run
     - not routed
     - Fourteenth pass: the top's placement on the RTL with the reset repair
   * - 2026-12-25
     - plaster_acl
     - base, trial p3
     - placement with 174 engine registers set; clock tree stage
     - -273.9 (clock tree)
     - -5,090.6 ps
     - +9.8
     - not run
     - not run
     - not routed
     - Fourteenth pass: the top's placement on the RTL with the reset repair
   * - 2026-12-25
     - plaster_acl
     - base, trial p4
     - placement with the engine and the AHB slave set; the clock tree stage padded a cloned trunk buffer (-702.6 ps), then with the clone folded
     - -339.8 (clock tree)
     - -2,420.5 ps
     - +9.3
     - not run
     - not run
     - not routed
     - Fourteenth pass: the top's placement on the RTL with the reset repair
   * - 2026-12-25
     - plaster_acl
     - base, 2676450, trial p5
     - merge done register in the RTL, synthesis to clock tree stage
     - -128.5 (clock tree)
     - -309.2 ps
     - +9.5
     - not run
     - not run
     - not routed
     - Fourteenth pass: the top's placement on the RTL with the reset repair
   * - 2026-12-25
     - plaster_acl
     - base, 4355dc6, p6
     - merge port and done registers by the merge; placement +2.8 ps, clock tree -58.5 ps; global route stage ended with congestion warnings in the second repair's routes, not routed in detail
     - -117.3 (end of global route)
     - -4,693.1 ps
     - +9.4
     - 14 (first route), 0 (stage full route)
     - not run
     - not routed
     - Fourteenth pass: the top's placement on the RTL with the reset repair
   * - 2026-12-25
     - plaster_acl
     - west20, 4355dc6
     - clock tree stage only on p6's placement with the west column's tap 20 ps earlier (WEST_TAP_OFFSET=-20): 2,748 hold buffers (p6 2,824)
     - -43.8 (clock tree)
     - -923.6 ps
     - +9.5
     - not run
     - not run
     - not routed
     - Fourteenth pass: the top's placement on the RTL with the reset repair
   * - 2026-12-25
     - plaster_acl
     - rows2
     - placement from p6's floorplan with the body and header registers on every other row, clock tree stage, then a global route alone (8 threads; the same route on p6's clock tree database at 4 threads: overflow 25)
     - -89.8 (clock tree)
     - -124.1 ps
     - +9.7
     - 0 (global route alone)
     - not run
     - not routed
     - Fourteenth pass: the top's placement on the RTL with the reset repair
   * - 2026-12-25
     - plaster_acl
     - xb, 1e5cdcb
     - profile number decoded at the header port register, AHB slave registers along their pins; synthesis to the end of the global route stage (placement +0.7 ps, clock tree -22.9 ps, TNS -22.9 ps, 2,287 hold buffers); its misses are five func mode scan input paths to partition scan pins
     - -64.0 (end of global route)
     - -194.6 ps
     - +10.0
     - 0 (first route)
     - not run
     - not routed
     - Fifteenth pass: the key crossbar's profile select decoded at the port register
   * - 2026-12-25
     - plaster_acl
     - xb, 1e5cdcb
     - detailed route (0 violations in 9 iterations, 48 minutes at 12 threads), finish, clock ECO (115 swaps), swap-only timing ECO (298 swaps); sign-off FAIL (recorded): hold, clock pin slew at TT on 4 pins, levels (stale partition reports)
     - +23.3 (sign-off)
     - 0
     - -15.1 at FF, 23 endpoints
     - 0 (first route)
     - 0 judged
     - 4,632.2 um2 of cells
     - Fifteenth pass: the key crossbar's profile select decoded at the port register
   * - 2026-12-25
     - plaster_acl
     - xbh
     - copy of xb's ECOed database; timing ECO with buffers (ECO_SWAP_ONLY=0): 17 hold buffers, 574 cells moved, 1,147 nets rerouted; stopped at the 30 minute limit in the detailed route (859 violations at 60% of the first pass); not kept
     - +30.2 (before)
     - 0
     - -15.1 (before)
     - not run
     - not run
     - not kept
     - Fifteenth pass: the key crossbar's profile select decoded at the port register
   * - 2026-12-25
     - plaster_acl
     - xbm
     - global route stage from xb's clock tree database with 70 ps of hold margin at the partition pins; lookup bus hold on the global routes +57.8 ps (xb +35.9 ps); not routed in detail
     - -64.0 (end of global route)
     - -194.6 ps
     - +9.6
     - 0 (first route)
     - not run
     - not routed
     - Fifteenth pass: the key crossbar's profile select decoded at the port register
   * - 2026-12-25
     - plaster_acl
     - b1
     - the top's B1 ECO on xb (6 spares, 21 nets, 0 router violations in 3 passes, 0 M1 changes); sign-off of plaster_acl_b1 recorded
     - -16.6 (sign-off)
     - -16.6 ps
     - -15.1 at FF
     - not run
     - see record
     - 6 spares wired
     - Fifteenth pass: the key crossbar's profile select decoded at the port register

Tree engine global route
------------------------

Runs r1 to r8 take the tree engine through the clock tree into global
routing. Their figures come from the flow reports of each run. The WNS, TNS and hold of a route run are those
after the clock tree, unless the cell says otherwise.

Run r1 routed the tree as placed in the first placement run. Global routing
did not converge in 30 extra iterations, and the horizontal overflow lay over
the leaf memories of slots 1 and 2. A single key register and a single
staging register sent about 430 nets into each compare channel.

Run r2 added the key and staging copies of each slot (``acl_leaf_slot``),
which cut that to about 180 nets a channel. The overflow fell from 14,986 at
iteration 10 to 8,541 at iteration 20 but stayed, concentrated over the slot
1 memories and the gap beside the level-1 memory. With the copies the tree
floorplan derives a core of 230.256 by 116.640 um.

Run r3 moved the level-1 memory below the level-2 memory in the centre
column. The overflow stayed over the slot 1 memories, because the placer put
key copies of slot 0 in channel 1. Run r4 fenced each slot into its own
channel, which squeezed the node steps, and was abandoned at -587.9 ps.
Runs r5 and r6a set the key and staging copies of each slot by hand in
their channel, r5 at its south end and r6a at its north end, where the
stage-7 bus comes in. Run r6a routed with no overflow. Run r6b, which moved
the level-1 memory to the north-west corner, did not, and was stopped. The
record "acl_tree: global route" gives the details.

Not checked
-----------

Runs r9a to r15 are described in the record "acl_tree: global route".
Their WNS and hold are those after the clock tree, with placement
parasitics. The merge run m4 placed its spares as fixed cells, and the clock
tree's legalisation could not fit 81 result registers and hold buffers
beside them, so spares are now left movable. The top's trial run t1 is
described in the record "plaster_acl: clock trunk".

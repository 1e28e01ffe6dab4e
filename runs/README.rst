======
Runs
======

The table lists every run of the flow that decided something, newest last.
Timing is setup at the slow corner; hold, overflow and DRC are given once
the stages that produce them run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 64b4356
     - synthesis
     -
     -
     -
     -
     -
     - 8,989
     - r01_first_synthesis
   * - r03a
     - 64b4356
     - placement, no repair
     - -2,695
     -
     - not run
     -
     -
     - 11,624
     - r03_trial_placement
   * - r03b
     - c5e9f00
     - placement, no repair
     - -548
     - -410,135
     - not run
     -
     -
     -
     - r03_trial_placement
   * - r02
     - c53d45b
     - synthesis at LANES 4 and 8
     -
     -
     -
     -
     -
     -
     - r02_lanes_choice
   * - r04
     - f26499f
     - detailed placement with setup repair
     - -49.6
     - -3,647
     - not run
     -
     -
     - 10,884
     - r04_placed_a
   * - r06
     - c53d45b
     - clock tree, repair at SS and FF, global route
     - -107
     - -40,442
     - SS +26, FF -114
     - 0
     - not run
     - 10,256
     - r06_clock_tree_global_route
   * - r07
     - c53d45b
     - detailed route, fill, GDS, sign-off timing, layout and decks
     - -68
     - -4,300
     - SS -12, FF -31
     - 0
     - 111
     - 10,038
     - r07_routed_first_signoff
   * - r08
     - dc0584b, a949cce
     - clock tree, global and detailed route, ECO trial on r07
     - -57.5
     - -170
     - SS -99, FF -177 (both corners loaded)
     - 0
     - not run
     -
     - r08_tree_and_scan_enable
   * - r09
     - 54c78b2, 1b510bb
     - make signoff from a clean checkout: GDS, full sign-off, views and scripts
     - -52
     - -133
     - SS -19, FF -12
     - 0
     - 0 judged
     - 11,827
     - r09_first_full_signoff
   * - r10
     - f85d128
     - placement and clock tree, before repair
     - -295.5
     - -59,626
     - not run
     -
     - not run
     - 11,020 (placed)
     - r10_rtl_timing_fixes
   * - r13
     - b45461f, e646d0b
     - synthesis with RTL register names, detailed placement with repair; grid rebuilt on r09's routed layout for the drop
     - -45.4
     - -12,528
     - not run
     -
     -
     - 10,986
     - r13_names_and_grid
   * - b01
     - de81afe
     - revision B: floorplan, grid, detailed placement with setup repair
     - -25.0
     - -2,446
     - not run
     - 0 (placement, no tree)
     - not run
     - 10,898
     - b01_trial_floorplan
   * - r11
     - 1fccc20, 0414041
     - clock tree and repair on r09's placement, global route
     - -77
     - -195
     - SS +8 at global route
     - 0
     - not run
     -
     - r11_clock_tree
   * - r12
     - 42a97f8
     - ECO on r09's routed database, partial reroute
     - -31
     - -82
     - SS -1, FF +3
     -
     - 0 router
     -
     - r12_eco_reroute
   * - r15
     - 1dc493e (not merged)
     - synthesis and bench (RTL trial of the selection row index)
     - -832 (synthesized netlist, ideal clocks)
     - -6,239,866
     - not run
     -
     -
     - 117,771 synthesized cells
     - r15_selection_row_index_trial
   * - r14 A
     - 1b08aef, e4a1baf
     - GDS and full sign-off, SIGNOFF OPEN
     - -55
     - -2,241
     - func +1.3, shift -30
     - 0
     - 0 router, drc pass
     - 11,345
     - r14_both_revisions
   * - r14 B
     - 1b08aef, e4a1baf
     - GDS and full sign-off, SIGNOFF FAIL (ir)
     - -97
     - -9,668
     - func +2.4, shift -23
     - 0
     - 0 router, drc pass
     - 11,250
     - r14_both_revisions
   * - r16 A
     - 912ec7b, 674c93b to ac817cb
     - GDS and full sign-off, every check but goals passes (record renewed)
     - +1.5
     - 0
     - +8.1 (shift, FF)
     - 0
     - 0 router, drc pass
     - 11,457
     - r16_setup_closed
   * - r16 B
     - 674c93b to ac817cb
     - ECO route stopped (DRT-1231 twice, then out of memory)
     - +5.0 before the ECO's route
     -
     -
     - 0
     - not run
     -
     - r16_setup_closed
   * - r17 A
     - 59012ac, ac817cb
     - clean run, GDS and full sign-off
     - -21.1
     - -106
     - +9.5 (shift, FF)
     - 0
     - 0 router, drc pass
     - 11,557
     - r17_clean_run
   * - r17 B
     - 59012ac, ac817cb
     - clean run, GDS and full sign-off
     - -23.6
     - -947
     - -8.1 (func, SS)
     - 0
     - 0 router, drc pass
     - 11,365
     - r17_clean_run
   * - r18 A
     - fcf9d8a to d54aea1
     - ECO trials on r17's route
     - -24.2
     - -493
     - +14.1 (flow, SS)
     - 0
     -
     -
     - r18_eco_trials
   * - r18 B
     - fcf9d8a to d54aea1
     - ECO trials on r17's route
     - -20.6
     - -251
     - +9.1 (flow, SS)
     - 0
     -
     -
     - r18_eco_trials
   * - r19 A
     - de12f19 to dd7d526
     - release run, GDS and full sign-off
     - -30.0
     - -133
     - +4.0 (func and shift, FF)
     - 0
     - 0 router, drc pass
     - 11,481
     - r19_release_run
   * - r19 B
     - de12f19 to dd7d526
     - release run, GDS and full sign-off
     - -4.6
     - -17
     - +10.0 (func and shift, FF)
     - 0
     - 0 router, drc pass
     - 11,358
     - r19_release_run
   * - r20 A
     - 07e125f
     - global route on r19's tree, two trials
     - -47.3 (trial 2), -73.6 (trial 1)
     - -4,773, -6,221
     - +15.8, +2.2 (flow, FF)
     - 0
     -
     -
     - r20_sram_clock_and_hold_trials
   * - r20 B
     - 07e125f
     - global route on r19's tree, two trials
     - -78.5 (trial 2), -76.5 (trial 1)
     - -10,379, -9,973
     - +6.6 (flow, FF)
     - 0
     -
     -
     - r20_sram_clock_and_hold_trials
   * - r21 A
     - 32f42b7, ECO of 65e6e1e
     - release attempt, GDS and full sign-off
     - -10.4
     - -32
     - +5.5 (func and shift, FF)
     - 0
     - 0 router, drc pass
     - 11,460
     - r21_release_attempt
   * - r21 B
     - 32f42b7
     - release attempt, GDS and full sign-off
     - -28.0
     - -226
     - +9.9 (shift, FF)
     - 0
     - 0 router, drc pass
     - 11,339
     - r21_release_attempt
   * - r22 A
     - 570d6f0
     - release run, GDS and full sign-off, SIGNOFF OPEN
     - -21.2
     - -77
     - +10.0 (func, FF)
     - 0
     - 0 router, drc pass
     - 11,504
     - r22_release_run
   * - r22 B
     - 570d6f0
     - release run, GDS and full sign-off, SIGNOFF FAIL (one slew pin)
     - -29.6
     - -176
     - +7.7 (func and shift, FF)
     - 0
     - 0 router, drc pass
     - 11,322
     - r22_release_run
   * - r23 A
     - 1444e2d, pending of 4522709
     - release run, GDS and full sign-off, SIGNOFF OPEN (goals)
     - +5.2
     - 0
     - +9.0 (func and shift, FF)
     - 0
     - 0 router, drc pass
     - 11,497
     - r23_release_run
   * - r23 B
     - 1444e2d
     - release run, GDS and full sign-off, SIGNOFF OPEN
     - -7.7
     - -9
     - +5.1 (func and shift, FF)
     - 0
     - 0 router, drc pass
     - 11,351
     - r23_release_run
   * - r24 A
     - f1e6142
     - second clean run of release 1.0, GDS and full sign-off, SIGNOFF FAIL
     - -0.03
     -
     - -5.4 (func and shift, FF, 3 endpoints)
     -
     -
     -
     - r24_release_repeat
   * - r24 B
     - f1e6142
     - as A, SIGNOFF FAIL (record)
     - -45.3
     -
     -
     -
     -
     -
     - r24_release_repeat
   * - r25
     - 141af6e
     - synthesis and placement from two clean clones at 2 and 7 threads, equal netlist and placed DEF
     - -37.5
     - -9,028
     - not run
     -
     -
     - 11,105
     - r25_repeatability
   * - r26 A
     - 435ee5d
     - repair after the tree on r23's tree, before and after the change
     - +3.9, +3.9
     - 0, 0
     - +15.5, +15.5 (flow, FF), with 4,653 and 4,685 hold buffers
     -
     -
     -
     - r26_hold_as_signoff
   * - r26 B
     - 435ee5d
     - repair after the tree on r23's tree, before and after the change
     - +3.7, +3.7
     - 0, 0
     - +17.9, +17.9 (flow, FF), with 2,570 and 2,602 hold buffers
     -
     -
     -
     - r26_hold_as_signoff
   * - r27 A
     - 3d95e1b, from r23's tree of 1444e2d
     - tree repair and global route (one thread), detailed route and extraction, no ECO
     - -25.5
     - -441
     - not run
     - 0
     - 0 router
     - 11,504
     - r27_wire_estimate
   * - r28 A
     - c489c11, on r23's placement
     - clock tree and repair, gates at their branch roots, balance ahead of the gates
     - +3.0
     - 0
     - +15.4 (flow, FF)
     -
     -
     -
     - r28_gate_placement
   * - r29
     - 1efbe68
     - placement of the deferred-acceptance RTL, 4 threads
     - +5.4
     -
     - not run
     -
     -
     - 7,587 (synthesis)
     - r29_selection_freeze
   * - r30 A
     - 7cd5afc
     - release run of the new freeze, GDS and full sign-off, SIGNOFF PASS, and PASS with --release
     - +30.7
     - 0
     - +9.9 (func and shift, FF)
     - 0
     - 0 router, drc pass
     - 9,599
     - r30_release_run
   * - r30 B
     - 7cd5afc
     - as A, SIGNOFF FAIL on port-register skew, then with B's own feed points and the pending list of 86b10c7 (see the record)
     - +30.2
     - 0
     - +9.4 (func, FF)
     - 0
     - 0 router, drc pass
     - 9,611
     - r30_release_run
   * - r31
     - 4ef3cb0, on r30's databases of B
     - B's grid rebuilt with other M8 and M9 pitches and sign-off's power and drop checks (VSS 4.21% as built, 2.34% with M8 at 10.8 um); B's tree repair with the chain heads in the port balance
     -
     -
     -
     -
     -
     -
     - r31_b_grid_and_chain_heads
   * - r32 A
     - 0f75461
     - release attempt, GDS and full sign-off, SIGNOFF PASS, and PASS with --release
     - +29.5
     - 0
     - +8.9 (shift, FF)
     - 0
     - 0 router, drc pass
     - 9,599
     - r32_release_attempt
   * - r32 B
     - 0f75461
     - as A, M8 at 10.8 um, SIGNOFF FAIL on port-register skew (64.5 ps against 58.8 on seven s_val registers); drop VSS 2.53%
     - +29.9
     - 0
     - +6.5 (func, FF)
     - 0
     - 0 router, drc pass
     - 9,611
     - r32_release_attempt
   * - r33 A
     - 657154d
     - release run 1.1, GDS and full sign-off, SIGNOFF PASS, and PASS with --release
     - +29.5
     - 0
     - +8.9 (shift, FF)
     - 0
     - 0 router, drc pass
     - 9,599
     - r33_release_run
   * - r33 B
     - 657154d
     - as A, routed ECO's LVT swaps on seven clock buffers, SIGNOFF PASS, and PASS with --release
     - +29.8
     - 0
     - +9.9 (func, FF)
     - 0
     - 0 router, drc pass
     - 9,607
     - r33_release_run
   * - r34
     - 8759133, on r33's databases
     - breakdown of r33's power (TT), placed cells by origin and FF hold misses before the tree repair; no flow run
     -
     -
     - 1,907 (A) and 2,791 (B) endpoints under the repair's margin at FF
     -
     -
     -
     - r34_breakdown
   * - r35 A
     - a8af3a8, on r33's placement
     - clock tree and repair at 4 threads, leaf balance of the tree (skew at SS on estimates 46.0 ps after the repair, 114.6 with c1d50e7), 4,478 hold buffers against 6,072
     - 0.0
     - 0
     - +18.9 (flow, FF)
     -
     -
     - 9,699
     - r35_clock_tree
   * - r35 B
     - a8af3a8, on r33's placement
     - as A (skew 43.9 ps after the repair, 178.2 with c1d50e7), 3,449 hold buffers against 5,393
     - +3.7
     - 0
     - +18.4 (flow, FF)
     -
     -
     - 9,618
     - r35_clock_tree
   * - r36 A
     - edc16ba, on r33's trees
     - tree repair with hold margins from the flow's correlation with extraction and sign-off, and global route; 4,925 hold buffers (r33 6,072); cell area at global route without macros
     - -14.2
     - -341.7
     - +2.4 (FF, global route)
     - 0
     - not run
     - 9,729
     - r36_hold_causes
   * - r36 B
     - edc16ba, on r33's trees
     - as A; 3,525 hold buffers (r33 5,393), 89 on scan inputs (1,107)
     - -36.6
     - -459.7
     - -11.5 (FF, global route)
     - 0
     - not run
     - 9,620
     - r36_hold_causes
   * - r37
     - 3160c39, on r33's tree of A
     - tree repair with the kit's RVT delay cells freed for hold repair; 1,632 hold cells (1,627 HB4xp67) against r36's 4,925 BUFx2
     - +0.3
     - 0.0
     - +8.3 (FF, tree repair)
     -
     - not run
     -
     - r37_hold_delay_cells
   * - r38
     - 6d36d5c, clean clone
     - release 1.2 candidate on the RTL frozen at 1a5daa3: A SIGNOFF PASS and PASS with --release, 34.01 mW, 73,016 placed, 1,260 tree hold cells; B SIGNOFF FAIL on one shift hold endpoint (-3.3 ps); clock-tree script fails skew on both (98.6 and 86.4 ps against 80)
     - +30.0 (A), +30.8 (B)
     - 0.0
     - +0.4 (A), -3.3 (B, shift FF)
     - 0
     - 0 router, drc pass
     - 9,367.7 (A)
     - r38_release_candidate
   * - r39
     - 887a377, clean clone
     - release 1.2: A SIGNOFF PASS (28) and PASS with --release (29), B SIGNOFF PASS (29) and PASS with --release (30); 34.05 and 33.63 mW, 73,026 and 73,151 placed, 1,278 and 1,268 tree hold cells; the routed leaf balance took core-clock skew at SS to 66.4 and 69.5 ps; mean insertion at SS 585.1 and 600.5 ps (goal 505.7, missed)
     - +31.0 (A), +30.0 (B)
     - 0.0
     - +5.4 (A, FF), +1.8 (B, shift SS)
     - 0
     - 0 router, drc pass
     - 9,368.7 (A)
     - r39_release_run
   * - r40
     - 887a377 with every tree buffer LVT, on r39's placements (trial)
     - A to sign-off: branch target 555.1 ps (r39 654.1), mean insertion at SS 490.2 ps, skew 59.0 ps, 1,199 tree hold cells, 34.53 mW; SIGNOFF FAIL on one hold path (-4.1 ps at FF) whose buffer the ECO's hold repair had backed out and on trial-folder artifacts (record, synthesized netlist missing, rerun passing); B to its first ECO round, 481.4 ps and 59.6 ps
     - +31.0 (A)
     - 0.0
     - -4.1 (A, FF)
     - 0
     - 0 router, drc pass (A)
     - 9,361.6 (A)
     - r40_lvt_tree_trial
   * - r41
     - cea4ba8, clean clone
     - LVT clock tree and the ECO's own hold cells: A SIGNOFF PASS (28), mean insertion at SS 496.4 ps (goal 505.7, met), skew 57.4 ps, 1,199 tree hold cells, 34.52 mW, 72,992 placed; B SIGNOFF FAIL on a clock-pin slew (65.4 ps at TT, limit 60) and a signal slew (352.7 ps at SS, limit 320), mean insertion 487.0 ps, 904 tree hold cells; not a release
     - +30.6 (A), +25.6 (B)
     - 0.0
     - +6.1 (A, FF), +5.0 (B, SS)
     - 0
     - 0 router, drc pass
     - 9,366.0 (A)
     - r41_lvt_tree_run
   * - r42
     - ce8a2ea on r41's placed databases (trial)
     - clock sizing rounds until one changes nothing, and the ECO's slew repair by the timer's instance: B's far clock pin buffered at the tree stage, its register driver sized up in the first ECO round; B's final database read 43.1 ps worst clock-pin slew at TT and no signal pin over 320 ps at SS (flow query); B's sign-off passed 24 checks, clocks and electrical among them, five unfinished at commit, no verdict read, mean insertion 485.1 ps, skew 58.5 ps; A SIGNOFF PASS (28), setup +30.8 ps, 34.53 mW, 72,994 placed, mean insertion 494.5 ps, skew 44.9 ps
     - +31.1 (A), +30.2 (B), flow
     - 0.0
     - +6.0 (A, FF), +5.0 (B, FF), flow
     - 0
     - 0 router
     -
     - r42_sizing_and_slew_trial
   * - r43
     - 1c94fa3
     - five port faults mended (new freeze), the faults run added; clean run of both revisions with the flow of ce8a2ea: A SIGNOFF PASS (27), B SIGNOFF PASS (28), mean insertion at SS 473.0 and 479.3 ps, skew 51.2 and 51.8 ps, 1,240 and 845 tree hold cells, 34.52 and 33.96 mW; release 1.3
     - +30.7 (A), +30.3 (B)
     - 0.0
     - +5.2 (A, FF), +5.4 (B, FF)
     - 0
     - 0 router, drc pass
     - 9,407.0 (A)
     - r43_port_fault_mends
   * - r44
     - f780c8b (RTL of 1c94fa3), bench outside the repository
     - no flow stage: 121,659 pages measured the level page start (transfer 21 to 34 cycles after the last level beat with row 0 alone, 23 with no level section), the rows that join the marked segment (1 cycle per piece) and STATUS.BUSY after a short selection page (level decoder busy up to 1,297 cycles after the close); documents only
     -
     -
     -
     -
     -
     -
     - r44_level_page_start
   * - r45
     - 470e78e (RTL of 1c94fa3), bench outside the repository
     - no flow stage: 23 directed pages and 11,442 random page pairs measured the marked segment's later pieces (the first selected row's own included, 1 cycle each up to the first change of definedness, and 1 more at the segment's end; none when the row after it is an unselected row of its line; 533 cycles for 300 rows of two entries all selected); documents only
     -
     -
     -
     -
     -
     -
     - r45_marked_segment_pieces

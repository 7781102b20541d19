Runs
====

Each row is one run of the flow on the full-size design. Timing is
functional mode at the slow corner (SS, 0.63 V, 100 C) with 5% derates, the
locked uncertainty, ideal clocks and placement parasitics, until r07. From
r08 on, runs are timed by the sign-off command on the routed layout with
its own extraction, except r09, whose figures are the layout tool's final
report. Setup and hold slack that touches the SRAM macros rests on their
typical-only views and is an estimate. Hold, routing overflow and DRC are not reached at placement
and stand as dashes. Overflow is that of the first global route. Runs that
stopped at global route give the layout tool's slack at the end of that stage.
Cells are counted at synthesis, macros included; area is the placed design
area (standard cells and macros), or the final one for runs that reached GDS.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - change
   * - r01
     - daefef6
     - placement
     - -102.4
     - -1,595.5
     - \-
     - \-
     - \-
     - 47,440
     - 24,767
     - first full-size run
   * - r02
     - daefef6
     - placement, no channel fences
     - -26.9
     - -83
     - \-
     - \-
     - \-
     - 47,440
     - \-
     - fences cost 75 ps
   * - r03
     - 7c03372
     - placement
     - -69.6
     - -515.9
     - \-
     - \-
     - \-
     - 51,083
     - 25,235
     - admit decision registered
   * - r04
     - 54c2ad7
     - placement
     - -130.3
     - -1,277.3
     - \-
     - \-
     - \-
     - 51,585
     - 25,313
     - entry register, bank enables
   * - r05
     - 54c2ad7, edited
     - placement
     - -154.3
     - -2,309.7
     - \-
     - \-
     - \-
     - 51,477
     - 25,653
     - 227 ps slew limit
   * - r06
     - 54c2ad7, edited
     - placement
     - -319.9
     - -2,007.2
     - \-
     - \-
     - \-
     - 51,477
     - 25,629
     - setup repair before legalization
   * - r07
     - 58815c9
     - placement
     - 0.0
     - 0.0
     - \-
     - \-
     - \-
     - 51,477
     - 25,762
     - setup repair after legalization
   * - r08
     - c5dff99
     - GDS, router not clean
     - +20.7
     - 0
     - +12.6 (FF)
     - 3 tracks
     - 512
     - 51,477
     - 26,684
     - first route, timed by the sign-off command
   * - r09
     - 7a612f4, before the repair stage
     - GDS
     - -44.7
     - -232.6
     - 0 (FF)
     - 3 tracks
     - 0
     - 51,477
     - 26,506
     - fixed outline, counter pin phase; timed by the layout tool
   * - r10
     - 7a612f4
     - GDS, whole sign-off run
     - +19.7
     - 0
     - +8.1 (FF)
     - 3 tracks
     - 0
     - 51,477
     - 26,547
     - repair on the routed layout; 546 pins over the slew limit
   * - r11
     - 646718c
     - GDS, whole sign-off run
     - +21.8
     - 0
     - +6.3 (FF)
     - 7 tracks
     - 0
     - 51,477
     - 26,831
     - test controls free in the layout steps; 5 slew and 4 clock slew pins over
   * - r12
     - 646718c with eight rounds of routed repair
     - GDS, slack and electrical checks
     - +20.5
     - 0
     - +6.3 (FF)
     - 7 tracks
     - 0
     - 51,477
     - 26,831
     - more rounds of routed repair; the same 5 slew pins
   * - r13
     - 646718c with buffers at far ports
     - routed repair, stopped
     - -20.3
     - -1,090
     - +5.5
     - 6 tracks
     - 0
     - 51,477
     - 26,943
     - buffers at 655 ports; repair did not converge
   * - r14
     - 646718c with leaf clusters bounded
     - GDS, layout tool's report
     - 0
     - 0
     - 0
     - 8 tracks
     - 0
     - 51,477
     - 26,862
     - clock leaves mended; 61 slew pins on AHB inputs
   * - r15
     - 1d5b2a3
     - GDS, whole sign-off run
     - -1.2
     - -2.3
     - +8.9 (FF)
     - 2 tracks
     - 0
     - 51,477
     - 26,755
     - AHB pins spread, leaf clusters bounded; 1 slew pin over
   * - r16
     - 1d5b2a3 with a 15 ps repair margin
     - routed repair, stopped
     - +14.2
     - 0
     - +8.3
     - 2 tracks
     - 0
     - 51,477
     - \-
     - 57 pins at the repair's slew limit; taken back
   * - r17
     - 27b94fd before the glue rules were narrowed
     - global route, stopped
     - -14.7 (layout tool)
     - -245.8
     - \-
     - 13 tracks
     - \-
     - 51,477
     - \-
     - port budgets by corner; AHB port buffers still 65 um from their pins
   * - r18
     - 27b94fd with gates joined in every region
     - placement, stopped
     - -120.8 (layout tool)
     - -47,770
     - \-
     - \-
     - \-
     - 51,477
     - 25,986
     - bank select drawn into the channels
   * - r19
     - 27b94fd with the release queue's gates joined
     - clock tree, stopped
     - -154.1 (layout tool)
     - -38,022
     - \-
     - \-
     - \-
     - 51,477
     - \-
     - counter to release record paths through the west column
   * - r20
     - 27b94fd
     - GDS, whole sign-off run
     - +17.9
     - 0
     - +13.4 (FF)
     - 10 tracks
     - 0
     - 51,477
     - 26,674
     - SIGNOFF PASS
   * - r21
     - 27b94fd with a fresh route after repair
     - GDS, layout tool's report
     - 0
     - 0
     - 0
     - 9 tracks
     - 0
     - 51,477
     - 26,674
     - not taken; overflow 9 against 10
   * - r22
     - 27b94fd with chains joined and the macro extension
     - global route
     - -1.3 (layout tool)
     - -2.9
     - 0
     - 22 tracks
     - \-
     - 51,477
     - 26,442
     - not taken; 161 tracks at the stage's end
   * - r23
     - 27b94fd with macro pin drivers joined
     - global route
     - -0.2 (layout tool)
     - -0.2
     - 0
     - 33 tracks
     - \-
     - 51,477
     - 26,516
     - not taken; 25 tracks at the stage's end
   * - r24
     - 27b94fd with the macro extension
     - GDS, layout tool's report
     - 0
     - 0
     - 0
     - 4 tracks
     - 0
     - 51,477
     - 26,613
     - not taken; 3 tracks at the stage's end (r20: 4)
   * - e01
     - ECO on r20's closed layout, b770c20
     - GDS, sign-off from frozen to slack
     - +10.4
     - 0
     - +9.7 (FF)
     - \-
     - 0
     - 51,431
     - 26,695
     - window generation check, 127 cells patched, 13 cells moved
   * - r25
     - cbc52a3's flow, gates moved before the tree, one macro gcell, no spares
     - global route, layout tool's report
     - -1.1
     - \-
     - 0
     - 10 tracks
     - \-
     - 51,336
     - \-
     - first power-recovered layout; 1,502 buffers below gates removed
   * - r26
     - r25 with trees on the clock ports alone
     - clock tree, layout tool's report
     - -145
     - \-
     - \-
     - \-
     - \-
     - 51,336
     - \-
     - skew 283 ps, clock slew 338 ps at SS; stopped
   * - r27
     - r25 with spare cells, 45 um clusters, two macro gcells
     - clock tree, layout tool's report
     - -173
     - \-
     - \-
     - \-
     - \-
     - 51,336
     - \-
     - port registers 47.7 ps from the mean, clock slew 179 ps; r27b with 30 um: 10 tracks
   * - r28
     - r27b with the 40 um span limit
     - GDS, sign-off power check alone
     - 0
     - 0
     - 0
     - 5 tracks
     - \-
     - 51,336
     - \-
     - 124.46 mW, trunk of 722 buffers
   * - r29
     - r28 with the first channel 20 um wide and its glue inside
     - global route, layout tool's report
     - \-
     - \-
     - \-
     - 378 tracks
     - \-
     - 51,336
     - \-
     - not taken
   * - r30
     - r28 with a gap west of the first pair
     - global route, layout tool's report
     - \-
     - \-
     - \-
     - 9 tracks
     - \-
     - 51,336
     - \-
     - not taken; 8 tracks at the stage's end
   * - r31
     - cbc52a3, gates moved after the tree
     - GDS, whole sign-off
     - +8.8
     - 0
     - +8.5 (FF)
     - 4 tracks
     - 0
     - 51,336
     - 25,922
     - 123.97 mW; frozen failed, 130 pins 0.72 um off
   * - r32
     - r28 with the padding above ungated registers removed
     - GDS, layout tool's report
     - -32.5
     - -4,431.8
     - 0
     - 10 tracks
     - \-
     - 51,336
     - \-
     - not taken
   * - r33
     - r31 with e01's pins and a fresh global route
     - GDS, layout tool's report
     - -4.4
     - -4.4
     - 0
     - 4 tracks
     - \-
     - 51,336
     - \-
     - completion input path; not taken
   * - r34
     - 42513b1, routed repair aimed at 15 ps
     - GDS, whole sign-off
     - +10.6
     - 0
     - +8.9 (FF)
     - 4 tracks
     - 0
     - 51,336
     - 26,014
     - par_lp: 124.02 mW, goal missed by 0.02 mW
   * - r35
     - eeef9d3, threshold recovery after the routed repair
     - GDS, whole sign-off
     - +4.4
     - 0
     - +8.9 (FF)
     - 4 tracks
     - 0
     - 51,336
     - 26,014
     - par_lp: 123.91 mW, 12,845 cells one flavour up, SLVT 6.4%
   * - r36
     - 45f1db7, drive-strength recovery after the routed repair
     - GDS, whole sign-off
     - +4.4
     - 0
     - +8.9 (FF)
     - 4 tracks
     - 0
     - 51,336
     - 25,841
     - par_lp: 123.88 mW, 7,592 cells one size down, 10,133 one flavour up, SLVT 7.9%
   * - r37
     - 062b658, edit session before each repair round
     - GDS, whole sign-off
     - +0.9
     - 0
     - +8.5 (FF)
     - 4 tracks
     - 0
     - 51,336
     - 25,798
     - par_lp: 123.87 mW, stage end 5 tracks (1,492 in r36)
   * - r38
     - r36 with a channel for each bank, fenced whole
     - global route
     - -149.3
     - -24,950.9
     - \-
     - 25 tracks
     - \-
     - 51,336
     - \-
     - stage end 184; stopped
   * - r39
     - r38 with 3.5 um register strips
     - eco stage
     - -82.5
     - \-
     - \-
     - 4 tracks
     - \-
     - 51,336
     - \-
     - routed repair made no round; not taken
   * - r40
     - r36's pairs with 3.5 um register strips
     - global route
     - -97.2
     - -26,830.6
     - \-
     - 6 tracks
     - \-
     - 51,336
     - \-
     - stage end 19; not taken
   * - r41
     - r36 with the gates beside the registers in the channels
     - global route
     - -61.5
     - -4,462.2
     - \-
     - 16 tracks
     - \-
     - 51,336
     - \-
     - stage end 10; not taken
   * - r42
     - r36 with macro M6 straps at 10.8 um
     - global route
     - 0.0
     - 0
     - \-
     - 27 tracks
     - \-
     - 51,336
     - \-
     - stage end 369; not taken
   * - r43
     - r38 with r41's gates
     - global route
     - -150.6
     - -13,805.9
     - \-
     - 4 tracks
     - \-
     - 51,336
     - \-
     - stage end 12; not taken
   * - r44
     - first channel 20 um, pairs moved east
     - global route
     - \-
     - \-
     - \-
     - 19 tracks
     - \-
     - 51,336
     - \-
     - stopped during the stage
   * - r45
     - r44 with r41's gates
     - global route
     - 0.0
     - 0
     - \-
     - 9 tracks
     - \-
     - 51,336
     - \-
     - 6 at counter 0; not taken
   * - r46
     - r45 with a 24 um first channel
     - global route
     - -3.2
     - -28.1
     - \-
     - 14 tracks
     - \-
     - 51,336
     - \-
     - stage end 321; not taken
   * - r47
     - r45 with r42's straps
     - global route
     - -48.4
     - -5,682.2
     - \-
     - 5 tracks
     - \-
     - 51,336
     - \-
     - all at counter 0; not taken
   * - r48
     - first channel 20 um from the gap, gates, edit session
     - global route
     - -94.4
     - -19,714.2
     - \-
     - 21 tracks
     - \-
     - 51,336
     - \-
     - stage end 19; not taken
   * - r49
     - r48 with an 18 um first channel
     - global route
     - 0.0
     - 0
     - \-
     - 10 tracks
     - \-
     - 51,336
     - \-
     - stage end 9; not taken
   * - r50
     - a1b4e94, counter macros back to back
     - GDS, whole sign-off
     - +10.9
     - 0
     - +7.6 (FF)
     - 2 tracks
     - 0
     - 51,336
     - 25,692
     - par_lp: 123.72 mW, stage end 1 track, no threshold swap, SLVT 13.7%
   * - r51
     - r45 with the counters back to back
     - global route
     - -6.6
     - -6.6
     - \-
     - 3 tracks
     - \-
     - 51,336
     - \-
     - stage end 2; not taken
   * - r52
     - r50 with the configuration registers in the west column
     - global route
     - \-
     - \-
     - \-
     - 3,039 tracks
     - \-
     - 51,336
     - \-
     - stopped on congestion; not taken
   * - r53
     - r50 with them in the AHB region
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 51,336
     - \-
     - legalization failed; not taken
   * - r54
     - r50, routability-driven placement
     - global route
     - -16.5
     - -55.7
     - \-
     - 3 tracks
     - \-
     - 51,336
     - \-
     - stage end 3; not taken
   * - r55
     - r50, banks 2.16 um below the north edge
     - global route
     - -16.1
     - -225.7
     - \-
     - 31 tracks
     - \-
     - 51,336
     - \-
     - stage end 17; not taken
   * - r56
     - r50, write bus drivers in the first channel
     - global route
     - -41.0
     - -372.7
     - \-
     - 1 track
     - \-
     - 51,336
     - \-
     - stage end 1, at bank 6; placement +10.8 ps; not taken
   * - r57
     - r50, write bus drivers in the AHB region
     - global route
     - -111.4
     - \-
     - \-
     - 1 track
     - \-
     - 51,336
     - \-
     - stage end 1; not taken
   * - r58
     - r50, a gap west of the first pair
     - global route
     - -0.1
     - -0.1
     - \-
     - 6 tracks
     - \-
     - 51,336
     - \-
     - stage end 5, at the counters; not taken
   * - r59
     - r58 with r56's bus drivers
     - global route
     - -112.2
     - -18,481.5
     - \-
     - 9 tracks
     - \-
     - 51,336
     - \-
     - stage end 7; not taken
   * - r60
     - r56 with a 4.32 um street above the banks
     - global route
     - 0.0
     - 0
     - \-
     - 7 tracks
     - \-
     - 51,336
     - \-
     - stage end 3; not taken
   * - r61
     - r60 with the write bus kept to M2 to M5
     - global route
     - -121.5
     - -1,781.0
     - \-
     - 11 tracks
     - \-
     - 51,336
     - \-
     - stage end 2,797; not taken
   * - r62
     - r50, descriptor region 8 um wide
     - global route
     - 0.0
     - 0
     - \-
     - 11 tracks
     - \-
     - 51,336
     - \-
     - stage end 3; not taken
   * - r63
     - r62 with r56's bus drivers
     - global route
     - -135.7
     - -56,855.9
     - \-
     - 9 tracks
     - \-
     - 51,336
     - \-
     - stage end 4; not taken
   * - r64
     - r50, outer gaps 17.28 um, middle gap 9.07 um
     - global route
     - -1.3
     - -1.3
     - \-
     - 6 tracks
     - \-
     - 51,336
     - \-
     - stage end 3; not taken
   * - r65
     - r64 with r56's bus drivers
     - global route
     - -95.8
     - -21,171.4
     - \-
     - 8 tracks
     - \-
     - 51,336
     - \-
     - stage end 4; not taken
   * - r66
     - r50 with side-input drivers taken back, 15 ps
     - GDS, whole sign-off
     - -7.2
     - -7.2
     - +7.6 (FF)
     - 2 tracks
     - 0
     - 51,336
     - 25,692
     - par_lp: SIGNOFF FAIL on setup, 9,806 threshold swaps, SLVT 8.0%, 123.65 mW
   * - r67
     - 31d2114, the threshold recovery at 30 ps
     - GDS, whole sign-off
     - +10.9
     - 0
     - +7.6 (FF)
     - 2 tracks
     - 0
     - 51,336
     - 25,692
     - par_lp: 123.67 mW, 8,256 threshold swaps, SLVT 9.2%; release 1.1
   * - r68
     - r67, write bus drivers in the first channel (r56 again)
     - global route
     - -41.0
     - -372.7
     - \-
     - 1 track
     - \-
     - 51,336
     - \-
     - stage end 1, at bank 6's pin edge; not taken
   * - r69
     - r68 with the channels' own gates in their groups
     - global route
     - -103.6
     - -14,543.2
     - \-
     - 3 tracks
     - \-
     - 51,336
     - \-
     - stage end 3, at bank 1; first route wirelength -10%; not taken
   * - r70
     - r67 with the channels' own gates in their groups
     - global route
     - -10.9
     - -10.9
     - \-
     - 24 tracks
     - \-
     - 51,336
     - \-
     - stage end 10, at bank 1's east edge; not taken
   * - r71
     - r69 with the bank macros counted in their channels
     - global route
     - -68.4
     - -8,728.7
     - \-
     - 27 tracks
     - \-
     - 51,336
     - \-
     - stage end 9; not taken
   * - r72
     - r70 with the bank macros counted in their channels
     - global route
     - -112.8
     - -29,848.0
     - \-
     - 19 tracks
     - \-
     - 51,336
     - \-
     - stage end 4; not taken
   * - r73
     - r71 with the write bus split by channel
     - global route
     - -78.4
     - -24,194.2
     - \-
     - 7 tracks
     - \-
     - 51,336
     - \-
     - stage end 4; not taken
   * - r74
     - r68 with the write bus split by channel
     - global route
     - 0.0
     - 0
     - \-
     - 4 tracks
     - \-
     - 51,336
     - \-
     - stage end 1, below bank 1; not taken
   * - r75
     - r74 with the split buffers kept, bank macros counted
     - global route
     - -145.5
     - -38,342.1
     - \-
     - 8 tracks
     - \-
     - 51,336
     - \-
     - stage end 5; not taken
   * - r76
     - r74 with the split buffers kept
     - global route
     - -145.5
     - -29,893.7
     - \-
     - 9 tracks
     - \-
     - 51,336
     - \-
     - stage end 6; not taken
   * - r77
     - r68 with the last channel's own gates in its group
     - global route
     - -122.7
     - -34,297.7
     - \-
     - 4 tracks
     - \-
     - 51,336
     - \-
     - stage end 4; not taken
   * - r78
     - r67 with 0.16 um M6 supply straps
     - global route
     - -10.1
     - -10.7
     - \-
     - 15 tracks
     - \-
     - 51,336
     - \-
     - stage end 11; not taken
   * - r79
     - r67 with the M6 straps alternating VDD and VSS
     - global route
     - 0.0
     - 0
     - \-
     - 10 tracks
     - \-
     - 51,336
     - \-
     - stage end 7; not taken
   * - r80
     - r79 with 0.16 um M6 straps
     - global route
     - 0.0
     - 0
     - \-
     - 18 tracks
     - \-
     - 51,336
     - \-
     - stage end 12; not taken
   * - r81
     - r67 with soft window channel regions
     - global route
     - 0.0
     - 0
     - \-
     - 2 tracks
     - \-
     - 51,336
     - \-
     - stage end 1; the same layout as r67; not taken
   * - r82
     - r67 without window channel regions
     - global route
     - -123.2
     - -39,403.5
     - \-
     - 7 tracks
     - \-
     - 51,336
     - \-
     - stage end 12, at bank 0's west edge; first route wirelength -22%; not taken
   * - r83
     - r67 with each window pair's region over the pair and half of each gap
     - global route
     - -135.8
     - -45,803.8
     - \-
     - 20 tracks
     - \-
     - 51,336
     - \-
     - stage end 52, below the bank row and at the counters; not taken
   * - r84
     - r67 with the window channel regions dropped after the first global placement
     - GDS, slack, electrical and power checks
     - +0.5
     - 0
     - +13.5 (FF)
     - 0 tracks
     - \-
     - 51,336
     - \-
     - stage end 4, route stage 1; bank registers left the channels; 123.82 mW; not taken
   * - r85
     - r84 with the bank registers held in the channels
     - GDS, slack, electrical and power checks
     - +9.8
     - 0
     - +11.5 (FF)
     - 1 track
     - \-
     - 51,336
     - \-
     - stage end 14, route stage 2, below the bank row; 123.50 mW; not taken
   * - r86
     - r85 with the channels' density capped at 40%
     - global route
     - 0.0
     - 0
     - \-
     - 3 tracks
     - \-
     - 51,336
     - \-
     - stage end 6; not taken
   * - r87
     - r85 with a full global route at the global route stage's end
     - global route
     - -5.9
     - -12.4
     - \-
     - 1 track
     - \-
     - 51,336
     - \-
     - stage end 2, below the bank row; not taken
   * - r88
     - r87 with a street of 30% density below the bank row
     - global route
     - -5.5
     - -43.1
     - \-
     - 6 tracks
     - \-
     - 51,336
     - \-
     - stage end 7, at the counters, the top row and below the bank row; not taken
   * - r89
     - c85f086, the admit bound, r67's settings
     - GDS, sign-off slack, electrical and power
     - -14.5
     - -168
     - \-
     - 7 tracks
     - \-
     - 51,287
     - 26,105
     - seg2_valid's and seg7_valid's gates in the AHB region; 7 pins over the slew limit; not taken
   * - r90
     - ec6cd7d, r89 with gates at pins on other edges kept out of the west regions
     - GDS, whole sign-off
     - +18.1
     - 0
     - +10.6 (FF)
     - 6 tracks
     - 0
     - 51,287
     - 25,939
     - par_lp: 123.53 mW, 6,957 threshold swaps, SLVT 8.3%; release 1.2

Records of the runs that decided something stand beside this page:
``r01_first_placement.rst`` (r01 and r02) and ``r03_placed_timing.rst``
(r03 to r07, with the choice of ``SPLIT_FANOUT``) and
``r08_first_route.rst``, ``r09_fixed_outline.rst`` (r09 to r16) and
``r17_closure.rst`` (r17 to r21), with the sign-off command's summaries of
the whole runs on r11, r15 and r20 in ``r11_signoff.txt``,
``r15_signoff.txt`` and ``r20_signoff.txt``. The figures that the r20 run
recorded are in ``signoff.csv``, which the command writes.
``r22_overflow.rst`` records the cause of r20's global routing overflow and
the attempts r22 to r24. ``e01_generation_check.rst`` records the ECO of the
window generation check on the closed layout, and ``e01_signoff.txt`` the
whole sign-off runs on it. ``release_1_0.txt`` holds the release runs on both
layouts. ``r25_power_recovery.rst`` records the power-recovered layout
``par_lp`` (r25 to r36), ``r34_signoff.txt`` the whole sign-off runs on r31
and r34, and ``r35_signoff.txt`` and ``r36_signoff.txt`` those on r35 and r36
with their release runs and DRC draws. ``r37_overflow.rst`` records the
global route stage's edit session (r37), the attempts r38 to r53 on
``par_lp``'s first global route and the counter macros turned back to back
(r50), and ``r37_signoff.txt`` and ``r50_signoff.txt`` the sign-off runs on
r37 and r50. ``r54_overflow.rst`` records what crosses bank 1 on r50 and
the attempts r54 to r65 on its global routing overflow, whose settings stay
in the Makefile as switches that no layout sets. ``r66_vt_recovery.rst``
records the threshold recovery's fix (r66 and r67), and ``r67_signoff.txt``
the sign-off runs on r67, the layout of release 1.1. ``r68_overflow.rst``
records what the overflowing edges of r67 and r68 carry and the attempts r68
to r77, whose switches stay in the Makefile too. ``r78_overflow.rst`` records
r78 to r80, narrower and sparser M6 supply straps, whose switch stays there
as well, and ``r81_overflow.rst`` r81 to r83, the window channels' regions
made soft, left out or widened over the pairs, with a switch of the same
kind. ``r84_overflow.rst`` records r84 to r88, the window channels' regions
dropped after the first global placement, with the bank registers free or
held, a density cap in the channels or below the bank row and a full global
route at the stage's end, whose switches stay in the Makefile as well. ``r89_admit_bound.rst``
records r89 and r90, the admit bound laid into ``par_lp`` by a new run, and
``r90_signoff.txt`` the sign-off runs on r90, the layout of release 1.2. The
figures of ``par_lp`` in ``signoff.csv`` are those of the recorded r90 run.

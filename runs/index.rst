Runs
====

Every run that decided something has a row here and a record beside this file. Slack is at
SS with the constraints' 5% derates and 30 ps setup uncertainty. Placement runs have ideal
clocks and no setup repair. Figures of the top rest on the tile's placed abstract and on the
SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Commit
   * - r01
     - tile
     - placement
     - +100.7
     - 0
     - -8.1
     - not routed
     - not run
     - 1,420.9
     - 53.9%
     - a511e3d
   * - r02
     - tile
     - placement
     - +56.5
     - 0
     - -8.9
     - not routed
     - not run
     - 1,413.2
     - 53.6%
     - 945c8e5
   * - r03
     - top
     - placement
     - -72.0
     - -318.3
     - -3.1
     - not routed
     - not run
     - 2,803.4
     - 36.5%
     - d68ba75
   * - r04
     - top
     - placement
     - -52.8
     - -1,179.7
     - -3.2
     - not routed
     - not run
     - 2,817.9
     - 36.5%
     - eea5b21
   * - r05
     - top
     - placement
     - -198.0
     - -1,734.2
     - -3.1
     - not routed
     - not run
     - 2,866.7
     - 36.6%
     - 38ac424
   * - r06
     - top
     - placement
     - -326.8
     - -3,499.2
     - -4.0
     - not routed
     - not run
     - not read
     - not read
     - c72aa89 (first half)
   * - r07
     - top
     - placement
     - -177.7
     - -272.5
     - -3.6
     - not routed
     - not run
     - 3,087.8
     - 36.8%
     - 2c34ce6
   * - r08
     - top
     - placement
     - -11.1
     - -17.5
     - -5.1
     - not routed
     - not run
     - 3,139.9
     - 36.9%
     - not committed (bridge trial)
   * - r09
     - top
     - placement
     - -18.2
     - -18.2
     - -4.3
     - not routed
     - not run
     - 3,136.6
     - 36.9%
     - 9fcd211
   * - r10
     - tile
     - final, signed-off run 1
     - +132.7
     - 0
     - +14.8
     - 2 to 3 edges (found in r12)
     - 12 (V1.S.3)
     - 1,460.9
     - 55.4%
     - c5ab576
   * - r11
     - tile
     - final, partial sign-off
     - +108.5
     - 0
     - +10.3
     - 2 to 3 edges
     - 0
     - 1,460.3
     - 55.4%
     - 4090f23
   * - r12
     - tile
     - global route trials of the reserve
     - +84.8 / +95.2
     - 0
     - not run
     - 3 / 0
     - 0 after detailed route
     - not read
     - not read
     - 8f9e720
   * - r13
     - tile
     - final, full sign-off (OPEN)
     - +107.9 (sign-off +123.8)
     - 0
     - +10.9 (sign-off +11.9)
     - 0
     - 0
     - 1,461.3
     - 55.4%
     - 8f9e720
   * - r14
     - tile
     - final, 32-entry trial netlist
     - +96.6
     - 0
     - +7.7
     - 0
     - 0
     - 13,455 cells
     - 56.2%
     - 8f9e720
   * - r15
     - top
     - clock tree
     - -132.3
     - -7,195.1
     - -97.4
     - not routed
     - not run
     - 4,035.4
     - 37.9%
     - not committed (first tree)
   * - r16
     - top
     - detailed route
     - +42.4
     - 0
     - +4.7
     - 0
     - 255
     - 4,379.5
     - 38.3%
     - not committed
   * - r17
     - top
     - detailed route
     - +38.1
     - 0
     - +5.3
     - 0
     - 0
     - 3,743.3
     - 37.6%
     - not committed
   * - r18
     - top
     - final
     - +68.8
     - 0
     - +0.3
     - 0
     - 0
     - 3,543.1
     - 37.3%
     - not committed
   * - r19
     - top
     - final
     - +12.0
     - 0
     - +0.8
     - 0
     - 0
     - 3,429.3
     - 37.2%
     - 33fe6c8
   * - r20
     - top
     - final
     - +46.1
     - 0
     - +0.5
     - 0
     - 0
     - 3,500.3
     - 37.3%
     - 3d52b96
   * - r22
     - tile
     - full sign-off, SIGNOFF PASS
     - +123.8
     - 0
     - +11.9
     - 0
     - 0
     - 1,461.3
     - 55.4%
     - cb5e9b6
   * - r21
     - top
     - partial sign-off (slack, electrical, clocks, routing, placement, macros, grid)
     - +59.6
     - 0
     - +5.0
     - 0
     - 0 router markers, DRC not run
     - 3,500.3
     - 53.7% (of the rows)
     - 79ebf0b
   * - r23
     - top
     - full sign-off, SIGNOFF FAIL
     - +59.6 (r21)
     - 0
     - -43.0 (FF), -8.0 (TT)
     - 0
     - 33,661
     - 3,500.3
     - 37.3%
     - 6b5ca43
   * - r24
     - tile
     - full sign-off at 32 entries, SIGNOFF PASS
     - +126.7
     - 0
     - +13.4
     - 0
     - 0
     - 1,806.5
     - 59.1%
     - fb3644d
   * - r25
     - top
     - routed at 32 entries, grid, tree and hold reworked
     - +18.5
     - 0
     - +0.6 (FF), +7.9 (TT)
     - 0
     - not run
     - 3,561.1
     - 39.9%
     - fb3644d
   * - r26
     - top
     - full sign-off at 32 entries, SIGNOFF FAIL
     - +22.0
     - 0
     - -33.9 (FF), -22.4 (TT)
     - 0
     - 9
     - 3,561.1
     - 39.9%
     - fb3644d
   * - r27
     - both
     - make signoff from a clean checkout; tile PASS, top OPEN
     - +58.6
     - 0
     - -28.6 (FF), -15.1 (TT)
     - 0
     - 9
     - 3,515.6
     - 39.8%
     - 1b70de4
   * - r28
     - top
     - sign-off with the input hold margin, levels failed
     - -1.7
     - -2.2
     - -20.8 (FF), -6.7 (TT)
     - 0
     - 11
     - 3,551.6
     - 39.9%
     - 66181dc
   * - r29
     - top
     - full sign-off with the input hold margin, SIGNOFF OPEN
     - -1.7
     - -2.2
     - -20.8 (FF), -6.7 (TT)
     - 0
     - 11
     - 3,551.6
     - 39.9%
     - 66181dc
   * - r30
     - tile
     - seven-track tile, full sign-off, SIGNOFF FAIL (drc, record)
     - +119.9
     - 0
     - +13.0 (FF)
     - 0
     - 8
     - 1,811.2
     - 58.2%
     - 607c1a5
   * - r31
     - top
     - new outline, partial sign-off (slack, electrical, clocks, ir, sdc)
     - +36.0
     - 0
     - -12.5 (FF)
     - 0
     - not run
     - 3,337.1
     - 51.9%
     - 607c1a5
   * - r32
     - tile
     - seven-track tile with trimmed rail cuts, full sign-off, SIGNOFF PASS
     - +120.3
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 1,811.2
     - 58.2%
     - 104c858
   * - r33
     - top
     - M7 straps 5.4 um apart, stopped at global route
     - +9.5
     - 0
     - -7.1 (FF)
     - 0
     - not run
     - 
     - 51.9%
     - 89fb535
   * - r34
     - top
     - full sign-off started on a GDS streamed before the tile's rail-cut trim, stopped after LVS failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 89fb535
   * - r35
     - top
     - engine on one clock leaf, partial sign-off (slack, clocks)
     - +18.7
     - 0
     - -9.0 (FF)
     - 0
     - not run
     - 
     - 51.9%
     - be20c0e
   * - r36
     - top
     - OpenROAD extraction in the flow, partial sign-off (slack, clocks, electrical)
     - +33.8
     - 0
     - +3.1 (FF)
     - 0
     - not run
     - 
     - 52.0%
     - 5dbc813
   * - r37
     - top
     - full sign-off and project checks on the new outline, SIGNOFF FAIL (drc row, levels), open ir
     - +33.8
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 3,382.0
     - 52.0%
     - 5dbc813
   * - r38
     - tile
     - full sign-off on the timestamp-free GDS, SIGNOFF PASS
     - +120.3
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 1,811.2
     - 58.2%
     - 277edf1
   * - r39
     - top
     - levels item alone on the GDS of r37's layout, passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 277edf1
   * - r40
     - top
     - partial sign-off (grid, electrical, slack, ir, clocks), band straps from the SRAM halos
     - +45.3
     - 0
     - -0.6 (FF)
     - 0
     - not run
     - 3,370.4
     - 52.0%
     - a3beb59 with band straps
   * - r41
     - top
     - global route, stopped: DAC hold in the flow
     - +8.4
     - 0
     - -31.3 (FF)
     - 0
     - not run
     - 3,335.9
     - 51.9%
     - 78eea8c with the tile delay removed
   * - r42
     - top
     - routed; DAC nets rebuffered, die 95.580 um
     - +19.4
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 3,791.5
     - 52.4%
     - 39d9d80 with delay-cell port buffers
   * - r43
     - top
     - partial sign-off (grid, electrical, parasitics, slack, ir, clocks)
     - +32.6
     - 0
     - -0.3 (FF)
     - 0
     - not run
     - 3,431.8
     - 51.9%
     - 7eb2f16
   * - r44
     - top
     - partial sign-off and project checks
     - +37.5
     - 0
     - +2.8 (FF)
     - 0
     - not run
     - 3,409.0
     - 52.0%
     - e280f5a
   * - r45
     - top
     - slack and parasitics, project checks
     - +37.4
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 3,411.8
     - 52.0%
     - 5fb7578
   * - r46
     - both
     - clean-checkout make signoff at 5962d5c: tile PASS, top all items but the power record, 16 project checks pass
     - +37.4 (top)
     - 0
     - +6.9 (FF, top)
     - 0
     - 0
     - 3,411.8 (top)
     - 52.0%
     - 5962d5c
   * - r47
     - tile
     - release run, SIGNOFF PASS
     - +120.2
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 1,811.2
     - 58.2%
     - 83672ac
   * - r48
     - top
     - release run, SIGNOFF PASS
     - +37.4
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 3,411.8
     - 52.0%
     - 83672ac
   * - r49
     - both
     - timing views against flat routed timing, every port at SS and FF, before and after the 1 ps guard band
     - +37.4 (top)
     - 0
     - +6.9 (FF, top)
     - 0
     - not run
     - 3,411.8 (top)
     - 52.0%
     - 171a23e
   * - r50
     - both
     - make handoff: layouts rebuilt byte-equal, pins of both abstracts match, generated constraints give sign-off's slack
     - +37.4 (top)
     - 0
     - +6.9 (FF, top)
     - 0
     - not run
     - 3,411.8 (top)
     - 52.0%
     - 171a23e
   * - r51
     - top
     - layout and timing sign-off against the tile's hand-off views, all passing but goals (bench not run)
     - +37.4
     - 0
     - +6.9 (FF)
     - 0
     - not run
     - 3,411.8
     - 52.0%
     - 171a23e
   * - r52
     - both
     - clean-checkout make signoff at 954fb82 with --release: SIGNOFF PASS at both levels, hand-off built, 20 project checks pass (release 1.1)
     - +37.4 (top)
     - 0
     - +6.9 (FF, top)
     - 0
     - 0
     - 3,411.8 (top)
     - 52.0%
     - 954fb82
   * - r53
     - both
     - function checks with the power run: bench, coverage, gate-level simulation and mutants pass, mutants 104, 27 and 103 caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1b326ec
   * - r54
     - both
     - bench on the frozen RTL: ring checker, reset cases with start states, end of the sweep; reset_withdraw fails at 100, 61.7 and 37.3 ns (RTL fault), the 7-byte answer was a bench fault
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - c0d1283
   * - r55
     - top
     - functional ECO of the bridge on the released routed database, four rounds, last SIGNOFF PASS (txffe_eco) with 69 cells added, 46 removed, none moved
     - +37.6
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 3,417.3
     - 52.05%
     - 899476c
   * - r56
     - both
     - clean-checkout make signoff at 8b6c614 with --release: SIGNOFF PASS of txffe_tile, txffe and txffe_eco, ECO top handed off, 20 project checks pass (release 1.2)
     - +37.6 (ECO top)
     - 0
     - +6.5 (FF, ECO top)
     - 0
     - 0
     - 3,417.3 (ECO top)
     - 52.05%
     - 8b6c614
   * - r57
     - both
     - revision 2.0 layout with spare cells, partial sign-off (parasitics, slack) and the layout and timing checks
     - +19.2 (top)
     - 0
     - +4.6 (FF, top)
     - 0
     - 0
     - 3,428.1 (top), 1,823.7 (tile)
     - 52.07%, 58.61%
     - 104b020
   * - r58
     - both
     - make signoff with --record on the working build: SIGNOFF PASS of txffe_tile and txffe, 21 of 22 project checks (check-xprop lacked the tie-cell models)
     - +19.2 (top)
     - 0
     - +4.6 (FF, top)
     - 0
     - 0
     - 3,428.1 (top), 1,823.7 (tile)
     - 52.07%, 58.61%
     - 29e50de
   * - r59
     - both
     - clean-checkout make signoff at 9626f3f with --release: SIGNOFF PASS of txffe_tile and txffe, hand-off of both levels, 22 project checks pass (release 2.0)
     - +19.2 (top)
     - 0
     - +4.6 (FF, top)
     - 0
     - 0
     - 3,428.1 (top), 1,823.7 (tile)
     - 52.07%, 58.61%
     - 9626f3f
   * - r60
     - both
     - power of release 2.0 by group and class from run r59's sign-off power tables at TT, and the LVT share of cells and leakage at SS, TT and FF (no tool run)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9626f3f
   * - r61
     - top
     - bench with late synchronizer resolution: bounds restated for either resolution, exact outcomes held, two faults caught, mutant 9 shown equivalent (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7c9c7fe
   * - r62
     - top
     - proof of the bridge with every synchronizer free to resolve one edge late: two faults of the RTL at a slow ``tx_clk`` (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - f81a589
   * - r63
     - top
     - bridge proof: where the faults of r62 occur with and without late resolution, usage rules and a candidate flush fix (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d1bea37
   * - r64
     - top
     - bridge proof on revision 2.1's fix with every synchronizer free to be late: both faults gone at their settings, properties by clock ratio, and the longer flush bound (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - de472ac
   * - r65
     - top
     - metal-only ECO of revision 2.1 on release 2.0's final database (seven spares, 12 nets on M1 to M5), its equivalence proof, and SIGNOFF PASS of txffe_eco with --record on the working build
     - +19.2
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 3,428.1
     - 52.07%
     - 3a40159
   * - r66
     - both
     - clean-checkout make signoff at 5c7e8a5 with --release: SIGNOFF PASS of txffe_tile, txffe and txffe_eco; the top's hand-off and project checks again at 4c55672 after a make fix (release 2.1)
     - +19.2 (top)
     - 0
     - +4.6 (FF, top)
     - 0
     - 0
     - 3,428.1 (top), 1,823.7 (tile)
     - 52.07%, 58.61%
     - 4c55672
   * - r67
     - top
     - bridge proof on revision 2.2: the make targets read rtl/ and take revision 2.0's flush and revision 2.1's capture back by patches of formal/; the new retake property fails on revision 2.1 (steps 43 and 63) and stays open on revision 2.2 (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1839f92
   * - r68
     - top
     - bridge proof on revision 2.2 with the capture window in bridge_busy: the landing property fails at step 77 on a copy without the window and has no counterexample in bounded searches of rtl/ at four clock settings, and the retake property fails on rtl/ at any steady ratio (step 51) between two close tx resets (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 31157fa
   * - r69
     - both
     - clean-checkout make signoff at e67157f with --release: SIGNOFF PASS of txffe_tile and txffe on revision 2.2's new top layout beside release 2.0's tile, with the hand-off, power per corner and project checks (release 2.2)
     - +43.9 (top)
     - 0
     - +5.3 (FF, top)
     - 0
     - 0
     - 3,448.0 (top), 1,823.7 (tile)
     - 52.10%, 58.61%
     - e67157f
   * - r70
     - top
     - bridge proof on revision 2.3: property 10 (an access held behind a capture's retake) fails at step 61 on a copy that loads the later access at once and is undecided on rtl/ with PDR capped at 12 minutes, no search reaching a held access; properties 8 and 9 undecided at 6 minutes, property 8 failing at any steady ratio (step 51) as in r68 (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d3e60cf
   * - r71
     - both
     - clean-checkout make signoff at b2fdb23 with --release: SIGNOFF PASS of txffe_tile and txffe on revision 2.3's new top layout beside release 2.0's tile, with the hand-off and power per corner; the project's flat hold at FF misses by 0.2 ps on two lane_data inputs (release 2.3)
     - +31.4 (top)
     - 0
     - +3.6 (FF, top)
     - 0
     - 0
     - 3,449.9 (top), 1,823.7 (tile)
     - 52.10%, 58.61%
     - b2fdb23
   * - r72
     - both
     - clean-checkout make signoff at 179dd51 with --release: SIGNOFF PASS of txffe_tile and txffe, release 2.3's top through routing with its last hold repair counting the ports' hold from the flat reference of both levels (28 nets routed again), with the hand-off, power per corner and all 22 project checks passing, flat hold +4.8 ps at FF (release 2.3.1)
     - +31.4 (top)
     - 0
     - +4.7 (FF, top)
     - 0
     - 0
     - 3,455.2 (top), 1,823.7 (tile)
     - 52.11%, 58.61%
     - 179dd51
   * - r73
     - top
     - bench only: entry_bound at 4, 16 and 32 entries (make bench-sizes) passes, and fails at 4 and 16 on an engine that takes an update to entry CORR_ENTRIES; sign-off's faults item 7 of 7 with that fault added; the twelve main runs at 4 and 16 entries fail in vectors, adapt (4), reset_tx, reset_sweep and reset_both (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3ae445a

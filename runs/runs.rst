Runs
====

Each row is one run of a level's flow. For runs that stopped at placement, slacks are at the slow corner with
ideal clocks, OCV derates and the specification's uncertainty, before any repair after the tree. For routed runs
they are sign-off's worst slacks over every mode and corner, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - L1
     - partition, ``EB_DEPTH`` 8
     - 3692a48
     - placement
     - +24.9
     - 0
     - not reached
     - not reached
     - not reached
     - 14,943
     - 2,527
     - eb_depth.rst
   * - L2
     - partition, ``EB_DEPTH`` 12
     - 3692a48
     - placement
     - +30.5
     - 0
     - not reached
     - not reached
     - not reached
     - 18,546
     - 3,168
     - eb_depth.rst
   * - L3
     - partition
     - d9e6e66
     - placement
     - +31.5
     - 0
     - not reached
     - not reached
     - not reached
     - 18,904
     - 3,207
     - placement.rst
   * - L7
     - partition
     - a0b1b7c (database of L6)
     - sign-off again, on the GDS written anew
     - see partition_route.rst
     - 0
     - see partition_route.rst
     - 0
     - 0
     - 22,289
     - 3,570
     - partition_route.rst
   * - T1
     - top
     - 3835582
     - placement
     - -93.8
     - -1,204
     - not reached
     - not reached
     - not reached
     - 41,254
     - 6,536
     - placement.rst
   * - T2
     - top
     - 43d5327
     - placement
     - -90.8
     - -1,254
     - not reached
     - not reached
     - not reached
     - 42,014
     - 6,615
     - placement.rst
   * - T3
     - top
     - dde1b5d
     - placement
     - -20.7
     - -65
     - not reached
     - not reached
     - not reached
     - 41,791
     - 6,737
     - placement.rst
   * - T4
     - top
     - bab6ef5
     - placement
     - -55.1
     - -374
     - not reached
     - not reached
     - not reached
     - 41,582
     - 6,681
     - placement.rst
   * - L4
     - partition
     - 41860cf
     - GDS, sign-off
     - +8.2
     - 0
     - -55.9 (shift SS)
     - 0
     - 0
     - 21,947
     - 3,556
     - partition_route.rst
   * - L5
     - partition
     - a0b1b7c (before the shift-hold SDC)
     - GDS, sign-off
     - +9.0
     - 0
     - -31.5 (shift SS)
     - 0
     - 0
     - 21,920
     - 3,544
     - partition_route.rst
   * - L6
     - partition
     - a0b1b7c
     - GDS, SIGNOFF PASS
     - +9.2
     - 0
     - +3.1 (shift FF)
     - 0
     - 0
     - 22,289
     - 3,570
     - partition_route.rst
   * - T5
     - top
     - 41860cf
     - tree stage, stopped (RSZ-0060)
     - +46 after repair
     - 0
     - -76 left
     - not reached
     - not reached
     - about 52,000
     - not recorded
     - top_tree.rst
   * - T6
     - top
     - a0b1b7c
     - global route, stopped (SRAMs below clock gates)
     - +0.1 after repair
     - 0
     - met at the tree stage
     - overflow (not recorded)
     - not reached
     - about 53,000
     - not recorded
     - top_tree.rst
   * - T7
     - top
     - 6388933 with f6140fa RTL
     - global route, stopped (PHY port buffers)
     - +0.3 after repair
     - 0
     - -173 left
     - overflow at the north edge
     - not reached
     - not recorded
     - not recorded
     - top_tree.rst
   * - T8
     - top
     - 2f87a19 with f6140fa RTL
     - tree stage, stopped (DPL-0036)
     - +29.9 at placement
     - 0
     - 12,679 hold buffers
     - not reached
     - not reached
     - 41,161 at placement
     - 6,683 at placement
     - top_tree.rst
   * - T10
     - top
     - 4a56c25 with f6140fa RTL
     - global route with repair, hold repair unfinished
     - -60.9 after the global-route repair (flow mode, scan inputs)
     - -196
     - -119.5 while repairing
     - 0
     - not reached
     - 41,161 at placement
     - 6,683 at placement
     - top_tree.rst
   * - T11
     - top
     - 67a4c7c with f6140fa RTL
     - GDS, SIGNOFF FAIL (22 checks pass)
     - -76.2 (func SS)
     - -11,500
     - -53.6 (FF, both modes)
     - 0
     - 0
     - 51,933
     - 7,994
     - top_tree.rst
   * - E3
     - top, ECO on T11
     - a trial ECO script, not committed
     - GDS, sign-off stopped after its timing checks
     - -146.0 (func SS)
     - -22,720
     - -86.1 (FF, both modes)
     - 0
     - 1 left by the router
     - not read
     - not read
     - top_eco.rst
   * - L8
     - partition, in make signoff S1
     - 035c51e with f6140fa RTL
     - GDS, SIGNOFF PASS (27 checks pass)
     - +9.2 (func SS)
     - 0
     - +3.1 (FF, shift)
     - 0
     - 0
     - 22,289
     - 3,570
     - make_signoff.rst
   * - T12
     - top, in make signoff S1
     - 035c51e with f6140fa RTL
     - GDS, SIGNOFF FAIL (see record)
     - -56.4 (func SS)
     - -9,826
     - -61.9 (FF, both modes)
     - 0
     - 0
     - 51,471
     - 7,961
     - make_signoff.rst
   * - T13
     - top, tree stage on T14's placement
     - a trial of the tree stage, not committed
     - tree stage
     - +0.9 (placement estimates)
     - 0
     - -19.3 (placement estimates, 10 ps margin)
     - not reached
     - not reached
     - not read
     - not read
     - top_tree.rst
   * - E6
     - top, hold ECO on T12
     - a trial ECO script, not committed
     - GDS, sign-off's timing checks only
     - -142.5 (func SS)
     - -23,420
     - -47.8 (FF, both modes)
     - 0
     - 0
     - not read
     - not read
     - top_eco.rst
   * - E7
     - top, hold ECO on T12, touched nets only
     - a trial ECO script, not committed
     - detailed route crashed
     - not reached
     - not reached
     - not reached
     - not reached
     - 2.2 million in the first pass
     - not read
     - not read
     - top_eco.rst
   * - L9
     - partition, in make signoff S2
     - 44e8843 with f6140fa RTL
     - GDS, SIGNOFF PASS (27 checks pass)
     - +9.2 (func SS)
     - 0
     - +3.1 (FF, shift)
     - 0
     - 0
     - 22,289
     - 3,570
     - make_signoff.rst
   * - T14
     - top, in make signoff S2
     - 44e8843 with f6140fa RTL
     - GDS, SIGNOFF FAIL (record), else OPEN
     - -248.3 (func SS)
     - -88,950
     - -136.3 (SS, shift); -60.3 (FF, func)
     - 0
     - 0
     - 52,812
     - 8,048
     - make_signoff.rst
   * - E8
     - top, hold ECO on T14
     - a trial ECO script, not committed
     - GDS, sign-off's timing checks only
     - -224.2 (func SS)
     - -51,580
     - -90.7 (SS, shift); -82.6 (FF, func)
     - 0
     - 0
     - not read
     - not read
     - top_eco.rst
   * - L10
     - partition, in make signoff S3
     - 79697e5 with f6140fa RTL
     - GDS, SIGNOFF PASS (28 checks pass)
     - +12.0 (func SS)
     - 0
     - +3.3 (FF, shift)
     - 0
     - 0
     - 22,574
     - 3,591
     - make_signoff.rst
   * - T16
     - top, tree stage on T14's placement
     - a trial of a scripted clock trunk, not committed
     - tree stage, stopped in the repair
     - -197.0 before repair, -55.3 when stopped (placement estimates)
     - -154,210 before repair
     - not reached
     - not reached
     - not reached
     - not read
     - not read
     - top_tree.rst
   * - L11
     - partition, in make signoff S4
     - 2765bf4 with f6140fa RTL
     - GDS, SIGNOFF FAIL (26 pass; constrained and record fail)
     - +12.0 (func SS)
     - 0
     - +3.3 (FF, shift)
     - 0
     - 0
     - 22,574
     - 3,591
     - make_signoff.rst
   * - T15
     - top, in make signoff S4
     - 2765bf4 with f6140fa RTL
     - GDS, SIGNOFF FAIL (21 pass; grid, constrained, levels, goals, record fail; ir, slack, clocks, electrical open)
     - -197.1 (func SS)
     - -66,290
     - -32.7 (SS), -95.3 (FF)
     - 0
     - 0
     - 54,023
     - 8,127
     - make_signoff.rst
   * - E13
     - top, hold ECO on T15
     - 0868ad8 (flow/sandpoint/eco.tcl)
     - detailed route of the changed nets, stopped on 2,044 broken nets
     - -197.1 before (own extraction)
     - -66,272 before
     - -32.7 (SS), -95.3 (FF) before
     - not read
     - not reached
     - not read
     - not read
     - top_eco.rst
   * - L12
     - partition, in make signoff S5
     - 07d95b7 with f6140fa RTL
     - GDS and views; stopped by a machine restart before its sign-off was read (build folder lost)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - make_signoff.rst
   * - T17
     - top, in make signoff S5
     - 07d95b7 with f6140fa RTL
     - global-route hold repair, stopped by a machine restart
     - +0.43 (global route, after its setup repair)
     - not read
     - -112.0 before repair (global route)
     - not read
     - not reached
     - not read
     - not read
     - clock_leaves.rst
   * - T18
     - top, tree trial on T17's placement
     - 07d95b7 with the leaf clustering of 09093ba
     - global-route hold repair, stopped by a machine restart
     - -3.5 (global route, after its setup repair)
     - not read
     - -78.3 before repair (global route)
     - not read
     - not reached
     - not read
     - not read
     - clock_leaves.rst
   * - E14
     - top, hold ECO on T15 with the extraction in a session of its own
     - 36358e1 (flow/sandpoint/eco.tcl)
     - stopped by a machine restart in its extraction session
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - top_eco.rst
   * - L13
     - partition, in make signoff S6
     - 09093ba with f6140fa RTL
     - GDS and views; SIGNOFF FAIL (27 pass; constrained on a pending row left with nothing under it), SIGNOFF PASS (28) at 411bab7 on the same files
     - +12.0 (func SS)
     - 0
     - +3.3 (FF, shift)
     - 0
     - 0
     - 22,574
     - 3,591
     - make_signoff.rst
   * - T19
     - top, in make signoff S6
     - 09093ba with f6140fa RTL
     - GDS; SIGNOFF FAIL (20 pass; gatesim, routing, lvs, constrained, levels, record fail; grid, ir, slack, clocks, electrical open)
     - -162.5 (func SS)
     - -59,133
     - +3.2 (SS), -44.4 (FF)
     - 0
     - 0 (router), DRC pass
     - 52,606
     - 8,015
     - make_signoff.rst
   * - E15
     - top, hold ECO on T19
     - 09093ba (flow/sandpoint/eco.tcl)
     - detailed route of 365 changed nets, clean; final report stopped on the PHY strip defect (PSM-0069)
     - -163.7 after (own extraction)
     - -59,635 after
     - +13.7 (SS), -37.5 (FF) after
     - not read
     - 0 router violations
     - not read
     - not read
     - top_eco.rst
   * - C1
     - top, tree-stage trial on S7's placement
     - 2c84d59 with clock gate copies and SRAM tap buffers
     - tree stage and its repair, then global route without repair
     - -0.4 after the tree's repair (estimate); -366 on global route before repair
     - -193,926 on global route before repair
     - -73.8 on global route before repair
     - not read (no repair)
     - not reached
     - not read
     - not read
     - clock_gates.rst
   * - L14
     - partition, in make signoff S7
     - 2c84d59 with f6140fa RTL
     - GDS and views; SIGNOFF PASS (28)
     - +12.0 (func SS)
     - 0
     - +3.3 (FF, shift)
     - 0
     - 0
     - 22,574
     - 3,591
     - make_signoff.rst
   * - T20
     - top, in make signoff S7
     - 2c84d59 with f6140fa RTL
     - GDS; SIGNOFF FAIL (23 pass; grid, routing, ir, lvs fail only on pending rows with nothing left under them; gatesim, slack, clocks, electrical open)
     - -162.5 (func SS)
     - -59,113
     - +3.2 (SS), -44.4 (FF)
     - 0
     - 0 (router), DRC pass
     - 52,606
     - 8,015
     - make_signoff.rst
   * - E16
     - top, hold ECO on T20
     - 2c84d59 (flow/sandpoint/eco.tcl)
     - GDS; sign-off of its result from a scratch configuration: 26 pass; gatesim, slack, clocks, electrical, record fail
     - -163.7 (func SS)
     - -59,620
     - -1.1 (SS, shift), -37.5 (FF)
     - not read
     - 0 (router), DRC pass
     - not read
     - not read
     - top_eco.rst
   * - E17b, E17c
     - top, ECO on T21 with the SLVT swap and slew buffers (E17c also clock pin buffers)
     - 8747303 with flow/sandpoint/eco.tcl of 68cf45d before its last edits
     - GDS (flow's final report passes the grid); not signed off
     - -29.4 (SS, the stage's extraction)
     - -29.4
     - -15.4 (SS, PHY inputs left alone), -26.0 (FF)
     - not read
     - 0 (router)
     - not read
     - not read
     - top_eco.rst
   * - E17d
     - top, the ECO's edit step of 68cf45d on T21
     - 68cf45d
     - edit step (route running while written)
     - -27.0 after the swap (SS)
     - -27.0
     - not read
     - not read
     - not read
     - not read
     - not read
     - top_eco.rst
   * - C2, C3
     - top, tree-step trials on S9's placement
     - b2266fb with ``-delay_buffer_derate 0`` (C2) or ``-no_insertion_delay`` (C3)
     - tree step; C2 equal to S9, C3 stopped (partition pins 170 ps late)
     - not read
     - not read
     - not read
     - not reached
     - not reached
     - not read
     - not read
     - partition_clock.rst
   * - C5
     - top, tree-stage trial on S9's placement
     - b2266fb with a partition clock trunk
     - tree stage and its repair, then global route without repair
     - -0.6 after the tree's repair (estimate); -529 on global route before repair
     - -334,888 on global route before repair
     - -134.3 on global route before repair
     - not read (no repair)
     - not reached
     - not read
     - not read
     - partition_clock.rst
   * - C6
     - top, tree-stage trial on S9's placement
     - b2266fb with the partition pins on tap buffers, repair left out
     - tree stage; global route ended on congestion (GRT-0116)
     - not read
     - not read
     - not read
     - congestion, not judged
     - not reached
     - not read
     - not read
     - partition_clock.rst
   * - C7
     - top, tree-stage trial on S10's placement
     - 8747303 with ``-no_insertion_delay`` and a partition trunk
     - stopped in the tree step (EST-0104)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - not read
     - partition_clock.rst
   * - L15
     - partition, in make signoff S9
     - b2266fb with f6140fa RTL
     - GDS and views; SIGNOFF PASS (28), netlist equal to L14's
     - +12.0 (func SS)
     - 0
     - +3.3 (FF, shift)
     - 0
     - 0
     - 22,574
     - 3,591
     - make_signoff.rst
   * - T21
     - top, in make signoff S9
     - b2266fb with c249460 and 60e0329 RTL
     - GDS; SIGNOFF FAIL (26 pass; gatesim fails only on its emptied pending row, record on T19's figures; slack, clocks, electrical open)
     - -47.4 (func SS)
     - -2,087
     - -14.5 (SS), -26.1 (FF)
     - 0
     - 0 (router), DRC pass
     - 54,695
     - 8,443
     - make_signoff.rst
   * - L16
     - partition, in make signoff S10
     - 8747303
     - GDS; SIGNOFF PASS (28 passed)
     - +12.0 (func SS)
     - 0
     - +3.3 (shift FF)
     - 0
     - 0 (router), DRC pass
     - 22,574
     - 3,591
     - make_signoff.rst
   * - T22
     - top, in make signoff S10 (ECO of 61e5995 and 3a1230b)
     - 8747303 with c249460 and 60e0329 RTL
     - GDS after the ECO; sign-off not finished (slack, electrical open; clocks met)
     - -148.7 (func SS, two scan input paths)
     - -190
     - -6.2 (SS), -12.5 (FF), shift -22.2 (SS)
     - 0
     - 0 (router), DRC pass
     - not read
     - not read
     - make_signoff.rst
   * - E18
     - top, ECO of 3c30af3 on T22, scratch sign-off
     - 3c30af3
     - GDS; sign-off stopped in its fault check (slack open on 3 endpoints, record on T19's figures)
     - met (0.0 at a borrowing lockup latch)
     - 0
     - -12.5 (func FF, 3 endpoints)
     - 0
     - 0 (router), DRC pass
     - 53,845
     - 8,362
     - top_eco.rst
   * - L17
     - partition, in make signoff S11
     - f74cbbb
     - GDS; SIGNOFF PASS (28 passed)
     - +12.0 (func SS)
     - 0
     - +3.3 (shift FF)
     - 0
     - 0 (router)
     - 22,574
     - 3,591
     - make_signoff.rst
   * - T23
     - top, in make signoff S11 (stages after placement at 3c30af3, ECO at 39345c3)
     - f74cbbb, then 3c30af3, 39345c3, a24821c
     - GDS after the ECO; SIGNOFF FAIL (29 pass; clocks on port skew, record on T19's figures)
     - +15.4 (func SS; 0.0 at a borrowing lockup latch)
     - 0
     - +3.8 (func FF)
     - 0
     - 0 (router)
     - 54,237
     - 8,392
     - make_signoff.rst
   * - L18
     - partition, in make signoff S12
     - 22f99ed
     - GDS; SIGNOFF PASS (28 passed) at 9eca749, after a first sign-off that failed record alone (excepted endpoints 5,920 to 5,931)
     - +19.8 (func SS)
     - 0
     - +0.4 (shift FF)
     - 0
     - 0 (router)
     - 22,814
     - 3,622
     - make_signoff.rst
   * - T24
     - top, in make signoff S12 (stopped after its ECO)
     - 22f99ed
     - routed with 0 violations; the ECO's route step ended at 1,701 violations and S12 was stopped
     - -47.1 (own extraction, before the ECO)
     - -4,152.9
     - -2.3 (FF, own extraction, before the ECO)
     - 0
     - 0 (router, before the ECO); 1,701 after it
     - not read
     - not read
     - make_signoff.rst
   * - E19
     - top, T24's ECO routed again in a new session (1f4a88e)
     - 22f99ed
     - GDS; sign-off by 08:30: slack fails on hold at FF (2 endpoints), clocks met, every other check read passes
     - 0.0 (own extraction)
     - 0
     - -15.9 (FF, own extraction)
     - 0
     - 0 (router)
     - not read
     - not read
     - top_eco.rst
   * - E20
     - top, a second ECO round by hand on E19 (1f4a88e; signed off at 335ac2a)
     - 22f99ed
     - GDS; sign-off: SIGNOFF FAIL on rtl (1,107 registers unmatched behind the sprayer's credits), and on two stale pending rows; every timing item met
     - 0.0 (lockup latch), then +27.3
     - 0
     - +7.0 (FF)
     - 0
     - 0 (router), DRC pass
     - 53,969 placed
     - 8,465.1
     - top_eco.rst
   * - E21
     - top, ``make top-eco`` at 335ac2a on T24, both rounds
     - 22f99ed
     - GDS, identical to E20's (DEF and netlist); sign-off at 3a7ee12: ``SIGNOFF PASS sandpoint: 31 passed``
     - 0.0 (lockup latch), then +27.3
     - 0
     - +7.0 (FF)
     - 0
     - 0 (router)
     - 53,969 placed
     - 8,465.1
     - top_eco.rst
   * - L19
     - partition, in make signoff S13 (b21a2e2)
     - 12cb42b
     - GDS; SIGNOFF FAIL on crossings (the two reset-pending flags unlisted), electrical (32 pins at FF, 329.4 ps against 320) and record
     - +15.0 (func SS)
     - 0
     - +5.8 (FF)
     - 0
     - 0 (router)
     - not read
     - 3,603.5
     - make_signoff.rst
   * - L20
     - partition, S13 restarted at b930493 (slew margin 25%)
     - 12cb42b
     - GDS; SIGNOFF FAIL on electrical at every corner (50 pins at FF, 352.9 ps) and record
     - +9.9 (func SS)
     - 0
     - +3.8 (FF)
     - 0
     - 0 (router)
     - not read
     - 3,606.0
     - make_signoff.rst
   * - L21
     - partition, S13 restarted at d92f884 (fanout cap 64 in the flow)
     - 12cb42b
     - GDS; SIGNOFF FAIL on record alone (excepted endpoints), then SIGNOFF PASS (28 passed) with the rows renewed
     - +12.5 (func SS)
     - 0
     - +4.1 (FF)
     - 0
     - 0 (router)
     - 22,631
     - 3,611.2
     - make_signoff.rst
   * - T25
     - top, in make signoff S13 (d92f884)
     - 12cb42b
     - global routing with 0 overflow (886.2 mm); its setup repair ended at -118.9 ps on the chain hand-offs (u_link2/scan_in[0]), and S13 was stopped in the hold repair
     - -118.9 (estimates, after the repair)
     - -343.4
     - -79.9 (estimates, repair under way)
     - 0
     - not reached
     - not read
     - not read
     - make_signoff.rst
   * - T26
     - top on L21, S14: T25's tree, then global routing, detailed routing and both ECO rounds with the flow of b197bd6 (no M6 routing reserve)
     - 12cb42b
     - GDS after both ECO rounds; sign-off FAIL on slack alone among the checks that reported (faults and record open when recorded)
     - +18.4 (func SS)
     - 0
     - -0.2 (func FF, one endpoint)
     - 0
     - 0 (router); sign-off drc pass
     - not read
     - not read
     - make_signoff.rst
   * - L22
     - partition, make signoff S15 from a clean clone of 278a849
     - 12cb42b
     - GDS; SIGNOFF PASS (28 passed)
     - +12.5 (func SS)
     - 0
     - +4.1 (FF)
     - 0
     - 0 (router); sign-off drc pass
     - 22,631
     - 3,611.2
     - make_signoff.rst
   * - T27
     - top on L22, make signoff S15 from a clean clone of 278a849 (ECO pads further back where the endpoint has no setup room)
     - 12cb42b
     - GDS after both ECO rounds; SIGNOFF PASS (30 passed, record written with --record)
     - +18.4 (func SS)
     - 0
     - +3.9 (func FF)
     - 0
     - 0 (router); sign-off drc pass
     - 51,850
     - 8,169.5
     - make_signoff.rst
   * - T28
     - top on L22, make signoff S16: T27's routed top through both ECO rounds of 3ebffc6 (rx clock muxes and chain repeaters sized)
     - 12cb42b
     - GDS after both ECO rounds; SIGNOFF PASS (30 passed, record written with --record)
     - +28.4 (func SS)
     - 0
     - +1.9 (func FF)
     - 0
     - 0 (router); sign-off drc pass
     - 51,849
     - 8,170.5
     - make_signoff.rst, top_eco.rst

Runs
====

Each row is one run of ``make -C flow``. Rows up to "fls_top place 4" are
timed at placement with ideal clocks, placement parasitics, 5% OCV and 27 ps
setup uncertainty (SS setup, FF hold), with overflow from a separate global
route of the placed database. The first-pass rows (session of 2026-12-20)
give the flow's figures at the clock tree and global route, on estimated
parasitics; sign-off's figures on extracted parasitics are in the sign-off
records (``fls_port_signoff``, ``fls_switch_signoff``).

.. list-table::
   :header-rows: 1

   * - level, run
     - commit
     - stage reached
     - SS WNS (ps)
     - SS TNS (ps)
     - FF hold (ps)
     - GR overflow
     - DRC
     - outline, utilization
     - record
   * - fls_port synth, all Vt
     - 667efab +RTL
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,275 um2 with SRAMs
     - synthesis_vt
   * - fls_port synth, LVT
     - 667efab +RTL
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,271 um2 with SRAMs
     - synthesis_counts
   * - fls_port floorplan 1, 2
     - 667efab +RTL
     - failed at pins, then macros
     - 
     - 
     - 
     - 
     - 
     - 
     - fls_port_floorplan_fixes
   * - fls_port place 1
     - 667efab +RTL
     - 3_6 repair
     - +44.9
     - 0
     - 0.0
     - 
     - 
     - 59.6 x 145.3 core, 54.3%
     - fls_port_place
   * - fls_port place 2
     - 002d7d6
     - 3_6 repair
     - +0.5
     - 0
     - -0.1
     - 44,000
     - 
     - 59.6 x 145.3 core, 54.4%
     - fls_port_congestion
   * - fls_port place, 72 um
     - 002d7d6
     - 3_6 repair
     - +2.6
     - 0
     - 0.0
     - 0
     - 
     - 71.3 x 145.3 core, 45.4%
     - fls_port_congestion
   * - fls_port place 3, PHY pins on M3
     - 002d7d6
     - 3_6 repair
     - +3.9
     - 0
     - -0.2
     - 
     - 
     - 71.3 x 145.3 core, 45.5%
     - fls_port_place
   * - fls_port place 4, configuration registered
     - 3c5e29b
     - 3_6 repair
     - +102.6
     - 0
     - -0.1
     - 
     - 
     - 71.3 x 145.3 core, 45.5%
     - fls_port_place
   * - fls_port place 5
     - 32995d1
     - 3_6 repair
     - +89.1
     - 0
     - 0.0
     - 
     - 
     - 71.3 x 145.3 core, 45.5%
     - fls_port_place
   * - fls_switch place 1
     - 667efab +RTL
     - 3_6 repair
     - -3.9
     - -11.2
     - +6.6
     - 
     - 
     - 54.0 x 145.3 core, 46.8%
     - fls_switch_place
   * - fls_switch place 2
     - 667efab +RTL
     - 3_6 repair
     - -2.7
     - -9.1
     - +8.5
     - 0
     - 
     - 54.0 x 145.3 core, 47.2%
     - fls_switch_place
   * - fls_switch place 3, N_HOLD 2
     - e33ee4c
     - 3_6 repair
     - -5.5
     - -16.7
     - +2.1
     - 
     - 
     - 63.1 x 145.3 core, 48.3%
     - fls_switch_place
   * - fls_switch synth, N_HOLD 2
     - 667efab +RTL
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,779 um2
     - synthesis_counts
   * - fls_top synth, register arrays mapped in the canonicalize step
     - ed92f2e
     - synthesis (rtl check passes on it)
     - 
     - 
     - 
     - 
     - 
     - 10,886 cells (10,985 before)
     - fls_top_rtl_names
   * - fls_top place 1
     - 4602771
     - 3_6 repair
     - -54.5
     - -351.7
     - +2.2
     - 
     - 
     - 448.4 x 176.0 core, 68.7% with partitions
     - fls_top_place
   * - fls_top place 3
     - 48310ae
     - 3_6 repair
     - -2.5
     - -7.9
     - +0.1
     - 843
     - 
     - 448.4 x 176.0 core, 68.3% with partitions
     - fls_top_place
   * - fls_port clock tree 4 (variant final)
     - 4602771
     - 4_cts with repair
     - +61.4
     - 0
     - +7.5
     - 
     - 
     - 71.3 x 145.3 core
     - fls_port_clock_tree
   * - fls_port route 1 (variant final)
     - 4602771
     - detailed route stopped at iteration 8
     - +2.0 (global route)
     - 0
     - 
     - 0
     - 278 (router markers, not sign-off DRC)
     - 71.3 x 145.3 core, 46.8%
     - fls_port_route
   * - fls_switch place 4, mirror without count register
     - b0c8442
     - 3_6 repair
     - +2.9 (repair's last line)
     - 
     - 
     - 
     - 
     - 
     - fls_switch_place
   * - fls_top place 4, switch views from place 4
     - b0c8442
     - 3_6 repair
     - -88.5 (repair's last line)
     - -242.9
     - +0.07 (184 hold buffers)
     - 
     - 
     - 448.4 x 176.0 core
     - fls_top_place
   * - fls_port route 3 (first pass)
     - f2e1b0f
     - 6_final, GDS; 1 router marker
     - +26.6 (tree), +0.4 (global route)
     - 0
     - +9.9 (tree)
     - 0
     - 1 (short at an SRAM pin)
     - 71.3 x 145.3 core, 47.1%
     - fls_port_route
   * - fls_port route 4 (detailed route again, macro pin guard)
     - 88b78d6
     - 6_final, GDS
     - +0.4 (global route)
     - 0
     - +9.9 (tree)
     - 0
     - 0 router markers; sign-off drc 0
     - 71.3 x 145.3 core, 47.1%
     - fls_port_route, fls_port_signoff
   * - fls_switch route 1 (first pass)
     - f2e1b0f
     - 6_final, GDS
     - +0.2 (tree), +0.1 (global route)
     - 
     - +9.8 (tree)
     - 0
     - 0 router markers; sign-off drc 0
     - 58.3 x 145.3 core, 54.8%
     - fls_switch_route, fls_switch_signoff
   * - fls_top clock-tree trial, tree views
     - b3ef95a
     - 4_cts (scratch folder)
     - -132.5 (tree)
     - -756.1
     - -45.8 (tree)
     - 
     - 
     - 
     - fls_top_route
   * - fls_top route 1, views at global route
     - 2626afc
     - global route stopped at iteration 27
     - -167.4 (tree)
     - -2,789.4
     - -36.5 (tree)
     - 44 gcells at iteration 25
     - 
     - 448.4 x 176.0 core
     - fls_top_route
   * - fls_top route 2
     - 3e5b1c2
     - global route, then GRT-0116 in the incremental pass
     - 
     - 
     - 
     - 540 tracks at iteration 15
     - 
     - 
     - fls_top_route
   * - fls_top route 3, own global route step
     - 7aedfda
     - detailed route stopped after iteration 5
     - -475.7 (global route)
     - -11,605.9
     - -86.1 (global route)
     - 540 tracks
     - 8,424 router markers, all at the switch's M6 lane pins
     - 448.4 x 176.0 core
     - fls_top_route
   * - fls_top route 4, macro pin guard
     - cc59f59
     - detailed route stopped at 60% of iteration 0
     - 
     - 
     - 
     - 540 tracks
     - 9,023 router markers at 60% of iteration 0 (7,688 in run 3)
     - 448.4 x 176.0 core
     - fls_top_route
   * - fls_top route 5, M6 tracks through the switch's pins
     - c9bb96e
     - 6_final, GDS (one router marker)
     - -636.5 (global route); -611.8 sign-off; -663.6 flat
     - -12,284.2 (global route)
     - -79.4 (global route); -114.1 sign-off and flat
     - 605 tracks
     - 1 router marker (M3 spacing); sign-off drc 45,317 (V6.S.1-2-3)
     - 445.4 x 178.2 die
     - fls_top_route, fls_top_signoff, flat_timing
   * - fls_switch routed ECO (threshold voltage), on route 1
     - 4a6b3d7
     - 6_final, GDS
     - +5.1 sign-off
     - 0
     - +0.8 sign-off
     - 
     - 0 router markers; sign-off drc 0
     - 58.3 x 145.3 core, 54.8%
     - fls_switch_route, fls_switch_signoff
   * - fls_port route 5, slew margin 20%, routed ECO
     - dd36bd9
     - 6_final, GDS
     - +58.6 (tree); +9.1 sign-off
     - 0
     - +9.9 (tree); +5.5 sign-off
     - 0
     - 0 router markers; sign-off drc 0
     - 71.3 x 145.3 core, 47.2%
     - fls_port_route, fls_port_signoff
   * - fls_port route 6, 65.664 um, PHY pins on M3 and M5
     - 4c0ef16, restitch of 050885f
     - global route, failed
     - +66.6 (placement); +23.7 (tree)
     - 
     - +10.0 (tree)
     - 1,805
     - 
     - 64.8 x 145.3 core, 50% at placement
     - fls_port_route, fls_port_hold_buffers
   * - fls_port route 7, 66.096 um, replay gaps blocked
     - 050885f
     - global route, stopped
     - +70.4 (placement); +20.4 (tree)
     - 
     - +10.0 (tree)
     - 3,908 at iteration 10
     - 
     - 65.2 x 145.3 core, 50% at placement
     - fls_port_route, fls_port_hold_buffers
   * - fls_port route 8, 65.664 um, replay gaps 6:6:5:4:4:3
     - 6f7001f
     - global route, stopped
     - +15.3 (tree)
     - 
     - +9.9 (tree)
     - 6,623 at iteration 10
     - 
     - 64.8 x 145.3 core
     - fls_port_route, fls_port_hold_buffers
   * - fls_port route 9, 72.144 um, PHY pins on M3 and M5
     - 2a8c959
     - detailed route, stopped at 7 markers
     - +0.4 (global route)
     - 
     - +10.0 (tree)
     - 0
     - 7 router markers (M5 pins at the straps)
     - 71.3 x 145.3 core, 47% at global route
     - fls_port_route, fls_port_hold_buffers
   * - fls_port route 10, 72.144 um, M5 pins two tracks off the straps
     - 106e334
     - detailed route, stopped at iteration 3 (out of time)
     - +0.4 (global route)
     - 
     - +10.0 (tree)
     - 0
     - 944 after iteration 2
     - 71.3 x 145.3 core
     - fls_port_route, fls_port_hold_buffers
   * - fls_switch narrow run 1 (131.49 um tall, 51%), routed ECO
     - 9d52a36 config
     - 6_final, GDS
     - +0.2 (global route); +5.9 sign-off
     - 0
     - +2.9 sign-off
     - 0
     - 0 router markers; sign-off drc 0
     - 59.184 x 131.49 die, 60.6%
     - fls_switch_narrow
   * - fls_top route 6: reset copies, port buffers, repair on global-route parasitics, sign-off views
     - b03cdb0
     - 6_final, GDS
     - -132.1 (global route); -111.8 sign-off; -120.8 flat
     - -3,812.8 (global route); -1,680.6 (flow's SPEF)
     - -104.3 (global route); -120.5 sign-off; -85.1 flat
     - 0
     - 0 router markers; sign-off drc 0
     - 445.4 x 178.2 die
     - fls_top_route, fls_top_signoff, flat_timing
   * - fls_switch route 2: chains by clock net, 66.096 um outline, routed ECO
     - 67d90d6
     - 6_final, GDS
     - +0.5 (tree); -0.6 (global route); +5.8 (ECO); +5.8 sign-off
     - 
     - +10.0 (tree); +1.9 sign-off
     - 0
     - 0 router markers; sign-off drc 0
     - 66.096 x 145.8 die, 45.6%
     - fls_switch_route, fls_switch_hold_buffers, fls_switch_signoff
   * - fls_top run 7: PHY buffer band, designed tree (first-pass partitions, views with an ideal clock)
     - dd554d5
     - failed at global placement (GPL-0305 after 88% routability inflation in the east reserve); with routability off, failed at the tree's final legalization (DPL-0036, 17 cells in the ten-row band)
     - -144.5 (tree, before repair)
     - 
     - -47.2 (tree, before repair)
     - 
     - 
     - 445.4 x 180.9 die
     - fls_top_clock_tree
   * - fls_top run 8: twelve-row band, views with the clock propagated (first-pass partitions)
     - e4ee714
     - global route (trial of the flow before the partitions' new runs)
     - -10.4 (tree, repaired); -23.5 (global route)
     - -19.5 (tree); -131.0 (global route)
     - +8.4 (tree); +3.1 (global route)
     - 488, at the foot of port 2 and in the band (M6 281, M4 88, M2 82)
     - 
     - 445.4 x 181.4 die; flat skew 92.6 ps and insertion 526.2 ps at SS by the views
     - fls_top_clock_tree
   * - fls_top run 9: closure partitions (switch route 2, port route 9 at global route), band limits, eight threads
     - 147c6f3
     - clock tree; global route stopped at pin access (DRT-0073 at u_switch/cfg_node_id[0], switch pins off the half-pitch tracks)
     - -137.4 (tree, before repair); -12.1 (tree, repaired)
     - 
     - -45.3 (tree, before repair); +8.2 (tree, repaired)
     - 
     - 
     - 452.7 x 181.4 die (82,144 um2); flat skew 91.4 ps and insertion 520.5 ps at SS by the views
     - fls_top_clock_tree
   * - fls_switch narrow ECO run 1, from base's placed database (145.53 um tall, 51%)
     - f0b8f85
     - 6_final, GDS
     - +0.9 (global route); +5.0 (routed ECO, extracted)
     - 
     - +0.0 (tree and global route, repaired to 0 ps); -6.8 (routed, extracted)
     - 0
     - 0 router markers
     - 59.184 x 145.53 die, 51.9%
     - narrow_eco
   * - fls_top narrow ECO run 1, from base's placed database (400.852 um wide), u_regs in the strip
     - 6534373
     - 4_1_cts; global route stopped (no routing layers set, M8 and M9 used)
     - -118.9 (placement); -7.1 (tree)
     - -1,331.5 (placement); -15.3 (tree)
     - -114.6 (placement); -67.1 (tree)
     - 6,197 with M2-M7 after 2 iterations, over ports 1 and 2
     - 
     - 400.852 x 178.2 die
     - narrow_eco
   * - fls_top narrow ECO run 2: routing layers, u_regs beside the AHB pins
     - d6b12b1
     - 5_1_grt; the tree left 263 registers unclocked (frozen fails)
     - -46.5 (placement); -23.5 (tree); -24.9 (global route)
     - -1,501.2 (placement); -89.8 (tree); -241.6 (global route)
     - -115.4 (placement); -58.4 (tree); -62.7 (global route)
     - 0
     - 
     - 400.852 x 178.2 die
     - narrow_eco
   * - fls_top run 10: switch route 3 and port route 10 at global route, eight threads
     - df30bf6
     - clock tree; global route overflowed under the PHY fields, stopped in the repair step
     - -8.8 (tree, repaired); -1,384.3 (global route, before repair)
     - -13.5 (tree)
     - +8.1 (tree, repaired)
     - 15,635 with the band's M4 and M6 cut to a tenth; 6,404 without
     - 
     - 452.7 x 181.4 die; flat skew 103.8 ps and insertion 561.3 ps at SS by the views
     - fls_top_clock_tree
   * - fls_port route 11b: route run 11 from its placement, chain restitch fixed, routed ECO in the route's hook
     - 3347d17
     - 6_final, GDS; sign-off run 8 OPEN (die-area goal alone; 27 checks pass)
     - +13.0 sign-off
     - 
     - +5.8 sign-off (FF)
     - 0
     - 0 router markers; sign-off drc 0
     - 72.144 x 145.8 die, 46.8%; 1,056 hold buffers
     - fls_port_route, fls_port_signoff
   * - fls_port route 11: rebuilt on a new machine from route run 10's flow
     - 7b35779
     - 6_final, GDS; sign-off run 7 FAIL (equiv, rtl, gatesim: chain restitch moved a functional buffer; electrical: one PHY port buffer 88 um from its pin)
     - +0.4 (global route); +9.3 (final report)
     - 
     - +4.9 (final report)
     - 0
     - 0 router markers
     - 72.144 x 145.8 die, 46.8%
     - fls_port_route
   * - fls_switch route 3: half-pitch M3 and M5 tracks, four threads
     - 7b35779
     - 6_final, GDS; sign-off run 7 SIGNOFF PASS, recorded
     - +5.5 sign-off
     - 
     - +3.3 sign-off (FF, both modes)
     - 0
     - 0 router markers; sign-off drc 0
     - 66.096 x 145.8 die, 45.6%; 1,048 hold buffers
     - fls_switch_signoff
   * - fls_top run 11a: 24-row band, PHY buffers on their pins' columns; views of the partitions' global route
     - 360d9a0
     - detailed route killed by the out-of-memory killer at its 8th iteration (36 markers)
     - -10.3 (tree, repaired); -20.9 (global route); -20.8 on the routed views
     - -81.7 (tree); -229.8 (global route)
     - +8.0 (tree); -0.4 (global route); -30.0 on the routed views
     - 0
     - 
     - 452.7 x 184.7 die (83,611 um2)
     - fls_top_clock_tree
   * - fls_top run 11b: run 11a's placement, tree and global route again on the routed views
     - 935e18e (tree); e290247 (routed ECOs); 6dafcde (net names, finish)
     - 6_final, GDS; sign-off run 3 FAIL (slack, electrical, clocks, ir, levels, goals open)
     - -30.3 (tree, repaired); -39.8 (global route); +3.0 (routed, extracted, before the ECO); +2.7 (after it); -22.0 sign-off
     - -386.5 (tree); -284.1 (global route)
     - +7.3 (tree); -2.6 (global route); -6.0 (routed, extracted, before the ECO); +4.5 (after it); -7.9 sign-off
     - 0
     - 0 router markers (route and ECO routes); sign-off drc 0
     - 452.7 x 184.7 die; flat 584.0 ps and 106.1 ps at SS; 7,123 hold buffers
     - fls_top_clock_tree, fls_top_route, fls_top_signoff, flat_timing
   * - fls_switch narrow ECO run 2, from base's route run 3 (128.25 um tall, 51%), first start on the platform's tracks, stopped in detailed route
     - 6f9acde
     - 5_2_route, stopped
     - 
     - 
     - 
     - 0
     - 
     - 66.096 x 128.25 die
     - narrow_eco
   * - fls_switch narrow ECO run 2, half-pitch tracks, routed hold and slew ECO
     - b4ef4d3
     - 6_final, GDS; SIGNOFF PASS (whole run 4, with --record)
     - +0.8 (tree); +11.48 (routed, extracted); +12.0 (sign-off)
     - 
     - -0.1 (tree); -3.16 (routed, extracted, 39 endpoints); +2.63 (routed ECO, extracted); +2.7 (sign-off)
     - 0
     - 15 router markers (ECO route); sign-off's routing, drc and lvs pass
     - 66.096 x 128.25 die, 51.2%
     - narrow_eco
   * - fls_top narrow ECO run 3, first start on the platform's tracks
     - 6f9acde
     - 5_0_grt_repair; pin access failed (DRT-0073 at u_port0/cfg_enable)
     - 
     - 
     - 
     - 
     - 
     - 407.462 x 184.68 die
     - narrow_eco
   * - fls_top narrow ECO run 3: base's closure placement, half-pitch tracks, clock-sink check
     - 6f9acde
     - 5_1_grt
     - -82.0 (placement); -29.6 (tree); -57.4 (global route)
     - -4,733.0 (placement); -560.2 (tree); -2,084.8 (global route)
     - -16.3 (placement); +7.5 (tree); +3.3 (global route)
     - 0
     - 
     - 407.462 x 184.68 die; flat skew 101.4 ps and insertion 553.9 ps at SS by the views
     - narrow_eco
   * - fls_top run 14a: rebuild, route ECOs in the hook, setup ECO by full name
     - 9c0f52e
     - GDS; sign-off run 6a (stopped after lvs)
     - -7.2 (sign-off, 11 endpoints)
     - -21.3 (sign-off)
     - passes (sign-off)
     - 0
     - 0 markers
     - 452.736 x 184.68 die; 5,647 hold buffers
     - fls_top_route, fls_top_signoff
   * - fls_top run 14b: route ECOs as a stage, leaf-name match
     - 1380822, a76a697
     - GDS; sign-off run 7
     - -8.9 (sign-off, 11 endpoints)
     - -37.6 (sign-off)
     - passes (sign-off)
     - 0
     - 0 markers; sign-off drc passes
     - 452.736 x 184.68 die; 5,658 hold buffers
     - fls_top_route, fls_top_signoff
   * - fls_top run 14c: shared hold buffers moved onto branches, 35 ps at gate enables
     - 95f74d5
     - GDS; sign-off run 8; hand-off views
     - -8.9 (sign-off, 8 endpoints); flat -26.4
     - -27.6 (sign-off); flat -456.9
     - passes (sign-off); flat +3.9
     - 0
     - 0 markers
     - 452.736 x 184.68 die; 5,653 hold buffers; flat skew 94.1 ps, insertion 550.7 ps
     - fls_top_route, fls_top_signoff
   * - fls_switch narrow ECO run 4 (rebuild)
     - d113468
     - GDS; sign-off run 5, SIGNOFF PASS
     - +12.0 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - sign-off drc passes
     - 66.096 x 128.25 die, 51.2%
     - narrow_eco
   * - fls_top narrow ECO run 4 (rebuild)
     - fbfe43f
     - detailed route stopped at its 18th iteration (2,061 markers)
     - +3.3 (global route)
     - 
     - +3.9 (global route)
     - 0
     - 477 to 2,061 markers, all over port 3
     - 407.462 x 184.68 die; flat skew 117.5 ps, insertion 529.5 ps at SS by the views (global route)
     - narrow_eco
   * - fls_top run 15: setup ECO with its margins counting (on 14c's route ECO result)
     - 8881e75
     - GDS; sign-off run 9
     - -6.7 (sign-off, 6 endpoints); flat -23.9
     - -22.7 (sign-off); flat -372.0
     - passes (sign-off); flat +3.9
     - 0
     - 0 markers
     - 43 hold buffers out, 17 branch buffers in; every clock gate enable passes
     - fls_top_route, fls_top_signoff
   * - fls_top run 15b: threshold-voltage swaps after the setup ECO (5_setup_vt)
     - b76291f
     - GDS; sign-off run 10; hand-off views
     - -2.4 (sign-off, 2 endpoints); flat -19.5
     - -4.7 (sign-off); flat -44.5
     - passes (sign-off, +6.5); flat +3.9
     - 0
     - 0 markers
     - 5,644 hold buffers; 943 SL cells of 101,400 (0.93%); flat skew 94.0 ps, insertion 550.7 ps; scan 36 of 36
     - fls_top_route, fls_top_signoff
   * - fls_top run 15c: setup ECO pass 2 on run 15b's route
     - f59119a
     - GDS; sign-off run 11
     - -2.1 (sign-off, 1 endpoint)
     - -2.1 (sign-off)
     - passes (sign-off, +6.5)
     - 0
     - 0 markers
     - hold11790 and hold10952 out; route_sel_q[22] skipped by the pass
     - fls_top_route, fls_top_signoff
   * - fls_top run 15d: setup ECO passes 3 and 4 (deferral; pass 4 finds nothing failing)
     - f59119a
     - GDS; sign-off run 12, SIGNOFF OPEN (ir tool row, levels, goals); hand-off views
     - +17.4 (sign-off); flat +0.2
     - 0 (sign-off); flat 0
     - passes (sign-off, +6.5); flat +3.9
     - 0
     - 0 markers
     - 939 SL cells of 101,399 (0.93%); flat skew 94.0 ps, insertion 550.7 ps; scan 36 of 36
     - fls_top_route, fls_top_signoff
   * - fls_top narrow ECO run 5d: register region over port 3, AHB field raised, names, route ECO stages
     - dd85cfa
     - GDS; narrow top sign-off run 1, SIGNOFF FAIL (rebuilt, electrical, slack, frozen row, ir)
     - -201.7 (sign-off, 1 endpoint); flat -398.8
     - -201.7 (sign-off); flat -4,992.1
     - +9.6 (sign-off); flat +3.1
     - 0
     - 0 markers; 82 slews at SS on the route ECO's detours
     - 407.462 x 184.68 die; AHB field +70.416 um; flat skew 97.9 ps, insertion 548.8 ps; scan 36 of 36
     - narrow_eco
   * - fls_top narrow ECO run 6a: route ECO detours on span guides (capacitance test)
     - d8c581d (its detour step's first form)
     - GDS (not signed off)
     - +6.0 (flow's extracted timing)
     - 
     - +8.6 (flow)
     - 0
     - 0 markers; 76 slews at SS on the pin buffers' detours
     - 13 detours routed again on span guides
     - narrow_eco
   * - fls_top narrow ECO run 6b: guides out of the pins' box by over 60 um are detours too; later setup passes
     - d8c581d
     - GDS (not signed off)
     - +6.5 (flow)
     - 
     - +7.7 (flow)
     - 0
     - 0 markers; 39 slews on net5175
     - 50 detours routed again; 18 hold buffers out
     - narrow_eco
   * - fls_top narrow ECO run 6c: split of the slew net no size clears
     - d8c581d
     - GDS; narrow top sign-off run 2, SIGNOFF OPEN (ir tool row, levels, goals)
     - +6.7 (sign-off); flat -0.5
     - 0 (sign-off); flat -0.5
     - +7.7 (sign-off); flat +1.9
     - 0
     - 0 markers
     - 407.462 x 184.68 die; 1,125 SL cells of 101,090 (1.11%); flat skew 98.7 ps, insertion 548.8 ps
     - narrow_eco
   * - fls_top narrow ECO run 6d: setup by driver size at a 20 ps margin for flat timing
     - 11267ae
     - GDS; narrow top sign-off run 3, SIGNOFF OPEN (ir tool row, levels, goals); hand-off views
     - +6.9 (sign-off); flat +1.5
     - 0 (sign-off); flat 0
     - +7.7 (sign-off); flat +1.9
     - 0
     - 0 markers
     - 4 buffers sized up; 1,125 SL cells of 101,090 (1.11%); flat skew 98.7 ps, insertion 548.8 ps; scan 36 of 36
     - narrow_eco
   * - fls_port scratch run clk1: leaf clusters of at most 20 um (ORFS variant outside the repository, from base's placement)
     - 06078cb + CTS_CLUSTER_DIAMETER=20
     - 6_final, GDS (not signed off)
     - +11.1 (flow's final report)
     - 0
     - +4.7 (flow)
     - 0
     - 0 markers
     - own skew 33.3 ps (base 57.6 ps), tree 185.3 ps; 15,193 cells, 46.77%
     - fls_port_clock_tree
   * - release run 1.0, clean clone: both revisions, then one make -j3 signoff, handoff, pin orders
     - 06078cb (tag v1.0)
     - GDS of every level; port OPEN (goals), switch PASS, base top OPEN (ir tool, levels, goals), narrow switch PASS, narrow top OPEN (ir tool, levels, goals); hand-off views
     - port +13.0, switch +5.5, top +17.4; narrow switch +12.05, top +6.9 (sign-off)
     - 0
     - port +5.8, switch +3.3, top +6.5; narrow switch +2.7, top +7.7 (sign-off)
     - 0
     - 0 markers
     - figures equal the rebuild of 2026-12-22, top run 15d, narrow runs 4 and 6d; record passes at every level
     - release_1_0
   * - fls_port run clk2: 20 um leaf clusters (build of 2026-12-23, from base's placement)
     - f3dce68 without the lone-sink step
     - GDS; sign-off SIGNOFF FAIL (clocks: clock-pin slew 60.3 ps at TT at u_rx_buf/out_data_q[107]; record)
     - +9.8 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 markers
     - own skew 33.1 ps, tree 185.1 ps
     - fls_port_clock_tree
   * - fls_port run clk3: 20 um clusters, lone sinks (nearest leaf-mate over 15 um) on their own buffer
     - f3dce68
     - GDS; sign-off SIGNOFF OPEN (goals), run with --record
     - +5.6 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0 markers
     - own skew 32.8 ps, tree 181.9 ps; 1,371 hold buffers; a first try at 10 um stopped at global route with GRT-0183
     - fls_port_clock_tree
   * - fls_switch scratch runs s20, s30, s60: clock gates cloned per span (from base's placement, 2 threads)
     - 7916db6 + CTS_GATE_CLONE_SPAN
     - tree (s20, s60); global route (s30)
     - +0.2 to +0.3 (tree)
     - 0
     - +9.8 to +10.0 (tree)
     - 
     - 
     - s30 at global route 257.0 / 269.9 / 288.1 ps, spread 31.1 ps (no clones 274.3 / 289.3 / 310.4 ps, 36.1 ps)
     - fls_switch_clock_tree
   * - fls_switch run gc30: clock gates cloned per 30 um (build of 2026-12-23, from base's placement)
     - f3dce68
     - GDS; sign-off SIGNOFF PASS, run with --record
     - +7.2 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0 markers
     - own tree 254.4 ps, skew 35.1 ps; 884 hold buffers; 64 clock gates
     - fls_switch_clock_tree
   * - fls_switch scratch run sw_slvt: SLVT BUFx12 tree (base run 17's placement, 4 threads)
     - 9c639fd + CTS_BUF_LIST
     - global route
     - +0.3 (tree)
     - 
     - +10.0 (tree, FF)
     - 0
     - 
     - tree stage 214.6 / 223.5 / 238.9 ps at SS (LVT 248.3 / 255.8 / 272.4 ps)
     - fls_switch_clock_tree
   * - base run 17: fls_port (new build machine, empty cache, make -j3 signoff)
     - a615d21
     - GDS; sign-off SIGNOFF OPEN (goals), twice
     - +5.6 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0 markers
     - run clk3's figures; record passes
     - base_run17
   * - base run 17: fls_switch on SLVT clock buffers (from run 17's placement)
     - 3894ab8
     - GDS; sign-off SIGNOFF FAIL (electrical: 6 clock gate SE pins at 0.3286 ns; record: 12.76 mW)
     - +5.3 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0 markers
     - 
     - base_run17
   * - fls_switch scratch run sw_margin: SLEW_MARGIN 20 from the tree stage (run 17's placement, 3 threads)
     - ca2b34b + SLEW_MARGIN
     - global route
     - +0.3 (tree)
     - 
     - +10.0 (tree, FF)
     - 0
     - 
     - worst clock gate SE pin 0.119 ns at global route (0.299 ns without); 29,001 cells
     - base_run17
   * - base run 17: fls_top on the new partitions (LVT tree, balance on the views' clock tree path)
     - ca2b34b
     - detailed route (0 violations, 38 min, 20.1 GB); route ECO stopped at 235 markers (again with a second pass, 5d0b241)
     - -5.8 (global route)
     - -13.5 (global route)
     - -5.2 (global route)
     - 0
     - 235 markers after the route ECO
     - ports' pins 305.9 to 322.9 ps at global route; 3,676 hold buffers at the tree
     - base_run17
   * - fls_top scratch trees A (balance on the registers' mean, LVT) and B (the same, SLVT tree), run 17's placement
     - 591ea61 (A); + CTS_BUF_LIST (B)
     - global route
     - A -6.4, B -0.2 (global route)
     - A -28.3, B -0.2
     - A -4.8, B -6.4
     - 0
     - 
     - ports' pins A 297.4 to 313.5 ps, B 241.0 to 285.9 ps; flat skew A 48.7, B 77.0 ps
     - base_run17
   * - base run 17c: fls_switch with SLEW_MARGIN 20 (from run 17's placement)
     - 3323f5f
     - GDS; sign-off with --record: every check passes, FAIL on the stale pending row alone; again without the row: SIGNOFF PASS (28 passed)
     - +5.7 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0 markers
     - 12.77 mW; registers at 178.5 / 190.9 / 211.9 ps from the clock pin at SS (views session)
     - base_run17
   * - base run 18, clone 1: fls_port on the repaired RTL
     - d619baf
     - GDS; sign-off FAIL on the old bench's pin check (bench, coverage, mutants, gatesim), clocks (11 pins at 84.9 ps of slew at TT against 60 ps) and record (cell area 1849.1 against 1803.1 um2)
     - 
     - 
     - 
     - 0
     - 0
     - 
     - base_run18
   * - base run 18, clone 2: fls_port with far leaf groups split (from clone 1's placement, the same netlist)
     - f29d836
     - GDS; sign-off with --record: SIGNOFF OPEN (goals), 27 passed
     - +6.3 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0
     - 27.71 mW; 28 sinks moved to 7 leaf buffers
     - base_run18
   * - base run 18: fls_switch (clone 1's build, signed off in clone 2)
     - d619baf (build), 518e9b9 (sign-off)
     - GDS; SIGNOFF PASS, 28 passed
     - +5.7 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - 12.77 mW
     - base_run18
   * - base run 18, clone 1: fls_top on clone 1's port (trial of the route ECO)
     - 8dd0878
     - route ECO: the touched nets stopped at 1,072 markers; stopped as the fallback's route of every net began
     - -28.8 (global route)
     - -1039.0 (global route)
     - +7.9 (global route)
     - 0
     - 1,072 markers after the touched nets
     - 249 partition pin buffers, 255 hold buffers in the ECO
     - base_run18
   * - base run 18, clone 2: fls_top on clone 2's port
     - 0b9358c (flow), f29d836 (RTL and placement)
     - GDS; sign-off (partial) failed routing, lvs and parasitics on 6 nets without wires and hold by 3.6 ps; superseded by run 18b
     - +19.8 (flow, after the routed ECOs)
     - 
     - +1.3 (flow, after the routed ECOs)
     - 0
     - 0 (detailed route and route ECO)
     - ports' pins 284.0 to 300.8 ps at global route; 4,397 nets touched by the route ECO
     - base_run18
   * - base run 18b: fls_top from the router's database (clone 2), the routed ECOs mended, detour step and hold ECO in the chain
     - facefb5
     - GDS; SIGNOFF FAIL, 27 passed (failed: levels; open: ir, goals)
     - +18.7 (sign-off)
     - 
     - +5.7 (sign-off)
     - 0
     - 0 (every routed ECO)
     - 21,984 cells; 3 detours routed on span guides; 14 hold ECO buffers
     - base_run18
   * - narrow ECO run 7: fls_switch narrow (clone 2)
     - 0b9358c (route), f29d836 (placement)
     - GDS; SIGNOFF PASS, 28 passed
     - +5.7 (sign-off)
     - 0
     - +0.3 (sign-off)
     - 0
     - 0
     - 8,583.9 um2 die, 51.2%
     - narrow_run7
   * - narrow ECO run 7: fls_top narrow (clone 2)
     - c5757e0
     - GDS; SIGNOFF OPEN, 28 passed (ir, levels, goals)
     - +12.9 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - 19,923 cells; flat func setup -0.5 ps on one enable
     - narrow_run7
   * - base run 18: fls_switch, sign-off again on its GDS re-merged by the narrow flow (clone 2)
     - facefb5
     - SIGNOFF PASS, 28 passed, record unchanged
     - +5.7 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - unchanged
     - base_run18
   * - base run 18: fls_top base, sign-off again after the switch's (clone 2)
     - 988e167
     - SIGNOFF OPEN, 27 passed (ir, levels, goals)
     - +18.7 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 136.84 mW (the switch's power now counted)
     - base_run18
   * - narrow top runs 7b to 7d: the size stage run again (clone 3)
     - 7bcfd8a, 287ea49, 1408de3
     - GDS; not signed off (the same one change as run 7)
     - +13.2 (stage, routed)
     - 0
     - -3.8 (stage's frame)
     - 0
     - 0
     - the size stage's faults read in its report
     - narrow_run7
   * - narrow top run 7e: the size stage mended (clone 3)
     - a04e161
     - GDS; SIGNOFF OPEN, 28 passed (ir, levels, goals)
     - +19.3 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - 0
     - 19,923 cells; flat PASS, func setup +3.3 ps
     - narrow_run7
   * - clock ECO run 1: fls_top base, top run 18c (clone 4, by hand, trial)
     - cea7e19
     - GDS; not signed off
     - 
     - 
     - 
     - 0
     - 0 (clock ECO)
     - 157 chains, 167 buffers; boundary pins over 25 ps 2,030 to 101 (flow's extraction)
     - clock_eco
   * - clock ECO run 1: fls_top narrow, top run 7f (clone 4, by hand, trial)
     - cea7e19
     - GDS; sign-off stopped in drc: electrical (7 slews) and hold failed
     - 
     - 
     - -3.7 (sign-off, SS)
     - 0
     - 0 (clock ECO)
     - 106 chains, 108 buffers; 348 hold buffers
     - clock_eco
   * - clock ECO run 2: fls_top base, top run 18d (clone 5, trial)
     - 3198b3c, fbcd54e
     - GDS; SIGNOFF OPEN, 27 passed (ir, levels, goals)
     - +5.4 (sign-off)
     - 
     - +4.8 (sign-off)
     - 0
     - 0 (clock ECO, hold ECO)
     - 186 chains, 204 buffers, 196 hold buffers; crossings met but one pin (25.2 ps); flat hold -0.3 ps
     - clock_eco
   * - clock ECO run 2: fls_top narrow, top run 7g (clone 5, trial)
     - 3198b3c, fbcd54e
     - GDS; SIGNOFF FAIL, 27 passed (failed: electrical, one slew; open: ir, levels, goals)
     - +14.1 (sign-off)
     - 
     - +4.9 (sign-off)
     - 0
     - 0 (clock ECO, hold ECO)
     - 161 chains, 163 buffers, 206 hold buffers; boundary pins over 25 ps 1,094 to 143
     - clock_eco
   * - clock ECO run 3: fls_top base, top run 18e (clone 5, trial)
     - fbcd54e, hold ECO margin 10 ps
     - GDS; SIGNOFF OPEN, 28 passed (ir, levels, goals); flat setup FAIL
     - -1.4 (flat)
     - -6.3 (flat)
     - +4.5 (flat)
     - 0
     - 0 (hold ECO)
     - 468 hold buffers; crossings one pin over (25.3 ps)
     - clock_eco

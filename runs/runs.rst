Runs
====

Every run that decided something, newest last. Trial runs stop after detailed
placement, with ideal clocks; route runs go to GDS. Figures are at the slow corner (hold
at the worst corner) on the flow's own extraction, with scan flops, clock gates, 5% OCV
and the 3% uncertainty. Overflow is the global router's share of the die over its
capacity, DRC the router's markers. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - trial-1, first bank RTL, die 133 x 296 um
     - rcc_plane
     - detailed placement
     - +99.4
     - 0
     - not run
     - not run
     - not run
     - 1,868.7
   * - trial-1
     - rcc_top
     - detailed placement, 900-flop chains
     - -43.0
     - -550
     - not run
     - not run
     - not run
     - 10,161
   * - trial-2, revised bank, FIFO_DEPTH 24, die 118.4 x 358.6 um
     - rcc_plane
     - detailed placement
     - +42.4
     - 0
     - not run
     - not run
     - not run
     - 2,146.0
   * - trial-2
     - rcc_top
     - detailed placement
     - +5.4
     - 0
     - not run
     - not run
     - not run
     - 10,171.5
   * - trial-3, one head window per plane in the bank loop, die 117.9 x 356.4 um
     - rcc_top
     - detailed placement
     - +6.7
     - 0
     - not run
     - not run
     - not run
     - 9,872.7

   * - route-p1, first route
     - rcc_plane
     - GDS; sign-off FAIL on 5 checks
     - +43.0
     - 0
     - +17.0
     - none
     - 0
     - 2,231.3
   * - route-p2, port buffers, M5-only grid, outline with 9% growth
     - rcc_plane
     - GDS; SIGNOFF PASS
     - +37.5
     - 0
     - +12.5
     - none
     - 0
     - 2,275.3
   * - route-p3, held nets repaired
     - rcc_plane
     - GDS; SIGNOFF PASS
     - +38.8
     - 0
     - +11.0
     - none
     - 0
     - 2,284.7
   * - route-t1, lane 8.64 um
     - rcc_top
     - global route overflow
     - -
     - -
     - -
     - 2,267 nets over 1,727 tracks
     - -
     - -
   * - route-t2, tree settings missing
     - rcc_top
     - global route, 427% peak
     - -48.9
     - -105.7
     - +10.0
     - 26%
     - -
     - -
   * - route-t3, partition height off grid
     - rcc_top
     - detailed route stopped (DRT-0073)
     - -20.8 (global)
     - -85.6
     - +3.1
     - 7%
     - -
     - -
   * - route-t4, adjustment 0.25
     - rcc_top
     - global route overflow
     - -
     - -
     - -
     - 6%, 1 edge short
     - -
     - -
   * - route-t5, east RAM pins on M5 tracks
     - rcc_top
     - detailed route, not closed
     - -
     - -
     - -
     - 10%
     - 3,624
     - -
   * - route-t6, first clean route
     - rcc_top
     - GDS; sign-off FAIL on 5 checks
     - +16.8
     - 0
     - +10.3
     - 11%
     - 0
     - 11,235.5
   * - route-t7, trial of denser M5 grid on route-p2
     - rcc_top
     - GDS; ir and electrical only
     - +9.0
     - 0
     - +10.2
     - 12%
     - 0
     - -
   * - route-t8, held nets, M8 and M9 at 10.8 um, divider 195 ps
     - rcc_top
     - GDS; whole sign-off
     - +4.2
     - 0
     - +10.8
     - 12%
     - 0
     - 11,020.0
   * - route-t9, trial: SRAM straps back at 2.16 um, 20% slew margin at global route
     - rcc_top
     - GDS; electrical, slack and own targets only
     - +40.1
     - 0
     - +10.0
     - 12%
     - 0
     - -
   * - route-t10, fenced registers kept in their fences, west strip rows, divider 195 ps
     - rcc_top
     - GDS; slack, electrical and own targets
     - +28.1
     - 0
     - +10.8
     - 59 edges
     - 0
     - 11,178.3
   * - route-t11, trial: offsets built at 1.28 times the plan, divider 215 ps
     - rcc_top
     - routed; own targets
     - +18.2
     - 0
     - +11.4
     - -
     - 0
     - 11,104.8
   * - route-t12, offsets as planned, divider 215 ps
     - rcc_top
     - routed; own targets
     - +25.1
     - 0
     - +11.1
     - -
     - 0
     - 11,141.9
   * - route-t13, divider 225 ps
     - rcc_top
     - GDS; slack, electrical and own targets
     - +12.8
     - 0
     - +10.9
     - 118 edges
     - 0
     - 11,094.1
   * - route-t14, buffers between the plane ports and partition pins kept in the west strip
     - rcc_top
     - GDS; slack, electrical, flat timing and own targets
     - +17.9
     - 0
     - +10.2
     - 135 edges
     - 0
     - 11,037.5
   * - route-t15, setup repair at the top to the flat plane budgets, 30 ps more AXI hold margin
     - rcc_top
     - GDS; whole sign-off and hand-off
     - +13.2
     - 0
     - +10.4
     - 107 edges
     - 0
     - 11,063.6
   * - route-t16, trial: each bank's SRAM clock pins on a branch of their own, aimed at -77 ps
     - rcc_top
     - global route
     - +3.6
     - 0
     - +8.6
     - not read
     - not run
     - not read
   * - route-t17, trial: branches in their fences, one or two delay cells sized for SS
     - rcc_top
     - global route
     - +11.7
     - 0
     - +10.0
     - not read
     - not run
     - not read
   * - route-t18, trial: three RVT delay cells a branch, sized for both corners after the tree, at global route and in the ECO
     - rcc_top
     - GDS; own targets
     - +15.7
     - 0
     - +11.9
     - not read
     - 0
     - 11,249.8
   * - route-t19, the trim's miss judged as the own check reads it
     - rcc_top
     - GDS; own targets
     - +7.6
     - 0
     - +10.7
     - 185 entries
     - 0
     - 11,331.5
   * - route-t20, the scan enable tree repaired to reach every clock gate within 1,800 ps (release 1.1)
     - rcc_top
     - GDS; whole sign-off and hand-off
     - +30.5
     - 0
     - +10.9
     - 183 entries
     - 0
     - 11,155.5
   * - route-t21, state read registered, SRAM derates 1.572 / 0.681, schedule without SRAM offsets
     - rcc_top
     - GDS; targets, sign-off slack
     - +26.9
     - 0
     - +10.8
     - not kept
     - 0
     - 12,000.3
   * - route-t22, tree skew bound 30 ps
     - rcc_top
     - GDS; targets
     - not kept
     - 0
     - not kept
     - not kept
     - 0
     - 12,164.7
   * - route-t23, loop registers on a root and leaves per bank
     - rcc_top
     - GDS; targets
     - +10.2
     - 0
     - +10.0
     - not kept
     - 0
     - 12,069.1
   * - route-t24, loop registers on leaves of 16, no root
     - rcc_top
     - GDS; targets, sign-off slack
     - +3.2
     - 0
     - +10.2
     - 240 entries
     - 0
     - 12,279.6
   * - route-t25, divider at -213 ps, scan enable timed in shift, SRAM power views
     - rcc_top
     - GDS; targets, sign-off slack
     - +16.4
     - 0
     - +9.8
     - not kept
     - 0
     - 12,055.4
   * - route-t26, leaves and branch roots sized after the tree, at global routing and in the ECO
     - rcc_top
     - GDS; targets
     - not kept
     - 0
     - not kept
     - not kept
     - 0
     - not kept
   * - route-t27, SRAM leaves without a root
     - rcc_top
     - GDS; targets
     - not kept
     - 0
     - not kept
     - not kept
     - 0
     - 12,036.9
   * - route-t28, SRAM pins as plain sinks of the tree
     - rcc_top
     - GDS; targets
     - -0.3
     - -0.3
     - +9.7
     - not kept
     - 0
     - 12,128.8
   * - route-t29, make signoff of 11e48ab from a clean checkout (route-t21's clock structure)
     - rcc_top
     - GDS; whole sign-off (electrical fails on one net) and hand-off
     - +20.2 (sign-off)
     - 0
     - +10.6
     - not kept
     - 0
     - 12,115
   * - route-t30, make signoff of f7798df, slew repair in the ECO
     - rcc_top
     - GDS; whole sign-off (slack fails on two endpoints)
     - -11.9 (sign-off)
     - -23.7
     - +10.6
     - not kept
     - 0
     - 12,120
   * - route-t31, ECO: setup and design repair in turns (RTL of c4396d3)
     - rcc_top
     - ECO gate fails
     - -226.6
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - route-t32, ECO slew repair by upsizing, setup to 0 ps
     - rcc_top
     - ECO gate fails
     - -2.6
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - route-t33, ECO setup to 10 ps
     - rcc_top
     - GDS; targets; sign-off slack
     - +18.9 (+26.1 sign-off)
     - 0
     - +10.0 (+4.9 sign-off)
     - not kept
     - 0
     - not kept
   * - route-t34, no last step in setup repair after the tree, divider beside the mux
     - rcc_top
     - GDS; targets; sign-off slack
     - +30.6 (sign-off)
     - 0
     - +9.0 (sign-off)
     - not kept
     - 0
     - not kept
   * - route-t35, mux at its sinks' centre, divider locked beside it, -150 ps
     - rcc_top
     - GDS; targets
     - +18.5
     - 0
     - not kept
     - not kept
     - 0
     - not kept
   * - route-t36, RTL of 4cad871, divider -190 ps
     - rcc_top
     - global route fails (GRT-0232)
     - not reached
     -
     -
     - overflow after 14,604 repair buffers
     -
     -
   * - route-t37a, global routing repairs only the timer's violators (4 threads)
     - rcc_top
     - GDS; targets; sign-off slack
     - +15.3 (+26.9 sign-off)
     - 0
     - +10.3 (+5.5 sign-off)
     - not kept
     - 0
     - 12,381.5
   * - route-t37b, RTL of c4396d3, design repair at global routing
     - rcc_top
     - stopped in detailed routing
     -
     -
     -
     -
     -
     -
   * - route-t37c, RTL of c4396d3, route-t37a's flow (4 threads)
     - rcc_top
     - GDS; targets; sign-off slack
     - +18.7 (+23.5 sign-off)
     - 0
     - +10.4 (+9.5 sign-off)
     - not kept
     - 0
     - 12,551.7
   * - route-t38, divider -205 ps
     - rcc_top
     - GDS; targets; sign-off slack
     - +9.7 (+29.5 sign-off)
     - 0
     - +10.4 (+10.0 sign-off)
     - 139 edges one track over the adjusted capacity
     - 0
     - 12,302.2
   * - make signoff of ab1134b (route-t38's flow)
     - rcc_top
     - GDS; whole sign-off (clocks fails on five pins)
     - +29.5 (sign-off)
     - 0
     - +10.0
     - not kept
     - 0
     - 12,302
   * - route-t39, ECO buffers clock pins over 65 ps at SS
     - rcc_top
     - GDS; targets; sign-off slack and clocks
     - +10.9
     - 0
     - +10.4
     - not kept
     - 0
     - not kept
   * - route-t39b and t39c, ECO alone: driver copies, setup to 10 and 15 ps
     - rcc_top
     - ECO
     - -1.4; +16.6
     -
     - +7.4; +4.2
     -
     -
     -
   * - route-t40, route-t39c's flow
     - rcc_top
     - GDS; targets; sign-off slack and clocks
     - +16.6 (+33.7 sign-off)
     - 0
     - +4.2 (+3.7 sign-off)
     - not kept
     - 0
     - 12,303.4
   * - make signoff of 91b7dfd (release 2.0)
     - rcc_top
     - GDS; whole sign-off (pass), hand-off
     - +33.7 (sign-off)
     - 0
     - +3.7
     - not kept
     - 0
     - 12,303
   * - route-t41, trunk on release 2.0's netlist, clock-path limit
     - rcc_top
     - detailed route (failed)
     - -34.9 (global route)
     - -43.6
     - -7.9
     - 396 edges
     - 1,455
     - not kept
   * - route-t42, release 2.0's tree, clock-path limit, nets under 50 um
     - rcc_top
     - detailed route (failed)
     - -127.0 (global route)
     - -8,569.6
     - -3.5
     - 128 edges
     - 16
     - not kept
   * - route-t43, trunk, same settings
     - rcc_top
     - ECO (stopped)
     - -79.9 (routed)
     - -4,555.2
     - -1.2
     - 103 edges
     - 0
     - not kept
   * - route-t44, release 2.0's tree on 529730c's RTL, clock nets left to the tree
     - rcc_top
     - ECO (stopped)
     - -4.0
     - -
     - +9.9
     - not kept
     - 0
     - not kept
   * - route-t45a, trunk on 529730c's RTL
     - rcc_top
     - ECO (stopped)
     - +13.4
     - 0
     - +10.4
     - not kept
     - 0
     - not kept
   * - route-t45b, flow of c739c71
     - rcc_top
     - GDS; targets; sign-off slack and electrical
     - +16.6
     - 0
     - +9.8
     - not kept
     - 0
     - 12,366.6
   * - make signoff of 8cea631, clean checkout
     - rcc_top
     - GDS; whole sign-off (pass); targets (pass); flat timing (shift hold fails)
     - +30.0 (sign-off)
     - 0
     - +9.9
     - not kept
     - 0
     - 12,367
   * - route-t46, cfg_clk gate's test pin from test_mode and scan_en
     - rcc_top
     - ECO (stopped)
     - +16.2
     - 0
     - +9.9
     - not kept
     - 0
     - not kept
   * - route-t47, two input entries per plane (0b070f8)
     - rcc_top
     - detailed route (stopped)
     - -877.3 (global route)
     - not kept
     - not kept
     - 35,436 edges
     - 2,742 (sixth iteration)
     - 14,634.2 (tree)
   * - route-t48, items 1, 3, 4, 5 with the bank input of bd66db3
     - rcc_top
     - GDS; sign-off (stopped after 24 groups, all passed)
     - +22.2
     - 0
     - +10.2
     - 3,429 edges
     - 0
     - 12,802.7
   * - route-t49, one spare entry per bank (5326fd4)
     - rcc_top
     - detailed route (stopped)
     - -261.4 (global route)
     - not kept
     - not kept
     - 35,888 edges
     - 14,444 (second iteration)
     - not kept
   * - route-t50, two-cycle credit loop (d4899c4)
     - rcc_top
     - GDS; whole sign-off (pass); targets, flat timing and rate fail
     - +27.7 (sign-off)
     - 0
     - +10.7
     - 6,120 edges
     - 0
     - 13,398.9
   * - route-t51, input registers at the crossbar (3b6d61a before its credit change)
     - rcc_top
     - ECO (stopped on one clock net over its slew limit)
     - +4.9
     - 0
     - +10.1
     - 4,413 edges
     - 0
     - 13,072.7 (before the ECO)
   * - route-t52, five arbiter entries, 5 ps hold margin (c120525)
     - rcc_top
     - GDS; targets (pass)
     - +23.9
     - 0
     - +9.8
     - 1,987 edges
     - 0
     - 12,688.1
   * - route-t53, the make signoff run of 20eebae (oldest-first send)
     - rcc_top
     - GDS; whole sign-off (fail: rtl, shift hold); targets fail
     - +24.7 (sign-off)
     - 0
     - -1.2 (shift, FF)
     - 4,142 edges
     - 0
     - 12,889.9
   * - route-t54, the make signoff run of 489f197
     - rcc_top
     - GDS; whole sign-off (pass); targets and flat timing fail
     - +84.4 (sign-off)
     - 0
     - +8.4
     - 3,052 edges
     - 0
     - 12,979.7

   * - route-t55a, bank trees of the flow's own, fence settling changed
     - rcc_top
     - ECO (stopped: one clock net routed 146 um for 49 um, 60.7 ps)
     - +17.0
     - 0
     - +5.2
     - not read
     - 0
     - not read
   * - route-t55b, the tree's nets under 45 um
     - rcc_top
     - global routing (stopped: overflow 31,520 after setup repair)
     - -16.3 (first route)
     - -56
     - not run
     - 31,520
     - not run
     - not read
   * - route-t55c, the tree's non-default rule on half its levels
     - rcc_top
     - GDS; targets fail (utilization 58.1%)
     - +11.6
     - 0
     - +4.4
     - not read
     - 0
     - 13,226.8
   * - route-t55d, the placement of route-t54, the chain picked after the tree only
     - rcc_top
     - GDS; targets fail (offsets -20.2 ps)
     - +18.8
     - 0
     - +10.2
     - not read
     - 0
     - 12,822.6
   * - route-t55e, the chain picked again in the ECO (b62ac26)
     - rcc_top
     - GDS; targets (pass)
     - +53.9
     - 0
     - +6.4
     - 200 edges
     - 0
     - 12,806.2
   * - route-t56, the make signoff runs of 3f69d2e and 670e0d5 (the layout of route-t55e)
     - rcc_top
     - GDS; whole sign-off (pass); flat timing fails on the cfg_clk gate's test pin
     - +51.1 (sign-off)
     - 0
     - +5.3
     - 200 edges
     - 0
     - 12,806.2

Records: trial_netlist.rst covers both trials and the RTL and constraint changes that
came between them. first_pass.rst covers the route runs, closure.rst the runs
from route-t10 to route-t15, offsets.rst those from route-t16 to route-t20,
release_2_0.rst those from route-t21 to route-t40, release_2_1.rst those from
route-t41 to route-t46, port_defects.rst those from route-t47 to route-t50,
bank_input.rst those from route-t51 to route-t54, and bank_trees.rst those from route-t55
on.

Runs
====

Each row is one run of the layout stages that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) in mode ``func``, in ps. The records beside this file give each run's tool lines,
cause and fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, LANES 5, 6 and 7
     - 8c8dce6
     - synthesis
     - +155, +83, +145 (ideal clocks, no wires)
     - 0
     - not timed
     - none
     - none
     - 9,051, 10,125, 11,166
     - trial_synthesis.rst
   * - placement, LANES 5
     - c3b65b3
     - global placement and global route estimate
     - -36.1 (global-route parasitics, ideal clocks)
     - -251.5
     - not timed (ideal clocks)
     - 0
     - not run
     - 9,020 at synthesis, 50.4 % utilization after placement
     - placement.rst
   * - clock trees, LANES 5
     - 55b928b
     - clock tree and timing repair at both corners
     - +8.0
     - 0
     - +17.1 (SS), +14.6 (FF)
     - not routed
     - not run
     - 53 % utilization (7,818 hold buffers)
     - clock_tree.rst
   * - global route, LANES 5
     - 55b928b
     - global route and repair on its parasitics
     - +9.4
     - 0
     - +15.1 (SS), +12.3 (FF)
     - 0
     - not run
     - 686 mm of wire
     - clock_tree.rst
   * - detailed route, LANES 5
     - 55b928b
     - detailed route, zero markers after five passes
     - +9.2 (extracted)
     - 0
     - +12.6 (SS), +8.2 (FF)
     - 0
     - 0 router markers
     - 550,693 um of wire, 66 slew misses
     - routing.rst
   * - ECO round on the routed layout
     - 6ebb770
     - stopped: the narrow reroute lost the routed wiring
     - not reached
     - not reached
     - not reached
     - none
     - over 1,000,000 router markers when stopped
     - 40 buffers added
     - routing.rst
   * - finish and first whole sign-off
     - a4b496c
     - GDS, ``signoff run`` in both modes at SS, TT and FF
     - +7.6 (sign-off)
     - 0
     - +8.2 (FF, sign-off)
     - none
     - 461 (M6.W.2)
     - 10,778 cells, 53.4 % utilisation; drop 1.73 %
     - signoff_first_pass.rst
   * - grid stack trials
     - b275ca2
     - grid rebuilt on one placed database, drop estimate
     - not timed
     - not timed
     - not timed
     - none
     - 0 in the sampled windows of the placed grid (split cuts)
     - drop estimate 2.22 % (split cuts) against 2.19 % (full arrays)
     - power_grid_stacks.rst
   * - second pass, placement to detailed route
     - b275ca2
     - detailed route, zero markers after six passes (1 h 22 min)
     - +7.1 (extracted)
     - 0
     - +16.0 (SS), +6.0 (FF)
     - 0
     - 0 router markers
     - 548,170 um of wire, 8,534 hold buffers
     - signoff_second_pass.rst
   * - second pass, first sign-off
     - e33b700
     - ``signoff run``: routing, DRC and LVS failed, patch wires lost by an extraction before the write
     - +7.1
     - 0
     - +5.8 (FF)
     - none
     - 21,819 V1.M2.EN.2 and 5 other rules; 21,329 M2 min-area in routing
     - 10,841 cells
     - signoff_second_pass.rst
   * - second pass, sign-off
     - d3be0c7
     - ``signoff run``: SIGNOFF PASS, 28 checks; own scripts pass
     - +7.1 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - none
     - 0 in new rules
     - 10,841 cells, 53.6 % utilisation; drop 2.08 %
     - signoff_second_pass.rst
   * - kit update, swap and reroute
     - 2b416f5
     - 9,554 flops and 50 SLVT gates swapped in place, 24,250 nets rerouted, zero markers after seven passes
     - -0.4 (extracted, updated rules)
     - -0.4
     - +14.4 (SS), +1.7 (FF)
     - none
     - 0 router markers
     - no banned instance left, no cell moved
     - kit_update.rst
   * - kit update, closing swaps
     - ffda061
     - three RVT gates to LVT on the worst path, no wire changed
     - +3.3
     - 0
     - +14.4 (SS), +1.7 (FF)
     - none
     - not rerouted
     - 3 cells swapped
     - kit_update.rst
   * - hand-off views, first read-back
     - 98433b3
     - both view sets read back; the bloated abstract obstructed all of M7, M8 and M9, now rewritten
     - lane +366.0, cluster +340.9 through the slow model (frozen)
     - not timed
     - not timed
     - none
     - not run
     - unchanged layouts
     - hand_off_views.rst
   * - release 1.0, clean checkout
     - 3e8720d
     - ``make signoff SIGNOFF_ARGS=--release``: SIGNOFF PASS for both layouts, own scripts and view read-back pass
     - +7.1, +3.3 after the kit update
     - 0
     - +5.8 (FF), +1.7 (FF) after the kit update
     - none
     - 0 in new rules
     - the same layouts as before, line for line
     - release_1_0.rst
   * - release 1.1 tree-stage trials
     - cf4ae14
     - clock tree and repair on one placement: chains by place or by leaf, margins, tree and port-leaf changes
     - +10.3 to +10.4
     - 0
     - +10.0 or +15.0 (FF)
     - not routed
     - not run
     - 2,058 to 8,534 hold buffers
     - recovery_1_1.rst
   * - release 1.1 flow, frozen block
     - 0c117c0
     - routed in eight passes, recovery of 6,994 cells, ``signoff run --record``: every check but the logic power goal
     - +8.8 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - 0
     - 0 in new rules
     - 70,470 cells, 10,377.3 um2, 469 hold buffers on scan inputs, 23.35 mW logic power
     - recovery_1_1.rst
   * - release 1.1 flow, frozen block, second sign-off
     - stage scripts of 0c117c0
     - ``make signoff-frozen SIGNOFF_ARGS=--record`` on the same layout: SIGNOFF PASS, 28 checks, own scripts pass
     - +8.8 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - 0
     - 0 in new rules
     - the same figures as above
     - recovery_1_1.rst
   * - release 1.1 kit update
     - stage scripts of 0c117c0
     - swaps, repair on the SPEF, reroute in eight passes (3 h 29 min), one closing swap, ``make signoff-eco SIGNOFF_ARGS=--record``: SIGNOFF PASS, 29 checks
     - +4.0 (sign-off)
     - 0
     - +5.9 (FF, sign-off)
     - 0
     - 0 in new rules
     - 70,553 cells, 10,525.4 um2
     - recovery_1_1.rst
   * - held response, frozen block
     - 9dc709c
     - laid out again from synthesis, routed repair in two attempts (DRT-1231), recovery of 7,831 cells, ``make signoff-frozen SIGNOFF_ARGS=--record``: SIGNOFF PASS, 28 checks, own scripts pass
     - +7.0 (sign-off)
     - 0
     - +2.6 (FF, sign-off)
     - 0
     - 0 in new rules
     - 70,053 cells, 10,306.4 um2, 484 hold buffers on scan inputs, 23.29 mW logic power
     - response_hold.rst
   * - held response, kit update
     - 9dc709c
     - swaps, repair on the SPEF, reroute of 20,565 nets in seven passes (48 min), one closing swap, ``make signoff-eco SIGNOFF_ARGS=--record``: SIGNOFF PASS, 29 checks, own scripts pass
     - +2.7 (sign-off)
     - 0
     - +6.4 (FF, sign-off)
     - 0
     - 0 in new rules
     - 70,270 cells, 10,463.1 um2, 507 hold buffers on scan inputs, 0 banned instances
     - response_hold.rst

Late kit update by ECO
======================

The kit update was taken on the finished frozen layout of the second pass
(``runs/signoff_second_pass.rst``). ``make kit-update`` wrote the updated kit into
``build/kit_update`` (``eco/kit_update.py``), ``make eco-kit`` ran ``eco/kit_update.tcl`` on
``build/final/bottrop_clu.odb``, ``make eco-close`` closed its last setup miss, and
``make eco-finish eco-views`` finished it. The swap and reroute ran with the scripts of commit
2b416f5, the closing step with those of ffda061.

The updated kit
---------------

::

   kit_update: marked in every corner: 24 sequential and 38 compound cells
   kit_update: 17 banned cells are in no library the flow reads: DFFASRHQNx1_ASAP7_75t_SRAM ...

Of the 79 banned names, 62 are in the Liberty files that the flow and sign-off read, and each copy
marks them ``dont_use``. The extraction rules scale the coupling and fringe columns of M1 to M3 by
1.08 and of M4 to M7 by 1.05, and the layer capacitances of the flow's estimates follow.

Swap and timing
---------------

The frozen wires were extracted with the updated rules in a session of their own
(``build/eco/pnr/frozen.spef``) and timed with the updated Liberty before and after the swap. The
figures are the flow's, at SS and FF, with its own constraints.

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS (ps)
     - hold SS / FF (ps)
     - electrical misses
   * - frozen layout, frozen kit (finish stage)
     - +7.1
     - +16.0 / +6.0
     - 0
   * - frozen layout, updated kit
     - +2.1
     - +15.9 / +6.9
     - 0
   * - banned cells replaced, frozen wires
     - +0.6
     - +12.5 / +2.6
     - 0

::

   kit_update: 17 AOI211x1_ASAP7_75t_SL replaced by AOI211x1_ASAP7_75t_L
   kit_update: 18 AOI221x1_ASAP7_75t_SL replaced by AOI221x1_ASAP7_75t_L
   kit_update: 8 AOI22x1_ASAP7_75t_SL replaced by AOI22x1_ASAP7_75t_L
   kit_update: 7 OAI22x1_ASAP7_75t_SL replaced by OAI22x1_ASAP7_75t_L
   kit_update: 9554 SDFHx1_ASAP7_75t_L replaced by SDFHx2_ASAP7_75t_L
   kit_update: setup, hold, electrical and clock-pin slew limits met after the swap, no repair
   kit_update: 0 cells added, 9554 resized or moved, 50 swapped in place, 24250 nets touched

The 1,679 flops placed mirrored (MY or R180) would have grown to the left over their neighbour,
since a mirrored cell keeps its origin on its right edge. Each replaced cell is therefore set back
to its lower-left corner, and every one of the 9,554 wider flops then filled the free site kept to
its right. No cell moved. The 50 SLVT gates took LVT cells of the same footprint and kept their
wires.

The first attempt at this step ran ``repair_design`` on the SPEF and stopped with
``EST-0104 inconsistent parasitics state``. Since the swapped layout met every limit, the stage now
runs the repair only where a limit is missed.

Reroute
-------

The wires of the 24,250 nets that touch a wider flop were destroyed before the incremental global
route ended, and the detailed router routed them again around the kept wires. The router's first
pass found 25,085 markers, about as many as the full route of the second pass (27,557), and took
27 minutes.

The router needed seven passes (25,085, 2,234, 1,642, 59, 8, 8 and 0 markers), 1 h 28 min on 8
threads with a peak of 33.3 GB. No banned instance was left::

   kit_update: detailed route markers 0, antenna violations on 0 nets, 77694 nets routed
   kit_update: 0 banned instances left
   kit_update: kit_end slow setup: worst slack -0.4 ps, total negative slack -0.4 ps
   kit_update: kit_end fast hold: worst slack 1.7 ps, total negative slack 0.0 ps

A reroute of a third of the nets costs about as much as the whole route, because the router still
works through every region of the die in each pass.

Closing the last miss
---------------------

The first sign-off run of the ECO found the same miss as the flow, by 0.45 ps on one endpoint::

   fail setup/func/SS: -0.000448 ns (at least 0), accumulators.update_select_q[49]$_SDFF_PN0_/QN to
   accumulators.accumulator[9].sum.sum_ey[25]$_DFF_P_/D; 1 of 19896 endpoints miss

It also showed that its ``[frozen]`` exception for the fillers matched no change, so the exception
was removed. ``eco/kit_close.tcl`` times the routed ECO on its own extraction with the updated
rules and swaps the slowest gate of the worst path to the next faster allowed flavour of the same
footprint, one gate a round, until the worst slack is 2 ps. Three RVT gates became LVT::

   kit_close: worst slack -0.4 ps: _077317_ from OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_L
   kit_close: worst slack 0.4 ps: _076667_ from OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_L
   kit_close: worst slack 1.7 ps: _074581_ from OA222x2_ASAP7_75t_R to OA222x2_ASAP7_75t_L
   kit_close: kit_close_end slow setup: worst slack 3.3 ps, total negative slack 0.0 ps

Sign-off
--------

``signoff run signoff/bottrop_clu_eco.toml --record`` judged the finished ECO layout with the
updated Liberty and extraction rules at SS, TT and FF, and its ``[frozen]`` table against the
frozen layout (ports, logic, placement, pins, pin order and outline)::

   SIGNOFF PASS bottrop_clu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own scripts passed on it: the reset X check, the scan shift simulation through all
16 chains, and the target check with the ban (``banned_cells: 0 banned instances``, SLVT 9.11 %).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen block
     - after the kit update
   * - setup slack, worst
     - +7.1 ps
     - +3.3 ps
   * - hold slack, worst (FF)
     - +5.8 ps
     - +1.7 ps
   * - clock-pin slew at TT
     - 39.0 ps
     - 42.7 ps
   * - static drop
     - 2.08 %
     - 2.12 %
   * - power, workload window
     - 100.9 mW
     - 101.4 mW
   * - cell area, utilisation
     - 10,841 um2, 53.6 %
     - 10,980 um2, 54.1 %

What was not checked: the DRC deck ran on 65 of 322 windows. The hold margin at FF is 1.7 ps,
thin but met. The views of the ECO were written but not read back by a consumer.

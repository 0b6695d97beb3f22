First whole sign-off at LANES 5
===============================

This is the first run of every check on the finished layout. The routed database of the routing
record went through ``flow/scripts/finish.tcl`` (fill, final checks, netlist, parasitics, GDS), and
then ``signoff run signoff/bottrop_clu.toml --record`` judged the result in modes ``func`` and
``shift`` at SS, TT and FF with extracted parasitics and 5 % derates. The finish stage read
``build/pnr/5_route.odb`` straight away, because the ECO round had failed (routing record). The
scripts and configuration were those of commit a4b496c, with ``patience = 3``. The run took 17
minutes 44 seconds and wrote ``runs/signoff.csv``.

Verdict
-------

::

   SIGNOFF FAIL bottrop_clu (not signed off): 25 passed; failed: drc, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The three misses now stand in ``signoff/pending``, so a run on this layout ends OPEN. Every other
check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics, slack, sdc,
constrained, exceptions and goals. Antenna has nothing to judge, since the kit has no antenna
rules.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +7.6 ps (func, SS)
   * - hold slack, worst over modes and corners
     - +8.2 ps (FF)
   * - clock latency and skew at the registers
     - 325 ps at SS, 70.5 ps skew
   * - port skew
     - 40.4 ps
   * - clock-pin slew at TT
     - 61.2 ps
   * - static drop
     - 1.73 % (12.1 mV), against 3 %
   * - power, workload traffic window
     - 100.8 mW, of which 77.0 mW in the SRAMs
   * - router markers, DRC markers
     - 0, 461 (M6.W.2)
   * - placed cells, cell area, utilisation
     - 76,093, 10,778 um2, 53.4 %
   * - logic cells after synthesis
     - 61,101
   * - coverage
     - 99.1 % of lines, 98.9 % of branches
   * - mutants caught
     - 93.3 % over all modules, 90.0 % in control logic

Running-sum loops
-----------------

The finish stage reports the worst register-to-register path inside each running-sum loop on the
extracted wires at SS, with the clock tree, scan flops, clock gates, 5 % derates and 30 ps of setup
uncertainty (``reports/final_loop_bins.rpt`` and ``reports/final_loop_accumulators.rpt``).

.. list-table::
   :header-rows: 1

   * - loop
     - registers
     - worst path
     - setup slack
   * - histogram bins
     - 1,920
     - ``bin_group.sum[0][40]`` to ``sum[0][59]`` in group 0
     - +180.7 ps
   * - accumulators
     - 1,152
     - ``accumulator[14].sum.sum_ex[1]`` to ``sum_ex[25]``
     - +111.4 ps

Both loops are one add and one load, and both close with margin. The worst path of the whole block
(+7.6 ps) enters the accumulators from outside their loop: it starts at the registered one-hot
select (``accumulators.update_select_q[8]``), passes the AND-OR selection of the lane update and the
add, and ends in ``accumulator[1].sum.sum_ex[21]``.

Misses
------

``electrical`` reports 46 pins over the slow library's 320 ps slew limit at SS and FF and 26 at TT,
the worst at 370 ps::

   fail slew/func/SS: 46 pins over; worst place7065/A 0.3687 ns (at most 0.32), _090626_/A 0.3684 ns (at most 0.32)
   fail slew/func/FF: 46 pins over; worst _086146_/B1 0.3702 ns (at most 0.32), _085983_/A2 0.3701 ns (at most 0.32)

The flow's own report at the end of global route had no slew miss. These nets were lengthened by the
detailed route. They are the ones the ECO round buffered before its reroute failed, so a working
ECO round closes them.

``clocks`` finds the clock-pin slew at TT 1.2 ps over its 60 ps limit on 7 of 9,554 registers::

   fail slew/func/TT: 61.185 ps (at most 60), g_lane[2].lane_front.write_pointer[5]$_SDFFE_PN0P_/CLK; 7 of 9554 pins over

``drc`` finds 461 markers of one rule that stock blocks do not break::

   fail rule/M6.W.2: 461 of 'Max. vertical width of M6 : 640nm' at (117.33, 21.11) in bottrop_clu, ...

Each marker sits on a VDD or VSS piece of M6 that is 54 nm wide and 1.574 um tall, which the power
grid's via stacks from the M5 straps up to M8 leave at every crossing with the M6 layer. The fix
belongs in ``flow/scripts/pdn.tcl``: stacks that land on M6 only where an M6 strap is, or a cut
pattern that keeps the M6 landing within 640 nm.

The project's own scripts
-------------------------

On the same layout the reset X check (``make xcheck`` on ``build/final/bottrop_clu.v``) passed with no
control output X or Z in 400 cycles after reset, and ``scripts/check_targets.py`` passed the start
utilisation (46.99 %), the SLVT share, the M7 reservation and the latency. The scan shift simulation
(``make scan-sim`` on ``build/final/bottrop_clu.odb``) shifted a pattern through all 16 chains,
9,554 flops, and every chain delivered it after its own length with the predicted polarity::

   scan_shift_sim.py: PASS chain 15: 612 bits out after 85 cycles
   scan_shift_sim.py: PASS all 16 chains, 9554 flops

What was not done
-----------------

- No ECO round changed the layout. Setup and hold pass without one. The slew misses need one.
- The memories are typical-only views with a 10 % derate, so every path through them, and their
  power and the drop, are estimates.
- The hand-off views were written (``make views``) but not read back by a consumer.

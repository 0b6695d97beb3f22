Release 1.0 run
===============

Release 1.0 is commit 3e8720d. The run cloned it into a new folder, linked ``build/`` to an empty
folder and ran, with the default of 8 threads::

    make signoff SIGNOFF_ARGS=--release

It started at 15:10:48 and ended at 19:29:49, after 4 h 19 min. Nothing was reused from an earlier
build: every stage reported ``stamp: ... inputs changed`` and ran from synthesis on.

Verdicts
--------

::

    SIGNOFF PASS bottrop_clu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bottrop_clu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``--release`` let no check stay open, and the record check compared the main figures with
``runs/signoff.csv`` (21 items passed for the frozen block, 21 for the kit update). The goal
on the outline passed for both layouts::

    die_area_um2: 30696 (at most 30700)

The lock check had nothing to compare, because the clean checkout has no lock folder beside it.
``signoff lock`` in the working checkout of the same commit reports ``LOCK PASS``.

The project's own scripts passed after each verdict: the reset X check (no control output X or Z
in 400 core cycles after reset), the scan shift simulation (all 16 chains, 9,554 flops), the
target check (start utilization 46.99 %, SLVT 9.17 % frozen and 9.11 % after the update, M7
reservation 33.83 %, latency 90 in 11 runs, and no banned instance after the update) and the
read-back of each view set (``views: 13 passed, 0 failed`` twice).

Reproduction
------------

The finished layouts are the ones signed off before. The DEF and netlist that the finish stage of
this run wrote equal, line for line and leaving out the header, those of the second sign-off
(layout of commit d3be0c7), and those of the kit update equal the layout signed off with the
scripts of commit ffda061. The stages printed the same figures as that build, for example 27,557
markers after the first detailed-routing pass, and the record check found every main figure within
its bound.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen block
     - kit update
   * - setup slack, worst of both modes and all corners
     - +7.1 ps
     - +3.3 ps
   * - hold slack
     - +5.8 ps
     - +1.7 ps
   * - power
     - 100.9 mW
     - 101.4 mW
   * - static IR drop
     - 2.08 %
     - 2.12 %
   * - cell area
     - 10,840.9 um2
     - 10,980.2 um2
   * - die area
     - 30,695.9 um2
     - 30,695.9 um2

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis
     - 3 min
   * - floorplan, grid and placement
     - 19 min
   * - clock trees
     - 13 min
   * - global and detailed route
     - 1 h 40 min
   * - extraction, repair stage, finish and views
     - 7 min
   * - ``signoff run`` of the frozen block and own scripts
     - 14 min
   * - kit update: extraction, swaps and reroute
     - 1 h 20 min
   * - closing swaps, finish and views
     - 7 min
   * - ``signoff run`` of the kit update and own scripts
     - 18 min

Memory, sampled once a minute, peaked at 32.6 GiB of used machine memory during the kit update's
reroute. The release is run without ``-j``, because the kit update's reroute and a sign-off run
side by side could exhaust the 48 GB of the machine.

Not checked in this run
-----------------------

The DRC deck runs on 65 of 322 windows of each layout. Three mutants of this run's draw survive
(29 of 30 caught, and 18 of 20 on control logic): the enable of the clock gate of accumulator 5
held at 1, the test-mode term of lane 4's buffer-RAM write enable held at 1, and the write term of
lane 0's buffer-RAM write enable held at 1. The memory views are typical only, so timing, power
and drop that rest on them are estimates. The hand-off views are read back as
described in ``hand_off_views.rst``, which lists what the read-back leaves out.

Second pass: signed off
=======================

The whole layout was rebuilt from synthesis with the split-cut grid (``runs/power_grid_stacks.rst``),
a slew margin of 25 % in the repair on global-route wires, the routed repair stage and its own
extraction session. The scripts were those of commits b275ca2 (flow), f719e40 (extraction) and
d3be0c7 (dated copy). ``signoff run signoff/bottrop_clu.toml --record`` then judged the finished
layout::

   SIGNOFF PASS bottrop_clu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts passed on the same layout: the reset X check, the scan shift
simulation through all 16 chains (9,554 flops) and the target check (start utilisation 46.99 %,
SLVT 9.17 %, 33.83 % of the M7 tracks blocked, latency 90 in 11 bench runs).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS / FF (ps)
     - other
   * - placement, global-route parasitics, ideal clocks
     - -27.6 (TNS -209.5)
     - not timed
     - overflow 0, drop estimate 2.16 % (VDD) and 1.93 % (VSS)
   * - clock trees and repair
     - +10.1
     - +15.4 / +14.3
     - 8,534 hold buffers, 0 electrical misses
   * - global route and repair
     - +8.0
     - +15.8 / +14.3
     - overflow 0, 683 mm, 0 electrical misses (was 14 before the repair)
   * - detailed route
     - +7.1 (extracted)
     - +16.0 / +6.0
     - 27,557, 6,599, 5,589, 352, 18 and 0 markers in six passes, 1 h 22 min on 8 threads,
       29.1 GB peak
   * - routed repair stage
     - +7.1
     - +16.0 / +6.0
     - nothing to repair: 0 electrical misses and no clock leaf over 80 ps at SS
   * - sign-off, both modes, SS, TT and FF
     - +7.1
     - +16.0 / +5.8
     - clock-pin slew 39.0 ps at TT, port skew 29.4 ps, drop 2.08 %, 100.9 mW

The histogram loop closes at +190.2 ps and the accumulator loop at +109.4 ps on the extracted
wires at SS (``final_loop_bins.rpt``, ``final_loop_accumulators.rpt``).

The three misses of the first pass are gone. The M6 width rule is met by the split cuts. No pin is
over the slew limit, because the global-route repair kept a quarter of the limit in hand. The
worst clock-pin slew at TT fell from 61.2 ps to 39.0 ps without any change to the tree stage. The
cause of the earlier 61.2 ps was not found in this pass, and the clock leaves were not sized up,
because none was over 80 ps at SS.

The lost patch wires
--------------------

The first sign-off run of this pass failed in routing, DRC and LVS::

   fail rules/Min_Area/M2: 21329 in .../routing/violations.txt: _000001_ at 97.461 50.139 um, ...
   fail rule/V1.M2.EN.2: 21819 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 156.756 3.663 um, ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The routed repair stage had extracted the layout and then written ``5_route_eco.odb``, and
``extract_parasitics`` drops the detailed router's patch wires in memory. Most of the patches are
the M2 pieces that give a stacked V1 and V2 its end cap, so the finished DEF held 406 patches
instead of 142,529. Extraction now runs in a session of its own (``flow/scripts/extract.tcl``),
the repair stage and the kit update read its SPEF, and a layout that needs no repair is copied
through. The rerun of finish and sign-off on the same routed database passed every check above.

Two weaknesses were found on the way and are not fixed:

- With parasitics read from a SPEF and no extraction in the same session, ``repair_design`` stops
  with ``EST-0104 inconsistent parasitics state``. The repair branch of the routed repair stage
  therefore cannot run as written. It was not needed in this pass.
- The tree stage still puts a hold buffer on most scan inputs (8,534), because the chains are
  stitched by place before the tree and the hold repair keeps a 15 ps margin.

Mutants
-------

28 of 30 mutants over all modules and 18 of 20 in control logic were caught. The survivors are an
accumulator clock-gate enable stuck at 1 (equivalent, since without a hit no lane is selected
and the sum adds zero), the ceiling of the ``SATURATIONS`` counter (no saturation can occur at five lanes),
and two write enables of a buffer RAM (a write in test mode or outside a valid word, which no
specified port behaviour shows, because every entry is written again before the second pass reads
it). None has a port-level test.

What was not checked
--------------------

The DRC deck ran on 65 of the die's 322 windows, as the sign-off command draws them. The memories
have typical-only views, so paths through them, their power and the drop are estimates. The
hand-off views were written but not read back by a consumer.

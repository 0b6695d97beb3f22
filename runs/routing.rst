Detailed route at LANES 5
=========================

The global-routed database of the clock-tree record (``build/pnr/5_1_grt.odb``, written by
``flow/scripts/route.tcl`` with ``ROUTE_STEPS=global`` from the placed database of commit
c3b65b3) was routed in detail by ``make route``, which runs the same script with
``ROUTE_STEPS=detail`` on 8 threads. The scripts were those of commit 55b928b. The global-routed
database was not rebuilt for this run: its input, ``4_place.odb``, has the same MD5 as the placed
database of the placement record, and the tree and global-route scripts are unchanged since they
wrote it.

Result
------

The router reached zero markers in its fifth pass, after 1 hour 40 minutes, with a peak of 29 GB.

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 24744.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4937.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 3800.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 144.
   [INFO DRT-0195] Start 4th optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:22:50, elapsed time = 01:39:51, memory = 24680.92 (MB), peak = 29049.66 (MB)
   [04:04:58] route: antenna violations on 0 nets
   [04:04:58] route: detailed route markers 0

.. list-table:: Signal wire by layer
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - wire (um)
     - 112,184
     - 162,821
     - 148,478
     - 58,984
     - 55,615
     - 12,608
     - 550,693

The route uses 871,910 vias. M7 carries 2.3 % of the wire, in line with the third of its tracks
that is blocked and the crossbar planned on M4 to M6. Most of the first pass's markers were
end-of-line spacing on M2 around the pins of the 7,818 hold buffers that the tree stage put on the
scan inputs.

Timing on the routed layout
---------------------------

The ECO stage (``flow/scripts/eco_repair.tcl``) extracts the routed layout with the platform's rules
and times it at both corners before it changes anything::

   [04:19:33] eco: eco_start slow setup: worst slack 9.2 ps, total negative slack 0.0 ps
   [04:19:33] eco: eco_start slow hold: worst slack 12.6 ps, total negative slack 0.0 ps
   [04:19:33] eco: eco_start fast setup: worst slack 303.7 ps, total negative slack 0.0 ps
   [04:19:33] eco: eco_start fast hold: worst slack 8.2 ps, total negative slack 0.0 ps
   [04:19:35] eco: eco_start electrical: 66 slew, capacitance or fanout violations

.. list-table:: Worst slack, flow constraints (ps)
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - electrical misses
   * - global route, after repair
     - +9.4
     - +15.1
     - +288.7
     - +12.3
     - 0
   * - detailed route, extracted
     - +9.2
     - +12.6
     - +303.7
     - +8.2
     - 66

Setup and hold hold up from global to detailed route. The 66 electrical misses are slews of up to
370 ps against the slow library's 320 ps limit, on the select nets of the histogram's combine stage
(``histogram.combined_local``) and the AND-OR gates that they feed. Their detailed wires are longer
than the global route's estimate.

ECO stage
---------

The first ECO attempt repaired the slews with 40 buffers and then, by the script's default, destroyed
every signal wire for a complete new detailed route, which would have taken another 1 hour 40
minutes. It was stopped after 4 minutes. The second attempt (``ECO_REROUTE=touched``) was meant to keep the
wires of every net that the repair did not touch and route only the 69 touched nets. Its repair
found more than the report above and left new hold misses behind it::

   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   [04:20:29] eco: 40 cells added, 0 resized or moved, 69 nets touched
   [04:20:29] eco: wires of 0 nets destroyed
       Completing 30% with 1103534 violations.

No wire was destroyed by the script, yet the detailed router counted over a million markers within
its first pass, so the incremental route had lost the existing wiring. The run was stopped. The
ECO stage is therefore open. The layout was finished from the routed database as it stands, with the
66 slew misses, and the sign-off run judges that. A working ECO round needs the wires of the
touched nets destroyed before ``global_route -end_incremental`` and a check of the wire count
before the detailed route starts.

What was not done
-----------------

- The scan chains are stitched by location before the tree, so neighbours in a chain often sit on
  different clock leaves. Ordering each chain by leaf after the tree should save most of the 7,818
  hold buffers and shorten the first routing pass. It was not tried in this pass.

Held response through a core reset
==================================

A core reset that came after the core had acknowledged an APB read, but before the APB side had
taken the response, sent the register bank back to IDLE. The request was still high there and
arrived without ``core_ready``, and the IDLE branch answered it with an error. That answer
reloaded ``response_data`` and ``response_error`` one or two ``clk`` cycles after the reset acted,
while the APB side, whose copy of ``core_ready`` lags by two ``pclk`` edges, could still take them
on the earlier acknowledge. In a timed simulation of the RTL the words changed 13 ps before the
capturing ``pclk`` edge, with resets of 3 and 30 ``clk`` cycles about 21 to 23 ns after the
acknowledge. In silicon the 33 flip-flops behind ``apb_prdata`` and ``apb_pslverr`` would then
sample words that change inside their setup window.

Fix
---

The IDLE branch no longer answers a request that arrives without ``core_ready``. The held
response is then loaded only with the answer to a captured request, which needs ``core_ready``,
and the ready flag rises only after the core has seen the request low. The APB side ends a stale
access with an error once its copy of the ready flag falls, which the 24-cycle hold of the flag
already guaranteed for any reset that the core samples (commit 138cae3).

The other held words of the crossing were read for the same hazard. The held request is loaded
only by the start of an access, which needs the APB side idle, and the request is low whenever it
is idle. The request falls at the edge that ends an access, so the held request changes one
``pclk`` cycle after the request has fallen at the earliest, while the core's copy of the request
follows within three ``clk`` cycles. No change was needed there.

Two assertions in the RTL now check both words in every bench run. ``response_held`` (register
bank) fails when the response changes at a ``clk`` edge that samples the synchronised request high
after a load of the response. It tracks the load with a flag that has no reset, so that it spans
a core reset, and that drives no logic (synthesis leaves it out: 9,554 registers before and
after). ``request_held`` (APB interface) fails when the held request changes at a ``pclk`` edge that
samples the request high. Both are off while ``test_mode`` is high, because the clock gates are
then open and the words follow the clock; the first bench run of the assertion failed in
``geometry_window`` for that reason.

Bench
-----

The new run ``response_hold`` writes ``THRESHOLD`` with a random value, reads it while a core reset
of 1, 3 or 30 ``clk`` cycles starts 10 to 46 ns after the setup edge (1 ns steps, 37 positions a
width), recovers, reads the reset value, and repeats the pattern for a write: 222 accesses around
a reset in 50 us of simulated time. The core acknowledges about 13 ns after the setup edge and the
APB side takes the response about 27 ns later, so the resets fall from just before the
acknowledge to just after the response. Its outcomes: 46 errors, 176 served, 42 answered before
the reset.

.. list-table:: Bench on the two register banks (``signoff run --only design,bench``)
   :header-rows: 1

   * - register bank
     - runs that pass
     - runs that fail
   * - with the IDLE error answer, assertions added
     - 9 of 12
     - ``short_reset``, ``geometry_reset``, ``response_hold`` (``response_held`` assertion)
   * - as built
     - 12 of 12
     - none

With the error limit raised, 168 of the 222 trials of ``response_hold`` fired the assertion on the
earlier register bank, every reset that started 11 to 35 ns after the setup edge among them. A
wrong expected word for one read made the run end with ``BENCH FAIL``.

The run's own port checks do not see the earlier fault: with the assertion's stop turned off it
passes on the earlier register bank, because without delays the reload changes the data and the
error flag at the same instant and the APB side takes a whole word. The mutant check reads the RTL
without assertions, so a mutant of this kind would survive it. Only ``THRESHOLD`` accesses are
tried, not the geometry window, whose reads acknowledge from another state.

Layout
------

Both layouts were built again from an empty build folder by the flow of commit 9dc709c, with the
detailed router on 12 threads (commit 77f6144), and the kit update was taken again on the new
frozen layout by the same ECO scripts.

.. list-table:: Frozen block, stage by stage (flow's own timing, SS and FF)
   :header-rows: 1

   * - stage
     - time
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - synthesis
     - 3 min
     - not timed
     - not timed
     - 66,830 cells, 61,033 logic cells, 8,997.3 um2 of standard cells
   * - floorplan to placement
     - 11 min
     - +19.7 (ideal clocks)
     - not timed
     - core 217.296 x 133.920 um, 47.01 %; global-route estimate without overflow
   * - clock trees
     - 5 min
     - +10.1
     - +11.2 (SS), +10.0 (FF)
     - spread 53.1 ps on ``clk`` at SS
   * - global route
     - 6 min
     - +8.2
     - +11.1 (SS), +9.9 (FF)
     - overflow 0
   * - detailed route
     - 47 min
     - not timed
     - not timed
     - markers at pass ends 27,011, 6,097, 5,538, 404, 20, 3, 3, 0
   * - routed repair
     - 48 min in two attempts
     - +8.5 before, +7.9 after
     - -2.9 (FF) before, +2.4 after
     - three hold buffers
   * - threshold recovery
     - 5 min
     - +7.0
     - +11.9 (SS), +2.6 (FF)
     - 7,831 cells to a slower flavour, SLVT 7.04 % at sign-off

The routed repair added three hold buffers for one endpoint that missed hold by 2.9 ps on the
extracted layout. Its detailed route then stopped 12 minutes in:

::

    [ERROR DRT-1231] Pin seed_finder.next_map\[381\]$_SDFF_PN0_/SE does not have access point

The pin belongs to an untouched scan flip-flop, whose scan-enable net kept its wire; where it
stands against the new buffers was not looked up. A first fix destroyed that net's wire and ran
the router again in the same session. It stuck at 254 M1 and 321 M2 spacing markers for three
passes and was stopped; the likely cause is that the failed attempt's partial routes stayed in the
router's memory, which was not checked. The stage now notes such pins and exits, and make runs it again in
a new session, which routes the noted nets again with the touched ones (commit 9dc709c). The second
attempt ended with no marker after four passes (381, 324, 319, 0).

The floorplan derives the core width from the synthesized cell area. The area fell by 22 um2 with
the smaller register bank, and the core came out one width step (0.432 um) narrower than before,
at 217.296 x 133.920 um (die 221.616 x 138.240 um, 30,636.2 um2, within the 30,700 um2 of the
limits). The pins stay on their edges and layers, and the east edge lies 0.432 um further west. The outline
of the kit update follows the frozen block's, as its ``[frozen]`` table requires.

The kit update on the new frozen layout swapped 9,554 scan flip-flops to ``SDFHx2`` and repaired
on the frozen SPEF under the new RC (hold -6.0 ps at FF after the swaps), added 217 cells, and
rerouted 20,565 of 70,920 nets in seven passes in 48 minutes (markers 25,232, 2,257, 1,462, 58,
24, 24, 0), with no banned instance left. The flow read -3.1 ps of setup at SS after the reroute, and
the closing stage swapped one gate on that path (``OA211x2`` from RVT to LVT) without a wire
change, for +2.7 ps. Hold at FF stood at +6.4 ps.

Sign-off
--------

.. list-table:: Sign-off runs (``--record``), figures from their report.json
   :header-rows: 1

   * - figure
     - frozen block before the change
     - frozen block
     - kit update before the change
     - kit update
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup, hold at FF (ps)
     - +8.8, +3.5
     - +7.0, +2.6
     - +4.0, +5.9
     - +2.7, +6.4
   * - port skew, clock-pin slew (ps)
     - 29.6, 36.4
     - 27.7, 32.5
     - 30.2, 38.7
     - 27.6, 36.2
   * - placed cells, cell area (um2)
     - 70,470, 10,377.3
     - 70,053, 10,306.4
     - 70,553, 10,525.4
     - 70,270, 10,463.1
   * - logic power, total power (mW)
     - 23.35, 100.33
     - 23.29, 100.27
     - 23.91, 100.91
     - 23.88, 100.86
   * - static drop
     - 2.07 %
     - 1.96 %
     - 2.18 %
     - 1.97 %
   * - hold buffers on scan inputs, in all
     - 469, 2,582
     - 484, 2,690
     - 492, 2,651
     - 507, 2,900
   * - die (um)
     - 222.048 x 138.24
     - 221.616 x 138.24
     - 222.048 x 138.24
     - 221.616 x 138.24
   * - bench runs, mutants (all, control)
     - 11, 28 of 30, 18 of 20
     - 12, 29 of 30, 18 of 20
     - 11
     - 12

The own scripts passed on both layouts (reset X check, scan shift through all 16 chains, floorplan
and scan targets, targets), and so did the read-back of both view sets (13 of 13 items each). The
placed cells and the logic power are still over their targets and stay in ``signoff/pending``.
The view read-back's port budget, timed from the clock pin without the chip's balance to the
model's clock-pin latency, misses 0.5 ns at the cluster outputs by 90.8 ps on the frozen block
(61.1 ps before the change) and 82.1 ps after the kit update; its cause was not traced.

Not done
--------

- No release run was made of these layouts.
- The outline is not pinned, so the next RTL change can move the east edge again.
- The run ``response_hold`` tries only ``THRESHOLD`` accesses, and its port checks alone do not
  catch the earlier fault (see "Bench").

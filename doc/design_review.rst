=========================
Bottrop-CLU design review
=========================

The plan was reviewed before any design work began. Independent readings received only the
requirements and the plan, and each looked for one kind of failure across the whole design. The
kinds were ordinary operation (two readings, one of which also ran trial syntheses of the loop
units), limits, errors and mode changes, and the budgets. Each reading worked concrete cases
through the plan step by step and reported only faults that it could show with a failing case.
Each finding was then checked against the plan and the kit files, and the plan was changed
wherever a fix is listed. The overlaps of the schedule, the word widths, the macro area, the
smallest outline, the pin counts and the routing of the crossbar on M4 to M6 were recomputed and
held. The figures below are for the six lanes that the plan had at the time, unless a finding says
otherwise. The block is now built with five (R15). Later work that changes the architecture goes
through the same review. A second reading of the plan on the same terms added R16 to R18, each
with a directed test. None of them needed a change to the design.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - finding and failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At the boundary only the bins and accumulators that received an update were reloaded. A bin
       seeded in one crossing that gets no cell in the next keeps its old sum, seeds again, and its
       accumulator sends the old sums once more, even after an empty crossing.
     - high
     - Each bin and each accumulator loads at its boundary, zero where nothing arrived, whatever
       the lanes carry. Their clock gates are enabled in that cycle.
     - bench run ``seed_sequence`` (full crossing, then a partial one that leaves the old seed bins
       empty, then an empty one)
   * - R2
     - The running-sum loops held the broadcast across the histogram band, a 6-input masked
       carry-save tree and a 20-bit adder in one cycle, about 1.05 to 1.10 ns at SS with LVT
       against about 0.97 ns available. SLVT on every bit slice would need about 38,000 cells,
       far over the 28 % cap.
     - high
     - Lane updates are registered again beside each group of bins or accumulators and summed in
       a separate stage, which leaves each loop one add and one load. The added flip-flops are
       counted before the outline is fixed.
     - routed timing at SS with scan flip-flops, clock gates, 5 % derates and uncertainty, worst
       loop paths in ``runs/signoff_first_pass.rst``
   * - R3
     - Reset synchronisers with asynchronous assertion need ``DFFASRHQNx1``, the only flop in the
       kit with an asynchronous clear. It exists at drive 1 alone, which the late kit update bans,
       and the ECO could not have removed it without changing the function.
     - high
     - Both reset synchronisers are plain flip-flops, asserted and released synchronously, as the
       synchronous-reset requirement allows.
     - the banned-cell check of the ECO on the frozen netlist, bench runs ``core_reset`` and
       ``apb_reset``
   * - R4
     - A one-cycle core reset during an APB write cleared the core side of the handshake while
       the request stayed high. The write was then performed twice and ended without error, or a
       read returned bits of two different words.
     - high
     - After a core reset the core acts only once it has seen the request low. A request pending
       across the reset ends with an error and no effect, and the held read data survives the
       reset.
     - bench runs ``core_reset`` (reset in the middle of a write and of a read, access in the
       first cycle after release) and ``apb_reset``
   * - R5
     - The plan made seeds of bins at or over the threshold, where the requirements say over.
       With a threshold reset value of 0, all 96 bins passed and bins 0 to 15 took every
       seed number.
     - high
     - The compare is strictly greater. The threshold resets to 0xFFFFF, and with all lanes
       disabled after reset nothing is seeded.
     - bench runs ``cell_cases`` (bin equal to the threshold) and ``core_reset`` (first
       crossings after reset)
   * - R6
     - A 12-bit byte address reaches 1,024 words, but the geometry is 3,072 32-bit words (3,584
       at seven lanes), and the geometry RAM has no write mask.
     - medium
     - An indirect window with an auto-incrementing lane and cell index and two data registers.
       Writing the high half commits the 64-bit word, and reading the low half fetches it.
     - bench run ``geometry_window`` (all lanes loaded and read back in full)
   * - R7
     - A geometry access to an enabled lane waited for an acknowledge that never came, and the
       APB bus hung.
     - medium
     - Such an access ends at once with ``apb_pslverr`` and has no effect.
     - bench run ``geometry_window``
   * - R8
     - Changing the mask bit of one cell takes its lane out for 12 to 16 crossings, because the
       mask is held in the single-port geometry RAM, which is read in each cycle at full load.
     - medium
     - None. The requirements put the mask bit in the geometry word, and masks are normally
       loaded before a run. The interface states the outage.
     - bench run ``geometry_window``
   * - R9
     - The output window (cycles 63 to 78) straddled a crossing boundary, and the latency was not
       the whole number of crossings that the convention of the reference requires.
     - medium
     - The window opens in cycle 75, three crossings after the frame began, and ends in cycle 90.
       Stages added for timing are paid for in the seed gap.
     - all bench runs check ``cluster_first`` in cycle 75, and ``workload`` reports the latency
       figure
   * - R10
     - A spurious ``lane_bx_start`` in mid-frame restarted the frame timer, dropped five words and
       let two crossings drive one output window. A stuck or missing pulse was undefined.
     - medium
     - The frame timer runs free modulo 25 once the first pulse after a core reset has set its
       phase. A pulse at any other position is counted and ignored, and a missing pulse changes
       nothing.
     - bench run ``frame_timer`` (spurious, missing and stuck pulses)
   * - R11
     - The band between the tile rows offers about 5,600 um2 for about 3,000 um2 of histogram
       cells before scan, repair and the registers of R2, and it would be the densest region. A
       threshold compare in the seed finder would pull 1,920 bin wires out of the band.
     - medium
     - The histogram extends east beyond the tiles, and the compare is done inside it. Only 96
       flags leave the histogram.
     - placement density map and global-route congestion map in ``runs/placement.rst``
   * - R12
     - Nothing carried the seeds of a crossing to its output window, and the seed map is replaced
       before the clusters leave. With 3 seeds in one crossing and 10 in the next, the first
       would send 10 valid clusters, 7 of them empty. Taking valid from "the accumulator was
       updated" fails when the cells in the bin of a seed join a nearer seed.
     - medium
     - A 16-bit seed-valid vector travels with the crossing into the accumulators and the output
       bank. A seed without cells still sends its zero cluster.
     - bench run ``seed_sequence`` (back-to-back crossings with 3, 10 and 0 seeds, ``cluster_valid``
       checked in each slot)
   * - R13
     - The seed-map hand-over had no slack. A register added after the buffer read moves the
       lookups one cycle later, and the last word of a crossing would then read the map of
       the next crossing.
     - medium
     - A rule is fixed instead of a cycle number. The next map replaces the current one at the
       end of the cycle in which the current crossing makes its last lookup, and a stage added on
       one side moves the other.
     - bench run ``seed_sequence`` (full-load crossing whose map differs from the next one's, last
       word of each lane checked)
   * - R14
     - A candidate bin of 96 or above, as an edge cell with fewer than three neighbouring bins
       has, indexed past the 96-entry seed map and returned an unknown value.
     - medium
     - Bins 96 to 127 mean no candidate and look up as invalid. A word without a usable
       candidate joins no cluster and is counted.
     - bench run ``cell_cases`` (geometry with unused candidates)
   * - R15
     - Trial syntheses of the two loop units in their plain form, with every bin and accumulator
       summing all masked lane updates, gave the histogram 44,277 cells (4,967 um2 with a 20-bit
       observation mux) and the accumulators 32,069 cells (3,637 um2), against 25,000 and 13,000
       planned. After repair both loops still missed by 7 ps and 17 ps with ideal clocks,
       non-scan flip-flops and estimated wires.
     - high
     - A combine stage comes first. Each lane sums the energies of all lanes that share its bin
       or seed, and only the lowest such lane keeps the update. LANES adder trees therefore serve
       all bins and accumulators. Trial synthesis of the whole design then set LANES = 5, the value
       nearest 50,000 logic cells, with 61,325 cells, still about 23 % over that estimate. The
       outline follows from the measured cell area.
     - cell counts of each unit in ``runs/trial_synthesis.rst``, routed timing of both loops in
       ``runs/signoff_first_pass.rst``

   * - R16
     - A core reset of 5 ns falls between two ``pclk`` edges while an APB access waits for the
       core. If the APB side missed it, the core would wait for the request to fall and the APB
       side for an acknowledge, and ``apb_pready`` would stay low until ``presetn``.
     - high
     - None needed. The core keeps its ready flag low for 24 ``clk`` cycles after any reset that it
       samples, so the APB side always sees it, ends the access with an error and drops the
       request. The minimum reset width (one ``clk`` cycle) and the bound on the error response
       are now stated.
     - bench run ``short_reset`` (5 ns and one-cycle pulses at 30 phases of a read and a write,
       each followed by an access at the documented recovery edge)
   * - R17
     - After a core reset the frame count passes slot 0 in cycles 25 and 50 before the first
       accepted crossing's window in cycle 75. A ``cluster_first`` pulse there would make a
       receiver that counts pulses from the reset label every later cluster two crossings late.
     - medium
     - None needed. Only boundaries of crossings that started after synchronisation open a window.
       The interface now says that ``cluster_first`` stays 0 until cycle 75 of the first accepted
       crossing.
     - a check in every bench run after every core reset, and bench run ``first_window`` (six
       resets in mid-traffic)
   * - R18
     - A core reset just after the core has written a geometry word ends the ``GEOM_HIGH`` write
       with an error. Software and the reference model keep the old word while the RAM holds the
       new one, and the lane would be enabled with geometry that differs from the record.
     - medium
     - The interface now says that such a word holds either value and must be written again
       before its lane is enabled. The reference model keeps it unsettled, accepts either value on
       a read, and refuses to enable the lane until it is rewritten.
     - bench run ``geometry_reset`` (48 trials, 30 of which left the new word after an error),
       model tests

Smaller points were taken into the plan without a separate finding. Counters saturate,
because up to LANES events can arrive in one cycle. The accumulators of E times x and E times y
are sized from LANES. At six or seven lanes they are wider than the output fields, and the output
bank saturates and counts. At five lanes each sum fits its field, and the bank has no clamp.
Each crossing carries the threshold and lane enables sampled at its start (bench run
``config_switch``). The output window is 16 cycles, and the buffer holds 38 live entries.
The power mesh reaches the grid through via stacks off the reserved M7 tracks, with a closer strap
pitch over the buffer RAMs. The specification also settles the reading of the ban on SLVT
AND-OR-invert cells and the edge from which each port accepts traffic after a reset. The counters
are covered by ``cell_cases``. The bench runs at five lanes and checks ``SATURATIONS``
against the reference model, which counts no saturation there. The clamp of six and seven lanes
is therefore not exercised.

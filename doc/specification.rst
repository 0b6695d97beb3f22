==========================
Bottrop-CLU specification
==========================

Bottrop-CLU is the topological trigger-cell clusterer for one endcap sector of the Level-1
calorimeter trigger ASIC. The chip carries twelve of them, six per endcap, and each instance works
alone. It is built flat, as one level named ``bottrop_clu``, on ASAP7 at 1.002 GHz.

The core clock ``clk`` runs at 25 times the 40.08 MHz bunch-crossing clock, so every crossing owns
a frame of exactly 25 core cycles. Five input lanes (``LANES`` = 5, where the parameter allows 5
to 7) each bring up to 25 trigger cells a crossing, one word a cycle, so you can feed 125 cells
a crossing at full load. The block clusters them in two passes and sends up to 16 clusters a
crossing as raw sums, one a cycle, in a window that opens exactly three crossings after the
crossing began.

In the first pass each word is checked, its geometry is read from the lane's own geometry RAM, and
its energy is added to a 96-bin histogram while the word waits in the lane's buffer RAM. At the end
of the crossing every bin strictly over the programmed threshold becomes a seed, and the first 16
seeds in bin order are numbered. In the second pass each word is read back, looks up its three
candidate bins in the seed map, joins the nearest seed, and adds its energy and its energy-weighted
x and y to that seed's accumulator. An APB slave on its own clock ``pclk`` holds the threshold, the
lane enables and the event counters, and loads the geometry.

The ports, registers and word layouts are given in the interface document, and the chip-level
requirements in the integration notes. The design review record lists the faults found in the plan
and how each is covered.


Normal operation
================

You enable the lanes, load a threshold, and drive ``lane_bx_start`` high in the first cycle of
every crossing's frame. From then on the block accepts one word a lane a cycle and returns, for
every crossing, a 16-cycle window on the cluster bus. ``cluster_first`` marks the window's first
slot, and slot k carries the cluster of seed k with ``cluster_valid`` high, or zeros with
``cluster_valid`` low when the crossing had fewer than k + 1 seeds. Clusters leave in seed order,
which is ascending bin order. The latency is fixed. The window of the crossing whose frame begins
in cycle 0 occupies cycles 75 to 90.

Boundary cells that the upstream sends to both neighbouring sectors are processed like any other
cell. Removing the duplicate clusters is left to the stage downstream.


Words
=====

The lane word carries a cell index, a compressed energy and odd parity. The energy is a 6-bit
mantissa and a 2-bit multiplier m on the quad-linear scale that the ATLAS Level-1 Calorimeter
Trigger Cluster Processor firmware thesis describes for the jet/energy module outputs. The block
expands it to E = mantissa x 4^m, a 12-bit value of at most 4032. Parity is odd over all 32 bits,
reserved bits included, so an all-zero word fails it. That is the failure described in the
thesis's section "All-0s PPrASIC parity error".

The geometry word, read from the lane's geometry RAM at the cell index, carries the cell's signed
hexagonal coordinates x and y, its mask bit (1 for a dead channel) and three candidate seeding bins,
each with a precomputed distance. Candidate 0 is the cell's own histogram bin. A bin number of 96
to 127 means that the candidate does not exist, which is how a cell at the edge of the sector
lists fewer than three neighbouring bins.

The cluster word holds the sum of E, the sum of E times x and the sum of E times y of one cluster.
The bit layouts of these three words are fixed in the interface document.

The buffer word stays inside the block. Each lane writes one into its buffer RAM in every cycle of
the first pass, with the valid bit set only when the slot held an accepted word.

.. list-table:: Buffer word (64 bits)
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - content
   * - [11:0]
     - E
     - expanded energy, already zero for a parity error or a masked cell
   * - [18:12]
     - x
     - from the geometry word
   * - [25:19]
     - y
     - from the geometry word
   * - [32:26]
     - bin0
     - candidate 0
   * - [37:33]
     - dist0
     - distance of candidate 0
   * - [44:38]
     - bin1
     - candidate 1
   * - [49:45]
     - dist1
     - distance of candidate 1
   * - [56:50]
     - bin2
     - candidate 2
   * - [61:57]
     - dist2
     - distance of candidate 2
   * - [62]
     - valid
     - the slot held an accepted word
   * - [63]
     - 0
     - unused


Function per crossing
=====================

These rules are exact, and the testbench's reference model implements them.

A word on lane i is accepted when ``lane_valid[i]`` is 1, lane i is enabled for the crossing, and
the frame timer is synchronised or the word arrives together with the ``lane_bx_start`` that
synchronises it. A word that is not accepted is ignored. It is neither counted nor processed.

For every accepted word:

1. The word is good when the XOR of its 32 bits is 1. It is masked when it is good and its
   geometry mask bit is 1.
2. E is the expanded energy of a good, unmasked word and 0 otherwise. A zeroed word keeps its
   place in the buffer, so the schedule never changes.
3. If bin0 is below 96, E is added to bin bin0 of the crossing's histogram.

After the crossing's last word every bin whose sum is strictly greater than the threshold is a
seed. The seeds are numbered 0 to 15 in ascending bin order, and a bin over the threshold beyond
the 16th gets no number.

For every accepted word, in the second pass:

4. Candidate k (0 to 2) is usable when its bin is below 96 and that bin holds a numbered seed.
5. The word joins the usable candidate with the smallest distance. On equal distances the lowest
   k wins.
6. The cluster of that seed gains E, E times x and E times y.

The output window of the crossing has 16 slots. Slot k carries ``cluster_valid`` = 1 when seed k
exists, and its cluster word is then the seed's three sums. At five lanes every signed sum fits
its 26-bit field and is sent unchanged. At six or seven lanes a signed sum outside the field is
saturated to 0x1FFFFFF or -2^25. Every other slot carries ``cluster_valid`` = 0 and an all-zero
word.

Special cases
-------------

These follow from the rules above, and the bench covers each of them.

* A word with a parity error is counted in ``PARITY_ERRORS`` and contributes no energy. Its
  geometry is still read at the index it carries, so it can join a seed (with E = 0) or be counted
  as unseeded. It is never counted as masked.
* A masked word is counted in ``MASKED_CELLS`` and contributes no energy. It is associated like any
  other word.
* A word with no usable candidate joins no cluster and is counted in ``UNSEEDED_CELLS``, whatever
  its E. This includes every word of a crossing without seeds.
* A bin exactly at the threshold is not a seed. After a core reset the threshold is 0xFFFFF, above
  any bin sum the block can form, and every lane is disabled, so nothing is seeded until you
  configure the block.
* A crossing with more than 16 bins over the threshold is counted once in ``SEED_OVERFLOWS``. Its
  first 16 seeds work normally, and candidates that point at the others are not usable.
* A seed that no word joins, because its own cells joined nearer seeds, still sends its cluster
  with ``cluster_valid`` = 1 and all sums zero.
* A crossing with no seed still sends its window. ``cluster_first`` is 1 in slot 0 and
  ``cluster_valid`` is 0 in all 16 slots.
* At five lanes no field can saturate, so ``SATURATIONS`` always reads 0. At six or seven lanes a
  saturated field is counted in ``SATURATIONS``, once per field, so one slot adds 0, 1 or 2. The
  sum of E never saturates.
* Words on a disabled lane, and words before the frame timer is synchronised, are ignored.


Schedule
========

Cycle 0 is the cycle in which crossing N's ``lane_bx_start`` and first words are at the ports, and
word c (0 to 24) is at the ports in cycle c. Frames of successive crossings overlap, and every
boundary happens in the same cycle for every lane. The table gives the final cycle numbers.
Entries written with c happen once per word, and the others once per crossing.

.. list-table:: Schedule of crossing N
   :header-rows: 1
   :widths: 14 20 66

   * - cycle
     - unit
     - event
   * - c
     - ports
     - word c at ``lane_word``
   * - c + 1
     - lane front end
     - port register holds the word, parity is checked, the geometry read is issued
   * - c + 2
     - lane front end
     - geometry word registered
   * - c + 3
     - lane front end
     - energy expanded and masked, buffer written, histogram update registered
   * - c + 4
     - histogram
     - lanes that share a bin are combined
   * - c + 5
     - histogram
     - combined update registered again beside its group of bins
   * - c + 6
     - histogram
     - bin add (cycles 6 to 30 for N)
   * - 31
     - histogram
     - boundary, where N's bins are compared with N's threshold and 96 flags registered while
       every bin loads N+1's first update or zero
   * - 32 to 34
     - seed finder
     - seeds numbered, next seed map and seed-valid vector of N complete at the end of 34
   * - c + 41
     - lane front end
     - buffer read issued
   * - 42
     - seed map
     - hand-over, N's map becomes the active map at the end of the cycle
   * - c + 42
     - lane front end
     - buffer word registered
   * - c + 43
     - association
     - three seed-map lookups (cycles 43 to 67 for N)
   * - c + 44
     - association
     - nearest seed selected
   * - c + 45
     - association
     - E times x and E times y formed and registered
   * - c + 46
     - accumulators
     - lanes that join the same seed are combined
   * - c + 47
     - accumulators
     - combined update registered again beside its group of accumulators
   * - 48
     - accumulators
     - N's seed-valid vector taken from the active map
   * - c + 48
     - accumulators
     - accumulate (cycles 48 to 72 for N)
   * - 73
     - accumulators, output bank
     - boundary, where the bank copies N's 16 sums and seed-valid vector while every
       accumulator loads N+1's first update or zero
   * - 74
     - output bank
     - slot 0 register loaded (saturation applied at six or seven lanes)
   * - 75 to 90
     - output bank
     - output window of N, slot k in cycle 75 + k

Every bin and every accumulator loads at its boundary, zero where nothing arrived, whatever the
lanes carry in that cycle. Clock gates of these registers are enabled in the boundary cycle.

The seed map follows one hand-over rule. The map of N+1 replaces the map of N at the end of the
cycle of N's last lookup (cycle 67 of N, which is cycle 42 of N+1). The rule is fixed and the cycle
numbers follow it. A stage added on one side of the hand-over moves the other side with it.

Each lane's buffer is a ring of 64 entries. The write pointer advances every cycle once the frame
timer is synchronised. A word written in cycle c + 3 is read in cycle c + 41, so the read address
is always the write address less 38, modulo 64. The two ports therefore never address the same
entry in one cycle, 38 entries are live at any time, and 26 are spare.

The window opens in cycle 75, exactly three crossings after the frame began, so the latency is a
whole number of crossings, as the thesis's convention requires. The last cluster leaves in cycle
90, which is the latency figure that the bench reports against the limit of 100. The window must
stay at 75, so the 10 cycles below the limit cannot absorb pipeline stages. The stages that timing
closure may add are paid for in the seed gap instead. The next map is complete from cycle 35 and
is not loaded until 42, which leaves 7 spare cycles. A stage added in the first pass uses one of
them. A stage added in the second pass is paid for by issuing the buffer read and the hand-over
one cycle earlier.


Frame timer
===========

The frame timer works on the registered ``lane_bx_start``, in the port stage. It keeps pos, the
position in the frame of the word now in the port register, so cycle X of crossing N has
pos = (X - 1) mod 25.

After a core reset the timer is unsynchronised. The first registered ``lane_bx_start`` sets pos to
0 in that cycle, the words that came with it are accepted, and the timer is synchronised
(``STATUS`` bit 0). From then on pos counts modulo 25 without end, and only another core reset
returns the timer to the unsynchronised state.

A ``lane_bx_start`` at any pos other than 0 is counted in ``BX_ERRORS`` and otherwise ignored. A
missing pulse at pos 0 changes nothing and is not counted. A pulse stuck high is therefore counted
24 times a frame, and the frames go on.

The timer drives every unit from pos and from the number of crossings started since
synchronisation, which saturates at 3. A boundary is called real when the crossing that ends at it
started after synchronisation. Only real boundaries produce flags or a window, so no cluster is
ever sent for an incomplete frame.

.. list-table:: Strobes
   :header-rows: 1
   :widths: 20 10 14 56

   * - strobe
     - pos
     - cycle
     - use
   * - ``slot_first``
     - 0
     - 1
     - threshold and lane enables sampled for the crossing
   * - ``hist_boundary``
     - 5
     - 31
     - histogram boundary, real when at least 2 crossings have started
   * - ``map_load``
     - 16
     - 42
     - seed-map hand-over
   * - ``acc_boundary``
     - 22
     - 73
     - accumulator boundary and bank copy, real when at least 3 crossings have started
   * - ``read_armed``
     -
     - 41
     - set in the first crossing's cycle 41, qualifies every buffer read from then on

The schedule's constants live in the timer only, so a stage added on either side of a hand-over is
followed by changing one constant.

The threshold and the lane enables are sampled in cycle 1 of every crossing and travel with it, so
the threshold compared in cycle 31 of N is the one that was in force in cycle 1 of N. A
configuration write never splits a crossing.


Clocks and resets
=================

``clk`` and ``pclk`` are asynchronous. All architectural state lives in the core domain. The APB
domain holds only the bus interface and the request side of a four-phase handshake (request up,
acknowledge up, request down, acknowledge down) into the core.

Each reset input is synchronised in its own domain by two plain flip-flops and used synchronously
for both assertion and release. No flip-flop with an asynchronous clear is used, since the kit's
only such cell exists at drive 1 alone and the late kit update bans it.

Core reset alone
----------------

A core reset clears the datapath valid bits, the frame timer's phase, the counters, the
configuration (``THRESHOLD`` back to 0xFFFFF, every lane disabled) and the geometry window's index
and held halves. Every crossing in flight is dropped and sends no window. The geometry RAM
contents survive, and so does the APB side's held read data.

During the reset the cluster outputs are 0, and APB accesses to the core end with ``apb_pslverr``.
A request still pending when the reset ends is treated as stale. The core answers it with an error
and no effect, and acts on requests again only after it has seen the request line low. The core's
ready flag stays low for 24 ``clk`` cycles after the internal reset ends, so that the APB side
samples even a one-cycle reset and refuses an access that it had taken but not yet passed on. The
APB domain keeps running throughout.

APB reset alone
---------------

An APB reset returns the bus interface to idle, drops the request and drives ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` to 0. Processing, configuration and counters are untouched.
An access that the core had already seen completes in the core and its effect stands, while the
bus sees no response for it. The core never acknowledges a request that was withdrawn before its
acknowledge. It finishes the access, keeps the acknowledge low, and takes a request that rises
again afterwards as a new one.

When the ports accept traffic again
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - first use after the reset's release
   * - ``lane_*``
     - sampled from the third rising ``clk`` edge that samples ``rst_n`` high. Words are accepted
       from the first ``lane_bx_start`` sampled at or after that edge.
   * - ``cluster_*``
     - 0 until the first window, in cycle 75 of the first crossing after synchronisation
   * - ``apb_*`` after ``rst_n``
     - an access is served when its setup phase is sampled at or after the seventh rising ``pclk``
       edge after ``rst_n`` rises. When a request was pending across the reset, the same count
       starts at that request's error response. An access that starts earlier either is served
       or ends with ``apb_pslverr`` and no effect.
   * - ``apb_*`` after ``presetn``
     - an access is served when its setup phase is sampled at or after the third rising ``pclk``
       edge that samples ``presetn`` high. It waits while the core finishes an access that it saw
       before the reset.

A reset input that changes close to a clock edge may be seen one edge later. The outputs take
their reset values from the third rising edge that samples the reset input low.

Clock-domain crossings
----------------------

The request, its address and write data cross from ``pclk`` to ``clk``, and the acknowledge, error
flag and read data cross back. Only the request, the acknowledge and the core's ready flag pass
through two-flop synchronisers. The data words are held stable while the synchronised qualifier
that enables their capture is up. Every crossing path gets ``set_max_delay -ignore_clock_latency``
of 0.998 ns and ``set_false_path -hold``, never a clock group. One core period keeps every bit of
a held word settled well before the synchronised qualifier can enable its capture.


Test
====

The block has full scan with muxed-D scan flip-flops (``SDFH`` cells). They are
swapped in and stitched by the project's own script, by location, into 16 chains with one clock
domain a chain, so no chain needs a lockup latch. Fifteen chains of about equal length are on
``clk``, and one holds the ``pclk`` flip-flops.

``scan_en`` selects the scan path and ``test_mode`` holds the block safe for test. With
``test_mode`` high every clock gate is open and both SRAMs of every lane are disabled (no read, no
write). The memories are not covered by scan, and the geometry RAMs can be checked through the
geometry window. Shift runs at 100 MHz on both clocks. A scan shift simulation through every
chain and a short four-state simulation, in which no control output is unknown after reset, are
part of the project's checks.


Lane count
==========

The block is built with ``LANES`` = 5. The value was chosen after trial synthesis of the whole
block at 5, 6 and 7 lanes, by the rule that the built value is the one whose logic-cell count
comes nearest the estimate of 50,000. Five lanes came nearest with 61,325 logic cells, against
68,417 at six and 75,375 at seven. That is still 11,325 cells, about 23 %, over the estimate. No
function was cut to close the gap.

The trial RTL still had 27-bit accumulators and the output clamp at every lane count. At five lanes
the built RTL has 26-bit accumulators and no clamp, so its count is somewhat lower. That count is
not yet recorded.

The parameter still allows 5 to 7, and the RTL derives every dependent size from it.

.. list-table:: What changes with ``LANES``
   :header-rows: 1
   :widths: 40 20 20 20

   * - quantity
     - 5 (built)
     - 6
     - 7
   * - cells a crossing at full load
     - 125
     - 150
     - 175
   * - SRAMs (geometry and buffer RAMs)
     - 10
     - 12
     - 14
   * - lane tiles, north row and south row
     - 3 and 2
     - 3 and 3
     - 4 and 3
   * - accumulators of E times x and E times y
     - 26 bits
     - 27 bits
     - 27 bits
   * - output clamp to 26 bits
     - none, ``SATURATIONS`` reads 0
     - present
     - present
   * - ``ID``
     - 0x434C0105
     - 0x434C0106
     - 0x434C0107
   * - counter events a cycle, at most
     - 5
     - 6
     - 7


Floorplan
=========

The outline is a rectangle 1.6 times wider than tall. Its core area follows from utilisation, as
the flow and sign-off count it:

   area = (standard-cell area + macro area) / 0.47

The macros are five geometry RAMs of 16.72 x 42 um and five buffer RAMs of 8.36 x 28 um, so the
macro area is 5 x 16.72 x 42 + 5 x 8.36 x 28 = 4,681.6 um2. The 47 % starting utilisation leaves
room for the wire-bound crossbar. The standard-cell area below is the one measured by the
five-lane trial synthesis. The cell area of the placed run in the layout record replaces it, and
the outline is fixed then.

.. list-table:: Outline from the trial synthesis at five lanes
   :header-rows: 1

   * - standard cells (um2)
     - macros (um2)
     - core area (um2)
     - outline (um)
   * - 9,051
     - 4,682
     - about 29,220
     - about 216 x 135

Every macro has its signal pins on its west edge on M4. A geometry RAM is 42 um tall, so three of
them cannot stack in a 135 um core with channels. The lanes are therefore built as tiles in the west
60 % of the core, three along the north edge and two along the south edge. In each tile the geometry
RAM is mirrored (MY, pins east) and faces its buffer RAM (R0, pins west) across a channel of about
12 um that holds the lane's front end. A row of three tiles is about 119 um long. Both rows hold
their lanes in ascending order from west to east, lanes 0, 1 and 2 in the north row and lanes 3
and 4 in the south row. Each lane's port registers sit at its pins on the west edge, and only its
registered words travel to the tile, so the order of the tiles within a row costs no port timing. At seven lanes the north row holds
four tiles, and their channels are narrowed, to no less than 8 um, to stay in the west 60 %. Every
macro keeps a 2 um halo, sits on the placement grid, and is placed by a script that finds it by
query.

The histogram fills the band between the two tile rows, where every lane reaches it. Under the north
row the band is about 47 um tall and 119 um long, about 5,600 um2, while the histogram took about
3,700 um2 in the hierarchical pass of the five-lane trial synthesis, before scan and repair. The
band alone would be the densest region, so the histogram extends east beyond the tiles to keep its
placed density near the average. The threshold compare is done inside the histogram, so only 96
flags leave it. The seed finder, seed map and association sit east of the histogram at mid-height,
the crossbar and accumulators east of them, and the output bank at the east edge.

The lane ports are on the west edge in front of their tile rows, lanes 0 to 4 from north to south,
with ``lane_bx_start`` in the middle. The cluster bus is on the east edge. The APB, clock, reset
and scan ports are on the south edge, east of the lane tiles. The integration notes give the pin
table.


Layers and power
================

Signals route on M1 to M7. A third of the M7 tracks over the whole block are reserved for the
chip's trigger-data fabric and blocked for the block's own routing, so the crossbar is planned on
M4 to M6. The reserved tracks lie in bands of 28 in every 84, so that the fabric gets wide buses
and the block's power stacks fit between the bands. M8 and M9 carry the power mesh, and their straps are the block's supply pins ``VDD`` and
``VSS``.

Below the mesh the grid has M1 and M2 rails under the standard-cell rows and M5 and M6 straps over
logic and macros. The M5 and M6 straps also cross every macro to reach its M4 supply pins. M6 and
M8 are both horizontal and M7 carries no power, so the mesh reaches the grid through via stacks at
the crossings of M5 and M8 straps, placed off the reserved M7 tracks. A buffer RAM is only 8.36 um
wide and draws 3 mW, so the strap pitch over each buffer RAM is closer than over the logic.

The static IR drop may not exceed 3 % of the supply on each rail. The analysis assumes 4 mW for
each geometry RAM and 3 mW for each buffer RAM at full load, and the activity of the bench's
sustained workload for the logic.


Timing budget
=============

Setup and hold are signed off in both modes at the slow and fast corners, with propagated clocks,
extracted parasitics and 5 % OCV derates. At the slow corner (SS, 0.63 V, 100 C) one clock period
leaves about 0.8 ns of logic and wire for each stage.

.. list-table:: Budget of one core stage
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - period at 1.002 GHz
     - 0.998
   * - setup uncertainty
     - -0.030
   * - setup of a scan flip-flop (``SDFHx2``, LVT)
     - -0.025
   * - 5 % clock derates on about 0.15 ns of unshared clock tree on each side (estimate)
     - -0.015
   * - left for the derated clock-to-output, logic and wire
     - 0.928
   * - the same without the 5 % data derate (divided by 1.05)
     - 0.884
   * - clock-to-output of a scan flip-flop at about 6 fF
     - -0.090
   * - logic and wire
     - 0.794

A broadcast of a lane update over the histogram band costs about 200 ps, and a masked carry-save
tree over the lane updates with a 20-bit carry-propagate adder about 700 ps at SS with LVT (an
estimate made for six lanes). Neither may share a cycle with a running sum. The lane updates are
therefore combined in a stage of their own and registered again beside each group of bins or
accumulators, and the loops that stay single-cycle are a two-input add and a load. The other tight
paths are the seed-map lookup (a 96-to-1 mux and the wire back to the lane) and the seed numbering
over 96 bins.

The memory models are typical only, so their 218 ps clock-to-output is taken with a 10 % derate,
240 ps. That leaves 0.655 ns, before the data derate, between the memory and its register, and
the memory outputs go straight into a register. Figures that rest on these models are estimates.

At the ports the lane inputs leave 0.568 ns (0.998 ns less 0.4 ns input delay and the setup
uncertainty) for the path into the port register, and the cluster outputs leave 0.468 ns for
clock-to-output and the wire to the pin. Lane inputs go straight into a port register, and every
output comes straight from a flip-flop beside its edge. On APB the 10 ns period less 4.5 ns of
external delay and 0.3 ns of uncertainty leaves 5.2 ns each way. Hold is checked with 8 ps of
uncertainty.


Threshold voltages
==================

Cells are LVT and RVT as timing requires. SLVT is used only where repair needs it, and SLVT cells
may not exceed 28 % of all cells.


Late kit update
===============

After sign-off the kit team issues an update, which the block takes by ECO on the frozen
database. A script builds a run-time copy of the installed kit at build time and applies both of
its changes there.

The first change bans cells. The specification takes the conservative reading of the ban, so
every compound AND-OR-invert or OR-AND-invert cell of four or more inputs is included, A2O1A1I and
O2A1O1I among them. The three-input AOI21 and OAI21 and the non-inverting AO and OA cells are not
banned.

.. list-table:: Banned cells
   :header-rows: 1
   :widths: 30 70

   * - group
     - cells
   * - flip-flops at drive 1, every Vt flavour (R, L, SL and SRAM)
     - ``DFFHQNx1``, ``DFFLQNx1``, ``DFFASRHQNx1``, ``SDFHx1``, ``SDFLx1``
   * - latches at drive 1, every Vt flavour
     - ``DHLx1``, ``DLLx1``, ``ICGx1`` (its gate is a latch)
   * - multi-bit flip-flops at drive 1, every flavour the kit has
     - ``DFFHQNV2Xx1``, ``DFFHQNH2V2Xx1``, ``DFFHQNV4Xx1``
   * - SLVT AND-OR-invert, four or more inputs
     - ``AOI211x1``, ``AOI211xp5``, ``AOI22x1``, ``AOI22xp33``, ``AOI22xp5``, ``AOI31xp33``,
       ``AOI31xp67``, ``AOI221x1``, ``AOI221xp5``, ``AOI311xp33``, ``AOI32xp33``, ``AOI222xp33``,
       ``AOI321xp33``, ``AOI33xp33``, ``AOI322xp5``, ``AOI331xp33``, ``AOI332xp33``,
       ``AOI333xp33``, ``A2O1A1Ixp33``, ``A2O1A1O1Ixp25``
   * - SLVT OR-AND-invert, four or more inputs
     - ``OAI211xp5``, ``OAI22x1``, ``OAI22xp33``, ``OAI22xp5``, ``OAI31xp33``, ``OAI31xp67``,
       ``OAI221xp5``, ``OAI311xp33``, ``OAI32xp33``, ``OAI222xp33``, ``OAI321xp33``,
       ``OAI33xp33``, ``OAI322xp33``, ``OAI331xp33``, ``OAI332xp33``, ``OAI333xp33``,
       ``O2A1O1Ixp33``, ``O2A1O1Ixp5``

The multi-bit flip-flops are not used by the flow, and they are listed so that no later change of
the flow can bring one in. The RTL instantiates none of the banned cells, and the clock gate
wrapper uses ``ICGx2``.

The second change scales wire capacitance by 1.08 on M1 to M3 and by 1.05 on M4 to M7, for the
flow and for sign-off extraction alike. M8 and M9 are not scaled.

The ECO swaps every banned instance for an allowed cell of the same function, repairs timing under
the new capacitance and reroutes only the nets it touched. It keeps the outline, the pins and the
SRAM placement. Its sign-off configuration includes the same limits with a ``[frozen]`` table, and
its own targets include zero banned instances. Any RTL or test change for the ECO is a patch that
the build applies to a copy, so the frozen database can always be rebuilt.


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - quantity
     - size
     - derivation
   * - energy E
     - 12 bits
     - 63 x 4^3 = 4032
   * - histogram bin, sum of E
     - 20 bits unsigned
     - 25 words x 5 lanes x 4032 = 504,000, and 705,600 at seven lanes, below 2^20, so neither
       ever overflows
   * - threshold
     - 20 bits
     - same range as a bin, reset value 0xFFFFF above any sum
   * - bin number
     - 7 bits
     - 96 bins, and 96 to 127 mean no candidate
   * - distance
     - 5 bits unsigned
     - 0 to 31, compared only against each other
   * - x, y
     - 7 bits signed
     - -64 to 63
   * - E times x, E times y of one word
     - 19 bits signed
     - 4032 x -64 = -258,048, inside -2^18
   * - combined update of one seed
     - 22 bits signed
     - LANES x 258,048, at most 1,806,336 at seven lanes, below 2^21
   * - accumulator of E times x, E times y
     - 26 bits signed (27 at six or seven lanes)
     - $clog2(25 x LANES x 4032 x 64) + 1. At five lanes 125 x 258,048 = 32,256,000, below
       2^25. At seven 175 x 258,048 = 45,158,400, below 2^26.
   * - output field of E times x, E times y
     - 26 bits signed
     - holds every five-lane sum unchanged. At six or seven lanes it saturates beyond
       2^25 - 1 or below -2^25, that is beyond about 130 full-scale cells at the extreme
       coordinate in one cluster.
   * - seed number
     - 4 bits
     - 16 seeds a crossing
   * - seed map
     - 96 x 5 bits
     - valid bit and seed number for each bin
   * - buffer
     - 64 entries
     - 38 live between write and read, 26 spare
   * - geometry RAM
     - 256 x 64 bits
     - 8-bit cell index, 51 bits used
   * - counters
     - 16 bits, saturating at 0xFFFF
     - up to LANES events a cycle, so a counter of every word at five lanes saturates after
       13,107 cycles (about 13 us). Read and clear them well within that.
   * - latency
     - 90 cycles
     - 10 cycles under the limit of 100

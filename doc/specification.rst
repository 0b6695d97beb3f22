==========================
Bottrop-CLU specification
==========================

Bottrop-CLU is the topological trigger-cell clusterer for one endcap sector of the Level-1
calorimeter trigger ASIC. The chip carries twelve instances, six per endcap, and each instance
works independently. The block is built flat, as one level named ``bottrop_clu``, on ASAP7 at
1.002 GHz.

The core clock ``clk`` runs at 25 times the 40.08 MHz bunch-crossing clock, which gives each
crossing a frame of 25 core cycles. Five input lanes (``LANES`` = 5, where the parameter allows 5
to 7) each carry up to 25 trigger cells a crossing, one word a cycle. At full load you can feed
125 cells a crossing. The block clusters them in two passes and sends up to 16 clusters a crossing
as raw sums, one a cycle, in a window that opens three crossings after the crossing began.

In the first pass each word is checked, its geometry is read from the geometry RAM of its lane,
and its energy is added to a 96-bin histogram while the word waits in the buffer RAM of the lane.
At the end of the crossing each bin strictly over the programmed threshold becomes a seed, and the
first 16 seeds in bin order are numbered. In the second pass each word is read back, looks up its
three candidate bins in the seed map, joins the nearest seed, and adds its energy and its
energy-weighted x and y to the accumulator of that seed. An APB slave on a separate clock,
``pclk``, holds the threshold, the lane enables and the event counters, and loads the geometry.

The ports, registers and word layouts are given in "Bottrop-CLU interface"
(``doc/interface.rst``), and the chip-level requirements in "Bottrop-CLU integration notes"
(``doc/integration.rst``). "Bottrop-CLU design review" (``doc/design_review.rst``) lists the
faults found in the plan and how each is covered.


Normal operation
================

You enable the lanes, load a threshold, and drive ``lane_bx_start`` high in the first cycle of
the frame of each crossing. From then on the block accepts one word a lane a cycle and returns,
for each crossing, a 16-cycle window on the cluster bus. ``cluster_first`` marks the first slot of
the window, and slot k carries the cluster of seed k with ``cluster_valid`` high, or zeros with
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
reserved bits included. An all-zero word therefore fails the check, which is the failure described
in section "All-0s PPrASIC parity error" of the thesis.

The geometry word is read from the geometry RAM of the lane at the cell index. It carries the
signed hexagonal coordinates x and y of the cell, its mask bit (1 for a dead channel) and three
candidate seeding bins, each with a precomputed distance. Candidate 0 is the histogram bin that
contains the cell. A bin number of 96
to 127 means that the candidate does not exist, which is how a cell at the edge of the sector
lists fewer than three neighbouring bins.

The cluster word holds the sum of E, the sum of E times x and the sum of E times y of one cluster.
The bit layouts of these three words are given in the interface document, section "Word layouts".

The buffer word stays inside the block. Each lane writes one into its buffer RAM in each cycle of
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

The reference model of the testbench implements these rules as written.

A word on lane i is accepted when ``lane_valid[i]`` is 1, lane i is enabled for the crossing, and
the frame timer is synchronised or the word arrives together with the ``lane_bx_start`` that
synchronises it. A word that is not accepted is ignored. It is neither counted nor processed.

For each accepted word:

1. The word is good when the XOR of its 32 bits is 1. It is masked when it is good and its
   geometry mask bit is 1.
2. E is the expanded energy of a good, unmasked word and 0 otherwise. A zeroed word keeps its
   place in the buffer, and the schedule does not change.
3. If bin0 is below 96, E is added to bin bin0 of the histogram of the crossing.

After the last word of the crossing, each bin whose sum is strictly greater than the threshold is
a seed. The seeds are numbered 0 to 15 in ascending bin order, and a bin over the threshold beyond
the 16th gets no number.

For each accepted word, in the second pass:

4. Candidate k (0 to 2) is usable when its bin is below 96 and that bin holds a numbered seed.
5. The word joins the usable candidate with the smallest distance. On equal distances the lowest
   k wins.
6. The cluster of that seed gains E, E times x and E times y.

The output window of the crossing has 16 slots. Slot k carries ``cluster_valid`` = 1 when seed k
exists, and its cluster word then holds the three sums of the seed. At five lanes each signed
sum fits its 26-bit field and is sent unchanged. At six or seven lanes a signed sum outside the
field is saturated to 0x1FFFFFF or -2^25. The remaining slots carry ``cluster_valid`` = 0 and an
all-zero word.

Special cases
-------------

These follow from the rules above. The bench covers each of them except saturation, which cannot
occur at the five lanes that the bench runs.

* A word with a parity error is counted in ``PARITY_ERRORS`` and contributes no energy. Its
  geometry is still read at the index it carries, and it can join a seed (with E = 0) or be
  counted as unseeded. It is not counted as masked.
* A masked word is counted in ``MASKED_CELLS`` and contributes no energy. It is associated like any
  other word.
* A word with no usable candidate joins no cluster and is counted in ``UNSEEDED_CELLS``, whatever
  its E. This includes all words of a crossing without seeds.
* A bin equal to the threshold is not a seed. After a core reset the threshold is 0xFFFFF, above
  any bin sum that the block can form, and all lanes are disabled. Nothing is seeded until you
  configure the block.
* A crossing with more than 16 bins over the threshold is counted once in ``SEED_OVERFLOWS``. Its
  first 16 seeds work normally, and candidates that point at the others are not usable.
* A seed that no word joins, because the cells of its bin joined nearer seeds, still sends its
  cluster with ``cluster_valid`` = 1 and all sums zero.
* A crossing with no seed still sends its window. ``cluster_first`` is 1 in slot 0 and
  ``cluster_valid`` is 0 in all 16 slots.
* At five lanes no field can saturate, and ``SATURATIONS`` reads 0. At six or seven lanes each
  saturated field is counted once in ``SATURATIONS``, and one slot adds 0, 1 or 2. The sum of E
  does not saturate.
* Words on a disabled lane, and words before the frame timer is synchronised, are ignored.


Schedule
========

Cycle 0 is the cycle in which ``lane_bx_start`` and the first words of crossing N are at the
ports, and word c (0 to 24) is at the ports in cycle c. Frames of successive crossings overlap, and
each boundary falls in the same cycle on all lanes. The table gives the final cycle numbers.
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
     - boundary, where the bins of N are compared with the threshold of N and 96 flags are
       registered, while each bin loads the first update of N+1 or zero
   * - 32 to 34
     - seed finder
     - seeds numbered, next seed map and seed-valid vector of N complete at the end of 34
   * - c + 41
     - lane front end
     - buffer read issued
   * - 42
     - seed map
     - hand-over, the map of N becomes the active map at the end of the cycle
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
     - seed-valid vector of N taken from the active map
   * - c + 48
     - accumulators
     - accumulate (cycles 48 to 72 for N)
   * - 73
     - accumulators, output bank
     - boundary, where the bank copies the 16 sums and the seed-valid vector of N, while each
       accumulator loads the first update of N+1 or zero
   * - 74
     - output bank
     - slot 0 register loaded (saturation applied at six or seven lanes)
   * - 75 to 90
     - output bank
     - output window of N, slot k in cycle 75 + k

The loads at both boundaries take place whatever the lanes carry in that cycle, with zero loaded
where nothing arrived. The clock gates of these registers are enabled in the boundary cycle.

The seed map follows one hand-over rule. The map of N+1 replaces the map of N at the end of the
cycle in which N makes its last lookup (cycle 67 of N, which is cycle 42 of N+1). The rule is
fixed and the cycle numbers follow from it. A stage added on one side of the hand-over moves the
other side with it.

The buffer of each lane is a ring of 64 entries. The write pointer advances in each cycle once the
frame timer is synchronised. A word written in cycle c + 3 is read in cycle c + 41, which puts the
read address 38 entries behind the write address, modulo 64. The two ports therefore do not
address the same entry in one cycle. At any time 38 entries are live and 26 are spare.

Because the window opens in cycle 75, three crossings after the frame began, the latency is a whole
number of crossings, as the convention of the thesis requires. The last cluster leaves in cycle 90,
which is the latency figure that the bench reports against the limit of 100. The window must stay at
75, and the 10 cycles below the limit therefore cannot absorb pipeline stages. Stages that timing
closure may add are paid for in the seed gap instead. The next map is complete from cycle 35 and is
not loaded until 42, which leaves 7 spare cycles. A stage added in the first pass uses one of them.
A stage added in the second pass is paid for by issuing the buffer read and the hand-over one cycle
earlier.


Frame timer
===========

The frame timer works on the registered ``lane_bx_start``, in the port stage. It keeps pos, the
position in the frame of the word now in the port register. Cycle X of crossing N therefore has
pos = (X - 1) mod 25.

After a core reset the timer is unsynchronised. The first registered ``lane_bx_start`` sets pos to
0 in that cycle, the words that came with it are accepted, and the timer is synchronised
(``STATUS`` bit 0). From then on pos counts modulo 25 continuously, and only another core reset
returns the timer to the unsynchronised state.

A ``lane_bx_start`` at any pos other than 0 is counted in ``BX_ERRORS`` and otherwise ignored. A
missing pulse at pos 0 changes nothing and is not counted. A pulse stuck high is therefore counted
24 times a frame, and the frames continue.

The timer drives all units from pos and from the number of crossings started since
synchronisation, which saturates at 3. A boundary is called real when the crossing that ends at it
started after synchronisation. Only real boundaries produce flags or a window, and no cluster is
sent for an incomplete frame.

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
     - set in cycle 41 of the first crossing, qualifies all buffer reads from then on

The constants of the schedule are kept in the timer alone. A stage added on either side of a
hand-over is followed by changing one constant.

The threshold and the lane enables sampled at ``slot_first`` travel with the crossing. The
threshold compared in cycle 31 of N is the one that was in force in cycle 1 of N, and a
configuration write cannot split a crossing.


Clocks and resets
=================

``clk`` and ``pclk`` are asynchronous. All architectural state is held in the core domain. The
APB domain holds only the bus interface and the request side of a four-phase handshake (request up,
acknowledge up, request down, acknowledge down) into the core.

Each reset input is synchronised by two plain flip-flops in the domain that it resets, and is used
synchronously for both assertion and release. No flip-flop with an asynchronous clear is used,
because the only such cell in the kit exists at drive 1 alone, which the late kit update bans.

Core reset alone
----------------

A core reset clears the datapath valid bits, the phase of the frame timer, the counters, the
configuration (threshold and lane enables back to the reset values given under "Special cases")
and the index and held halves of the geometry window. All crossings in flight are dropped and send
no window. The contents of the geometry RAMs survive, as does the read data held on the APB side.

During the reset the cluster outputs are 0, and APB accesses to the core end with ``apb_pslverr``.
A request still pending when the reset ends is stale. The core does not act on it, and acts on
requests again only after it has seen the request line low. The ready flag of the core is low
during the reset and stays low for 24 ``clk`` cycles after the internal reset ends, and until the
request is low. This lets the APB side see even a one-cycle reset. It then ends the pending access
with an error and drops its request, also when it had taken the access but not yet passed it on.
A reset of any length that the core samples, down to one ``clk`` cycle and so shorter than a
``pclk`` period, therefore ends a pending access with an error, unless the APB side had already
taken the core's acknowledged response. Neither side can wait for the other, and the APB domain
keeps running throughout.

The held response is loaded only with the answer to a request that the core has taken, which
needs the ready flag. It therefore stays as the core last loaded it until the APB side has dropped
the request of that access, and a core reset never changes it while the APB side can still take
it.

APB reset alone
---------------

An APB reset returns the bus interface to idle, drops the request and drives ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` to 0. Processing, configuration and counters are untouched.
An access that the core had already seen completes in the core and its effect stands, while the
bus sees no response for it. The core does not acknowledge a request that was withdrawn before the
acknowledge. It finishes the access, keeps the acknowledge low, and takes a request that rises
again afterwards as a new one.

When the ports accept traffic again
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - first use after the reset is released
   * - ``lane_*``
     - sampled from the third rising ``clk`` edge that samples ``rst_n`` high. Words are accepted
       from the first ``lane_bx_start`` sampled at or after that edge.
   * - ``cluster_*``
     - 0 until the first window, in cycle 75 of the first crossing after synchronisation
   * - ``apb_*`` after ``rst_n``
     - an access is served when its setup phase is sampled at or after the seventh rising ``pclk``
       edge after ``rst_n`` rises. When a request was pending across the reset, the same count
       starts at the ``pclk`` edge that raises ``apb_pready`` for the error response to that
       request. That response comes by the fifth rising ``pclk`` edge after ``rst_n`` rises. An access that starts earlier either is served
       or ends with ``apb_pslverr`` and no effect.
   * - ``apb_*`` after ``presetn``
     - an access is served when its setup phase is sampled at or after the third rising ``pclk``
       edge that samples ``presetn`` high. It waits while the core finishes an access that it saw
       before the reset. It still ends within 16 ``pclk`` cycles of its setup phase.

A reset input that changes close to a clock edge may be seen one edge later. The outputs take
their reset values at the third rising edge, counted from the first one that samples the reset
input low, so a reset that is sampled low only once still takes effect. Until then they go on as
before, so a window in progress is cut at that edge.

Clock-domain crossings
----------------------

The request, its address and write data cross from ``pclk`` to ``clk``, and the acknowledge, error
flag and read data cross back. Only the request, the acknowledge and the ready flag of the core
pass through two-flop synchronisers. The data words are held stable while the synchronised
qualifier that enables their capture is up. Each path between the domains is constrained by
``set_max_delay -ignore_clock_latency`` of 0.998 ns and ``set_false_path -hold``, not by a clock
group. A limit of one core period ensures that each bit of a held word has settled well before
the synchronised qualifier can enable its capture.

Two assertions in the RTL check the held words in every bench run. The held request must not
change at a ``pclk`` edge that samples the request high, and the held response must not change at
a ``clk`` edge that samples the synchronised request high after a load of the response, across a
core reset too. Both are off while ``test_mode`` is high, since the clock gates are then open.


Test
====

The block has full scan with muxed-D scan flip-flops (``SDFH`` cells). A project script swaps them
in and stitches them by location into 16 chains. Once the clock tree is built, the chains are
stitched again in the same number and length, so that shift neighbours hang on the same clock leaf
wherever possible and their shift paths need no hold buffers. Each chain stays within one clock
domain and needs no lockup latch. Fifteen chains of about equal length are on ``clk``, and one
holds the ``pclk`` flip-flops.

``scan_en`` selects the scan path and ``test_mode`` holds the block safe for test. With
``test_mode`` high all clock gates are open and both SRAMs of each lane are disabled (no read, no
write). The memories are not covered by scan, and the geometry RAMs can be checked through the
geometry window. Shift runs at 100 MHz on both clocks. The checks of the project include a scan
shift simulation through all chains and a short four-state simulation in which no control output
is unknown after reset.


Lane count
==========

The block is built with ``LANES`` = 5. The value was chosen after trial synthesis of the whole
block at 5, 6 and 7 lanes, by the rule that the built value is the one whose logic-cell count
comes nearest the estimate of 50,000. Five lanes came nearest with 61,325 logic cells, against
68,417 at six and 75,375 at seven. That is still 11,325 cells, about 23 %, over the estimate. No
function was cut to close the gap.

The trial RTL still had 27-bit accumulators and the output clamp at all lane counts. At five lanes
the built RTL has 26-bit accumulators and no clamp. Its synthesis gives 61,033 logic cells,
counted as in the trial, in the layout run of the run record "Held response through a core
reset".

The RTL derives each dependent size from ``LANES``.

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
     - none (see "Special cases")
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

The macros are five geometry RAMs of 16.72 x 42 um and five buffer RAMs of 8.36 x 28 um, and the
macro area is 5 x 16.72 x 42 + 5 x 8.36 x 28 = 4,681.6 um2. The 47 % starting utilisation leaves
room for the wire-bound crossbar. The standard-cell area below is that of the synthesized netlist
of the built RTL at five lanes. The outline is rounded to whole rows
(2.16 um) in height and to 0.432 um in width, so that rows, M4 tracks and the memory pins line up,
and a margin of 2.16 um is left between die and core.

.. list-table:: Outline at five lanes
   :header-rows: 1

   * - standard cells (um2)
     - macros (um2)
     - core area (um2)
     - core (um)
     - die (um)
   * - 8,997.3
     - 4,681.6
     - 29,100
     - 217.296 x 133.920
     - 221.616 x 138.240

Each macro has its signal pins on M4 along its west edge. A geometry RAM is 42 um tall, and three
of them cannot be stacked in a 135 um core with channels between them. The lanes are therefore
built as tiles in the west 60 % of the core, in ascending order from west to east, with lanes 0, 1
and 2 along the north edge and lanes 3 and 4 along the south edge. In each tile the geometry RAM
is mirrored (MY, pins east) and faces its buffer RAM (R0, pins west) across a channel of about
12 um that holds the front end of the lane. A row of three tiles is about 119 um long. The port
registers of each lane sit at its pins on the west edge, and only registered words travel to the
tile. The order of the tiles within a row therefore costs no port timing. At seven lanes the north
row holds four tiles, with their channels narrowed to no less than 8 um to stay in the west 60 %.
Each macro keeps a 2 um halo and sits on the placement grid. A script finds the macros by query
and places them.

The histogram fills the band between the two tile rows, within reach of all lanes. Under the north
row the band is about 47 um tall and 119 um long (about 5,600 um2). The histogram took about 3,700
um2 in the hierarchical pass of the five-lane trial synthesis, before scan and repair. Confined to
the band it would be the densest region, and it therefore extends east beyond the tiles to keep its
placed density near the average. The threshold compare is done inside the histogram, and only 96
flags leave it. The seed finder, seed map and association sit east of the histogram at mid-height,
the crossbar and accumulators east of them, and the output bank at the east edge.

The lane ports are on the west edge in front of their tile rows, lanes 0 to 4 from north to south,
with ``lane_bx_start`` in the middle. The cluster bus is on the east edge. The APB, clock, reset
and scan ports are on the south edge, east of the lane tiles. The pin table is in the integration
notes, section "Pins and layers".


Layers and power
================

Signals route on M1 to M7. A third of the M7 tracks over the whole block are reserved for the
trigger-data fabric of the chip and blocked for routing inside the block. The crossbar is
therefore planned on M4 to M6. The reserved tracks lie in bands of 28 in every 84, which gives the
fabric wide buses and leaves room for the power stacks of the block between the bands. M8 and M9
carry the power mesh, whose straps are the supply pins ``VDD`` and ``VSS``.

Below the mesh the grid has M1 and M2 rails under the standard-cell rows and M5 and M6 straps over
logic and macros. The M5 and M6 straps also cross each macro to reach its M4 supply pins. Because
M6 and M8 are both horizontal and M7 carries no power, the mesh reaches the grid through via
stacks where M5 and M8 straps cross, placed off the reserved M7 tracks. The strap pitch over each
buffer RAM is closer than over the logic, because a buffer RAM is only 8.36 um wide and draws the
3 mW given below.

The static IR drop may not exceed 3 % of the supply on each rail. The analysis assumes 4 mW for
each geometry RAM and 3 mW for each buffer RAM at full load, and the activity of the sustained
workload of the bench for the logic.


Timing budget
=============

Setup and hold are signed off in both modes at the slow and fast corners, with propagated clocks,
extracted parasitics and 5 % OCV derates. At the slow corner (SS, 0.63 V, 100 C) one clock period
leaves about 0.8 ns of logic and wire for each stage, as the table derives.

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
therefore combined in a separate stage and registered again beside each group of bins or
accumulators, and each single-cycle loop is a two-input add and a load. The other tight
paths are the seed-map lookup (a 96-to-1 mux and the wire back to the lane) and the seed numbering
over 96 bins.

The memory models are typical only. Their 218 ps clock-to-output is therefore taken with a 10 %
derate as 240 ps, which leaves 0.655 ns, before the data derate, between the memory and its
register. The memory outputs go straight into a register. Figures that rest on these models are
estimates.

At the ports the lane inputs leave 0.568 ns (0.998 ns less 0.4 ns input delay and the setup
uncertainty) for the path into the port register, and the cluster outputs leave 0.468 ns for
clock-to-output and the wire to the pin. Lane inputs go straight into a port register, and each
output comes straight from a flip-flop beside its edge. On APB the 10 ns period less 4.5 ns of
external delay and 0.3 ns of uncertainty leaves 5.2 ns each way. Hold is checked with 8 ps of
uncertainty.

In shift the scan ports get 4.0 ns of input and output delay against the 10 ns period of their
chain's clock. The 4.0 ns are for the chip's scan routing between its test pads and the block, which
crosses the die. That leaves 5.97 ns inside the block on ``clk`` (10 ns less 4.0 ns and 30 ps of
uncertainty) and 5.7 ns on ``pclk``, whose uncertainty is 0.3 ns, for the path from ``scan_in``
to the first flip-flop of a chain and from the last one to ``scan_out``. Sign-off times these paths
in mode ``shift`` against the same 4.0 ns. The functional ports keep their budgets in shift.


Threshold voltages
==================

Cells are LVT and RVT as timing requires. SLVT is used only where repair needs it, and SLVT cells
may not exceed 28 % of all cells.


Late kit update
===============

After sign-off the kit team issues an update, which the block takes by ECO on the frozen
database. At build time a script makes a copy of the installed kit and applies both changes of the
update to the copy.

The first change bans cells. This specification takes the conservative reading of the ban, which
includes all compound AND-OR-invert and OR-AND-invert cells of four or more inputs, A2O1A1I and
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

``eco/kit_update.py`` writes the updated copy of the kit into ``build/kit_update``. The banned cells
stay in its Liberty files, marked ``dont_use``, so that the frozen netlist can still be read
against the updated kit. The capacitance columns of the extraction rules and the layer
capacitances of the flow are scaled, and every resistance is left as it is.

The ECO (``eco/kit_update.tcl``) starts from the finished frozen database. It replaces each banned
instance in place. A drive-1 register takes the drive-2 cell of its flavour, which is one site
wider and fills the free site that the frozen placement keeps to the right of every drive-1 scan
flop. A banned SLVT gate takes the LVT cell of the same function, which has the same footprint, so
its wires stay. The swapped layout is timed on the frozen wires, extracted with the updated rules
in a session of their own. Where it misses a limit, setup is repaired under the new capacitance by
threshold-voltage and pin swaps only, so that no frozen cell is moved, hold by added buffers, and
clock leaf buffers with slow edges are sized up. Only the nets whose pins changed are routed again,
and every other wire keeps its shape and its patches. A last step (``eco/kit_close.tcl``) times the
routed result on its own extraction and closes any setup miss left by the reroute with threshold
swaps of the same footprint, which change no wire. The ECO keeps the outline, the
pins, the ports and the place of every frozen cell, the SRAMs among them. Its sign-off
configuration includes the same limits with a ``[frozen]`` table and corners that read the
updated kit, and the project's target check also requires zero banned instances. The kit update
changes no function, so it needs no RTL or test patch.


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
     - 25 words x 5 lanes x 4032 = 504,000, and 705,600 at seven lanes, both below 2^20
   * - threshold
     - 20 bits
     - same range as a bin, with the reset value (see "Special cases") above any sum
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
     - holds each five-lane sum unchanged. At six or seven lanes the saturation given under
       "Function per crossing" sets in beyond about 130 full-scale cells at the extreme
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
     - up to LANES events a cycle. A counter that counts each word at five lanes saturates
       after 13,107 cycles (about 13 us). Read and clear them well within that.
   * - latency
     - 90 cycles
     - last slot of the window (see "Schedule")

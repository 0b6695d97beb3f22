=======================
Bottrop-CLU interface
=======================

Bottrop-CLU takes trigger-cell words on ``LANES`` input lanes, sends cluster sums on one 72-bit
bus, and is configured over APB. The lane and cluster ports are on the core clock ``clk``, the APB
ports on ``pclk``. The behaviour at these ports and in the registers is fully defined, including
the outcome when two requests meet on one address or resource. Widths are given for the parameter
``LANES``, which is 5 in the delivered build.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 14 13 48

   * - name
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.002 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``lane_valid``
     - in
     - LANES
     - clk
     - bit i is 1 when lane i carries a word in this cycle
   * - ``lane_word``
     - in
     - 32 x LANES
     - clk
     - lane i in bits [32i+31:32i]
   * - ``lane_bx_start``
     - in
     - 1
     - clk
     - 1 in the first cycle of the 25-cycle frame of each crossing
   * - ``cluster_valid``
     - out
     - 1
     - clk
     - the slot carries a cluster
   * - ``cluster_first``
     - out
     - 1
     - clk
     - 1 in slot 0 of each output window, with or without clusters, and never outside a window
   * - ``cluster_word``
     - out
     - 72
     - clk
     - sums of one cluster, all zero when ``cluster_valid`` is 0
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 1 in the last cycle of an access
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 1 with ``apb_pready`` when the access fails
   * - ``scan_en``
     - in
     - 1
     - static
     - selects the scan path, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     - opens the clock gates and disables the memories, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - clk, pclk
     - scan chain inputs, one bit a chain
   * - ``scan_out``
     - out
     - 16
     - clk, pclk
     - scan chain outputs, one bit a chain

The scan chains exist in the netlist after scan insertion. In the RTL ``scan_in`` is unused and
``scan_out`` is 0. All outputs except ``scan_out`` come straight from a flip-flop.


Word layouts
============

.. list-table:: Lane word (32 bits)
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - content
   * - [7:0]
     - index
     - cell index, the address in the geometry RAM of the lane
   * - [13:8]
     - mantissa
     - energy mantissa
   * - [15:14]
     - m
     - energy multiplier, E = mantissa x 4^m
   * - [30:16]
     - reserved
     - ignored, but included in the parity
   * - [31]
     - parity
     - odd parity over all 32 bits (the word is good when their XOR is 1)

.. list-table:: Geometry word (64 bits)
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - content
   * - [6:0]
     - x
     - hexagonal x, two's complement, -64 to 63
   * - [13:7]
     - y
     - hexagonal y, two's complement
   * - [14]
     - mask
     - 1 for a dead channel
   * - [21:15]
     - bin0
     - candidate 0, the histogram bin that contains the cell
   * - [26:22]
     - dist0
     - distance to candidate 0, unsigned
   * - [33:27]
     - bin1
     - candidate 1
   * - [38:34]
     - dist1
     - distance to candidate 1
   * - [45:39]
     - bin2
     - candidate 2
   * - [50:46]
     - dist2
     - distance to candidate 2
   * - [63:51]
     - unused
     - stored and read back, otherwise ignored

A candidate bin of 96 to 127 means that there is no such candidate.

.. list-table:: Cluster word (72 bits)
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - content
   * - [19:0]
     - sum E
     - unsigned, not saturated
   * - [45:20]
     - sum E times x
     - signed, not saturated at five lanes (at six or seven lanes saturated to 0x1FFFFFF
       above and to -2^25 below)
   * - [71:46]
     - sum E times y
     - signed, as sum E times x


Lanes and cluster bus
=====================

Drive ``lane_bx_start`` high in the cycle that carries the first slot of each crossing, and give
each lane at most one word a cycle in the 25 slots of the frame, with ``lane_valid`` high for each
word. Slots without a word cost nothing and leave the schedule unchanged. The first
``lane_bx_start`` after a core reset sets the frame phase, and words before it are ignored. Words
are accepted only on lanes whose ``LANE_ENABLE`` bit was 1 in cycle 1 of the crossing.

For the crossing whose frame begins in cycle 0, ``cluster_first`` is 1 in cycle 75 and the window
carries slot k in cycle 75 + k, k = 0 to 15. After a core reset the first window is that of the
first accepted crossing. If its ``lane_bx_start`` is in cycle 0, ``cluster_first`` stays 0 in
cycles 25 and 50, where the frame count passes slot 0 of crossings that started before the timer
was synchronised, and the first pulse is in cycle 75. Each pulse after that belongs to the next
accepted crossing, so you can number the windows from the first pulse after the reset.

Slot k holds the cluster of seed k, and seeds are numbered in ascending bin order. Between windows (cycles 91 to 99 of each crossing) and in the
unused slots of a window, ``cluster_valid`` is 0 and ``cluster_word`` is 0. The bus has no
back-pressure. The function that produces the sums is given in "Bottrop-CLU specification",
section "Function per crossing".


APB protocol
============

The slave follows the AMBA 3 APB protocol with ``PREADY`` and ``PSLVERR``. Each access transfers
one 32-bit word, and ``apb_paddr[1:0]`` is ignored. An access begins with its setup phase
(``apb_psel`` high, ``apb_penable`` low) and ends in the first access-phase cycle in which
``apb_pready`` is 1. The bus serialises accesses, and at most one is in progress at a time.

``apb_pready`` is 1 in the last cycle of each access and 0 in all other cycles. ``apb_pslverr`` is
1 only in the last cycle of a failed access. ``apb_prdata`` carries the read data in the last
cycle of a read that ends without error, and it is 0 in all other cycles, including those of
writes and failed accesses.

Accesses to the registers cross into the core clock domain, and the number of wait states is
therefore not fixed. It depends on the phase between ``pclk`` and ``clk`` and, for the geometry
window, on the lookups of the lane. Outside the reset windows below, each access ends within 16
``pclk`` cycles of its setup phase. An access that the slave refuses because the core is not ready
ends without wait states.

An access fails, with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, in these cases:

* its offset is not in the register map (0x01C, and all offsets from 0x038 on),
* it addresses ``GEOM_LOW`` or ``GEOM_HIGH`` while the lane selected in ``GEOM_INDEX`` has its
  ``LANE_ENABLE`` bit set, or selects a lane of ``LANES`` or above,
* it starts while the core is in reset or not yet ready after a core reset,
* it was pending when a core reset began and not yet acknowledged by the core.

A failed access has no effect. The one exception is a geometry write that the core had already
performed when a core reset began, which stays in the RAM. The error does not tell such a write
from one that never reached the RAM, so after a ``GEOM_HIGH`` write that ends with
``apb_pslverr`` around a core reset, the word at that index holds either its old or its new value.
Write the word again before you enable its lane. Until then a read of it may return either value.

A write to ``ID`` or ``STATUS`` is ignored and ends without error.


Registers
=========

All registers are held in the core domain. Bits that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 18 16 36

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - read only
     - 0x434C0105
     - [31:16] 0x434C, [15:8] version 0x01, [7:0] LANES (0x05)
   * - 0x004
     - ``THRESHOLD``
     - read/write
     - 0x000FFFFF
     - [19:0] seed threshold, a bin is a seed when its sum is strictly greater
   * - 0x008
     - ``LANE_ENABLE``
     - read/write
     - 0
     - [LANES-1:0] one enable bit a lane
   * - 0x00C
     - ``STATUS``
     - read only
     - 0
     - [0] frame timer synchronised
   * - 0x010
     - ``GEOM_INDEX``
     - read/write
     - 0
     - [7:0] cell index, [10:8] lane
   * - 0x014
     - ``GEOM_LOW``
     - read/write
     - none
     - geometry word [31:0], see the geometry window
   * - 0x018
     - ``GEOM_HIGH``
     - read/write
     - 0
     - geometry word [63:32], see the geometry window
   * - 0x020
     - ``PARITY_ERRORS``
     - read, write clears
     - 0
     - [15:0] accepted words with a parity error
   * - 0x024
     - ``MASKED_CELLS``
     - read, write clears
     - 0
     - [15:0] good accepted words whose mask bit is 1
   * - 0x028
     - ``UNSEEDED_CELLS``
     - read, write clears
     - 0
     - [15:0] accepted words with no usable candidate, whatever their energy
   * - 0x02C
     - ``BX_ERRORS``
     - read, write clears
     - 0
     - [15:0] ``lane_bx_start`` pulses at a frame position other than 0 once synchronised
   * - 0x030
     - ``SEED_OVERFLOWS``
     - read, write clears
     - 0
     - [15:0] crossings with more than 16 bins over the threshold
   * - 0x034
     - ``SATURATIONS``
     - read, write clears
     - 0
     - [15:0] saturated fields in valid output slots, up to 2 a slot. Always 0 at five
       lanes, where no field can saturate.

A write of any value clears a counter. Counters saturate at 0xFFFF. ``PARITY_ERRORS``,
``MASKED_CELLS`` and ``UNSEEDED_CELLS`` take up to LANES events a cycle (5 in this build),
``SATURATIONS`` up to 2 and the others 1. Each event is counted at a set point in the processing
of its crossing, which the specification leaves open. For exact counts of a set of
crossings, clear the counters before the first of them reaches the ports and read them at least
100 cycles after the window of the last has ended.

``THRESHOLD`` and ``LANE_ENABLE`` are sampled in cycle 1 of each crossing, and the crossing keeps
these values to its end. A core reset restores all reset values above, clears the index and held
halves of the geometry window, and leaves the geometry RAMs as they are.


Geometry window
===============

The geometry of lane l, cell n, is the 64-bit word at address n of the geometry RAM of lane l. It
is reached through ``GEOM_INDEX`` and two data registers.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - access
     - effect
   * - write ``GEOM_INDEX``
     - selects lane and cell, any lane number is accepted
   * - write ``GEOM_LOW``
     - holds the write data as the low half
   * - write ``GEOM_HIGH``
     - writes {write data, held low half} to the RAM at the index, then increments the index
   * - read ``GEOM_LOW``
     - fetches the word at the index, returns its low half and holds its high half
   * - read ``GEOM_HIGH``
     - returns the held high half, then increments the index

The index increment counts the cell index from 255 back to 0 and leaves the lane unchanged. A
failed window access has no effect at all: no fetch, no write, no hold and no increment. After a
core reset a read of ``GEOM_HIGH`` returns 0 until a read of ``GEOM_LOW`` fetches a word.

The RAM contents are undefined at power-up and survive all resets. Load the geometry of a lane
before you enable it. To load lane l, clear its ``LANE_ENABLE`` bit, write ``GEOM_INDEX`` with lane
l and cell 0, and write ``GEOM_LOW`` then ``GEOM_HIGH`` 256 times. To read it back, read
``GEOM_LOW`` then ``GEOM_HIGH`` 256 times from cell 0.

Because the mask bit is part of the geometry word, the lane must be disabled for the few accesses
that a change to the mask of one cell takes. The words of the lane are ignored in each crossing
that samples the lane disabled, typically a dozen or so crossings for a single word.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - resource
     - requests
     - outcome
   * - geometry RAM of a lane
     - lane lookup and APB window access in one cycle
     - The lookup goes first. The APB access is made in a cycle without a lookup, and waits at
       most until the last word of the lane in the crossing in progress, which is the last
       crossing that can still have the lane enabled.
   * - buffer RAM of a lane
     - write and read in one cycle
     - They do not address the same entry, because the read address is 38 entries behind the
       write address.
   * - APB slave
     - two accesses
     - The bus serialises them. The second one waits with ``apb_pready`` low until the core has
       dropped the acknowledge of the first.
   * - a counter
     - event and clearing write in the same core cycle
     - The clear wins and the event is lost. The counter reads 0 afterwards.
   * - ``THRESHOLD``, ``LANE_ENABLE``
     - write during traffic
     - A write that has ended (``apb_pready`` sampled high) before cycle 0 of crossing N applies to
       N. A write whose setup phase begins after cycle 1 of N applies from N+1 or later. Between
       these either outcome is possible, and a write cannot split a crossing.
   * - ``LANE_ENABLE`` and the window
     - enable write and geometry access
     - The bus serialises them, and the window checks the enable bit in force when the core
       performs the window access.
   * - seed map
     - the last lookup of crossing N and the hand-over to N+1
     - The last lookup of N reads the map of N, and the map of N+1 replaces it at the end of
       that cycle.
   * - an access in progress
     - core reset
     - The access ends with ``apb_pslverr`` and has no effect, except for the geometry write
       described under "APB protocol". An access that the core had already acknowledged may
       also end normally. A register write is undone by the reset in any case.
   * - an access in progress
     - APB reset
     - The bus sees no response. The access takes effect in the core if, and only if, the core
       had already seen its request. It does not take effect in part.

Because APB reset is meant for the whole bus, the master must drop ``apb_psel`` while ``presetn``
is low. An ``apb_psel`` that is still high when the slave leaves reset starts a new access, and that
access is performed again.


What the ports show around a reset
==================================

While the core is in reset, ``cluster_valid``, ``cluster_first`` and ``cluster_word`` are 0, and
all crossings in flight are dropped without a window. APB accesses to the core end with
``apb_pslverr`` as soon as the APB side sees the ready flag of the core low, which it stays for at
least 24 ``clk`` cycles after the reset. While the APB side is in reset, ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are 0, the slave takes no access, and the lanes and the cluster
bus go on unchanged.

The clock edge from which each port accepts traffic again after each reset is given in
"Bottrop-CLU specification", section "When the ports accept traffic again", together with the
outcome of an access that starts earlier.

==============================
Bottrop-CLU integration notes
==============================

Bottrop-CLU is delivered as a hard block, ``bottrop_clu``, built with ``LANES`` = 5. Each
instance takes five lanes of up to 25 trigger cells a crossing and contains ten SRAMs. Its ``ID``
register reads 0x434C0105, whose low byte is the lane count. You place twelve instances on the
chip, six per endcap and one per sector. The instances share only clocks, resets and the APB bus,
and each is configured separately.


Clocks
======

``clk`` is the core clock at 1.002 GHz (period 0.998 ns), 25 times the 40.08 MHz bunch-crossing
clock. The bunch-crossing clock itself does not reach the block, which takes the crossing phase
from ``lane_bx_start``. The unpacker drives ``lane_bx_start`` high in the first ``clk`` cycle of
each crossing.

``pclk`` is the APB clock at 100 MHz. It is asynchronous to ``clk``, and you need not keep any
phase relation between them. The block crosses between them by a four-phase handshake whose request,
acknowledge and ready flag pass through two-flop synchronisers, while the data words are held stable
until the synchronised qualifier takes them.

In scan shift both clocks run at 100 MHz.

The block contains a clock tree for each clock. Its port budgets are counted from the mean clock
arrival at its registers, not from the clock pin. Balance the clock tree of the chip to the
clock-pin latency given in the Liberty model of the block.


Resets
======

``rst_n`` resets the core and ``presetn`` the APB interface. Both are active low and asynchronous
at the pins. The block synchronises each one in the domain that it resets and applies it
synchronously. The clock of that domain must therefore run while the reset is low.

Hold ``rst_n`` low for at least 3 ``clk`` cycles and ``presetn`` low for at least 3 ``pclk``
cycles. Three cycles ensure that at least two synchroniser edges sample the input low even when
the first edge is lost to metastability, which holds the internal reset for at least two cycles.

At power-up assert both resets. You can release them in either order. The block needs no
configuration to stay quiet after reset, because all lanes are disabled and the threshold is
above any sum. Load the geometry over APB, then the threshold, then enable the lanes.

Either reset can be applied alone. A core reset clears processing, configuration and counters and
keeps the geometry. An APB reset leaves processing alone. Because APB reset is meant for the whole
bus, reset the APB master with the same ``presetn``. "Bottrop-CLU specification", section "When
the ports accept traffic again", gives the edge from which each port accepts traffic again.


Port timing
===========

The budgets hold in functional mode, except those of the scan ports, which hold in shift. They are
counted from the mean clock arrival given under "Clocks". "Bottrop-CLU specification", section
"Timing budget", derives them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - ports
     - clock
     - input delay
     - output delay
     - notes
   * - ``lane_*``
     - clk
     - 0.4 ns
     -
     - the unpacker abuts the west edge
   * - ``cluster_*``
     - clk
     -
     - 0.5 ns
     - the link serializer is across the die
   * - ``apb_*``
     - pclk
     - 4.5 ns
     - 4.5 ns
     -
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - 4.0 ns
     - 4.0 ns
     - shift mode only, 10 ns period
   * - ``rst_n``, ``presetn``
     -
     -
     -
     - asynchronous, not timed
   * - ``scan_en``, ``test_mode``
     -
     -
     -
     - held constant in each mode

All inputs are timed as driven by ``BUFx2_ASAP7_75t_R``, and all outputs with a 4 fF load except
the cluster bus, which has 10 fF. A weaker driver or a heavier load is allowed only after you
have re-timed the path with the Liberty model of the block.


Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - edge
     - layer
     - ports
     - order
   * - west
     - M4
     - ``lane_valid``, ``lane_word``, ``lane_bx_start`` (166 pins)
     - lanes 0 to 4 from north to south, the group of each lane in front of its tile row, and
       ``lane_bx_start`` in the middle
   * - east
     - M4
     - ``cluster_valid``, ``cluster_first``, ``cluster_word`` (74 pins)
     -
   * - south
     - M5
     - ``apb_*``, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out`` (119 pins)
     - east of the lane tiles

Signals inside the block use M1 to M7. A third of the M7 tracks over the whole block are reserved
for the trigger-data fabric of the chip. They lie in bands of 28 tracks in every 84, counted from
the first track of the M7 grid of the block at its west edge (tracks 0 to 27, 84 to 111 and so
on). Place the block so that its M7 grid coincides with that of the chip. The LEF leaves these
tracks free of obstruction. Its M7 obstructions cover only the spans between the bands, and stop
one M7 spacing (32 nm) short of each band, so that a wire on the first or last track of a band is
clear of them. The chip may route over the block on the reserved tracks and on no other signal
track. M1 to M6 are obstructed over the whole block.


Supply
======

M8 and M9 carry the power mesh of the block, whose straps are the supply pins ``VDD`` and ``VSS``
in the LEF. Connect the chip grid to these straps. The LEF obstructs M8 and M9 everywhere else, up
to one spacing of the layer from each strap, so the straps can be reached and no chip signal
crosses the block on these layers. The static IR drop limit of the block, 3 % a
rail, is measured from the straps down and is the share of the block. The drop in the chip down to
the straps adds to it and must fit in the share of the chip.


Scan
====

The block has 16 scan chains. Chains 0 to 14 are on ``clk`` and chain 15 is on ``pclk``. Chain k
runs from ``scan_in[k]`` to ``scan_out[k]``. No chain crosses a clock domain, and none contains a
lockup latch. The order of the flip-flops on each chain is that of the netlist in the view set;
the tree stage writes it to ``build/pnr/scan_chains_cts.txt``.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 14 14 30

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``pclk``
     - timed
   * - func
     - 0
     - 0
     - 0.998 ns
     - 10 ns
     - functional paths and port budgets
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
     - scan paths and scan port budgets

``scan_en`` and ``test_mode`` are held by case analysis in each mode and are not timed
themselves. In shift all clock gates are open and the memories are disabled. The memories are not
covered by scan.

Whatever the scan left in the registers acts when ``test_mode`` falls, and a geometry-window write
left in flight then reaches the RAM. To leave shift, set ``scan_en`` to 0, hold ``rst_n`` and
``presetn`` low for at least 3 cycles of their clocks, and drop ``test_mode`` before you release
them.


Hand-off views
==============

``make views`` builds the views of the frozen block in ``build/views/``, and ``make eco-views`` those
of the late kit update in ``build/eco/views/``. Each target rebuilds what it needs from a clean
checkout. Both sets hold the files listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``bottrop_clu.gds``
     - layout. The two memories appear as cells without layout, to be merged from the memory
       views, because the kit has no layout for them.
   * - ``bottrop_clu.lef``
     - abstract with outline, pins, the M8 and M9 supply straps and obstructions, with the
       reserved M7 tracks left free
   * - ``bottrop_clu_slow.lib``, ``bottrop_clu_fast.lib``
     - timing models at the slow and fast corners, each written in a session of its own
   * - ``bottrop_clu.v``
     - netlist after scan insertion, with the chains
   * - ``bottrop_clu_slow.spef``, ``bottrop_clu_fast.spef``
     - parasitics extracted from the routed block (the kit has one set of extraction rules, so both
       are the same)
   * - ``bottrop_clu_func.sdc``, ``bottrop_clu_shift.sdc``
     - constraints of the two modes
   * - ``bottrop_clu_model.sdc``
     - the functional constraints that the timing models were written with, without driving cells

The memory models are typical only. Timing figures that rest on them are estimates, and the
Liberty models carry the clock-to-output of the memories with a 10 % derate.

``make signoff`` reads each set back after building it, as you would (``scripts/check_views.py``).
The LEF is read into OpenROAD with the technology LEF of the kit and checked for its size, pins,
pin edges and layers, supply pins and obstructions. Each Liberty model is read into OpenSTA and
checked for the arcs of every signal port, for the fast model being faster than the slow one, and
for the lane and cluster budgets fitting the period through the slow model. The netlist is linked
against the kit and the memory views, and the top cell of the GDS is checked.

The views of the late kit update come from the ECO on the frozen database. Their outline, pins,
supply straps and memory placement match the frozen set, and the LEF can replace the frozen one
without any change at the chip level. The netlist contains no banned cell, and the
Liberty models and SPEF use the updated wire capacitance.

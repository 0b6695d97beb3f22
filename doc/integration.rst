==============================
Bottrop-CLU integration notes
==============================

Bottrop-CLU is delivered as a hard block, ``bottrop_clu``, with ``LANES`` = 5, so each instance
takes five lanes of up to 25 trigger cells a crossing and contains ten SRAMs. Its ``ID`` register
reads 0x434C0105, whose low byte is the lane count. You place twelve of them on the chip, six per
endcap, one per sector. The instances share nothing but clocks, resets and the APB bus, and each
is configured on its own.


Clocks
======

``clk`` is the core clock at 1.002 GHz (period 0.998 ns), 25 times the 40.08 MHz bunch-crossing
clock. The block never sees the bunch-crossing clock itself. It takes the crossing phase from
``lane_bx_start``, which the unpacker drives high in the first ``clk`` cycle of each crossing.

``pclk`` is the APB clock at 100 MHz. It is asynchronous to ``clk``, and you need not keep any
phase relation between them. Every path between the two domains passes through the block's own
synchronisers.

In scan shift both clocks run at 100 MHz.

The block has its own clock tree on each clock. Its port budgets are counted from the mean clock
arrival at its registers, not from the clock pin, so balance the chip's tree to the clock-pin
latency that the block's Liberty model gives.


Resets
======

``rst_n`` resets the core and ``presetn`` the APB interface. Both are active low and asynchronous
at the pins. The block synchronises each one in its own domain and applies it synchronously, so
its clock must run while it is low.

Hold ``rst_n`` low for at least 3 ``clk`` cycles and ``presetn`` low for at least 3 ``pclk``
cycles. Three cycles make sure that at least two synchroniser edges sample the input low, even
when the first edge is lost to metastability, so the internal reset is held for at least two
cycles.

At power-up assert both resets. You can release them in either order. The block needs no
configuration to stay quiet after reset, because every lane is disabled and the threshold is
above any sum. Load the geometry over APB, then the threshold, then enable the lanes.

Either reset can be applied alone. A core reset clears processing, configuration and counters and
keeps the geometry. An APB reset leaves processing alone. APB reset is meant for the whole bus, so
reset the APB master with the same ``presetn``. The specification gives the edge from which each
port accepts traffic again.


Port timing
===========

The budgets hold in functional mode and are counted from the mean clock arrival at the block's
registers.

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
     - chain's clock
     - 3.0 ns
     - 3.0 ns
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

Every input is timed as driven by ``BUFx2_ASAP7_75t_R``. Every output is timed with a 4 fF load,
except the cluster bus with 10 fF. A weaker driver or a heavier load is allowed only after you
have re-timed the path with the block's Liberty model.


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
     - lanes 0 to 4 from north to south, each lane's group in front of its tile row, and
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

The block's own signals use M1 to M7. A third of the M7 tracks over the whole block are reserved
for the chip's trigger-data fabric. They lie in bands of 28 tracks in every 84, counted from the
first track of the block's M7 grid at its west edge (tracks 0 to 27, 84 to 111 and so on). Place
the block so that its M7 grid coincides with the chip's. The LEF leaves these tracks free of obstruction, and the chip may
route over the block on them and on no other signal track.


Supply
======

M8 and M9 carry the block's power mesh, and its straps are the supply pins ``VDD`` and ``VSS`` in
the LEF. Connect the chip grid to these straps. The block's static IR drop limit of 3 % a rail is
measured from the straps down, so it is the block's share. The chip's drop down to the straps adds
to it and must fit in the chip's own share.


Scan
====

The block has 16 scan chains with one clock domain a chain. Chains 0 to 14 are on ``clk`` and
chain 15 is on ``pclk``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. No chain crosses a
clock domain, so none contains a lockup latch.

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

``scan_en`` and ``test_mode`` are held by case analysis in each mode and carry no timing of their
own. In shift every clock gate is open and the memories are disabled. The memories are not
covered by scan.


Hand-off views
==============

``make views`` builds both sets of views from a clean checkout. The frozen block's set goes to
``build/views/bottrop_clu/`` and the late kit update's set to ``build/views/bottrop_clu_eco/``.
Each set holds the same files.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``bottrop_clu.gds``
     - layout. The kit has no layout for the two memories, so they appear as cells without
       layout, to be merged from the memory views.
   * - ``bottrop_clu.lef``
     - abstract with outline, pins, the M8 and M9 supply straps and obstructions, with the
       reserved M7 tracks left free
   * - ``bottrop_clu_ss.lib``, ``bottrop_clu_ff.lib``
     - timing models at the slow and fast corners
   * - ``bottrop_clu.v``
     - netlist after scan insertion, with the chains
   * - ``bottrop_clu.spef``
     - parasitics extracted from the routed block
   * - ``bottrop_clu_func.sdc``, ``bottrop_clu_shift.sdc``
     - constraints of the two modes

The memory models are typical only, so timing figures that rest on them are estimates, and the
Liberty models carry the memories' clock-to-output with a 10 % derate.

The late kit update's views come from the ECO on the frozen database. Their outline, pins,
supply straps and memory placement are identical to the frozen set, so the LEF can replace the
frozen one without any change at the chip level. The netlist contains no banned cell, and the
Liberty models and SPEF use the updated wire capacitance.

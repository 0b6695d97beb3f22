Power and area recovery for release 1.1
=======================================

Release 1.0 put a hold buffer on most scan inputs, because the chains were stitched by place
before the clock tree existed and the tree stage repaired hold with a 15 ps margin that no run had
measured. This record covers the trials on the tree stage that decided the release 1.1 flow, and
the run of that flow to sign-off.

All tree-stage trials started from one placed database, built in this pass by the unchanged
placement scripts (``build/pnr/4_place.odb``, MD5 ``55aa562e680d3d0649476eaa3e15fca9``). Each
trial ran ``flow/scripts/cts.tcl`` from a copy of the scripts on 4 threads into a folder of its
own, so its figures can differ from an 8-thread run by a few buffers.

Scan chains by clock leaf
-------------------------

The tree stage now stitches the chains again once the trees are built and balanced
(``flow/scripts/scan_order.tcl``). The core flops are sorted by the centroid of their leaf from
west to east and cut into 15 chains of equal length, so that a leaf is split only at a cut. Each
chain visits its leaves up its west half and down its east half, as the placement stage did with
single flops, and within a leaf it goes from each flop to the nearest one left. The 16 chains keep
their ports, clocks and lengths (631 or 632 flops on ``clk``, 85 on ``pclk``), and the last flop
of a chain is still never a synchroniser's first stage. ``scripts/check_floorplan.tcl`` passed its
scan items on the tree stage's database (16 chains, no flop on none, core chains balanced), and
``make signoff`` now runs it there (``make check-scan-order``).

On the trial placement 9,001 of the 9,538 shift hops then share a leaf. The hold buffers of each
trial were traced from every ``SI`` pin back through buffers to the flop or port that drives it.

.. list-table:: Tree stage on one placement (fast corner, placement parasitics)
   :header-rows: 1

   * - trial
     - chains
     - hold margin (ps)
     - hold TNS before repair (ps)
     - endpoints repaired
     - hold buffers
     - on scan inputs
   * - as release 1.0
     - by place
     - 15
     - -24,371
     - 5,350
     - 8,534
     - not traced
   * - A
     - by leaf
     - 15
     - -10,198
     - 1,987
     - 3,509
     - 838
   * - C
     - by leaf
     - 8
     - -10,198
     - 1,081
     - 2,058
     - 389
   * - release 1.1 run (8 threads)
     - by leaf
     - 10
     - -10,198
     - 1,346
     - 2,421
     - see below

In trial A, 218 of the 838 scan hold buffers sat on 216 hops within one leaf, 578 on 362 of the
537 hops between leaves, and 42 on 13 of the 16 hops from a ``scan_in`` port. At an 8 ps margin
no hop within a leaf needed a buffer. The trial as release 1.0 stopped in its last report and
wrote no database, because its script file was edited while it ran; its figures are from its log.

Hold margin
-----------

The tree stage and the global-route stage each repair hold on estimated wires, so their margin
must cover what an endpoint loses until sign-off. At release 1.0 the tree stage left +15.0 ps at
FF and sign-off found +5.8 ps, a loss of 9.2 ps on the worst endpoint. In this pass the tree stage
left +10.0 ps and the global route's estimate, before its repair, found -0.5 ps. Both stages now
repair to 10 ps. The routed repair stage times the extracted wires and repairs to 2 ps.

Clock tree length
-----------------

The tree builder puts the 38 clock gates on a tree of their own and delays the register tree to
match it: four ``BUFx12_ASAP7_75t_L`` (``delaybuf_22_clk`` to ``delaybuf_25_clk``) stand between
the root buffer and the register tree, about 60 ps at FF and 90 ps at SS. After that the gated
branches still arrive 5 to 47 ps before the free registers at SS (mean 351.7 ps), so the stage's
own balancing puts one to three ``BUFx2_ASAP7_75t_L`` ahead of 36 of the 38 gates. The delay
chain therefore sits on the launch side of every free register, not on the histogram alone.

Two changes were tried and dropped:

- ``clock_tree_synthesis -delay_buffer_derate 0`` left the tree unchanged (28 delay buffers and
  the same slack to the picosecond), so the option does not govern this balancing.
- Upsizing each late leaf and its parent (74 buffers) made the spread worse, 74.1 ps instead of
  50.6 ps at SS, because each parent also hastened its other leaves, and the leaf balancing then
  needed 253 delay buffers instead of 73.

The lateness that costs cells is at the block's west edge. Traced from every ``D`` pin, 1,004 of
the 2,582 hold buffers after global route sit on input ports, 892 of them on ``lane_word``. The
leaves of the lane registers arrive 17 to 27 ps after the mean at FF and only 8 to 20 ps after it
at SS, because their long wires scale less than the cells between corners, and the port budgets
count from the mean.

Placement without the placer's repair buffers
---------------------------------------------

Timing-driven global placement keeps the buffers of its internal repair (``keep resizer changes
at: 1``). A trial with ``-keep_resize_below_overflow 0`` needed 1,028 buffers in the repair after
placement instead of 28, ended with 14,814 um2 instead of 14,708 um2 and a worst slack of
-368.9 ps instead of +1.9 ps with ideal clocks. The placement stage stays as it was.

Port registers brought forward
------------------------------

A third attempt at the cell count fed each leaf that clocks a port register and arrives 10 ps or
more after the mean of all registers, at SS or FF, from one level higher in its tree, below the
same clock gate, and sized it up. On the trial placement it moved 23 of the 47 such leaves, which
were 15.6 to 27.0 ps late. The tree stage then needed 3,223 hold buffers for 1,481 endpoints
instead of 2,421 for 1,346, and 233 setup buffers instead of 182, so the change was dropped.
Earlier versions of the step moved no leaf or only two: they measured the mean before the timing
was updated, or moved one leaf before measuring the next.

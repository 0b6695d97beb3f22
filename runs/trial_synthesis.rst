Trial synthesis at LANES 5, 6 and 7
===================================

The whole block was synthesised flat, as the layout will take it, with ``flow/config.mk`` at
LANES = 5, 6 and 7. The runs used ORFS synthesis with Yosys 0.69 and the slang frontend, CORNER =
WC, the LVT, RVT and SLVT libraries with LVT first, an empty adder map, ``-noabc`` for the coarse
pass, the ABC speed script at 998 ps, and ``DFFHQx4`` in the dont-use list. Each run then wrote
``1_synth.odb`` with OpenROAD 26Q2. A second, hierarchical pass of the same RTL
(``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``) gives the split by unit. The RTL is
that of commit 8c8dce6 ("Add the full-size RTL at LANES = 6 and the SRAM models"). The runs read a
copy of the working tree taken at 23:48 UTC (``build/trial_rtl/snap2``), whose files have the same
SHA-256 as ``rtl/`` in that commit. The checksums are listed in ``rtl.SHA256SUMS`` beside each run.

Each value was run in a separate folder, pinned to four cores, with the flat and hierarchical
passes side by side. For LANES = 6 the commands were as follows, with the 19 files of the copy
named individually in VERILOG_FILES::

    taskset -c 4-7 make -f flow/synth.mk synth LANES=6 SYNTH_DIR=build/trial_L6 \
        SYNTH_OPTIONS="VERILOG_FILES='...'"
    taskset -c 4-7 make -f flow/synth.mk synth LANES=6 SYNTH_DIR=build/trial_L6 \
        SYNTH_OPTIONS="VERILOG_FILES='...' FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0"

Without SYNTH_OPTIONS the flow reads ``rtl/``. A plain ``make -f flow/synth.mk synth`` into
``build/synth`` afterwards, while the default was still LANES = 6, gave the same 74,936 cells as
the LANES = 6 trial.

Results
-------

Cells count all instances of the flat netlist, SRAMs included. Logic cells leave out the SRAMs,
buffers and tie cells, as the size check counts them. Cell area is standard-cell area from the
Liberty views of the slow corner, and SRAM area is the footprint in the LEF of the macros. The
outline follows the rule in section "Floorplan" of the specification, (cell area + SRAM area) / 0.47
at a width of 1.6 times the height. The slack is the worst setup slack of ``clk`` at SS with the
functional SDC, ideal clocks and no wires.

.. list-table:: Flat synthesis
   :header-rows: 1

   * - LANES
     - cells
     - logic cells
     - flops
     - cell area (um2)
     - SRAM area (um2)
     - SLVT cells
     - outline (um)
     - slack (ps)
   * - 5
     - 67,147
     - 61,325
     - 9,638
     - 9,051
     - 4,682
     - 16.5 %
     - 216 x 135
     - +155
   * - 6
     - 74,936
     - 68,417
     - 10,372
     - 10,125
     - 5,618
     - 16.1 %
     - 232 x 145
     - +83
   * - 7
     - 82,685
     - 75,375
     - 11,106
     - 11,166
     - 6,554
     - 16.5 %
     - 246 x 154
     - +145

Lines from the LANES = 6 run::

    74936 1.56E+04 cells
    Chip area for module '\bottrop_clu': 15628.690620
    10372 3.02E+03   DFFHQNx1_ASAP7_75t_L
       38   10.527   ICGx2_ASAP7_75t_R
    Found and reported 0 problems.
    Took 150 seconds: abc -script /opt/orfs/flow/scripts/abc_speed.script ...

Each lane adds about 7,800 cells and 1,060 um2 of cells, besides its two SRAMs (936 um2). At
LANES = 6 the block has about 75,000 cells against a first estimate of 50,000 to 65,000. Its cell
area of 10,125 um2 lies inside the estimated 7,500 to 12,000 um2, and its outline therefore lies
between the outlines of those two areas (211 x 132 and 245 x 153 um). The buffers that ABC leaves
(6,505 at LANES = 6) are counted in the cells and not in the logic cells. All three sizes stay far
under the size limit of 150,000 logic cells.

All flops map to ``DFFHQNx1``, which the late kit update bans. The scan swap to ``SDFH`` replaces
them if it uses drive 2 or more (``SDFHx1`` is banned as well), and any flop left out of the
chains must be resized before the update. The SLVT share at synthesis is about 16 % in all three,
under the cap of 28 %.

The setup slack at synthesis does not separate the three values. The worst paths are in the
combine stage of the accumulators and in the association products. Two syntheses with the same
accumulator RTL (an earlier copy of the working tree differed only in the register bank and the
seed finder) gave +119 ps and +83 ps at LANES = 6, and +6 ps and +145 ps at LANES = 7, because ABC
maps the adder trees differently each time.

.. list-table:: Cells by unit, hierarchical pass (cell area and flops at LANES = 6)
   :header-rows: 1

   * - unit
     - LANES 5
     - LANES 6
     - LANES 7
     - flops
     - area (um2)
   * - histogram
     - 27,691
     - 30,217
     - 32,480
     - 3,354
     - 4,112
   * - accumulators
     - 21,009
     - 23,209
     - 26,249
     - 2,090
     - 3,014
   * - seed map
     - 12,250
     - 14,431
     - 16,722
     - 496
     - 1,531
   * - association, all lanes
     - 6,510
     - 7,812
     - 9,114
     - 864
     - 1,005
   * - seed finder
     - 4,113
     - 4,056
     - 4,105
     - 598
     - 514
   * - output bank
     - 3,855
     - 3,855
     - 3,855
     - 1,281
     - 602
   * - lane front, all lanes
     - 2,820
     - 3,384
     - 3,948
     - 1,110
     - 493
   * - register bank
     - 2,302
     - 2,336
     - 2,374
     - 286
     - 273
   * - top level (port registers, clock gate)
     - 530
     - 679
     - 740
     - 258
     - 104
   * - APB interface
     - 220
     - 220
     - 220
     - 83
     - 35
   * - frame timer
     - 87
     - 87
     - 87
     - 15
     - 11
   * - reset synchronisers
     - 10
     - 10
     - 10
     - 4
     - 2
   * - total
     - 81,397
     - 90,296
     - 99,904
     - 10,439
     - 11,695

ABC maps each module separately in this pass, which gives about 20 % more cells and 15 % more area
than the flat netlist. Use these figures for the proportions only. The histogram, the accumulators
and the lookup multiplexers of the seed map together hold three quarters of the cells. The seed map
grows fastest in proportion, by about 17 % a lane.

Decision
--------

The block is built with LANES = 5. The rule picks the value from 5 to 7 whose logic-cell count
comes nearest 50,000, and five lanes came nearest in the flat synthesis table. Even at five lanes
the count stays 11,325 logic cells, about 23 %, over the estimate. No function was cut to close the
gap. The outline in section "Floorplan" of the specification now follows from the five-lane cell
area in that table.

The RTL now defaults to LANES = 5 and derives the width of the E times x and E times y accumulators
from LANES, 26 bits at five lanes and 27 at six or seven. The output clamp to 26 bits exists only
when that width exceeds 26, and at five lanes ``SATURATIONS`` therefore reads 0. These runs used
the earlier RTL, with 27-bit accumulators and the clamp at all values, and the built RTL at five
lanes should come out slightly smaller. It was not synthesised for this record.

Checks
------

The early sign-off run on the LANES = 6 netlist passed the constraint checks of both modes::

    signoff run signoff/bottrop_clu.toml --early build/trial_L6/results/asap7/bottrop_clu/base/1_2_yosys.v --out build/early_synth

    PASS  lock         2 of 2 items passed, 0 s
    PASS  constrained  19 of 19 items passed, 101 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 101 s
    PASS  sdc          21 of 21 items passed, 101 s
    SIGNOFF PARTIAL bottrop_clu (not signed off): 4 passed; not applicable: placement

The crossings check ran on the same netlist through a copy of the configuration whose ``odb``
pointed at its ``1_synth.odb``. It found all crossings listed (113 in each mode, 9 of 9 items
passed), and the size check counted 68,417 logic cells.

Yosys ``check`` found no undriven net, latch, loop or net with several drivers. The inputs that no
cell reads are ``apb_penable`` and ``apb_paddr[1:0]``, which the design ignores, and the scan inputs
and ``scan_en``, which the scan stitch connects.

Nothing was placed or timed with wires, and scan was not inserted. The slack above therefore says
nothing about closure. The hierarchical figures do not describe the flat netlist.

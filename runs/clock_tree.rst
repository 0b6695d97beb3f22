Clock tree and global route of the first placed database
========================================================

The clock trees were built with ``flow/scripts/cts.tcl`` on the first placed database of the full
block, ``build/pnr/4_place.odb`` as written at 00:43 UTC (MD5 ``c4e54e26f45abe95af083cc0e2ab86d4``,
copied to ``build/pnr_back/4_place_input.odb`` before the run). Its netlist has LANES = 5, so it
holds 10 SRAMs with 15 clock pins, 9,469 registers on ``clk``, 85 on ``pclk`` and 38 clock gates.
Placement had closed setup at the slow corner with ideal clocks (worst slack +3.7 ps). The run
used OpenROAD 26Q2 with 8 threads, the functional flow constraints
``constraints/bottrop_clu_flow.sdc``, and copies of ``flow/scripts`` taken before the run::

    PNR_DIR=build/pnr_back INPUT_DB=build/pnr_back/4_place_input.odb THREADS=8 \
        openroad -no_init -exit flow/scripts/cts.tcl
    PNR_DIR=build/pnr_back ROUTE_STEPS=global THREADS=8 \
        openroad -no_init -exit flow/scripts/route.tcl

The tree stage took 13 minutes.

Tree
----

A ``BUFx24_ASAP7_75t_L`` is placed on each clock pin on the south edge, and the tree builder starts
below it. The tree uses ``BUFx12_ASAP7_75t_L`` and ``BUFx16f_ASAP7_75t_L``, with sinks clustered 24
at a time within 40 um, and clock wires are estimated on M5. The SRAM clock pins are disconnected
before the tree is built, because the tree builder would otherwise give them a macro tree of their
own. Each SRAM then gets a ``BUFx16f_ASAP7_75t_L`` beside its pin, fed one level above the nearest
free leaf buffer.

The tree builder leaves the 38 gated branches up to 60 ps away from the free registers. The stage
therefore measures the mean arrival of each gated branch and each SRAM buffer at the slow corner,
and puts ``BUFx2_ASAP7_75t_L`` stages (about 20 ps each) ahead of every branch that is more than
8 ps early, until it reaches the mean arrival of the free registers. Leaf buffers that are early
by more than half a stage get the same treatment. On this database that took 113 buffers, 22 of
them ahead of clock gates or SRAM buffers and 91 ahead of leaves.

The balancing was tried on a trial placement (LANES = 6, ``build/pnr_trial_L6``) before the real
database was ready. There it gave the following figures at the slow corner, before timing repair.

.. list-table:: Balancing on the trial placement (slow corner, before repair)
   :header-rows: 1

   * - tree
     - register arrival (ps)
     - spread (ps)
     - setup slack (ps)
     - hold slack (ps)
   * - tree builder alone
     - 327 to 413
     - 86
     - -121.7
     - -100.5
   * - gated branches and SRAMs balanced
     - 359 to 416
     - 57
     - -76.6
     - -55.7
   * - leaves balanced as well
     - 363 to 416
     - 53
     - -76.6
     - -53.9

The remaining spread comes from leaves inside the trees that arrive late, which delay buffers
cannot mend.

Results
-------

.. list-table:: Register clock arrival after repair
   :header-rows: 1

   * - clock
     - corner
     - insertion delay (ps)
     - mean (ps)
     - spread (ps)
   * - clk
     - slow
     - 310.5 to 360.7
     - 335.1
     - 50.2
   * - clk
     - fast
     - 180.6 to 230.9
     - 200.9
     - 50.3
   * - pclk
     - slow
     - 155.0 to 166.6
     - 160.5
     - 11.6
   * - pclk
     - fast
     - 92.0 to 95.4
     - 93.5
     - 3.4

The gated registers of ``clk`` arrive at 334.7 ps on average and the free ones at 335.9 ps (slow
corner). The SRAM clock pins arrive between 322.7 and 339.7 ps. The spread is the range of the
registers' own arrivals. ``report_clock_skew`` reads 255.6 ps for ``clk``, because it takes the
clock pin of a clock gate (``output_bank.gate.icg/CLK`` at 127.7 ps) as a capture point::

    Clock clk
      360.4 source latency frame_timer.acc_boundary$_SDFF_PN0_/CLK ^
     -127.7 target latency output_bank.gate.icg/CLK ^
      30.0 clock uncertainty
      -7.1 CRPR
    --------------
     255.6 setup skew

Timing repair ran at both corners with a setup margin of 10 ps and a hold margin of 15 ps.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - step
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - placement, ideal clocks
     - +3.7
     - +10.1
     - +321.7
     - -8.4
   * - tree built and balanced
     - -35.7
     - -51.1
     - +307.3
     - -52.3
   * - after repair
     - +8.0
     - +17.1
     - +307.2
     - +14.6

The repair inserted 153 setup buffers and 7,818 hold buffers, and resized 62 cells. About 5,000
endpoints missed hold by up to 52 ps, most of them scan inputs (``SI``) whose chain neighbour is on
another leaf. Cell area rose to 15,513 um2 with the SRAMs and taps, which is 53 % of the
217.7 x 133.9 um core.

Global route
------------

The global route ran with signals on M2 to M7 and clock nets on M4 to M7. The layer adjustments
are 0.50 on M2 and 0.35 on M3, where most pin access lands, 0.20 on M4 to M6 and 0.10 on M7,
whose reserved tracks are already taken out by the floorplan's obstructions. The router needed four
extra iterations and then ended without overflow. The stage took 14 minutes: 4.5 for pin access and
the route, 8 for repair on global-route parasitics, with the same margins as the tree stage.

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    M2              441688        214880           48.65%             0 /  0 /  0
    M3              717863        265293           36.96%             0 /  0 /  0
    M4              686401        241138           35.13%             0 /  0 /  0
    M5              676110        105931           15.67%             0 /  0 /  0
    M6              549541         96274           17.52%             0 /  0 /  0
    M7              475387         22094            4.65%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          3546990        945610           26.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 685723 um

.. list-table:: Worst slack on global-route parasitics (ps)
   :header-rows: 1

   * - step
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - global route
     - -32.2
     - -8.9
     - +273.9
     - -10.9
   * - after repair
     - +9.4
     - +15.1
     - +288.7
     - +12.3

The repair inserted 21 buffers for slew, 135 for setup and 550 for hold, and the incremental route
kept the overflow at zero. On global-route wires the clock arrival of ``clk`` at the slow corner
is 321.3 to 388.5 ps (mean 351.4 ps, spread 67.3 ps), 16 ps later and 17 ps wider than on the
M5 estimate, because the clock nets are routed on M4 to M7.

Detailed route
--------------

Overflow was zero and setup was met on global-route parasitics, so detailed routing was started
from ``build/pnr_back/5_1_grt.odb`` with 8 threads::

    PNR_DIR=build/pnr_back ROUTE_STEPS=detail THREADS=8 \
        openroad -no_init -exit flow/scripts/route.tcl

Its first pass took 24 minutes and 26 GB and left 24,744 markers, most of them end-of-line keep-out
on M2 (7,302) and shorts and spacing on M2 and M3::

    [INFO DRT-0199]   Number of violations = 24744.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    313      0    250      0     41      0     23      0
    EOL                  0   1150      0    222      0    262      0     24      0     10      0      3
    Metal Spacing      495    493      0   1730      0    622      0    130      0    102      0      3
    Recheck             11   3358      0   1951      0    642      0    196      0     63      0     10
    Short                0   1581     39    439     21    703     46    209     14    133     15     10
    eolKeepOut           0   7302      0    771      0   1217      0    105      0     20      0     15

The second pass had brought the count down to 14,234 at 60 % of the block after 17 minutes, when
the run was stopped at 48 minutes to keep to the schedule. It wrote no routed database, so the
number of passes that the block needs and the routed timing are still unknown.

Decisions and open points
-------------------------

The following were decided from these runs:

- The SRAM clock pins stay off the tree builder and are hung on the register trees, with the
  balancing stage setting their arrival. The SRAM clock pins then arrive within 13 ps of the
  registers' mean at the slow corner.
- Gated branches, SRAM buffers and early leaves are delayed to the free registers' mean arrival,
  which took the trial's spread from 86 to 53 ps and its hold misses from 100 to 54 ps.
- The layer adjustments above stay. They left M2 at 49 % and M7 at 5 % of their capacity, so
  congestion does not limit the block.

These points remain open:

- The 7,818 hold buffers are mostly on scan paths whose two flops sit on different leaves. Ordering
  each chain by clock leaf after the tree would save most of them.
- The spread of 50 ps (67 ps on global-route wires) comes from late leaves inside the trees.
  Whether the registers on port paths stay as close to the mean as sign-off's clock check asks
  (5 % of the period or 30 ps on ASAP7) has not been checked here.
- Sign-off was not run on this database. The finish, ECO and view stages ran only on a small
  throwaway design with one fake SRAM of each kind, not on this block.
- The stage that printed the figures above is the second run. The first one, at 00:44, stopped
  at its end because ``cts.tcl`` was edited while it ran, and wrote no database.

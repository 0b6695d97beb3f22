Placement at LANES 5
====================

The block is laid out flat by three OpenROAD stages of the project. Each stage reads the database
of the previous one and writes a new one into ``build/pnr``. The stages are
``flow/scripts/floorplan.tcl`` (outline, lane tiles, pins, M7 reservation, taps, scan flops),
``flow/scripts/pdn.tcl`` (power grid) and ``flow/scripts/place.tcl`` (global placement, scan
stitching, repair, legalisation and reports). Their settings are in ``flow/scripts/settings.tcl``,
and the session set-up that they share is in ``flow/scripts/load.tcl``. Each stage reads the SDC
again (``constraints/bottrop_clu_flow.sdc`` by default) and stops with a non-zero exit on any
constraint that matches nothing. The stages run on 8 threads (``set_thread_count 8``, pinned in the
settings). ``THREADS`` may lower that count but not raise it.

The run recorded here used the netlist ``build/synth/results/asap7/bottrop_clu/base/1_2_yosys.v``
that ``flow/synth.mk`` wrote at LANES = 5 from the RTL of commit e375212 (HEAD 7acbc59, with the
RTL unchanged since). The layout scripts were those of the working tree, not yet committed. OpenROAD
26Q2 and the installed ASAP7 platform were used.

Running the stages
------------------

Run the stages from the root of the project. ``SYNTH_NETLIST``, ``SDC_FILE``, ``PNR_DIR``, ``IN_DB``
and ``OUT_DB`` override the default paths, which is how an ECO reuses a stage.

.. list-table::
   :header-rows: 1

   * - stage
     - command
     - writes
     - run time
   * - floorplan
     - ``openroad -no_init -no_splash -exit flow/scripts/floorplan.tcl``
     - ``2_floorplan.odb``, ``reports/floorplan.txt``
     - 12 s
   * - power grid
     - ``openroad -no_init -no_splash -exit flow/scripts/pdn.tcl``
     - ``3_pdn.odb``
     - 119 s
   * - placement
     - ``openroad -no_init -no_splash -exit flow/scripts/place.tcl``
     - ``4_place.odb``, ``scan_chains.txt``, ``reports/4_place_*``
     - 1,273 s
   * - check
     - ``openroad -no_init -no_splash -exit scripts/check_floorplan.tcl``
     - PASS or FAIL for each check, exit 1 on a failure
     - 20 s
   * - picture
     - ``QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit scripts/layout_picture.tcl``
     - ``layout.png`` (cells and memories, 1,000 pixels wide, 1.0 MB) and ``layout_density.png``
       (placement density, 800 pixels, 50 kB)
     - 5 s

Global placement takes 16 of the 21 minutes of the placement stage, most of it in the
timing-driven repair passes. The static drop estimate at the end of the stage takes 3 minutes.

Floorplan
---------

The core is sized from the synthesized cell area by the rule in section "Floorplan" of the
specification. Its height is rounded to a multiple of 2.16 um and its width to a multiple of
0.432 um, which lines up the rows, the M4 tracks and the memory pins. A margin of 2.16 um is left
between die and core.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 66,924 instances, 9,019.5 um2
   * - memories
     - 5 x ``fakeram_256x64`` + 5 x ``fakeregfile_64x64``, 4,681.6 um2
   * - core
     - 217.728 x 133.920 um (aspect 1.626), 46.99 % utilization
   * - die
     - 222.048 x 138.240 um
   * - rows, taps
     - 1,209 row segments after cutting, 1,400 taps and 2,418 end caps (``TAPCELL_ASAP7_75t_R``)

The memories are found by master name, and the lane of each by the index that the generate loop puts
in its instance name (``g_lane[i]``). Lanes 0 to 2 stand along the north edge and lanes 3 and 4
along the south edge, west to east. In each tile the geometry RAM is mirrored (MY, pins east) and
faces its buffer RAM (R0, pins west) across a 12.01 um channel. Tiles repeat every 39.744 um, a
multiple of 1.728 um (the common step of the 0.054 um sites and the 0.064 um M7 tracks), which gives
all memories of a kind the same phase to the M7 tracks. The tiles stand back to back, 2.66 um apart.
That is less than two halos, and no row is left between them. The three north tiles end 116.6 um
from the west core edge, against 130.6 um for the west 60 %. At seven lanes the channels narrow (to
9.2 um at the size of the LANES = 7 trial netlist) so that four tiles still fit.

Each memory sits on the site columns with all its signal pins on M4 tracks. The south memories are
flush with the core edge. The north buffer RAMs sit 0.032 um below it, because 28 um is not a whole
number of M4 pitches. Each memory has a 2 um halo, set on the instance and cut out of the rows.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - each lane's ``lane_valid`` and 32 word bits in front of its tile row, lane 0 at the top
       (lane 0 at 122.1 to 135.4 um, lane 4 at 3.0 to 22.9 um), ``lane_bx_start`` at mid-height
   * - east
     - M4
     - ``cluster_valid``, ``cluster_first``, ``cluster_word``, spread over the middle 60 %
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[i]``/``scan_out[i]`` in pairs,
       ``pclk``, ``presetn``, ``apb_*``, from 4 um east of the tiles to the east corner

A third of the M7 tracks is blocked for the fabric of the chip by routing obstructions over the
full die height. The blocked tracks are tracks 0 to 27 of every 84, counted from the first M7 track
of the die, which makes a 1.792 um band every 5.376 um (1,174 of 3,470 tracks). A reservation of
every third single track was tried first. With it pdngen placed no via stack from M5 to M8 at all,
because each 0.12 um strap crossing touched a reserved track. The reservation is therefore made in
bands, and the stacks stand between them. Signals route on M2 to M7
(clocks from M4), and the database carries M7 as its top routing layer.

No soft placement blockage was needed. The tiles leave no gap between them, the channel inside each
tile holds the front end of its lane, and the global route estimate below shows no overflow
anywhere, including the channel mouths.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - strap
     - role
   * - M1, M2
     - 0.018 um rails, 0.54 um pitch
     - cell rails
   * - M5
     - two VDD/VSS pairs of 0.12 um in every 5.376 um, on free M7 tracks
     - stacks down to M2 and up to M8
   * - M6
     - 0.288 um pairs, 5.4 um pitch
     - across the whole core, memories included
   * - M5 over memories
     - 0.12 um pairs every 2.688 um (geometry RAM) and 1.344 um (buffer RAM)
     - to the memories' M4 supply bars, and up to M6 and M8
   * - M8, M9
     - 1.6 um, VDD and VSS every 10.8 um, alternating
     - mesh, whose straps are the supply pins of the block
   * - M7
     - none
     - only the one-cut landings of the stacks, none on a reserved track

The connections from M5 to M8 use ``-cut_pitch {0.08 0.08}`` (V6 and V7 cuts 48 nm apart) and
those from M8 to M9 ``-cut_pitch {0.114 0.114}``. M8 and M9 get ``set_layer_rc`` resistances of
8.4e-3 and 8.9e-3. The database keeps them, which stops later drop analysis from failing with
PSM-0021. The stage checks that all 3,838 M7 landings sit on free tracks and that each supply pin
is on VDD or VSS, and it runs ``check_power_grid`` on both nets.

A first grid with the M8/M9 mesh at 21.6 um and no stacks from the memory grids to M8 gave a worst
static drop of 12 % on the LANES = 6 trial netlist, most of it over the lane tiles. The estimate
uses the slow corner at 0.63 V, default switching activity and the memory powers of the limits file
(4 mW and 3 mW).

.. list-table:: Static drop estimate, worst case on VDD
   :header-rows: 1

   * - grid
     - LANES = 6 trial
     - LANES = 5
   * - mesh 21.6 um, memory grids to M6 only
     - 12.0 %
     - not run
   * - mesh 21.6 um, memory grids to M8
     - 4.2 %
     - not run
   * - mesh 10.8 um, two M5 pairs a period, memory grids to M8 (committed)
     - 1.4 %
     - 1.90 % (VSS 1.71 %)

::

   [01:14:33] place: static drop estimate on VDD: 1.90 % of 0.63 V
   [01:15:51] place: static drop estimate on VSS: 1.71 % of 0.63 V

Scan
----

The floorplan stage replaces each ``DFFHQNx1``, ``x2`` or ``x3`` by the ``SDFHx1``, ``x2`` or ``x3``
of the same threshold flavour (9,554 flops here, all drive 1) and ties SE to ``scan_en``. Any other
flop or latch stops the stage. After global placement, ``scan.tcl`` traces the clock of each flop to
its port and cuts the 9,469 ``clk`` flops into 15 groups of equal count from west to east (631 or
632 flops each). It orders each group up its west half and down its east half, which brings both
ends of the chain to the south edge. Chains 0 to 14 are on ``clk`` and chain 15 holds the 85
``pclk`` flops. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. No chain ends on a flop of a
``clu_sync`` or ``clu_reset_sync`` instance, nor on a flop that samples ``rst_n``, ``presetn`` or a
flop on another clock. The ASAP7 SDFH has only a QN output, and each flop therefore inverts. A chain
of N flops delivers its input inverted N times. ``build/pnr/scan_chains.txt`` lists the clock,
length and flops of each chain in shift order for the shift simulation. The clock gates are not scan
flops and are left unchanged.

Placement settings
------------------

Global placement is timing-driven because the combine and running-sum stages end within tens of
picoseconds of the period, and routability-driven because the lane words and the memory pins crowd
into the tile channels. The target density is 0.60. The start is 47 %, scan flops add about 2
points, and the rest is left for repair, hold buffers at the memory inputs and the clock tree. Each
``SDFHx1`` gets one site of padding on its right, the 0.054 um by which ``SDFHx2`` is wider, which
lets the late kit update swap each drive-1 flop in place. Because the padding is not stored in the
database, ``keep_flop_headroom`` in ``load.tcl`` must run before each later legalisation. Tie
cells are spread with ``repair_tie_fanout``, each port gets a buffer (``buffer_ports``), and
``repair_design`` runs after the chains are stitched.

No region or fence is used. Without them the units settle in the planned order from west to east
(centroids of the flops and clock gates of each unit, from ``reports/4_place_units.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - x (um)
     - y (um)
   * - lane front ends
     - 59.1
     - 72.9
   * - histogram
     - 64.0
     - 68.1
   * - seed finder, seed map
     - 114.3, 116.0
     - 38.1, 35.5
   * - association
     - 124.2
     - 63.3
   * - accumulators
     - 177.2
     - 81.2
   * - output bank
     - 190.0
     - 84.2

The seed finder and seed map sit south of mid-height. They carry no failing path, and no region was
set to move them.

Results
-------

Slack is that of the slow corner (SS, 0.63 V, 100 C) with the flow SDC, ideal clocks, and wire
parasitics estimated from placement and then from the global route.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS, placement parasitics
     - +3.7 ps / 0 ps
   * - setup WNS / TNS, global-route parasitics
     - -36.1 ps / -251.5 ps (17 endpoints)
   * - utilization after placement (cells, taps, memories over the core)
     - 50.4 %
   * - global route estimate
     - 24.1 % of the resources used, overflow 0, 648 mm of wire
   * - placed density, 10 um bins
     - peak 64 %, no bin over 80 %
   * - static drop estimate
     - 1.90 % (VDD), 1.71 % (VSS)

::

   [INFO GPL-1014] Final placement area: 10784.48 (+1.48%)
   [INFO RSZ-0027] Inserted 229 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 124 BUFx2_ASAP7_75t_L output buffers.
   [INFO RSZ-0038] Inserted 19 buffers in 9 nets.
   max displacement           21.4 u
   Design area 14705 um^2 50% utilization.
   worst slack max 3.716
   tns max 0.000
   [01:12:48] place: global route estimate: usage 24.10 %, overflow 0 (horizontal 0, vertical 0)
   worst slack max -36.136
   tns max -251.527

.. list-table:: Global route estimate by layer
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - usage
     - 42.7 %
     - 33.5 %
     - 25.8 %
     - 11.0 %
     - 14.1 %
     - 2.3 %

The density map (``reports/4_place_density.txt``) is flat at 50 to 64 % over the band and the east
half. The north-east and south-east corners stay nearly empty, because the target density of 0.60
spreads the cells over less than the whole core.

With placement parasitics the worst paths run from the seed register of the association into the
combine stage of the accumulators (``g_association[0].association.as_seed[3]`` to
``accumulators.combine_ey_q[19]``, +3.7 ps). With global-route parasitics the same stage fails at 16
endpoints, and one association endpoint fails too. The worst path,
``g_association[2].association.as_seed[0]`` to ``accumulators.combine_ey_q[43]`` (-36.1 ps), compares
seed numbers, drives the result over the 55 um from the association to the accumulators through a
``BUFx2`` and a ``BUFx6f`` (100 ps with the loaded ``OA21x2`` after them), and then goes through the
combine adder. The flow leaves this to the timing repair after the clock tree. No hold path fails
with ideal clocks.

The LANES = 6 trial netlist (``build/trial_L6``, RTL of commit a3c2c53) went through the same stages
into ``build/pnr_trial_L6`` with earlier versions of the tile spacing and the grid. It reached
50.4 % after placement with no overflow, and a WNS of -28.3 ps (placement) and -77.8 ps (global
route). There the running sums of the accumulators failed, through a
27-bit ripple of ``MAJx2`` cells after the update select.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed database and the settings to the floorplan and scan
targets. It checks the following:

- the settings against the specification (47 %, 1.6:1, M7, a third of the M7 tracks, 16 chains,
  at most 8 threads),
- the aspect, and the start utilization within 0.5 points of 47 % (the rounding of the outline
  moves it by less than that),
- the placed utilization between 47 % and the placement target of 60 %,
- the orientation, flush edge and channel of each tile, the halos kept free of rows, and the tiles
  within the west 60 %,
- each cell within 30 um of a tap in the same row, and a free site right of each ``SDFHx1``,
- the pin edge and layer of each port group, the order of the lane groups, the top routing layer
  and the reservation pattern,
- by tracing the netlist, that each flop is a scan flop with SE from ``scan_en`` on one, and only
  one, of 16 chains from ``scan_in[i]`` to ``scan_out[i]``, with one clock a chain, the 15 core
  chains within one flop of each other in length, and no chain ending on the first stage of a
  synchroniser.

On this run all 29 checks passed.

To see it fail, alter a copy of the database (buffer RAM of lane 1 mirrored, ``cluster_valid`` moved
to the west edge, one SI pin disconnected) and check the copy::

   openroad -no_init -no_splash -exit /tmp/make_bad.tcl     # reads build/pnr/4_place.odb, writes /tmp/bad_place.odb
   PNR_DB=/tmp/bad_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; echo $?

with ``/tmp/make_bad.tcl``::

   read_db build/pnr/4_place.odb
   set block [ord::get_db_block]
   set ram [$block findInst {g_lane\[1\].lane_front.buffer_ram.ram}]
   $ram setPlacementStatus PLACED
   $ram setOrient MY
   odb::dbBPin_destroy [lindex [[$block findBTerm cluster_valid] getBPins] 0]
   place_pin -pin_name cluster_valid -layer M4 -location {0 60} -pin_size {0.192 0.024}
   foreach inst [$block getInsts] {
     if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect; break }
   }
   write_db /tmp/bad_place.odb

which printed::

   FAIL tile_1: north edge, geometry MY, buffer MY, channel 3.65 um
   FAIL halo_g_lane\[1\].lane_front.buffer_ram.ram: halo 2.0 um kept free of rows
   FAIL pin_sides: misplaced: {cluster_valid (M4 at -0.096 59.988)}
   FAIL scan_chains: 16 chains, 529 flops on none, core chains balanced: 0; ...
   4 check(s) failed
   1

A stage stops the same way on a constraint that matches nothing, for example::

   [WARNING STA-0366] port 'no_such_port' not found.
   ERROR floorplan: 1 constraint(s) match nothing in /tmp/bad.sdc

What was not done
-----------------

- No clock tree, detailed route or sign-off run was made on this layout, and ``signoff run --early``
  was not run on it. Slack and hold here are pre-tree figures at the slow corner only.
- The drop figures are an OpenROAD estimate at the slow corner with default activity, fed along
  the M9 straps. They are not the sign-off analysis, which uses the typical corner and the
  workload.
- The tap rule of the check accepts only a tap in the same row as the cell, which is stricter than
  a tap along either well.
- The layout picture (``build/pnr/layout.png``) shows cells, memories and the layers up to M5, with
  the supply mesh hidden. Narrower than about 1,000 pixels the viewer leaves the standard cells out,
  which is why the picture is 1 MB. ``layout_density.png`` is the small alternative.

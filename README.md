# Bottrop-CLU

Bottrop-CLU is the topological trigger-cell clusterer for one endcap sector of the Level-1
calorimeter trigger ASIC. Five input lanes each bring up to 25 trigger cells per bunch crossing.
The block builds a 96-bin energy histogram, turns the bins over a programmed threshold into up to 16
seeds, joins every cell to its nearest seed and sends up to 16 clusters of raw sums per crossing,
at a fixed latency of 90 core cycles. It runs at 1.002 GHz on ASAP7, flat, with 10 SRAMs, and an
APB slave on its own 100 MHz clock holds the configuration and loads the geometry.

![Routed layout of the block (finished layout of commit d3be0c7, which the release 1.0 run rebuilt line for line)](runs/routed_layout.jpg)

The memory tiles stand along the north and south edges in the west, with the histogram in the band
between them and the association, accumulators and output bank to the east. The picture shows the
cells and the wires up to M5.

## Targets and results

The targets are the specification's, at SS, 0.63 V, 100 C unless a corner is named. Both layouts
are **signed off** at release 1.0 (commit 3e8720d). From a clean checkout of that commit with an
empty build folder, `make signoff SIGNOFF_ARGS=--release` rebuilt the frozen block and the late kit
update and ended with `SIGNOFF PASS` for `signoff/bottrop_clu.toml` (28 checks) and for
`signoff/bottrop_clu_eco.toml` (29 checks, its `[frozen]` table among them), with the
project's own scripts and the read-back of both view sets passing (`runs/release_1_0.rst`). The
figures below are that run's. They equal those of the earlier sign-offs of the frozen layout
(commit d3be0c7, `runs/signoff_second_pass.rst`) and of the kit update (scripts of commit ffda061,
`runs/kit_update.rst`), because the run rebuilt the same layouts.

| target | limit | frozen block (release 1.0) | after the kit update (release 1.0) |
|---|---|---|---|
| core clock `clk` | 0.998 ns, setup uncertainty 30 ps | setup slack +7.1 ps, worst of both modes and all corners | +3.3 ps |
| APB clock `pclk` | 10 ns, setup uncertainty 300 ps | met | met |
| hold | 8 ps uncertainty, every corner | +5.8 ps at FF | +1.7 ps at FF |
| lane inputs, cluster outputs, APB | 0.4 ns in, 0.5 ns out, 4.5 ns each way | met; port skew 29.4 ps | met; port skew 28.9 ps |
| clock | clock-pin slew at most 60 ps at TT | 39.0 ps | 42.7 ps |
| electrical | library slew and capacitance limits | met | met |
| DRC and LVS | no rule beyond a stock block's | met (deck on 65 of 322 windows); LVS met | met; LVS met |
| latency | at most 100 core cycles, fixed | 90 in every bench run | 90 |
| throughput | 25 cells a lane every crossing | 25 (125 cells a crossing at 5 lanes) | 25 |
| SLVT share | at most 28 % of cells | 9.17 % | 9.11 % |
| outline | rectangle 1.6:1, 47 % starting utilization, die at most 30,700 um2 | 222.048 x 138.24 um die, 30,695.9 um2; 217.7 x 133.9 um core (1.63:1), 46.99 %; 53.6 % when finished | same outline; 54.1 % |
| layers | signals M1 to M7, a third of M7 reserved, power M8 and M9 | M2 to M7 routed (M7 2.3 % of the wire), 33.8 % of M7 tracks blocked, mesh on M8/M9 | same |
| static IR drop | 3 % per rail | 2.08 %, with SRAM power at the specification's full load (an estimate) | 2.12 % (an estimate) |
| size | about 50,000 cells | 61,101 logic cells after synthesis, 76,827 placed | 76,827 placed |
| function | bench, coverage, mutants | 11 of 11 bench runs pass; 99.1 % lines, 98.9 % branches; mutants 96.7 % (29 of 30) and 90.0 % (18 of 20 on control) | same |
| logic | equivalence, RTL match, structure, crossings, gate simulation | pass | pass |
| kit update | no banned instance, outline, pins and SRAM placement kept | not applicable | 0 banned instances; ports, logic, placement, pins, pin order and outline kept |
| hand-off views | read back as chip integration reads them | 13 of 13 items; the reserved M7 tracks and the supply straps free in the LEF | 13 of 13 items |

## Release 1.1, in progress

Release 1.1 recovers power and area on the same RTL, outline, pins and SRAM placement. The tree
stage stitches the scan chains again by clock leaf and repairs hold to a 10 ps margin, measured
against the extracted layout, a routed stage gives cells with slack to spare a slower threshold
flavour, and the routed repair stage can now repair on extracted parasitics
(`runs/recovery_1_1.rst`). The figures below are those of the whole sign-off of the frozen block
built by the flow of commit 0c117c0 (`make signoff-frozen SIGNOFF_ARGS=--record`), which
`runs/signoff.csv` now holds.

| figure | release 1.0 | release 1.1 target | release 1.1 flow |
|---|---|---|---|
| hold buffers on scan inputs | 8,534 inserted by the tree stage | at most 1,000 | 469 (2,582 hold buffers in all) |
| placed standard cells | 76,827 | at most 70,000 | 70,470, open |
| standard-cell area | 10,840.9 um2 | at most 10,400 um2 | 10,377.3 um2 |
| logic power (clock, sequential, combinational) | 23.86 mW | at most 23.1 mW | 23.35 mW (5.62, 9.42, 8.31), open |
| total power | 100.86 mW | reported | 100.33 mW |
| setup and hold | +7.1 / +5.8 ps | met | +8.8 / +3.5 ps at FF |
| port skew | 29.4 ps | within 30 ps | 29.6 ps |

That run passed every check of `signoff/bottrop_clu.toml` but the goal on logic power, which now
only records the figure. The two missed targets stand in `signoff/pending` with their cause after
three attempts each, and `make hold-buffers` and `make logic-power` report them as open. The
sign-off has not been run again since the goal changed.

Open at this commit: the kit update on the new frozen layout, its views and its sign-off, and the
release run from a clean checkout. Release 1.0 stays the released layout.

## Release 1.0

Release 1.0 is commit 3e8720d. To rebuild it, check that commit out into a new folder, link
`build/` to an empty folder and run `make signoff SIGNOFF_ARGS=--release` (`DEVELOPERS.md`). The
release run (`runs/release_1_0.rst`) took 4 h 19 min on 8 threads and printed:

    SIGNOFF PASS bottrop_clu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bottrop_clu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clean checkout, which has no lock folder beside it;
`signoff lock` in the working checkout of the release commit reports `LOCK PASS`.

The hand-off views are built by `make views` into `build/views/` (frozen block) and by
`make eco-views` into `build/eco/views/` (kit update), each from a clean checkout. Each set holds
GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC, as the integration notes
list. `make signoff` reads both sets back with `scripts/check_views.py` (`make views-check`), and
both passed in the release run. The first read-back found that the LEF obstructed all of M7, M8
and M9; the abstract is now written with the reserved M7 tracks and the supply straps free
(`runs/hand_off_views.rst`).

Closed: the specification, the RTL at LANES = 5, the bench and its function checks, the
constraints, the floorplan, grid, clock trees and routing, setup and hold at every corner, the
electrical limits, the drop, DRC, LVS, the outline goal and the GDS of the frozen block, the same
for the late kit update, and the hand-off views of both.

Open at release 1.0: nothing was pending. Since then `signoff/pending` lists the placed cells and
the logic power of release 1.1 (above).

Not checked, or weak:

- The DRC deck runs on 65 of 322 windows of each layout.
- The memory views are typical only, so timing, power and drop that rest on them are estimates.
- At release 1.0, 8,534 hold buffers sat on the scan inputs of the flops; the release 1.1 flow
  leaves 469.
- The routed repair stage now repairs on the extracted parasitics. The frozen layout of the
  release 1.1 flow needed no repair, so the stage passed it through. The kit update, whose repair
  uses the same sequence, repaired the misses of the swapped layout on its SPEF (13 slew, 24 setup
  and 69 hold endpoints, `runs/recovery_1_1.rst`), but its reroute had not ended when this commit
  was made.
- The bench always drops `apb_psel` between APB transfers, so back-to-back transfers with
  `apb_psel` held high, for which the slave's start condition is written, are never driven.
- The lane inputs' clock leaves at the west edge arrive 17 to 27 ps after the mean at FF, which
  costs 892 hold buffers on `lane_word` and leaves the port skew at 29.6 ps of its 30 ps bound.
- Three mutants of the release run's draw survive without a port-level test: the enable of one
  accumulator's clock gate held at 1, and two buffer-RAM write enables. Earlier draws also left the
  saturation counter's ceiling, which five lanes cannot reach.
- The view read-back does not read SPEF or SDC, checks hold arcs for presence only and checks only
  the top cell and outline of the GDS. Its port budget item assumes, as the integration notes
  require, that the chip balances its clock tree to the model's clock-pin latency. Timed from the
  clock pin without that balance, the cluster outputs would miss their 0.5 ns budget by 21.9 ps
  (frozen) and 26.7 ps (kit update).

CI runs `make ci` on a clean clone. The function checks run beside synthesis and placement on cores
of their own. A clean-clone run of commit 82dd41d took 1,196 s (20 min) on an otherwise idle
machine of 15 cores: synthesis 191 s, floorplan to placement 918 s, and the function checks 163 s
beside synthesis. An earlier one of commit 98433b3, with the release run sharing the machine, took
1,284 s. A clean-clone run of commit c51ac59 passed its 22 checks in 2,464 s with the kit update's
reroute sharing the machine.

## RTL freeze

The RTL is frozen at commit e375212 (LANES = 5). From here an RTL change needs a reason from a
report, a review or a failing test, and CI runs coverage with the bench and mutants.

## What you need

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator, Icarus Verilog and KLayout, as installed on the build machine.
- Python 3 with pytest for the model's tests.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the checks run on every landing: model tests, `signoff` lock, design, bench, coverage and mutants beside synthesis and floorplan to global placement, then the early check, the floorplan and scan targets, the reset X check, the abstract writer and LEF read-back on the placed block, and each own check on a bad input |
| `make bench` | `signoff` lock, design and bench on the RTL |
| `make netlist` | ORFS synthesis into `build/synth` (`LANES` 5 to 7) |
| `make floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `recover`, `finish` | the layout stages, one database each under `build/pnr`; `eco` repairs the routed layout on its extracted wires where a limit is missed, and `recover` gives cells with slack to spare a slower threshold flavour of the same footprint |
| `make check-scan-order`, `hold-buffers` | the floorplan and scan targets on the tree stage's database, whose chains are stitched again by clock leaf, and the count of hold buffers on scan inputs in the finished netlist (at most 1,000) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen block in `build/views` |
| `make views-check` | the read-back of a view set (`VIEWS_SET`, default `build/views`): LEF, both Liberty models, netlist link and GDS |
| `make kit-update`, `eco-kit`, `eco-finish`, `eco-views` | the updated kit in `build/kit_update`, the ECO on the frozen layout, and its views in `build/eco/views` |
| `make signoff` | both layouts from a clean checkout, the whole `signoff run` of each (`signoff/bottrop_clu.toml`, `signoff/bottrop_clu_eco.toml`), the project's own scripts and the read-back of each view set; `SIGNOFF_ARGS=--release` lets nothing stay open, `--record` renews `runs/signoff.csv` |

The test command is `make ci`. `build/` holds everything generated, best as a link to a folder
outside the checkout (`DEVELOPERS.md`). A stage reruns when the content of its inputs changes.

| folder | contents |
|---|---|
| `rtl/`, `models/` | the RTL, one module per file, and the SRAM simulation models |
| `model/`, `tb/`, `tests/` | the reference model, the testbench, the generated vectors and the tests of the kit-update script |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | synthesis settings and the layout stages |
| `signoff/` | the sign-off configurations of the frozen block and the kit update, their shared part and the locked limits |
| `eco/` | the late kit update: the script that writes the updated kit and the ECO stage |
| `scripts/` | the project's own checks and CI |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |

# Bottrop-CLU

Bottrop-CLU is the topological trigger-cell clusterer for one endcap sector of the Level-1
calorimeter trigger ASIC. Five input lanes each bring up to 25 trigger cells per bunch crossing.
The block builds a 96-bin energy histogram, turns the bins over a programmed threshold into up to 16
seeds, joins every cell to its nearest seed and sends up to 16 clusters of raw sums per crossing,
at a fixed latency of 90 core cycles. It runs at 1.002 GHz on ASAP7, flat, with 10 SRAMs, and an
APB slave on its own 100 MHz clock holds the configuration and loads the geometry.

![Routed layout of the frozen block at release 1.1 (finished layout built by the flow of commit 0c117c0, whose stage scripts this commit keeps)](runs/routed_layout.jpg)

The memory tiles stand along the north and south edges in the west, with the histogram in the band
between them and the association, accumulators and output bank to the east. The picture shows the
cells and the wires up to M5.

## Targets and results

The targets are the specification's, at SS, 0.63 V, 100 C unless a corner is named. The layouts
of release 1.1 are final, and each has a whole sign-off that ended with `SIGNOFF PASS` in the
working build: `make signoff-frozen SIGNOFF_ARGS=--record` for `signoff/bottrop_clu.toml`
(28 checks) and `make signoff-eco SIGNOFF_ARGS=--record` for `signoff/bottrop_clu_eco.toml`
(29 checks, its `[frozen]` table among them), with the project's own scripts and the
read-back of both view sets passing (`runs/recovery_1_1.rst`). `runs/signoff.csv` holds their
figures. The release run of 1.1 from a clean checkout has not been made yet, so release 1.0
(commit 3e8720d, below) is still the released layout.

| target | limit | frozen block (release 1.1) | after the kit update (release 1.1) |
|---|---|---|---|
| core clock `clk` | 0.998 ns, setup uncertainty 30 ps | setup slack +8.8 ps, worst of both modes and all corners | +4.0 ps |
| APB clock `pclk` | 10 ns, setup uncertainty 300 ps | met | met |
| hold | 8 ps uncertainty, every corner | +3.5 ps at FF | +5.9 ps at FF |
| lane inputs, cluster outputs, APB | 0.4 ns in, 0.5 ns out, 4.5 ns each way | met; port skew 29.6 ps (bound 49.9 ps) | met; port skew 30.2 ps |
| clock | clock-pin slew at most 60 ps at TT | 36.4 ps | 38.7 ps |
| electrical | library slew and capacitance limits | met | met |
| DRC and LVS | no rule beyond a stock block's | met (deck on 65 of 322 windows); LVS met | met; LVS met |
| latency | at most 100 core cycles, fixed | 90 in every bench run | 90 |
| throughput | 25 cells a lane every crossing | 25 (125 cells a crossing at 5 lanes) | 25 |
| SLVT share | at most 28 % of cells | 6.88 % | 6.83 % |
| outline | rectangle 1.6:1, 47 % starting utilization, die at most 30,700 um2 | 222.048 x 138.24 um die, 30,695.9 um2; 217.7 x 133.9 um core (1.63:1), 46.99 %; 52.0 % when finished | same outline; 52.5 % when finished |
| layers | signals M1 to M7, a third of M7 reserved, power M8 and M9 | M2 to M7 routed (M7 2.4 % of the wire), 33.8 % of M7 tracks blocked, mesh on M8/M9 | same |
| static IR drop | 3 % per rail | 2.07 %, with SRAM power at the specification's full load (an estimate) | 2.18 % (an estimate) |
| size | about 50,000 cells | 61,101 logic cells after synthesis, 70,470 placed | 70,553 placed |
| function | bench, coverage, mutants | 11 of 11 bench runs pass; 99.1 % lines, 98.9 % branches; mutants 93.3 % (28 of 30) and 90.0 % (18 of 20 on control) | same |
| logic | equivalence, RTL match, structure, crossings, gate simulation | pass | pass |
| kit update | no banned instance, outline, pins and SRAM placement kept | not applicable | 0 banned instances; ports, logic, placement, pins, pin order and outline kept |
| hand-off views | read back as chip integration reads them | 13 of 13 items; the reserved M7 tracks and the supply straps free in the LEF | 13 of 13 items |

## Release 1.1

Release 1.1 recovers power and area on the same RTL, outline, pins and SRAM placement. The tree
stage stitches the scan chains again by clock leaf and repairs hold to a 10 ps margin, measured
against the extracted layout, a routed stage gives cells with slack to spare a slower threshold
flavour, and the routed repair stage repairs on extracted parasitics (`runs/recovery_1_1.rst`).
The late kit update was taken again, by the same ECO scripts, on the new frozen layout.

The layouts were built in one working build by the stage scripts of this commit (the frozen block
by the flow of commit 0c117c0; nothing in the stages has changed since) and signed off there:

    SIGNOFF PASS bottrop_clu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bottrop_clu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

| figure | release 1.0 | release 1.1 target | frozen block, release 1.1 | after the kit update, release 1.1 |
|---|---|---|---|---|
| hold buffers on scan inputs | 8,534 inserted by the tree stage | at most 1,000 | 469 (2,582 hold buffers in all) | 492 (2,651 in all) |
| placed standard cells | 76,827 | at most 70,000 | 70,470, open | 70,553 |
| standard-cell area | 10,840.9 um2 | at most 10,400 um2 | 10,377.3 um2 | 10,525.4 um2 |
| logic power (clock, sequential, combinational) | 23.86 mW | at most 23.1 mW | 23.35 mW (5.62, 9.42, 8.31), open | 23.91 mW (5.67, 9.79, 8.45) |
| total power | 100.86 mW | reported | 100.33 mW | 100.91 mW |
| setup and hold | +7.1 / +5.8 ps | met | +8.8 / +3.5 ps at FF | +4.0 / +5.9 ps at FF |
| port skew at the port registers | 29.4 ps | within the bound, 49.9 ps | 29.6 ps | 30.2 ps |

The targets on the frozen block are judged by its sign-off run; the kit update is measured the same
way and meets every limit. Two targets are missed after three attempts each and stand in
`signoff/pending` with their best figure and cause: the placed cells and the logic power.
`make hold-buffers` and `make logic-power` count them in every `make signoff` and report them as
open.

Closed at release 1.1: the scan chains ordered by clock leaf after the tree (16 chains, ports,
clocks and balance kept, checked by the floorplan and scan target script on the tree stage's
database and by the scan shift simulation through every chain), the hold margin measured against
the extracted layout, the threshold recovery on the routed layout (6,994 cells, SLVT 9.17 % to
6.88 %), the routed repair on extracted parasitics, shown repairing real misses of the kit update
on its SPEF, the hold buffers on scan inputs (469), the cell area (10,377.3 um2), and both
layouts signed off in the working build.

Open: the placed cells (70,470 of at most 70,000) and the logic power (23.35 mW of at most
23.1 mW), both in `signoff/pending`, and the release run of 1.1 from a clean checkout of its
commit. Added up from the stage times of this pass, `make signoff` from an empty build folder
takes about nine hours on 8 threads on this machine, because the whole route took 2 h 40 min and
the kit update's reroute 3 h 29 min (`DEVELOPERS.md`, `runs/recovery_1_1.rst`); that is longer
than one working session, so the release run has not been started.

## Release 1.0

Release 1.0 is commit 3e8720d. To rebuild it, check that commit out into a new folder, link
`build/` to an empty folder and run `make signoff SIGNOFF_ARGS=--release` (`DEVELOPERS.md`). The
release run (`runs/release_1_0.rst`) took 4 h 19 min on 8 threads and printed:

    SIGNOFF PASS bottrop_clu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bottrop_clu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clean checkout, which has no lock folder beside it;
`signoff lock` in the working checkout of the release commit reports `LOCK PASS`. The figures of
release 1.0 are in `runs/release_1_0.rst`, and the main ones stand in the table of release 1.0
against 1.1 above. Nothing was pending at release 1.0.

## Hand-off views

The hand-off views are built by `make views` into `build/views/` (frozen block) and by
`make eco-views` into `build/eco/views/` (kit update), each from a clean checkout. Each set holds
GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC, as the integration notes
list. `make signoff` reads both sets back with `scripts/check_views.py` (`make views-check`); both
passed at release 1.0 and in the release 1.1 sign-offs of the working build. The first read-back
found that the LEF obstructed all of M7, M8 and M9; the abstract is now written with the reserved
M7 tracks and the supply straps free (`runs/hand_off_views.rst`).

## Not checked, or weak

- The DRC deck runs on 65 of 322 windows of each layout.
- The memory views are typical only, so timing, power and drop that rest on them are estimates.
- The bench always drops `apb_psel` between APB transfers, so back-to-back transfers with
  `apb_psel` held high, for which the slave's start condition is written, are never driven.
- The lane inputs' clock leaves at the west edge arrive 17 to 27 ps after the mean at FF, which
  costs 892 hold buffers on `lane_word` and sets the port skew (29.6 ps frozen, 30.2 ps after the
  kit update, against a bound of 49.9 ps).
- The clock trees were not shortened at release 1.1. The tree builder delays the register tree
  by four `BUFx12` to match the clock gates' tree; two changes to it were tried and dropped
  (`runs/recovery_1_1.rst`).
- Detailed routing of the release 1.1 layout took 2 h 40 min in eight passes, against 1 h 22 min
  in six at release 1.0, and the kit update's reroute took 3 h 29 min in eight, against 1 h 28 min in seven; the cause was not looked into.
- Mutants survive without a port-level test. The frozen block's release 1.1 sign-off drew four:
  the enable of accumulator 5's clock gate held at 1, a bit of the saturation counter's ceiling,
  which five lanes cannot reach, and two buffer-RAM write enables (lane 4's test-mode term and
  lane 0's write term held at 1). The release 1.0 run's draw left three of the same kinds.
- The view read-back does not read SPEF or SDC, checks hold arcs for presence only and checks only
  the top cell and outline of the GDS. Its port budget item assumes, as the integration notes
  require, that the chip balances its clock tree to the model's clock-pin latency. Timed from the
  clock pin without that balance, the cluster outputs would miss their 0.5 ns budget by 61.1 ps
  on the frozen block of release 1.1 and 54.7 ps after its kit update (21.9 ps and 26.7 ps at
  release 1.0).

## CI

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

# Bottrop-CLU

Bottrop-CLU is the topological trigger-cell clusterer for one endcap sector of the Level-1
calorimeter trigger ASIC. Five input lanes each bring up to 25 trigger cells per bunch crossing.
The block builds a 96-bin energy histogram, turns the bins over a programmed threshold into up to 16
seeds, joins every cell to its nearest seed and sends up to 16 clusters of raw sums per crossing,
at a fixed latency of 90 core cycles. It runs at 1.002 GHz on ASAP7, flat, with 10 SRAMs, and an
APB slave on its own 100 MHz clock holds the configuration and loads the geometry.

![Routed layout of the frozen block (finished layout of the layout run of commit 9dc709c)](runs/routed_layout.jpg)

The memory tiles stand along the north and south edges in the west, with the histogram in the band
between them and the association, accumulators and output bank to the east. The picture shows the
cells and the wires up to M5.

## Targets and results

The targets are the specification's, at SS, 0.63 V, 100 C unless a corner is named. Both layouts
were built from an empty build folder by the flow of commit 9dc709c, with the RTL that keeps the
held APB response through a core reset, and signed off there:
`make signoff-frozen SIGNOFF_ARGS=--record` for `signoff/bottrop_clu.toml` (28 checks) and
`make signoff-eco SIGNOFF_ARGS=--record` for `signoff/bottrop_clu_eco.toml` (29 checks, its
`[frozen]` table among them), with the project's own scripts and the read-back of both view sets
(`runs/response_hold.rst`). `runs/signoff.csv` holds their figures. No release run has been made
of these layouts, so release 1.0 (commit 3e8720d, below) is still the released layout.

    SIGNOFF PASS bottrop_clu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bottrop_clu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

| target | limit | frozen block | after the kit update |
|---|---|---|---|
| core clock `clk` | 0.998 ns, setup uncertainty 30 ps | setup slack +7.0 ps, worst of both modes and all corners | +2.7 ps |
| APB clock `pclk` | 10 ns, setup uncertainty 300 ps | met | met |
| hold | 8 ps uncertainty, every corner | +2.6 ps at FF | +6.4 ps at FF |
| lane inputs, cluster outputs, APB | 0.4 ns in, 0.5 ns out, 4.5 ns each way | met; port skew 27.7 ps (bound 49.9 ps) | met; port skew 27.6 ps |
| clock | clock-pin slew at most 60 ps at TT | 32.5 ps | 36.2 ps |
| electrical | library slew and capacitance limits | met | met |
| DRC and LVS | no rule beyond a stock block's | met (deck on 65 of 322 windows); LVS met | met; LVS met |
| latency | at most 100 core cycles, fixed | 90 in every bench run | 90 |
| throughput | 25 cells a lane every crossing | 25 (125 cells a crossing at 5 lanes) | 25 |
| SLVT share | at most 28 % of cells | 7.04 % | 7.02 % |
| outline | rectangle 1.6:1, 47 % starting utilization, die at most 30,700 um2 | 221.616 x 138.24 um die, 30,636.2 um2; 217.3 x 133.9 um core (1.62:1), 47.01 %; 51.9 % when finished | same outline; 52.4 % when finished |
| layers | signals M1 to M7, a third of M7 reserved, power M8 and M9 | M2 to M7 routed (M7 2.2 % of the wire), mesh on M8/M9 | same |
| static IR drop | 3 % per rail | 1.96 %, with SRAM power at the specification's full load (an estimate) | 1.97 % (an estimate) |
| size | about 50,000 cells | 61,033 logic cells after synthesis, 70,053 placed | 70,270 placed |
| function | bench, coverage, mutants | 12 of 12 bench runs pass; 99.1 % lines, 98.9 % branches; mutants 96.7 % (29 of 30) and 90.0 % (18 of 20 on control) | same bench and coverage; mutants 93.3 % (28 of 30) and 90.0 % (18 of 20) in its own draw |
| logic | equivalence, RTL match, structure, crossings, gate simulation | pass | pass |
| kit update | no banned instance, outline, pins and SRAM placement kept | not applicable | 0 banned instances; ports, logic, placement, pins, pin order and outline kept |
| hand-off views | read back as chip integration reads them | 13 of 13 items; the reserved M7 tracks and the supply straps free in the LEF | 13 of 13 items |

The outline is one width step (0.432 um) narrower than at release 1.0 and in the layouts before
the held-response change (222.048 x 138.24 um), because the floorplan derives the core width from
the synthesized cell area, which fell from 9,019.5 to 8,997.3 um2. The pins stay on their edges
and layers (view read-back), and the east edge lies 0.432 um further west. Take the new LEF.

## Since release 1.0

Two changes lie between release 1.0 and these layouts.

The power and area recovery of release 1.1 (`runs/recovery_1_1.rst`): the tree stage stitches
the scan chains again by clock leaf and repairs hold to a 10 ps margin, measured against the
extracted layout, a routed stage gives cells with slack to spare a slower threshold flavour, and
the routed repair stage repairs on extracted parasitics. The release run of 1.1 was never made.

The held response through a core reset (`runs/response_hold.rst`): a core reset between the core's
acknowledge and the APB side's capture could change the held response words inside the capturing
flip-flops' setup window. The register bank no longer answers a stale request, two RTL assertions
check the held words of the crossing in every bench run, and the bench run `response_hold` places
core resets of 1, 3 and 30 cycles around acknowledges. The flow gained a retry of an ECO stage
whose detailed route stops on a pin without access point, and the detailed router runs on 12
threads.

| figure | release 1.0 | target | frozen block | after the kit update |
|---|---|---|---|---|
| hold buffers on scan inputs | 8,534 inserted by the tree stage | at most 1,000 | 484 (2,690 hold buffers in all) | 507 (2,900 in all) |
| placed standard cells | 76,827 | at most 70,000 | 70,053, open | 70,270 |
| standard-cell area | 10,840.9 um2 | at most 10,400 um2 | 10,306.4 um2 | 10,463.1 um2 |
| logic power (clock, sequential, combinational) | 23.86 mW | at most 23.1 mW | 23.29 mW (5.60, 9.44, 8.25), open | 23.88 mW (5.65, 9.82, 8.41) |
| total power | 100.86 mW | reported | 100.27 mW | 100.86 mW |
| setup and hold | +7.1 / +5.8 ps | met | +7.0 / +2.6 ps at FF | +2.7 / +6.4 ps at FF |
| port skew at the port registers | 29.4 ps | within the bound, 49.9 ps | 27.7 ps | 27.6 ps |

Two targets of release 1.1 are still missed and stand in `signoff/pending` with their figure and
cause: the placed cells (70,053, 53 over) and the logic power (23.29 mW, 0.19 mW over).
`make hold-buffers` and `make logic-power` count them in every `make signoff` and report them as
open.

## Release 1.0

Release 1.0 is commit 3e8720d. To rebuild it, check that commit out into a new folder, link
`build/` to an empty folder and run `make signoff SIGNOFF_ARGS=--release` (`DEVELOPERS.md`). The
release run (`runs/release_1_0.rst`) took 4 h 19 min on 8 threads and printed:

    SIGNOFF PASS bottrop_clu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bottrop_clu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clean checkout, which has no lock folder beside it;
`signoff lock` in the working checkout of the release commit reports `LOCK PASS`. The figures of
release 1.0 are in `runs/release_1_0.rst`, and the main ones stand in the table of section
"Since release 1.0" above. Nothing was pending at release 1.0.

## Hand-off views

The hand-off views are built by `make views` into `build/views/` (frozen block) and by
`make eco-views` into `build/eco/views/` (kit update), each from a clean checkout. Each set holds
GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC, as the integration notes
list. `make signoff` reads both sets back with `scripts/check_views.py` (`make views-check`); both
passed at release 1.0 and in the sign-offs of the current layouts. The first read-back
found that the LEF obstructed all of M7, M8 and M9; the abstract is now written with the reserved
M7 tracks and the supply straps free (`runs/hand_off_views.rst`).

## Not checked, or weak

- The DRC deck runs on 65 of 322 windows of each layout.
- The memory views are typical only, so timing, power and drop that rest on them are estimates.
- The bench always drops `apb_psel` between APB transfers, so back-to-back transfers with
  `apb_psel` held high, for which the slave's start condition is written, are never driven.
- The lane inputs' clock leaves at the west edge arrive late at FF, which costs hold buffers on
  `lane_word` (892 in the layout before the held-response change, not counted again) and sets
  the port skew (27.7 ps on the frozen block, against a bound of 49.9 ps).
- The clock trees were not shortened. The tree builder delays the register tree by four `BUFx12`
  to match the clock gates' tree; two changes to it were tried and dropped
  (`runs/recovery_1_1.rst`).
- The machine's speed varies between sessions: the same detailed route took 2 h 40 min on 8
  threads in one session and 47 min on 12 in another (`DEVELOPERS.md`).
- The floorplan derives the outline from the synthesized cell area, so any RTL change can move
  the east edge. The outline is not pinned for later changes.
- Mutants survive without a port-level test. The frozen block's sign-off drew three: the enable of
  accumulator 5's clock gate held at 1 and two buffer-RAM write enables (lane 4's test-mode term
  and lane 0's write term held at 1). The kit update's sign-off drew the same three and a bit of
  the saturation counter's ceiling, which five lanes cannot reach.
- The mutant check reads the RTL without assertions, and the `response_hold` run's port checks
  pass on the register bank from before the held-response change when its assertion does not
  stop the run; without delays a reload changes the data and the error flag together. A mutant
  that reloads the held response early would therefore survive. The run tries only `THRESHOLD`
  accesses, not the geometry window.
- With the bench at twelve runs, the most that the sign-off takes, a further bench run needs an
  existing one to be merged.
- The view read-back does not read SPEF or SDC, checks hold arcs for presence only and checks only
  the top cell and outline of the GDS. Its port budget item assumes, as the integration notes
  require, that the chip balances its clock tree to the model's clock-pin latency. Timed from the
  clock pin without that balance, the cluster outputs would miss their 0.5 ns budget by 90.8 ps
  on the frozen block and 82.1 ps after its kit update (21.9 ps and 26.7 ps at release
  1.0). The cause of the growth was not traced.

## CI

CI runs `make ci` on a clean clone. The function checks run beside synthesis and placement on cores
of their own. A clean-clone run of commit 82dd41d took 1,196 s (20 min) on an otherwise idle
machine of 15 cores: synthesis 191 s, floorplan to placement 918 s, and the function checks 163 s
beside synthesis. An earlier one of commit 98433b3, with the release run sharing the machine, took
1,284 s. A clean-clone run of commit c51ac59 passed its 22 checks in 2,464 s with the kit update's
reroute sharing the machine. A clean-clone run of commit d687c55, with an empty `HOME` and the kit
update and its sign-off sharing the machine, passed its 22 checks in 1,387 s.

## RTL freeze

The RTL was frozen at commit e375212 (LANES = 5). From there an RTL change needs a reason from a
report, a review or a failing test, and CI runs coverage with the bench and mutants. It changed
once since, at commit 138cae3, for the held response through a core reset
(`runs/response_hold.rst`), and both layouts were built again from it.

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

# Bottrop-CLU

Bottrop-CLU is the topological trigger-cell clusterer for one endcap sector of the Level-1
calorimeter trigger ASIC. Five input lanes each bring up to 25 trigger cells per bunch crossing.
The block builds a 96-bin energy histogram, turns the bins over a programmed threshold into up to 16
seeds, joins every cell to its nearest seed and sends up to 16 clusters of raw sums per crossing,
at a fixed latency of 90 core cycles. It runs at 1.002 GHz on ASAP7, flat, with 10 SRAMs, and an
APB slave on its own 100 MHz clock holds the configuration and loads the geometry.

![Routed layout of the block (detailed route of commit 55b928b)](runs/routed_layout.jpg)

The memory tiles stand along the north and south edges in the west, with the histogram in the band
between them and the association, accumulators and output bank to the east. The picture shows the
cells and the wires up to M5.

## Targets and results

The targets are the specification's, at SS, 0.63 V, 100 C unless a corner is named. Each figure
names the run and commit that produced it. The design is **not signed off**: the first whole
`signoff run` on the GDS ends with three misses (slew, clock-pin slew, one DRC rule), which stand in
`signoff/pending` with their figures.

| target | limit | measured | run (commit) |
|---|---|---|---|
| core clock `clk` | 0.998 ns, setup uncertainty 30 ps | setup slack +7.6 ps, worst of both modes and all corners | sign-off (a4b496c) |
| APB clock `pclk` | 10 ns, setup uncertainty 300 ps | met | sign-off (a4b496c) |
| hold | 8 ps uncertainty, every corner | +8.2 ps at FF | sign-off (a4b496c) |
| lane inputs, cluster outputs, APB | 0.4 ns in, 0.5 ns out, 4.5 ns each way | met; port skew 40.4 ps | sign-off (a4b496c) |
| clock | clock-pin slew at most 60 ps at TT | 61.2 ps on 7 of 9,554 registers; **open** | sign-off (a4b496c) |
| electrical | library slew limits | 46 pins up to 370 ps against 320 ps; **open** | sign-off (a4b496c) |
| DRC and LVS | no rule beyond a stock block's | LVS passes; 461 markers of M6.W.2 from the grid's via stacks; **open** | sign-off (a4b496c) |
| latency | at most 100 core cycles, fixed | 90 in every bench run | sign-off (a4b496c) |
| throughput | 25 cells a lane every crossing | 25 (125 cells a crossing at 5 lanes) | sign-off (a4b496c) |
| SLVT share | at most 28 % of cells | 10.3 % | placement (c3b65b3) |
| outline | rectangle 1.6:1, 47 % starting utilization | 217.7 x 133.9 um core (1.63:1), 47.0 %; 53.4 % when finished | sign-off (a4b496c) |
| layers | signals M1 to M7, a third of M7 reserved, power M8 and M9 | M2 to M7 routed (M7 2.3 % of the wire), 33.8 % of M7 tracks blocked, mesh on M8/M9 | sign-off (a4b496c) |
| static IR drop | 3 % per rail | 1.73 %, with SRAM power at the specification's full load (an estimate) | sign-off (a4b496c) |
| size | about 50,000 cells | 61,101 logic cells after synthesis | sign-off (a4b496c) |
| function | bench, coverage, mutants | 8 of 8 bench runs pass; 99.1 % lines, 98.9 % branches; mutants 93.3 % and 90.0 % | sign-off (a4b496c) |
| logic | equivalence, RTL match, structure, crossings, gate simulation | pass | sign-off (a4b496c) |

Closed: the specification, the RTL at LANES = 5, the bench and its function checks, the
constraints, the floorplan, clock trees and routing, setup and hold at every corner, the drop, LVS
and the GDS. Open: the slew misses, which need a working ECO round on the routed layout (its first
attempt lost the routed wiring, see `runs/routing.rst`), the clock-pin slew, the M6 width rule of
the grid's via stacks, and the late kit-update ECO. The records are in `runs/`, and
`runs/signoff_first_pass.rst` gives the sign-off run.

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
| `make ci` | the checks run on every landing: model tests, `signoff` lock, design, bench, coverage and mutants, synthesis, floorplan to global placement, the early check, the floorplan and scan targets, the reset X check, and each own check on a bad input |
| `make bench` | `signoff` lock, design and bench on the RTL |
| `make netlist` | ORFS synthesis into `build/synth` (`LANES` 5 to 7) |
| `make floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the layout stages, one database each under `build/pnr` |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for integration |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` and the project's own scripts |

The test command is `make ci`. `build/` holds everything generated. A stage reruns when the
content of its inputs changes.

| folder | contents |
|---|---|
| `rtl/`, `models/` | the RTL, one module per file, and the SRAM simulation models |
| `model/`, `tb/`, `tests/` | the reference model, the testbench and the generated vectors |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | synthesis settings and the layout stages |
| `signoff/` | the sign-off configuration and its locked limits |
| `scripts/` | the project's own checks and CI |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and a record of each run that decided something |

# Bottrop-CLU limits of the specification

kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power mesh on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# memory power at full load
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_64x64 = 3.0

# core clock, 1.002 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.998
uncertainty_ns = [0.008, 0.030]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# lane inputs from the abutting unpacker
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# cluster bus to the link serializer across the die
[[timing.port]]
name = "cluster_*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10.0

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# drivers and loads of every other port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# fixed latency, from a crossing's first cycle to its last cluster
[[goal]]
figure = "bench_max_latency_cycles"
max = 100

# sustained throughput, 25 cells a lane every crossing
[[goal]]
figure = "lane_cells_per_crossing"
value = "bench_cells_per_crossing / bench_lanes"
min = 25

# outline fixed at RTL freeze: 47 % starting utilization at 1.6:1, a 222.0 x 138.2 um die
[[goal]]
figure = "die_area_um2"
max = 30700

# Bottrop-CLU scan shift mode

source /opt/signoff/sdc.tcl

# Core clock, shifting
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, shifting
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays are derated by 10 %.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Every scan flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode disables the SRAMs and holds the clock gates open.
set_case_analysis 1 [get_ports test_mode]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports cluster_*]

# Count port budgets from the mean clock arrival
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Collect scan ports by chain clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set apb_scan_in [get_ports {scan_in[15]}]
set apb_scan_out [get_ports {scan_out[15]}]

# Scan ports of the core chains
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_input_delay {*}$core_edge -max 4000 $core_scan_in
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$core_edge -max 4000 $core_scan_out

# Scan ports of the APB chain
set_input_delay {*}$apb_edge -min 0 $apb_scan_in
set_input_delay {*}$apb_edge -max 4000 $apb_scan_in
set_output_delay {*}$apb_edge -min 0 $apb_scan_out
set_output_delay {*}$apb_edge -max 4000 $apb_scan_out

# Lane inputs, at their functional budget
set lane_inputs [get_ports {lane_valid* lane_word* lane_bx_start}]
set_input_delay {*}$core_edge -min 0 $lane_inputs
set_input_delay {*}$core_edge -max 400 $lane_inputs

# Cluster outputs, at their functional budget
set_output_delay {*}$core_edge -min 0 [get_ports cluster_*]
set_output_delay {*}$core_edge -max 500 [get_ports cluster_*]

# APB inputs, at their functional budget
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_input_delay {*}$apb_edge -max 4500 $apb_inputs

# APB outputs, at their functional budget
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -min 0 $apb_outputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs

# Core reset enters a two-flop synchroniser, so only its wire to the first stage is bounded.
set_max_delay -ignore_clock_latency 998 -from [get_ports rst_n]
# Core reset is asynchronous to clk, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# APB reset enters a two-flop synchroniser, so only its wire to the first stage is bounded.
set_max_delay -ignore_clock_latency 998 -from [get_ports presetn]
# APB reset is asynchronous to pclk, so it has no hold check.
set_false_path -hold -from [get_ports presetn]

# Each chain stays in one domain, so paths between clk and pclk are functional only and keep the bound of mode func.
set_max_delay -ignore_clock_latency 998 -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Paths from pclk to clk keep the bound of mode func for the same reason.
set_max_delay -ignore_clock_latency 998 -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

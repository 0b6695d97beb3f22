# Timing repair on the routed layout

set ::stage eco
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set ::clock_tree_built 1
load_corners [env_or INPUT_DB $::pnr_dir/5_route.odb]
set block [ord::get_db_block]
set output [env_or OUTPUT_DB $::pnr_dir/5_route_eco.odb]
set rules [env_or RCX_RULES $::platform_dir/rcx_patterns.rules]

# Time on extracted wires
set spef [env_or INPUT_SPEF [file rootname [env_or INPUT_DB $::pnr_dir/5_route.odb]].spef]
annotate_corners $spef
report_design_state eco_start

# Pass a clean layout through unchanged
# Every edit costs a detailed route, so a routed layout that already meets setup, hold and the
# electrical limits at both corners is written out as it is.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set file [open $::report_dir/eco_start_electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $file]]
close $file
set slow_leaves [dict size [slow_clock_leaves [expr {[env_or CLOCK_PIN_SLEW_PS 80] * 1e-12}]]]
progress "$slow_leaves clock leaves drive registers with slow clock edges"
if {[env_or FORCE_REPAIR 0]} {
  progress "repair forced to a setup margin of [env_or SETUP_MARGIN 5] ps and a hold margin of [env_or HOLD_MARGIN 2] ps"
} elseif {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && $slow_leaves == 0} {
  progress "setup, hold, electrical and clock-pin slew limits met on the routed layout, nothing to repair"
  # A copy keeps the source's date, and the stages after this one must see a new file.
  file copy -force [env_or INPUT_DB $::pnr_dir/5_route.odb] $output
  file mtime $output [clock seconds]
  progress "copied the routed database to $output"
  exit
}

# Follow the edits in the global router
remove_fillers
set_routing_layers -signal $::pnr(min_layer)-$::pnr(max_layer) -clock $::pnr(min_clock_layer)-$::pnr(max_layer)
global_route -start_incremental
set snapshot [eco_snapshot]

# Upsize slow clock leaves
# replace_cell works outside the resizer, so the SPEF is read again before the repair (EST-0104).
if {[upsize_slow_leaves] > 0} {
  annotate_corners $spef
}

# Repair slew, setup and hold
# On a routed layout the setup moves that rebuild a net from its global route (buffering, unbuffering
# and cloning) stop the repair (RSZ-0074) or crash it, so setup is repaired by sizing and threshold
# voltage swaps, and hold by buffers. Pin swaps are left out, because on SPEF parasitics the resizer
# misjudges them and then keeps no move at all.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [env_or SETUP_MARGIN 5] -repair_tns 100 -max_utilization 85 \
  -sequence vt_swap,sizeup -skip_last_gasp
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 2] -max_buffer_percent 10 -max_utilization 85
eco_legalize $snapshot

# Reroute what changed
lassign [eco_reroute [eco_touched_nets $snapshot] eco] markers antenna_nets

# Time the result
write_stage $output
extract_corners eco_end $rules
report_clock_arrivals eco_end
report_design_state eco_end
if {$markers > 0 || $antenna_nets > 0 || ![design_is_routed]} {
  stage_error "routing is not clean after the repair"
}

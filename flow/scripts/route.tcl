# Routing

set ::stage route
source [file join [file dirname [file normalize [info script]]] common.tcl]

set steps [env_or ROUTE_STEPS "global detail"]
set block ""

proc routing_layers {} {
  set_routing_layers -signal $::pnr(min_layer)-$::pnr(max_layer) \
    -clock $::pnr(min_clock_layer)-$::pnr(max_layer)
  # Most pin access lands on M2 and M3, so half of M2 and a third of M3 are kept free for the detailed
  # router. The fabric's share of M7 is already taken out by its obstructions.
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M6 0.20
  set_global_routing_layer_adjustment M7 0.10
}

# Overflow from the router's own summary table
proc run_global_route {args} {
  utl::teeStringBegin
  global_route {*}$args -allow_congestion -verbose
  set log [utl::teeStringEnd]
  set overflow 0
  foreach {line total} [regexp -all -line -inline {^Total\s.*\s(\d+)\s*$} $log] {
    set overflow $total
  }
  return $overflow
}

if {"global" in $steps} {
  set ::clock_tree_built 1
  load_corners [env_or INPUT_DB $::pnr_dir/4_cts.odb]
  set block [ord::get_db_block]
  estimate_parasitics -placement
  report_corner_slack cts

  # Route globally
  routing_layers
  pin_access
  set overflow [run_global_route -congestion_iterations 100 \
    -congestion_report_file $::report_dir/congestion.rpt]
  progress "global route overflow $overflow"
  estimate_parasitics -global_routing
  report_clock_arrivals grt_unrepaired
  report_design_state grt_unrepaired

  # Repair on global-route wires
  if {[env_or GRT_REPAIR 1]} {
    global_route -start_incremental
    # The detailed route lengthened the histogram's select nets to 16 % over the slew limit, so the
    # repair on global-route wires keeps a quarter of the limit in hand.
    repair_design -slew_margin [env_or GRT_SLEW_MARGIN 25] -cap_margin 20
    repair_timing -setup -setup_margin [env_or SETUP_MARGIN 10] -repair_tns 100 -max_utilization 80
    repair_timing -hold -hold_margin [env_or HOLD_MARGIN 10] -max_buffer_percent 20 -max_utilization 80
    detailed_placement
    check_placement -verbose
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $::report_dir/congestion_repaired.rpt
    set log [utl::teeStringEnd]
    foreach {line total} [regexp -all -line -inline {^Total\s.*\s(\d+)\s*$} $log] {
      set overflow $total
    }
    progress "global route overflow after repair $overflow"
    estimate_parasitics -global_routing
  }
  report_clock_arrivals grt
  report_design_state grt

  write_stage $::pnr_dir/5_1_grt.odb
  if {$overflow > 0} {
    stage_error "global route left $overflow overflow"
  }
}

if {"detail" in $steps} {
  if {$block eq ""} {
    set ::clock_tree_built 1
    load_corners [env_or INPUT_DB $::pnr_dir/5_1_grt.odb]
    set block [ord::get_db_block]
    routing_layers
  }
  if {![grt::have_routes]} {
    stage_error "the database holds no global routes"
  }

  # Route in detail
  # The thread count is pinned by the session set-up, since the router's result may depend on it.
  set drc_report $::report_dir/route_drc.rpt
  detailed_route_pinned \
    -output_drc $drc_report \
    -output_maze $::report_dir/route_maze.log \
    -droute_end_iter 64 \
    -verbose 1
  progress "detailed route done"

  # Repair antennas
  # ASAP7 has no antenna rules and no diode, so a violation here means a changed kit and stops the stage.
  set antenna_nets [check_antennas -report_file $::report_dir/antenna.rpt]
  set diodes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$master getName]
      }
    }
  }
  set rounds 0
  while {$antenna_nets > 0 && [llength $diodes] && $rounds < 3} {
    repair_antennas [lindex $diodes 0] -iterations 5
    detailed_route_pinned -output_drc $drc_report -verbose 1
    set antenna_nets [check_antennas -report_file $::report_dir/antenna.rpt]
    incr rounds
  }
  progress "antenna violations on $antenna_nets nets"

  # Count the router's markers
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  progress "detailed route markers $markers"

  write_stage $::pnr_dir/5_route.odb
  if {$markers > 0 || $antenna_nets > 0} {
    stage_error "$markers routing markers and $antenna_nets antenna nets remain"
  }
  if {![design_is_routed]} {
    stage_error "some nets are not routed"
  }
}

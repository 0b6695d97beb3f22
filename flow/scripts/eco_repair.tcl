# Timing repair on the routed layout

set ::stage eco
source [file join [file dirname [file normalize [info script]]] common.tcl]

set ::clock_tree_built 1
load_corners [env_or INPUT_DB $::pnr_dir/5_route.odb]
set block [ord::get_db_block]
set output [env_or OUTPUT_DB $::pnr_dir/5_route_eco.odb]

proc extract_corners {label} {
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [env_or RCX_RULES $::platform_dir/rcx_patterns.rules]
  set spef $::report_dir/$label.spef
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

remove_fillers

# Follow the edits in the global router
set_routing_layers -signal $::pnr(min_layer)-$::pnr(max_layer) -clock $::pnr(min_clock_layer)-$::pnr(max_layer)
global_route -start_incremental

# Time on extracted wires
set spef [env_or ECO_SPEF ""]
if {$spef ne ""} {
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
} else {
  extract_corners eco_start
}
report_design_state eco_start

# Pass a clean layout through unchanged
# Every edit costs a detailed route, so a routed layout that already meets setup, hold and the
# electrical limits at both corners is written out as it is.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set file [open $::report_dir/eco_start_electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $file]]
close $file
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  progress "setup, hold and electrical limits met on the routed layout, nothing to repair"
  write_stage $output
  exit
}

# Record cells and connections
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName /]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set connections [$net getName] [net_pins $net]
}

# Repair slew, setup and hold
# On a routed layout the setup moves that rebuild a net from its global route (buffering, unbuffering
# and cloning) stop the repair (RSZ-0074) or crash it, so setup is repaired by sizing, threshold
# voltage and pin swaps, and hold by buffers.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [env_or SETUP_MARGIN 5] -repair_tns 100 -max_utilization 85 \
  -sequence vt_swap,sizeup,swap -skip_last_gasp
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 10] -max_buffer_percent 10 -max_utilization 85

# Legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the touched nets
set touched {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
progress "$added cells added, $resized resized or moved, [dict size $touched] nets touched"

# Reroute
# Rerouting only the touched nets ended in a crash of the detailed router's connectivity check, on a net
# that the repair had not touched, so by default every signal wire is destroyed and the router starts
# again from the kept guides. ECO_REROUTE=touched limits it to the touched nets.
global_route -end_incremental -congestion_report_file $::report_dir/eco_congestion.rpt
set reroute [env_or ECO_REROUTE all]
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {$reroute eq "all" || [dict exists $touched [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
progress "wires of $destroyed nets destroyed"
set drc_report $::report_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set antenna_nets [check_antennas -report_file $::report_dir/eco_antenna.rpt]
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
progress "detailed route markers $markers, antenna violations on $antenna_nets nets"

# Time the result
write_stage $output
extract_corners eco_end
report_clock_arrivals eco_end
report_design_state eco_end
if {$markers > 0 || $antenna_nets > 0 || ![design_is_routed]} {
  stage_error "routing is not clean after the repair"
}

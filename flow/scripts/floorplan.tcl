# Floorplan stage

set ::stage floorplan
source [file join [file dirname [file normalize [info script]]] load.tcl]
source $::script_dir/scan.tcl

proc um {value} {
  return [expr {round($value * 1000)}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# read the synthesized netlist
set netlist [env_or SYNTH_NETLIST $::project_dir/build/synth/results/asap7/bottrop_clu/base/1_2_yosys.v]
if {![file exists $netlist]} {
  stage_error "netlist $netlist not found (set SYNTH_NETLIST)"
}
read_kit_lefs
read_kit_liberty
read_verilog $netlist
link_design bottrop_clu
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_cell_rules
read_constraints
progress "linked $netlist, [llength [$block getInsts]] instances"

# size the core from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $::pnr(utilization)}]
if {[env_or CORE_SIZE ""] ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
  progress "outline fixed by CORE_SIZE"
} else {
  set core_height [snap [expr {sqrt($core_area / $::pnr(aspect))}] $::pnr(height_step)]
  set core_width [snap [expr {$core_area / $core_height}] $::pnr(width_step)]
}
set margin $::pnr(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
progress [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (aspect %.3f), utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] [expr {100 * $start_utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $::pnr(min_layer)-$::pnr(max_layer) -clock $::pnr(min_clock_layer)-$::pnr(max_layer)
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]

# find the lane memories
set geometry {}
set buffer {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $::pnr(geometry_master) $::pnr(buffer_master)]} {
    if {[[$inst getMaster] isBlock]} {
      stage_error "unexpected macro [$inst getName] ($master)"
    }
    continue
  }
  if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    stage_error "no lane number in macro name [$inst getName]"
  }
  if {$master eq $::pnr(geometry_master)} {
    set table geometry
  } else {
    set table buffer
  }
  if {[dict exists [set $table] $lane]} {
    stage_error "two $master instances for lane $lane"
  }
  dict set $table $lane $inst
}
set lanes [dict size $geometry]
if {$lanes < 5 || $lanes > 7} {
  stage_error "found $lanes geometry memories, expected 5 to 7"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $geometry $lane] || ![dict exists $buffer $lane]} {
    stage_error "lane $lane lacks a geometry or buffer memory"
  }
}
if {[dict size $buffer] != $lanes} {
  stage_error "[dict size $buffer] buffer memories for $lanes lanes"
}
set north_lanes [expr {($lanes + 1) / 2}]
progress "$lanes lanes: 0 to [expr {$north_lanes - 1}] north, $north_lanes to [expr {$lanes - 1}] south"

# place the lane tiles
set site 0.054
set geometry_master [[ord::get_db] findMaster $::pnr(geometry_master)]
set buffer_master [[ord::get_db] findMaster $::pnr(buffer_master)]
set geometry_width [expr {[$geometry_master getWidth] / 1000.0}]
set geometry_height [expr {[$geometry_master getHeight] / 1000.0}]
set buffer_width [expr {[$buffer_master getWidth] / 1000.0}]
set buffer_height [expr {[$buffer_master getHeight] / 1000.0}]
# Tiles repeat every multiple of 1.728 um, the common step of the sites (0.054) and the M7 tracks (0.064),
# so every memory of a kind has the same phase to the M7 tracks and one memory grid serves them all.
# Tiles stand back to back, closer than two halos, so no row is left between them.
set tile_step 1.728
set tiles_per_row $north_lanes
set span [expr {$::pnr(tile_span) * $core_width}]
set channel $::pnr(tile_channel)
while {1} {
  set tile_width [expr {$geometry_width + $channel + $buffer_width}]
  set tile_pitch [expr {ceil(($tile_width + $::pnr(halo)) / $tile_step - 1e-6) * $tile_step}]
  set row_width [expr {($tiles_per_row - 1) * $tile_pitch + $tile_width}]
  if {$row_width <= $span} {
    break
  }
  # Four tiles in a row (seven lanes) narrow the channels before they leave the west part.
  set channel [expr {$channel - 0.1}]
  if {$channel < $::pnr(tile_channel_min)} {
    stage_error [format "lane tiles do not fit the west %.0f %% of the core with a %.1f um channel" \
      [expr {100 * $::pnr(tile_span)}] $::pnr(tile_channel_min)]
  }
}
if {$channel < $::pnr(tile_channel)} {
  progress [format "tile channel narrowed to %.2f um" $channel]
}
set tiles_east [expr {$core_x0 + $row_width}]

# The memories' pins lie on M4 tracks when their origin is a multiple of the M4 pitch.
# A north memory that is not a whole number of pitches tall therefore sits a few nm below the core edge.
proc on_m4_tracks {y} {
  return [expr {floor(round($y * 1000) / 48.0) * 0.048}]
}

set macro_plan {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane < $north_lanes} {
    set column $lane
    set geometry_y [on_m4_tracks [expr {$core_y1 - $geometry_height}]]
    set buffer_y [on_m4_tracks [expr {$core_y1 - $buffer_height}]]
  } else {
    set column [expr {$lane - $north_lanes}]
    set geometry_y $core_y0
    set buffer_y $core_y0
  }
  set tile_x [expr {$core_x0 + $column * $tile_pitch}]
  set geometry_x [snap $tile_x $site]
  set buffer_x [snap [expr {$tile_x + $geometry_width + $channel}] $site]
  lappend macro_plan [list [dict get $geometry $lane] MY $geometry_x $geometry_y]
  lappend macro_plan [list [dict get $buffer $lane] R0 $buffer_x $buffer_y]
}
foreach item $macro_plan {
  lassign $item inst orient x y
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  set halo [um $::pnr(halo)]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Check every macro: inside the core, on the site columns, signal pins on M4 tracks, no overlap.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]
set boxes {}
foreach item $macro_plan {
  lassign $item inst orient
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stage_error "macro [$inst getName] outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [um $site] != 0} {
    stage_error "macro [$inst getName] off the placement grid"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $m4_origin) % $m4_pitch != 0} {
      stage_error "macro [$inst getName] pin [[$iterm getMTerm] getName] off the M4 tracks"
    }
  }
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
        [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      stage_error "macro [$inst getName] overlaps another macro"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  progress [format "placed %s %s at (%.3f, %.3f)" [$inst getName] $orient [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# place the pins
proc pin_positions {count low high origin pitch} {
  set step [expr {($high - $low) / $count}]
  set positions {}
  for {set k 0} {$k < $count} {incr k} {
    set target [expr {$low + ($k + 0.5) * $step}]
    lappend positions [expr {$origin + round(($target - $origin) / $pitch) * $pitch}]
  }
  return $positions
}

proc place_edge_pins {names layer edge low high} {
  if {$layer eq "M4"} {
    set origin 0.012
    set pitch 0.048
    set size {0.192 0.024}
  } else {
    set origin 0.012
    set pitch 0.048
    set size {0.024 0.192}
  }
  set positions [pin_positions [llength $names] $low $high $origin $pitch]
  foreach name $names position $positions {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

suppress_message PPL 70
set ::die_width $die_width
set south_lanes [expr {$lanes - $north_lanes}]
set band_height [expr {$geometry_height - 1.0}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane < $north_lanes} {
    set share [expr {$band_height / $north_lanes}]
    set top [expr {$core_y1 - 0.5 - $lane * $share}]
  } else {
    set share [expr {$band_height / $south_lanes}]
    set top [expr {$core_y0 + $geometry_height - 0.5 - ($lane - $north_lanes) * $share}]
  }
  set names [list "lane_valid\[$lane\]"]
  for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend names "lane_word\[[expr {32 * $lane + $bit}]\]"
  }
  # Pins run top down in list order.
  place_edge_pins [lreverse $names] M4 west [expr {$top - $share}] $top
}
set middle [expr {$die_height / 2}]
place_edge_pins [list lane_bx_start] M4 west [expr {$middle - 0.5}] [expr {$middle + 0.5}]

set cluster_pins [concat [list cluster_valid cluster_first] [bus cluster_word 72]]
place_edge_pins $cluster_pins M4 east [expr {$core_y0 + 0.2 * $core_height}] [expr {$core_y0 + 0.8 * $core_height}]

set south_pins [list clk rst_n scan_en test_mode]
for {set chain 0} {$chain < $::pnr(scan_chains)} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_pins pclk presetn apb_psel apb_penable apb_pwrite
lappend south_pins {*}[bus apb_paddr 12] {*}[bus apb_pwdata 32] {*}[bus apb_prdata 32] apb_pready apb_pslverr
place_edge_pins $south_pins M5 south [expr {$tiles_east + 4.0}] [expr {$core_x1 - 4.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  stage_error "ports without a pin: [lrange $unplaced 0 9]"
}
progress "placed [llength [$block getBTerms]] pins"

# Reserve a third of the M7 tracks over the whole die for the chip's fabric.
set layer [$tech findLayer $::pnr(reserved_layer)]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] track_origin track_count track_pitch
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set first 0} {$first < $track_count} {incr first $::pnr(reserved_period)} {
  set last [expr {min($first + $::pnr(reserved_tracks), $track_count) - 1}]
  odb::dbObstruction_create $block $layer \
    [expr {$track_origin + $first * $track_pitch - $half_width}] [$die yMin] \
    [expr {$track_origin + $last * $track_pitch + $half_width}] [$die yMax]
  incr reserved [expr {$last - $first + 1}]
}
progress "reserved $reserved of $track_count $::pnr(reserved_layer) tracks"

# taps; rows within a halo of a macro are cut first
tapcell -distance $::pnr(tap_distance) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::pnr(halo) -halo_width_y $::pnr(halo)

# scan flops
scan_replace_flops

set handle [open $::report_dir/floorplan.txt w]
puts $handle "# Floorplan figures written by flow/scripts/floorplan.tcl"
puts $handle "netlist $netlist"
puts $handle [format "cell_area_um2 %.3f" $cell_area]
puts $handle [format "macro_area_um2 %.3f" $macro_area]
puts $handle [format "core_um %.3f %.3f" $core_width $core_height]
puts $handle [format "start_utilization %.4f" $start_utilization]
puts $handle "lanes $lanes"
close $handle

write_stage [env_or OUT_DB $::pnr_dir/2_floorplan.odb]

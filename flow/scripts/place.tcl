# Placement stage

set ::stage place
source [file join [file dirname [file normalize [info script]]] load.tcl]
source $::script_dir/scan.tcl

load_stage [env_or IN_DB $::pnr_dir/3_pdn.odb]
set block [ord::get_db_block]

set_routing_layers -signal $::pnr(min_layer)-$::pnr(max_layer) -clock $::pnr(min_clock_layer)-$::pnr(max_layer)
set_global_routing_layer_adjustment $::pnr(min_layer)-$::pnr(max_layer) 0.25

# Spread tie cells so that each drives nearby loads only.
set ties {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $name]} {
    dict set ties $name [expr {[string match TIEHI* $name] ? "H" : "L"}]
  }
}
dict for {tie port} $ties {
  repair_tie_fanout -separation 0 $tie/$port
}

keep_flop_headroom

# Global placement is timing-driven because the loop stages end within tens of ps of the period, and
# routability-driven because the lane words and the memory pins crowd into the tile channels.
progress "global placement, target density $::pnr(place_density)"
global_placement -timing_driven -routability_driven -density $::pnr(place_density)
progress "global placement done"

# scan chains by location
scan_stitch_chains $::pnr_dir/scan_chains.txt

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
progress "repair_design done"

# legalise
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_error "check_placement: $message"
}
progress "placement legal"

# The database is written before the reports, which add global routes, and takes its name once they pass.
set output [env_or OUT_DB $::pnr_dir/4_place.odb]
write_stage $output.partial

# timing at the slow corner with placement parasitics
estimate_parasitics -placement
set timing_report $::report_dir/4_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $timing_report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_wns -digits 3
progress "timing report $timing_report"

# placed density in 10 um bins, memories and halos left out
proc density_map {path bin} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set step [expr {round($bin * 1000)}]
  set columns [expr {int(ceil(double([$core xMax] - $x0) / $step))}]
  set rows [expr {int(ceil(double([$core yMax] - $y0) / $step))}]
  set cells [lrepeat [expr {$columns * $rows}] 0.0]
  set free [lrepeat [expr {$columns * $rows}] 0.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x - $x0) / $step * $step + $x0 + $step}]} {
      set end [expr {min([$box xMax], ($x - $x0) / $step * $step + $x0 + $step)}]
      set index [expr {(([$box yMin] - $y0) / $step) * $columns + ($x - $x0) / $step}]
      lset free $index [expr {[lindex $free $index] + double($end - $x) * ([$box yMax] - [$box yMin])}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set index [expr {(([$box yMin] - $y0) / $step) * $columns + ([$box xMin] - $x0) / $step}]
    lset cells $index [expr {[lindex $cells $index] + double([$box getDX]) * [$box getDY]}]
  }
  set handle [open $path w]
  puts $handle "# Placed density in $bin um bins (percent of row area, north row first), written by flow/scripts/place.tcl"
  set peak 0.0
  set full 0
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
      set index [expr {$row * $columns + $column}]
      set area [lindex $free $index]
      if {$area < 0.25 * $step * $step} {
        lappend line "  ."
        continue
      }
      set density [expr {100.0 * [lindex $cells $index] / $area}]
      set peak [expr {max($peak, $density)}]
      if {$density > 80} {
        incr full
      }
      lappend line [format %3.0f $density]
    }
    puts $handle [join $line " "]
  }
  close $handle
  return [list $peak $full]
}
lassign [density_map $::report_dir/4_place_density.txt 10] peak full
progress [format "density map %s: peak bin %.0f %%, %d bins over 80 %%" $::report_dir/4_place_density.txt $peak $full]

# Report where each unit's named cells (flops, clock gates) landed.
set units {}
foreach inst [$block getInsts] {
  if {![regexp {^([A-Za-z_]+)(\\?\[\d+\\?\])?\.} [$inst getName] -> unit]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0 0}}] count sum_x sum_y
  dict set units $unit [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set handle [open $::report_dir/4_place_units.txt w]
puts $handle "# Centroids of each unit's named cells in um, written by flow/scripts/place.tcl"
dict for {unit entry} $units {
  lassign $entry count sum_x sum_y
  puts $handle [format "%-20s %6d %7.1f %7.1f" $unit $count [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
}
close $handle
progress "unit centroids in $::report_dir/4_place_units.txt"

# congestion estimate by global routing; the database keeps no routes
progress "global route estimate"
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::report_dir/4_place_congestion.rpt
set log [utl::teeStringEnd]
if {[regexp {\nTotal\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $log -> resource demand usage horizontal vertical overflow]} {
  progress "global route estimate: usage $usage %, overflow $overflow (horizontal $horizontal, vertical $vertical)"
} else {
  stage_error "no congestion report from global_route"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $::report_dir/4_place_timing_grt.rpt
# Estimate the static drop with the memories at their full-load power from the limits file.
set handle [open $::project_dir/signoff/bottrop_clu.limits.toml]
set limits [read $handle]
close $handle
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp "\nmacro_mw\\.$master\\s*=\\s*(\[0-9.\]+)" $limits -> milliwatts]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
  }
}
# The session's Liberty is the slow corner at 0.63 V.
set supply [env_or SUPPLY_V 0.63]
foreach name {VDD VSS} {
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? $supply : 0.0}]
  utl::teeStringBegin
  analyze_power_grid -net $name -source_type STRAPS -voltage_file $::report_dir/4_place_ir_$name.csv
  set log [utl::teeStringEnd]
  if {![regexp {Percentage drop\s*:\s*([\d.]+)} $log -> percent]} {
    stage_error "no drop figure for $name"
  }
  progress "static drop estimate on $name: $percent % of $supply V"
}
file rename -force $output.partial $output
progress "wrote $output"

# Floorplan and scan check of a placed database

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/scripts/settings.tcl
set pnr_dir [expr {[info exists env(PNR_DIR)] ? $env(PNR_DIR) : "$project_dir/build/pnr"}]
set db_path [expr {[info exists env(PNR_DB)] ? $env(PNR_DB) : "$pnr_dir/4_place.odb"}]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc finish {} {
  puts "$::failures check(s) failed"
  exit [expr {$::failures ? 1 : 0}]
}

if {![file exists $db_path]} {
  result database 0 "$db_path not found"
  finish
}
read_db $db_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}
puts "checking $db_path"

# flow settings against the plan
set settings_ok [expr {$pnr(utilization) == 0.47 && $pnr(aspect) == 1.6 && $pnr(max_layer) eq "M7" &&
                       3 * $pnr(reserved_tracks) == $pnr(reserved_period) && $pnr(scan_chains) == 16 && $pnr(threads) <= 8}]
result settings $settings_ok [format "utilization %.2f, aspect %.1f, top layer %s, %d of %d %s tracks reserved, %d chains, %d threads" \
  $pnr(utilization) $pnr(aspect) $pnr(max_layer) $pnr(reserved_tracks) $pnr(reserved_period) $pnr(reserved_layer) \
  $pnr(scan_chains) $pnr(threads)]

# utilization and outline
set aspect [expr {double([$core dx]) / [$core dy]}]
# Rounding the height to 2.16 um moves the aspect by up to about 0.03 at this size.
result aspect [expr {abs($aspect - $pnr(aspect)) <= 0.04}] [format "core %.3f x %.3f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
  if {![$master isFiller]} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set figures [dict create]
set figure_file $pnr_dir/reports/floorplan.txt
if {[file exists $figure_file]} {
  set handle [open $figure_file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] >= 2 && ![string match #* $line]} {
      dict set figures [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $handle
}
if {[dict exists $figures cell_area_um2]} {
  set start [expr {([dict get $figures cell_area_um2] + $macro_area) / $core_area}]
  # Rounding the height to 2.16 um and the width to 0.432 um moves the start by well under half a point.
  result start_utilization [expr {abs($start - $pnr(utilization)) <= 0.005}] \
    [format "%.2f %% from the synthesized cells, target %.0f %% +- 0.5" [expr {100 * $start}] [expr {100 * $pnr(utilization)}]]
} else {
  result start_utilization 0 "$figure_file has no cell_area_um2"
}
set placed [expr {$placed_area / $core_area}]
# Scan flops, taps, port buffers and repair may add up to the global placement target, not beyond.
result placed_utilization [expr {$placed >= $pnr(utilization) - 0.005 && $placed <= $pnr(place_density)}] \
  [format "%.2f %% (cells, taps, macros over the core), allowed %.0f to %.0f %%" \
    [expr {100 * $placed}] [expr {100 * $pnr(utilization)}] [expr {100 * $pnr(place_density)}]]

# memories: tiles, orientation, halos
set geometry {}
set buffer {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $pnr(geometry_master) $pnr(buffer_master)]} {
    continue
  }
  regexp {\\?\[(\d+)\\?\]} [$inst getName] -> lane
  if {$master eq $pnr(geometry_master)} {
    dict set geometry $lane $inst
  } else {
    dict set buffer $lane $inst
  }
}
set lanes [dict size $geometry]
set north [expr {($lanes + 1) / 2}]
result memories [expr {$lanes >= 5 && $lanes <= 7 && [dict size $buffer] == $lanes}] \
  "$lanes geometry and [dict size $buffer] buffer memories"
set tile_east 0
set halo_dbu [expr {round($pnr(halo) * 1000)}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $geometry $lane] || ![dict exists $buffer $lane]} {
    result lane_$lane 0 "memory missing"
    continue
  }
  set g [dict get $geometry $lane]
  set b [dict get $buffer $lane]
  set gbox [$g getBBox]
  set bbox [$b getBBox]
  set channel [um [expr {[$bbox xMin] - [$gbox xMax]}]]
  # Flush means less than a row from the edge; a north memory may sit a few nm low to keep its pins on track.
  if {$lane < $north} {
    set flush [expr {[$core yMax] - [$gbox yMax] < 270 && [$core yMax] - [$bbox yMax] < 270}]
    set side north
  } else {
    set flush [expr {[$gbox yMin] - [$core yMin] < 270 && [$bbox yMin] - [$core yMin] < 270}]
    set side south
  }
  set ok [expr {[$g getOrient] eq "MY" && [$b getOrient] eq "R0" && $flush && $channel >= $pnr(tile_channel_min) - 0.1 && $channel <= $pnr(tile_channel) + 0.1 &&
                [$g getPlacementStatus] in {FIRM LOCKED COVER} && [$b getPlacementStatus] in {FIRM LOCKED COVER}}]
  result tile_$lane $ok [format "%s edge, geometry %s, buffer %s, channel %.2f um" $side [$g getOrient] [$b getOrient] $channel]
  set tile_east [expr {max($tile_east, [$bbox xMax])}]
  foreach inst [list $g $b] {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    set ok [expr {$halo ne "NULL" && [$halo xMin] >= $halo_dbu && [$halo xMax] >= $halo_dbu}]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < [$box xMax] + $halo_dbu && [$box xMin] - $halo_dbu < [$rbox xMax] &&
          [$rbox yMin] < [$box yMax] + $halo_dbu && [$box yMin] - $halo_dbu < [$rbox yMax]} {
        set ok 0
      }
    }
    result halo_[$inst getName] $ok "halo $pnr(halo) um kept free of rows"
  }
}
result tile_span [expr {$tile_east - [$core xMin] <= $pnr(tile_span) * [$core dx]}] \
  [format "tiles end %.1f um from the west core edge, limit %.1f" [um [expr {$tile_east - [$core xMin]}]] [expr {$pnr(tile_span) * [um [$core dx]]}]]

# taps: every cell within 30 um of a tap in its own row
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
dict for {y xs} $taps {
  dict set taps $y [lsort -integer $xs]
}
set farthest 0
set untapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {![dict exists $taps [$box yMin]]} {
    incr untapped
    continue
  }
  set xs [dict get $taps [$box yMin]]
  set k [lsearch -sorted -integer -bisect $xs $centre]
  set best 1e12
  foreach j [list $k [expr {$k + 1}]] {
    if {$j >= 0 && $j < [llength $xs]} {
      set best [expr {min($best, abs([lindex $xs $j] - $centre))}]
    }
  }
  set farthest [expr {max($farthest, $best)}]
}
result taps [expr {$untapped == 0 && $farthest <= 30000}] \
  [format "farthest cell %.1f um from a tap in its row (limit 30), %d cells in rows without a tap" [um $farthest] $untapped]

# headroom: a free site right of every drive-1 scan flop
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y spans} $occupied {
  dict set occupied $y [lsort -integer -index 0 $spans]
}
set flops1 0
set blocked 0
foreach inst [$block getInsts] {
  if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
    continue
  }
  incr flops1
  set box [$inst getBBox]
  set spans [dict get $occupied [$box yMin]]
  set k [lsearch -sorted -integer -index 0 -bisect $spans [$box xMax]]
  if {$k >= 0 && [lindex $spans $k 0] < [$box xMax] + 54 && [lindex $spans $k 0] >= [$box xMax]} {
    incr blocked
  } elseif {$k + 1 < [llength $spans] && [lindex $spans [expr {$k + 1}] 0] < [$box xMax] + 54} {
    incr blocked
  }
}
result flop_headroom [expr {$blocked == 0}] "$blocked of $flops1 SDFHx1 flops without a free site to the right"

# pins
proc pin_box {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return ""
  }
  set box [lindex [$pin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set lane_spans {}
set wrong {}
set bx_y 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  lassign $box layer x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  if {[string match lane_* $name]} {
    set expected [list M4 [expr {$x0 == [$die xMin]}]]
    if {$name eq "lane_bx_start"} {
      set bx_y $y
    } elseif {[regexp {^lane_valid\[(\d+)\]$} $name -> lane] || ([regexp {^lane_word\[(\d+)\]$} $name -> bit] && [set lane [expr {$bit / 32}]] >= 0)} {
      dict lappend lane_spans $lane $y
    }
  } elseif {[string match cluster_* $name]} {
    set expected [list M4 [expr {$x1 == [$die xMax]}]]
  } else {
    set expected [list M5 [expr {$y0 == [$die yMin] && $x0 >= $tile_east}]]
  }
  if {$layer ne [lindex $expected 0] || ![lindex $expected 1]} {
    lappend wrong "$name ($layer at [um $x0] [um $y0])"
  }
}
result pin_sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "misplaced: [lrange $wrong 0 5]" : "lane_* west M4, cluster_* east M4, the rest south M5 east of the tiles"}]
set order_ok 1
set detail {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $lane_spans $lane]} {
    set order_ok 0
    continue
  }
  set low [tcl::mathfunc::min {*}[dict get $lane_spans $lane]]
  set high [tcl::mathfunc::max {*}[dict get $lane_spans $lane]]
  if {[dict exists $geometry $lane]} {
    set gbox [[dict get $geometry $lane] getBBox]
    if {$low < [$gbox yMin] || $high > [$gbox yMax]} {
      set order_ok 0
    }
  }
  if {$lane > 0 && [dict exists $lane_spans [expr {$lane - 1}]] &&
      $high >= [tcl::mathfunc::min {*}[dict get $lane_spans [expr {$lane - 1}]]]} {
    set order_ok 0
  }
  lappend detail [format "%d: %.1f-%.1f" $lane [um $low] [um $high]]
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set order_ok [expr {$order_ok && abs($bx_y - $middle) < 2000}]
result lane_pin_order $order_ok "lane groups north to south in front of their tile rows ([join $detail {, }]), lane_bx_start at [um $bx_y]"

# routing layers and the M7 reservation
set max_layer [$block getMaxRoutingLayer]
set top [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
result routing_layers [expr {$top eq $pnr(max_layer) && $pnr(max_layer) eq "M7"}] "database top routing layer $top, setting $pnr(max_layer)"
set layer [$tech findLayer $pnr(reserved_layer)]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    continue
  }
  for {set k [expr {max(0, int(ceil(double([$box xMin] - $origin) / $pitch)))}]} {$origin + $k * $pitch <= [$box xMax]} {incr k} {
    dict set covered $k 1
  }
}
set pattern_ok [expr {[dict size $covered] > 0}]
for {set k 0} {$k < $count} {incr k} {
  if {[dict exists $covered $k] != ($k % $pnr(reserved_period) < $pnr(reserved_tracks))} {
    set pattern_ok 0
  }
}
result m7_reservation $pattern_ok [format "%d of %d %s tracks blocked over the full die height, the first %d of every %d" \
  [dict size $covered] $count $pnr(reserved_layer) $pnr(reserved_tracks) $pnr(reserved_period)]

# scan: every flop a scan flop on exactly one chain of one clock
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
      if {![is_buffer $inst]} {
        return ""
      }
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}
proc shift_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}
# A first stage samples an asynchronous port or a flop of another clock, through buffers at most.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::pnr(async_ports)} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[string match SDFH* [[$source getMaster] getName]]} {
      return [expr {[source_port [[$source findITerm CLK] getNet]] ne [source_port [[$inst findITerm CLK] getNet]]}]
    }
    if {![is_buffer $source]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

set flops {}
set plain {}
set enable_wrong 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
    if {[source_port [[$inst findITerm SE] getNet]] ne $pnr(scan_enable)} {
      incr enable_wrong
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {[llength $plain] == 0 && [dict size $flops] > 0 && $enable_wrong == 0}] \
  "[dict size $flops] scan flops, [llength $plain] other flops or latches, $enable_wrong SE pins off $pnr(scan_enable)"

set chain_ok 1
set lengths {}
set details {}
for {set chain 0} {$chain < $pnr(scan_chains)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set chain_ok 0
    lappend details "$chain: no scan_in"
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last ""
  set end ""
  while {1} {
    set loads [shift_loads $net]
    if {[llength $loads] != 1} {
      lappend details "$chain: [llength $loads] shift loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      set chain_ok 0
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set end $load
      break
    }
    if {![dict exists $flops [$load getName]] || [dict get $flops [$load getName]]} {
      lappend details "$chain: [$load getName] seen twice"
      set chain_ok 0
      break
    }
    dict set flops [$load getName] 1
    dict set clocks [source_port [[$load findITerm CLK] getNet]] 1
    incr length
    set last $load
    set net [[$load findITerm QN] getNet]
  }
  set clock_list [dict keys $clocks]
  if {$end ne "scan_out\[$chain\]" || [llength $clock_list] != 1} {
    set chain_ok 0
    lappend details "$chain: ends at '$end'"
  }
  if {$last ne "" && [first_stage $last]} {
    set chain_ok 0
    lappend details "$chain: ends on synchroniser first stage [$last getName]"
  }
  if {[lindex $clock_list 0] eq $pnr(scan_core_clock)} {
    lappend lengths $length
  }
  lappend details "$chain: $length on [join $clock_list /]"
}
set unchained 0
dict for {name seen} $flops {
  if {!$seen} {
    incr unchained
  }
}
set balanced [expr {[llength $lengths] == $pnr(scan_chains) - 1 &&
                    [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
result scan_chains [expr {$chain_ok && $unchained == 0 && $balanced}] \
  "$pnr(scan_chains) chains, $unchained flops on none, core chains balanced: $balanced; [join $details {, }]"

finish

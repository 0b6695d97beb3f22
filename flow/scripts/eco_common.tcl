# Edits on a routed layout

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Annotate both corners from a SPEF written by flow/scripts/extract.tcl
# The resizer stops with EST-0104 (inconsistent parasitics state) while a net edited outside it, for
# example by replace_cell, still waits for a new estimate, so call this again after such edits. The
# source stays at placement, because repair_design on detailed_routing builds its buffer trees from
# global routes and stops on a routed layout (RSZ-0074). repair_timing selects detailed_routing itself.
proc annotate_corners {spef} {
  if {![file exists $spef]} {
    stage_error "parasitics $spef not found"
  }
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  progress "parasitics read from $spef"
}

# Extract the routed wires and annotate both corners
# Extraction drops the router's patch wires in memory, so it follows the last write of the database.
proc extract_corners {label rules} {
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef $::report_dir/$label.spef
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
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

# Record every cell's master and place, and every signal net's pins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set connections {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set connections [$net getName] [net_pins $net]
  }
  return [list $cells $connections]
}

# Outline and signal pin shapes of a master, to tell whether a swap keeps the wires valid
proc master_footprint {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

proc same_footprint {first second} {
  if {$first eq $second} {
    return 1
  }
  if {![info exists ::footprints($first)]} {
    set ::footprints($first) [master_footprint $first]
  }
  if {![info exists ::footprints($second)]} {
    set ::footprints($second) [master_footprint $second]
  }
  return [expr {$::footprints($first) eq $::footprints($second)}]
}

# Legalize new and resized cells only
# Cells that kept their master and place are locked, so only the edited ones can move.
proc eco_legalize {snapshot} {
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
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
}

# Nets whose pins were added, removed, moved or reshaped since the snapshot
# A swap to a master of the same footprint, such as another threshold flavour, keeps its wires.
proc eco_touched_nets {snapshot} {
  lassign $snapshot cells connections
  set block [ord::get_db_block]
  set touched {}
  set added 0
  set changed 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] old_master location
      if {$location eq [$inst getLocation] && [same_footprint $old_master $master]} {
        if {$old_master ne $master} {
          incr kept
        }
        continue
      }
      incr changed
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
  progress "$added cells added, $changed resized or moved, $kept swapped in place, [dict size $touched] nets touched"
  return $touched
}

proc routed_net_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Nets of pins that had no access point in an earlier attempt of this stage
# The router can stop with DRT-1231 on a pin of an untouched net beside an edited cell, which has no
# access point while that net keeps its wire. The stage then notes the pin and exits with status 3,
# and the next attempt, in a new session, routes that net again too. A retry in the same session
# keeps the failed attempt's partial routes and does not converge.
proc no_access_nets {label} {
  set block [ord::get_db_block]
  set nets {}
  set path $::report_dir/${label}_no_access.txt
  if {![file exists $path]} {
    return $nets
  }
  set file [open $path]
  foreach pin [split [string trim [read $file]] \n] {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      close $file
      stage_error "$path names $pin, which is not in the block"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  close $file
  progress "[dict size $nets] nets routed again for pins without access point: [dict keys $nets]"
  return $nets
}

proc eco_detailed_route {drc_report label} {
  set log $::report_dir/${label}_route.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route_pinned -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  set file [open $log]
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {![string match "*DRT-1231*" $message] || ![llength $pins]} {
    error $message
  }
  set file [open $::report_dir/${label}_no_access.txt a]
  foreach {line pin} $pins {
    puts $file $pin
  }
  close $file
  puts "ERROR $::stage: no access point on [join [dict values $pins]], to be routed again in a new attempt"
  exit 3
}

# Reroute the touched nets and keep every other wire
# The wires of the touched nets are destroyed before the incremental global route ends, so that it
# routes them again and leaves the guides of the others as they are. The detailed router then keeps
# every net that still has its wire.
proc eco_reroute {touched label} {
  set touched [dict merge $touched [no_access_nets $label]]
  set before [routed_net_count]
  set destroyed 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  progress "wires of $destroyed of $before routed nets destroyed"
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::report_dir/${label}_congestion.rpt

  set drc_report $::report_dir/${label}_drc.rpt
  eco_detailed_route $drc_report $label
  set antenna_nets [check_antennas -report_file $::report_dir/${label}_antenna.rpt]
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  progress "detailed route markers $markers, antenna violations on $antenna_nets nets, [routed_net_count] nets routed"
  return [list $markers $antenna_nets]
}

# Register clock pins whose slew at the slow corner is over the limit, by driving cell
proc slow_clock_leaves {limit} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach pin [register_clock_pins] {
    set slew [sta::time_ui_sta [get_property $pin slew_max]]
    if {$slew > $limit} {
      set driver [driver_inst [[sta::sta_to_db_pin $pin] getNet]]
      if {$driver ne ""} {
        dict lappend leaves [$driver getName] $pin
      }
    }
  }
  return $leaves
}

# Upsize each leaf buffer whose registers see slow clock edges
# The clock-pin slew limit is 60 ps at TT, and the slow corner is about 1.4 times slower, so the limit
# here is 80 ps at SS on extracted wires.
proc upsize_slow_leaves {} {
  set limit [expr {[env_or CLOCK_PIN_SLEW_PS 80] * 1e-12}]
  set sizes [env_or CLOCK_LEAF_SIZES {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
  set block [ord::get_db_block]
  set upsized 0
  dict for {name pins} [slow_clock_leaves $limit] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set position [lsearch -exact $sizes $master]
    if {$position < 0 || $position == [llength $sizes] - 1} {
      progress "clock leaf $name ($master) drives [llength $pins] slow clock pins and has no larger size"
      continue
    }
    replace_cell $name [lindex $sizes [expr {$position + 1}]]
    progress "clock leaf $name drives [llength $pins] slow clock pins, now [lindex $sizes [expr {$position + 1}]]"
    incr upsized
  }
  return $upsized
}

# Scan flop replacement and chain stitching

proc scan_block {} {
  return [ord::get_db_block]
}

proc port_net {name} {
  set block [scan_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Replace every DFFHQN by the SDFH of the same drive; SE goes to the scan enable port.
proc scan_replace_flops {} {
  set block [scan_block]
  set db [ord::get_db]
  set enable_net [port_net $::pnr(scan_enable)]

  set flops {}
  set others {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$vt"]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend others "[$inst getName] ($master)"
    }
  }
  if {[llength $others]} {
    foreach item [lrange $others 0 9] {
      puts "  not scannable: $item"
    }
    stage_error "[llength $others] sequential cells have no scan replacement"
  }

  foreach item $flops {
    lassign $item inst scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      stage_error "master $scan_name not found"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
  }
  progress "replaced [llength $flops] flops by scan flops, SE on $::pnr(scan_enable)"
  return [llength $flops]
}

# Follow a clock pin back through buffers and clock gates to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      return ""
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Names of synchroniser instances declared in the RTL
proc synchroniser_names {} {
  set names {}
  foreach file [glob -nocomplain [env_or RTL_DIR $::project_dir/rtl]/*.sv] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {\mclu_(?:reset_)?sync\s+(?:#\s*\([^;]*?\)\s*)?([A-Za-z_]\w*)\s*\(} $text] {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc is_synchroniser {name sync_names} {
  foreach part [split [string map {\\ ""} $name] "./"] {
    regsub {\[\d+\]$} $part "" part
    if {$part in $sync_names} {
      return 1
    }
  }
  return 0
}

# Order flops up the west half of a slab and down its east half, so both ends face the south edge.
proc order_slab {flops} {
  set xs [lsort -real [lmap item $flops {lindex $item 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach item $flops {
    if {[lindex $item 1] < $middle} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  return [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]]
}

# A flop that samples an asynchronous port or another clock's flop, through buffers at most
proc samples_other_domain {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::pnr(async_ports)} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[clock_root [$driver findITerm CLK]] ne $clock}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Move the last flop that is no synchroniser stage to the chain's end.
proc end_off_synchroniser {chain clock sync_names} {
  for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
    set inst [lindex $chain $k 0]
    if {![is_synchroniser [$inst getName] $sync_names] && ![samples_other_domain $inst $clock]} {
      set item [lindex $chain $k]
      return [concat [lreplace $chain $k $k] [list $item]]
    }
  }
  stage_error "chain holds only synchroniser flops"
}

proc remove_dangling_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach upstream $inputs {
        remove_dangling_drivers $upstream
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Stitch chains by location: every chain on one clock, core chains of equal length.
proc scan_stitch_chains {chain_file} {
  set block [scan_block]
  set sync_names [synchroniser_names]
  progress "synchroniser instances: [llength $sync_names] ([join [lrange $sync_names 0 7] { }])"

  set domains [dict create]
  set unclocked {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    if {$root eq ""} {
      lappend unclocked [$inst getName]
    } else {
      dict lappend domains $root $entry
    }
  }
  if {[llength $unclocked]} {
    stage_error "[llength $unclocked] scan flops have no clock port, first [lindex $unclocked 0]"
  }
  foreach root [dict keys $domains] {
    if {$root ni [list $::pnr(scan_core_clock) $::pnr(scan_apb_clock)]} {
      stage_error "scan flops on clock $root, which has no chain"
    }
  }

  # Cut the core flops into slabs of equal count from west to east.
  set core_count [expr {$::pnr(scan_chains) - 1}]
  set core [lsort -real -index 1 [dict get $domains $::pnr(scan_core_clock)]]
  set total [llength $core]
  set chains {}
  set first 0
  for {set i 0} {$i < $core_count} {incr i} {
    set last [expr {($i + 1) * $total / $core_count}]
    lappend chains [list $::pnr(scan_core_clock) [order_slab [lrange $core $first [expr {$last - 1}]]]]
    set first $last
  }
  set apb [dict get $domains $::pnr(scan_apb_clock)]
  set chains [linsert $chains $::pnr(scan_apb_chain) [list $::pnr(scan_apb_clock) [order_slab $apb]]]

  set handle [open $chain_file w]
  puts $handle "# Scan chains written by flow/scripts/scan.tcl: chain, clock, length, flops from scan_in to scan_out"
  set index 0
  foreach item $chains {
    lassign $item clock chain
    set chain [end_off_synchroniser $chain $clock $sync_names]
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
        $qn connect $previous
      }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL"} {
      stage_error "port scan_out\[$index\] not found"
    }
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      remove_dangling_drivers $old
    }
    $out connect $previous
    set names [lmap flop $chain {[lindex $flop 0] getName}]
    puts $handle "chain $index $clock [llength $chain] $names"
    progress "chain $index on $clock: [llength $chain] flops, last [lindex $names end]"
    incr index
  }
  close $handle
  progress "stitched $index chains, written $chain_file"
}

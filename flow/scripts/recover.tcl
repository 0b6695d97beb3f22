# Threshold voltage recovery on the routed layout

set ::stage recover
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set ::clock_tree_built 1
set input [env_or INPUT_DB $::pnr_dir/5_route_eco.odb]
set output [env_or OUTPUT_DB $::pnr_dir/5_route_recover.odb]
load_corners $input
set block [ord::get_db_block]
set spef [env_or INPUT_SPEF [file rootname $input].spef]
# A trial on an unrouted database times on placement estimates.
if {$spef eq "placement"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  annotate_corners $spef
}
report_design_state recover_start

# Slower flavours of the same footprint
# A swap keeps every wire, so the layout needs no new route. Flip-flops, clock gates, the SRAMs and
# every cell on a clock net are left alone, so that the trees keep their loads and arrivals.
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
proc slower_flavour {master} {
  foreach {fast slow} $::slower {
    if {[string match *$fast $master]} {
      set target [string range $master 0 end-[string length $fast]]$slow
      if {[[ord::get_db] findMaster $target] ne "NULL" && [same_footprint $master $target]} {
        return $target
      }
      return ""
    }
  }
  return ""
}

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(ICG|SDF)} $master] || [slower_flavour $master] eq ""} {
    continue
  }
  set on_clock 0
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
    if {![$iterm isInputSignal]} {
      lappend pins [sta::find_pin [$iterm getName /]]
    }
  }
  if {!$on_clock && [llength $pins]} {
    lappend candidates [list $inst $pins]
  }
}
progress "[llength $candidates] cells have a slower flavour of the same footprint"

# Time the swaps on the extracted wires
# A swap marks the cell's nets for a new estimate, which would replace their extracted parasitics,
# so the SPEF is read again after each batch of swaps.
proc retime {} {
  if {$::spef eq "placement"} {
    estimate_parasitics -placement
  } else {
    annotate_corners $::spef
  }
}

# Worst setup slack over a cell's pins, in seconds
proc cell_slack {pins} {
  set worst 1.0
  foreach pin $pins {
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, [sta::time_ui_sta $slack])}]
    }
  }
  return $worst
}

proc flavour_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

# Swap in rounds of falling slack
# Each round swaps every cell whose slack is above the round's threshold. Paths with many swapped
# cells can then miss the margin, so each swap whose cell has fallen below it, or that loads a net
# of a path below it, is taken back until the worst slack is above the margin again.
set setup_margin [expr {[env_or RECOVER_SETUP_MARGIN 15] * 1e-12}]
set start_slack [sta::worst_slack_cmd max]
# Where the routed layout has less than the margin, the stage may take up to 1 ps of it, since a
# swapped load moves the paths of its driver by a fraction of a picosecond.
if {$start_slack - 1e-12 < $setup_margin} {
  set setup_margin [expr {$start_slack - 1e-12}]
}
progress [format "flavours before: %s; worst setup slack %.1f ps, margin %.1f ps" [flavour_counts] \
  [expr {$start_slack * 1e12}] [expr {$setup_margin * 1e12}]]
set start_hold [sta::worst_slack_cmd min]
set swapped {}
foreach threshold [env_or RECOVER_THRESHOLDS_PS {120 60 30}] {
  sta::worst_slack_cmd max
  set round {}
  foreach entry $candidates {
    lassign $entry inst pins
    set target [slower_flavour [[$inst getMaster] getName]]
    if {$target ne "" && [cell_slack $pins] > $threshold * 1e-12} {
      lappend round [list $inst $pins [[$inst getMaster] getName] $target]
    }
  }
  foreach item $round {
    replace_cell [[lindex $item 0] getName] [lindex $item 3]
  }
  retime
  set taken_back 0
  for {set pass 0} {$pass < 5 && [sta::worst_slack_cmd max] < $setup_margin} {incr pass} {
    # A swapped load changes the capacitance on the nets of a path that it is not on itself.
    set loads {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
      if {[get_property $path_end slack] >= [sta::time_sta_ui $setup_margin]} {
        continue
      }
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            dict set loads [[$iterm getInst] getName] 1
          }
        }
      }
    }
    set kept {}
    set back {}
    foreach item $round {
      if {[cell_slack [lindex $item 1]] < $setup_margin || [dict exists $loads [[lindex $item 0] getName]]} {
        lappend back $item
      } else {
        lappend kept $item
      }
    }
    foreach item $back {
      replace_cell [[lindex $item 0] getName] [lindex $item 2]
    }
    retime
    incr taken_back [llength $back]
    set round $kept
  }
  if {[sta::worst_slack_cmd max] < $setup_margin} {
    report_checks -path_delay max -format full_clock_expanded -digits 1 > $::report_dir/recover_failed.rpt
    stage_error [format "worst slack %.2f ps below the margin after the round at %d ps" \
      [expr {[sta::worst_slack_cmd max] * 1e12}] $threshold]
  }
  lappend swapped {*}$round
  progress [format "round at %d ps: %d swaps kept, %d taken back, worst setup slack %.1f ps" $threshold \
    [llength $round] $taken_back [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# Take back swaps behind slew or capacitance misses
# A slower driver can push the slew at its loads over the limit, so the driver of every pin that
# misses a limit is taken back.
set names {}
foreach item $swapped {
  dict set names [[lindex $item 0] getName] $item
}
set taken_back 0
for {set pass 0} {$pass < 3} {incr pass} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::report_dir/recover_electrical.rpt
  set handle [open $::report_dir/recover_electrical.rpt]
  set electrical [read $handle]
  close $handle
  set back {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s.*VIOLATED} $electrical] {
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin] != 1} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $sta_pin]
    foreach inst [list [$db_pin getInst] [driver_inst [$db_pin getNet]]] {
      if {$inst ne "" && [dict exists $names [$inst getName]]} {
        dict set back [$inst getName] 1
      }
    }
  }
  if {![dict size $back]} {
    break
  }
  dict for {name flag} $back {
    replace_cell $name [lindex [dict get $names $name] 2]
    dict unset names $name
  }
  incr taken_back [dict size $back]
  retime
}
set swapped [dict values $names]
progress "[llength $swapped] cells swapped to a slower flavour, $taken_back taken back for slew or capacitance"
progress "flavours after: [flavour_counts]"

report_design_state recover_end
set handle [open $::report_dir/recover_end_electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $handle]]
close $handle
if {[sta::worst_slack_cmd max] < $setup_margin || [sta::worst_slack_cmd min] < min(0.0, $start_hold) || $electrical} {
  stage_error "timing or electrical limits worse than at the start after recovery"
}
write_stage $output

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
# A swap keeps every wire, so the layout needs no new route. Clock cells, clock gates and the SRAMs
# are left alone, and so is any cell on a clock net, so that the trees keep their arrivals.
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
  if {[[$inst getMaster] isBlock] || [string match ICG* $master] || [slower_flavour $master] eq ""} {
    continue
  }
  set on_clock 0
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![string match SDF* $master]} {
      set on_clock 1
    }
    if {![$iterm isInputSignal] || [string match SDF* $master]} {
      lappend pins [sta::find_pin [$iterm getName /]]
    }
  }
  if {!$on_clock && [llength $pins]} {
    lappend candidates [list $inst $pins]
  }
}
progress "[llength $candidates] cells have a slower flavour of the same footprint"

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
# cells can then miss the margin, so each swap whose cell has fallen below it is taken back until
# the worst slack is above the margin again.
set setup_margin [expr {[env_or RECOVER_SETUP_MARGIN 15] * 1e-12}]
set start_slack [sta::worst_slack_cmd max]
if {$start_slack < $setup_margin} {
  set setup_margin $start_slack
}
progress [format "flavours before: %s; worst setup slack %.1f ps, margin %.1f ps" [flavour_counts] \
  [expr {$start_slack * 1e12}] [expr {$setup_margin * 1e12}]]
set start_hold [sta::worst_slack_cmd min]
set swapped {}
foreach threshold [env_or RECOVER_THRESHOLDS_PS {200 120 80 50 35}] {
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
  set taken_back 0
  for {set pass 0} {$pass < 20 && [sta::worst_slack_cmd max] < $setup_margin} {incr pass} {
    set kept {}
    set back {}
    foreach item $round {
      if {[cell_slack [lindex $item 1]] < $setup_margin} {
        lappend back $item
      } else {
        lappend kept $item
      }
    }
    foreach item $back {
      replace_cell [[lindex $item 0] getName] [lindex $item 2]
    }
    incr taken_back [llength $back]
    set round $kept
  }
  if {[sta::worst_slack_cmd max] < $setup_margin} {
    stage_error "worst slack below the margin after the round at $threshold ps"
  }
  lappend swapped {*}$round
  progress [format "round at %d ps: %d swaps kept, %d taken back, worst setup slack %.1f ps" $threshold \
    [llength $round] $taken_back [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# Take back swaps behind slew or capacitance misses
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $::report_dir/recover_electrical.rpt
set handle [open $::report_dir/recover_electrical.rpt]
set electrical [read $handle]
close $handle
set taken_back 0
foreach item $swapped {
  lassign $item inst pins master
  foreach pin $pins {
    if {[string first "[get_full_name $pin] " $electrical] >= 0} {
      replace_cell [$inst getName] $master
      incr taken_back
      break
    }
  }
}
progress "[llength $swapped] cells swapped to a slower flavour, $taken_back taken back for slew or capacitance"
progress "flavours after: [flavour_counts]"

report_design_state recover_end
if {[sta::worst_slack_cmd max] < $setup_margin || [sta::worst_slack_cmd min] < min(0.0, $start_hold)} {
  stage_error "timing worse than the margin after recovery"
}
write_stage $output

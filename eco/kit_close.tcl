# Last setup misses of the kit update

set ::stage kit_close
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts eco_common.tcl]

foreach name {SLOW_LIB_FILES FAST_LIB_FILES RC_TCL RCX_RULES BANNED_CELLS INPUT_SPEF} {
  if {[env_or $name ""] eq ""} {
    stage_error "$name is not set; run make kit-update first"
  }
}
set ::clock_tree_built 1
set input [env_or INPUT_DB $::pnr_dir/kit_update.odb]
load_corners $input
set block [ord::get_db_block]
set output [env_or OUTPUT_DB $::pnr_dir/kit_close.odb]
annotate_corners $::env(INPUT_SPEF)
report_design_state kit_close_start

set file [open $::env(BANNED_CELLS)]
set banned {}
foreach line [split [read $file] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    dict set banned $line 1
  }
}
close $file

# The next faster flavour of a cell, if it is allowed and has the same footprint
proc faster_flavour {master banned} {
  foreach {slow fast} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slow $master]} {
      set target [string range $master 0 end-[string length $slow]]$fast
      if {![dict exists $banned $target] && [[ord::get_db] findMaster $target] ne "NULL"
          && [same_footprint $master $target]} {
        return $target
      }
      return ""
    }
  }
  return ""
}

# Swap threshold flavours along the worst path
# The router left a few picoseconds of setup on the updated wires. A faster flavour of the same
# footprint keeps every wire and patch, so the layout needs no reroute. One gate of the worst path,
# the one with the largest delay, is swapped in each round.
set margin [expr {[env_or SETUP_MARGIN 2] * 1e-12}]
set swapped {}
for {set round 0} {$round < [env_or CLOSE_ROUNDS 40]} {incr round} {
  set slack [sta::worst_slack_cmd max]
  if {$slack >= $margin} {
    break
  }
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set best ""
  set best_delay -1.0
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set delay [expr {$arrival - $previous_arrival}]
    set previous_arrival $arrival
    if {$inst eq "NULL" || [$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match ICG* $master]} {
      continue
    }
    if {[faster_flavour $master $banned] ne "" && $delay > $best_delay} {
      set best $inst
      set best_delay $delay
    }
  }
  if {$best eq ""} {
    progress [format "worst slack %.1f ps, and no gate of the worst path has a faster flavour" [expr {$slack * 1e12}]]
    break
  }
  set master [[$best getMaster] getName]
  set target [faster_flavour $master $banned]
  replace_cell [$best getName] $target
  lappend swapped [$best getName]
  progress [format "worst slack %.1f ps: %s from %s to %s" [expr {$slack * 1e12}] [$best getName] $master $target]
}
report_design_state kit_close_end

progress "[llength $swapped] gates swapped to a faster flavour, no wire changed"
write_stage $output
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  stage_error "setup or hold is still missed after the swaps"
}

# Late kit update on the frozen layout

set ::stage kit_update
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts eco_common.tcl]

# The session reads the updated Liberty, wire capacitance and extraction rules that eco/kit_update.py
# wrote, through SLOW_LIB_FILES, FAST_LIB_FILES, RC_TCL and RCX_RULES, and the frozen layout's
# parasitics under the new rules through INPUT_SPEF.
foreach name {SLOW_LIB_FILES FAST_LIB_FILES RC_TCL RCX_RULES BANNED_CELLS INPUT_SPEF} {
  if {[env_or $name ""] eq ""} {
    stage_error "$name is not set; run make kit-update first"
  }
}
set ::clock_tree_built 1
load_corners [env_or INPUT_DB $::project_dir/build/final/bottrop_clu.odb]
set block [ord::get_db_block]
set output [env_or OUTPUT_DB $::pnr_dir/kit_update.odb]
set rules $::env(RCX_RULES)

set file [open $::env(BANNED_CELLS)]
set banned {}
foreach line [split [read $file] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    dict set banned $line 1
  }
}
close $file
if {[dict size $banned] == 0} {
  stage_error "no banned cells read from $::env(BANNED_CELLS)"
}
progress "[dict size $banned] cells banned by the update"

# Time the frozen wires under the new capacitance
# The SPEF comes from a session of its own, because extracting here would drop the router's patch
# wires of every net that is not rerouted.
annotate_corners $::env(INPUT_SPEF)
report_clock_arrivals kit_start
report_design_state kit_start

remove_fillers
set_routing_layers -signal $::pnr(min_layer)-$::pnr(max_layer) -clock $::pnr(min_clock_layer)-$::pnr(max_layer)
global_route -start_incremental
set snapshot [eco_snapshot]

# Replace the banned cells
# A drive-1 register or latch takes the drive-2 cell of its flavour, which is one site wider and
# uses the free site that the frozen placement kept to its right. A banned SLVT gate takes the LVT
# cell of the same function, whose footprint is the same, so its wires stay.
# The first allowed cell of drive 2 in the same flavour, or else of the same drive in LVT
proc replacement {master banned} {
  set candidates {}
  if {[regexp {^(.*)x1(_ASAP7_75t_(R|L|SL))$} $master -> base suffix]} {
    lappend candidates ${base}x2$suffix
  }
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    lappend candidates ${base}_ASAP7_75t_L
  }
  foreach candidate $candidates {
    if {![dict exists $banned $candidate] && [[ord::get_db] findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $banned $master]} {
    continue
  }
  set target [replacement $master $banned]
  if {$target eq ""} {
    stage_error "no allowed replacement for [$inst getName] ($master)"
  }
  dict lappend swaps "$master $target" [$inst getName]
}
# A mirrored cell keeps its origin on the right edge and would grow to the left, so every replaced cell
# is set back to its lower-left corner.
dict for {pair names} $swaps {
  lassign $pair master target
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    replace_cell $name $target
    $inst setLocation $x $y
  }
  progress "[llength $names] $master replaced by $target"
}
check_placement -verbose
progress "banned cells replaced in place"

# Repair under the new capacitance
# The frozen wires' parasitics stand in for those of the swapped pins. Setup is repaired by threshold
# voltage swaps, which keep every cell in its place, and hold by buffers. A larger cell could push a
# frozen neighbour aside, and pin swaps are misjudged on SPEF parasitics. The updated Liberty marks
# the banned cells dont_use. The repair runs only where the swapped layout misses a limit.
report_design_state kit_swapped
set file [open $::report_dir/kit_swapped_electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $file]]
close $file
set slow_leaves [dict size [slow_clock_leaves [expr {[env_or CLOCK_PIN_SLEW_PS 80] * 1e-12}]]]
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 || $electrical > 0 || $slow_leaves > 0} {
  upsize_slow_leaves
  # The swaps ran outside the resizer, so the SPEF is read again before it starts (EST-0104).
  annotate_corners $::env(INPUT_SPEF)
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin [env_or SETUP_MARGIN 5] -repair_tns 100 -max_utilization 85 \
    -sequence [env_or SETUP_MOVES vt_swap] -skip_last_gasp
  repair_timing -hold -hold_margin [env_or HOLD_MARGIN 10] -max_buffer_percent 10 -max_utilization 85
  eco_legalize $snapshot
} else {
  progress "setup, hold, electrical and clock-pin slew limits met after the swap, no repair"
}

# Reroute what changed
lassign [eco_reroute [eco_touched_nets $snapshot] kit] markers antenna_nets

# Count what is left of the ban
set left 0
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    incr left
  }
}
progress "$left banned instances left"

# Time the result
write_stage $output
extract_corners kit_end $rules
report_clock_arrivals kit_end
report_design_state kit_end
if {$left > 0} {
  stage_error "$left banned instances are left"
}
if {$markers > 0 || $antenna_nets > 0 || ![design_is_routed]} {
  stage_error "routing is not clean after the update"
}

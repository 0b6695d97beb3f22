# Clock tree

set ::stage cts
source [file join [file dirname [file normalize [info script]]] common.tcl]

set input [env_or INPUT_DB $::pnr_dir/4_place.odb]
load_corners $input
estimate_parasitics -placement
report_corner_slack place

set block [ord::get_db_block]

# Detach the SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers, so
# their clock pins stay off the tree and are hung on a register leaf afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set lib_pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
    if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_clock]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
progress "detached [llength $sram_clock_pins] SRAM clock pins"

# Root buffer at each clock port
# The tree builder starts from the middle of the sinks, so a strong buffer is placed on the pin first.
set root_master [env_or CTS_ROOT_BUFFER BUFx24_ASAP7_75t_L]
estimate_parasitics -placement
foreach clock_port {clk pclk} {
  set bterm [$block findBTerm $clock_port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$bterm getNet]
  set dbu [$block getDbUnitsPerMicron]
  set root [insert_buffer -buffer_cell $root_master -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${clock_port}_root -net_name ${clock_port}_root_net]
  progress "root buffer [get_full_name $root] on $clock_port"
}
detailed_placement
progress "root buffers placed at the clock ports"

# Build the trees
repair_clock_inverters
set tree_buffers [env_or CTS_BUFFERS {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf [lindex $tree_buffers 0] \
  -sink_clustering_enable \
  -sink_clustering_size [env_or CTS_CLUSTER_SIZE 24] \
  -sink_clustering_max_diameter [env_or CTS_CLUSTER_DIAMETER 40] \
  -repair_clock_nets \
  -dont_use_dummy_load
progress "trees built"

# Hang each SRAM on the register tree
# The SRAM gets a buffer of its own, fed one level above the nearest free leaf buffer, so that it starts
# early and the balancing below can delay it to the registers' arrival.
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Leaf buffers below a net, through buffers only, so that gated branches are left out
proc clock_leaf_drivers {net} {
  set register_pins {}
  foreach pin [register_clock_pins] {
    dict set register_pins [sta::sta_to_db_pin $pin] 1
  }
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set output_net [$output getNet]
        lappend pending $output_net
        foreach load [$output_net getITerms] {
          if {[dict exists $register_pins $load]} {
            dict set leaves [$inst getName] $inst
            break
          }
        }
      }
    }
  }
  return [dict values $leaves]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
# The SRAM clock pins load a buffer with about 25 fF each, so it is one size above the leaf buffers.
set sram_buffer [env_or CTS_SRAM_BUFFER BUFx16f_ASAP7_75t_L]
set sram_buffers {}
foreach entry $sram_clock_pins {
  lassign $entry iterm old_net
  set inst [$iterm getInst]
  set name [$inst getName]
  # One buffer serves both clock pins of a buffer RAM.
  if {![dict exists $sram_buffers $name]} {
    lassign [box_center [$iterm getBBox]] pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_drivers [$block findNet $old_net]] {
      lassign [box_center [$leaf getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      stage_error "no register leaf buffer found for $name"
    }
    set feed_net [[input_iterm $best] getNet]
    set parent [driver_inst $feed_net]
    if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
      set feed_net [[input_iterm $parent] getNet]
    }
    set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer] clkbuf_sram_[dict size $sram_buffers]]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_[dict size $sram_buffers]]
    $net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $feed_net
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $net
      }
    }
    dict set sram_buffers $name [list $buffer $net]
    progress "$name hung on [$feed_net getName] beside [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
  }
  $iterm connect [lindex [dict get $sram_buffers $name] 1]
}
global_connect
detailed_placement
check_placement -verbose
progress "hung [llength $sram_clock_pins] SRAM clock pins on the register trees"

# Balance the branches
# The tree builder leaves each clock gate's branch up to 60 ps off the free registers, and the SRAM
# buffers start a level early. Buffers ahead of each early branch head bring its mean arrival at the
# slow corner to that of the free registers of its clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc gate_of {iterm} {
  while {1} {
    set driver [driver_inst [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [input_iterm $driver]
  }
}

# The arrival search reads paths only after a timing update, which the worst slack forces.
proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      set total [expr {$total + [dict get $corners $corner]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

set branches {}
set branch_sinks {}
set free {}
sta::worst_slack_cmd max
foreach pin [register_clock_pins] {
  set gate [gate_of [sta::sta_to_db_pin $pin]]
  set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]] 0]
  if {$clock eq ""} {
    continue
  }
  if {$gate eq ""} {
    dict lappend free $clock $pin
  } else {
    dict set branches [$gate getName] clock $clock
    dict set branches [$gate getName] head [get_pins [$gate getName]/CLK]
    dict lappend branch_sinks [$gate getName] $pin
  }
}
dict for {name entry} $sram_buffers {
  set buffer [lindex $entry 0]
  set sinks [get_pins -of_objects [get_nets [[lindex $entry 1] getName]] -filter "direction==input"]
  set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [[lindex $sinks 0] vertices] 0] rise]] 0]
  dict set branches [$buffer getName] clock $clock
  dict set branches [$buffer getName] head [get_pins [$buffer getName]/A]
  dict set branch_sinks [$buffer getName] $sinks
}

set delay_cell [env_or CTS_DELAY_BUFFER BUFx2_ASAP7_75t_L]
set tolerance [expr {[env_or CTS_BALANCE_PS 8] * 1e-12}]
set inserted 0
dict for {clock pins} $free {
  set target($clock) [mean_arrival $pins slow]
  progress [format "free registers of %s arrive at %.1f ps" $clock [expr {$target($clock) * 1e12}]]
}
dict for {name branch} $branches {
  set clock [dict get $branch clock]
  if {![info exists target($clock)]} {
    continue
  }
  set head [dict get $branch head]
  set sinks [dict get $branch_sinks $name]
  set before [mean_arrival $sinks slow]
  set mean $before
  set added 0
  while {$mean < $target($clock) - $tolerance && $added < 8} {
    set head_inst [[sta::sta_to_db_pin $head] getInst]
    lassign [box_center [$head_inst getBBox]] x y
    insert_buffer -buffer_cell $delay_cell -load_pins $head \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkdelay -net_name clkdelay_net
    incr added
    set mean [mean_arrival $sinks slow]
  }
  incr inserted $added
  progress [format "branch %s: %d sinks, %.1f ps to %.1f ps with %d buffers" $name [llength $sinks] \
    [expr {$before * 1e12}] [expr {$mean * 1e12}] $added]
}

# Balance the leaves
# Leaf buffers inside a tree still spread by up to 50 ps, so each early leaf gets buffers ahead of it,
# one for every step of delay that it lacks. All leaves are measured before any buffer goes in.
set step [expr {[env_or CTS_DELAY_STEP_PS 20] * 1e-12}]
sta::worst_slack_cmd max
set leaves {}
foreach pin [register_clock_pins] {
  set driver [driver_inst [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    dict lappend leaves [$driver getName] $pin
  }
}
set plan {}
dict for {name pins} $leaves {
  set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [[lindex $pins 0] vertices] 0] rise]] 0]
  if {$clock eq "" || ![info exists target($clock)]} {
    continue
  }
  set count [expr {int(round(($target($clock) - [mean_arrival $pins slow]) / $step))}]
  if {$count > 0} {
    dict set plan $name $count
  }
}
set leaf_buffers 0
dict for {name count} $plan {
  set leaf [$block findInst $name]
  lassign [box_center [$leaf getBBox]] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkdelay -net_name clkdelay_net
  }
  incr leaf_buffers $count
}
incr inserted $leaf_buffers
progress "$leaf_buffers buffers ahead of [dict size $plan] of [dict size $leaves] leaves"

detailed_placement
check_placement -verbose
progress "$inserted balancing buffers inserted"

# Stitch the scan chains again by clock leaf
# Shift neighbours on one leaf see next to no skew, so their shift paths need no hold buffers.
if {[env_or SCAN_ORDER_BY_LEAF 1]} {
  source $::script_dir/scan.tcl
  source $::script_dir/scan_order.tcl
  scan_reorder_by_leaf $::pnr_dir/scan_chains_cts.txt
}

# Time against the built tree
# Re-reading the constraints moves the port budgets to the mean register arrival of the tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals cts_unrepaired
report_clock_skew -setup -digits 1
report_design_state cts_unrepaired

# Repair setup and hold at both corners
set setup_margin [env_or SETUP_MARGIN 10]
set hold_margin [env_or HOLD_MARGIN 10]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -max_utilization 80 -verbose
report_design_state cts_repaired

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals cts

# Compare registers behind clock gates with free ones
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set groups {}
  dict for {pin corners} $pins {
    set group [expr {[gate_of [sta::sta_to_db_pin $pin]] ne "" ? "gated" : "free"}]
    dict for {corner time} $corners {
      dict lappend groups "$group $corner" $time
    }
  }
  dict for {key values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
    progress [format "cts %s %s registers at %s: %d, mean arrival %.1f ps" $clock {*}$key [llength $values] $mean]
  }
}

foreach entry $sram_clock_pins {
  set name [[lindex $entry 0] getName /]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise] {
    set text {}
    dict for {corner time} $corners {
      lappend text "$corner [format %.1f [expr {$time * 1e12}]] ps"
    }
    progress "cts $name $clock arrival: [join $text {, }]"
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_state cts
report_cell_usage

write_stage $::pnr_dir/4_cts.odb

# Scan chain order by clock leaf, after the clock tree
#
# The placement stage stitches the chains by place before any tree exists, so neighbours on a chain
# often hang on different leaves, and every such shift path needs hold buffers for the skew between
# them. Once the tree is built, each chain is stitched again: the core flops are cut into the same
# number of chains of equal length from west to east, whole leaves at a time where the lengths allow,
# each chain visits its leaves up its west half and down its east half, so that both ends face the
# scan pins on the south edge, and within a leaf it goes from each flop to the nearest one left.
# Chains, ports, clocks and lengths stay those of the placement stage; only the order changes.

# Driver of a flop's clock pin: a leaf buffer, a clock gate or a balancing buffer
proc scan_leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc scan_centroid {flops} {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 1]}]
    set y [expr {$y + [lindex $flop 2]}]
  }
  set count [llength $flops]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Visit the flops of one leaf from the one nearest to (x, y), each time to the nearest one left.
proc scan_order_leaf {flops x y} {
  set ordered {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend ordered $flop
    lassign $flop inst x y
  }
  return $ordered
}

# Order the leaf groups of one chain up its west half and down its east half, then the flops of
# each group by place; the chain starts at its south-west end.
proc scan_order_chain {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centres {}
  dict for {leaf members} $groups {
    lappend centres [concat [list $leaf] [scan_centroid $members]]
  }
  set xs [lsort -real [lmap item $centres {lindex $item 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach item $centres {
    if {[llength $centres] > 1 && [lindex $item 1] >= $middle} {
      lappend east $item
    } else {
      lappend west $item
    }
  }
  set visits [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]]
  set first [lindex $visits 0]
  set x [lindex $first 1]
  set y 0.0
  set ordered {}
  foreach item $visits {
    set part [scan_order_leaf [dict get $groups [lindex $item 0]] $x $y]
    lappend ordered {*}$part
    lassign [lindex $part end] inst x y
  }
  return $ordered
}

# Cut flops sorted by leaf centroid into chains of equal length; a leaf is split only at a cut.
proc scan_cut_chains {flops count} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centres {}
  dict for {leaf members} $groups {
    lappend centres [list $leaf {*}[scan_centroid $members]]
  }
  set sequence {}
  foreach item [lsort -real -index 1 $centres] {
    lappend sequence {*}[lsort -real -index 1 [dict get $groups [lindex $item 0]]]
  }
  set total [llength $sequence]
  set chains {}
  set first 0
  for {set i 0} {$i < $count} {incr i} {
    set last [expr {($i + 1) * $total / $count}]
    lappend chains [lrange $sequence $first [expr {$last - 1}]]
    set first $last
  }
  return $chains
}

# The net that feeds a shift input, and the instances of the buffers between a net and its scan port
proc scan_shift_net {inst} {
  return [[$inst findITerm SI] getNet]
}

# Stitch every chain again by leaf; returns the number of shift hops that stay on one leaf.
proc scan_reorder_by_leaf {chain_file} {
  set block [scan_block]
  set sync_names [synchroniser_names]

  # Chains as stitched: follow each from its scan_in port through SI and QN.
  set old {}
  for {set index 0} {$index < $::pnr(scan_chains)} {incr index} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set seen {}
    while {1} {
      set next ""
      set pending [list $net]
      while {[llength $pending] && $next eq ""} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
            break
          }
          if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
          }
        }
      }
      if {$next eq ""} {
        break
      }
      if {[dict exists $seen [$next getName]]} {
        stage_error "chain $index loops at [$next getName]"
      }
      dict set seen [$next getName] 1
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    if {![llength $flops]} {
      stage_error "chain $index has no flop"
    }
    # The port's buffer chain ends on the net that feeds the first SI, and starts on the last QN.
    set in_net [scan_shift_net [lindex $flops 0]]
    set out_net [[[lindex $flops end] findITerm QN] getNet]
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set out_load ""
    foreach iterm [$out_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set follow [[$inst findITerm Y] getNet]
        for {set depth 0} {$depth < 16 && $follow ne "NULL"} {incr depth} {
          if {[llength [$follow getBTerms]] && [[lindex [$follow getBTerms] 0] getName] eq "scan_out\[$index\]"} {
            set out_load $iterm
            break
          }
          set buffer ""
          foreach load [$follow getITerms] {
            if {[$load isInputSignal] && [regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
              set buffer [$load getInst]
            }
          }
          if {$buffer eq ""} {
            break
          }
          set follow [[$buffer findITerm Y] getNet]
        }
      }
      if {$out_load ne ""} {
        break
      }
    }
    if {$out_load eq "" && [lsearch -exact [lmap b [$out_net getBTerms] {$b getName}] "scan_out\[$index\]"] < 0} {
      stage_error "chain $index: scan_out\[$index\] not reached from [[lindex $flops end] getName]"
    }
    dict set old $index [list $flops $in_net $out_load $out_net]
  }

  # Group by clock and leaf, then cut and order.
  set clocks {}
  dict for {index entry} $old {
    set clock [expr {$index == $::pnr(scan_apb_chain) ? $::pnr(scan_apb_clock) : $::pnr(scan_core_clock)}]
    foreach inst [lindex $entry 0] {
      lassign [$inst getLocation] x y
      dict lappend clocks $clock [list $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}] [scan_leaf_of $inst]]
    }
  }
  set core_count [expr {$::pnr(scan_chains) - 1}]
  set chains [lmap part [scan_cut_chains [dict get $clocks $::pnr(scan_core_clock)] $core_count] {
    scan_order_chain $part
  }]
  set chains [linsert $chains $::pnr(scan_apb_chain) [scan_order_chain [dict get $clocks $::pnr(scan_apb_clock)]]]

  # Disconnect every shift input, then stitch the new order.
  set dangling {}
  dict for {index entry} $old {
    foreach inst [lindex $entry 0] {
      set si [$inst findITerm SI]
      set net [$si getNet]
      $si disconnect
      dict set dangling [$net getName] $net
    }
  }
  set same 0
  set hops 0
  set handle [open $chain_file w]
  puts $handle "# Scan chains written by flow/scripts/scan_order.tcl after the clock tree: chain, clock, length, flops from scan_in to scan_out"
  set index 0
  foreach chain $chains {
    set clock [expr {$index == $::pnr(scan_apb_chain) ? $::pnr(scan_apb_clock) : $::pnr(scan_core_clock)}]
    set chain [end_off_synchroniser $chain $clock $sync_names]
    lassign [dict get $old $index] old_flops in_net out_load out_net
    set previous $in_net
    set previous_leaf ""
    foreach flop $chain {
      lassign $flop inst x y leaf
      [$inst findITerm SI] connect $previous
      if {$previous_leaf ne ""} {
        incr hops
        if {$leaf eq $previous_leaf} {
          incr same
        }
      }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
    }
    if {$out_load ne ""} {
      $out_load disconnect
      $out_load connect $previous
    } elseif {$previous ne $out_net} {
      set bterm [$block findBTerm "scan_out\[$index\]"]
      $bterm disconnect
      $bterm connect $previous
    }
    set names [lmap flop $chain {[lindex $flop 0] getName}]
    puts $handle "chain $index $clock [llength $chain] $names"
    incr index
  }
  close $handle

  # Buffers that fed only the old shift inputs now drive nothing.
  set removed 0
  dict for {name net} $dangling {
    if {[$block findNet $name] eq "NULL"} {
      continue
    }
    set driver [driver_inst $net]
    set driver_name [expr {$driver eq "" ? "" : [$driver getName]}]
    remove_dangling_drivers $net
    if {$driver_name ne "" && [$block findInst $driver_name] eq "NULL"} {
      incr removed
    }
  }
  progress "scan chains stitched by leaf: $same of $hops shift hops on one leaf, $removed idle buffers removed, written $chain_file"
  return [list $same $hops]
}

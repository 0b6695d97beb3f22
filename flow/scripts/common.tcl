# Two-corner session set-up

source [file join [file dirname [file normalize [info script]]] load.tcl]

set ::corners {slow fast}
set ::corner_kit_name {slow SS fast FF}

proc corner_liberty_files {corner} {
  # An ECO names its own copy of the kit's Liberty here, one list a corner.
  set variable [string toupper $corner]_LIB_FILES
  set libs [env_or $variable ""]
  if {$libs ne ""} {
    return $libs
  }
  set kit [dict get $::corner_kit_name $corner]
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  # The SRAMs have a typical view only, so it stands in at both corners.
  lappend libs $lib_dir/$::pnr(geometry_master).lib $lib_dir/$::pnr(buffer_master).lib
  return $libs
}

proc read_corner_liberty {corners} {
  if {[file exists $::platform_dir/liberty_suppressions.tcl]} {
    source $::platform_dir/liberty_suppressions.tcl
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [corner_liberty_files $corner] {
      if {![file exists $lib]} {
        stage_error "Liberty file $lib not found"
      }
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  progress "Liberty read for corners $corners"
}

# Read a layout database with its Liberty, constraints and wire models.
proc load_corners {odb {corners {slow fast}}} {
  if {![file exists $odb]} {
    stage_error "input database $odb not found"
  }
  read_db $odb
  read_corner_liberty $corners
  set_cell_rules
  keep_flop_headroom
  read_constraints
  set_parasitics
  # Clock wires run on M5, whose resistance is a third of the platform's clock estimate.
  set_wire_rc -clock -layer M5
  progress "loaded $odb"
}

# Worst slack and total negative slack for each corner, in ps
proc report_corner_slack {label} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach {side check} {max setup min hold} {
      set worst [sta::format_time [sta::worst_slack_scene $scene $side] 1]
      set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
      progress "$label $name $check: worst slack $worst ps, total negative slack $total ps"
    }
  }
}

proc report_design_state {label} {
  report_corner_slack $label
  foreach name [sta::scenes] {
    report_checks -path_delay max -scenes $name -format full_clock_expanded -digits 1 \
      > $::report_dir/${label}_setup_$name.rpt
    report_checks -path_delay min -scenes $name -format full_clock_expanded -digits 1 \
      > $::report_dir/${label}_hold_$name.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $::report_dir/${label}_electrical.rpt
  set file [open $::report_dir/${label}_electrical.rpt]
  set violations [regexp -all {VIOLATED} [read $file]]
  close $file
  progress "$label electrical: $violations slew, capacitance or fanout violations"
}

# Insertion delay and spread of the register clock arrivals, for each clock and corner
proc report_clock_arrivals {label} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      progress [format "%s %s %s: %d registers, insertion delay %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
        $label $clock $corner [llength $values] [expr {$low * 1e12}] [expr {$high * 1e12}] \
        [expr {$mean * 1e12}] [expr {($high - $low) * 1e12}]]
    }
  }
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# An SRAM's Liberty can declare registers, so SRAM clock pins are left out by hand.
proc register_clock_pins {} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

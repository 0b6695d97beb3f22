# Session set-up for the layout stages

set ::script_dir  [file dirname [file normalize [info script]]]
set ::project_dir [file dirname [file dirname $::script_dir]]
source $::script_dir/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc progress {text} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $::stage: $text"
}

proc stage_error {text} {
  puts "ERROR $::stage: $text"
  error "$::stage: $text"
}

set ::platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set ::pnr_dir      [file normalize [env_or PNR_DIR $::project_dir/build/pnr]]
set ::report_dir   $::pnr_dir/reports
file mkdir $::pnr_dir $::report_dir

# Pin the thread count so that runs repeat and the machine stays shared.
set ::threads [expr {min([env_or THREADS $::pnr(threads)], 8)}]
set_thread_count $::threads
set ::route_threads [expr {min([env_or ROUTE_THREADS $::pnr(route_threads)], 14)}]
progress "threads $::threads ($::route_threads in detailed routing), output $::pnr_dir"

# Run the detailed router on its own pinned thread count.
proc detailed_route_pinned {args} {
  set_thread_count $::route_threads
  set status [catch {detailed_route {*}$args} result options]
  set_thread_count $::threads
  return -options $options $result
}

# read the kit
proc read_kit_lefs {} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/$::pnr(geometry_master).lef
  read_lef $lef_dir/$::pnr(buffer_master).lef
}

proc read_kit_liberty {} {
  # An ECO names its own copy of the kit's Liberty here.
  set libs [env_or LIB_FILES ""]
  if {$libs eq ""} {
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt {RVT LVT SLVT} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
    }
    lappend libs $lib_dir/$::pnr(geometry_master).lib $lib_dir/$::pnr(buffer_master).lib
  }
  if {[file exists $::platform_dir/liberty_suppressions.tcl]} {
    source $::platform_dir/liberty_suppressions.tcl
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# Keep the threshold-voltage mix of synthesis and the platform's dont-use list.
proc set_cell_rules {} {
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict set used $vt 1
    }
  }
  set patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
  foreach vt {R L SL} {
    if {![dict exists $used $vt]} {
      lappend patterns *_ASAP7_75t_$vt
    }
  }
  lappend patterns {*}[env_or DONT_USE_CELLS ""]
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
  progress "threshold flavours in the netlist: [lsort [dict keys $used]]"
}

# Leave one site right of every drive-1 scan flop for its drive-2 replacement at the kit update.
# Padding is not kept in the database, so every stage that legalises calls this first.
proc keep_flop_headroom {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^SDFHx1_ASAP7_75t_} [$master getName]]} {
        lappend masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $masters -right $::pnr(flop_padding)
  progress "padding of $::pnr(flop_padding) site right of [join $masters {, }]"
}

proc set_parasitics {} {
  source [env_or RC_TCL $::platform_dir/setRC.tcl]
  # M8 and M9 carry only supply; values from the kit's extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Fail on any object that the constraints name and the design lacks.
proc read_constraints {} {
  set sdc [env_or SDC_FILE $::project_dir/constraints/bottrop_clu_flow.sdc]
  if {$sdc eq "" || ![file exists $sdc]} {
    stage_error "constraints file '$sdc' not found (set SDC_FILE)"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    stage_error "read_sdc $sdc: $message"
  }
  set misses [regexp -all -line {^.*(not found|matched no|no (ports|pins|cells|nets|clocks) match).*$} $log]
  if {$misses} {
    stage_error "$misses constraint(s) match nothing in $sdc"
  }
  progress "read $sdc"
}

proc load_stage {odb} {
  if {![file exists $odb]} {
    stage_error "input database $odb not found"
  }
  read_db $odb
  read_kit_liberty
  set_cell_rules
  read_constraints
  set_parasitics
  progress "loaded $odb"
}

proc write_stage {odb} {
  write_db $odb
  progress "wrote $odb"
}

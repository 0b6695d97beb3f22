# Power grid stage

set ::stage pdn
source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage [env_or IN_DB $::pnr_dir/2_floorplan.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 pairs, and so their stacks up to M8, stand on free M7 tracks: two pairs in every 84 tracks, at a
# quarter and three quarters of the free span between two reserved bands.
set m7 [$tech findLayer $::pnr(reserved_layer)]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_pitch
set m7_origin [expr {$m7_origin / 1000.0}]
set m7_pitch [expr {$m7_pitch / 1000.0}]
set period $::pnr(reserved_period)
set free [expr {$period - $::pnr(reserved_tracks)}]
set m5_width 0.12
set m5_pair [expr {3 * $m7_pitch}]
set m5_pitch [expr {$period * $m7_pitch}]
set m5_offsets {}
foreach quarter {1 3} {
  set track [expr {$::pnr(reserved_tracks) + $quarter * $free / 4 - 1}]
  while {$m7_origin + $track * $m7_pitch < $core_x0 + 0.5} {
    incr track $period
  }
  lappend m5_offsets [expr {$m7_origin + $track * $m7_pitch - $core_x0}]
}

# The mesh pitch of 10.8 um keeps the static drop of the estimate near 1.5 %; 21.6 um gave over 4 %.
set m6_offset 0.513
set m6_pitch 5.4
set mesh_width 1.6
set mesh_pitch [expr {2 * $m6_pitch}]
set m8_offset [expr {$m6_offset + 0.672 + ($m6_pitch - 0.672 - $mesh_width) / 2}]
progress [format "M5 pairs every %.3f um from x = %s, mesh pitch %.1f um" $m5_pitch \
  [join [lmap offset $m5_offsets {format %.3f [expr {$offset + $core_x0}]}] " and "] $mesh_pitch]

# pdngen counts a strap's offset to its centre.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach offset $m5_offsets {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pair - $m5_width}] \
    -pitch $m5_pitch -offset $offset -starts_with POWER
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# A stack from M5 to M8 as one array leaves an M6 piece as tall as the M8 strap, and M6 may be at most
# 640 nm tall. Split cuts give each cut its own 54 nm landing on M6 and M7, 120 nm apart, which keeps the
# drop estimate of full arrays (2.2 %). Arrays cut to four rows would double it.
set stack_cuts {-cut_pitch {0.08 0.08} -split_cuts {M6 0.12 M7 0.12}}
add_pdn_connect -grid core -layers {M5 M8} {*}$stack_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memory grids: M5 pairs across each memory to its M4 supply bars and up to M8, every 1.344 um over a
# buffer RAM (4.3 mA on 8.36 um) and every 2.688 um over a geometry RAM. pdngen leaves out the stacks
# that would land in a reserved band.
foreach {master pitch_tracks} [list $::pnr(geometry_master) 42 $::pnr(buffer_master) 21] {
  set phases {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set x0 [[$inst getBBox] xMin]
      dict set phases [expr {($x0 - round($m7_origin * 1000)) % round($m7_pitch * 1000)}] $x0
    }
  }
  if {[dict size $phases] != 1} {
    stage_error "$master instances stand at [dict size $phases] phases to the M7 tracks"
  }
  set x0 [expr {[lindex [dict values $phases] 0] / 1000.0}]
  set track [expr {int(ceil(($x0 + 0.4 - $m7_origin) / $m7_pitch))}]
  set offset [expr {$m7_origin + $track * $m7_pitch - $x0}]
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -halo [lrepeat 4 $::pnr(halo)]
  add_pdn_stripe -grid $master -layer M5 -width $m5_width -spacing [expr {$m5_pair - $m5_width}] \
    -pitch [expr {$pitch_tracks * $m7_pitch}] -offset $offset -starts_with POWER
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M5 M8} {*}$stack_cuts
}

pdngen
progress "grid built"

# Every M7 landing sits on a track outside the reserved bands, and M7 has no strap.
set track_origin [expr {round($m7_origin * 1000)}]
set track_pitch [expr {round($m7_pitch * 1000)}]
set landings 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      # Split cuts add a short piece of M7 over each cut, which is held to the same tracks.
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] ne $::pnr(reserved_layer)} {
          continue
        }
        if {[$sbox yMax] - [$sbox yMin] > 1000} {
          stage_error "$name has a strap on $::pnr(reserved_layer)"
        }
        set boxes [list [list 0 $sbox]]
      } else {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {$via eq "NULL"} {
          continue
        }
        lassign [$sbox getViaXY] via_x via_y
        set boxes [lmap box [$via getBoxes] {list $via_x $box}]
      }
      foreach item $boxes {
        lassign $item via_x box
        if {[[$box getTechLayer] getName] ne $::pnr(reserved_layer)} {
          continue
        }
        set centre [expr {$via_x + ([$box xMin] + [$box xMax]) / 2}]
        set track [expr {($centre - $track_origin) / $track_pitch}]
        set on_track [expr {($centre - $track_origin) % $track_pitch == 0}]
        set width [expr {[$box xMax] - [$box xMin]}]
        if {!$on_track || $width > $track_pitch / 2 || $track % $::pnr(reserved_period) < $::pnr(reserved_tracks)} {
          stage_error [format "%s via stack at x = %.3f is off the free %s tracks" $name [expr {$centre / 1000.0}] $::pnr(reserved_layer)]
        }
        incr landings
      }
    }
  }
}
if {$landings == 0} {
  stage_error "no via stack reaches M8"
}
progress "$landings via stacks land on free $::pnr(reserved_layer) tracks"

# every supply pin on its net, and each net joined up
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  stage_error "[llength $open] supply pins unconnected, first [lindex $open 0]"
}
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    stage_error "check_power_grid $name: $message"
  }
}
progress "supply pins connected, grid checked"

write_stage [env_or OUT_DB $::pnr_dir/3_pdn.odb]

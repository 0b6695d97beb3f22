# Bad layout for the abstract writer: a supply wire on M7 inside the second reserved band

read_db build/pnr/4_place.odb
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

# find the second reserved band
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
lassign [lindex [lsort -integer -index 0 $bands] 1] band_left band_right

# lay a short VDD wire in it
set swire [lindex [[$block findNet VDD] getSWires] 0]
set x [expr {($band_left + $band_right) / 2}]
odb::dbSBox_create $swire $m7 [expr {$x - 16}] 20000 [expr {$x + 16}] 21000 STRIPE
puts "damage: VDD wire on M7 at x = [expr {$x / 1000.0}] um, inside the band from [expr {$band_left / 1000.0}] um"

# write the layout and its bloated abstract
file mkdir build/ci_bad
write_db build/ci_bad/abstract_band.odb
write_abstract_lef -bloat_occupied_layers build/ci_bad/abstract_band_bloated.lef

# Bad floorplan for the floorplan check: one geometry RAM turned, one lane pin on the east edge

read_db build/pnr/4_place.odb
set block [ord::get_db_block]

# turn the first geometry RAM back to R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    puts "damage: [$inst getName] turned to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# move lane_valid[0] to the east edge
set die [$block getDieArea]
set bterm [$block findBTerm {lane_valid[0]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set width [expr {[$box xMax] - [$box xMin]}]
    set x_max [$die xMax]
    odb::dbBox_create $bpin [$box getTechLayer] [expr {$x_max - $width}] [$box yMin] $x_max [$box yMax]
    odb::dbBox_destroy $box
  }
}
puts "damage: lane_valid\[0\] moved to the east edge"

file mkdir build/ci_bad
write_db build/ci_bad/damaged.odb

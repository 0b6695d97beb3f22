# Bad scan chain for the scan shift simulation: one scan flop's SI cut off its chain

read_db build/pnr/4_place.odb
set block [ord::get_db_block]

# disconnect the scan input of the first scan flop found
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    puts "damage: SI of [$inst getName] disconnected"
    [$inst findITerm SI] disconnect
    break
  }
}

file mkdir build/ci_bad
write_db build/ci_bad/scan_cut.odb

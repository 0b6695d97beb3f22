# Abstract of the placed block, for the abstract writer and the view read-back in CI

read_db build/pnr/4_place.odb

# write the bloated abstract
file mkdir build/ci_views
write_abstract_lef -bloat_occupied_layers build/ci_views/placed_bloated.lef
puts "placed abstract: wrote build/ci_views/placed_bloated.lef"

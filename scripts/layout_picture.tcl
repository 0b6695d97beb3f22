# Layout pictures for the README

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set pnr_dir [expr {[info exists env(PNR_DIR)] ? $env(PNR_DIR) : "$project_dir/build/pnr"}]
set db_path [expr {[info exists env(PNR_DB)] ? $env(PNR_DB) : "$pnr_dir/4_place.odb"}]
set picture [expr {[info exists env(PICTURE)] ? $env(PICTURE) : "$pnr_dir/layout.png"}]
set density_picture [file rootname $picture]_density.png

if {![file exists $db_path]} {
  puts "ERROR layout_picture: $db_path not found"
  exit 1
}
puts "layout_picture: reading $db_path"
read_db $db_path
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]

# Show cells, memories and the lower layers; the supply mesh and the M7 reservation would cover them.
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Below about 1,000 pixels across, the viewer leaves the standard cells out.
save_image -area $area -width 1000 $picture

# placement density over the same outline
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 800 $density_picture

foreach file [list $picture $density_picture] {
  if {![file exists $file]} {
    puts "ERROR layout_picture: $file not written"
    exit 1
  }
  puts "layout_picture: wrote $file ([file size $file] bytes)"
}

# Parasitics of a routed layout

set ::stage extract
source [file join [file dirname [file normalize [info script]]] load.tcl]

# Extract in a session of its own
# extract_parasitics drops the router's patch wires from the database in memory, so a stage that
# edits and writes the layout reads this SPEF instead of extracting before it writes.
set input [env_or INPUT_DB $::pnr_dir/5_route.odb]
set output [env_or OUTPUT_SPEF [file rootname $input].spef]
set rules [env_or RCX_RULES $::platform_dir/rcx_patterns.rules]
if {![file exists $input]} {
  stage_error "input database $input not found"
}
read_db $input
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $output.partial
file rename -force $output.partial $output
progress "wrote $output with [file tail $rules]"

# Hold slack of every register data pin

set ::stage hold_endpoints
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set ::clock_tree_built 1
set input [env_or INPUT_DB ""]
set output [env_or OUTPUT_FILE ""]
if {$input eq "" || $output eq ""} {
  stage_error "INPUT_DB and OUTPUT_FILE must be set"
}
load_corners $input

# Time on the SPEF when one is given, else on placement estimates as the tree stage does
set spef [env_or INPUT_SPEF ""]
if {$spef ne ""} {
  annotate_corners $spef
  set source "extracted wires ($spef)"
} else {
  estimate_parasitics -placement
  set source "placement estimates"
}
set_propagated_clock [all_clocks]

# Write one line per pin: name, pin of the cell, slack in ps
sta::worst_slack_cmd min
set handle [open $output w]
puts $handle "# Hold slack in ps, worst of both corners, on $source, written by flow/scripts/hold_endpoints.tcl from $input"
set count 0
foreach pin [get_pins -quiet [all_registers -data_pins]] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    continue
  }
  puts $handle [format "%s %.2f" [get_full_name $pin] $slack]
  incr count
}
close $handle
progress "hold slack of $count register data pins written to $output"

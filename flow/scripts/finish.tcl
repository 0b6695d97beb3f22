# Final layout

set ::stage finish
source [file join [file dirname [file normalize [info script]]] common.tcl]

set ::clock_tree_built 1
load_corners [env_or INPUT_DB $::pnr_dir/5_route.odb]
set block [ord::get_db_block]
set design [$block getName]
set final_dir [file normalize [env_or FINAL_DIR $::project_dir/build/final]]
file mkdir $final_dir

# Fill the rows
# Plain fillers only, since decap cells added after routing can break spacing to the wires. Each
# threshold flavour needs its own, because the placer matches the implant of the neighbours.
set fillers {}
foreach vt {R L SL} {
  foreach filler [list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt] {
    if {[[ord::get_db] findMaster $filler] ne "NULL"} {
      lappend fillers $filler
    }
  }
}
filler_placement [env_or FILL_CELLS $fillers]
global_connect
check_placement -verbose
progress "rows filled"

# Check the layout
set antenna_nets [check_antennas -report_file $::report_dir/final_antenna.rpt]
if {$antenna_nets > 0} {
  stage_error "$antenna_nets nets break the antenna rules"
}
if {![design_is_routed]} {
  stage_error "some nets are not routed"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    stage_error "power grid of $supply: $message"
  }
}
progress "placement, antennas, routing and grid checked"

# Rename each net that shares its name with an instance
# Yosys cannot read a netlist in which a wire and a cell have one name, which clock buffers inserted
# with equal buffer and net prefixes produce.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
progress "$renamed nets renamed apart from instances"

# Write the database, DEF and netlist
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_dir/$design.v
progress "wrote $final_dir/$design.odb, .def and .v"

# Extract parasitics
# ASAP7 has a single set of extraction rules, so both corners get the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [env_or RCX_RULES $::platform_dir/rcx_patterns.rules]
foreach corner $::corners {
  write_spef $final_dir/${design}_$corner.spef
}
foreach corner $::corners {
  read_spef -corner $corner $final_dir/${design}_$corner.spef
}
progress "parasitics extracted"

# Report timing on extracted wires
report_clock_arrivals final
report_design_state final

# Report the running-sum loops
# The bins and accumulators must each close as one add and one load, so their worst register-to-register
# paths are kept apart from the rest.
foreach {label pattern} {bins histogram.g_group*.bin_group.sum* accumulators accumulators.accumulator*.sum.sum_*} {
  set registers [get_cells -quiet $pattern]
  report_checks -path_delay max -from $registers -to $registers -format full_clock_expanded -digits 1 \
    > $::report_dir/final_loop_$label.rpt
  progress "$label loop: [llength $registers] registers, worst path in final_loop_$label.rpt"
}

# Stream the GDS
# The layer map is the one in the platform's KLayout technology, and its LEF paths count from the DEF's folder.
set lefs [list $::platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt {R L SL} {
  lappend lefs $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $::platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend lefs $::platform_dir/lef/$::pnr(geometry_master).lef $::platform_dir/lef/$::pnr(buffer_master).lef
lappend gds_files {*}[env_or MACRO_GDS ""]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::platform_dir/KLayout/asap7.lyt \
  --output $final_dir/klayout.lyt \
  --lef-files {*}$lefs \
  --reference-dir $final_dir >@ stdout 2>@ stderr

# The platform ships no layout for the fake SRAMs, so their cells stay empty in the GDS.
set ::env(GDS_ALLOW_EMPTY) [env_or GDS_ALLOW_EMPTY {fake.*}]
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$final_dir/$design.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$final_dir/$design.gds \
  -rd tech_file=$final_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
progress "wrote $final_dir/$design.gds"

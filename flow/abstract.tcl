# Partition views for the top

source $::env(FLOW_DIR)/platform.tcl
set source final
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source $::env(ABSTRACT_SOURCE)
}
read_db $build_dir/$source.odb

# Time the block without input drivers, since write_timing_model would count
# the driving cell into every arc
set ::env(SDC_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$source eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  puts "abstract: wrote $build_dir/$design.lef"
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
puts "abstract: wrote $build_dir/${design}_$corner.lib at corner $corner"

# Flat constraints of one mode

source $::env(FLOW_DIR)/platform.tcl
read_db $build_dir/final.odb

# Write the mode's constraints as OpenSTA resolves them, with the port delays
# that the SDC counts from the mean clock arrival already computed, so that
# the hand-off needs none of the project's Tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
set mode $::env(SIGNOFF_MODE)
write_sdc -no_timestamp $build_dir/${design}_$mode.sdc
puts "write_sdc: wrote $build_dir/${design}_$mode.sdc for mode $mode"

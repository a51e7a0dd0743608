# ECO with placement changes on the routed database: slew, setup and hold
# repair against extracted parasitics, then global and detailed routing of the
# nets whose pins changed or moved, while every other wire stays.
#
# The parasitics come from eco.spef, written by extract.tcl in a session of
# its own: a session that extracts encodes the wires afresh without the
# router's patches, and a database written from it had every net drawn again
# by the router (partition run 10, 1.8 million violations at 70% of the first
# pass).

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
if {[file exists $::env(FLOW_DIR)/${design}_eco_settings.tcl]} {
  source $::env(FLOW_DIR)/${design}_eco_settings.tcl
}

# Copy the database where the design has no settings for this stage
if {![info exists eco_route] || !$eco_route} {
  puts "flow: no routed-ECO settings for $design, eco_route.odb is a copy of eco.odb"
  file copy -force $build_dir/eco.odb $build_dir/eco_route.odb
  # file copy keeps the source's time, which would leave the copy older
  # than the stamps it was made for, and make would take the final stage
  # and the views made from it in the wrong order
  file mtime $build_dir/eco_route.odb [clock seconds]
  exit
}

read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the extracted parasitics, and have the repair estimate the nets that
# it changes from their placement. With the SPEF alone it took them as wire
# loads of zero (partition run 10: +0.5 ps read, -62.4 ps once routed).
foreach spef_corner $corners {
  read_spef -corner $spef_corner $build_dir/eco.spef
}
est::set_parasitics_src placement
puts "flow: before the ECO"
report_wns
report_tns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

# Measure hold in both modes
set hold_before [worst_hold]

# Record each cell's master and place, and each signal net's pins
set block [ord::get_db_block]
record_layout $block

# Clear the fill, whose place the repair may need
remove_fillers

# Start incremental global route before any cell changes (the router's
# callback crashed on the first change otherwise)
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Useful skew where the settings ask for it, then slew and capacitance, then
# setup at the slow corner where the settings ask for it, in the functional
# mode
set ::env(SIGNOFF_MODE) func
read_constraints
set_propagated_clock [all_clocks]
if {[info exists eco_route_useful_skew] && $eco_route_useful_skew} {
  source $::env(FLOW_DIR)/useful_skew.tcl
  useful_skew
}
# High-fanout nets over the slew limit on the extracted wires are split by
# place first: repair_design judges the nets it rebuffers from their
# placement and left one such net as it was (flow/slew_split.tcl)
if {[info exists eco_route_split_slew]} {
  source $::env(FLOW_DIR)/slew_split.tcl
  split_slow_nets $eco_route_split_slew $eco_route_split_loads $eco_route_split_group $eco_route_split_buffer
}
repair_design -slew_margin $eco_route_slew_margin -cap_margin $eco_route_cap_margin
if {$eco_route_setup_repair} {
  repair_timing -setup -setup_margin $eco_route_setup_margin -repair_tns $eco_repair_tns \
    -max_passes $eco_setup_passes -skip_last_gasp
}
puts "flow: after slew and setup repair"
report_wns
report_tns
report_worst_slack -max

# Hold and removal in both modes, with the delay cells offered
if {[info exists hold_buffer_cells]} {
  unset_dont_use $hold_buffer_cells
}
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  set_propagated_clock [all_clocks]
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
  }
  repair_timing -hold -hold_margin $eco_route_hold_margin
}
set hold_after [worst_hold]
# Stop before routing where the repair made hold worse in either mode
check_hold_kept $hold_before $hold_after 0

set ::env(SIGNOFF_MODE) func
read_constraints
set_propagated_clock [all_clocks]
puts "flow: after hold repair"
report_wns
report_tns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

# Legalise the new and changed cells only
legalize_changed $block

# Count the changes, and stop on an SLVT share at the limit
set changed_insts [count_changes $block $eco_slvt_percent]

# Draw again every net whose pins or cells changed, and every net whose
# wire runs over its own pins across a gcell line
destroy_changed_wires $block $changed_insts
destroy_crossing_wires $block

global_route -end_incremental -congestion_report_file $build_dir/eco_route_congestion.rpt

# Fill every gap again, connect the new cells' supplies, and route in detail
filler_placement $filler_cells
connect_supplies
check_placement -verbose

detailed_route -output_drc $build_dir/eco_route_drc.rpt -verbose 1
puts "flow: [llength [pin_line_crossings $block]] routed nets run over their own pins across a gcell line"
check_antennas -report_file $build_dir/eco_route_antenna.rpt

write_db $build_dir/eco_route.odb

# Hold repair, fill and detailed route

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally again after the setup repair, then repair hold at both
# corners with the scan enable free, so that shift paths are repaired too
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -min
unset_case_analysis [get_ports {scan_en}]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
set_case_analysis [expr {$::env(SIGNOFF_MODE) eq "shift"}] [get_ports scan_en]
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Fill every gap in the rows, then connect the new cells' supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $build_dir/antenna.rpt

write_db $build_dir/route.odb

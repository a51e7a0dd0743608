# Hold repair, global route, fill and detailed route

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair hold at both corners against placement parasitics, with the scan
# enable free so that shift paths are repaired too. With global-route
# parasitics every inserted buffer would be routed again, which made repair
# at global route many times slower.
estimate_parasitics -placement
report_worst_slack -min
unset_case_analysis [get_ports {scan_en}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis [expr {$::env(SIGNOFF_MODE) eq "shift"}] [get_ports scan_en]
detailed_placement
check_placement -verbose

# Route globally with some room left on every layer
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt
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

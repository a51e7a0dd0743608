# Global route and setup repair at the slow corner

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl
read_db $build_dir/clock_tree.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally with some room left on every layer
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns

# Repair slew and setup against global-route parasitics. Each move recomputes
# the required times of the whole block, so the setup repair is capped.
repair_design
repair_timing -setup -skip_last_gasp -repair_tns $groute_repair_tns -max_iterations $groute_setup_iterations
detailed_placement
check_placement -verbose

write_db $build_dir/groute.odb
estimate_parasitics -placement
report_wns
report_tns

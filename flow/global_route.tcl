# Global route and slew repair at the slow corner

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl
read_db $build_dir/clock_tree.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally with some room left on every layer, and repair against the
# routes' parasitics. Where groute_stage_routes is 0, repair against the
# placement estimate instead: at the top, repair_design with global-route
# parasitics made no visible progress on 80,569 nets in 15 minutes (top
# run 6), since every touched net is routed again. The routing stage routes
# globally in any case.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {$groute_stage_routes} {
  global_route -congestion_iterations $groute_congestion_iterations {*}$groute_extra_args -verbose \
    -congestion_report_file $build_dir/congestion.rpt
  estimate_global_routes
} else {
  estimate_placement
}
report_wns
report_tns

# Repair slew against global-route parasitics. Setup is repaired here only
# when groute_setup_iterations asks for it: each move updates the timing of
# the whole block with every touched net routed again, and 2,548 endpoints
# made no visible progress in 20 minutes. Slew and capacitance are repaired
# with a margin, since detailed routing lengthens some nets: partition run 9
# left 148 pins over the slew limit after routing with no margin here.
repair_design -slew_margin 30 -cap_margin 20
if {$groute_setup_iterations > 0} {
  # Legalise the slew repair's buffers and estimate again first: at the top
  # it puts some over a partition, and the legaliser then moves them up to
  # 70 um into a channel (top run 9's placement with the leaf moves: -39.2
  # ps after setup repair, -178.7 ps once legalised)
  detailed_placement
  estimate_placement
  repair_timing -setup -skip_last_gasp -repair_tns $groute_repair_tns -max_iterations $groute_setup_iterations
}
detailed_placement
check_placement -verbose

write_db $build_dir/groute.odb
estimate_placement
report_wns
report_tns

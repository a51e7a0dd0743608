# Hold repair, global route, fill and detailed route

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl
# With ROUTE_FROM_FILL set, start again from the filled database, whose
# global routes are kept, and route in detail only
set from_fill [info exists ::env(ROUTE_FROM_FILL)]
read_db $build_dir/[expr {$from_fill ? "fill.odb" : "groute.odb"}]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {!$from_fill} {
  # Repair hold at both corners against placement parasitics: first in the
  # functional mode, then in shift mode, where the scan paths have the 10 ns
  # period for setup. With the scan enable free in the functional mode, the
  # repair left the scan pins alone because their setup at 1.25 ns failed. In
  # shift mode the test pin is lifted from case analysis, since OpenSTA passes
  # no clock through a clock gate whose test enable is held at 1.
  # With global-route parasitics every inserted buffer would be routed again,
  # which made repair at global route many times slower.
  if {[info exists hold_buffer_cells]} {
    unset_dont_use $hold_buffer_cells
  }
  estimate_placement

  # Reorder the scan chains by clock arrival where the settings ask, and
  # buffer the new links. This stage is the first with both corners' late
  # arrivals.
  if {[info exists scan_reorder] && $scan_reorder} {
    source $::env(FLOW_DIR)/scan_reorder.tcl
    estimate_placement
    repair_design -slew_margin 30 -cap_margin 20
    estimate_placement
  }
  report_worst_slack -min
  repair_timing -hold -hold_margin $hold_margin
  set ::env(SIGNOFF_MODE) shift
  read_constraints
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports test_mode]
  estimate_placement
  report_worst_slack -min
  repair_timing -hold -hold_margin $hold_margin
  set ::env(SIGNOFF_MODE) func
  read_constraints
  set_propagated_clock [all_clocks]
  detailed_placement
  check_placement -verbose

  # Route globally with some room left on every layer, and on the layers
  # that the settings name, the share that they give
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  if {[info exists routing_layer_adjustments]} {
    dict for {layer adjustment} $routing_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -congestion_iterations $groute_congestion_iterations {*}$groute_extra_args -verbose \
    -congestion_report_file $build_dir/congestion.rpt
  estimate_global_routes
  report_wns
  report_tns
  report_worst_slack -min

  # Repair the setup and functional hold misses that the global routes show
  # where the settings ask for it. The placement estimate misses the long
  # wires from the center column to the die's edge pins, which the routes
  # take over the partitions. Each move is routed again, so only the
  # failing endpoints are worked on.
  if {[info exists route_repair_iterations] && $route_repair_iterations > 0} {
    repair_timing -setup -skip_last_gasp -repair_tns $route_repair_tns -max_iterations $route_repair_iterations
    repair_timing -hold -hold_margin 0 -max_iterations $route_repair_iterations
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_global_routes
    report_wns
    report_tns
    report_worst_slack -min
  }

  # Fill every gap in the rows, then connect the new cells' supplies
  filler_placement $filler_cells
  connect_supplies
  check_placement -verbose

  write_db $build_dir/fill.odb

  # Stop here to judge the global route before a detailed route is started
  if {[info exists ::env(ROUTE_STOP_AT_FILL)]} {
    puts "flow: stopped after fill (ROUTE_STOP_AT_FILL)"
    exit
  }
}

# Put the trunk's long nets on their wide rule
if {[info exists trunk_ndr_width]} {
  source $::env(FLOW_DIR)/clock_procs.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_nets [find_trunk_nets]
  freeze_trunk 0
  widen_trunk
  freeze_trunk 1
  lift_trunk_guides
}

# Route in detail, within the layers set above
set extra_route_args {}
if {[info exists detailed_route_args]} {
  set extra_route_args $detailed_route_args
}
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1 {*}$extra_route_args
check_antennas -report_file $build_dir/antenna.rpt

write_db $build_dir/route.odb

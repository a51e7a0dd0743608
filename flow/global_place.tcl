# Global placement and scan stitching

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
read_db $build_dir/pdn.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Drop the synthesis buffers, which were chosen without placement, and place
# timing driven
remove_buffers
global_placement -timing_driven -density $place_density -overflow $place_overflow

# Stitch chains by placement
source $::env(FLOW_DIR)/scan_stitch.tcl

write_db $build_dir/global_place.odb

# Report timing before repair
estimate_parasitics -placement
report_design_area
report_wns
report_tns

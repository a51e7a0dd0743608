# Extract a routed database in a session of its own and write its SPEF.
# Extraction encodes the wires afresh without the router's patches, so a
# session that extracts must not write the database that it read.

source $::env(FLOW_DIR)/platform.tcl
set source $::env(EXTRACT_SOURCE)
read_db $build_dir/$source.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$source.spef
puts "flow: wrote $build_dir/$source.spef"

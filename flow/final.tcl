# Final views, parasitics and timing

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl
read_db $build_dir/fix.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Rename every net that shares its name with an instance, which Verilog does
# not allow. insert_buffer numbers buffers and nets from separate counters, so
# a slew-split buffer and another split's net can both be slew_splitN (top
# run 19: slew_split35470).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set suffix 0
  while {[$block findNet "${name}_net$suffix"] ne "NULL"} {
    incr suffix
  }
  $net rename "${name}_net$suffix"
  incr renamed
}
puts "flow: $renamed nets renamed that shared a name with an instance"

# Write the views before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
# Leave taps, decaps and fill out of the logical netlist, since they have no
# function for simulation or equivalence
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# Extract and time every corner loaded
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef

# Read the parasitics back at each corner. Extracted into a session with two
# corners, the slow corner was timed without wire loads (+143 ps of setup
# slack on partition run 10 where OpenSTA with the SPEF reads -164 ps).
foreach spef_corner $corners {
  read_spef -corner $spef_corner $build_dir/final.spef
}
set report $build_dir/final_timing.txt
report_design_area
report_clock_skew > $report
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach clock [all_clocks] {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 -to $clock >> $report
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
set handle [open $report]
puts [join [lrange [split [read $handle] "\n"] 0 20] "\n"]
close $handle

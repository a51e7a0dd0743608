# Repair and detailed placement

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
read_db $build_dir/global_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give each tie load a tie cell of its own beside it. One tie cell fed the
# reset synchronizers across the whole top, a net that no repair buffers.
foreach tie_port {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  repair_tie_fanout -separation 1.0 $tie_port
}

# Give every port that switches a buffer of its own, as sign-off asks. The
# test pins, held by case analysis in each mode, and the clock ports are left
# out by buffer_ports.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup. The test pins are lifted
# from case analysis meanwhile, since repair_design leaves a constant net
# alone and scan_en reaches every flop.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis [expr {$::env(SIGNOFF_MODE) eq "shift"}] [get_ports {scan_en test_mode}]
if {![info exists place_setup_margin]} {
  set place_setup_margin 0
}
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $place_setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# Report timing at SS
estimate_parasitics -placement
set report $build_dir/place_timing.txt
report_design_area
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach clock [all_clocks] {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 -to $clock >> $report
}
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report

# Count cells by kind, taps and macros left out
set cells 0
set slvt 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master_name]} {
    continue
  }
  incr cells
  if {[string match *_SL $master_name]} {
    incr slvt
  }
  if {[regexp {^(BUF|HB)} $master_name]} {
    incr buffers
  }
}
set handle [open $report a]
puts $handle [format "cells %d, buffers %d, SLVT %d (%.1f%%)" $cells $buffers $slvt [expr {100.0 * $slvt / $cells}]]
close $handle

set handle [open $report]
puts [join [lrange [split [read $handle] "\n"] 0 7] "\n"]
close $handle

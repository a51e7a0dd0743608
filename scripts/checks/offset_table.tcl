# Scheduled clock offset table

source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/common.tcl
read_database offset_table
time_database offset_table
set mode $::env(SIGNOFF_MODE)
puts "offset_table: $design, corner $corner, mode $mode, propagated clocks, $parasitics"

set plan [env_or OFFSET_PLAN_PS -40]
set tolerance [env_or OFFSET_TOLERANCE_PS 25]
set plan_corner [env_or OFFSET_PLAN_CORNER SS]
set table_file [env_or OFFSET_TABLE $build_dir/offset_table_$corner.rst]

# Collect the scheduled elements of every clock
set rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks [sink_arrivals $clock_name $design mid]
  verdict_reached $clock_name $sinks
  lappend rows {*}[scheduled_rows $clock_name $sinks]
}
set counts [dict create memory 0 loop 0 skew 0]
foreach row $rows {
  dict incr counts [lindex $row 1]
}
puts "offset_table: [dict get $counts memory] SRAM clock pins, [dict get $counts loop] select loop registers, [dict get $counts skew] useful-skew registers"
if {[dict get $counts memory] == 0} {
  stop offset_table "no SRAM clock pin found"
}
if {$design eq "port_sched" && [dict get $counts loop] == 0} {
  stop offset_table "no select loop register found"
}

# Write the table
foreach row $rows {
  lassign $row name kind clock_name arrival offset mean count slacks
  puts [format "offset_table: %-60s %-6s arrival %7.1f offset %6.1f slack %s" $name $kind $arrival $offset [lmap slack $slacks {picoseconds $slack}]]
}
write_offset_table $table_file $design $corner $mode $parasitics $rows $plan $plan_corner
puts "offset_table: wrote $table_file"

judge_offsets $rows $corner $plan $tolerance $plan_corner
finish offset_table

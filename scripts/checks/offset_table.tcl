# Scheduled clock offset table

source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/common.tcl
read_database offset_table
time_database offset_table
set mode $::env(SIGNOFF_MODE)
puts "offset_table: $design, corner $corner, mode $mode, propagated clocks, $parasitics"

# Judge the SRAM offsets against the plan at its own corner only, because
# every offset shrinks with the cell delays at a faster corner
set plan [env_or OFFSET_PLAN_PS -40]
set tolerance [env_or OFFSET_TOLERANCE_PS 25]
set plan_corner [env_or OFFSET_PLAN_CORNER SS]
set table_file [env_or OFFSET_TABLE $build_dir/offset_table_$corner.rst]

# Collect the scheduled elements of every clock with the mean of its flops
set rows {}
set memories 0
set loops 0
set skews 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks [sink_arrivals $clock_name $design mid]
  verdict_reached $clock_name $sinks
  set flops [arrival_stats $sinks flop]
  foreach sink $sinks {
    lassign $sink pin kind arrival
    if {$kind ni {memory loop skew}} {
      continue
    }
    if {$flops eq ""} {
      stop offset_table "no flops on $clock_name to take the mean from"
    }
    set mean [dict get $flops mean]
    set instance [$pin instance]
    set inputs {}
    set outputs {}
    foreach other [get_pins -of_objects $instance] {
      set direction [get_property $other direction]
      if {$direction eq "input" && ![get_property $other is_register_clock]} {
        lappend inputs $other
      } elseif {$direction eq "output"} {
        lappend outputs $other
      }
    }
    set slacks [list [worst_slack $inputs max] [worst_slack $inputs min] [worst_slack $outputs max] [worst_slack $outputs min]]
    lappend rows [list [get_full_name $pin] $kind $clock_name $arrival [expr {$arrival - $mean}] $mean [dict get $flops count] $slacks]
    if {$kind eq "memory"} {
      incr memories
    } elseif {$kind eq "loop"} {
      incr loops
    } else {
      incr skews
    }
  }
}
puts "offset_table: $memories SRAM clock pins, $loops select loop registers, $skews useful-skew registers"
if {$memories == 0} {
  stop offset_table "no SRAM clock pin found"
}
if {$design eq "port_sched" && $loops == 0} {
  stop offset_table "no select loop register found"
}

# Write the table, flagging slack below zero and SRAM offsets off the plan
proc picoseconds {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.1f $value]
}
set lines {}
lappend lines ".. list-table:: Scheduled clock offsets of $design, $corner corner, $mode mode, $parasitics"
lappend lines "   :header-rows: 1" ""
set header {"clock pin" kind "arrival (ps)" "offset (ps)" "plan (ps)" "setup in (ps)" "hold in (ps)" "setup out (ps)" "hold out (ps)"}
lappend lines "   * - [lindex $header 0]"
foreach title [lrange $header 1 end] {
  lappend lines "     - $title"
}
set negative {}
set off_plan {}
set means {}
foreach row $rows {
  lassign $row name kind clock_name arrival offset mean count slacks
  dict set means $clock_name [format "%.1f ps over %d flops" $mean $count]
  set row_plan [expr {$kind ne "memory" ? "as needed" : $corner eq $plan_corner ? $plan : "none at $corner"}]
  set cells [list "``$name``" [dict get {memory SRAM loop "select loop" skew "useful skew"} $kind] [picoseconds $arrival] [picoseconds $offset] $row_plan]
  foreach slack $slacks {
    lappend cells [picoseconds $slack]
    if {$slack ne "" && $slack < 0} {
      lappend negative "$name [picoseconds $slack]"
    }
  }
  if {$kind eq "memory" && $corner eq $plan_corner && abs($offset - $plan) > $tolerance} {
    lappend off_plan "$name [picoseconds $offset]"
  }
  lappend lines "   * - [lindex $cells 0]"
  foreach cell [lrange $cells 1 end] {
    lappend lines "     - $cell"
  }
  puts [format "offset_table: %-60s %-6s arrival %7.1f offset %6.1f slack %s" $name $kind $arrival $offset [lmap slack $slacks {picoseconds $slack}]]
}
dict for {clock_name text} $means {
  puts "offset_table: mean $clock_name flop arrival $text"
}
file mkdir [file dirname $table_file]
set handle [open $table_file w]
set flop_means [join [lmap {clock_name text} $means {string cat "``$clock_name`` " $text}] {, }]
puts $handle "Each arrival is the mean of the early and late arrival of the rising clock edge."
puts $handle "Offsets are taken against the mean arrival of the flops of the same clock ($flop_means)."
puts $handle ""
puts $handle [join $lines "\n"]
close $handle
puts "offset_table: wrote $table_file"

verdict "slack at the scheduled elements" [expr {[llength $negative] == 0}] \
  "[llength $negative] slacks below zero[expr {[llength $negative] ? ", worst listed: [lrange [lsort -real -index end $negative] 0 5]" : ""}]"
if {$corner eq $plan_corner} {
  verdict "SRAM offsets within $tolerance ps of $plan ps" [expr {[llength $off_plan] == 0}] \
    "$memories pins, [llength $off_plan] off the plan[expr {[llength $off_plan] ? ": [lrange $off_plan 0 5]" : ""}]"
} else {
  puts "offset_table: SRAM offsets are judged against the plan at $plan_corner only"
}

finish offset_table

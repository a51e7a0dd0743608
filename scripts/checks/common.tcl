# Shared check procedures

# Scheduled clock offsets: SRAM clock pins by macro, select loop registers by
# instance name inside the partition. The offset table lists exactly these,
# with the useful-skew registers, and the skew checks leave out exactly these.
set scheduled_kinds {memory loop skew}
set scheduled_offsets {
  port_sched {
    memories {fakeram_256x64 fakeram7_256x32}
    loop {u_calendar.found_valid* u_calendar.found_index* u_calendar.seg_*}
  }
  suwannee_tm {
    memories {fakeram7_2048x39}
    loop {}
  }
}

set failures 0

proc verdict {item passed detail} {
  if {$passed} {
    puts "check: PASS $item ($detail)"
  } else {
    puts "check: FAIL $item ($detail)"
    incr ::failures
  }
}

# A target that the design misses stands in signoff/pending under a key of
# its own. Such a miss is reported as open and ends no run; a listed key whose
# target is met fails, so that the row is removed.
proc pending_keys {} {
  set keys {}
  if {![file exists signoff/pending]} {
    return $keys
  }
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^([^\s#]+)\s} $line -> key]} {
      lappend keys $key
    }
  }
  close $file
  return $keys
}

proc listed_verdict {key item passed detail} {
  set listed [expr {$key in [pending_keys]}]
  if {$passed && $listed} {
    verdict $item 0 "$detail; met, but still listed in signoff/pending as $key"
  } elseif {!$passed && $listed} {
    puts "check: OPEN $item ($detail; missed, listed in signoff/pending as $key)"
  } else {
    verdict $item $passed $detail
  }
}

proc finish {check} {
  if {$::failures > 0} {
    puts "$check: FAIL ($::failures items failed)"
    exit 1
  }
  puts "$check: PASS"
  exit 0
}

# End a check that cannot run as a failure
proc stop {check reason} {
  puts "check: FAIL $check cannot run ($reason)"
  puts "$check: FAIL"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the level's database, apply a fault case if one is given
proc read_database {check} {
  set database [env_or DB ""]
  if {$database eq "" || ![file exists $database]} {
    stop $check "no database '$database'"
  }
  puts "$check: reading $database"
  read_db $database
  set ::block [ord::get_db_block]
  set fault [env_or CHECK_FAULT ""]
  if {$fault ne ""} {
    puts "$check: applying fault case $fault"
    uplevel #0 [list source $fault]
  }
}

# Time the database with propagated clocks, on SPEF when given. The port
# delays of the constraints count from the mean arrival once the tree is
# flagged as built, so the SPEF goes in first.
proc time_database {check} {
  set ::clock_tree_built 1
  set spef [env_or SPEF ""]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      stop $check "no SPEF '$spef'"
    }
    puts "$check: parasitics from $spef"
    read_spef $spef
    set ::parasitics SPEF
    read_constraints
  } else {
    read_constraints
    puts "$check: no SPEF given, parasitics estimated from placement"

    # Estimate clock wires on the layer the clock tree stage assumes
    set settings $::env(FLOW_DIR)/${::design}_route_settings.tcl
    if {[file exists $settings]} {
      uplevel #0 [list source $::env(FLOW_DIR)/${::design}_settings.tcl]
      uplevel #0 [list source $settings]
      set_wire_rc -clock -layer $::clock_estimate_layer
    }
    estimate_placement
    set ::parasitics "placement estimate"
  }
  set_propagated_clock [all_clocks]
}

# Kind of a clock sink: memory, loop register or useful-skew register with a
# scheduled offset, block, or flop
proc sink_kind {pin levels} {
  set instance [$pin instance]
  set master [[$instance cell] name]
  set leaf [lindex [split [get_full_name $instance] /] end]
  foreach level $levels {
    if {$master in [dict get $::scheduled_offsets $level memories]} {
      return memory
    }
    foreach pattern [dict get $::scheduled_offsets $level loop] {
      if {[string match $pattern $leaf]} {
        return loop
      }
    }
  }
  if {![string match *_ASAP7_75t_* $master]} {
    return block
  }
  # A register behind a useful-skew buffer of the routed ECO has a scheduled
  # offset of its own
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
    if {[string match useful_skew_* [lindex [split [get_full_name [$driver instance]] /] end]]} {
      return skew
    }
  }
  return flop
}

# Arrival of the rising clock edge at every register clock pin of a clock,
# as {pin kind picoseconds}: the late arrival, or with mid the mean of the
# early and late arrival
proc sink_arrivals {clock levels {side max}} {
  set sinks {}
  set ::unreached($clock) {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    # A block's timing model lists every clock pin under each of its clocks
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend ::unreached($clock) [get_full_name $pin]
      continue
    }
    if {$side eq "mid"} {
      set arrival [expr {($arrival + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    lappend sinks [list $pin [sink_kind $pin $levels] $arrival]
  }
  return $sinks
}

# Judge that the clock edge reaches every register clock pin of a clock
proc verdict_reached {clock sinks} {
  set missing $::unreached($clock)
  verdict "$clock reaches every register" [expr {[llength $missing] == 0}] \
    "[llength $sinks] clock pins with an arrival, [llength $missing] without[expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]"
}

# Minimum, maximum and mean of the arrivals of the given kinds
proc arrival_stats {sinks kinds} {
  set values {}
  set early ""
  set late ""
  foreach sink $sinks {
    lassign $sink pin kind arrival
    if {$kind ni $kinds} {
      continue
    }
    lappend values $arrival
    if {$early eq "" || $arrival < [lindex $early 1]} {
      set early [list [get_full_name $pin] $arrival]
    }
    if {$late eq "" || $arrival > [lindex $late 1]} {
      set late [list [get_full_name $pin] $arrival]
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [dict create count [llength $values] early $early late $late mean $mean]
}

# Worst slack over a list of pins, or "" when none is constrained
proc worst_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Partition copy that holds a pin in a flat netlist, or "" at the top
proc partition_of {pin partitions} {
  set first [lindex [split [get_full_name $pin] /] 0]
  if {$first in $partitions} {
    return $first
  }
  return ""
}

# Scheduled elements among the sinks of one clock, as rows {pin kind clock
# arrival offset mean count slacks group}. Each offset is taken against the mean
# flop arrival of its own partition copy, or of the top. The slacks are
# setup and hold in (paths ending at the element), then setup and hold out
# (paths starting from it).
proc scheduled_rows {clock sinks {partitions {}}} {
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [partition_of [lindex $sink 0] $partitions] $sink
  }
  set rows {}
  dict for {group members} $groups {
    set flops [arrival_stats $members flop]
    foreach sink $members {
      lassign $sink pin kind arrival
      if {$kind ni $::scheduled_kinds} {
        continue
      }
      if {$flops eq ""} {
        stop offsets "no flops on $clock in '$group' to take the mean from"
      }
      set mean [dict get $flops mean]
      set inputs {}
      set outputs {}
      foreach other [get_pins -of_objects [$pin instance]] {
        set direction [get_property $other direction]
        if {$direction eq "input" && ![get_property $other is_register_clock]} {
          lappend inputs $other
        } elseif {$direction eq "output"} {
          lappend outputs $other
        }
      }
      set slacks [list [worst_slack $inputs max] [worst_slack $inputs min] [worst_slack $outputs max] [worst_slack $outputs min]]
      lappend rows [list [get_full_name $pin] $kind $clock $arrival [expr {$arrival - $mean}] $mean [dict get $flops count] $slacks $group]
    }
  }
  return $rows
}

proc picoseconds {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.1f $value]
}

# Write the rows as an RST table under the caption "Scheduled clock offsets
# of <context>, <corner> corner, <mode> mode, <parasitics>", which
# scripts/offset_excerpt.py reads back
proc write_offset_table {file context corner mode parasitics rows plan plan_corner} {
  set means {}
  foreach row $rows {
    lassign $row name kind clock arrival offset mean count slacks group
    set key [string trim "$group $clock"]
    dict set means $key [format "``%s`` %.1f ps over %d flops" $key $mean $count]
  }
  set lines {}
  lappend lines "Each arrival is the mean of the early and late arrival of the rising clock edge."
  lappend lines "Offsets are taken against the mean arrival of the flops of the same clock[expr {[string match *flat* $context] ? " in the same partition copy or at the top" : ""}] ([join [dict values $means] {, }])."
  lappend lines ""
  lappend lines ".. list-table:: Scheduled clock offsets of $context, $corner corner, $mode mode, $parasitics"
  lappend lines "   :header-rows: 1" ""
  set header {"clock pin" kind "arrival (ps)" "offset (ps)" "plan (ps)" "setup in (ps)" "hold in (ps)" "setup out (ps)" "hold out (ps)"}
  set cells [list $header]
  foreach row $rows {
    lassign $row name kind clock arrival offset mean count slacks
    set row_plan [expr {$kind ne "memory" ? "as needed" : $corner eq $plan_corner ? $plan : "none at $corner"}]
    lappend cells [list "``$name``" [dict get {memory SRAM loop "select loop" skew "useful skew"} $kind] \
      [picoseconds $arrival] [picoseconds $offset] $row_plan {*}[lmap slack $slacks {picoseconds $slack}]]
  }
  foreach row $cells {
    lappend lines "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] {
      lappend lines "     - $cell"
    }
  }
  file mkdir [file dirname $file]
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
}

# Judge the slack at the scheduled elements and the SRAM offsets against the
# plan, at the plan's own corner only, because every offset shrinks with the
# cell delays at a faster corner
proc judge_offsets {rows corner plan tolerance plan_corner} {
  set negative {}
  set off_plan {}
  set memories 0
  foreach row $rows {
    lassign $row name kind clock arrival offset
    foreach slack [lindex $row 7] {
      if {$slack ne "" && $slack < 0} {
        lappend negative "$name [picoseconds $slack]"
      }
    }
    if {$kind eq "memory"} {
      incr memories
      if {$corner eq $plan_corner && abs($offset - $plan) > $tolerance} {
        lappend off_plan "$name [picoseconds $offset]"
      }
    }
  }
  verdict "slack at the scheduled elements" [expr {[llength $negative] == 0}] \
    "[llength $negative] slacks below zero[expr {[llength $negative] ? ", worst listed: [lrange [lsort -real -index end $negative] 0 5]" : ""}]"
  if {$corner eq $plan_corner} {
    verdict "SRAM offsets within $tolerance ps of $plan ps" [expr {[llength $off_plan] == 0}] \
      "$memories pins, [llength $off_plan] off the plan[expr {[llength $off_plan] ? ": [lrange $off_plan 0 5]" : ""}]"
  } else {
    puts "offsets: SRAM offsets are judged against the plan at $plan_corner only"
  }
}

# Shared check procedures

# Scheduled clock offsets: SRAM clock pins by macro, select loop registers by
# instance name inside the partition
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
      uplevel #0 [list source $settings]
      set_wire_rc -clock -layer $::clock_estimate_layer
    }
    estimate_parasitics -placement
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

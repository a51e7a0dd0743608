# Platform views and shared settings

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the Liberty of one corner, or of each corner in CORNERS for hold
# repair at the fast corner, RVT first
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
  define_corners {*}$corners
}
set lib_dir $::env(LIB_DIR)
foreach lib_corner $corners {
  set corner_flag {}
  if {[llength $corners] > 1} {
    set corner_flag [list -corner $lib_corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_${release}.lib
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$corner_flag $platform/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty {*}$corner_flag [string map [list _CORNER_ $lib_corner] $lib]
    }
  }
}

# Read the constraints of the mode in force, keeping slow, narrow and
# unscannable cells out of repair. SDFH stays usable, so that repair can size
# the swapped scan flops.
proc read_constraints {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL* *DC_ASAP7*}
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  puts "flow: reading $::env(SDC_FILE) in mode $::env(SIGNOFF_MODE)"

  # Drop the exceptions of an earlier read before the next. read_sdc adds to
  # what is there, so the functional mode's false paths from the resets hid
  # their removal checks in shift mode (hold repair never saw the port reset
  # synchronizers' removal misses). The new read sets each exception again.
  if {[info exists ::constraints_read]} {
    unset_path_exceptions -from [all_inputs]
    unset_path_exceptions -from [all_clocks]
  }
  set ::constraints_read 1
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl

  # The platform estimates clock wires at 51 ohm/um, where the clock layers
  # have about 19: after the tree, estimate them on the clock layer named in
  # the route settings, so that arrivals match those that the tree was built to
  if {[info exists ::clock_estimate_layer]} {
    set_wire_rc -clock -layer $::clock_estimate_layer
  }
}

# Worst hold slack of each mode in ps, ending in the functional mode. In
# shift mode the test pin is lifted from case analysis, as for hold repair,
# since OpenSTA passes no clock through a clock gate whose test enable is
# held at 1.
proc worst_hold {} {
  set worst [dict create]
  foreach mode {shift func} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints
    set_propagated_clock [all_clocks]
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports test_mode]
    }
    dict set worst $mode [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "flow: worst hold slack in mode $mode [format %.2f [dict get $worst $mode]] ps"
  }
  return $worst
}

# Stop where a repair left hold in a mode more than loss ps under zero or
# under its earlier miss
proc check_hold_kept {before after loss} {
  foreach mode {shift func} {
    set floor [expr {min([dict get $before $mode], 0) - $loss}]
    if {[dict get $after $mode] < $floor} {
      error "hold slack in mode $mode fell to [format %.2f [dict get $after $mode]] ps, under [format %.2f $floor]"
    }
  }
}

# Estimate parasitics from the placement or the global routes. Where the
# level has a clock trunk, its nets take the estimate of their wide rule
# on M6 and M7 (clock_procs.tcl), which the route stage applies only before
# detailed routing. The estimate holds only where the router keeps the
# trunk on those layers: top run 18 routed long segments on M4 at the
# default width, and its registers far along the trunk came late once
# extracted. The route stage now lifts the trunk's global routes to M6
# and M7 (lift_trunk_guides), and top run 19 left 3,190 um of the trunk
# below M6 where run 18 left 10,352 um.
proc estimate_placement {} {
  estimate_parasitics -placement
  trunk_estimate
}

proc estimate_global_routes {} {
  estimate_parasitics -global_routing
  trunk_estimate
}

proc trunk_estimate {} {
  if {![info exists ::trunk_wire_resistance]} {
    return
  }
  if {[info commands trunk_parasitics] eq ""} {
    source $::env(FLOW_DIR)/clock_procs.tcl
  }
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::trunk_nets [find_trunk_nets]

  # Set the estimate in every corner's scene: the parasitic model commands
  # act on the command scene alone, and the fast corner then timed the trunk
  # at the narrow wire's resistance. On top run 18's global routes that put
  # the east edge channel's registers 185 ps behind the flop mean at FF, and
  # the hold repair buffered their inputs for it.
  set command_scene [sta::cmd_scene]
  foreach scene [sta::scenes] {
    sta::set_cmd_scene $scene
    trunk_parasitics
  }
  sta::set_cmd_scene $command_scene
}

# Connect every cell's supply pins. global_connect skips do-not-touch cells
# (ODB-0383), which left the 418 buffers of top run 19's clock trunk with
# no supply net, so their flag is cleared while it runs.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Last routed ECO

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/slew_split.tcl
source $::env(FLOW_DIR)/clock_procs.tcl
if {[file exists $::env(FLOW_DIR)/${design}_eco_settings.tcl]} {
  source $::env(FLOW_DIR)/${design}_eco_settings.tcl
}

# Copy the database where the design has no settings for this stage
if {![info exists fix_route] || !$fix_route} {
  puts "flow: no last-ECO settings for $design, fix.odb is a copy of eco_route.odb"
  file copy -force $build_dir/eco_route.odb $build_dir/fix.odb
  file mtime $build_dir/fix.odb [clock seconds]
  exit
}

read_db $build_dir/eco_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach spef_corner $corners {
  read_spef -corner $spef_corner $build_dir/eco_route.spef
}
est::set_parasitics_src placement
puts "flow: before the last ECO"
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators
set hold_before [worst_hold]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
record_layout $block
remove_fillers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Split clock nets with slow sinks
#
# Each clock net whose sinks read over fix_clock_slew ps is split by place
# into groups of about fix_clock_span um of half-perimeter. The driver keeps
# the group nearest it, and each other group gets a copy of the driver at
# its middle, on the driver's own inputs, so that every register keeps its
# number of stages from the root. The tree builder left leaves 80 um tall
# (top run 19: 811 clock pins over 60 ps at TT, up to 292.7 ps on the APB
# registers' leaves, 131 um wide).
set clock_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $fix_clock_slew} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  dict set clock_sinks [$net getName] $net
}
set copies 0
dict for {name net} $clock_sinks {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set source [$driver getInst]
  set loads {}
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lappend loads $iterm
    lassign [pin_xy $iterm] x y
    lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $dbu}]
  set count [expr {min([llength $loads], max(2, int(ceil($span / $fix_clock_span))))}]
  set groups [slew_split_clusters $points $count]
  if {[llength $groups] < 2} {
    continue
  }

  # Keep the group nearest the driver on it
  lassign [pin_xy $driver] driver_x driver_y
  set nearest 0
  set nearest_distance inf
  set middles {}
  foreach group $groups {
    set sx 0.0
    set sy 0.0
    foreach i $group {
      set sx [expr {$sx + [lindex $points $i 0]}]
      set sy [expr {$sy + [lindex $points $i 1]}]
    }
    set middle [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    set distance [expr {abs([lindex $middle 0] - $driver_x / double($dbu)) + abs([lindex $middle 1] - $driver_y / double($dbu))}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [llength $middles]
    }
    lappend middles $middle
  }
  puts "flow: clock split of $name, [llength $loads] sinks over [format %.1f $span] um, into [llength $groups] groups"

  # Copy the driver for every other group
  set index 0
  foreach group $groups middle $middles {
    if {$index == $nearest} {
      incr index
      continue
    }
    incr index
    incr copies
    set copy [odb::dbInst_create $block [$source getMaster] "clock_split_$copies"]
    foreach iterm [$source getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
      }
    }
    set copy_net [odb::dbNet_create $block "clock_split_net_$copies"]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach i $group {
      set iterm [lindex $loads $i]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {round([lindex $middle 0] * $dbu)}] [expr {round([lindex $middle 1] * $dbu)}]
    $copy setPlacementStatus PLACED
  }
}
puts "flow: clock split added $copies driver copies on [dict size $clock_sinks] clock nets"

# Repeat long slow nets
#
# A load over fix_slew ps of slew on the extracted wires, fix_repeat_min um
# or more from its driver, gets a chain of buffers at most fix_repeat_step um
# apart, laid along the line to the driver. The routed ECO's slew split put
# buffers at the east edge 470 um from their drivers (top run 19: 880.8 ps
# at slew_split35495/A, on 80 fF of wire from a BUFx16f).
proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    set box [[lindex [[sta::sta_to_db_port $pin] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set slow_loads [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $fix_slew} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
set repeaters 0
dict for {name pins} $slow_loads {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects [get_nets $name] -filter "direction == input"]
  }
  if {[llength $driver] != 1} {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  set points [lmap pin $pins {pin_location $pin}]
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set load_x [expr {$sx / [llength $points]}]
  set load_y [expr {$sy / [llength $points]}]
  set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  if {$distance < $fix_repeat_min} {
    puts "flow: $name has [llength $pins] loads over [format %.1f $fix_slew] ps [format %.1f $distance] um from its driver, left to repair_design"
    continue
  }
  set count [expr {max(1, int(ceil($distance / $fix_repeat_step)) - 1)}]
  puts "flow: repeaters on $name, [llength $pins] loads [format %.1f $distance] um from the driver, $count buffers"

  # Insert from the loads back to the driver
  set load_pins $pins
  for {set k $count} {$k >= 1} {incr k -1} {
    set x [expr {$driver_x + ($load_x - $driver_x) * $k / ($count + 1.0)}]
    set y [expr {$driver_y + ($load_y - $driver_y) * $k / ($count + 1.0)}]
    insert_buffer -buffer_cell $fix_repeat_buffer -net [get_nets $name] -load_pins $load_pins \
      -location [list [format %.3f $x] [format %.3f $y]] -buffer_name slew_repeat -net_name slew_repeat
    set new_net [get_nets -of_objects [lindex $load_pins 0]]
    set buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
    set load_pins [get_pins -of_objects $buffer -filter "direction == input"]
    incr repeaters
  }
}
puts "flow: $repeaters repeaters on [dict size $slow_loads] nets"

# Repair what is left of slew and capacitance, then setup at the slow
# corner by threshold-voltage swaps and sizing
repair_design -slew_margin $eco_route_slew_margin -cap_margin $eco_route_cap_margin
repair_timing -setup -sequence $fix_setup_sequence -setup_margin $fix_setup_margin \
  -repair_tns $eco_repair_tns -max_passes $eco_setup_passes -skip_last_gasp
puts "flow: after slew and setup repair"
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

# Hold and removal in both modes, with the delay cells offered
if {[info exists hold_buffer_cells]} {
  unset_dont_use $hold_buffer_cells
}
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  set_propagated_clock [all_clocks]
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
  }
  repair_timing -hold -hold_margin $fix_hold_margin
}
set hold_after [worst_hold]
check_hold_kept $hold_before $hold_after 0
set ::env(SIGNOFF_MODE) func
read_constraints
set_propagated_clock [all_clocks]
puts "flow: after hold repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
set slow_clock_pins 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $fix_clock_slew} {
    incr slow_clock_pins
  }
}
puts "flow: $slow_clock_pins clock pins over [format %.1f $fix_clock_slew] ps on the estimate"

legalize_changed $block
set changed_insts [count_changes $block $eco_slvt_percent]
destroy_changed_wires $block $changed_insts

# Draw again the nets that run too near the clock trunk
foreach name $fix_trunk_neighbours {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "flow: trunk neighbour $name is not in this database"
    continue
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
destroy_crossing_wires $block

if {[info exists ::env(FIX_STOP_AT_GROUTE)]} {
  puts "flow: stopped before global route (FIX_STOP_AT_GROUTE)"
  exit
}
global_route -end_incremental -congestion_report_file $build_dir/fix_congestion.rpt

# Keep new long nets clear of the trunk
#
# The detailed router reads the trunk's 0.16 um wires from the database at
# the default width, so it keeps other nets only 0.032 um from them where the
# layers' table asks 0.072 um (top run 19: 12 items on M6 and 4 on M7 at
# sign-off, none in the router's own count). Nets drawn again here with a
# pin span of fix_trunk_clear_span um or more take a rule whose spacing on
# M6 and M7 adds the 0.064 um that the router misses to the 0.072 um. The
# rule is set after global routing, which stops on any net with a rule
# (clock_procs.tcl).
create_ndr -name trunk_clear -width {M6 0.032 M7 0.032} -spacing [list M6 $fix_trunk_clear M7 $fix_trunk_clear]
set clear_rule [$block findNonDefaultRule trunk_clear]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] >= $fix_trunk_clear_span * $dbu} {
    $net setNonDefaultRule $clear_rule
    incr cleared
  }
}
puts "flow: $cleared nets to be drawn on the trunk_clear rule"

filler_placement $filler_cells
connect_supplies
check_placement -verbose

detailed_route -output_drc $build_dir/fix_drc.rpt -verbose 1
puts "flow: [llength [pin_line_crossings $block]] routed nets run over their own pins across a gcell line"
check_antennas -report_file $build_dir/fix_antenna.rpt

write_db $build_dir/fix.odb

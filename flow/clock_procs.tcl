# Clock trunk and zone procedures

# Shared by the build stage (clock_trunk.tcl) and the balancing stage
# (clock_tree.tcl). Expects block, dbu, trunk_master, trunk_nets, tap_net,
# tap_x, tap_y and the trunk settings, and for the balancing procedures
# clock_subtree and mean_sink_arrival from clock_tree.tcl.
proc um {value} {
  expr {int(round($value * $::dbu))}
}

# Centre of a pin
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place a trunk buffer at a point, clamped to the core
proc trunk_buffer_at {x y} {
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::trunk_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$::trunk_master getHeight])}]
  set buffer [odb::dbInst_create $::block $::trunk_master "clock_trunk_buffer_[incr ::trunk_count]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Join a driver pin to a load pin through a new trunk net
proc trunk_net {driver load} {
  set net [odb::dbNet_create $::block "clock_trunk_net_[incr ::trunk_net_count]"]
  $net setSigType CLOCK
  $driver connect $net
  $load connect $net
  lappend ::trunk_nets $net
  return $net
}

# Points every trunk_step along a path of corners, the end excluded
proc path_points {corners step} {
  set points {}
  set carry 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$step - $carry}]
    while {$position < $length} {
      set fraction [expr {$position / double($length)}]
      lappend points [list [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]]
      set position [expr {$position + $step}]
    }
    set carry [expr {$length - ($position - $step)}]
  }
  return $points
}

# Buffer a path of corners from a driver pin, the first buffer at the first
# corner, and return the buffers
proc buffer_path {driver_net corners} {
  lassign [lindex $corners 0] x y
  if {$driver_net eq $::tap_net} {
    # Spread the branch heads over rows beside the tap: their wide nets
    # starting in one global-route cell overran its edges (GRT-0228)
    set slot [incr ::tap_slots]
    set x [expr {$x + ($slot / 12) * [um 4.32]}]
    set y [expr {$y + ($slot % 12 - 6) * [um 2.16]}]
  }
  set buffers [list [trunk_buffer_at $x $y]]
  foreach point [path_points $corners [um $::trunk_step]] {
    lappend buffers [trunk_buffer_at {*}$point]
  }
  [[lindex $buffers 0] findITerm A] connect $driver_net
  foreach from [lrange $buffers 0 end-1] to [lrange $buffers 1 end] {
    trunk_net [$from findITerm Y] [$to findITerm A]
  }
  return $buffers
}

# Put a chain of delay buffers at a point ahead of a buffer's input
proc delay_ahead {buffer count x y} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  $input disconnect
  set added {}
  for {set index 0} {$index < $count} {incr index} {
    lappend added [trunk_buffer_at $x $y]
  }
  [[lindex $added 0] findITerm A] connect $net
  foreach from [lrange $added 0 end-1] to [lrange $added 1 end] {
    trunk_net [$from findITerm Y] [$to findITerm A]
  }
  trunk_net [[lindex $added end] findITerm Y] $input
  return $added
}

# Estimate the trunk's wires at the width of its rule, which the platform's
# layer figures do not cover: a pi model and an Elmore delay for each
# two-pin trunk net, from the Manhattan distance of its pins
proc trunk_parasitics {} {
  foreach net $::trunk_nets {
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    lassign [pin_xy $driver] dx dy
    lassign [pin_xy $load] lx ly
    set length [expr {max(1.0, (abs($dx - $lx) + abs($dy - $ly)) / double($::dbu))}]
    set resistance [expr {$length * $::trunk_wire_resistance}]
    set capacitance [expr {$length * $::trunk_wire_capacitance}]
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    # With two corners loaded a block's pin has a Liberty pin in each view
    set lib_pin [lindex [get_lib_pins "[[[$load getInst] getMaster] getName]/[[$load getMTerm] getName]"] 0]
    set pin_cap [get_property $lib_pin capacitance]
    sta::set_pi_model $driver_name [expr {$capacitance / 2.0}] $resistance [expr {$capacitance / 2.0}]
    sta::set_elmore $driver_name $load_name [expr {$resistance * ($capacitance / 2.0 + $pin_cap)}]
  }
}

proc estimate_clock_parasitics {} {
  estimate_parasitics -placement
  trunk_parasitics
}

proc nearest_channel {x} {
  set best 0
  for {set index 1} {$index < [llength $::channel_xs]} {incr index} {
    if {abs([lindex $::channel_xs $index] - $x) < abs([lindex $::channel_xs $best] - $x)} {
      set best $index
    }
  }
  return $best
}

proc zone_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Corners of a path from the tap to a point: straight within the column,
# else across the column to the channel beside it, and on to a farther
# channel along the middle or the south channel, whichever is shorter
proc zone_corners {x y} {
  set tap [list $::tap_x $::tap_y]
  if {$x > $::west_channel_x && $x < $::east_channel_x} {
    return [list $tap [list $x $::tap_y] [list $x $y]]
  }
  set side_x [expr {$x < $::tap_x ? $::west_channel_x : $::east_channel_x}]
  if {abs($x - $side_x) <= 2 * $::half_channel} {
    return [list $tap [list $side_x $::tap_y] [list $side_x $y] [list $x $y]]
  }
  set best ""
  foreach channel_y [list $::middle_channel_y $::south_channel_y] {
    set length [expr {abs($::tap_y - $channel_y) + abs($channel_y - $y)}]
    if {$best eq "" || $length < $best_length} {
      set best $channel_y
      set best_length $length
    }
  }
  list $tap [list $side_x $::tap_y] [list $side_x $best] [list $x $best] [list $x $y]
}

# The trunk's nets in a database that the build stage wrote: the tap net
# and the nets between trunk buffers
proc find_trunk_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[string match clock_trunk_net_* [$net getName]] || [$net getName] eq "clock_trunk_tap"} {
      lappend nets $net
    }
  }
  return $nets
}

# Keep the trunk as built: the tree builder's long-net repair and the later
# repairs would buffer its long nets again on their own estimates
proc freeze_trunk {flag} {
  foreach net $::trunk_nets {
    $net setDoNotTouch $flag
  }
  foreach inst [$::block getInsts] {
    if {[string match clock_trunk_buffer_* [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
}

# Give the trunk's long nets wide wires on M6 and M7, for the detailed
# router alone: with any net on the rule, the global router stopped at once
# (GRT-0228, an edge usage of 65,446 against 3,300) whether the rule set
# width, spacing or both and on M7 alone. The delay chains at the tap stay
# at the default width.
proc widen_trunk {} {
  create_ndr -name clock_trunk \
    -width [list M6 $::trunk_ndr_width M7 $::trunk_ndr_width] \
    -spacing [list M6 $::trunk_ndr_spacing M7 $::trunk_ndr_spacing]
  set widened 0
  foreach net $::trunk_nets {
    set driver [$net getFirstOutput]
    set longest 0
    foreach iterm [$net getITerms] {
      if {$driver eq "NULL" || $iterm eq $driver} {
        continue
      }
      lassign [pin_xy $driver] dx dy
      lassign [pin_xy $iterm] lx ly
      set longest [expr {max($longest, abs($dx - $lx) + abs($dy - $ly))}]
    }
    if {$longest >= [um $::trunk_ndr_min_length]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr widened
    }
  }
  puts "clock trunk: $widened of [llength $::trunk_nets] trunk nets on the wide rule"
}

# Lift the global routes of the trunk's wide-rule nets to M6 and M7, where
# the rule applies and where the trunk's estimate puts them. The global
# router has no layer range of a net's own, and with the clock layers M4 to
# M7 it took the whole trunk on M4 and M5: in top run 18 the detailed router
# then kept clock_trunk_net_58 on 187 um of M4 at the default width, about
# eight times the estimate's resistance, and hold was missed by 105.50 ps
# at FF once routed. Each guide along M2 to M5 moves to M6 if it runs
# east-west and to M7 if north-south, widened by trunk_guide_bloat global
# route cells on each side, with a stack of guides up from its old layer at
# each end, as wide; the stacks at the pins stay. The guides must reach
# past the supply straps: with 2 cells on each side, the M7 strap pair
# (0.544 um wide, every 10.8 um) filled the guide of a trunk segment along
# a channel, and the router left it on M5.
proc lift_trunk_guides {} {
  set tech [[$::block getDataBase] getTech]
  set lifted 0
  set nets 0
  foreach net $::trunk_nets {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    incr nets
    set guides [$net getGuides]
    set cell 0
    foreach guide $guides {
      set box [$guide getBox]
      set side [expr {min([$box dx], [$box dy])}]
      if {$cell == 0 || $side < $cell} {
        set cell $side
      }
    }
    set bloat [expr {$::trunk_guide_bloat * $cell}]
    foreach guide $guides {
      set layer [$guide getLayer]
      set level [$layer getRoutingLevel]
      set box [$guide getBox]
      if {[$guide getViaLayer] ne $layer || $level >= 6 || max([$box dx], [$box dy]) <= $cell} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {[$box dx] > [$box dy]} {
        set top [$tech findRoutingLayer 6]
        set wide [odb::new_Rect $x0 [expr {$y0 - $bloat}] $x1 [expr {$y1 + $bloat}]]
        set ends [list [list $x0 [expr {$y0 - $bloat}] [expr {$x0 + $cell}] [expr {$y1 + $bloat}]] \
          [list [expr {$x1 - $cell}] [expr {$y0 - $bloat}] $x1 [expr {$y1 + $bloat}]]]
      } else {
        set top [$tech findRoutingLayer 7]
        set wide [odb::new_Rect [expr {$x0 - $bloat}] $y0 [expr {$x1 + $bloat}] $y1]
        set ends [list [list [expr {$x0 - $bloat}] $y0 [expr {$x1 + $bloat}] [expr {$y0 + $cell}]] \
          [list [expr {$x0 - $bloat}] [expr {$y1 - $cell}] [expr {$x1 + $bloat}] $y1]]
      }
      odb::dbGuide_create $net $top $top $wide 0
      foreach end $ends {
        set end_box [odb::new_Rect {*}$end]
        for {set l $level} {$l < [$top getRoutingLevel]} {incr l} {
          odb::dbGuide_create $net [$tech findRoutingLayer $l] [$tech findRoutingLayer [expr {$l + 1}]] $end_box 0
        }
      }
      odb::dbGuide_destroy $guide
      incr lifted
    }
  }
  puts "clock trunk: $lifted global-route segments of $nets wide-rule nets lifted to M6 and M7"
}

# Measure the pins' arrivals
proc partition_arrivals {} {
  estimate_clock_parasitics
  set arrivals {}
  foreach entry $::partition_clock_pins {
    set pin [lindex $entry 0]
    dict set arrivals [[$pin getInst] getName] [mid_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  }
  return $arrivals
}

# Register clock pins below a net, through clock buffers and gates
proc zone_sinks {net} {
  lindex [clock_subtree [[$net getFirstOutput] getInst]] 0
}

proc zone_arrival {zone} {
  mean_sink_arrival [zone_sinks [$::block findNet clock_trunk_zone_$zone]]
}

# Take the first count buffers off a chain that starts on the tap net
proc trim_chain {buffers count} {
  for {set index 0} {$index < $count} {incr index} {
    set first [lindex $buffers 0]
    set next [lindex $buffers 1]
    set inner [[$first findITerm Y] getNet]
    set input [$next findITerm A]
    $input disconnect
    $input connect $::tap_net
    set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $inner]
    odb::dbInst_destroy $first
    odb::dbNet_destroy $inner
    set buffers [lrange $buffers 1 end]
  }
  return $buffers
}

# Delay the ungated register tree of each zone to meet the registers behind
# its clock gates. Given its roots, the tree builder balances neither
# against the other.
proc balance_gated {} {
  dict for {zone buffers} $::zone_buffers {
    set regs_net [$::block findNet clock_trunk_zone_${zone}_regs]
    if {$regs_net eq "NULL"} {
      continue
    }
    set regs_root [[$regs_net getFirstOutput] getInst]
    set step $::per_buffer
    set count 0
    for {set round 0} {$round < 3} {incr round} {
      estimate_clock_parasitics
      set regs [lsort [zone_sinks $regs_net]]
      set all [zone_sinks [$::block findNet clock_trunk_zone_$zone]]
      set gated [lmap name $all {expr {[lsearch -exact -sorted $regs $name] >= 0 ? [continue] : $name}}]
      if {![llength $gated]} {
        break
      }
      set regs_mean [mean_sink_arrival $regs]
      set gated_mean [mean_sink_arrival $gated]
      if {$round > 0 && $count > 0} {
        set step [expr {max(5.0, ($regs_mean - $first_mean) / $count)}]
      } else {
        set first_mean $regs_mean
      }
      set extra [expr {int(round(($gated_mean - $regs_mean) / $step))}]
      puts [format "clock trunk: zone %s, %d ungated registers at %.1f ps, %d gated at %.1f ps, %d more buffers" \
        $zone [llength $regs] $regs_mean [llength $gated] $gated_mean $extra]
      if {$extra <= 0} {
        break
      }
      lassign [$regs_root getLocation] x y
      delay_ahead $regs_root $extra $x $y
      incr count $extra
    }
  }
}

# Delay each zone so that its flops meet the partitions' flops, which lie
# the partition's own insertion behind its pin, by buffers at the head of
# its branch. Each zone's delay per buffer is measured on the round before.
# Called after the trees are built.
proc delay_top_tree {} {
  freeze_trunk 0
  balance_gated
  set goal [expr {$::pin_mean + $::partition_latency_ps}]
  set delays [dict create]
  set steps [dict create]
  dict for {zone buffers} $::zone_buffers {
    dict set delays $zone 0
    dict set steps $zone $::per_buffer
  }
  set last [dict create]
  for {set round 0} {$round < 6} {incr round} {
    estimate_clock_parasitics
    set changed 0
    dict for {zone buffers} $::zone_buffers {
      set arrival [zone_arrival $zone]
      set count [dict get $delays $zone]
      if {[dict exists $last $zone] && [dict get $last $zone count] != $count} {
        set step [expr {($arrival - [dict get $last $zone arrival]) / ($count - [dict get $last $zone count])}]
        dict set steps $zone [expr {max(5.0, $step)}]
      }
      dict set last $zone [dict create arrival $arrival count $count]
      set wanted [expr {max(0, $count + int(round(0.8 * ($goal - $arrival) / [dict get $steps $zone])))}]
      puts [format "clock trunk: round %d, zone %s flops at %.1f ps against %.1f ps, %d delay buffers, %d wanted" \
        $round $zone $arrival $goal $count $wanted]
      if {$wanted > $count} {
        dict set ::zone_buffers $zone [concat [delay_ahead [lindex $buffers 0] [expr {$wanted - $count}] $::tap_x $::tap_y] $buffers]
      } elseif {$wanted < $count} {
        dict set ::zone_buffers $zone [trim_chain $buffers [expr {$count - $wanted}]]
      } else {
        continue
      }
      dict set delays $zone $wanted
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  freeze_trunk 1
}

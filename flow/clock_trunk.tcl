# Core clock trunk to the partition pins

# Expects from clock_tree.tcl: partition_clock_pins (iterms taken off before
# the tree), block, dbu, corner; from the settings: trunk_buffer, trunk_step,
# trunk_match_ps, partition_latency_ps.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set root_port [$block findBTerm core_clk]
set root_net [$root_port getNet]
set root_box [$root_port getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
set core [$block getCoreArea]
set root_x [expr {max($root_x, [$core xMin])}]
set root_y [expr {max($root_y, [$core yMin])}]
set trunk_count 0
set trunk_net_count 0

proc um {value} {
  expr {int(round($value * $::dbu))}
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

# Join a driver pin to a load pin through a new clock net
proc trunk_net {driver load} {
  set net [odb::dbNet_create $::block "clock_trunk_net_[incr ::trunk_net_count]"]
  $net setSigType CLOCK
  $driver connect $net
  $load connect $net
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

# Route each partition pin's path through the channels: along the south
# channel, up the channel beside the partition, then along the channel
# under it. Partitions in the south row take their pin straight from the
# south channel.
set south_row [lindex [lsort -integer [lmap entry $partition_clock_pins {[[[lindex $entry 0] getInst] getBBox] yMin}]] 0]
set south_channel_y [expr {([$core yMin] + $south_row) / 2}]
set chains {}
foreach entry $partition_clock_pins {
  set pin [lindex $entry 0]
  set inst [$pin getInst]
  set box [$inst getBBox]
  set pin_box [$pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set corners [list [list $root_x $root_y] [list $root_x $south_channel_y]]
  if {[$box yMin] <= $south_row} {
    lappend corners [list $px $south_channel_y] [list $px $py]
  } else {
    set half_channel [um [expr {$partition_channel / 2.0}]]
    if {$px - [$box xMin] < [$box xMax] - $px} {
      set channel_x [expr {[$box xMin] - $half_channel}]
    } else {
      set channel_x [expr {[$box xMax] + $half_channel}]
    }
    set under_y [expr {[$box yMin] - $half_channel}]
    lappend corners [list $channel_x $south_channel_y] [list $channel_x $under_y] [list $px $under_y] [list $px $py]
  }

  # Buffer the path, the first buffer at the root
  set buffers [list [trunk_buffer_at $root_x $root_y]]
  foreach point [path_points $corners [um $trunk_step]] {
    lappend buffers [trunk_buffer_at {*}$point]
  }
  [[lindex $buffers 0] findITerm A] connect $root_net
  foreach from [lrange $buffers 0 end-1] to [lrange $buffers 1 end] {
    trunk_net [$from findITerm Y] [$to findITerm A]
  }
  trunk_net [[lindex $buffers end] findITerm Y] $pin
  dict set chains [$inst getName] $buffers
  puts "clock trunk: [$inst getName] through [llength $buffers] buffers"
}

# Drive the top's own tree through a chain as well. The tree builder puts its
# root buffers near the middle of the top's sinks, far from the pin, and an
# unbuffered wire from the pin to them would cost hundreds of picoseconds. The
# chain runs along the south channel and up to the middle of those buffers.
set tree_loads {}
foreach iterm [$root_net getITerms] {
  if {![string match clock_trunk_buffer_* [[$iterm getInst] getName]]} {
    lappend tree_loads $iterm
  }
}
if {[llength $tree_loads]} {
  set sum_x 0
  set sum_y 0
  foreach iterm $tree_loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set tree_x [expr {$sum_x / [llength $tree_loads]}]
  set tree_y [expr {$sum_y / [llength $tree_loads]}]
  set corners [list [list $root_x $root_y] [list $root_x $south_channel_y] [list $tree_x $south_channel_y] \
    [list $tree_x $tree_y]]
  set buffers [list [trunk_buffer_at $root_x $root_y]]
  foreach point [path_points $corners [um $trunk_step]] {
    lappend buffers [trunk_buffer_at {*}$point]
  }
  [[lindex $buffers 0] findITerm A] connect $root_net
  foreach from [lrange $buffers 0 end-1] to [lrange $buffers 1 end] {
    trunk_net [$from findITerm Y] [$to findITerm A]
  }
  set tree_net [odb::dbNet_create $block "clock_trunk_tree_root"]
  $tree_net setSigType CLOCK
  [[lindex $buffers end] findITerm Y] connect $tree_net
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set top_chain $buffers
  puts "clock trunk: the top's tree through [llength $buffers] buffers to ([expr {$tree_x / $dbu}], [expr {$tree_y / $dbu}])"
}

# Measure the pins' arrivals
proc partition_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach entry $::partition_clock_pins {
    set pin [lindex $entry 0]
    dict set arrivals [[$pin getInst] getName] [mid_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  }
  return $arrivals
}

# Balance the chains by adding buffers at the root of the early ones, with
# the delay of one buffer measured on the first round
set per_buffer 15.0
for {set round 0} {$round < 3} {incr round} {
  set arrivals [partition_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts [format "clock trunk: round %d, pin arrivals %.1f to %.1f ps" $round $earliest $latest]
  if {$latest - $earliest <= $trunk_match_ps} {
    break
  }
  dict for {name arrival} $arrivals {
    set extra [expr {int(round(($latest - $arrival) / $per_buffer))}]
    if {$extra == 0} {
      continue
    }
    set first [lindex [dict get $chains $name] 0]
    set input [$first findITerm A]
    $input disconnect
    set added {}
    for {set count 0} {$count < $extra} {incr count} {
      lappend added [trunk_buffer_at $root_x $root_y]
    }
    [[lindex $added 0] findITerm A] connect $root_net
    foreach from [lrange $added 0 end-1] to [lrange $added 1 end] {
      trunk_net [$from findITerm Y] [$to findITerm A]
    }
    trunk_net [[lindex $added end] findITerm Y] $input
    dict set chains $name [concat $added [dict get $chains $name]]
  }
}
set arrivals [partition_arrivals]
dict for {name arrival} $arrivals {
  puts [format "clock trunk: %s core_clk pin at %.1f ps" $name $arrival]
}

# Delay the top's own tree so that its flops meet the partitions' flops,
# which lie the partition's own insertion behind its pin: buffers go at the
# head of the top's chain
set pin_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set top_mean [mean_clock_arrival core_clk $corner]
set delay_needed [expr {$pin_mean + $partition_latency_ps - $top_mean}]
puts [format "clock trunk: partition flops expected at %.1f ps, top flops at %.1f ps" \
  [expr {$pin_mean + $partition_latency_ps}] $top_mean]
set extra [expr {int(round($delay_needed / $per_buffer))}]
if {$extra > 0 && [info exists top_chain]} {
  set input [[lindex $top_chain 0] findITerm A]
  $input disconnect
  set added {}
  for {set count 0} {$count < $extra} {incr count} {
    lappend added [trunk_buffer_at $root_x [expr {$root_y + [um 2.16]}]]
  }
  [[lindex $added 0] findITerm A] connect $root_net
  foreach from [lrange $added 0 end-1] to [lrange $added 1 end] {
    trunk_net [$from findITerm Y] [$to findITerm A]
  }
  trunk_net [[lindex $added end] findITerm Y] $input
  estimate_parasitics -placement
  puts [format "clock trunk: %d buffers ahead of the top's tree, top flops now at %.1f ps" \
    $extra [mean_clock_arrival core_clk $corner]]
}

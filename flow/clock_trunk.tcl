# Core clock trunk to the partition pins and the top's zones

# Expects from clock_build.tcl: partition_clock_pins (iterms taken off
# before the tree), block and dbu.
source $::env(FLOW_DIR)/clock_procs.tcl
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set root_port [$block findBTerm core_clk]
set root_net [$root_port getNet]
set root_box [$root_port getBBox]
set core [$block getCoreArea]
set root_x [expr {max(([$root_box xMin] + [$root_box xMax]) / 2, [$core xMin])}]
set root_y [expr {max(([$root_box yMin] + [$root_box yMax]) / 2, [$core yMin])}]
set trunk_count 0
set trunk_net_count 0
set tap_slots 0
set tap_net ""
set trunk_nets {}

# Find the tap in the centre column, south of the head banks, and the
# vertical channels on both sides of the column
set tap_x [expr {([$core xMin] + [$core xMax]) / 2}]
set tap_y [um $trunk_tap_y]
set west_channel_x [$core xMin]
set east_channel_x [$core xMax]
set south_row [$core yMax]
foreach entry $partition_clock_pins {
  set box [[[lindex $entry 0] getInst] getBBox]
  if {[$box xMax] < $tap_x} {
    set west_channel_x [expr {max($west_channel_x, [$box xMax] + [um [expr {$partition_channel / 2.0}]])}]
  } else {
    set east_channel_x [expr {min($east_channel_x, [$box xMin] - [um [expr {$partition_channel / 2.0}]])}]
  }
  set south_row [expr {min($south_row, [$box yMin])}]
}
set south_channel_y [expr {([$core yMin] + $south_row) / 2}]

# Run the root chain along the south channel to the tap
set root_chain [buffer_path $root_net [list [list $root_x $root_y] [list $root_x $south_channel_y] \
  [list $tap_x $south_channel_y] [list $tap_x $tap_y]]]
# End the chain with a buffer at the tap, which drives every branch head
set tap_buffer [trunk_buffer_at $tap_x $tap_y]
trunk_net [[lindex $root_chain end] findITerm Y] [$tap_buffer findITerm A]
lappend root_chain $tap_buffer
set tap_net [odb::dbNet_create $block clock_trunk_tap]
$tap_net setSigType CLOCK
[$tap_buffer findITerm Y] connect $tap_net
lappend trunk_nets $tap_net
puts "clock trunk: root chain of [llength $root_chain] buffers to the tap at ([expr {$tap_x / double($dbu)}], $trunk_tap_y)"

# Branch from the tap to each partition pin: across the column to the
# channel beside it, along that channel to the channel under the
# partition's row, then along that to the pin. Every buffer stands in a
# channel or in the column; the wires cross partitions on M6 and M7.
set chains {}
foreach entry $partition_clock_pins {
  set pin [lindex $entry 0]
  set inst [$pin getInst]
  set box [$inst getBBox]
  lassign [pin_xy $pin] px py
  set side_x [expr {$px < $tap_x ? $west_channel_x : $east_channel_x}]
  set row_y [expr {[$box yMin] - [um [expr {$partition_channel / 2.0}]]}]
  set buffers [buffer_path $tap_net [list [list $tap_x $tap_y] [list $side_x $tap_y] [list $side_x $row_y] \
    [list $px $row_y] [list $px $py]]]
  trunk_net [[lindex $buffers end] findITerm Y] $pin
  dict set chains [$inst getName] $buffers
  puts "clock trunk: [$inst getName] through [llength $buffers] buffers"
}

# Move each clock gate of the top to the middle of the registers that it
# drives, unless that falls on a partition or macro. The placer puts a gate
# by its enable logic, and on top run 10's placement a gate stood up to 290
# um from its farthest register.
set gates_moved 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [$gated getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set covered 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      set box [$other getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  $inst setLocation $x [expr {$y - $y % [um 0.27]}]
  $inst setPlacementStatus PLACED
  incr gates_moved
}
puts "clock trunk: $gates_moved clock gates moved to the middle of their registers"

# Group the top's own clock pins into zones: the two halves of the column,
# the two halves of the channel between the partition rows, and the north
# and south half of each vertical channel, numbered from the west. A zone of fewer than
# trunk_zone_min pins joins the nearest larger one.
set middle_channel_y [$core yMax]
foreach entry $partition_clock_pins {
  set box [[[lindex $entry 0] getInst] getBBox]
  if {[$box yMin] > $south_row} {
    set middle_channel_y [expr {min($middle_channel_y, [$box yMin] - [um [expr {$partition_channel / 2.0}]])}]
  }
}
set half_channel [um [expr {$partition_channel / 2.0}]]
set channel_xs {}
foreach entry $partition_clock_pins {
  set box [[[lindex $entry 0] getInst] getBBox]
  lappend channel_xs [expr {[$box xMin] - $half_channel}] [expr {[$box xMax] + $half_channel}]
}
set channel_xs [lsort -integer -unique $channel_xs]
set zone_pins [dict create]
foreach iterm [$root_net getITerms] {
  if {[string match clock_trunk_buffer_* [[$iterm getInst] getName]]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set half [expr {$y < $middle_channel_y ? "south" : "north"}]
  if {$x > $west_channel_x + $half_channel && $x < $east_channel_x - $half_channel} {
    set zone column_$half
  } elseif {abs($y - $middle_channel_y) <= $half_channel} {
    set zone middle_[expr {$x < $tap_x ? "west" : "east"}]
  } else {
    set zone channel_[nearest_channel $x]_$half
  }
  dict lappend zone_pins $zone $iterm
}
foreach zone [dict keys $zone_pins] {
  set pins [dict get $zone_pins $zone]
  if {[llength $pins] >= $trunk_zone_min || [dict size $zone_pins] == 1} {
    continue
  }
  lassign [zone_centre $pins] zx zy
  set nearest ""
  dict for {other other_pins} $zone_pins {
    if {$other eq $zone || [llength $other_pins] < $trunk_zone_min} {
      continue
    }
    lassign [zone_centre $other_pins] ox oy
    set distance [expr {abs($ox - $zx) + abs($oy - $zy)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  dict set zone_pins $nearest [concat [dict get $zone_pins $nearest] $pins]
  dict unset zone_pins $zone
}

# Split each zone longer than trunk_zone_span um into pieces along its long
# side. One tree along the whole channel between the east partition rows
# reached refill lane 1's response registers at the east edge through a
# leaf with 257 ps of clock slew at FF (top run 13's first clock stage).
set split_pins [dict create]
dict for {zone pins} $zone_pins {
  set xs [lsort -integer [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 0}]]
  set ys [lsort -integer [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 1}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  set pieces [expr {int(ceil(max($dx, $dy) / double([um $trunk_zone_span])))}]
  if {$pieces <= 1} {
    dict set split_pins $zone $pins
    continue
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set low [lindex [expr {$axis ? $ys : $xs}] 0]
  set length [expr {double(max($dx, $dy)) / $pieces}]
  set parts [dict create]
  foreach iterm $pins {
    set along [lindex [[$iterm getInst] getLocation] $axis]
    dict lappend parts [expr {min($pieces - 1, int(($along - $low) / $length))}] $iterm
  }
  dict for {piece part} $parts {
    dict set split_pins ${zone}_$piece $part
  }
}
set zone_pins $split_pins

# Drive each zone from the tap through a trunk branch to its centre, where a
# net of its own takes the zone's pins; the tree builder starts there
set zone_buffers {}
set tree_nets {}
dict for {zone pins} $zone_pins {
  lassign [zone_centre $pins] zx zy
  set buffers [buffer_path $tap_net [zone_corners $zx $zy]]

  # End the branch with a buffer at the centre. The path's last buffer
  # stands up to trunk_step short of it, and the zone net from there, on no
  # trunk rule, took 234 ps at FF on the placement estimate (top run 13's
  # first clock stage).
  lassign [[lindex $buffers end] getLocation] last_x last_y
  if {abs($last_x - $zx) + abs($last_y - $zy) > [um 10.0]} {
    set centre_buffer [trunk_buffer_at $zx $zy]
    trunk_net [[lindex $buffers end] findITerm Y] [$centre_buffer findITerm A]
    lappend buffers $centre_buffer
  }
  set net [odb::dbNet_create $block clock_trunk_zone_$zone]
  $net setSigType CLOCK
  [[lindex $buffers end] findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  dict set zone_buffers $zone $buffers
  lappend tree_nets [$net getName]
  puts [format "clock trunk: zone %s, %d clock pins around (%.1f, %.1f) through %d buffers" \
    $zone [llength $pins] [expr {$zx / double($dbu)}] [expr {$zy / double($dbu)}] [llength $buffers]]
}

# Balance the branches by delay buffers at the head of the early ones, with
# the delay of one buffer taken as per_buffer and corrected each round
set per_buffer 15.0
for {set round 0} {$round < 4} {incr round} {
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
    dict set chains $name [concat [delay_ahead $first $extra $tap_x $tap_y] [dict get $chains $name]]
  }
}
set arrivals [partition_arrivals]
dict for {name arrival} $arrivals {
  puts [format "clock trunk: %s core_clk pin at %.1f ps" $name $arrival]
}
set pin_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
freeze_trunk 1

# Top floorplan

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/suwannee_tm_settings.tcl

# Read the netlist with the partition's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::dbu)}
}
proc snap {value grid} {
  expr {$grid * round($value / $grid)}
}

# Fit two partition rows and three channels in the height, and the centre
# column in what the width leaves
set partition_master [$db findMaster port_sched]
set head_master [$db findMaster fakeram7_2048x39]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set head_width [microns [$head_master getWidth]]
set head_height [microns [$head_master getHeight]]
if {abs(2 * $partition_height + 3 * $channel - $die_height) > 0.001} {
  error "floorplan: a partition $partition_height um high does not fit the die height of $die_height um"
}
set column_width [expr {$die_width - 4 * $partition_width - 6 * $channel}]
set heads_width [expr {4 * (2 * $head_width + $head_pin_channel) + 3 * $head_pair_gap}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, centre column %.3f um for %.3f um of head banks" \
  $partition_width $partition_height $die_width $die_height $column_width $heads_width]
if {$column_width < $heads_width} {
  error "floorplan: the centre column is too narrow for the head banks"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# Find partitions and head banks by master, in port order
set partitions {}
set heads {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "port_sched" && [regexp {u_port(\d)} [$inst getName] -> port]} {
    dict set partitions $port [$inst getName]
  } elseif {$master_name eq "fakeram7_2048x39" && [regexp {u_head(\d)} [$inst getName] -> port]} {
    dict set heads $port [$inst getName]
  }
}
if {[dict size $partitions] != 8 || [dict size $heads] != 8} {
  error "floorplan: expected eight partitions and eight head banks, found [dict size $partitions] and [dict size $heads]"
}

# Place partitions: ports 2c and 2c+1 in column c, even port north, the east
# half mirrored so that every partition's interface edge faces the centre
set column_x {}
set x $channel
for {set column 0} {$column < 4} {incr column} {
  lappend column_x $x
  set x [expr {$x + $partition_width + $channel}]
  if {$column == 1} {
    set column_x0 $x
    set x [expr {$x + $column_width + $channel}]
  }
}
set south_y $channel
set north_y [expr {2 * $channel + $partition_height}]
for {set port 0} {$port < 8} {incr port} {
  set column [expr {$port / 2}]
  set y [expr {$port % 2 == 0 ? $north_y : $south_y}]
  set orient [expr {$column < 2 ? "R0" : "MY"}]
  place_macro -macro_name [dict get $partitions $port] \
    -location [list [snap [lindex $column_x $column] 0.432] [snap $y 2.16]] -orientation $orient
}

# Place head banks west to east at mid-height, each pair facing its pin channel
set heads_x [expr {$column_x0 + ($column_width - $heads_width) / 2.0}]
set heads_y [snap [expr {($die_height - $head_height) / 2.0}] 2.16]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$heads_x + $pair * (2 * $head_width + $head_pin_channel + $head_pair_gap)}]
  place_macro -macro_name [dict get $heads [expr {2 * $pair}]] \
    -location [list [snap $x 0.054] $heads_y] -orientation MY
  place_macro -macro_name [dict get $heads [expr {2 * $pair + 1}]] \
    -location [list [snap [expr {$x + $head_width + $head_pin_channel}] 0.054] $heads_y] -orientation R0
}

# Cut rows around blocks and add taps, short channel rows included
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $tap_row_min_width

# Reserve room for hold buffers along each head bank's pin edge
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
foreach port [dict keys $heads] {
  set inst [$block findInst [dict get $heads $port]]
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [microns [$box getDY]]
  set strip [expr {0.054 * ceil($hold_buffers_per_pin * $inputs * $buffer_area / ($height * $hold_strip_fill / 100.0) / 0.054)}]
  set strip [expr {min($strip, $head_pin_channel / 2.0 - $macro_halo)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[microns [$box xMax]] + $macro_halo}]
  } else {
    set x0 [expr {[microns [$box xMin]] - $macro_halo - $strip}]
  }
  create_blockage -region [list $x0 [microns [$box yMin]] [expr {$x0 + $strip}] [microns [$box yMax]]] -soft
  puts [format "floorplan: %s %s, %d inputs, hold strip %.3f um wide" [$inst getName] [$inst getOrient] $inputs $strip]
}

# Place pins by side: enqueue lanes under the centre column, core_clk at the
# southwest corner, each departure port and port clock above its partition
set groups {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  foreach {side patterns} $pin_sides {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {$matched} {
      if {$name eq "core_clk"} {
        dict lappend groups clock $name
      } elseif {[regexp {^(?:dep|port_clk)(\d)} $name -> port]} {
        dict lappend groups departure$port $name
      } else {
        dict lappend groups $side $name
      }
      break
    }
  }
}
set_io_pin_constraint -pin_names [dict get $groups clock] -region bottom:1-4
set_io_pin_constraint -pin_names [dict get $groups south] \
  -region bottom:$column_x0-[expr {$column_x0 + $column_width}]
set_io_pin_constraint -pin_names [dict get $groups east] -region right:*
set_io_pin_constraint -pin_names [dict get $groups west] -region left:*
for {set port 0} {$port < 8} {incr port} {
  set x0 [expr {[lindex $column_x [expr {$port / 2}]] + ($port % 2) * $partition_width / 2.0}]
  set x1 [expr {$x0 + $partition_width / 2.0}]
  set_io_pin_constraint -pin_names [dict get $groups departure$port] -region top:$x0-$x1
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks
dict for {group names} $groups {
  puts "floorplan: [llength $names] pins in group $group"
}

# The pin placer packs a group where its unplaced cells pull it: in run 6 the
# 400 refill pins stood in 38 um of the east edge and the 264 enqueue pins in
# 25 um of the south edge, and their wires filled the channel between the
# east partitions and the column's south end. The wide groups are spread
# evenly over their edge instead, each lane's pins together, on the pin
# layer's tracks.
proc lane_order {names} {
  set keyed {}
  foreach name $names {
    set lane 9
    regexp {^[a-z]+_?[a-z]*?(\d)_} $name -> lane
    lappend keyed [list $lane $name]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}
proc spread_pins {names side from to} {
  set names [lane_order $names]
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$::pin_track_offset + $::pin_track_pitch * round(($along - $::pin_track_offset) / $::pin_track_pitch)}]
    switch $side {
      right {
        place_pin -pin_name $name -layer $::pin_layer_horizontal -pin_size $::pin_size_horizontal \
          -location [list [expr {$::die_width - [lindex $::pin_size_horizontal 0] / 2.0}] $along]
      }
      left {
        place_pin -pin_name $name -layer $::pin_layer_horizontal -pin_size $::pin_size_horizontal \
          -location [list [expr {[lindex $::pin_size_horizontal 0] / 2.0}] $along]
      }
      bottom {
        place_pin -pin_name $name -layer $::pin_layer_vertical -pin_size $::pin_size_vertical \
          -location [list $along [expr {[lindex $::pin_size_vertical 1] / 2.0}]]
      }
    }
    incr index
  }
  puts [format "floorplan: %d pins spread on the %s edge from %.3f to %.3f um, %.3f um apart" \
    [llength $names] $side $from $to $step]
}
set edge_low [expr {$core_margin_y + $channel}]
set edge_high [expr {$die_height - $core_margin_y - $channel}]
spread_pins [dict get $groups east] right $edge_low $edge_high
spread_pins [dict get $groups west] left $edge_low $edge_high
spread_pins [dict get $groups south] bottom [expr {$column_x0 + $channel}] [expr {$column_x0 + $column_width - $channel}]

# Swap flops for scan twins
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $build_dir/floorplan.odb
report_design_area

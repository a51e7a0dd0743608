# Clock trunk and trees

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl
read_db $build_dir/place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bring the cones of the named inputs to their ports before the tree is
# built on them (flow/anchor_inputs.tcl)
if {[info exists anchored_inputs]} {
  source $::env(FLOW_DIR)/anchor_inputs.tcl
}

# Take the SRAM clock pins off the net, so that the tree builder does not
# balance them with the flops; they are hung on the built tree below
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lappend sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Take the partitions' clock pins off too; the trunk drives them
set partition_clock_pins {}
if {[info exists partition_master]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set pin [$inst findITerm core_clk]
    lappend partition_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
  puts "clock tree: [llength $partition_clock_pins] partition clock pins taken off the tree"
}

# Measure a pin's arrival midway between early and late, as the port
# budgets do
proc mid_arrival {name} {
  set pin [get_pins $name]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# The nets of the clocks other than core_clk at their ports, where their
# trees start
proc other_clock_nets {} {
  set names {}
  foreach clock [all_clocks] {
    if {[get_name $clock] eq "core_clk"} {
      continue
    }
    foreach source [get_property $clock sources] {
      set port [$::block findBTerm [get_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend names [[$port getNet] getName]
      }
    }
  }
  return $names
}

# Estimate clock wires on the clock layers. The trunk's own estimate
# replaces this one on its nets.
proc estimate_clock_parasitics {} {
  estimate_parasitics -placement
}
set_wire_rc -clock -layer $clock_estimate_layer

# Drive the partitions through the trunk, and root the top's tree at the
# trunk's tap; the other clocks' trees start at their ports
set extra_tree_args {}
if {[info exists clock_tree_args]} {
  set extra_tree_args $clock_tree_args
}
if {[llength $partition_clock_pins]} {
  source $::env(FLOW_DIR)/clock_trunk.tcl

  # Drive each other clock's registers through a chain to their middle, and
  # each partition pin on that clock through a chain of its own. Given the
  # port alone, the tree builder rooted the registers' tree halfway to the
  # partition pin in the other row (top run 12: port_clk5's registers, 6 um
  # from their port, 254 to 362 ps behind it from a tree 75 um away).
  foreach net_name [other_clock_nets] {
    set net [$block findNet $net_name]
    lassign [pin_xy [lindex [$net getBTerms] 0]] port_x port_y
    set registers {}
    set block_pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      $iterm disconnect
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend block_pins $iterm
      } else {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      # Bring a departure port's stray registers to the rest of its group
      # under the pins. The placer put its reset synchronizer and credit
      # registers beside the partition 200 um away, about 100 ps behind the
      # rest of the group on one tree (top trial 9).
      if {[string match port_clk* $net_name]} {
        set xs [lsort -integer [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]]
        set ys [lsort -integer [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]]
        set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
        set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
        set moved 0
        foreach iterm $registers {
          set inst [$iterm getInst]
          lassign [$inst getLocation] x y
          if {abs($x - $middle_x) + abs($y - $middle_y) > [um $port_register_radius]} {
            # Give each its own spot: the tree builder left some of the
            # registers moved onto one point without a clock (top run 13's
            # first clock stage, 25 of them)
            $inst setLocation [expr {$middle_x + ($moved % 8) * [um 1.512]}] [expr {$middle_y - ($moved / 8) * [um 0.54]}]
            incr moved
          }
        }
        puts "clock tree: $net_name, $moved registers moved to their group at ([expr {$middle_x / double($dbu)}], [expr {$middle_y / double($dbu)}])"
      }
      lassign [zone_centre $registers] x y
      set buffers [buffer_path $net [list [list $port_x $port_y] [list $port_x $y] [list $x $y]]]
      set registers_net [odb::dbNet_create $block ${net_name}_registers]
      $registers_net setSigType CLOCK
      [[lindex $buffers end] findITerm Y] connect $registers_net
      foreach iterm $registers {
        $iterm connect $registers_net
      }
      lappend tree_nets [$registers_net getName]
      puts [format "clock tree: %s, %d registers around (%.1f, %.1f) through %d buffers" $net_name \
        [llength $registers] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $buffers]]
    }
    foreach pin $block_pins {
      lassign [pin_xy $pin] x y
      set buffers [buffer_path $net [list [list $port_x $port_y] [list $port_x $y] [list $x $y]]]
      trunk_net [[lindex $buffers end] findITerm Y] $pin
      puts [format "clock tree: %s, pin of %s through %d buffers" $net_name [[$pin getInst] getName] [llength $buffers]]
    }
  }
  # Legalise the moved registers and cells, so that each sink has a spot of
  # its own. In the first try of top run 19's clock stage, where only the
  # request stages were legalised and the departure port registers were
  # then set onto unlegalised spots, the tree builder left one of
  # port_clk1's moved registers without a clock; legalised after every
  # move, it left none.
  detailed_placement
  check_placement -verbose
  freeze_trunk 1

  # Name the gated nets below the zones as well: given its roots, the tree
  # builder no longer finds them by itself
  set pending $tree_nets
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend tree_nets [$gated getName]
        lappend pending [$gated getName]
      }
    }
  }
  puts "clock tree: trees from [llength $tree_nets] nets"
  lappend extra_tree_args -clk_nets [join $tree_nets " "]
}

# Drive the partition's core clock from a strong buffer at its pin through
# a buffered branch to each group of clock gates and to each region of the
# ungated registers, each by the shortest path. The tree builder then builds
# only below the gates and in each region, and the balancing stage delays
# the early branches. Given the pin alone, it ran every gate through an
# H-tree from the middle of the partition, and the pin's driver carried a
# 163 um net (partition run 13's placement: flops up to 348 ps).
if {![info exists partition_master] && [info exists clock_pin_buffer]} {
  set core [$block getCoreArea]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }

  # Place a clock buffer at a point, inside the core and beside any macro.
  # The pin lies under an SRAM, so the buffer goes to the macro's nearer
  # side.
  proc clock_buffer_at {name master x y} {
    set width [$master getWidth]
    set height [$master getHeight]
    set halo [expr {int($::macro_halo * $::dbu)}]
    set x [expr {min(max($x, [$::core xMin]), [$::core xMax] - $width)}]
    set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - $height)}]
    foreach box $::macro_boxes {
      if {$x + $width > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y + $height > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set west [expr {[$box xMin] - $halo - $width}]
        set east [expr {[$box xMax] + $halo}]
        set x [expr {abs($x - $west) <= abs($x - $east) ? $west : $east}]
      }
    }
    set x [expr {min(max($x, [$::core xMin]), [$::core xMax] - $width)}]
    set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - $height)}]
    set y [expr {$y - $y % $height}]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
  }

  # Buffer a branch from the pin net to a point: a head buffer beside the
  # pin buffer, so that the pin net stays short, then a buffer every
  # clock_branch_step um north or south first, the last at the point.
  # Return the net that the last buffer drives.
  proc clock_branch {index x y} {
    set master [[ord::get_db] findMaster $::clock_branch_buffer]
    set px [[$::pin_buffer getBBox] xMin]
    set py [[$::pin_buffer getBBox] yMin]
    set length [expr {abs($y - $py) + abs($x - $px)}]
    set count [expr {int(ceil($length / double($::clock_branch_step * $::dbu)))}]
    set net $::pin_net
    for {set i 0} {$i <= $count} {incr i} {
      set along [expr {$count ? $length * $i / $count : 0}]
      if {$along <= abs($y - $py)} {
        set bx $px
        set by [expr {$py + ($y > $py ? $along : -$along)}]
      } else {
        set bx [expr {$px + ($x > $px ? 1 : -1) * ($along - abs($y - $py))}]
        set by $y
      }
      set buffer [clock_buffer_at clkbuf_branch_${index}_$i $master $bx $by]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $::block clknet_branch_${index}_$i]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    return $net
  }

  # Put the pin buffer at the pin
  set root_port [$block findBTerm core_clk]
  set root_net [$root_port getNet]
  set port_box [$root_port getBBox]
  set pin_master [[ord::get_db] findMaster $clock_pin_buffer]
  set pin_buffer [clock_buffer_at clkbuf_pin $pin_master \
    [expr {([$port_box xMin] + [$port_box xMax] - [$pin_master getWidth]) / 2}] [$port_box yMin]]
  set pin_net [odb::dbNet_create $block clknet_pin]
  $pin_net setSigType CLOCK
  set gate_pins {}
  set register_pins {}
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    } else {
      lappend register_pins $iterm
    }
  }
  [$pin_buffer findITerm A] connect $root_net
  [$pin_buffer findITerm Y] connect $pin_net

  # Size the gates up. ICGx1 drove its tree's root 50 to 65 ps after its
  # clock pin, ICGx5 about 22 ps.
  set gate_master [[ord::get_db] findMaster $clock_gate_cell]
  foreach iterm $gate_pins {
    [$iterm getInst] swapMaster $gate_master
  }

  # Group the gates that stand within clock_gate_group um of a group's
  # first gate
  set groups {}
  foreach iterm $gate_pins {
    lassign [[$iterm getInst] getLocation] x y
    set found 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= $clock_gate_group * $dbu} {
        lset groups $i [list $gx $gy [concat $members [list $iterm]]]
        set found 1
        break
      }
    }
    if {!$found} {
      lappend groups [list $x $y [list $iterm]]
    }
  }

  # Branch to the middle of each group
  set tree_nets {}
  set index 0
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set net [clock_branch [incr index] [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    foreach iterm $members {
      $iterm connect $net
      lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
    puts [format "clock tree: branch %d to %d clock gates around (%.1f, %.1f)" $index [llength $members] \
      [expr {$sum_x / [llength $members] / double($dbu)}] [expr {$sum_y / [llength $members] / double($dbu)}]]
  }

  # Split the ungated registers into clock_register_regions regions, each
  # halved across its longer side, and branch to the middle of each, where
  # the tree builder roots its tree. One tree over the whole partition
  # reached its far corner 170 ps after its root.
  proc pin_box {iterms} {
    set x_min [$::core xMax]
    set y_min [$::core yMax]
    set x_max [$::core xMin]
    set y_max [$::core yMin]
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
    }
    list $x_min $y_min $x_max $y_max
  }
  set regions [list $register_pins]
  while {[llength $regions] < $clock_register_regions} {
    set region [lindex $regions 0]
    set regions [lrange $regions 1 end]
    lassign [pin_box $region] x_min y_min x_max y_max
    set axis [expr {$x_max - $x_min > $y_max - $y_min ? 0 : 1}]
    set keyed {}
    foreach iterm $region {
      lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    lappend regions [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}] \
      [lmap item [lrange $keyed $half end] {lindex $item 1}]
  }
  set index 0
  foreach region $regions {
    lassign [pin_box $region] x_min y_min x_max y_max
    set net [clock_branch regs[incr index] [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
    foreach iterm $region {
      $iterm connect $net
    }
    lappend tree_nets $net
    puts [format "clock tree: branch regs%d to %d ungated registers around (%.1f, %.1f)" $index [llength $region] \
      [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]]
  }

  # Name the nets below the branches and the other clocks' roots
  set tree_net_names {}
  foreach net $tree_nets {
    lappend tree_net_names [$net getName]
  }
  set tree_net_names [concat $tree_net_names [other_clock_nets]]
  lappend extra_tree_args -clk_nets [join $tree_net_names " "]
}

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable {*}$extra_tree_args
set_propagated_clock [all_clocks]

# Stop on any register that the tree left without a clock
set unclocked {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "clock tree: [llength $unclocked] registers without a clock, such as [lrange $unclocked 0 4]"
}

# Hand over to the balancing stage in a session of its own. After the tree
# builder has run, arrivals read in the same session came up to 160 ps off
# those of a session that reads the database afresh (top trial of the zone
# trees on run 10's placement), and the later stages read it afresh.
write_db $build_dir/clock_build.odb

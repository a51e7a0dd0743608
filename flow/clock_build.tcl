# Clock trunk and trees

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl
read_db $build_dir/place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
  foreach clock [all_clocks] {
    if {[get_name $clock] eq "core_clk"} {
      continue
    }
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend tree_nets [[$port getNet] getName]
      }
    }
  }
  puts "clock tree: trees from [llength $tree_nets] nets"
  lappend extra_tree_args -clk_nets [join $tree_nets " "]
}

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable {*}$extra_tree_args
set_propagated_clock [all_clocks]

# Hand over to the balancing stage in a session of its own. After the tree
# builder has run, arrivals read in the same session came up to 160 ps off
# those of a session that reads the database afresh (top trial of the zone
# trees on run 10's placement), and the later stages read it afresh.
write_db $build_dir/clock_build.odb

# Clock tree balance and post-tree repair

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl
read_db $build_dir/clock_build.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAM clock pins that the build stage took off the net
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    lappend sram_clock_pins [list $pin ""]
  }
}

# Measure a pin's arrival midway between early and late, as the port
# budgets do
proc mid_arrival {name} {
  set pin [get_pins $name]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc sram_arrival {pin} {
  estimate_clock_parasitics
  mid_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]
}
proc estimate_clock_parasitics {} {
  estimate_parasitics -placement
}

# The register clock pins and the nets below a clock buffer or gate, as
# {sinks nets}
proc clock_subtree {inst} {
  set sinks {}
  set nets {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend nets [[$iterm getNet] getName]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          lappend pending $load_inst
        } elseif {![[$load_inst getMaster] isBlock] && [[$load getMTerm] getSigType] eq "CLOCK"} {
          lappend sinks "[$load_inst getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  return [list $sinks $nets]
}
# Mean of the register sinks' arrivals midway between early and late, as
# mean_clock_arrival and mid_arrival measure
proc mean_sink_arrival {sinks} {
  set sum 0.0
  set count 0
  foreach name $sinks {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
      continue
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Find the trunk that the build stage left: its nets, the tap, and each
# zone's branch from its head on the tap net
if {[info exists partition_master]} {
  source $::env(FLOW_DIR)/clock_procs.tcl
  set trunk_master [[ord::get_db] findMaster $trunk_buffer]
  set core [$block getCoreArea]
  set tap_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set tap_y [um $trunk_tap_y]
  set tap_net [$block findNet clock_trunk_tap]
  set trunk_nets [find_trunk_nets]
  set trunk_net_count 0
  foreach net $trunk_nets {
    if {[regexp {^clock_trunk_net_(\d+)$} [$net getName] -> index]} {
      set trunk_net_count [expr {max($trunk_net_count, $index)}]
    }
  }
  set trunk_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^clock_trunk_buffer_(\d+)$} [$inst getName] -> index]} {
      set trunk_count [expr {max($trunk_count, $index)}]
    }
  }
  set zone_buffers [dict create]
  foreach net [$block getNets] {
    if {![regexp {^clock_trunk_zone_(.+)$} [$net getName] -> zone] || [string match *_regs $zone]} {
      continue
    }
    set chain {}
    set inst [[$net getFirstOutput] getInst]
    while 1 {
      set chain [linsert $chain 0 $inst]
      set input [[$inst findITerm A] getNet]
      if {$input eq $tap_net} {
        break
      }
      set inst [[$input getFirstOutput] getInst]
    }
    dict set zone_buffers $zone $chain
  }
  set per_buffer 15.0

  # Delay the zones to the partitions' flops
  estimate_clock_parasitics
  set pin_arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend pin_arrivals [mid_arrival [$inst getName]/core_clk]
    }
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
  puts [format "clock tree: partition pins %.1f to %.1f ps, mean %.1f ps" \
    [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $pin_mean]
  delay_top_tree
}
estimate_clock_parasitics

# Find the tree's buffer outputs on the ungated branch of a clock, with
# their arrival, so that an SRAM can join the net that reaches its offset
proc tree_taps {root_port} {
  set taps {}
  set pending [list [[[ord::get_db_block] findBTerm $root_port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set out_net [$output getNet]
      if {$out_net eq "NULL"} {
        continue
      }
      lappend pending $out_net

      # The trunk's own nets are no taps
      if {[string match clock_trunk_* [$inst getName]]} {
        continue
      }
      set pin_name [$inst getName]/Y
      set arrival [mid_arrival $pin_name]
      lappend taps [list $out_net $arrival [$inst getLocation]]
    }
  }
  return $taps
}

# Estimate the arrival that each tap would give a buffer at (x, y) in
# database units: the tap's arrival, a fixed delay and a delay per um of
# distance. Taps whose net is in exclude are left out.
proc tap_estimates {taps x y fixed_ps {exclude {}}} {
  set estimates {}
  foreach tap $taps {
    lassign $tap net arrival location
    if {[lsearch -exact $exclude [$net getName]] >= 0} {
      continue
    }
    lassign $location tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($::dbu)}]
    lappend estimates [list $net [expr {$arrival + $fixed_ps + $::sram_tap_ps_per_um * $distance}]]
  }
  return $estimates
}

# The untried tap whose corrected estimate comes nearest the goal, as
# {net estimate}, or an empty list
proc pick_tap {estimates tried correction goal} {
  set pick {}
  foreach candidate $estimates {
    lassign $candidate net estimate
    if {[lsearch -exact $tried $net] >= 0} {
      continue
    }
    set miss [expr {abs($estimate + $correction - $goal)}]
    if {![llength $pick] || $miss < $pick_miss} {
      set pick $candidate
      set pick_miss $miss
    }
  }
  return $pick
}

# Rebalance the branches that the long-net repair made late. The tree
# builder balances its tree and -repair_clock_nets then buffers the long
# nets left in it, so a leaf far from its branch point, such as the refill
# lanes' input registers at the east pins, came up to 225 ps behind the
# flops' mean (top, trial of the early partition views: 1,033 ps against
# 808 ps, hold -249 ps at SS from the response pins). Each chain of repair
# buffers (wire*, max_length*) whose registers arrive more than
# rebalance_ps after the mean is moved to an earlier tap of the ungated
# tree, picked by estimate and corrected by measurement.
# Move each head buffer {inst input_net sinks offset}, whose registers arrive
# offset ps from the flop mean, to the tap that brings them nearest the
# mean, picked by estimate and corrected by measurement
# The clock input of a buffer or clock gate
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc move_heads {heads taps mean kind} {
  set moves {}
  foreach head $heads {
    lassign $head inst input_net sinks offset
    set own [lindex [clock_subtree $inst] 1]
    set head_arrival [mid_arrival "[$inst getName]/[[[clock_input $inst] getMTerm] getName]"]
    set goal [expr {$head_arrival - $offset}]
    lassign [$inst getLocation] hx hy
    set estimates [tap_estimates $taps $hx $hy 0.0 $own]
    lappend moves [dict create inst $inst original $input_net sinks $sinks goal $goal \
      estimates $estimates correction 0.0 tried {} best $input_net best_error [expr {abs($offset)}] current $input_net estimate 0.0]
  }
  for {set attempt 0} {$attempt < $::sram_tap_tries} {incr attempt} {
    # Move each head to its next best tap by estimate
    set changed 0
    for {set i 0} {$i < [llength $moves]} {incr i} {
      set move [lindex $moves $i]
      if {[dict get $move best_error] <= $::rebalance_ps / 2.0} {
        continue
      }
      set choice [pick_tap [dict get $move estimates] [dict get $move tried] [dict get $move correction] [dict get $move goal]]
      if {![llength $choice]} {
        continue
      }
      lassign $choice pick pick_estimate
      set input [clock_input [dict get $move inst]]
      $input disconnect
      $input connect $pick
      dict set move current $pick
      dict set move estimate $pick_estimate
      dict lappend move tried $pick
      lset moves $i $move
      incr changed
    }
    if {$changed == 0} {
      break
    }
    # Measure every moved head, keep the best tap so far
    estimate_clock_parasitics
    for {set i 0} {$i < [llength $moves]} {incr i} {
      set move [lindex $moves $i]
      if {[dict get $move current] eq [dict get $move best]} {
        continue
      }
      set input [clock_input [dict get $move inst]]
      set measured [mid_arrival "[[dict get $move inst] getName]/[[$input getMTerm] getName]"]
      set late [mean_sink_arrival [dict get $move sinks]]
      set error [expr {abs($late - $mean)}]
      dict set move correction [expr {$measured - [dict get $move estimate]}]
      if {$error < [dict get $move best_error]} {
        dict set move best [dict get $move current]
        dict set move best_error $error
      }
      lset moves $i $move
    }
  }
  foreach move $moves {
    set input [clock_input [dict get $move inst]]
    $input disconnect
    $input connect [dict get $move best]
    if {[dict get $move best] ne [dict get $move original]} {
      puts [format "clock tree: %s %s moved from %s to %s, %.1f ps from the flop mean" $kind [[dict get $move inst] getName] \
        [[dict get $move original] getName] [[dict get $move best] getName] [dict get $move best_error]]
    } else {
      puts [format "clock tree: %s %s kept on %s, %.1f ps from the flop mean" $kind [[dict get $move inst] getName] \
        [[dict get $move original] getName] [dict get $move best_error]]
    }
  }
  estimate_clock_parasitics
}

if {[info exists rebalance_ps] && $rebalance_ps > 0} {
  estimate_clock_parasitics
  set mean [mean_clock_arrival core_clk $corner]
  # Chain heads: repair buffers on a net of the ungated tree whose driver is
  # no repair buffer. A chain behind a clock gate stays, since an ungated
  # tap would bypass the gate.
  set rebalance_taps [tree_taps core_clk]
  set ungated [dict create [[[$block findBTerm core_clk] getNet] getName] 1]
  foreach tap $rebalance_taps {
    dict set ungated [[lindex $tap 0] getName] 1
  }
  set heads {}
  set gated_late 0
  foreach inst [$block getInsts] {
    if {![regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(wire|max_length)[0-9]+$} [[$driver getInst] getName]]} {
      continue
    }
    set sinks [lindex [clock_subtree $inst] 0]
    set late [mean_sink_arrival $sinks]
    if {$late eq "" || $late - $mean <= $rebalance_ps} {
      continue
    }
    if {![dict exists $ungated [$input_net getName]]} {
      incr gated_late
      continue
    }
    lappend heads [list $inst $input_net $sinks [expr {$late - $mean}]]
  }
  puts [format "clock tree: %d repair chains of the ungated tree arrive over %.0f ps after the flop mean of %.1f ps; %d off the ungated taps (behind clock gates or on the trunk) stay" \
    [llength $heads] $rebalance_ps $mean $gated_late]
  move_heads $heads $rebalance_taps $mean "repair chain"

  # Move the leaf buffers of the ungated tree whose registers still arrive
  # more than rebalance_ps from the mean, either way. A moved chain's mean
  # can be near the flop mean while some of its leaves are not (21 leaves on
  # top run 9's placement after the chain moves).
  set mean [mean_clock_arrival core_clk $corner]
  set rebalance_taps [tree_taps core_clk]
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || ![dict exists $ungated [$input_net getName]]} {
      continue
    }
    set sinks [lindex [clock_subtree $inst] 0]
    set arrival [mean_sink_arrival $sinks]
    if {$arrival eq "" || abs($arrival - $mean) <= $rebalance_ps} {
      continue
    }
    lappend heads [list $inst $input_net $sinks [expr {$arrival - $mean}]]
  }
  puts [format "clock tree: %d leaves of the ungated tree arrive over %.0f ps from the flop mean of %.1f ps" \
    [llength $heads] $rebalance_ps $mean]
  move_heads $heads $rebalance_taps $mean leaf

  # Move the clock gates on the ungated tree whose registers arrive more
  # than rebalance_ps from the mean. The tree builder balances no gated
  # branch against another, and on top run 12's tree the registers behind
  # gates spread from 532 to 701 ps (1st percentile to latest).
  set mean [mean_clock_arrival core_clk $corner]
  set rebalance_taps [tree_taps core_clk]
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set input_net [[$inst findITerm CLK] getNet]
    if {$input_net eq "NULL" || !([dict exists $ungated [$input_net getName]] || [string match clock_trunk_zone_* [$input_net getName]])} {
      continue
    }
    set sinks [lindex [clock_subtree $inst] 0]
    set arrival [mean_sink_arrival $sinks]
    if {$arrival eq "" || abs($arrival - $mean) <= $rebalance_ps} {
      continue
    }
    lappend heads [list $inst $input_net $sinks [expr {$arrival - $mean}]]
  }
  puts [format "clock tree: %d clock gates arrive over %.0f ps from the flop mean of %.1f ps" \
    [llength $heads] $rebalance_ps $mean]
  move_heads $heads $rebalance_taps $mean "clock gate"
}

# Delay the early branches of the partition's core clock by buffers ahead
# of each branch head, to within clock_branch_margin ps of the flop mean of
# the latest branch without delay. The delay per buffer is measured on the
# round before.
if {![info exists partition_master] && [info exists clock_pin_buffer]} {
  set pin_net [$block findNet clknet_pin]
  set pin_buffer [[$pin_net getFirstOutput] getInst]
  set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
  set branches {}
  foreach iterm [$pin_net getITerms] {
    if {![$iterm isOutputSignal]} {
      set head [$iterm getInst]
      lappend branches [dict create head $head delays {} step 20.0 \
        sinks [lindex [clock_subtree $head] 0]]
    }
  }
  lassign [$pin_buffer getLocation] pin_x pin_y
  set pin_y [expr {$pin_y + [[$pin_buffer getMaster] getHeight]}]
  set delay_count 0
  for {set round 0} {$round < 5} {incr round} {
    # Aim below the latest branch without delay, since an early branch
    # delayed past it would set the insertion
    estimate_clock_parasitics
    set means {}
    set goal 0.0
    foreach branch $branches {
      set mean [mean_sink_arrival [dict get $branch sinks]]
      lappend means $mean
      if {![llength [dict get $branch delays]]} {
        set goal [expr {max($goal, $mean - $clock_branch_margin)}]
      }
    }
    set changed 0
    for {set i 0} {$i < [llength $branches]} {incr i} {
      set branch [lindex $branches $i]
      set mean [lindex $means $i]
      set count [llength [dict get $branch delays]]
      if {$round > 0 && $count != [dict get $branch last_count]} {
        dict set branch step [expr {max(5.0, ($mean - [dict get $branch last_mean]) / ($count - [dict get $branch last_count]))}]
      }
      dict set branch last_mean $mean
      dict set branch last_count $count
      set wanted $count
      if {abs($goal - $mean) > $clock_branch_tolerance} {
        set wanted [expr {max(0, $count + int(round(0.8 * ($goal - $mean) / [dict get $branch step])))}]
      }
      puts [format "clock tree: round %d, branch %s, %d registers at %.1f ps against %.1f ps, %d delay buffers, %d wanted" \
        $round [[dict get $branch head] getName] [llength [dict get $branch sinks]] $mean $goal $count $wanted]

      # Add buffers on the pin side of the chain, or take them off there
      for {} {$count < $wanted} {incr count} {
        set buffer [odb::dbInst_create $block $delay_master delaybuf_branch_[incr delay_count]]
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block delaynet_branch_$delay_count]
        $net setSigType CLOCK
        set input [[lindex [concat [dict get $branch delays] [list [dict get $branch head]]] 0] findITerm A]
        $input disconnect
        $input connect $net
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $pin_net
        dict set branch delays [linsert [dict get $branch delays] 0 $buffer]
      }
      for {} {$count > $wanted} {incr count -1} {
        set buffer [lindex [dict get $branch delays] 0]
        set net [[$buffer findITerm Y] getNet]
        dict set branch delays [lrange [dict get $branch delays] 1 end]
        set input [[lindex [concat [dict get $branch delays] [list [dict get $branch head]]] 0] findITerm A]
        $input disconnect
        $input connect $pin_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      if {$wanted != [dict get $branch last_count]} {
        incr changed
      }
      lset branches $i $branch
    }
    if {$changed == 0} {
      break
    }
  }
}

# Drive each SRAM clock pin from a buffer of its own beside the pin, and
# join that buffer to the tap that brings the pin nearest its scheduled
# offset against the mean flop arrival. Candidates are ranked by a simple
# estimate and the best few are tried with parasitics.
set flop_mean [mean_clock_arrival core_clk $corner]
set target [expr {$flop_mean + $sram_clock_offset}]
puts [format "clock tree: mean flop arrival %.1f ps, SRAM target %.1f ps" $flop_mean $target]
set taps [tree_taps core_clk]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_index 0
foreach entry $sram_clock_pins {
  lassign $entry pin net_name
  set pin_box [$pin getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [[$pin getInst] getBBox]
  if {abs($px - [$macro_box xMin]) < abs($px - [$macro_box xMax])} {
    set bx [expr {[$macro_box xMin] - int(2.0 * $dbu) - [$sram_buffer_master getWidth]}]
  } else {
    set bx [expr {[$macro_box xMax] + int(2.0 * $dbu)}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$sram_index"]
  $buffer setLocation $bx [expr {$py - $py % int(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "sram_clock_$sram_index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  incr sram_index

  # Try the tap with the best estimate, then correct the estimate by what
  # was measured and try again
  set estimates [tap_estimates $taps $bx $py $sram_buffer_ps]
  set correction 0.0
  set tried {}
  set best ""
  set best_error 0
  for {set attempt 0} {$attempt < $sram_tap_tries} {incr attempt} {
    set choice [pick_tap $estimates $tried $correction $target]
    if {![llength $choice]} {
      break
    }
    lassign $choice pick pick_estimate
    lappend tried $pick
    [$buffer findITerm A] connect $pick
    set measured [sram_arrival $pin]
    [$buffer findITerm A] disconnect
    set correction [expr {$measured - $pick_estimate}]
    set error [expr {abs($measured - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $pick
      set best_error $error
    }
  }
  [$buffer findITerm A] connect $best
  puts "clock tree: [[$pin getInst] getName] buffered from [$best getName]"
}
estimate_clock_parasitics
foreach entry $sram_clock_pins {
  set name [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]
  set arrival [mid_arrival $name]
  puts [format "clock tree: %s arrives at %.1f ps, offset %.1f ps" $name $arrival [expr {$arrival - $flop_mean}]]
}

# Read the constraints again, so that the port delays count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_clock_parasitics
report_clock_skew
report_wns
report_tns

# Repair setup. Hold is repaired in the routing stage, with the fast corner
# loaded too.
if {![info exists place_setup_margin]} {
  set place_setup_margin 0
}
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $place_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/clock_tree.odb

# Report timing at the slow corner
estimate_clock_parasitics
set report $build_dir/clock_tree_timing.txt
report_design_area
report_clock_skew > $report
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach clock [all_clocks] {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 -to $clock >> $report
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
set handle [open $report]
puts [join [lrange [split [read $handle] "\n"] 0 20] "\n"]
close $handle

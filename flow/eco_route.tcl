# ECO with placement changes on the routed database: slew, setup and hold
# repair against extracted parasitics, then global and detailed routing of the
# nets whose pins changed or moved, while every other wire stays.
#
# The parasitics come from eco.spef, written by extract.tcl in a session of
# its own: a session that extracts encodes the wires afresh without the
# router's patches, and a database written from it had every net drawn again
# by the router (partition run 10, 1.8 million violations at 70% of the first
# pass).

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source $::env(FLOW_DIR)/${design}_route_settings.tcl
if {[file exists $::env(FLOW_DIR)/${design}_eco_settings.tcl]} {
  source $::env(FLOW_DIR)/${design}_eco_settings.tcl
}

# Copy the database where the design has no settings for this stage
if {![info exists eco_route] || !$eco_route} {
  puts "flow: no routed-ECO settings for $design, eco_route.odb is a copy of eco.odb"
  file copy -force $build_dir/eco.odb $build_dir/eco_route.odb
  # file copy keeps the source's time, which would leave the copy older
  # than the stamps it was made for, and make would take the final stage
  # and the views made from it in the wrong order
  file mtime $build_dir/eco_route.odb [clock seconds]
  exit
}

read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the extracted parasitics, and have the repair estimate the nets that
# it changes from their placement. With the SPEF alone it took them as wire
# loads of zero (partition run 10: +0.5 ps read, -62.4 ps once routed).
foreach spef_corner $corners {
  read_spef -corner $spef_corner $build_dir/eco.spef
}
est::set_parasitics_src placement
puts "flow: before the ECO"
report_wns
report_tns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

# Measure hold in both modes
set hold_before [worst_hold]

# Record each cell's master and place, and each signal net's pins
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Clear the fill, whose place the repair may need
remove_fillers

# Start incremental global route before any cell changes (the router's
# callback crashed on the first change otherwise)
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Useful skew where the settings ask for it, then slew and capacitance, then
# setup at the slow corner where the settings ask for it, in the functional
# mode
set ::env(SIGNOFF_MODE) func
read_constraints
set_propagated_clock [all_clocks]
if {[info exists eco_route_useful_skew] && $eco_route_useful_skew} {
  source $::env(FLOW_DIR)/useful_skew.tcl
  useful_skew
}
# High-fanout nets over the slew limit on the extracted wires are split by
# place first: repair_design judges the nets it rebuffers from their
# placement and left one such net as it was (flow/slew_split.tcl)
if {[info exists eco_route_split_slew]} {
  source $::env(FLOW_DIR)/slew_split.tcl
  split_slow_nets $eco_route_split_slew $eco_route_split_loads $eco_route_split_group $eco_route_split_buffer
}
repair_design -slew_margin $eco_route_slew_margin -cap_margin $eco_route_cap_margin
if {$eco_route_setup_repair} {
  repair_timing -setup -setup_margin $eco_route_setup_margin -repair_tns $eco_repair_tns \
    -max_passes $eco_setup_passes -skip_last_gasp
}
puts "flow: after slew and setup repair"
report_wns
report_tns
report_worst_slack -max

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
  repair_timing -hold -hold_margin $eco_route_hold_margin
}
set hold_after [worst_hold]
# Stop before routing where the repair made hold worse in either mode
check_hold_kept $hold_before $hold_after 0

set ::env(SIGNOFF_MODE) func
read_constraints
set_propagated_clock [all_clocks]
puts "flow: after hold repair"
report_wns
report_tns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

# Legalise the new and changed cells only: every other cell is locked while
# the placer runs
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location orient
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changes, and stop on an SLVT share at the limit
set added 0
set resized 0
set moved 0
set slvt_cells 0
set logic_cells 0
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} {
    continue
  }
  incr logic_cells
  if {[string match *_SL $master]} {
    incr slvt_cells
  }
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    dict set changed_insts $name 1
    continue
  }
  lassign [dict get $before $name] was location orient
  if {$master ne $was} {
    incr resized
    dict set changed_insts $name 1
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    dict set changed_insts $name 1
  }
}
set removed 0
dict for {name place} $before {
  if {![regexp {^(TAPCELL|DECAP|FILLER)} [lindex $place 0]] && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
puts "flow: $added cells added, $removed removed, $resized resized or swapped, $moved moved; SLVT [format %.1f $slvt_share]% of $logic_cells cells"
if {$slvt_share >= $eco_slvt_percent} {
  error "SLVT share [format %.1f $slvt_share]% reaches the $eco_slvt_percent% limit"
}

# Destroy the wires of every net whose pins changed, or whose cells changed
# or moved, so that the routers draw those nets again and keep the rest
set dirty 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set redo 1
        break
      }
    }
  }
  if {$redo} {
    incr dirty
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "flow: wires of $dirty nets destroyed"

# Find the nets whose wire runs over one of their own pin shapes above M1
# across a gcell line. The detailed router cuts its workers on gcell lines,
# and a worker that holds the cut end of such a wire takes the pin as a
# terminal of the net there. Where the pin has no access point inside that
# worker, the router stops with DRT-1231 (partition runs 11 and 12: the
# scan enable of u_descriptor.u_activate_queue.entry[5], cut at x 72.960
# with its first access point at 72.981, and the scan input of
# u_descriptor.g_bank[1].u_queue.row[1], cut at 49.020 with its last at
# 49.005).
proc pin_line_crossings {block} {
  set grid [$block getGCellGrid]
  set lines(x) [lsort -integer -unique [$grid getGridX]]
  set lines(y) [lsort -integer -unique [$grid getGridY]]
  set tech [ord::get_db_tech]
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }

    # Collect the pin shapes of the net above M1, by layer
    set shapes [dict create]
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getRoutingLevel] >= 2} {
          dict lappend shapes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] >= 2} {
            dict lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {[dict size $shapes] == 0} {
      continue
    }

    # Walk the wire's segments. The router finds a pin from a wire end
    # within half the layer's minimum width, so the shapes are widened by it.
    $decoder begin [$net getWire]
    set layer ""
    set last ""
    set crossing 0
    while {!$crossing} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set last ""
        continue
      }
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
        continue
      }
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [[[$decoder getVia] getTopLayer] getName]
        continue
      }
      if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last && [dict exists $shapes $layer]} {
        lassign $last x1 y1
        lassign $point x2 y2
        set half [expr {[[$tech findLayer $layer] getMinWidth] / 2}]
        foreach shape [dict get $shapes $layer] {
          lassign $shape left bottom right top
          if {$y1 == $y2} {
            set axis x
            set on [expr {$y1 >= $bottom - $half && $y1 <= $top + $half}]
            set low [expr {max(min($x1, $x2), $left - $half)}]
            set high [expr {min(max($x1, $x2), $right + $half)}]
          } else {
            set axis y
            set on [expr {$x1 >= $left - $half && $x1 <= $right + $half}]
            set low [expr {max(min($y1, $y2), $bottom - $half)}]
            set high [expr {min(max($y1, $y2), $top + $half)}]
          }
          set index [lsearch -bisect -integer $lines($axis) $high]
          if {$on && $low <= $high && $index >= 0 && [lindex $lines($axis) $index] >= $low} {
            set crossing 1
            break
          }
        }
      }
      set last $point
    }
    if {$crossing} {
      lappend found $net
    }
  }
  return $found
}

# Destroy the wires of those nets too, so that the router draws them within
# its own workers
set crossing_nets [pin_line_crossings $block]
foreach net $crossing_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "flow: wires of [llength $crossing_nets] nets over their own pins across a gcell line destroyed"

global_route -end_incremental -congestion_report_file $build_dir/eco_route_congestion.rpt

# Fill every gap again, connect the new cells' supplies, and route in detail
filler_placement $filler_cells
connect_supplies
check_placement -verbose

detailed_route -output_drc $build_dir/eco_route_drc.rpt -verbose 1
puts "flow: [llength [pin_line_crossings $block]] routed nets run over their own pins across a gcell line"
check_antennas -report_file $build_dir/eco_route_antenna.rpt

write_db $build_dir/eco_route.odb

# Floorplan and scan check

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl

# Targets by level, from the floorplan, layer and scan plans
set targets {
  port_sched {
    utilization 0.53
    signal_layers M2-M5
    supply_top M5
    macros {*u_desc0* MY *u_desc1* MY *u_desc2* R0 *u_desc3* R0 *u_bucket* MY}
    pin_sides {
      north {dep_valid dep_data* dep_credit port_clk port_rst_n scan_in[1] scan_out[1]}
      south {core_clk}
      east {*}
    }
  }
  suwannee_tm {
    utilization {}
    signal_layers M2-M7
    supply_top M9
    macros {
      *u_port0* R0 *u_port1* R0 *u_port2* R0 *u_port3* R0
      *u_port4* MY *u_port5* MY *u_port6* MY *u_port7* MY
      *u_head0* MY *u_head1* R0 *u_head2* MY *u_head3* R0
      *u_head4* MY *u_head5* R0 *u_head6* MY *u_head7* R0
    }
    pin_sides {
      south {enq* core_clk}
      east {dram*}
      north {dep* port_clk*}
      west {*}
    }
  }
}
set target [dict get $targets $design]
set expected_macros [dict get $target macros]
set expected_signal_layers [dict get $target signal_layers]
set expected_supply_top [dict get $target supply_top]
set expected_pin_sides [dict get $target pin_sides]

# Count verdicts as the other project checks do
source scripts/checks/common.tcl
proc microns {value} {
  expr {$value / double($::dbu)}
}

# Utilization at the floorplan, before repair and placement add cells
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$floorplan_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set target_utilization [dict get $target utilization]
if {$target_utilization eq ""} {
  set target_utilization $utilization
}
listed_verdict ${design}_utilization "floorplan utilization near [format %.0f [expr {100 * $target_utilization}]]%" \
  [expr {abs($utilization - $target_utilization) <= 0.02}] \
  [format "%.1f%% of %.1f um2, cells with scan flops %.1f um2, macros %.1f um2" \
    [expr {100 * $utilization}] $core_area $cell_area $macro_area]

# Read the placed design, and apply a deliberate fault if one is given
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  puts "check: applying fault case $::env(CHECK_FAULT)"
  source $::env(CHECK_FAULT)
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Macros: inside the core, on the placement grid, pins facing the logic
set site_width 54
set row_height 270
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict "macros present" [expr {2 * [llength $macros] == [llength $expected_macros]}] \
  "[llength $macros] placed, [expr {[llength $expected_macros] / 2}] expected"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] + $site_width \
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  # SRAMs sit on sites and rows; a mirrored partition is put on its pin tracks
  # instead, so only its rows are judged
  set on_sites [expr {([$box xMin] - [$core xMin]) % $site_width == 0}]
  set on_rows [expr {([$box yMin] - [$core yMin]) % $row_height == 0}]
  set on_grid [expr {$on_rows && ($on_sites || ![string match fakeram* [[$inst getMaster] getName]])}]
  verdict "macro $name placed inside the core on the grid" [expr {$status in {FIRM LOCKED COVER} && $inside && $on_grid}] \
    "status $status at ([microns [$box xMin]] [microns [$box yMin]])"

  # Pins sit on the left edge of the unmirrored macro, so MY faces east
  set orient [$inst getOrient]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set expected ""
  foreach {pattern orientation} $expected_macros {
    if {[string match $pattern $name]} {
      set expected $orientation
      break
    }
  }
  verdict "macro $name orientation" [expr {$orient eq $expected}] "$orient, expected '$expected'"
}

# Keep-outs: no row and no standard cell within the halo, a soft blockage
# along every macro's pin edge
set halo [expr {round($macro_halo * $dbu)}]
set legalized [expr {![string match *global_place.odb $::env(PLACED_DB)]}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      incr rows_inside
    }
  }
  # Cells are judged once legalized, since global placement overlaps halos
  set cells_inside 0
  foreach cell [$block getInsts] {
    if {!$legalized || [[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo - 1 && [$cell_box xMax] > [$box xMin] - $halo + 1 \
      && [$cell_box yMin] < [$box yMax] + $halo - 1 && [$cell_box yMax] > [$box yMin] - $halo + 1} {
      incr cells_inside
      if {$cells_inside <= 3} {
        puts "check: [$cell getName] ([[$cell getMaster] getName]) lies within the keep-out of [$inst getName]"
      }
    }
  }
  verdict "keep-out around [$inst getName]" [expr {$rows_inside == 0 && $cells_inside == 0}] \
    "$rows_inside rows and [expr {$legalized ? $cells_inside : {unjudged}}] cells within $macro_halo um"

  # Hold buffer strips are for SRAM pins, a partition's inputs are registered
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set strips 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage isSoft] && [$blockage_box yMin] <= [$box yMin] && [$blockage_box yMax] >= [$box yMax]
        && ([$blockage_box xMin] == [$box xMax] + $halo || [$blockage_box xMax] == [$box xMin] - $halo)} {
      set on_pin_side [expr {([$inst getOrient] eq "MY") == ([$blockage_box xMin] > [$box xMin])}]
      if {$on_pin_side && [$blockage_box getDX] > 0} {
        incr strips
      }
    }
  }
  verdict "hold buffer strip beside the pins of [$inst getName]" [expr {$strips == 1}] "$strips strips"
}

# Pins on their sides and layers, nothing above the top routing layer
set side_layers [list north $pin_layer_vertical south $pin_layer_vertical east $pin_layer_horizontal west $pin_layer_horizontal]
set misplaced {}
set checked 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set expected ""
  foreach {side patterns} $expected_pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {$expected ne ""} {
      break
    }
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$shape xMax] >= [$die xMax]} {
        set side east
      } elseif {[$shape xMin] <= [$die xMin]} {
        set side west
      } elseif {[$shape yMax] >= [$die yMax]} {
        set side north
      } elseif {[$shape yMin] <= [$die yMin]} {
        set side south
      } else {
        set side inside
      }
      incr checked
      if {$side ne $expected || $layer ne [dict get $side_layers $expected]} {
        lappend misplaced "$name on $side $layer"
      }
    }
  }
}
verdict "pins on their sides and layers" [expr {$checked > 0 && [llength $misplaced] == 0}] \
  "$checked pin shapes, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Routing layers, signal and supply
lassign [split $signal_layers -] bottom_layer top_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set expected_bottom [lindex [split $expected_signal_layers -] 0]
set expected_top [lindex [split $expected_signal_layers -] 1]
verdict "signal routing layers" [expr {$signal_layers eq $expected_signal_layers}] "$signal_layers, expected $expected_signal_layers"
set clock_top [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel]
verdict "clock routing layers" [expr {$clock_top <= $top_level}] "$clock_layers"
set supply_top_level [[$tech findLayer $expected_supply_top] getRoutingLevel]
set high_supply {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $supply_top_level} {
        lappend high_supply "[$net getName] [$layer getName]"
      }
    }
  }
}
verdict "supply grid at or below $expected_supply_top" [expr {[llength $high_supply] == 0}] \
  "[llength [lsort -unique $high_supply]] nets above: [lrange [lsort -unique $high_supply] 0 3]"

# Scan chains: walk each from its input port to its output port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Find the next chain element behind a net, through any repair buffers
proc next_element {net index} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach port [$current getBTerms] {
      if {[$port getName] eq "scan_out\[$index\]" && [llength [$current getBTerms]] == 1} {
        return [list port $port]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        return [list flop $inst]
      }
      if {[string match "scan_in*" $pin] && [$master isBlock]} {
        return [list block $inst $pin]
      }
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return {}
}

set in_chains 0
foreach chain $scan_chains {
  lassign $chain index clock segments
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict "scan chain $index" 0 "no scan_in\[$index\] net"
    continue
  }
  set net [$port getNet]
  set flops {}
  set clocks {}
  set ended 0
  set visited {}
  while {1} {
    set hop [next_element $net $index]
    lassign $hop kind inst pin
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind eq "" || [dict exists $visited [$inst getName]]} {
      break
    }
    dict set visited [$inst getName] 1
    if {$kind eq "flop"} {
      lappend flops [$inst getName]
      dict set clocks [clock_root [$inst findITerm CLK]] 1
      set net [[$inst findITerm QN] getNet]
    } else {
      lappend flops "[$inst getName] (block)"
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  set first_stage_end [expr {[llength $flops] > 0 && ([regexp {(^|\.)meta(\$|\[|$)} [lindex $flops 0]] || [regexp {(^|\.)meta(\$|\[|$)} [lindex $flops end]])}]
  set clock_list [dict keys $clocks]
  incr in_chains [llength $flops]
  verdict "scan chain $index on $clock" \
    [expr {$ended && [llength $flops] > 0 && $clock_list eq [list $clock] && !$first_stage_end}] \
    "[llength $flops] elements, clocks {$clock_list}, reaches scan_out: $ended, synchronizer first stage at an end: $first_stage_end"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set block_elements 0
foreach chain $scan_chains {
  incr block_elements [llength [lindex $chain 2]]
}
verdict "every scan flop on a chain" [expr {$scan_flops + $block_elements == $in_chains && $scan_flops > 0}] \
  "$scan_flops scan flops, [expr {$in_chains - $block_elements}] on chains"
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
    lappend plain_flops [$inst getName]
  }
}
verdict "no unscanned DFFHQN left" [expr {[llength $plain_flops] == 0}] "[llength $plain_flops] left"

if {$failures > 0} {
  puts "check: $failures items failed"
  exit 1
}
puts "check: every item passed"
exit 0

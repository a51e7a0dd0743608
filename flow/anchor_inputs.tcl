# Move the fan-out cone of each input port named in anchored_inputs, and the
# registers that the cone ends on, beside the port, ahead of the clock tree;
# and likewise the cells that drive each output port named in
# anchored_outputs, back to their registers.
#
# Top run 18: lane 0's DRAM request registers stood in the center column's
# south zone, about 400 um from their pins on the east edge, and took their
# enables from dram_req0_ready (625 ps of input budget) over that distance:
# setup -87.01 ps on the global routes and -85.75 ps routed, at 40 of lane
# 0's and 7 of lane 1's request registers. The request stage's data comes
# from the column over a whole cycle instead once it stands at the pins.
# With the input side alone moved (first try of top run 19), the request
# registers' output inverters stayed in the column, and each output went
# there and back: setup -268.42 ps at the request outputs after the
# global-route stage.
#
# Expects block, dbu and the settings anchored_inputs (port patterns),
# anchored_outputs (optional), anchor_columns and anchor_max_cells. The
# clock stage legalises the moved cells before the tree is built on them.

# The cells that a port's net reaches forward (an input port, through the
# cells' outputs) or back (an output port, through the cells' inputs), up
# to the registers that end the cone
proc anchor_cone {port direction} {
  set cells {}
  set registers {}
  set seen [dict create]
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set reached {}
    if {$direction eq "forward"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend reached [$iterm getInst]
        }
      }
    } else {
      set driver [$net getFirstOutput]
      set reached [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
    }
    foreach inst $reached {
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set master [$inst getMaster]
      if {[$master isBlock]} {
        error "anchor: the cone of [$port getName] reaches the macro or partition $name"
      }
      if {[$master isSequential]} {
        lappend registers $inst
        continue
      }
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set next [expr {$direction eq "forward" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
        if {$next && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
    if {[llength $cells] + [llength $registers] > $::anchor_max_cells} {
      error "anchor: the cone of [$port getName] passes $::anchor_max_cells cells"
    }
  }
  list $cells $registers
}

set core [$block getCoreArea]
set anchored_outputs_list {}
if {[info exists anchored_outputs]} {
  set anchored_outputs_list $anchored_outputs
}
foreach {patterns direction} [list $anchored_inputs forward $anchored_outputs_list back] {
  foreach pattern $patterns {
    set moved_ports 0
    set moved_registers 0
    set moved_cells 0
    foreach port [$block getBTerms] {
      if {![string match $pattern [$port getName]] || [$port getNet] eq "NULL"} {
        continue
      }
      lassign [anchor_cone $port $direction] cells registers
      set box [$port getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      # Stack the cells in rows of anchor_columns at the port, registers
      # first, clamped into the core
      set members [concat $registers $cells]
      set rows [expr {([llength $members] + $anchor_columns - 1) / $anchor_columns}]
      set pitch_x [expr {int(round(1.512 * $dbu))}]
      set pitch_y [expr {int(round(0.54 * $dbu))}]
      set x0 [expr {min(max($px, [$core xMin]), [$core xMax] - $anchor_columns * $pitch_x)}]
      set y0 [expr {min(max($py - $rows * $pitch_y / 2, [$core yMin]), [$core yMax] - $rows * $pitch_y)}]
      set index 0
      foreach inst $members {
        $inst setLocation [expr {$x0 + ($index % $anchor_columns) * $pitch_x}] [expr {$y0 + ($index / $anchor_columns) * $pitch_y}]
        incr index
      }
      incr moved_ports
      incr moved_registers [llength $registers]
      incr moved_cells [llength $cells]
    }
    puts "anchor: $pattern, $moved_ports ports, $moved_registers registers and $moved_cells other cells moved beside them"
  }
}

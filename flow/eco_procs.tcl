# Routed ECO procedures

# Record each cell's master and place, and each signal net's pins
proc record_layout {block} {
  set ::eco_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::eco_pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set ::eco_pins_before [$net getName] [net_pins $net]
    }
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Legalise the new and changed cells only: every other cell is locked while
# the placer runs
proc legalize_changed {block} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::eco_before $name]} {
      continue
    }
    lassign [dict get $::eco_before $name] master location orient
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
}

# Count the cells added, removed, resized and moved, stop on an SLVT share
# at the limit, and return the changed cells' names
proc count_changes {block slvt_limit} {
  set added 0
  set resized 0
  set moved 0
  set slvt_cells 0
  set logic_cells 0
  set changed [dict create]
  set kinds [dict create]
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
    if {![dict exists $::eco_before $name]} {
      incr added
      dict set changed $name 1
      dict incr kinds [regsub {[0-9]+$} $name {}]
      continue
    }
    lassign [dict get $::eco_before $name] was location orient
    if {$master ne $was} {
      incr resized
      dict set changed $name 1
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
      dict set changed $name 1
    }
  }
  set removed 0
  dict for {name place} $::eco_before {
    if {![regexp {^(TAPCELL|DECAP|FILLER)} [lindex $place 0]] && [$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
  puts "flow: $added cells added, $removed removed, $resized resized or swapped, $moved moved; SLVT [format %.1f $slvt_share]% of $logic_cells cells"
  dict for {kind count} $kinds {
    puts "flow: $count cells added named ${kind}N"
  }
  if {$slvt_share >= $slvt_limit} {
    error "SLVT share [format %.1f $slvt_share]% reaches the $slvt_limit% limit"
  }
  return $changed
}

# Destroy the wires of every net whose pins changed, or whose cells changed
# or moved, so that the routers draw those nets again and keep the rest
proc destroy_changed_wires {block changed} {
  set dirty 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    set redo [expr {![dict exists $::eco_pins_before $name] || [dict get $::eco_pins_before $name] ne [net_pins $net]}]
    if {!$redo} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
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
}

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

# Destroy the wires of those nets, so that the router draws them within its
# own workers
proc destroy_crossing_wires {block} {
  set crossing_nets [pin_line_crossings $block]
  foreach net $crossing_nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "flow: wires of [llength $crossing_nets] nets over their own pins across a gcell line destroyed"
}

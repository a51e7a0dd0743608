# Scan chain procedures

# Shared by the stitch stage, the reorder after the clock tree and the chain
# check. serpentine reads the global band_height and dbu.

# Follow a clock pin back through gates and buffers to its port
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
        break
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

proc location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order elements in a serpentine of bands that run along the edge of the
# scan input, starting at the band nearest to it
proc serpentine {elements port_x port_y vertical} {
  set band [expr {int($::band_height * $::dbu)}]
  set across [expr {$vertical ? 1 : 2}]
  set along [expr {$vertical ? 2 : 1}]
  set start [expr {$vertical ? $port_x : $port_y}]
  set bands {}
  foreach element $elements {
    dict lappend bands [expr {[lindex $element $across] / $band}] $element
  }
  set order [lsort -integer [dict keys $bands]]
  if {abs([lindex $order end] * $band - $start) < abs([lindex $order 0] * $band - $start)} {
    set order [lreverse $order]
  }
  set result {}
  set forward 1
  foreach key $order {
    set row [lsort -integer -index $along [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend result {*}$row
    set forward [expr {!$forward}]
  }
  return $result
}

# Run a chain out along its elements and back, so that both of its ends lie
# next to the scan ports
proc out_and_back {elements} {
  set out {}
  set back {}
  set position 0
  foreach element $elements {
    if {$position % 2 == 0} {
      lappend out $element
    } else {
      set back [linsert $back 0 $element]
    }
    incr position
  }
  concat $out $back
}

# Insert a block's own chain where the chain passes closest to its pins
proc insert_segment {elements segment} {
  lassign $segment name x y
  set best 0
  set best_distance -1
  set position 0
  foreach element $elements {
    set distance [expr {abs([lindex $element 1] - $x) + abs([lindex $element 2] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [expr {$position + 1}]
      set best_distance $distance
    }
    incr position
  }
  linsert $elements $best $segment
}

# A synchronizer's first stage must not sit at either end of a chain
proc first_stage {name} {
  regexp {(^|\.)meta(\$|\[|$)} $name
}
proc keep_ends_clear {elements} {
  set count [llength $elements]
  foreach end [list 0 [expr {$count - 1}]] {
    if {![first_stage [lindex $elements $end 0]]} {
      continue
    }
    set step [expr {$end == 0 ? 1 : -1}]
    for {set other [expr {$end + $step}]} {$other >= 0 && $other < $count} {incr other $step} {
      if {![first_stage [lindex $elements $other 0]]} {
        set swap [lindex $elements $other]
        lset elements $other [lindex $elements $end]
        lset elements $end $swap
        break
      }
    }
  }
  return $elements
}

# Split high-fanout nets whose load pins are over a slew limit on the
# extracted wires, by clustering the loads by place and driving each cluster
# from a buffer of its own at the cluster's centre.
#
# repair_design judges a net that it rebuffers from a Steiner estimate of
# its placement. For partition run 15's net13215 (a BUFx24 driving 104 AND3
# gates over 14 x 27 um) the estimate gave 138 ps at the loads against 362
# ps on the extracted wires, so the routed ECO's repair_design left the net
# as it was and sign-off read 43 pins over the 320 ps limit. This pass reads
# the slews that the session's parasitics give (the routed ECO reads the
# extracted SPEF) and splits the nets itself.
#
# split_slow_nets limit_ps min_loads group_size buffer_cell
#   limit_ps     load slew (ps) above which a net is split
#   min_loads    nets with fewer loads are left to repair_design
#   group_size   most loads a new buffer is planned to drive
#   buffer_cell  the new buffers' master
# Returns the number of buffers inserted.

# The database's names carry the escapes that get_pins and get_nets take
proc slew_split_pin_name {iterm} {
  return [$iterm getName]
}

# Cluster points {x y} into k groups by Lloyd's iterations on Manhattan
# distance, seeded by k equal runs along the longer axis. Returns a list of
# k lists of indices (empty groups dropped).
proc slew_split_clusters {points k} {
  set n [llength $points]
  set xs {}
  set ys {}
  foreach p $points {
    lappend xs [lindex $p 0]
    lappend ys [lindex $p 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set order [lsort -real -indices [lmap p $points {lindex $p $axis}]]
  set centres {}
  for {set c 0} {$c < $k} {incr c} {
    set first [expr {$c * $n / $k}]
    set last [expr {($c + 1) * $n / $k - 1}]
    set sx 0.0
    set sy 0.0
    foreach i [lrange $order $first $last] {
      set sx [expr {$sx + [lindex $points $i 0]}]
      set sy [expr {$sy + [lindex $points $i 1]}]
    }
    set m [expr {$last - $first + 1}]
    lappend centres [list [expr {$sx / $m}] [expr {$sy / $m}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat [llength $centres] {}]
    set i 0
    foreach p $points {
      set best 0
      set best_d inf
      set c 0
      foreach centre $centres {
        set d [expr {abs([lindex $p 0] - [lindex $centre 0]) + abs([lindex $p 1] - [lindex $centre 1])}]
        if {$d < $best_d} {
          set best_d $d
          set best $c
        }
        incr c
      }
      lset groups $best [concat [lindex $groups $best] $i]
      incr i
    }
    set new {}
    set kept {}
    foreach group $groups {
      if {[llength $group] == 0} {
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach i $group {
        set sx [expr {$sx + [lindex $points $i 0]}]
        set sy [expr {$sy + [lindex $points $i 1]}]
      }
      lappend new [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      lappend kept $group
    }
    if {$new eq $centres} {
      break
    }
    set centres $new
  }
  return $kept
}

proc split_slow_nets {limit_ps min_loads group_size buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # Find the nets first: each insertion changes the timing graph
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$drivers != 1 || [llength $loads] < $min_loads} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set slew [get_property [get_pins [slew_split_pin_name $iterm]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit_ps} {
      lappend slow [list $net $loads $worst]
    }
  }

  set inserted 0
  foreach item $slow {
    lassign $item net loads worst
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    # At least two groups: one buffer in front of all the loads would only
    # lengthen the wire's tree
    set k [expr {max(2, int(ceil(double([llength $loads]) / $group_size)))}]
    set groups [slew_split_clusters $points $k]
    set name [$net getName]
    puts "flow: slew split of $name, [llength $loads] loads up to [format %.1f $worst] ps, into [llength $groups] groups"
    foreach group $groups {
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach i $group {
        lappend pins [get_pins [slew_split_pin_name [lindex $loads $i]]]
        set sx [expr {$sx + [lindex $points $i 0]}]
        set sy [expr {$sy + [lindex $points $i 1]}]
      }
      set cx [format %.3f [expr {$sx / [llength $group]}]]
      set cy [format %.3f [expr {$sy / [llength $group]}]]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] \
        -load_pins $pins -location [list $cx $cy] -buffer_name slew_split -net_name slew_split
      incr inserted
    }
  }
  puts "flow: slew split inserted $inserted buffers on [llength $slow] nets over [format %.1f $limit_ps] ps"
  return $inserted
}

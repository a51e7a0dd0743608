# Slew split of high-fanout nets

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

# Split each net of min_loads loads or more whose loads read over limit_ps
# into groups of about group_size loads, each driven by a buffer at its
# centre. repair_design judges the nets that it rebuffers from a Steiner
# estimate of their placement, which gave partition run 15's net13215 138 ps
# at its loads against 362 ps on the extracted wires, so the slews are read
# here from the session's parasitics instead.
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
      set slew [get_property [get_pins [$iterm getName]] slew_max]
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
        lappend pins [get_pins [[lindex $loads $i] getName]]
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

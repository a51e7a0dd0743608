# Scan chain reorder by clock arrival

# Expects the block with its clock tree, timed with propagated clocks, and
# scan_chains from the settings. Each chain keeps its flops, ports and block
# chains. Only the order of its own flops changes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/scan_procs.tcl

# Scan inputs reached from a net, directly or through repair buffers, as
# {kind name pin}
proc scan_loads {net block_pins} {
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend found [list port [$port getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
      lappend found [list flop [$inst getName] SI]
    } elseif {[$master isBlock] && [lsearch -exact $block_pins $pin] >= 0} {
      lappend found [list block [$inst getName] $pin]
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output $block_pins]
      }
    }
  }
  return $found
}

# Follow a chain from its scan input port to its scan output port, as a list
# of {name in_pin out_pin}
proc trace_chain {index segments} {
  set block_pins {}
  set out_pins {}
  foreach segment $segments {
    lassign $segment name in_pin out_pin
    lappend block_pins $in_pin
    dict set out_pins $name $out_pin
  }
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set elements {}
  set seen {}
  while 1 {
    set loads [scan_loads $net $block_pins]
    if {[llength $loads] != 1} {
      error "scan reorder: chain $index has [llength $loads] scan loads after [lindex $elements end 0]"
    }
    lassign [lindex $loads 0] kind name in_pin
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$index\]"} {
        error "scan reorder: chain $index ends at $name"
      }
      return $elements
    }
    if {[dict exists $seen $name]} {
      error "scan reorder: chain $index passes $name twice"
    }
    dict set seen $name 1
    set out_pin [expr {$kind eq "flop" ? "QN" : [dict get $out_pins $name]}]
    lappend elements [list $name $in_pin $out_pin]
    set net [[[$::block findInst $name] findITerm $out_pin] getNet]
    if {$net eq "NULL"} {
      error "scan reorder: chain $index is cut after $name"
    }
  }
}

# Late clock arrival over the corners loaded. Hold at a scan input is set by
# the capturing flop's late arrival, and with SS and FF loaded the midway
# arrival mixes the corners' early and late figures, which left 1,035 scan
# inputs under zero at FF (top run 13, against 9 at SS).
proc clock_arrival {name} {
  get_property [get_pins $name/CLK] arrival_max_rise
}

# Manhattan length of the links of an order, from each output pin to the
# next scan input, in um
proc link_length {elements start_x start_y end_x end_y} {
  set length 0
  set x $start_x
  set y $start_y
  foreach element $elements {
    lassign $element name in_pin out_pin
    set inst [$::block findInst $name]
    lassign [location [$inst findITerm $in_pin]] in_x in_y
    set length [expr {$length + abs($in_x - $x) + abs($in_y - $y)}]
    lassign [location [$inst findITerm $out_pin]] x y
  }
  set length [expr {$length + abs($end_x - $x) + abs($end_y - $y)}]
  expr {$length / double($::dbu)}
}

# Links on which the capturing flop's clock comes more than step ps after
# the launching flop's
proc late_links {elements arrivals step} {
  set count 0
  set previous ""
  foreach element $elements {
    set name [lindex $element 0]
    if {[dict exists $arrivals $name] && $previous ne "" && [dict get $arrivals $name] - $previous > $step} {
      incr count
    }
    set previous [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : ""}]
  }
  return $count
}

# Order flops {name x y leaf arrival} from early to late clock. The next
# flop is the nearest one, a flop on the same clock net first, among those
# within step ps of the earliest left, so that no link rises by much more
# than step and a leaf's flops stay together.
proc order_by_arrival {flops x y step} {
  set sorted [lsort -real -index 4 $flops]
  set count [llength $sorted]
  set used [lrepeat $count 0]
  set low 0
  set leaf ""
  set order {}
  for {set placed 0} {$placed < $count} {incr placed} {
    while {[lindex $used $low]} {
      incr low
    }
    set limit [expr {[lindex $sorted $low 4] + $step}]
    set best -1
    for {set i $low} {$i < $count && [lindex $sorted $i 4] <= $limit} {incr i} {
      if {[lindex $used $i]} {
        continue
      }
      lassign [lindex $sorted $i] name fx fy fleaf
      set cost [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$fleaf ne $leaf} {
        set cost [expr {$cost + 1e12}]
      }
      if {$best < 0 || $cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    lset used $best 1
    lassign [lindex $sorted $best] name x y leaf
    lappend order $name
  }
  return $order
}

# Reorder every chain. A link should rise by no more than scan_step_ps in
# late arrival, about the margin that a flop's clock to QN delay leaves over
# the scan input's hold time and uncertainty at FF (20 ps on top run 13).
# The flops nearest the scan ports stay at the ends, since far ends missed
# the ports' functional-mode budgets by up to 553 ps on top run 13, and only
# the link after the first flop may rise further. A block chain follows the
# latest flop, because a partition's scan input holds about 190 ps past its
# clock pin at FF, and its late scan output suits any flop after it.
set scan_step_ps 10.0
set touched_nets {}
foreach chain $scan_chains {
  lassign $chain index clock segments
  set elements [trace_chain $index $segments]
  set previous_of {}
  set previous ""
  foreach element $elements {
    dict set previous_of [lindex $element 0] $previous
    set previous [lindex $element 0]
  }
  set last_before $previous

  # Collect the chain's flops with their clock net and arrival
  set flops {}
  set blocks {}
  set arrivals {}
  foreach element $elements {
    lassign $element name in_pin out_pin
    set inst [$block findInst $name]
    if {$in_pin ne "SI"} {
      lappend blocks $element
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set arrival [clock_arrival $name]
    dict set arrivals $name $arrival
    lappend flops [list $name {*}[location $clock_pin] [[$clock_pin getNet] getName] $arrival]
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  lassign [location $scan_in] start_x start_y
  lassign [location $scan_out] end_x end_y

  set flop_count [llength $flops]
  set leaf_count [llength [lsort -unique [lmap flop $flops {lindex $flop 3}]]]

  # Keep the flops nearest the scan ports for the ends
  set ends {}
  foreach {port_x port_y} [list $start_x $start_y $end_x $end_y] {
    set nearest -1
    for {set i 0} {$i < [llength $flops]} {incr i} {
      lassign [lindex $flops $i] name x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {![first_stage $name] && ($nearest < 0 || $distance < $nearest_distance)} {
        set nearest $i
        set nearest_distance $distance
      }
    }
    lappend ends [list [lindex $flops $nearest 0] SI QN]
    set flops [lreplace $flops $nearest $nearest]
  }
  lassign $ends first_flop last_flop
  lassign [location [[$block findInst [lindex $first_flop 0]] findITerm QN]] first_x first_y

  # Order the flops between the ends, then the block chains, keeping
  # synchronizers off the ends
  set ordered [list $first_flop]
  foreach name [order_by_arrival $flops $first_x $first_y $scan_step_ps] {
    lappend ordered [list $name SI QN]
  }
  set ordered [keep_ends_clear [concat $ordered $blocks [list $last_flop]]]
  if {[lsort [lmap element $ordered {lindex $element 0}]] ne [lsort [lmap element $elements {lindex $element 0}]]} {
    error "scan reorder: chain $index lost or gained an element"
  }

  # Connect each scan input to its new predecessor's output, leaving links
  # that stay as they are with their repair buffers. The new first flop takes
  # the net of the old one, so that the port keeps its input buffer.
  lassign [lindex $elements 0] name in_pin
  set net [[[$block findInst $name] findITerm $in_pin] getNet]
  set previous ""
  set moved 0
  foreach element $ordered {
    lassign $element name in_pin out_pin
    set inst [$block findInst $name]
    if {[dict get $previous_of $name] ne $previous} {
      set input [$inst findITerm $in_pin]
      lappend touched_nets [[$input getNet] getName]
      $input disconnect
      $input connect $net
      incr moved
    }
    set net [[$inst findITerm $out_pin] getNet]
    set previous $name
  }

  # Drive the scan output buffer from the new last element
  if {$previous ne $last_before} {
    set buffer [$block findInst "scan_out_buffer_$index"]
    if {$buffer eq "NULL"} {
      error "scan reorder: chain $index has no scan_out_buffer_$index"
    }
    set input [$buffer findITerm A]
    lappend touched_nets [[$input getNet] getName]
    $input disconnect
    $input connect $net
  }
  puts [format "scan reorder: chain %d on %s, %d flops on %d clock nets, %d scan inputs moved, links %.0f to %.0f um, rising over %.0f ps %d to %d" \
    $index $clock $flop_count $leaf_count $moved \
    [link_length $elements $start_x $start_y $end_x $end_y] [link_length $ordered $start_x $start_y $end_x $end_y] \
    $scan_step_ps [late_links $elements $arrivals $scan_step_ps] [late_links $ordered $arrivals $scan_step_ps]]
}

# Remove repair buffers left without loads by the moves
set removed 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
}
puts "scan reorder: $removed buffers left without loads removed"

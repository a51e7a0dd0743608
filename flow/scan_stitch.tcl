# Scan chain stitching by placement

# Expects scan_chains from the settings: a list of {index clock segments},
# where segments names block instances whose own chain of the same clock
# joins this chain ({instance scan_in_pin scan_out_pin}).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height 5.4
set scan_net_count 0

source $::env(FLOW_DIR)/scan_procs.tcl

# Collect scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan stitch: [$inst getName] has a clock that reaches no port"
  }
  lassign [location [$inst findITerm CLK]] x y
  dict lappend domains $root [list [$inst getName] $x $y]
}
foreach root [dict keys $domains] {
  puts "scan stitch: [llength [dict get $domains $root]] scan flops on $root"
}

# Split each domain's flops over the chains that share its clock
set chains_of_clock {}
foreach chain $scan_chains {
  lassign $chain index clock segments
  dict lappend chains_of_clock $clock $index
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach root [dict keys $domains] {
  if {![dict exists $chains_of_clock $root]} {
    error "scan stitch: no chain defined for clock $root"
  }
}

foreach clock [dict keys $chains_of_clock] {
  set indices [dict get $chains_of_clock $clock]
  set flops {}
  if {[dict exists $domains $clock]} {
    set flops [dict get $domains $clock]
  }
  set scan_in_port [$block findBTerm "scan_in\[[lindex $indices 0]\]"]
  set port_box [$scan_in_port getBBox]
  set die [$block getDieArea]
  set vertical [expr {[$port_box xMin] <= [$die xMin] || [$port_box xMax] >= [$die xMax]}]
  set ordered [serpentine $flops [$port_box xMin] [$port_box yMin] $vertical]

  # Deal the flops round the chains of this clock, so that every chain covers
  # the whole area and starts and ends near the ports
  set part 0
  set count [llength $indices]
  foreach chain $scan_chains {
    lassign $chain index chain_clock segments
    if {$chain_clock ne $clock} {
      continue
    }
    set elements {}
    for {set position $part} {$position < [llength $ordered]} {incr position $count} {
      lappend elements [lindex $ordered $position]
    }
    incr part
    set elements [out_and_back $elements]
    foreach segment $segments {
      lassign $segment instance_name in_pin out_pin
      set inst [$block findInst $instance_name]
      if {$inst eq "NULL"} {
        error "scan stitch: no instance $instance_name for chain $index"
      }
      set elements [insert_segment $elements [list $instance_name {*}[location [$inst findITerm $in_pin]] $in_pin $out_pin]]
    }
    if {[llength $elements] == 0} {
      error "scan stitch: chain $index on $clock has nothing to stitch"
    }
    set elements [keep_ends_clear $elements]

    # Chain from the scan input port through every element
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan stitch: chain $index has no scan_in or scan_out port"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    foreach element $elements {
      lassign $element name x y in_pin out_pin
      set inst [$block findInst $name]
      if {$in_pin eq ""} {
        set in_pin SI
        set out_pin QN
      }
      set input [$inst findITerm $in_pin]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set output [$inst findITerm $out_pin]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${index}_[incr ::scan_net_count]"]
        $output connect $previous
      }
    }

    # Drive the scan output port through a buffer placed at the port, on a net
    # of its own. The RTL tied the port to a constant, and ports tied to one
    # constant share its net, whose name would otherwise stay on this port.
    set constant_net [$scan_out getNet]
    if {$constant_net ne "NULL"} {
      $scan_out disconnect
    }
    set port_net [odb::dbNet_create $block "scan_chain_out_$index"]
    $scan_out connect $port_net

    # Remove the constant's driver and net once nothing else reads them
    if {$constant_net ne "NULL" && [llength [$constant_net getBTerms]] == 0} {
      set driver ""
      set loads 0
      foreach iterm [$constant_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        if {$driver ne ""} {
          set driver_inst [$driver getInst]
          $driver disconnect
          if {[regexp {^(BUF|TIE)} [[$driver_inst getMaster] getName]]} {
            odb::dbInst_destroy $driver_inst
          }
        }
        odb::dbNet_destroy $constant_net
      } else {
        # The constant still feeds other pins, so take the port's name off it
        $constant_net rename "scan_out_${index}_constant"
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set pin_box [$scan_out getBBox]
    set core [$block getCoreArea]
    set bx [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set by [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $index on $clock, [llength $elements] elements, first [lindex $elements 0 0], last [lindex $elements end 0]"
  }
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# Scan chain membership check

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
source [file dirname [info script]]/../../scripts/checks/common.tcl
set check scan-chains

source $::env(FLOW_DIR)/scan_procs.tcl

# Every scan input on a net, directly or through buffers, as {kind name pin}
proc scan_inputs {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach port [$current getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [list port [$port getName] ""]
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
        lappend found [list flop [$inst getName] SI]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block [$inst getName] $pin]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Follow a chain from its scan input port, as {problem elements length_um}
proc trace {index} {
  set port [$::block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list "no scan_in\[$index\] net" {} 0]
  }
  set net [$port getNet]
  set dbu [$::block getDbUnitsPerMicron]
  lassign [location $port] x y
  set elements {}
  set seen {}
  set length 0
  while 1 {
    set inputs [scan_inputs $net]
    if {[llength $inputs] != 1} {
      return [list "[llength $inputs] scan inputs after [expr {[llength $elements] ? [lindex $elements end 1] : {the port}}]" $elements $length]
    }
    lassign [lindex $inputs 0] kind name pin
    if {$kind eq "port"} {
      set port [$::block findBTerm $name]
      lassign [location $port] to_x to_y
      set length [expr {$length + (abs($to_x - $x) + abs($to_y - $y)) / double($dbu)}]
      if {$name ne "scan_out\[$index\]"} {
        return [list "ends at $name" $elements $length]
      }
      return [list "" $elements $length]
    }
    if {[dict exists $seen $name]} {
      return [list "passes $name twice" $elements $length]
    }
    dict set seen $name 1
    lappend elements [list $kind $name $pin]
    set inst [$::block findInst $name]
    lassign [location [$inst findITerm $pin]] to_x to_y
    set length [expr {$length + (abs($to_x - $x) + abs($to_y - $y)) / double($dbu)}]
    set output [$inst findITerm [expr {$kind eq "flop" ? "QN" : [string map {scan_in scan_out} $pin]}]]
    lassign [location $output] x y
    set net [$output getNet]
    if {$net eq "NULL"} {
      return [list "cut after $name" $elements $length]
    }
  }
}

# Read the database and the reference list, or name the list to write
read_database $check
set reference_file [env_or SCAN_REFERENCE ""]
if {$reference_file eq ""} {
  stop $check "no SCAN_REFERENCE given"
}
set write_reference [expr {[env_or SCAN_REFERENCE_WRITE 0] == 1}]
set reference {}
if {!$write_reference} {
  if {![file exists $reference_file]} {
    stop $check "no reference '$reference_file'"
  }
  set handle [open $reference_file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 2 || ![string is integer -strict [lindex $line 0]]} {
      close $handle
      stop $check "unparsed reference line '$line'"
    }
    dict lappend reference [lindex $line 0] [lindex $line 1]
  }
  close $handle
}

# Trace each chain and judge its ends, clock, block chains and flops
set owner {}
set total_length 0
set written {}
foreach chain $scan_chains {
  lassign $chain index clock segments
  puts "$check: tracing chain $index on $clock"
  lassign [trace $index] problem elements length
  set total_length [expr {$total_length + $length}]
  set flops {}
  set blocks {}
  set foreign {}
  foreach element $elements {
    lassign $element kind name pin
    if {$kind eq "block"} {
      lappend blocks [list $name $pin [string map {scan_in scan_out} $pin]]
      continue
    }
    lappend flops $name
    if {[dict exists $owner $name]} {
      dict lappend owner $name $index
    } else {
      dict set owner $name $index
    }
    set root [clock_root [[$block findInst $name] findITerm CLK]]
    if {$root ne $clock} {
      lappend foreign "$name on $root"
    }
  }
  verdict "scan chain $index runs from scan_in to scan_out" [expr {$problem eq ""}] \
    [format "%d flops, %d block chains, links %.0f um%s" [llength $flops] [llength $blocks] $length \
      [expr {$problem eq "" ? "" : ", $problem"}]]
  verdict "scan chain $index on $clock alone" [expr {[llength $foreign] == 0}] \
    "[llength $foreign] flops on another clock[expr {[llength $foreign] ? ", such as [lindex $foreign 0]" : ""}]"
  verdict "scan chain $index block chains" [expr {[lsort $blocks] eq [lsort $segments]}] \
    "{[lsort $blocks]} against {[lsort $segments]}"
  set ends [list [lindex $elements 0 1] [lindex $elements end 1]]
  verdict "scan chain $index ends clear of synchronizers" \
    [expr {![regexp {(^|\.)meta(\$|\[|$)} [lindex $ends 0]] && ![regexp {(^|\.)meta(\$|\[|$)} [lindex $ends 1]]}] "ends $ends"
  if {$write_reference} {
    foreach name $flops {
      lappend written [list $index $name]
    }
  } else {
    set expected [lsort [expr {[dict exists $reference $index] ? [dict get $reference $index] : {}}]]
    set actual [lsort $flops]
    set missing {}
    set extra {}
    foreach name $expected {
      if {[lsearch -sorted -exact $actual $name] < 0} {
        lappend missing $name
      }
    }
    foreach name $actual {
      if {[lsearch -sorted -exact $expected $name] < 0} {
        lappend extra $name
      }
    }
    verdict "scan chain $index flops match the reference" [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
      "[llength $actual] flops, [llength $expected] in the reference, [llength $missing] missing, [llength $extra] added[expr {[llength $missing] + [llength $extra] ? ", such as [lindex [concat $missing $extra] 0]" : ""}]"
  }
}

# Judge that every scan flop sits on exactly one chain
set scan_flops 0
set unchained {}
set doubled {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  if {![dict exists $owner [$inst getName]]} {
    lappend unchained [$inst getName]
  } elseif {[llength [dict get $owner [$inst getName]]] > 1} {
    lappend doubled [$inst getName]
  }
}
verdict "every scan flop on exactly one chain" [expr {$scan_flops > 0 && [llength $unchained] == 0 && [llength $doubled] == 0}] \
  "$scan_flops scan flops, [llength $unchained] on no chain, [llength $doubled] on two"
puts [format "$check: scan links %.0f um in all" $total_length]

# Write the reference once every item passed
if {$write_reference} {
  if {$failures == 0} {
    set handle [open $reference_file w]
    puts $handle [join $written "\n"]
    close $handle
    puts "$check: reference of [llength $written] flops written to $reference_file"
  }
}
finish $check

# Floorplan check fault case

# Turn descriptor bank 0 away from the core
foreach inst [$block getInsts] {
  if {[regexp {u_desc0} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "fault: [$inst getName] turned to R0"
  }
}

# Break the port clock chain after its first flop
set scan_in [$block findBTerm {scan_in[1]}]
foreach iterm [[$scan_in getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next [[[$iterm getInst] findITerm QN] getNet]
    foreach load [$next getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $load disconnect
        puts "fault: [[$load getInst] getName]/SI cut from the chain"
        break
      }
    }
    break
  }
}

# Move core_clk off the south edge
set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + 100}]
puts "fault: core_clk moved to the east edge"

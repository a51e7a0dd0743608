# Cell mix fault case

# Swap every other RVT or LVT cell for its SLVT twin
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $name _SL twin_name]} {
    continue
  }
  incr index
  set twin [$db findMaster $twin_name]
  if {$index % 2 == 0 && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "fault: $swapped cells swapped to SLVT"

# Hold buffer fault case

# Add hold-named buffers worth a tenth of the standard-cell area. They stay
# unconnected, because the check judges their area only.
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.1 * $cell_area / $buffer_area))}]
lassign [[$block getCoreArea] ll] x y
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $buffer hold${index}_fault]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "fault: $count hold<n>_fault buffers added, [format %.1f [expr {$count * $buffer_area}]] um2"

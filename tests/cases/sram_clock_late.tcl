# Offset table fault case

# Put the clock pin of descriptor bank 0 behind six buffers, late instead of early
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set sram [$block findInst u_desc0.u_macro]
set clock_pin [$sram findITerm clk]
set net [$clock_pin getNet]
lassign [$sram getLocation] x y
for {set stage 0} {$stage < 6} {incr stage} {
  set delay [odb::dbInst_create $block $buffer fault_sram_delay$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block fault_sram_net$stage]
  [$delay findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
puts "fault: u_desc0.u_macro/clk moved behind six buffers"

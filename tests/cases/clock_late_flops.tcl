# Clock tree fault case

# Hang three core_clk flops on a late branch of eight buffers
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set moved 0
foreach inst [$block getInsts] {
  if {$moved == 3 || ![string match u_calendar.occupied* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < 8} {incr stage} {
    set delay [odb::dbInst_create $block $buffer fault_clock_delay${moved}_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block fault_clock_net${moved}_$stage]
    [$delay findITerm Y] connect $net
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts "fault: [$inst getName]/CLK moved behind eight buffers"
  incr moved
}

# Flat timing fault case

# Hang three core_clk flops of u_port5 on a late branch of twelve buffers, so
# that their hold misses inside the partition. OpenSTA deletes a pin on
# disconnect, so the flop is reconnected by its instance and port.
set moved 0
foreach flop [lrange [get_cells u_port5/u_calendar.occupied*] 0 2] {
  set clock_pin [sta::find_pin [get_full_name $flop]/CLK]
  set net [get_nets -of_objects $clock_pin]
  for {set stage 0} {$stage < 12} {incr stage} {
    set name u_port5/fault_hold_delay${moved}_$stage
    make_instance $name BUFx2_ASAP7_75t_R
    connect_pin $net $name/A
    set net [make_net u_port5/fault_hold_net${moved}_$stage]
    connect_pin $net $name/Y
  }
  set port [$clock_pin port]
  disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
  sta::connect_pin_cmd $flop $port $net
  puts "fault: [get_full_name $flop]/CLK moved behind twelve buffers"
  incr moved
}
if {$moved == 0} {
  error "fault: no core_clk flop found in u_port5"
}

# Scan chain check fault case

# Move the tenth flop of chain 2 into chain 3 after its tenth flop. Both
# chains still run from port to port on core_clk.
lassign [trace 2] problem chain_two
lassign [trace 3] problem chain_three
set before [lindex $chain_two 8 1]
set moved [lindex $chain_two 9 1]
set after [lindex $chain_two 10 1]
set host [lindex $chain_three 9 1]
set next [lindex $chain_three 10 1]
proc reconnect {load driver} {
  set input [[$::block findInst $load] findITerm SI]
  $input disconnect
  $input connect [[[$::block findInst $driver] findITerm QN] getNet]
}
reconnect $after $before
reconnect $moved $host
reconnect $next $moved
puts "fault: $moved moved from chain 2 into chain 3 after $host"

# Cut chain 16 after its fifth flop
set cut [lindex [lindex [trace 16] 1] 5 1]
[[$block findInst $cut] findITerm SI] disconnect
puts "fault: $cut cut from chain 16"

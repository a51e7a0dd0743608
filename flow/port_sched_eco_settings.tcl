# Partition settings read by the routed ECO stage alone, so that a change
# here reruns that stage and not the clock tree and routes before it (the
# other ECO settings are still in the route settings)

# Useful skew ahead of slew and hold repair. After the threshold-voltage
# swaps the setup misses at SS were the bank lookup registers, whose capture
# clock came about 47 ps before the launch clock (partition run 10 with both
# ECOs, -54.8 ps over 87 endpoints). Each missing register's clock is delayed
# by a buffer while the paths it launches and its data input's hold allow
# (flow/useful_skew.tcl).
# Off: in run 12 the third attempt with useful skew ended after 64
# iterations at 496 violations, 448 of them metal spacing, nearly all on
# gated clock nets. Its DRT-1231 stops did not come from the new clock
# buffers (runs/port_sched-eco-route-drt1231.rst).
set eco_route_useful_skew 0
set useful_skew_target 5.0
set useful_skew_step 25.0
set useful_skew_hold_margin 15.0
set useful_skew_rounds 3
set useful_skew_buffer BUFx2_ASAP7_75t_R
# The select loop registers keep their planned offsets
set useful_skew_exclude {u_calendar.found_valid* u_calendar.found_index* u_calendar.seg_*}

# The routed ECO stays off until a whole run of the stage routes clean. In
# runs 11 and 12 its router stopped with DRT-1231 on route-stage wires that
# run over two scan pins across a gcell line. The stage now reroutes every
# such net, but no run has yet finished its detailed route with that change.
# Slew is repaired by threshold-voltage swaps in the ECO before it.
set eco_route 0

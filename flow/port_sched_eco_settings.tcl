# Partition settings read by the routed ECO stage alone, so that a change
# here reruns that stage and not the clock tree and routes before it (the
# other ECO settings are still in the route settings)

# Useful skew ahead of slew and hold repair. After the threshold-voltage
# swaps the setup misses at SS were the bank lookup registers, whose capture
# clock came about 47 ps before the launch clock (partition run 10 with both
# ECOs, -54.8 ps over 87 endpoints). Each missing register's clock is delayed
# by a buffer while the paths it launches and its data input's hold allow
# (flow/useful_skew.tcl).
# Off: in runs 11 and 12 the router stopped with DRT-1231 on a scan pin of
# a flop beside the new clock buffers, and in run 12 the third attempt
# ended after 64 iterations at 496 violations, 448 of them metal spacing,
# nearly all on gated clock nets.
set eco_route_useful_skew 0
set useful_skew_target 5.0
set useful_skew_step 25.0
set useful_skew_hold_margin 15.0
set useful_skew_rounds 3
set useful_skew_buffer BUFx2_ASAP7_75t_R
# The select loop registers keep their planned offsets
set useful_skew_exclude {u_calendar.found_valid* u_calendar.found_index* u_calendar.seg_*}

# The routed ECO is off: its router stopped with DRT-1231 on the scan pins of
# two flops in every attempt of runs 11 and 12, with useful skew and without
# it. Slew is repaired by threshold-voltage swaps in the ECO before it.
set eco_route 0

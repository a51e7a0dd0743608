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

# Repair hold on the routed database and route the changed nets. Partition
# run 15's route left hold at -10.0 ps in both modes (run 14: +0.3 ps), and
# the threshold-voltage swaps before this stage only keep hold where it is.
# In runs 11 and 12 this stage's router stopped with DRT-1231 on
# route-stage wires that ran over two scan pins across a gcell line; the
# stage now reroutes every such net first.
set eco_route 1

# Split nets of 16 loads or more whose load pins read over 288 ps (the 320 ps
# limit less the stage's 10% slew margin) on the extracted wires into groups
# of about 24 loads, each driven by a buffer at its centre. Partition run
# 15's net13215 (104 AND3 loads) read 362 ps at sign-off; on run 15's eco.odb
# and eco.spef the split gives it five buffers with 48 ps at the worst load,
# and the worst path through it gains 95 ps.
set eco_route_split_slew 288
set eco_route_split_loads 16
set eco_route_split_group 24
set eco_route_split_buffer BUFx6f_ASAP7_75t_R

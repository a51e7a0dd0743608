# Top settings read by the routed ECO stage alone

# Repair slew and hold on the routed database against its extracted
# parasitics, and route the changed nets. Hold repair before routing works on
# placement parasitics, and top run 11 ended with hold at -64.5 ps at FF and
# 13 pins over the slew limit, with no stage after routing to repair them.
set eco_route 1
set eco_route_useful_skew 0
set eco_route_slew_margin 10
set eco_route_cap_margin 10
set eco_route_hold_margin 5

# Setup is left to the threshold-voltage swaps of the stage before
set eco_route_setup_repair 0
set eco_route_setup_margin 10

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

# Last routed ECO (flow/fix.tcl) on the routed ECO's database and its
# extracted wires. Top run 19 ended its sign-off with hold at -13.58 ps at FF
# on 17 endpoints, setup at -2.18 ps on 2, removal at -7.05 ps in shift mode,
# 19 pins over the 320 ps slew limit and 811 clock pins over the 60 ps clock
# slew limit at TT.
set fix_route 1
# Clock nets with sinks over 50 ps, split into groups of about 40 um of
# half-perimeter. The limit holds at TT; the slow corner reads a few ps more.
set fix_clock_slew 50.0
set fix_clock_span 40.0
# Loads over 280 ps (the limit less the slew margin) 60 um or more from
# their driver, with a BUFx12f every 120 um at most
set fix_slew 280.0
set fix_repeat_min 60.0
set fix_repeat_step 120.0
set fix_repeat_buffer BUFx12f_ASAP7_75t_R
set fix_setup_sequence vt_swap,sizeup
set fix_setup_margin 5.0
# Sign-off read hold 5 to 18 ps worse than the routed ECO's 5 ps margin on
# the nets it had drawn again
set fix_hold_margin 15.0
# Spacing on M6 and M7 for the nets drawn again with a pin span of 40 um or
# more, and the nets that run beside the trunk in run 19's sign-off
set fix_trunk_clear 0.136
set fix_trunk_clear_span 40.0
set fix_trunk_neighbours {net26018 _010008_ net17553 net26025}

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

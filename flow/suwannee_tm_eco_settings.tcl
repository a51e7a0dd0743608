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

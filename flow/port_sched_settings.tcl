# Partition settings

# Floorplan
# Outline derived from the frozen RTL at 53% starting utilization, 50.544 um
# taller than wide, so that the top is 2:1 with four head bank pairs
set die_width 137.376
set die_height 187.920
set core_margin_x 0.864
set core_margin_y 2.16
set macro_halo 0.54
set stack_gap 1.2
set tap_distance 25

# Hold buffer room beside macro pins
set hold_buffers_per_pin 5
set hold_strip_fill 70

# Pin sides, first match wins
set pin_sides {
  north {dep_valid dep_data* dep_credit port_clk port_rst_n scan_in[1] scan_out[1]}
  south {core_clk}
  east  {*}
}

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# Placement
set place_density 0.65
set place_overflow 0.1

# Setup margin in ps for the repairs after placement and after the clock
# tree, which time the nets from the placement. Global-route parasitics read
# about 40 ps worse once no macro stood between the stacks (-8.2 ps after
# repair at the clock-tree stage, -47.0 ps at global route).
set place_setup_margin 40

# Scan chains: index, clock port, block chains joined in
set scan_chains {
  {0 core_clk {}}
  {1 port_clk {}}
}

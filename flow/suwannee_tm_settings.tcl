# Top settings

# Floorplan
set channel 10.8
set core_margin_x 0.864
set core_margin_y 2.16
set macro_halo 0.54
set partition_halo 1.08
set tap_distance 25
set tap_row_min_width 2.0

# Head banks in mirrored pairs around a shared pin channel
set head_pin_channel 8.0
set head_pair_gap 1.08

# Hold buffer room beside macro pins
set hold_buffers_per_pin 5
set hold_strip_fill 70

# Pin sides, first match wins; departure ports go above their partitions
set pin_sides {
  south {enq* core_clk}
  east  {dram*}
  north {dep* port_clk*}
  west  {*}
}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 21.6
set mesh_width 1.6
set mesh_spacing 0.8
set mesh_pitch 50.0

# Placement
set place_density 0.6
set place_overflow 0.1

# Scan chains: index, clock port, block chains joined in
set scan_chains {}
for {set port 0} {$port < 8} {incr port} {
  lappend scan_chains [list $port core_clk [list [list u_port$port {scan_in[0]} {scan_out[0]}]]]
}
for {set port 0} {$port < 8} {incr port} {
  lappend scan_chains [list [expr {8 + $port}] port_clk$port [list [list u_port$port {scan_in[1]} {scan_out[1]}]]]
}
lappend scan_chains {16 apb_clk {}}

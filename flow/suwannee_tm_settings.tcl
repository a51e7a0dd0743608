# Top settings

# Floorplan. The outline is derived from the partition's at RTL freeze: two
# partition rows and three channels high, twice that wide.
set die_width 816.480
set die_height 408.240
set channel 10.8
set core_margin_x 0.864
set core_margin_y 2.16
set macro_halo 0.54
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
# The platform's tracks for pins: M4 rows and M5 columns start at 0.012 um
# and repeat every 0.048 um
set pin_track_offset 0.012
set pin_track_pitch 0.048
set pin_size_horizontal {0.084 0.024}
set pin_size_vertical {0.024 0.084}

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
# The pair lies mid-channel between the partition rows (y = 204.0 and 204.3
# um), where the channel's M5 straps can take vias to both. At an offset of
# 2.0 the VDD strap grazed the south partitions' edge and overlapped the
# channel straps by 26 nm, so pdngen placed no via (PDN-0110) and no channel
# strap of its own, and VDD fed the channel along its rails (top run 8, flow
# estimate 111 mV).
set m6_offset 7.4
# M7 pairs every 10.8 um, so that each feeds the partitions' centre pairs
# (below) over at most 5.4 um of M6. On run 11's grid, with M7 every 21.6
# um, ideal M6 or M7 took 9.9 or 5.6 mV off the 34.9 mV that the flow's
# estimate read at the partition pins.
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 10.8
# M6 to M7 vias: a cut pitch of 0.078 um left cuts 34 nm apart across the
# array, against 45 nm (run 6, V6.S.1-2-3 in the grid's arrays)
set m6_m7_cut_pitch {0.34 0.08}
# Centre pairs along the middle of each partition row's supply pins. The M8
# pair keeps 2.85 um from the mesh straps on either side: pdngen dropped
# centre straps 1.08 and 1.48 um from a mesh strap and kept them at 2.36 um.
set centre_m6_width 0.544
set centre_m6_spacing 0.096
set centre_m8_width 1.0
set centre_m8_spacing 0.8
# The straps stop this far from a partition or bank, one row height (0.27 um) inside
# the rows' own halo, so that they cover the outer rail of the last row. At 1.08
# um the outer rows of the channel between the partition rows had no strap
# above them and fed along their rails (run 6: 254 mV, 36% of VDD); at 0.54
# um the straps ended on the centre of that rail and the rail beside the
# north partitions stayed unconnected (run 7, flow estimate: 148 mV on VSS).
set grid_halo [expr {$macro_halo - 0.27}]
# The M8 and M9 mesh carries no signal, so it is dense: at a 50 um pitch the
# current of each bump spread through 1.6 um straps 50 um apart, and static
# drop read 25 to 40 mV far from any fault (run 6). Each strap starts at the
# core edge plus its offset, VSS first and VDD 2.4 um after it: VDD straps lie
# at x = 13.264 + 12.5 i on M9 and y = 12.5 j on M8, so that every VDD bump
# (x = 13.264 + 50 i, y = 25 + 50 j) sits on a crossing; VSS bumps
# (x = 10.864 + 50 i, y = 50 j) sit on a VSS M9 strap, 2.4 um from a VSS M8
# strap.
set mesh_width 1.6
set mesh_spacing 0.8
set mesh_pitch 12.5
set mesh_offset_x 10.0
set mesh_offset_y 7.94

# Placement
# Run 6 placed at 0.6: the top's cells stood in dense blobs beside the banks
# while most of the column's north and south ends stayed empty, and detailed
# routing left 1,000 to 2,400 violations per 50 um square there. At 0.4 they
# take about half again as much of the column.
set place_density 0.4
set place_overflow 0.1
# Keep the top's cells out of the channel between the east partition rows
set row_channel_blocked {east}

# Scan chains: index, clock port, block chains joined in
set scan_chains {}
for {set port 0} {$port < 8} {incr port} {
  lappend scan_chains [list $port core_clk [list [list u_port$port {scan_in[0]} {scan_out[0]}]]]
}
for {set port 0} {$port < 8} {incr port} {
  lappend scan_chains [list [expr {8 + $port}] port_clk$port [list [list u_port$port {scan_in[1]} {scan_out[1]}]]]
}
lappend scan_chains {16 apb_clk {}}

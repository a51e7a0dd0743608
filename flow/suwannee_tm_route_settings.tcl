# Top settings after placement

# Clock tree. SRAM clock pins join the built tree at the tap whose arrival
# is nearest the scheduled offset; a tap's distance counts against it.
set clock_estimate_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# The trees start at zone taps of the trunk, so that no tree net runs
# between the channels, and the long-net repair stays off: it would buffer
# the trunk's own nets, which it reads on the clock layer's estimate, and it
# stops on them while they are kept out of repair (RSZ-3006). Run 5's single
# tree from the pin needed it (setup after the tree from -86 to -68 ps).
set clock_tree_args {}
# Repair chains whose registers arrive more than this many ps after the flop
# mean are moved to an earlier tap (clock_tree.tcl)
set rebalance_ps 30.0
# Departure port registers farther than this many um from their group's
# middle are moved to it ahead of the tree
set port_register_radius 30.0
# Each DRAM request stage stands beside its lane's pins: the cone of the
# lane's ready input and the registers it ends on, and the cells between
# those registers and the request outputs (flow/anchor_inputs.tcl)
set anchored_inputs {dram_req*_ready}
set anchored_outputs {dram_req*_valid dram_req*_data*}
set anchor_columns 4
set anchor_max_cells 400
set sram_clock_pin clk
set sram_clock_offset -40.0
set sram_clock_buffer BUFx4_ASAP7_75t_SL
set sram_buffer_ps 35.0
set sram_tap_ps_per_um 0.3
set sram_tap_tries 4
# Reorder the scan chains by clock arrival before hold repair. On top run
# 13's global-route database the scan-input hold misses fell from 714 to 45
# at SS and from 3,154 to 829 at FF (flow/scan_reorder.tcl).
set scan_reorder 1
# Hold margin in ps, against placement parasitics (see the partition's settings)
set hold_margin 15
# Offer the delay cells to hold repair. Run 6 fixed hold with 27,626 BUFx2
# (12.7% of the cell area, against 8%); HB4xp67 gives about 38 ps at FF for
# 0.102 um2 where BUFx2 gives 17 ps for 0.073 um2. The platform bars every
# *xp* cell, these too.
set hold_buffer_cells {HB4xp67_ASAP7_75t_R}

# Routing. The placer fills beside each cell with fill of the same
# threshold voltage, so every flavour is offered.
# The partitions take M1 to M5 over 62% of the die, so the top's own cells
# and wires crowd the center column and the channels. With 25% of every layer
# held back, global routing was still removing overflow after 24 extra
# iterations (top run 6, 40 minutes). Less is held back, and what overflow
# is left goes to detailed routing, with the figure in the log. With 5 extra
# iterations, 322 cells were left one track over a capacity of 3 (the top's
# M6 over the east partitions), mostly rows where buffers in the channels on
# both sides of a partition lined up their wires across it (y = 107.7 um
# over u_port5). Trial 9b gave the router 30 iterations: it was still
# iterating after about an hour (two series of extra iterations in the log)
# and was stopped, so the cap stays at 5 until the cause is taken away.
set routing_adjustment 0.10
# Over a partition the top has M6 alone for horizontal wires, with no pins
# to reach there, so no room is held back on it. Half of M2 and 30% of M3
# are held back for the pins: on top run 10's global-route database, the
# router's first pass left 47,683 violations with 10% held back on every
# layer (half of them on M2, mostly end-of-line keep-outs), and 35,186 with
# these (trial 10b, 27 global-route cells one track over; setup -185.6 ps
# at global route against -175.4 ps).
set routing_layer_adjustments {M2 0.5 M3 0.3 M6 0.0}
set groute_congestion_iterations 5
set groute_stage_routes 0
set groute_extra_args {-allow_congestion}
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Core clock trunk to the partition pins and the top's tree root. A chain
# of BUFx16f every 200 um on M6 and M7 at 0.16 um width gives about 0.23
# ps/um at SS (single chain, platform layer figures scaled to the width),
# against 0.43 ps/um at the 80 um step on M5 estimates of run 11. The
# layers' width tables allow 0.032 um and then 0.16 um, and wires wider than
# 0.032 um need 0.072 um of spacing, so a double-width rule is not legal
# here. The partition's flops lie its own mean insertion behind its pin
# (270.0 ps at SS, mean_clock_arrival on partition run 20's routed database
# and SPEF), and the top's tree is delayed to meet them.
set partition_master port_sched
set partition_channel $channel
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 200.0
set trunk_tap_y 100.0
set trunk_match_ps 15.0
set trunk_zone_min 40
set trunk_zone_span 120.0
set trunk_ndr_width 0.16
set trunk_ndr_spacing 0.072
set trunk_ndr_min_length 20.0
# The trunk's global routes are lifted to M6 and M7 before detailed routing,
# in guides widened by this many global-route cells on each side
# (lift_trunk_guides in flow/clock_procs.tcl). Routing only the trunk on top
# run 18's global routes left 10,352 um of it on M2 to M5 as run 18 had
# routed it, 2,734 um with 2 cells and 2,191 um with 5.
set trunk_guide_bloat 5
set trunk_wire_resistance 0.0025
set trunk_wire_capacitance 0.25
set partition_latency_ps 270.0

# Setup repair after the slew repair of the global-route stage, which the
# top runs on placement parasitics: endpoints in percent, and a cap on
# moves. On top run 9's tree with the leaf moves, the slew repair alone took
# setup from -84.1 to -178.7 ps.
set groute_repair_tns 100
set groute_setup_iterations 1000

# Setup and hold repair on the global routes, in the route stage. On top run
# 17's global routes, setup read -96.7 ps at lane 0's DRAM request outputs
# where the placement estimate had read -4.04 ps: 622 ps of buffers and wire
# from the register in the column's south zone to the east pin. On run
# 18c's global routes the repair took the failing endpoints from 73 to 43
# and TNS from -2.81 to -2.73 ns, but left the worst 17 ps worse.
set route_repair_iterations 200
set route_repair_tns 100

# Detailed routing runs to the router's own end, with its violation report
# written after every iteration. Run 11 stopped it after iteration 2 (26,458,
# 4,768 and 2,557 violations, 2 h 41 min on 14 threads), where the
# partition's route fell from 4,735 to 126 violations in the iteration after
# (partition run 14), so that stop is taken away.
set detailed_route_args {-drc_report_iter_step 1}

# ECO on the routed database: setup repair by threshold-voltage swaps only,
# which keep every wire (see the partition's settings)
set eco_setup_sequence vt_swap
set eco_repair_tns 100
set eco_setup_passes 50

# Allow the swaps 1 ps of hold in either mode. The top repairs no hold after
# routing, and a swap that speeds a functional setup path also speeds the
# shift-mode hold paths through the same cells: in run 11, with the hold
# cells kept out of the swaps, they took setup from -259.07 to -46.28 ps and
# shift-mode hold from -54.05 to -54.09 ps.
set eco_hold_loss 1
set eco_slvt_percent 25

# Partition settings after placement

# Clock tree. A buffer at the core_clk pin drives a branch to each group of
# clock gates and to each region of ungated registers; the early branches
# are delayed at the pin. SRAM clock pins join the built tree at the tap
# whose arrival is nearest the scheduled offset; a tap's distance counts
# against it.
set clock_estimate_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_pin_buffer BUFx24_ASAP7_75t_SL
set clock_branch_buffer BUFx24_ASAP7_75t_SL
set clock_branch_step 80
set clock_gate_cell ICGx5_ASAP7_75t_SL
set clock_gate_group 20
set clock_register_regions 4
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_branch_tolerance 5.0
set clock_branch_margin 10.0
set sram_clock_pin clk
set sram_clock_offset -40.0
set sram_clock_buffer BUFx4_ASAP7_75t_SL
set sram_buffer_ps 35.0
set sram_tap_ps_per_um 0.3
set sram_tap_tries 4
# Hold margin in ps, against placement parasitics. Partition run 9 missed
# hold by 28.5 ps at FF after routing with a margin of 10; a margin of 40
# made 23,400 hold buffers (11,888 endpoints, mostly scan inputs), far over
# the 8% hold-buffer area, so the margin is 20 and the rest is left to a
# repair on extracted parasitics.
set hold_margin 20

# Routing. The placer fills beside each cell with fill of the same
# threshold voltage, so every flavour is offered.
set routing_adjustment 0.25
set groute_congestion_iterations 50
set groute_stage_routes 1
set groute_extra_args {}
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Setup repair at global route, off: endpoints in percent, and a cap on moves
set groute_repair_tns 100
set groute_setup_iterations 0

# ECO on the routed database. Setup repair swaps threshold voltage only, which
# keeps every wire.
set eco_setup_sequence vt_swap
set eco_repair_tns 100
# Passes per endpoint; without a cap the repair dwelt on one endpoint for
# hundreds of passes
set eco_setup_passes 50
# Repair setup to this many ps above zero. Run 13 signed off at +0.025 ps,
# one rebuild away from a miss.
set eco_setup_margin 5.0
# Hold slack in ps that a mode may lose below zero or below its earlier miss.
# The routed ECO after the swaps repairs hold; with none allowed the swaps
# stopped at -12.6 ps against -10.0 ps after routing (partition run 15).
set eco_hold_loss 10
set eco_slvt_percent 25

# ECO with placement changes on the routed database, after the swaps above:
# slew repair with a margin in percent, and hold and removal repair in both
# modes with a margin in ps, against extracted parasitics. The swaps left 14
# pins over the slew limit and removal at -16 ps in shift mode at the port
# reset synchronizer (partition run 10).
set eco_route 1
set eco_route_slew_margin 10
set eco_route_cap_margin 10
set eco_route_hold_margin 5
# Setup repair stays off. The repair times the nets that it changes from
# their placement, and those it leaves from the SPEF: with a 10 ps margin it
# read +10.2 ps, and the routed result was -58.8 ps over about 200 endpoints
# (partition run 10, from -55.0 ps over 81). Without placement estimates it
# took the changed nets as zero wire and read +0.5 ps for -62.4 ps.
set eco_route_setup_repair 0
set eco_route_setup_margin 10

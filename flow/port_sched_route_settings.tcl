# Partition settings after placement

# Clock tree. SRAM clock pins join the built tree at the tap whose arrival
# is nearest the scheduled offset; a tap's distance counts against it.
set clock_estimate_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sram_clock_pin clk
set sram_clock_offset -40.0
set sram_clock_buffer BUFx4_ASAP7_75t_SL
set sram_buffer_ps 35.0
set sram_tap_ps_per_um 0.3
set sram_tap_tries 4
# Hold margin in ps. Hold is repaired against placement parasitics, and partition
# run 9 then missed hold by 28.5 ps at FF after routing with a margin of 10;
# flat timing reads hold inside a block a few ps worse again.
set hold_margin 40

# Routing. The placer fills beside each cell with fill of the same
# threshold voltage, so every flavour is offered.
set routing_adjustment 0.25
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Setup repair at global route, off: endpoints in percent, and a cap on moves
set groute_repair_tns 100
set groute_setup_iterations 0

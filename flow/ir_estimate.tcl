# Static IR estimate of a placed or routed database

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/${design}_settings.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give blocks and macros the power that their Liberty views lack, in mW
set block [ord::get_db_block]
foreach {pattern milliwatts} $::env(BLOCK_POWER_MW) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      psm::set_inst_power $inst [sta::cmd_scene] [expr {$milliwatts * 1e-3}]
    }
  }
}

# Give M8 and M9, which the technology LEF leaves without resistance, M7's
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# Feed each rail from a bump array on the top layer and solve
set_pdnsim_source_settings -bump_dx $::env(BUMP_PITCH) -bump_dy $::env(BUMP_PITCH) -bump_size $::env(BUMP_SIZE)
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $::env(OUT_DIR)/$net.voltage.csv
}

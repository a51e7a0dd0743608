# Port scheduler constraints

# Pick the mode
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "port_sched.sdc: unknown mode $sdc_mode"
}

# Read the optional switches
proc sdc_switch {name} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return 0
}
set sdc_free_scan_enable [sdc_switch SDC_FREE_SCAN_ENABLE]
set sdc_without_drivers [sdc_switch SDC_WITHOUT_DRIVERS]

# Set periods and budgets
if {$sdc_mode eq "func"} {
  set core_period 1250
  set port_period 2560
  set dep_budget 1536
} else {
  set core_period 10000
  set port_period 10000
  set dep_budget 4000
}
set outside_share 0.4
set core_budget [expr {round($outside_share * $core_period)}]
set port_budget [expr {round($outside_share * $port_period)}]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Port clock
create_clock -name port_clk -period $port_period [get_ports port_clk]
set_clock_uncertainty -setup 80 [get_clocks port_clk]
set_clock_uncertainty -hold 10 [get_clocks port_clk]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10% because they have a typical view only
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}

# Hold the test pins for the mode
if {$sdc_mode eq "func"} {
  # Functional mode runs without the reset bypass and the clock gate test enable
  set_case_analysis 0 [get_ports test_mode]
  if {!$sdc_free_scan_enable} {
    # Functional mode captures through the flops' data inputs, never the scan inputs
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # Shift mode bypasses the reset synchronizers and opens the clock gates
  set_case_analysis 1 [get_ports test_mode]
  if {!$sdc_free_scan_enable} {
    # Shift mode moves data along the chains only
    set_case_analysis 1 [get_ports scan_en]
  }
}

# Drive inputs and load outputs
if {!$sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set port_outside [at_mean_arrival port_clk]

# Enqueue and decisions
set enq_inputs [get_ports {enq_valid enq_flow*}]
set enq_outputs [get_ports {enq_ready enq_dec_*}]
set_input_delay {*}$core_outside -max $core_budget $enq_inputs
set_input_delay {*}$core_outside -min 0 $enq_inputs
set_output_delay {*}$core_outside -max $core_budget $enq_outputs
set_output_delay {*}$core_outside -min 0 $enq_outputs

# Grants and head cells
set grant_inputs [get_ports {head_valid head_desc* req_accept}]
set grant_outputs [get_ports {grant_*}]
set_input_delay {*}$core_outside -max $core_budget $grant_inputs
set_input_delay {*}$core_outside -min 0 $grant_inputs
set_output_delay {*}$core_outside -max $core_budget $grant_outputs
set_output_delay {*}$core_outside -min 0 $grant_outputs

# Refill responses
set refill_inputs [get_ports {rsp_valid rsp_flow* rsp_slot}]
set refill_outputs [get_ports {rsp_dec_*}]
set_input_delay {*}$core_outside -max $core_budget $refill_inputs
set_input_delay {*}$core_outside -min 0 $refill_inputs
set_output_delay {*}$core_outside -max $core_budget $refill_outputs
set_output_delay {*}$core_outside -min 0 $refill_outputs

# Configuration
set config_inputs [get_ports {cfg_valid cfg_op* cfg_flow* cfg_wdata* sched_enable stat_clear}]
set config_outputs [get_ports {cfg_rvalid cfg_rdata* init_done}]
set_input_delay {*}$core_outside -max $core_budget $config_inputs
set_input_delay {*}$core_outside -min 0 $config_inputs
set_output_delay {*}$core_outside -max $core_budget $config_outputs
set_output_delay {*}$core_outside -min 0 $config_outputs

# Core test and reset pins
set core_test_inputs [get_ports {core_rst_n scan_en test_mode scan_in[0]}]
set_input_delay {*}$core_outside -max $core_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_budget [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0]}]

# Departures
set dep_outputs [get_ports {dep_valid dep_data*}]
set_output_delay {*}$port_outside -max $dep_budget $dep_outputs
set_output_delay {*}$port_outside -min 0 $dep_outputs
set_input_delay {*}$port_outside -max $dep_budget [get_ports dep_credit]
set_input_delay {*}$port_outside -min 0 [get_ports dep_credit]

# Port test and reset pins
set port_test_inputs [get_ports {port_rst_n scan_in[1]}]
set_input_delay {*}$port_outside -max $port_budget $port_test_inputs
set_input_delay {*}$port_outside -min 0 $port_test_inputs
set_output_delay {*}$port_outside -max $port_budget [get_ports {scan_out[1]}]
set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[1]}]

# Bound the asynchronous resets
if {$sdc_mode eq "func"} {
  # The core reset reaches only the reset synchronizer, so bound it by one core cycle and drop removal
  set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
  # Removal is meaningless for a reset that is synchronized before use
  set_false_path -hold -from [get_ports core_rst_n]
  # The port reset reaches only its reset synchronizer, so bound it by one port cycle
  set_max_delay $port_period -ignore_clock_latency -from [get_ports port_rst_n]
  # Removal is meaningless for a reset that is synchronized before use
  set_false_path -hold -from [get_ports port_rst_n]
}

# Bound the crossings between core_clk and port_clk
set crossing_bound [expr {min($core_period, $port_period)}]
# Departure FIFO words, write pointer and reset handshake go through sync_bit or are qualified by it, so one core cycle bounds skew
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
# Hold between asynchronous clocks has no meaning once the path is bounded
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
# Read pointer and reset handshake return through sync_bit, bounded the same way
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning once the path is bounded
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]

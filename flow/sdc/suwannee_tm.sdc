# Suwannee-TM top constraints

# Pick the mode
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "suwannee_tm.sdc: unknown mode $sdc_mode"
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
  set apb_period 10000
  set outside_share 0.5
  set enq_budget 550
  set dram_in_budget 625
  set dram_out_budget 500
  set dep_budget 1000
  set apb_budget 5000
} else {
  set core_period 10000
  set port_period 10000
  set apb_period 10000
  set outside_share 0.4
  set enq_budget 4000
  set dram_in_budget 4000
  set dram_out_budget 4000
  set dep_budget 4000
  set apb_budget 4000
}
set core_budget [expr {round($outside_share * $core_period)}]
set port_budget [expr {round($outside_share * $port_period)}]
set apb_other_budget [expr {round($outside_share * $apb_period)}]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Port clocks
for {set port 0} {$port < 8} {incr port} {
  create_clock -name port_clk$port -period $port_period [get_ports port_clk$port]
  set_clock_uncertainty -setup 80 [get_clocks port_clk$port]
  set_clock_uncertainty -hold 10 [get_clocks port_clk$port]
}

# APB clock
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10% because they have a typical view only
set memories [get_lib_cells -quiet {*/fakeram7_2048x39 */fakeram_256x64 */fakeram7_256x32}]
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
set apb_outside [at_mean_arrival apb_clk]
for {set port 0} {$port < 8} {incr port} {
  set port_clk_outside($port) [at_mean_arrival port_clk$port]
}

# Enqueue lanes
set enq_inputs [get_ports {enq*_valid enq*_data*}]
set enq_outputs [get_ports {enq*_ready}]
set_input_delay {*}$core_outside -max $enq_budget $enq_inputs
set_input_delay {*}$core_outside -min 0 $enq_inputs
set_output_delay {*}$core_outside -max $enq_budget $enq_outputs
set_output_delay {*}$core_outside -min 0 $enq_outputs

# Refill requests and responses
set dram_inputs [get_ports {dram_req*_ready dram_rsp*_valid dram_rsp*_data*}]
set dram_outputs [get_ports {dram_req*_valid dram_req*_data* dram_rsp*_credit}]
set_input_delay {*}$core_outside -max $dram_in_budget $dram_inputs
set_input_delay {*}$core_outside -min 0 $dram_inputs
set_output_delay {*}$core_outside -max $dram_out_budget $dram_outputs
set_output_delay {*}$core_outside -min 0 $dram_outputs

# Departure ports, each on its own port clock
for {set port 0} {$port < 8} {incr port} {
  set dep_outputs [get_ports [list dep${port}_valid dep${port}_data*]]
  set_output_delay {*}$port_clk_outside($port) -max $dep_budget $dep_outputs
  set_output_delay {*}$port_clk_outside($port) -min 0 $dep_outputs
  set_input_delay {*}$port_clk_outside($port) -max $dep_budget [get_ports dep${port}_credit]
  set_input_delay {*}$port_clk_outside($port) -min 0 [get_ports dep${port}_credit]
}

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Core reset, test pins and core scan chains 0 to 7
set core_test_inputs [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs

# Port resets and port scan chains 8 to 15
for {set port 0} {$port < 8} {incr port} {
  set chain [expr {8 + $port}]
  set port_test_inputs [get_ports [list port_rst_n$port "scan_in\[$chain\]"]]
  set_input_delay {*}$port_clk_outside($port) -max $port_budget $port_test_inputs
  set_input_delay {*}$port_clk_outside($port) -min 0 $port_test_inputs
  set_output_delay {*}$port_clk_outside($port) -max $port_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$port_clk_outside($port) -min 0 [get_ports "scan_out\[$chain\]"]
}

# APB reset and APB scan chain 16
set apb_test_inputs [get_ports {apb_rst_n scan_in[16]}]
set_input_delay {*}$apb_outside -max $apb_other_budget $apb_test_inputs
set_input_delay {*}$apb_outside -min 0 $apb_test_inputs
set_output_delay {*}$apb_outside -max $apb_other_budget [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# Bound the asynchronous resets
if {$sdc_mode eq "func"} {
  # The core reset reaches only reset synchronizers (the top's and one in each partition) across the whole die.
  # Bound it by two core cycles, since a two-flop release already varies by a cycle and the top waits for every init_done.
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports core_rst_n]
  # Removal is meaningless for a reset that is synchronized before use
  set_false_path -hold -from [get_ports core_rst_n]
  for {set port 0} {$port < 8} {incr port} {
    # Each port reset reaches only reset synchronizers, so bound it by one port cycle
    set_max_delay $port_period -ignore_clock_latency -from [get_ports port_rst_n$port]
    # Removal is meaningless for a reset that is synchronized before use
    set_false_path -hold -from [get_ports port_rst_n$port]
  }
  # The APB reset reaches only its reset synchronizer, so bound it by one APB cycle
  set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
  # Removal is meaningless for a reset that is synchronized before use
  set_false_path -hold -from [get_ports apb_rst_n]
}

# Bound the crossings between core_clk and apb_clk
set crossing_bound [expr {min($core_period, $apb_period)}]
# APB commands cross in a two-clock FIFO whose Gray pointers and reset handshake pass sync_bit, and the APB reset level
# passes its own sync_bit, so one core cycle bounds the skew
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning once the path is bounded
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Read data returns in a second two-clock FIFO and core readiness in a sync_bit, bounded the same way
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold between asynchronous clocks has no meaning once the path is bounded
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

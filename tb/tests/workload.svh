// Sustained workload

task automatic test_workload();
  int flows [$];
  real min_rate;
  int min_port;

  // Local flows 0 to 63 of every port, equal weights, R = 160, at least three cells each
  for (int k = 0; k < 64; k++) begin
    flows.push_back(k);
  end
  for (int port = 0; port < PORTS; port++) begin
    feed_flows(port, flows, 4);
  end
  interleave_feed();
  prefill(8'hFF);

  // Warm up, then measure every port
  core_wait(400);
  measure_rates(1500, min_rate, min_port);
  $display("FIGURE dep_rate_min_mcps %0.3f", min_rate);
  if (min_rate < 390.6) begin
    tb_error($sformatf("sustained workload: port %0d departs %0.2f M cells/s, below 390.6", min_port, min_rate));
  end
  check_sustained("sustained workload");

  // Drain and check the idle state
  drain();
  check_idle();
  check_counters("after workload");
  check_grants();

  // Refill the same flows with 128-byte cells and measure again
  for (int port = 0; port < PORTS; port++) begin
    foreach (flows[k]) feed_length[port * FLOWS + flows[k]] = 128;
  end
  prefill(8'hFF);
  core_wait(400);
  measure_rates(1000, min_rate, min_port);
  $display("FIGURE dep_rate_128_byte_min_mcps %0.3f", min_rate);
  if (min_rate < 390.6) begin
    tb_error($sformatf("sustained workload with 128-byte cells: port %0d departs %0.2f M cells/s, below 390.6",
                       min_port, min_rate));
  end
  check_sustained("sustained workload with 128-byte cells");

  drain();
  check_idle();
  check_counters("after 128-byte cells");
  check_grants();
endtask

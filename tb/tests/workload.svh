// Sustained workload

task automatic test_workload();
  int flows [$];
  real min_rate;
  int min_port;
  int cell_bytes;
  string figure;

  // Cells of random length unless +cell_bytes gives one length for all
  cell_bytes = 0;
  void'($value$plusargs("cell_bytes=%d", cell_bytes));
  figure = (cell_bytes == 0) ? "dep_rate_min_mcps" : $sformatf("dep_rate_%0d_byte_min_mcps", cell_bytes);

  // Local flows 0 to 63 of every port, equal weights, R = 160, at least three cells each
  for (int k = 0; k < 64; k++) begin
    flows.push_back(k);
  end
  for (int port = 0; port < PORTS; port++) begin
    feed_flows(port, flows, 4, cell_bytes);
  end
  interleave_feed();
  prefill(8'hFF);

  // Warm up, then measure every port
  core_wait(400);
  measure_rates(1500, min_rate, min_port);
  $display("FIGURE %s %0.3f", figure, min_rate);
  if (min_rate < 390.6) begin
    tb_error($sformatf("sustained workload%s: port %0d departs %0.2f M cells/s, below 390.6",
                       (cell_bytes == 0) ? "" : $sformatf(" with %0d-byte cells", cell_bytes), min_port, min_rate));
  end
  check_sustained("sustained workload");

  // Drain and check the idle state
  drain();
  check_idle();
  check_counters("after workload");
  check_grants();
endtask

// One flow per calendar bucket

task automatic test_bucket();
  int flows [$];
  real min_rate;
  int min_port;

  // With the reset weight a 128-byte cell steps 32 buckets. The first cell of flow k
  // steps k + 1 buckets, so 32 flows end up one per bucket.
  for (int k = 0; k < 32; k++) begin
    flows.push_back(k * 33 % FLOWS);
  end
  refill_latency = '{80, 80, 80, 80};
  apb_write(REG_PORT_ENABLE, 0);
  for (int k = 0; k < 32; k++) begin
    for (int port = 0; port < PORTS; port++) begin
      push_cell(port * FLOWS + flows[k], 4 * (k + 1));
    end
  end
  for (int port = 0; port < PORTS; port++) begin
    feed_flows(port, flows, 8, 128);
  end
  interleave_feed();
  prefill(8'hFF);

  // The first turn spreads the flows, one per bucket
  core_wait(1000);
  measure_rates(1500, min_rate, min_port);
  $display("FIGURE bucket_rate_min_mcps %0.3f", min_rate);
  if (min_rate < 390.6) begin
    tb_error($sformatf("one flow per bucket: port %0d departs %0.2f M cells/s, below 390.6", min_port, min_rate));
  end
  check_sustained("one flow per bucket");

  drain();
  check_idle();
  check_counters("after bucket traffic");
  check_grants();
endtask

// All active flows in one descriptor bank

task automatic test_onebank();
  int flows [$];
  real min_rate;
  int min_port;
  int flow;

  // Pick 64 flows whose XOR fold selects bank 0
  flow = 0;
  while (flows.size() < 64) begin
    if (bank_of(flow) == 0) flows.push_back(flow);
    flow += 7;
    flow %= FLOWS;
  end
  for (int port = 0; port < PORTS; port++) begin
    feed_flows(port, flows, 5);
  end
  interleave_feed();
  prefill(8'hFF);

  core_wait(400);
  measure_rates(1500, min_rate, min_port);
  $display("FIGURE onebank_rate_min_mcps %0.3f", min_rate);
  if (min_rate < ONEBANK_MCPS) begin
    tb_error($sformatf("one-bank flow set: port %0d departs %0.2f M cells/s, below the stated %0.1f",
                       min_port, min_rate, ONEBANK_MCPS));
  end

  drain();
  check_idle();
  check_counters("after one-bank traffic");
  check_grants();
endtask

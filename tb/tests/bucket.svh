// One flow per calendar bucket

// A bucket that lies behind V's bucket number is found by the select's search past the
// wrap. At an inverse weight of 0x400 a cell of L bytes steps exactly L buckets. A first
// flow moves V from bucket 0 to bucket START_BUCKET with two cells, and the flows activated
// there start at V, since their tags from the init sweep lie behind it. Three idle flows
// keep their tags at buckets 112, 114 and 116, and a fourth walks V to bucket 110 and
// leaves its tag at 232, which is bucket 104 after the wrap, 122 buckets ahead of V.
// Reactivated with the ports stopped, the first three fill both prefetch registers and
// the select result, so the fourth is left to the search, which starts at bucket 116 and
// must find bucket 104 among the buckets below V's.
localparam int START_BUCKET = 37;

task automatic wrapped_search();
  int walker;
  int mover;
  int idle [3] = '{501, 502, 503};
  int idle_step [3] = '{112, 114, 116};

  walker = 500;
  mover = 499;
  for (int port = 0; port < PORTS; port++) begin
    set_weight(port * FLOWS + mover, 1024);
    set_weight(port * FLOWS + walker, 1024);
    foreach (idle[k]) set_weight(port * FLOWS + idle[k], 1024);
  end

  // Move V away from bucket 0
  for (int port = 0; port < PORTS; port++) begin
    push_cell(port * FLOWS + mover, START_BUCKET, 3'b011);
    push_cell(port * FLOWS + mover, START_BUCKET, 3'b011);
  end
  wait_departed(mover, 2, 600, "flow moving V");

  // Activate all four in V's bucket before V moves again, then leave the tags in place and
  // V at bucket 110
  apb_write(REG_PORT_ENABLE, 32'h0);
  for (int port = 0; port < PORTS; port++) begin
    push_cell(port * FLOWS + walker, 110 - START_BUCKET, 3'b011);
    push_cell(port * FLOWS + walker, 122, 3'b011);
    foreach (idle[k]) push_cell(port * FLOWS + idle[k], idle_step[k] - START_BUCKET, 3'b011);
  end
  while (lanes_busy() != 0) core_wait(1);
  core_wait(20);
  apb_write(REG_PORT_ENABLE, 32'hFF);
  wait_departed(walker, 2, 600, "flow walking V");
  foreach (idle[k]) wait_departed(idle[k], 1, 600, "flow leaving its tag");
  tb_note("tags left at buckets 112, 114, 116 and 232 (104 after the wrap), V at bucket 110");

  // Reactivate the flows with the ports stopped, the wrapped one last
  apb_write(REG_PORT_ENABLE, 32'h0);
  core_wait(10);
  for (int port = 0; port < PORTS; port++) begin
    foreach (idle[k]) push_cell(port * FLOWS + idle[k], 64, 3'b011);
  end
  while (lanes_busy() != 0) core_wait(1);
  core_wait(20);
  for (int port = 0; port < PORTS; port++) begin
    push_cell(port * FLOWS + walker, 64, 3'b011);
  end
  while (lanes_busy() != 0) core_wait(1);
  core_wait(20);
  apb_write(REG_PORT_ENABLE, 32'hFF);
  wait_departed(walker, 3, 400, "flow behind V's bucket number");
  foreach (idle[k]) wait_departed(idle[k], 2, 400, "reactivated flow");

  // Buckets 112, 114 and 116 come first, then bucket 104 after the wrap
  for (int port = 0; port < PORTS; port++) begin
    foreach (idle[k]) begin
      if (sb.departure_rank[port * FLOWS + idle[k]] > sb.departure_rank[port * FLOWS + walker]) begin
        tb_error($sformatf("port %0d: flow %0d at bucket 104, behind V's bucket 110, left before flow %0d at bucket %0d",
                           port, walker, idle[k], idle_step[k]));
      end
    end
  end
  tb_note("a flow 122 buckets ahead of V, at a bucket below V's, was found past the wrap");
endtask

task automatic test_bucket();
  int flows [$];
  real min_rate;
  int min_port;

  wrapped_search();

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
  test_clamp();
  test_short_cells();
endtask

// Cells of 1 to 4 bytes at the reset weight, four flows per length on every port, step
// 256 to 1,024 units. The MACs drain at 50%, so even a 1-byte flow is granted far less
// often than once per reinsertion time, and the fairness bound holds over the window.
task automatic test_short_cells();
  int flows [$];
  longint unsigned checks_before;

  clear_feed();
  for (int k = 0; k < 16; k++) flows.push_back(900 + 7 * k);
  for (int port = 0; port < PORTS; port++) begin
    mac_drain_mode[port] = 1;
    mac_drain_pct[port] = 50;
    for (int k = 0; k < 16; k++) begin
      int one [$];
      one.push_back(flows[k]);
      feed_flows(port, one, 6, 1 + k % 4);
    end
  end
  interleave_feed();
  prefill(8'hFF);
  core_wait(200);

  checks_before = sb.fair_checks;
  for (int port = 0; port < PORTS; port++) begin
    int group [$];
    foreach (flows[k]) group.push_back(port * FLOWS + flows[k]);
    sb.fairness_start(port, group);
  end
  core_wait(1500);
  for (int port = 0; port < PORTS; port++) begin
    sb.fairness_stop(port);
    tb_note($sformatf("port %0d: cells of 1 to 4 bytes, worst spread %0d.%0d%% of the bound",
                      port, sb.window_ratio_milli[port] / 10, sb.window_ratio_milli[port] % 10));
  end
  if (sb.fair_checks < checks_before + 1000) begin
    tb_error($sformatf("short-cell window ran only %0d fairness checks", sb.fair_checks - checks_before));
  end

  drain();
  for (int port = 0; port < PORTS; port++) mac_drain_mode[port] = 0;
  core_wait(200);
  check_idle();
  check_grants();
endtask

// Increments at the clamp. Flows at inverse weights 1100 and 4000 both step the clamp for a
// 127-byte cell and share equally, and each of eight flows at 0x100 gets about 4.0 times
// their grants. The length has low bits set, so every bit of the weight enters the product. With ten flows no flow comes near the per-flow limit of one grant in five
// slots, so none parks and the fairness bound of the scoreboard holds over the window.
task automatic test_clamp();
  int flows [$];
  longint unsigned start [PORTS][10];
  longint unsigned checks_before;

  for (int k = 0; k < 10; k++) flows.push_back(40 + 3 * k);
  clear_feed();
  refill_latency = '{6, 6, 6, 6};
  refill_jitter = '{0, 0, 0, 0};
  for (int port = 0; port < PORTS; port++) begin
    set_weight(port * FLOWS + flows[0], 1100);
    set_weight(port * FLOWS + flows[1], 4000);
    feed_flows(port, flows, 6, 127);
  end
  interleave_feed();
  prefill(8'hFF);
  core_wait(200);

  // Share the port's grants over a window
  checks_before = sb.fair_checks;
  for (int port = 0; port < PORTS; port++) begin
    int group [$];
    foreach (flows[k]) begin
      group.push_back(port * FLOWS + flows[k]);
      start[port][k] = sb.departed_flow[port * FLOWS + flows[k]];
    end
    sb.fairness_start(port, group);
  end
  core_wait(1000);
  for (int port = 0; port < PORTS; port++) begin
    longint unsigned count [10];
    int low;
    int high;
    sb.fairness_stop(port);
    foreach (flows[k]) count[k] = sb.departed_flow[port * FLOWS + flows[k]] - start[port][k];
    low = 1000000;
    high = 0;
    for (int k = 2; k < 10; k++) begin
      if (int'(count[k]) < low) low = int'(count[k]);
      if (int'(count[k]) > high) high = int'(count[k]);
    end
    tb_note($sformatf("port %0d: flows at inverse weights 1100 and 4000 sent %0d and %0d cells, flows at 0x100 %0d to %0d",
                      port, count[0], count[1], low, high));
    if (count[0] > count[1] + 2 || count[1] > count[0] + 2) begin
      tb_error($sformatf("port %0d: flows at the clamp sent %0d and %0d cells, expected equal shares",
                         port, count[0], count[1]));
    end
    if (low < 3 * int'(count[0]) || high > 5 * int'(count[0]) + 5) begin
      tb_error($sformatf("port %0d: flows at 0x100 sent %0d to %0d cells against %0d of a clamped flow, expected about 4.0 times",
                         port, low, high, count[0]));
    end
  end
  if (sb.fair_checks < checks_before + 1000) begin
    tb_error($sformatf("clamp window ran only %0d fairness checks", sb.fair_checks - checks_before));
  end

  drain();
  check_idle();
  check_grants();
endtask

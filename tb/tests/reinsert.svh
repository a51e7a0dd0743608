// Reinsertion stress, the enqueue sweep over the reinsertion window, and parked flows woken
// back to back

// Wait until a local flow has sent a number of cells on every port
task automatic wait_departed(int flow, int cells, int limit_cycles, string what);
  longint unsigned start;
  bit done;
  start = core_cycle;
  do begin
    core_wait(4);
    done = 1;
    for (int port = 0; port < PORTS; port++) begin
      if (sb.departed_flow[port * FLOWS + flow] < cells) done = 0;
    end
  end while (!done && core_cycle < start + limit_cycles);
  if (!done) begin
    tb_error($sformatf("%s: flow %0d did not send %0d cells on every port within %0d core cycles",
                       what, flow, cells, limit_cycles));
  end
endtask

// A parked flow that V has passed by less than a calendar turn is woken into the head of
// V's bucket, ahead of flows activated there while the port was stopped. Every port starts
// from V = 0 after the init sweep, so the steps are exact: two 32-byte cells leave the
// parked flow's tag at bucket 16 with no fraction, and five 128-byte cells of a second flow
// take V to bucket 136, a lag of 120 buckets.
task automatic woken_behind_v();
  int parked;
  int mover;
  int late [2] = '{92, 93};
  bit early;

  parked = 90;
  mover = 91;

  // Park the flow on its first slot, whose refill answers late
  for (int lane = 0; lane < LANES; lane++) begin
    refill_latency[lane] = 400;
    refill_jitter[lane] = 0;
  end
  for (int port = 0; port < PORTS; port++) begin
    repeat (3) push_cell(port * FLOWS + parked, 32, 3'b011);
  end
  wait_departed(parked, 2, 300, "parked flow");

  // Move V with a flow whose own refills answer at once
  for (int lane = 0; lane < LANES; lane++) refill_latency[lane] = 4;
  for (int port = 0; port < PORTS; port++) begin
    repeat (5) push_cell(port * FLOWS + mover, 128, 3'b011);
  end
  wait_departed(mover, 5, 600, "flow moving V");

  // Stop the ports and activate two flows in V's bucket
  apb_write(REG_PORT_ENABLE, 32'h0);
  core_wait(10);
  for (int port = 0; port < PORTS; port++) begin
    foreach (late[k]) push_cell(port * FLOWS + late[k], 64, 3'b011);
  end
  while (lanes_busy() != 0) core_wait(1);
  core_wait(40);
  early = 0;
  for (int port = 0; port < PORTS; port++) begin
    if (bm.refills_out[port * FLOWS + parked] == 0) early = 1;
  end
  if (early) tb_error("the parked flow's refill answered before the late flows were activated");

  // The late answer wakes the parked flow, then the ports start again
  while (bm.outstanding() != 0) core_wait(4);
  core_wait(40);
  apb_write(REG_PORT_ENABLE, 32'hFF);
  wait_departed(parked, 3, 300, "woken flow");
  foreach (late[k]) wait_departed(late[k], 1, 300, "late flow");

  for (int port = 0; port < PORTS; port++) begin
    int first;
    first = port * FLOWS + parked;
    foreach (late[k]) begin
      if (sb.departure_rank[first] > sb.departure_rank[port * FLOWS + late[k]]) begin
        tb_error($sformatf("port %0d: flow %0d, woken 120 buckets behind V, left after flow %0d, which was activated in V's bucket before it woke",
                           port, parked, late[k]));
      end
    end
  end
  tb_note("parked flows woken behind V left ahead of the flows in V's bucket");
endtask

// A lone flow parks on slot 0 and its refill arrives while the port grants nothing
task automatic lone_parked();
  for (int lane = 0; lane < LANES; lane++) refill_latency[lane] = 40;
  for (int port = 0; port < PORTS; port++) begin
    repeat (4) push_cell(port * FLOWS, 50 + port, 3'b011);
  end
  wait_departed(0, 4, 600, "lone parked flow");
  tb_note("lone flows parked on slot 0 sent their refilled cells");
endtask

task automatic test_reinsert();
  int crowd [4][$];
  int flow;
  real min_rate;
  int min_port;

  woken_behind_v();
  lone_parked();

  // Ports 0 to 3: four flows in one bank, kept at one to three cells, a different bank on
  // each port
  for (int port = 0; port < 4; port++) begin
    flow = 1;
    while (crowd[port].size() < 4) begin
      if (bank_of(flow) == (5 - port) % 4) crowd[port].push_back(flow);
      flow += 5;
    end
    feed_flows(port, crowd[port], 3);
  end
  for (int lane = 0; lane < 2; lane++) begin
    refill_latency[lane] = 6;
    refill_jitter[lane] = 10;
  end
  bm.reorder = 1;

  // Ports 4 to 7: one flow alone, topped up to two cached cells
  for (int port = 4; port < PORTS; port++) begin
    int lone [$];
    lone.push_back(port * 3 + 700);
    feed_flows(port, lone, 2, 64);
  end
  refill_latency[2] = 6;
  refill_latency[3] = 6;
  interleave_feed();
  feed_on = 1;
  core_wait(300);

  // Rewrite the crowded flows' weights while they are granted, and those of the lone
  // flows, which are in flight most of the time
  fork
    begin
      for (int round = 0; round < 4; round++) begin
        for (int port = 0; port < 4; port++) begin
          set_weight(port * FLOWS + crowd[port][round % 4], (round % 2 == 0) ? 64 : 300);
        end
        for (int port = 4; port < PORTS; port++) begin
          set_weight(port * 3 + 700 + port * FLOWS, 100 + 50 * round + port);
        end
      end
    end
    begin
      measure_rates(1000, min_rate, min_port);
    end
  join
  begin
    real lone_rate;
    lone_rate = 1.0e9;
    for (int port = 4; port < PORTS; port++) begin
      real rate;
      rate = PORT_MCPS * real'(dep_valid_cycles[port]) / real'(dep_window_cycles[port]);
      if (rate < lone_rate) lone_rate = rate;
    end
    $display("FIGURE lone_flow_rate_mcps %0.3f", lone_rate);
  end

  // Read back the last weights written
  for (int port = 4; port < PORTS; port++) begin
    int winv;
    read_weight(port * FLOWS + port * 3 + 700, winv);
    if (winv != 250 + port) begin
      tb_error($sformatf("port %0d lone flow %0d: weight written while in flight reads back %0d, expected %0d",
                         port, port * 3 + 700, winv, 250 + port));
    end
  end
  for (int port = 0; port < 4; port++) begin
    int winv;
    read_weight(port * FLOWS + crowd[port][3], winv);
    if (winv != 300) begin
      tb_error($sformatf("port %0d flow %0d: weight written under traffic reads back %0d, expected 300",
                         port, crowd[port][3], winv));
    end
  end

  drain();
  check_idle();
  check_counters("after reinsertion stress");
  check_grants();
  feed_on = 0;
  clear_feed();
  test_window();
  answers_back_to_back();
endtask

// Enqueue to a flow at each offset around its grant
task automatic window_sweep(int port, int flow, int initial_cells, int offsets);
  int global_flow;
  longint unsigned last_enqueue;
  int request_delay;

  global_flow = port * FLOWS + flow;
  request_delay = -1;
  for (int offset = 0; offset < offsets; offset++) begin
    longint unsigned start;

    repeat (initial_cells) push_cell(global_flow, 1 + offset % 128, 3'(offset));
    while (queued[global_flow] != 0) core_wait(1);
    last_enqueue = core_cycle;
    core_wait(offset);
    push_cell(global_flow, 100, 3'b111);

    start = core_cycle;
    while (queued[global_flow] != 0 || sb.backlog(global_flow) != 0) begin
      core_wait(1);
      if (core_cycle > start + 3000) begin
        tb_error($sformatf("window sweep port %0d flow %0d offset %0d: cells never left", port, flow, offset));
        return;
      end
    end
    if (initial_cells >= 3 && bm.last_request_cycle[global_flow] > last_enqueue && request_delay < 0) begin
      request_delay = int'(bm.last_request_cycle[global_flow] - last_enqueue);
    end
    core_wait(5);
  end
  tb_note($sformatf("window sweep port %0d: %0d starting cells, extra enqueue 0..%0d cycles after the last one%s",
                    port, initial_cells, offsets - 1,
                    request_delay >= 0 ? $sformatf(", first refill request %0d cycles after it", request_delay) : ""));
endtask

task automatic test_window();
  for (int lane = 0; lane < LANES; lane++) begin
    refill_latency[lane] = 12;
    refill_jitter[lane] = 0;
  end
  fork
    window_sweep(0, 21, 2, 36);
    window_sweep(1, 600, 3, 36);
    window_sweep(2, 342, 3, 36);
    window_sweep(3, 77, 2, 36);
    window_sweep(4, 1000, 4, 36);
    window_sweep(5, 5, 2, 36);
    window_sweep(6, 7, 3, 36);
    window_sweep(7, 250, 4, 36);
  join
  drain();
  check_idle();
  check_counters("after window sweep");
  check_grants();
endtask

// Refill answers of parked flows back to back
task automatic answers_back_to_back();
  int port;
  int lane;
  int flows;
  int cells;
  int requests;
  longint unsigned taken;
  longint unsigned sent;
  longint unsigned start;

  port = 0;
  lane = lane_of_port(port);
  flows = 200;
  cells = 5;
  void'($value$plusargs("parked_flows=%d", flows));

  // Fill the flows with the port stopped, answers held by the buffer manager
  apb_write(REG_PORT_ENABLE, 32'h0);
  bm.reorder = 0;
  bm.hold[lane] = 1;
  for (int round = 0; round < cells; round++) begin
    for (int k = 0; k < flows; k++) push_cell(port * FLOWS + 3 * k + 1, random_length(), 3'($urandom));
  end
  start = core_cycle;
  while (lanes_busy() != 0 && core_cycle < start + 4 * flows * cells) core_wait(16);
  if (lanes_busy() != 0) tb_error("the lane did not take the enqueues of the stopped port");
  core_wait(100);
  tb_note($sformatf("port %0d holds %0d cells of %0d flows", port, sb.port_backlog(port), flows));

  // Each flow sends its two cached cells and parks on its third
  requests = 2 * flows;
  taken = bm.requests_accepted[lane];
  sent = sb.departed[port];
  apb_write(REG_PORT_ENABLE, 32'hFF);
  start = core_cycle;
  while (bm.requests_accepted[lane] < taken + requests && core_cycle < start + 20000) core_wait(16);
  if (bm.requests_accepted[lane] != taken + requests) begin
    tb_error($sformatf("port %0d: %0d refill requests taken, expected %0d", port, bm.requests_accepted[lane] - taken, requests));
  end
  core_wait(200);
  tb_note($sformatf("%0d requests taken in %0d core cycles, %0d cells departed", bm.requests_accepted[lane] - taken,
                    core_cycle - start, sb.departed[port] - sent));

  // Answer them in the order taken, one per cycle while the credits last
  refill_latency[lane] = 20;
  sent = bm.responses_sent[lane];
  bm.hold[lane] = 0;
  start = core_cycle;
  while (bm.responses_sent[lane] < sent + requests && core_cycle < start + 4 * requests) core_wait(4);
  tb_note($sformatf("%0d answers sent in %0d core cycles", bm.responses_sent[lane] - sent, core_cycle - start));

  // Every woken flow must be inserted, and its cells leave once and in order
  drain(PARKED_DRAIN_CYCLES);
  check_idle();
  check_counters("after parked flows");
  check_grants();
endtask

// Directed corners of flow state, refills, counters and register resets. The long port run
// leaves the other ports and lanes free, so the fine-tag fairness case and the saturation
// of ENQ_PORT_ERR run beside it.

// Grants of port 3 before its statistic is read, so that bit 14 of the count is set
localparam int LONG_GRANTS = 16600;

// Cells of the deep flow, so that its count keeps bit 11 set over the first eight grants
localparam int DEEP_CELLS = 2060;

// Wrong-port words that drive ENQ_PORT_ERR past 16 bits
localparam int WRONG_PORT_WORDS = 65540;

// Port 3 runs until its grant statistic passes LONG_GRANTS
task automatic long_port_run(int flows [$]);
  longint unsigned start;
  start = core_cycle;
  while (sb.departed[3] < LONG_GRANTS) begin
    core_wait(256);
    if (core_cycle > start + 60000) begin
      tb_error($sformatf("port 3 sent only %0d cells in %0d core cycles", sb.departed[3], core_cycle - start));
      break;
    end
  end
  tb_note($sformatf("port 3 sent %0d cells by core cycle %0d", sb.departed[3], core_cycle));
  foreach (flows[k]) feed_target[3 * FLOWS + flows[k]] = 0;
endtask

// Drain port 3 alone and compare its grant statistic
task automatic long_port_check();
  longint unsigned start;
  logic [31:0] value;
  start = core_cycle;
  while (sb.owed(3) != 0 && core_cycle < start + 4000) core_wait(16);
  core_wait(100);
  read_port_stat(3, 0, value);
  tb_note($sformatf("port 3: %0d grants, PORT_STAT grants reads %0d", sb.departed[3] - grant_base[3], value));
  if (value != 32'(sb.departed[3] - grant_base[3])) begin
    tb_error($sformatf("port 3: PORT_STAT grants reads %0d after %0d departures", value, sb.departed[3] - grant_base[3]));
  end
endtask

// Refill answers that arrive while the port grants nothing, because its MAC has stopped
// and the departure path is full. One cell sent ahead moves the flow's head to the other
// slot, so that both slots get such answers.
task automatic stalled_refills(int flow, int cells, bit ahead);
  int port;
  longint unsigned start;
  port = flow / FLOWS;
  if (ahead) begin
    push_cell(flow, 20, 3'b001);
    start = core_cycle;
    while ((queued[flow] != 0 || sb.backlog(flow) != 0) && core_cycle < start + 1000) core_wait(8);
  end
  mac_drain_mode[port] = 2;
  repeat (cells) push_cell(flow, random_length(), 3'b110);
  core_wait(800);
  mac_drain_mode[port] = 0;
  start = core_cycle;
  while ((queued[flow] != 0 || sb.backlog(flow) != 0) && core_cycle < start + 4000) core_wait(8);
  if (sb.backlog(flow) != 0) begin
    tb_error($sformatf("stalled flow %0d on port %0d still holds %0d cells", flow % FLOWS, port, sb.backlog(flow)));
  end
endtask

// Core resets that cut a weight read at points of its trip through the core, 10 ns after
// the access starts and then every step_ns
task automatic reset_sweep(int steps, real step_ns);
  logic [31:0] rdata;
  bit slverr;
  bit done;
  string outcome;
  apb_write(REG_FLOW_SEL, 32'(2 * FLOWS + 40));
  for (int step = 0; step < steps; step++) begin
    apb_wait(1);
    fork
      apb_access(0, REG_FLOW_WINV, 0, rdata, slverr, done);
      begin
        #(10.0 + step_ns * step);
        core_reset(CORE_RESET_NS);
      end
    join
    outcome = "completed";
    if (!done) outcome = "abandoned";
    else if (slverr) outcome = "failed";
    tb_note($sformatf("core reset %0.1f ns into a weight read: read %s", 10.0 + step_ns * step, outcome));
    wait_ready();
    sb.forget_lossable();
    apb_write(REG_FLOW_SEL, 32'(2 * FLOWS + 40));
    apb_expect(REG_FLOW_WINV, 32'h100, $sformatf("weight read after a core reset %0.1f ns into the last one", 10.0 + step_ns * step));
  end

  // Reads cut by the resets are counted as FIFO losses
  apb_read(REG_FIFO_DROP, rdata);
  tb_note($sformatf("FIFO_DROP reads %0d after %0d resets", rdata, steps));
  apb_write(REG_FIFO_DROP, 32'h0);
endtask

// Weight writes to a flow that is granted all the time, each read back at once
task automatic busy_weights(int flow, int rounds);
  int values [4] = '{300, 64, 1000, 129};
  int winv;
  int missed;
  missed = 0;
  for (int round = 0; round < rounds; round++) begin
    apb_wait(int'($urandom % 3));
    set_weight(flow, values[round % 4]);
    read_weight(flow, winv);
    if (winv != values[round % 4]) missed++;
  end
  if (missed != 0) begin
    tb_error($sformatf("flow %0d of port %0d: %0d of %0d weights written while it was granted read back wrong",
                       flow % FLOWS, flow / FLOWS, missed, rounds));
  end
endtask

// A flow deeper than 2048 cells keeps its count through its grants
task automatic deep_flow(int flow);
  longint unsigned start;
  longint unsigned seen;
  apb_write(REG_PORT_ENABLE, 32'hFE);
  repeat (DEEP_CELLS) push_cell(flow, 1 + $urandom % 64, 3'b011);
  start = core_cycle;
  while (queued[flow] != 0 && core_cycle < start + 6000) core_wait(32);
  seen = sb.departed_flow[flow];
  apb_write(REG_PORT_ENABLE, 32'hFF);
  start = core_cycle;
  while (sb.departed_flow[flow] < seen + 48 && core_cycle < start + 3000) core_wait(16);
  tb_note($sformatf("deep flow %0d of port %0d: %0d cells held, %0d sent since its port was enabled",
                    flow % FLOWS, flow / FLOWS, sb.backlog(flow), sb.departed_flow[flow] - seen));
  if (sb.departed_flow[flow] < seen + 48) begin
    tb_error($sformatf("deep flow %0d of port %0d stopped after %0d cells with %0d still held",
                       flow % FLOWS, flow / FLOWS, sb.departed_flow[flow] - seen, sb.backlog(flow)));
  end
endtask

// Increments far below a bucket width. Eight flows of each port of one lane, two in each
// descriptor bank, at inverse weight 4 with 16-byte cells step 64 units per cell, so
// their tags must keep every low bit to share the bucket fairly. The bound is then
// 2,176 units, 34 cells. Only the lane's two ports are set and checked, so the case runs
// while other ports are busy. The ports must not have sent a cell yet, so that their tag
// models can start from V = 0.
task automatic test_fine_tags(int lane);
  int fine [$];
  int taken [4];
  int flow;
  logic [7:0] pair;
  longint unsigned start;

  pair = 8'b11 << (2 * lane);
  refill_latency[lane] = 6;
  refill_jitter[lane] = 0;
  flow = 600;
  while (fine.size() < 8) begin
    if (taken[bank_of(flow)] < 2) begin
      taken[bank_of(flow)]++;
      fine.push_back(flow);
    end
    flow++;
  end
  // The flows are idle when their weights change, so no cell carries the old weight. The
  // ports stop before the flows are fed, since the run's feeder is on.
  for (int port = 2 * lane; port < 2 * lane + 2; port++) begin
    foreach (fine[k]) begin
      set_weight(port * FLOWS + fine[k], 4);
      sb.winv_before[port * FLOWS + fine[k]] = 4;
    end
  end
  apb_write(REG_PORT_ENABLE, 32'(~pair));
  for (int port = 2 * lane; port < 2 * lane + 2; port++) begin
    sb.track_tags(port);
    feed_flows(port, fine, 6, 16);
  end
  interleave_feed();
  prefill(pair);
  core_wait(200);

  for (int port = 2 * lane; port < 2 * lane + 2; port++) begin
    int group [$];
    foreach (fine[k]) group.push_back(port * FLOWS + fine[k]);
    sb.fairness_start(port, group);
  end
  core_wait(1500);
  for (int port = 2 * lane; port < 2 * lane + 2; port++) begin
    sb.fairness_stop(port);
    sb.tags_on[port] = 0;
    tb_note($sformatf("port %0d: eight flows at 64 units per cell, worst spread %0d.%0d%% of the bound",
                      port, sb.window_ratio_milli[port] / 10, sb.window_ratio_milli[port] % 10));
  end

  // The two ports run dry
  for (int port = 2 * lane; port < 2 * lane + 2; port++) begin
    foreach (fine[k]) feed_target[port * FLOWS + fine[k]] = 0;
  end
  start = core_cycle;
  while (enq_queue[lane].size() != 0 || sb.owed(2 * lane) != 0 || sb.owed(2 * lane + 1) != 0) begin
    core_wait(64);
    if (core_cycle > start + 4000) begin
      tb_error($sformatf("ports %0d and %0d did not drain within 4000 core cycles after the fine-tag window",
                         2 * lane, 2 * lane + 1));
      break;
    end
  end
  core_wait(300);
  check_idle_ports(pair);
  check_grants_ports(pair);
endtask

task automatic test_corners();
  int short_flows [$] = '{3, 70, 301, 555, 812, 1000};
  int even_flows [$] = '{9, 140, 262, 433, 690, 901};
  int mixed_flows [$] = '{12, 77, 150, 333, 480, 777};
  int long_flows [$];
  int group [$];
  logic [31:0] value;

  // Port 3: one-byte cells at a large inverse weight against four-byte cells at the reset
  // weight, one bucket per cell for both. Port 4: 127-byte cells at a small inverse weight
  // against four-byte cells at a large one, about eight buckets per cell for both. The
  // grants of the two kinds therefore alternate on each port.
  foreach (short_flows[k]) set_weight(3 * FLOWS + short_flows[k], 1024);
  foreach (mixed_flows[k]) set_weight(4 * FLOWS + mixed_flows[k], (k % 2 == 0) ? 64 : 2048);
  sb.track_tags(3);
  sb.track_tags(4);
  feed_backlogged(3, short_flows, 6, 1);
  feed_backlogged(3, even_flows, 6, 4);
  foreach (mixed_flows[k]) begin
    int single [$];
    single.push_back(mixed_flows[k]);
    feed_backlogged(4, single, 6, (k % 2 == 0) ? 127 : 4);
  end
  for (int lane = 0; lane < LANES; lane++) refill_latency[lane] = 6;
  mac_drain_mode[4] = 1;
  mac_drain_pct[4] = 50;
  interleave_feed();
  prefill(8'h18);

  // Fairness on both ports over one window
  core_wait(200);
  foreach (short_flows[k]) group.push_back(3 * FLOWS + short_flows[k]);
  foreach (even_flows[k]) group.push_back(3 * FLOWS + even_flows[k]);
  sb.fairness_start(3, group);
  group.delete();
  foreach (mixed_flows[k]) group.push_back(4 * FLOWS + mixed_flows[k]);
  sb.fairness_start(4, group);
  core_wait(1500);
  sb.fairness_stop(3);
  sb.fairness_stop(4);
  tb_note($sformatf("port 3 fairness: %s", sb.fairness_summary(3)));
  tb_note($sformatf("port 4 fairness: %s", sb.fairness_summary(4)));
  if (sb.fair_checks < 1000) begin
    tb_error($sformatf("fairness check ran only %0d times", sb.fair_checks));
  end

  // Port 3 runs on with more flows and late, reordered answers, while port 4 keeps one
  // busy flow whose weight is rewritten and the other cases take their turn
  foreach (mixed_flows[k]) feed_target[4 * FLOWS + mixed_flows[k]] = 0;
  sb.tags_on[3] = 0;
  sb.tags_on[4] = 0;
  mac_drain_mode[4] = 0;
  refill_jitter[1] = 40;
  bm.reorder = 1;
  long_flows = short_flows;
  foreach (even_flows[k]) long_flows.push_back(even_flows[k]);
  begin
    int more [$];
    for (int k = 0; k < 20; k++) more.push_back(k * 47 + 20);
    feed_flows(3, more, 4);
    interleave_feed();
    foreach (more[k]) long_flows.push_back(more[k]);
  end

  // Rewrite the weight of port 1's flow 0 with its reset value. The extra row write moves
  // descriptor bank 0's write queue on by one entry, so that in the stalls below a release
  // meets its own row in head entry 0 as that entry drains, and must take an entry of its own.
  set_weight(1 * FLOWS + 0, 32'h100);
  wrong_port_lanes = 4'b1000;
  fork
    long_port_run(long_flows);
    begin
      stalled_refills(2 * FLOWS + 0, 60, 0);
      stalled_refills(2 * FLOWS + 0, 60, 1);
    end
    begin
      fork
        begin
          window_sweep(1, 600, 2, 24);
          window_sweep(1, 600, 4, 24);

          // Stall port 1's flow 0, in descriptor bank 0, as port 2's above
          stalled_refills(1 * FLOWS + 0, 60, 0);
          stalled_refills(1 * FLOWS + 0, 60, 1);
        end
        begin
          int busy [$] = '{21};
          feed_flows(4, busy, 3);
          interleave_feed();
          busy_weights(4 * FLOWS + 21, 24);
          feed_target[4 * FLOWS + 21] = 0;
          deep_flow(0 * FLOWS + 17);
        end
      join

      // Lanes 0 and 2 are free from here to the end of the long port run. Lane 3 takes
      // the fine-tag case of ports 6 and 7, which have sent nothing yet, and then wrong-port
      // words again.
      wrong_port_lanes = 4'b0101;
      test_fine_tags(3);
      wrong_port_lanes = 4'b1101;
    end

    // Wrong-port words never reach a partition, so they take the lanes that port 3 does not
    // use while no other case needs them
    send_wrong_port_words(WRONG_PORT_WORDS);
  join
  wrong_port_lanes = '0;
  check_port_error_saturation(WRONG_PORT_WORDS);
  long_port_check();

  // The register block must not be left waiting for a partition that a reset cleared
  reset_sweep(9, 5.0);
  for (int port = 0; port < PORTS; port++) grant_base[port] = sb.departed[port];

  // Registers and statistics return to their reset values after a core reset alone
  apb_write(REG_PORT_ENABLE, 32'h5A);
  apb_write(REG_FLOW_SEL, 32'h0C21);
  core_reset(CORE_RESET_NS);
  wait_ready();
  check_ready_time();
  sb.forget_lossable();
  for (int port = 0; port < PORTS; port++) grant_base[port] = sb.departed[port];
  apb_expect(REG_PORT_ENABLE, 32'hFF, "PORT_ENABLE after a core reset");
  apb_expect(REG_FLOW_SEL, 32'h0, "FLOW_SEL after a core reset");
  for (int port = 0; port < PORTS; port++) begin
    for (int stat = 0; stat < 2; stat++) begin
      read_port_stat(port, stat, value);
      if (value != 0) tb_error($sformatf("PORT_STAT %0d of port %0d reads %0d after a core reset", stat, port, value));
    end
  end

  // Traffic works again
  for (int port = 0; port < PORTS; port++) push_cell(port * FLOWS + 17, 90);
  drain();
  check_idle();
  check_counters("after corner cases");
  check_grants();
endtask

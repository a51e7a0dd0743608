// Weight change under traffic, and refill requests and answers held back

// Bursts of answers held back on lane 1, the answers held before each, and the place in the
// burst at which port 3's answer is put. The lane's fourteenth entry is taken at about the
// eighteenth answer of a burst.
localparam int HELD_BURSTS  = 14;
localparam int HELD_ANSWERS = 20;
localparam int HELD_PLACE   = 17;

task automatic test_weights();
  int flows [$];
  int group [$];
  int busy;
  int deep [$];
  int single [$];
  int lone [$] = '{0};
  longint unsigned hold_seen [2];
  longint unsigned window_start;
  longint unsigned start;

  // Port 0 alone on lane 0: 32 flows with 64-byte cells, drained at 60% so that refill
  // answers never wait for credits; one flow's weight is rewritten while it is granted
  for (int k = 0; k < 32; k++) flows.push_back(k * 31 + 1);
  busy = flows[5];
  sb.track_tags(0);
  feed_backlogged(0, flows, 5, 64);
  refill_latency[0] = 16;
  mac_drain_mode[0] = 1;
  mac_drain_pct[0] = 60;

  // Ports 2 and 3 on lane 1: twelve deep flows of port 2 and port 3's flow 0 hold many
  // cells, so that every grant asks a refill without waiting for new enqueues. The deep
  // flows' one-byte cells step their tags by little, so that they are granted often.
  for (int k = 0; k < 12; k++) deep.push_back(100 + 9 * k);
  for (int k = 0; k < 32; k++) single.push_back(300 + 5 * k);
  feed_flows(2, deep, 100, 1);
  feed_flows(3, lone, 40);
  refill_latency[1] = 6;

  // Ports 4 to 7: buffers freed there are handed out again at once
  for (int port = 4; port < PORTS; port++) begin
    random_flows[port] = 30;
    random_base[port] = 200;
  end
  random_pct = '{0, 0, 40, 40};
  interleave_feed();
  prefill(8'h0D);
  random_on = 1;
  core_wait(300);

  // Change the busy flow's weight at varied times, read it back, check the shares, while
  // lane 1 sends its answers in bursts
  fork
    held_answers(deep, single, lone[0]);
    for (int change = 0; change < 4; change++) begin
      int winv;
      int target;
      target = (change % 2 == 0) ? 128 : 600;
      apb_wait(int'($urandom % 8));
      #($urandom % 1000 / 100.0);
      sb.fairness_stop(0);
      set_weight(0 * FLOWS + busy, target);
      read_weight(0 * FLOWS + busy, winv);
      if (winv != target) begin
        tb_error($sformatf("weight of busy flow %0d written %0d under traffic reads back %0d", busy, target, winv));
      end

      // Departures granted before the read returned may carry the old weight
      begin
        longint unsigned seen;
        seen = sb.departed_flow[0 * FLOWS + busy];
        while (sb.departed_flow[0 * FLOWS + busy] < seen + 2 || !sb.weight_settled(0 * FLOWS + busy)) core_wait(4);
      end
      group.delete();
      foreach (flows[k]) group.push_back(0 * FLOWS + flows[k]);
      sb.fairness_start(0, group);
      window_start = sb.departed_flow[0 * FLOWS + busy];
      core_wait(600);
      tb_note($sformatf("busy flow at inverse weight %0d: %0d of its cells left in the window, worst spread %0d.%0d%% of the bound",
                        target, sb.departed_flow[0 * FLOWS + busy] - window_start,
                        sb.window_ratio_milli[0] / 10, sb.window_ratio_milli[0] % 10));
    end
  join
  sb.fairness_stop(0);
  tb_note($sformatf("weights: %s", sb.fairness_summary(0)));
  tb_note($sformatf("worst pair: %s", sb.worst_pair[0]));
  if (sb.fair_checks < 1000) begin
    tb_error($sformatf("fairness check ran only %0d times", sb.fair_checks));
  end

  // The backlogs now run down while the reads and the held requests below go on: port 0
  // at full rate to a few cells per flow, and ports 4 to 7 with no new bursts, whose refills
  // at the default latency let them depart more slowly than the bursts arrived
  foreach (flows[k]) feed_target[0 * FLOWS + flows[k]] = 4;
  feed_target[3 * FLOWS + lone[0]] = 6;
  mac_drain_mode[0] = 0;
  random_on = 0;

  // Reads of FLOW_WINV under traffic, some while the flow is in flight, return the weight
  // and change nothing, whatever apb_pwdata carries
  foreach (flows[k]) begin
    logic [31:0] rdata;
    logic [31:0] noise;
    bit slverr;
    bit done;
    noise = $urandom;
    apb_write(REG_FLOW_SEL, 32'(0 * FLOWS + flows[k]));
    apb_access(0, REG_FLOW_WINV, noise, rdata, slverr, done);
    if (!done || slverr || rdata != 32'(sb.winv[0 * FLOWS + flows[k]])) begin
      tb_error($sformatf("read of flow %0d weight with pwdata %08h: done %0b pslverr %0b data %0d, expected %0d",
                         flows[k], noise, done, slverr, rdata, sb.winv[0 * FLOWS + flows[k]]));
    end
  end
  foreach (flows[k]) begin
    int winv;
    if (k % 4 != 0) continue;
    read_weight(0 * FLOWS + flows[k], winv);
    if (winv != sb.winv[0 * FLOWS + flows[k]]) begin
      tb_error($sformatf("flow %0d weight reads %0d after reads under traffic, expected %0d",
                         flows[k], winv, sb.winv[0 * FLOWS + flows[k]]));
    end
  end

  // Hold lane 1's requests: no departure of ports 2 and 3 may pass its request. The flows
  // of one cell, whose departures ask no refill, have left by now.
  start = core_cycle;
  foreach (single[k]) begin
    while ((queued[2 * FLOWS + single[k]] != 0 || sb.backlog(2 * FLOWS + single[k]) != 0) && core_cycle < start + 3000) core_wait(8);
    if (sb.backlog(2 * FLOWS + single[k]) != 0) begin
      tb_error($sformatf("port 2 flow %0d still holds %0d cells", single[k], sb.backlog(2 * FLOWS + single[k])));
    end
  end
  req_ready_mode[1] = 2;
  core_wait(150);
  hold_seen[0] = sb.departed[2];
  hold_seen[1] = sb.departed[3];
  core_wait(450);
  if (sb.departed[2] != hold_seen[0] || sb.departed[3] != hold_seen[1]) begin
    tb_error($sformatf("ports 2 and 3 sent %0d and %0d cells while their refill requests were held",
                       sb.departed[2] - hold_seen[0], sb.departed[3] - hold_seen[1]));
  end
  req_ready_mode[1] = 0;
  core_wait(300);

  drain(12000);
  check_idle();
  check_counters("after weight changes");
  check_grants();
endtask

// Refill answers of lane 1 held back and then sent in one burst. Port 2 grants flows of
// one cached cell besides its deep flows and writes their next cells into its head-cell
// bank, so the lane writes port 2's answers slowly and holds most of its sixteen response
// entries during the burst. Port 3 has one flow, which waits on both slots and grants
// nothing, and its answer for slot 0 comes late in the burst, where it may take one of the
// last free entries. The lane must still write that answer into the head-cell bank, or the
// flow sends a stale cell. The entries taken depend on the timing of port 2's bank, so the
// burst is repeated. At the end the flows of one cell run dry, so that every departure of
// ports 2 and 3 asks a refill again, and the deep flows run down to a few cells.
task automatic held_answers(int deep [$], int single [$], int lone);
  int flow;
  longint unsigned start;

  feed_flows(2, single, 1);
  interleave_feed();
  core_wait(200);

  flow = 3 * FLOWS + lone;
  for (int burst = 0; burst < HELD_BURSTS; burst++) begin
    bm.hold[1] = 1;
    start = core_cycle;
    while ((bm.refills_out[flow] < 2 || bm.pending[1].size() < HELD_ANSWERS) && core_cycle < start + 400) core_wait(4);
    if (bm.refills_out[flow] < 2 || !bm.place_answer(1, flow, 0, HELD_PLACE)) begin
      tb_error($sformatf("port 3 flow %0d has %0d refills held, expected both slots", lone, bm.refills_out[flow]));
    end
    tb_note($sformatf("lane 1 releases %0d held answers, port 3's answer for slot 0 at place %0d",
                      bm.pending[1].size(), HELD_PLACE));
    bm.hold[1] = 0;
    core_wait(120);
  end

  foreach (single[k]) feed_target[2 * FLOWS + single[k]] = 0;
  foreach (deep[k]) feed_target[2 * FLOWS + deep[k]] = 6;
endtask

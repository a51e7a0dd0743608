// Random traffic, fairness and idle flows

task automatic test_order();
  int fair [$];
  int group [$];
  int clamped [$];
  int weights [3] = '{128, 256, 512};
  int probe;
  int probe_gaps [3] = '{300, 2200, 4600};
  int overtake_limit;
  int overtaken_worst;
  int waited_worst;
  int park_latency;
  int park_ready_pct;
  int fair_latency;
  longint unsigned checks_start;
  longint parks_start;

  // Random bursts on ports 0 to 4, late and reordered refill answers
  for (int port = 0; port < 5; port++) begin
    random_flows[port] = 40 + 30 * port;
    random_base[port] = 100 * port;
  end
  for (int lane = 0; lane < 3; lane++) begin
    random_pct[lane] = 30;
    refill_latency[lane] = 30;
    refill_jitter[lane] = 90;
    req_ready_mode[lane] = 1;
    req_ready_pct[lane] = 60;
  end
  bm.reorder = 1;
  enq_gap_pct = '{20, 20, 20, 0};
  mac_drain_mode[1] = 1;
  mac_drain_mode[4] = 1;

  // Port 6 alone on lane 3: weighted flows plus one at the increment clamp. The MAC drains
  // at half rate so that refill answers never wait for credits. Answers come 30 cycles after
  // the request for the first two idle probes, so that flows park, and 4 cycles after it for
  // the third, so that none does.
  park_latency = 30;
  park_ready_pct = 100;
  fair_latency = 4;
  void'($value$plusargs("park_latency=%d", park_latency));
  void'($value$plusargs("park_ready_pct=%d", park_ready_pct));
  void'($value$plusargs("fair_latency=%d", fair_latency));
  refill_latency[3] = park_latency;
  req_ready_mode[3] = (park_ready_pct < 100) ? 1 : 0;
  req_ready_pct[3] = park_ready_pct;
  for (int k = 0; k < 16; k++) begin
    fair.push_back((k * 41 + 3) % FLOWS);
  end
  for (int k = 0; k < 16; k++) begin
    if (k % 3 != 1) set_weight(6 * FLOWS + fair[k], (k == 15) ? 4000 : weights[k % 3]);
  end
  sb.track_tags(6);
  feed_backlogged(6, fair, 6);
  mac_drain_mode[6] = 1;
  mac_drain_pct[6] = 50;
  void'($value$plusargs("fair_drain_pct=%d", mac_drain_pct[6]));

  // Port 7: eight flows at the clamp move V a calendar turn every eight grants, so an idle
  // flow sees half the 25-bit tag range pass, and then all of it, within a few thousand cycles
  for (int k = 0; k < 8; k++) begin
    clamped.push_back(k * 100 + 17);
    set_weight(7 * FLOWS + clamped[k], 4000);
  end
  feed_flows(7, clamped, 4, 128);
  probe = 7 * FLOWS + 999;

  // Cells taken on the lane after the probe were issued after its activation, so those that
  // leave ahead of it count grants between its activation and its grant. Up to its insert
  // 11 grants can come first, and in the calendar at most three of each clamped flow.
  overtake_limit = 11 + 3 * clamped.size();

  interleave_feed();
  prefill(8'hC0);
  random_on = 1;
  core_wait(300);

  // Fairness windows on port 6 while the idle probe runs on port 7
  foreach (fair[k]) group.push_back(6 * FLOWS + fair[k]);
  sb.fairness_start(6, group);
  checks_start = sb.fair_checks;
  parks_start = sb.parks_possible[6];
  overtaken_worst = 0;
  waited_worst = 0;
  foreach (probe_gaps[k]) begin
    longint unsigned start_count;
    longint unsigned start_cycle;
    longint unsigned gap_start;
    longint unsigned probe_taken;
    longint unsigned left_before [8];
    int present [8];
    int waited;
    int overtaken;

    // End the window with parked flows, and start one without
    if (k == 2) begin
      sb.fairness_stop(6);
      check_fairness_window(checks_start, $sformatf("answers %0d cycles after the request", park_latency));
      tb_note($sformatf("%0d grants of port 6 may have parked in the window", sb.parks_possible[6] - parks_start));
      if (park_latency >= 30 && sb.parks_possible[6] - parks_start < 100) begin
        tb_error($sformatf("only %0d grants of port 6 may have parked, so the window did not test parked flows",
                           sb.parks_possible[6] - parks_start));
      end
      refill_latency[3] = fair_latency;
      req_ready_mode[3] = 0;
      sb.fairness_start(6, group);
      checks_start = sb.fair_checks;
    end
    gap_start = sb.departed[7];
    core_wait(probe_gaps[k]);
    push_cell(probe, 64, 3'b011);
    while (queued[probe] != 0) core_wait(1);
    start_count = sb.departed[7];
    start_cycle = core_cycle;

    // Note each clamped flow's cells taken on the lane before the probe
    probe_taken = sb.expected[probe][0].enq_cycle;
    foreach (clamped[j]) begin
      left_before[j] = sb.departed_flow[7 * FLOWS + clamped[j]];
      present[j] = 0;
      foreach (sb.expected[7 * FLOWS + clamped[j]][c]) begin
        if (sb.expected[7 * FLOWS + clamped[j]][c].enq_cycle < probe_taken) present[j]++;
      end
    end
    while (sb.backlog(probe) != 0 && core_cycle < start_cycle + 3000) core_wait(2);
    waited = int'(sb.departed[7] - start_count);

    // Count the cells taken after the probe that left ahead of it
    overtaken = 0;
    foreach (clamped[j]) begin
      longint later;
      later = longint'(sb.departed_flow[7 * FLOWS + clamped[j]] - left_before[j]) - present[j];
      if (later > 0) overtaken += int'(later);
    end

    // Eight flows at the clamp move V about a clamped increment per eight grants
    tb_note($sformatf("idle probe after %0d cycles: %0d grants of port 7 in the gap, V moved about %0d M units (tags wrap at 33.5 M), waited %0d departures, %0d of cells taken after it",
                      probe_gaps[k], start_count - gap_start, (start_count - gap_start) * INC_CLAMP / 8 / 1000000, waited, overtaken));
    if (waited > waited_worst) waited_worst = waited;
    if (overtaken > overtaken_worst) overtaken_worst = overtaken;
    if (sb.backlog(probe) != 0) begin
      tb_error($sformatf("idle flow %0d on port 7 did not leave within 3000 cycles after %0d idle cycles",
                         probe % FLOWS, probe_gaps[k]));
    end else if (overtaken > overtake_limit) begin
      tb_error($sformatf("idle flow %0d on port 7 left behind %0d cells taken after it (%0d departures) after %0d idle cycles, more than the %0d grants that may follow its activation",
                         probe % FLOWS, overtaken, waited, probe_gaps[k], overtake_limit));
    end
  end
  sb.fairness_stop(6);
  tb_note($sformatf("idle probe waited %0d departures at most, and at most %0d cells taken after it left ahead of it (limit %0d)",
                    waited_worst, overtaken_worst, overtake_limit));
  check_fairness_window(checks_start, $sformatf("answers %0d cycles after the request", fair_latency));

  // Drain with every MAC at full rate
  // Few flows are left then, so V runs far ahead of a light flow between its grants and
  // its tag goes stale, which the tag model must follow.
  mac_drain_mode = '{default: 0};
  drain(8000);
  check_idle();
  check_counters("after random traffic");
  check_grants();
  tb_note($sformatf("%0d cells, %0d refill requests", sb.enqueued_cells,
                    bm.requests_accepted[0] + bm.requests_accepted[1] + bm.requests_accepted[2] + bm.requests_accepted[3]));
endtask

// Report one fairness window of port 6 and check that it ran
task automatic check_fairness_window(longint unsigned checks_start, string what);
  tb_note($sformatf("fairness with %s: %0d pair checks; so far %s", what, sb.fair_checks - checks_start,
                    sb.fairness_summary(6)));
  tb_note($sformatf("worst pair: %s", sb.worst_pair[6]));
  if (sb.fair_checks - checks_start < 1000) begin
    tb_error($sformatf("fairness check ran only %0d times with %s", sb.fair_checks - checks_start, what));
  end
endtask

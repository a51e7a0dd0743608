// Each reset alone in mid-traffic

// Random traffic on every port, refills answered out of order
task automatic start_random_traffic();
  for (int port = 0; port < PORTS; port++) begin
    random_flows[port] = 24;
    random_base[port] = 40 * port + 3;
  end
  for (int lane = 0; lane < LANES; lane++) begin
    random_pct[lane] = 40;
    refill_latency[lane] = 20;
    refill_jitter[lane] = 40;
  end
  bm.reorder = 1;
  random_on = 1;
endtask

task automatic test_resets();
  logic [31:0] value;
  int weighted;
  int winv;

  weighted = 3 * FLOWS + 77;
  set_weight(weighted, 200);
  start_random_traffic();
  core_wait(600);

  // Core reset alone: an enqueue waits on every lane as it ends
  for (int lane = 0; lane < LANES; lane++) begin
    push_cell(2 * lane * FLOWS + 9, 40);
  end
  random_on = 0;
  fork
    core_reset(60.0);
    begin
      // APB access during the reset fails once the APB side has seen it
      apb_wait(5);
      apb_read(REG_ID, value, 1);
    end
  join
  tb_note("core reset released, enqueues pending on every lane");
  wait_ready();
  check_ready_time();
  core_wait(100);
  sb.forget_lossable();
  for (int port = 0; port < PORTS; port++) grant_base[port] = sb.departed[port];
  read_weight(weighted, winv);
  if (winv != 'h100) begin
    tb_error($sformatf("after a core reset flow %0d weight reads %03h, expected the init value 100", weighted, winv));
  end
  sb.winv[weighted] = 'h100;
  apb_expect(REG_PORT_ENABLE, 32'hFF, "PORT_ENABLE after core reset");
  random_on = 1;
  core_wait(400);

  // Each port reset alone; the cells lost must match the flushed-word statistic
  begin
    longint unsigned lost_before [PORTS];
    for (int port = 0; port < PORTS; port++) lost_before[port] = sb.lost[port];
    for (int port = 0; port < PORTS; port++) begin
      port_reset(port, 20.0);
      core_wait(100);
    end
    drain(8000);
    core_wait(100);
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] dropped;
      longint unsigned lost;
      lost = sb.lost[port] - lost_before[port] + sb.lossable_left(port);
      read_port_stat(port, 1, dropped);
      tb_note($sformatf("port %0d reset: %0d cells lost, PORT_STAT drops reads %0d", port, lost, dropped));
      // The statistic counts words flushed from the FIFO; up to two more in the
      // partition's and the top's output registers are lost uncounted.
      if (32'(lost) < dropped || 32'(lost) > dropped + 2) begin
        tb_error($sformatf("port %0d reset lost %0d cells, but PORT_STAT statistic 1 reads %0d", port, lost, dropped));
      end
      if (dropped > 16) begin
        tb_error($sformatf("port %0d reset flushed %0d words from a 16-word FIFO", port, dropped));
      end
    end
    sb.forget_lossable();
    random_on = 1;
  end

  // Each port reset while it sends a word in every cycle
  begin
    int busy [$];
    longint unsigned lost_before [PORTS];
    logic [31:0] dropped_before [PORTS];
    random_on = 0;
    for (int k = 0; k < 24; k++) busy.push_back(800 + k);
    for (int port = 0; port < PORTS; port++) feed_flows(port, busy, 4);
    interleave_feed();
    feed_on = 1;
    core_wait(500);
    for (int port = 0; port < PORTS; port++) begin
      read_port_stat(port, 1, dropped_before[port]);
      lost_before[port] = sb.lost[port];
    end
    for (int port = 0; port < PORTS; port++) begin
      int waited;
      waited = 0;
      do begin
        @(posedge port_clk[port]);
        waited++;
      end while (!(dep_valid[port] && sb.departed[port] > 0) && waited < 400);
      if (waited >= 400) tb_error($sformatf("port %0d sent nothing for 400 port cycles before its reset", port));
      port_reset(port, PORT_RESET_NS);
      core_wait(60);
    end
    feed_on = 0;
    drain(8000);
    core_wait(100);
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] dropped;
      longint unsigned lost;
      lost = sb.lost[port] - lost_before[port] + sb.lossable_left(port);
      read_port_stat(port, 1, dropped);
      dropped -= dropped_before[port];
      tb_note($sformatf("port %0d reset at full rate: %0d cells lost, %0d counted in PORT_STAT", port, lost, dropped));
      if (32'(lost) < dropped || 32'(lost) > dropped + 2) begin
        tb_error($sformatf("port %0d reset at full rate lost %0d cells, but PORT_STAT statistic 1 rose by %0d", port, lost, dropped));
      end
    end
    clear_feed();
    sb.forget_lossable();
    random_on = 1;
  end

  // APB reset alone: registers go back, traffic carries on untouched
  apb_write(REG_PORT_ENABLE, 32'h7F);
  apb_write(REG_FLOW_SEL, 32'h1234);
  push_cell(5, 10, 3'b011, 13'h0100);
  core_wait(100);
  apb_expect(REG_ENQ_RSVD_ERR, 1, "ENQ_RSVD_ERR count_before APB reset");
  // An access started in the reset waits and goes through once it ends, at several
  // phases of the release against core_clk
  for (int step = 0; step < 6; step++) begin
    logic [31:0] id;
    bit slverr;
    bit done;
    fork
      apb_reset(50.0 + 1.7 * step);
      begin
        apb_wait(2);
        apb_access(0, REG_ID, 0, id, slverr, done, 1);
      end
    join
    if (!done || slverr || id != ID_VALUE) begin
      tb_error($sformatf("APB read started in an APB reset of %0.1f ns: done %0b pslverr %0b ID %08h",
                         50.0 + 1.7 * step, done, slverr, id));
    end
  end
  apb_expect(REG_PORT_ENABLE, 32'hFF, "PORT_ENABLE after APB reset");
  apb_expect(REG_FLOW_SEL, 32'h0, "FLOW_SEL after APB reset");
  apb_expect(REG_ENQ_RSVD_ERR, 0, "ENQ_RSVD_ERR after APB reset");
  set_weight(weighted, 300);
  read_weight(weighted, winv);
  if (winv != 300) tb_error($sformatf("weight written after the APB reset reads %0d", winv));
  core_wait(100);

  drain(8000);
  check_idle();
  check_holdoff_limit();
  test_mode_reset();
endtask

// In test mode the reset synchronizers are bypassed, so the lanes come up at least two
// core cycles sooner after a core reset. The clock gates are forced open in test mode, so
// the FIFOs hold no data and only enq_ready is watched until test_mode falls again.
task automatic test_mode_reset();
  int functional [LANES];
  bit up;

  core_reset(CORE_RESET_NS);
  wait_ready();
  check_ready_time();
  functional = ready_delay;

  test_mode = 1;
  core_reset(CORE_RESET_NS);
  up = 0;
  for (int waited = 0; waited < 600 && !up; waited++) begin
    core_wait(1);
    up = 1;
    for (int lane = 0; lane < LANES; lane++) if (ready_delay[lane] < 0) up = 0;
  end
  for (int lane = 0; lane < LANES; lane++) begin
    tb_note($sformatf("lane %0d: enq_ready rose %0d core cycles after core reset in functional mode, %0d in test mode",
                      lane, functional[lane], ready_delay[lane]));
    if (ready_delay[lane] < 0 || ready_delay[lane] > functional[lane] - 2) begin
      tb_error($sformatf("lane %0d: enq_ready rose %0d cycles after core reset in test mode, %0d in functional mode; the synchronizers were not bypassed",
                         lane, ready_delay[lane], functional[lane]));
    end
  end
  test_mode = 0;

  // Back to functional mode, then traffic must flow
  core_reset(CORE_RESET_NS);
  wait_ready();
  check_ready_time();
  sb.forget_lossable();
  for (int port = 0; port < PORTS; port++) grant_base[port] = sb.departed[port];
  for (int port = 0; port < PORTS; port++) begin
    repeat (3) push_cell(port * FLOWS + 500 + port, 90);
  end
  drain(4000);
  check_idle();
  check_grants();
endtask

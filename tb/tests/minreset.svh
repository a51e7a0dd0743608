// Resets at their minimum length

task automatic recover_core();
  wait_ready();
  check_ready_time();
  core_wait(20);
  sb.forget_lossable();
endtask

task automatic delayed_port_reset(int port, int delay);
  core_wait(delay);
  #(0.3 * (port % 4));
  port_reset(port, PORT_RESET_NS);
endtask

// Port resets at each core-cycle offset of a departure, eight ports at once
task automatic crossing_port_sweep(int rounds);
  int delivered;
  int dropped;
  delivered = 0;
  dropped = 0;
  for (int round = 0; round < rounds; round++) begin
    longint unsigned count_before [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      count_before[port] = sb.departed_flow[port * FLOWS + 300];
      push_cell(port * FLOWS + 300, 1 + round, 3'b011);
    end
    while (lanes_busy() != 0) core_wait(1);

    // Port p is reset 8 x round + p cycles after the enqueues
    fork
      delayed_port_reset(0, 8 * round);
      delayed_port_reset(1, 8 * round + 1);
      delayed_port_reset(2, 8 * round + 2);
      delayed_port_reset(3, 8 * round + 3);
      delayed_port_reset(4, 8 * round + 4);
      delayed_port_reset(5, 8 * round + 5);
      delayed_port_reset(6, 8 * round + 6);
      delayed_port_reset(7, 8 * round + 7);
    join
    core_wait(100);

    // A later cell of each flow must still leave
    for (int port = 0; port < PORTS; port++) push_cell(port * FLOWS + 300, 77, 3'b001);
    drain(2000);
    for (int port = 0; port < PORTS; port++) begin
      if (sb.departed_flow[port * FLOWS + 300] == count_before[port] + 2) delivered++;
      else dropped++;
    end
  end
  tb_note($sformatf("port resets 0..%0d cycles after an enqueue: %0d cells delivered, %0d dropped",
                    8 * rounds - 1, delivered, dropped));
endtask

// One core reset while eight departures are at staggered points of their crossing to the
// port clocks, and while an APB read crosses to the core
task automatic crossing_core_sweep(int delay, int apb_offset);
  int delivered;
  int flow;
  logic [31:0] rdata;
  bit slverr;
  bit done;
  string outcome;
  longint unsigned count_before [PORTS];

  flow = 5 * FLOWS + 44;
  for (int port = 0; port < PORTS; port++) begin
    count_before[port] = sb.departed_flow[port * FLOWS + 12];
  end
  apb_write(REG_FLOW_SEL, 32'(flow));
  fork
    apb_access(0, REG_FLOW_WINV, 0, rdata, slverr, done);
    begin
      apb_wait(apb_offset);
      for (int port = 0; port < PORTS; port++) begin
        push_cell(port * FLOWS + 12, 10 + port, 3'b011);
      end
      core_wait(delay);
      core_reset(CORE_RESET_NS);
    end
  join
  if (done && !slverr && rdata != sb.winv[flow]) begin
    tb_error($sformatf("APB read cut by a core reset returned %08h", rdata));
  end
  recover_core();
  sb.winv[flow] = 'h100;
  delivered = 0;
  for (int port = 0; port < PORTS; port++) begin
    if (sb.departed_flow[port * FLOWS + 12] > count_before[port]) delivered++;
  end
  outcome = "completed";
  if (!done) outcome = "abandoned";
  else if (slverr) outcome = "failed";
  tb_note($sformatf("core reset %0d cycles after the enqueues and %0d.%0d apb cycles into a read: %0d of 8 cells left first, read %s",
                    delay, apb_offset + delay / 8, (delay % 8) * 10 / 8, delivered, outcome));

  // No stale answer, and each flow starts again from empty
  apb_expect(REG_FLOW_WINV, 32'h100, "weight read after a core reset");
  for (int port = 0; port < PORTS; port++) push_cell(port * FLOWS + 12, 60, 3'b110);
  drain(2000);
endtask

// APB resets at each apb_clk cycle of a read that crosses to the core
task automatic crossing_apb_sweep(int offsets);
  int flow;
  flow = 5 * FLOWS + 44;
  set_weight(flow, 'h155);
  for (int offset = 0; offset < offsets; offset++) begin
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_write(REG_FLOW_SEL, 32'(flow));
    fork
      apb_access(0, REG_FLOW_WINV, 0, rdata, slverr, done);
      begin
        apb_wait(offset);
        #(1.0 + 0.7 * (offset % 3));
        apb_reset(APB_RESET_NS);
      end
    join
    if (done && !slverr && rdata != sb.winv[flow]) begin
      tb_error($sformatf("APB read cut by an APB reset at offset %0d returned %08h", offset, rdata));
    end

    // The next read must not see a stale answer
    apb_write(REG_FLOW_SEL, 32'(flow));
    apb_expect(REG_FLOW_WINV, 32'(sb.winv[flow]), $sformatf("weight read after an APB reset at offset %0d", offset));
  end
endtask

task automatic test_minreset();
  int choice;

  // Random start states, one reset of minimum length each
  start_random_traffic();
  for (int round = 0; round < 3; round++) begin
    core_wait(200 + $urandom % 400);
    #($urandom % 1000 / 1000.0);
    choice = round;
    case (choice)
      0: begin
        core_reset(CORE_RESET_NS);
        recover_core();
      end
      1: port_reset(int'($urandom % PORTS), PORT_RESET_NS);
      2: apb_reset(APB_RESET_NS);
      default: begin
        all_reset(CORE_RESET_NS);
        recover_core();
      end
    endcase
  end
  drain(8000);
  check_idle();

  // Each cycle of the transfers between clocks
  random_flows = '{default: 0};
  for (int lane = 0; lane < LANES; lane++) refill_jitter[lane] = 0;
  crossing_port_sweep(4);
  crossing_apb_sweep(6);
  for (int step = 0; step < 4; step++) begin
    crossing_core_sweep(12 + 5 * step, step);
  end

  // Every reset together from a busy state, then traffic must flow
  start_random_traffic();
  core_wait(400);
  all_reset(CORE_RESET_NS);
  recover_core();
  core_wait(400);
  drain(8000);
  check_idle();
  check_holdoff_limit();
endtask

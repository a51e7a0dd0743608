// Every flow number of every port through both head-cell slots, so that each partition sees
// every flow number, every bit of its slot state and every row of every descriptor bank

// Four cells per flow are enqueued with the ports stopped, so every flow holds four cells
// at its first grant and asks a refill at each of its first two grants, one per slot. The
// refill latency is longer than a round of the 1,024 grants of a port, so most flows also park
// on each slot in turn and are woken by its response.
task automatic test_sweep();
  longint unsigned start;
  int wrong;
  int swept;

  apb_write(REG_PORT_ENABLE, 0);
  for (int lane = 0; lane < LANES; lane++) begin
    refill_latency[lane] = 2500;
    refill_jitter[lane] = 200;
  end
  bm.reorder = 1;

  // Queue four cells per flow, alternating the two ports of each lane
  for (int flow = 0; flow < FLOWS; flow++) begin
    for (int k = 0; k < 4; k++) begin
      for (int port = 0; port < PORTS; port++) begin
        push_cell(port * FLOWS + flow, random_length(), 3'($urandom));
      end
    end
  end
  start = core_cycle;
  while (lanes_busy() != 0) begin
    core_wait(64);
    if (core_cycle > start + 20000) begin
      tb_error($sformatf("lanes took only %0d of %0d words in 20,000 core cycles",
                         4 * PORTS * FLOWS - lanes_busy(), 4 * PORTS * FLOWS));
      break;
    end
  end
  tb_note($sformatf("%0d cells enqueued in %0d core cycles with every port stopped", sb.enqueued_cells, core_cycle - start));

  // Start every port and let each flow run dry
  core_wait(100);
  apb_write(REG_PORT_ENABLE, 32'hFF);
  drain(20000);
  check_idle();
  check_counters("after the flow sweep");
  check_grants();

  // A grant asks a refill when its flow holds three or more cells
  wrong = 0;
  swept = 0;
  for (int flow = 0; flow < ALL_FLOWS; flow++) begin
    int expected;
    expected = 2;
    swept++;
    if (bm.requests_of_flow[flow] != expected) begin
      wrong++;
      if (wrong <= 8) begin
        tb_error($sformatf("port %0d flow %0d asked %0d refills, expected %0d",
                           flow / FLOWS, flow % FLOWS, bm.requests_of_flow[flow], expected));
      end
    end
  end
  tb_note($sformatf("%0d flows asked two refills each for four cells, %0d did not", swept, wrong));
endtask

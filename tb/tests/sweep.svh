// Every flow number of every port through both head-cell slots, so that each partition sees
// every flow number, every bit of its slot state and every row of every descriptor bank

// Every flow holds seven cells before its third grant, so it asks a refill at each of its
// first five grants, on slots 0, 1, 0, 1 and 0. Answers for slot 0 are held first, so every
// flow parks on slot 0 at its second grant and takes its slot 1 answer while parked. Then
// answers for slot 1 are held, so every flow parks on slot 1 at its fifth grant and takes a
// slot 0 answer while parked. The buffer manager may answer in any order, so only the
// parked slot's own answer may wake a flow.
localparam int SWEEP_CELLS = 7;
localparam int SWEEP_REQUESTS = 5;

// Cycles that an early answer is left to act before the parked slot's answer follows
localparam int SWEEP_EARLY_CYCLES = 300;

// Wait until every flow has sent a number of cells and every answer not held has gone
task automatic sweep_wait_parked(int cells, int requests, string what);
  longint unsigned start;
  longint unsigned taken;
  int wrong;

  start = core_cycle;
  forever begin
    taken = 0;
    for (int lane = 0; lane < LANES; lane++) taken += bm.requests_accepted[lane];
    if (taken >= longint'(requests) * ALL_FLOWS && bm.unheld() == 0 && lanes_busy() == 0) begin
      wrong = 0;
      for (int flow = 0; flow < ALL_FLOWS && wrong == 0; flow++) begin
        if (sb.departed_flow[flow] < cells) wrong++;
      end
      if (wrong == 0) break;
    end
    if (core_cycle > start + 12000) begin
      tb_error($sformatf("%s: %0d of %0d refill requests taken and %0d answers not sent after 12,000 core cycles",
                         what, taken, requests * ALL_FLOWS, bm.unheld()));
      break;
    end
    core_wait(32);
  end

  // Nothing may leave past the held slot
  wrong = 0;
  for (int flow = 0; flow < ALL_FLOWS; flow++) begin
    if (sb.departed_flow[flow] != cells) begin
      wrong++;
      if (wrong <= 8) begin
        tb_error($sformatf("%s: port %0d flow %0d sent %0d cells, expected %0d", what, flow / FLOWS,
                           flow % FLOWS, sb.departed_flow[flow], cells));
      end
    end
  end
  tb_note($sformatf("%s: every flow sent %0d cells and took the other slot's answer, after %0d core cycles",
                    what, cells, core_cycle - start));
endtask

task automatic test_sweep();
  longint unsigned start;
  int wrong;

  apb_write(REG_PORT_ENABLE, 0);
  for (int lane = 0; lane < LANES; lane++) begin
    refill_latency[lane] = 40;
    refill_jitter[lane] = 20;
  end
  bm.reorder = 1;
  bm.hold_slot[0] = 1;

  // Queue four cells per flow with the ports stopped, alternating the two ports of each lane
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
    if (core_cycle > start + 12000) begin
      tb_error($sformatf("lanes took only %0d of %0d words in 12,000 core cycles",
                         4 * ALL_FLOWS - lanes_busy(), 4 * ALL_FLOWS));
      break;
    end
  end
  tb_note($sformatf("%0d cells enqueued in %0d core cycles with every port stopped", sb.enqueued_cells, core_cycle - start));

  // Park every flow on slot 0 and answer slot 1 first
  // A flow holds at least two cells until its slot 0 answer comes, so the other three
  // cells are queued meanwhile and none is cached.
  core_wait(100);
  apb_write(REG_PORT_ENABLE, 32'hFF);
  for (int flow = 0; flow < FLOWS; flow++) begin
    for (int k = 4; k < SWEEP_CELLS; k++) begin
      for (int port = 0; port < PORTS; port++) begin
        push_cell(port * FLOWS + flow, random_length(), 3'($urandom));
      end
    end
  end
  sweep_wait_parked(2, 2, "parked on slot 0");
  core_wait(SWEEP_EARLY_CYCLES);

  // Wake them, then park every flow on slot 1 and answer slot 0 first
  bm.hold_slot[1] = 1;
  bm.hold_slot[0] = 0;
  sweep_wait_parked(5, SWEEP_REQUESTS, "parked on slot 1");
  core_wait(SWEEP_EARLY_CYCLES);

  // Let each flow run dry
  bm.hold_slot[1] = 0;
  drain(20000);
  check_idle();
  check_counters("after the flow sweep");
  check_grants();

  // A grant asks a refill when its flow holds three or more cells
  wrong = 0;
  for (int flow = 0; flow < ALL_FLOWS; flow++) begin
    if (bm.requests_of_flow[flow] != SWEEP_REQUESTS) begin
      wrong++;
      if (wrong <= 8) begin
        tb_error($sformatf("port %0d flow %0d asked %0d refills, expected %0d",
                           flow / FLOWS, flow % FLOWS, bm.requests_of_flow[flow], SWEEP_REQUESTS));
      end
    end
  end
  tb_note($sformatf("%0d flows asked %0d refills each for %0d cells, %0d did not", ALL_FLOWS, SWEEP_REQUESTS,
                    SWEEP_CELLS, wrong));
endtask

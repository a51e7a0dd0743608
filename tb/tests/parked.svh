// Refill answers of parked flows back to back

task automatic test_parked();
  int port;
  int lane;
  int flows;
  int cells;
  int requests;
  longint unsigned start;

  port = 0;
  lane = lane_of_port(port);
  flows = 200;
  cells = 5;
  void'($value$plusargs("parked_flows=%d", flows));

  // Fill the flows with the port stopped, answers held by the buffer manager
  apb_write(REG_PORT_ENABLE, 32'h0);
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
  apb_write(REG_PORT_ENABLE, 32'hFF);
  start = core_cycle;
  while (bm.requests_accepted[lane] < requests && core_cycle < start + 20000) core_wait(16);
  if (bm.requests_accepted[lane] != requests) begin
    tb_error($sformatf("port %0d: %0d refill requests taken, expected %0d", port, bm.requests_accepted[lane], requests));
  end
  core_wait(200);
  tb_note($sformatf("%0d requests taken in %0d core cycles, %0d cells departed", bm.requests_accepted[lane],
                    core_cycle - start, sb.departed[port]));

  // Answer them in the order taken, one per cycle while the credits last
  refill_latency[lane] = 20;
  bm.hold[lane] = 0;
  start = core_cycle;
  while (bm.responses_sent[lane] < requests && core_cycle < start + 4 * requests) core_wait(4);
  tb_note($sformatf("%0d answers sent in %0d core cycles", bm.responses_sent[lane], core_cycle - start));

  // Every woken flow must be inserted, and its cells leave once and in order
  drain(PARKED_DRAIN_CYCLES);
  check_idle();
  check_counters("after parked flows");
  check_grants();
endtask

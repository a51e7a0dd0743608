// Protocol errors and their counters

// Lanes that carry wrong-port words to saturate ENQ_PORT_ERR, read at every cycle
bit [LANES-1:0] wrong_port_lanes;

// Drive ENQ_PORT_ERR past 16 bits with wrong-port words, as many as the lanes in
// wrong_port_lanes take, and wait until the lanes have taken them all. The corners run
// sends them while its ports serve other cases, since they never reach a partition.
task automatic send_wrong_port_words(int words);
  tb_note($sformatf("sending %0d wrong-port words to saturate ENQ_PORT_ERR", words));
  for (int k = 0; k < words; ) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (wrong_port_lanes[lane] && enq_queue[lane].size() < 4 && k < words) begin
        push_cell(((2 * lane + 3) % PORTS) * FLOWS + 960, 1, 3'b000, 13'h0, lane);
        k++;
      end
    end
    core_wait(1);
  end
  for (int lane = 0; lane < LANES; lane++) begin
    while (queued[((2 * lane + 3) % PORTS) * FLOWS + 960] != 0) core_wait(16);
  end
  tb_note($sformatf("lanes took %0d wrong-port words by core cycle %0d", words, core_cycle));
endtask

// ENQ_PORT_ERR holds at 0xFFFF once saturated, and a write clears it
task automatic check_port_error_saturation(int words);
  core_wait(64);
  apb_expect(REG_ENQ_PORT_ERR, 32'hFFFF, $sformatf("ENQ_PORT_ERR after %0d wrong-port words", words));
  apb_expect(REG_ENQ_RSVD_ERR, 32'h0, "ENQ_RSVD_ERR after wrong-port words with clean reserved bits");
  apb_write(REG_ENQ_PORT_ERR, 32'h0);
  apb_expect(REG_ENQ_PORT_ERR, 32'h0, "ENQ_PORT_ERR cleared from saturation");
endtask

task automatic test_errors();
  int flows [$];
  int rsvd_count;
  int port_count;
  logic [31:0] value;

  // Traffic that needs refills on every lane
  for (int k = 0; k < 16; k++) flows.push_back(k * 61 % FLOWS);
  for (int port = 0; port < PORTS; port++) feed_flows(port, flows, 6);
  interleave_feed();
  for (int lane = 0; lane < LANES; lane++) refill_latency[lane] = 40;
  prefill(8'hFF);
  core_wait(200);

  // Reserved bits set: counted, the cell still departs
  rsvd_count = 0;
  for (int bit_index = 0; bit_index < 13; bit_index++) begin
    push_cell((bit_index % PORTS) * FLOWS + 900 + bit_index, 33, 3'b011, 13'(1 << bit_index));
    rsvd_count++;
  end
  push_cell(2 * FLOWS + 901, 12, 3'b000, 13'h1FFF);
  rsvd_count++;

  // Wrong port on a lane: counted and dropped
  port_count = 0;
  for (int lane = 0; lane < LANES; lane++) begin
    for (int port = 0; port < PORTS; port++) begin
      if (port / 2 != lane) begin
        push_cell(port * FLOWS + 950, 20, 3'b011, 13'h0, lane);
        port_count++;
      end
    end
  end

  // Both faults in one word: both counted, the word dropped
  push_cell(5 * FLOWS + 951, 20, 3'b011, 13'h0040, 0);
  rsvd_count++;
  port_count++;

  // Bad check fields on refill answers: counted, the descriptor is still used
  rsp_check_flip = '{3, 2, 2, 1};

  // Unexpected answers: an idle flow, and a cached flow with no refill pending
  for (int lane = 0; lane < LANES; lane++) begin
    logic [49:0] body;
    body = {make_desc(28'h0ABCDEF + 28'(lane), 64, 1, 1, 0), 1'b0, 10'd1010, 1'b0};
    rsp_inject[lane].push_back({check_field(body), body});
  end

  // Both faults in one answer: both counted, the answer dropped
  begin
    logic [49:0] body;
    body = {make_desc(28'h0C0FFEE, 17, 0, 1, 0), 1'b1, 10'd1009, 1'b0};
    rsp_inject[2].push_back({~check_field(body), body});
  end
  core_wait(400);
  feed_on = 0;
  drain();

  // Hold a cached cell on port 3 while an answer for its own slot arrives unasked
  apb_write(REG_PORT_ENABLE, 32'hF7);
  push_cell(3 * FLOWS + 1011, 50, 3'b011);
  core_wait(40);
  begin
    logic [49:0] body;
    body = {make_desc(28'h0FEED00, 90, 0, 0, 1), 1'b0, 10'd1011, 1'b1};
    rsp_inject[1].push_back({check_field(body), body});
  end
  core_wait(100);
  apb_write(REG_PORT_ENABLE, 32'hFF);
  core_wait(200);
  drain();
  check_idle();

  if (rsp_check_flip.sum() != 0) begin
    tb_error("not every lane sent its responses with a bad check field");
  end
  expected_errors = '{rsvd_count, port_count, 9, 6, 0, 0};
  check_counters("after protocol errors");

  // Any write clears a counter
  apb_write(REG_ENQ_RSVD_ERR, 32'h0);
  apb_write(REG_ENQ_PORT_ERR, 32'hFFFF_FFFF);
  apb_write(REG_RSP_CHECK_ERR, 32'h1);
  apb_write(REG_RSP_UNEXP_ERR, 32'h8000_0000);
  expected_errors = '{0, 0, 0, 0, 0, 0};
  check_counters("after clearing");

  // ENQ_PORT_ERR saturation is driven in the corners run, beside its long port run
  check_grants();
endtask

// All active flows in one descriptor bank, and the waits behind a busy bank

// Local flows of descriptor bank 0
function automatic void bank_zero_flows(int count, output int flows [$]);
  int flow;
  flows.delete();
  flow = 0;
  while (flows.size() < count) begin
    if (bank_of(flow) == 0) flows.push_back(flow);
    flow += 7;
    flow %= FLOWS;
  end
endfunction

// Each answered head cell of a flow must leave within a number of its port's departures.
// The cell was taken at the pins 4 cycles before the partition accepted it, and grants made
// before that can still be in the departure path.
task automatic watch_parked(int port, int flow, int limit_grants, int limit_cycles);
  int head_buffer;
  int head_serial;
  longint unsigned answered_departures;
  bit answered;
  bit late;
  longint unsigned longest;
  int parks;
  int bound;
  longint unsigned start;

  bound = limit_grants + DEPARTURE_PATH_CELLS + 2;
  head_buffer = -1;
  answered = 0;
  late = 0;
  longest = 0;
  parks = 0;
  start = core_cycle;
  while ((sb.backlog(flow) != 0 || queued[flow] != 0) && core_cycle < start + limit_cycles) begin
    core_wait(1);

    // Close the wait of a head cell that has left
    if (head_buffer >= 0 && (sb.backlog(flow) == 0 || sb.expected[flow][0].buffer != head_buffer
                             || sb.expected[flow][0].serial != head_serial)) begin
      if (answered) begin
        longest = (sb.departed[port] - answered_departures > longest) ? sb.departed[port] - answered_departures : longest;
      end
      head_buffer = -1;
      answered = 0;
    end
    if (sb.backlog(flow) == 0) continue;

    // Start the count when the head cell's refill answer is taken
    if (head_buffer < 0) begin
      head_buffer = sb.expected[flow][0].buffer;
      head_serial = sb.expected[flow][0].serial;
    end
    if (!answered && bm.refilled[head_buffer] && bm.answer_taken[head_buffer] <= longint'(core_cycle)) begin
      answered = 1;
      answered_departures = sb.departed[port];
      parks++;
    end
    if (answered && !late && sb.departed[port] > answered_departures + bound) begin
      late = 1;
      tb_error($sformatf("port %0d: flow %0d not granted within %0d departures after the refill answer for its head cell was taken",
                         port, flow % FLOWS, bound));
    end
  end
  tb_note($sformatf("port %0d flow %0d: %0d refilled head cells, the longest waited %0d departures of the port after its answer",
                    port, flow % FLOWS, parks, longest));
endtask

task automatic busy_bank();
  int crowd [$];
  int mixed [$];
  int parked_port;
  int parked_flow;
  int config_port;
  int config_ports [$];
  int cells;
  int window;
  real other_rate;
  int slowest;

  cells = 20;
  window = 2000;
  void'($value$plusargs("busy_cells=%d", cells));
  void'($value$plusargs("busy_window=%d", window));
  bank_zero_flows(65, crowd);
  for (int k = 0; k < 64; k++) mixed.push_back(k);

  // Lane 0: port 0 crowds bank 0 and port 1, the other port of the lane, has flows in every bank
  feed_flows(0, crowd[0:63], cells);
  feed_flows(1, mixed, 8);
  refill_latency[0] = 160;

  // Lane 1: port 2 crowds bank 0, and one more flow of the bank waits long for its refills
  parked_port = 2;
  parked_flow = parked_port * FLOWS + crowd[64];
  feed_flows(parked_port, crowd, cells);
  refill_latency[1] = 2;
  bm.flow_latency[parked_flow] = 300;

  // Lane 2: port 4 crowds bank 0, and it and port 0 take APB commands
  config_port = 4;
  config_ports = '{4, 0};
  feed_flows(config_port, crowd[0:63], cells);
  refill_latency[2] = 2;
  for (int lane = 0; lane < LANES; lane++) refill_jitter[lane] = 0;

  interleave_feed();
  prefill(8'b0001_0111);

  // Only lane 0 is fed on, the word offered alternating between its ports
  for (int lane = 1; lane < LANES; lane++) feed_list[lane].delete();

  fork

    // The other port of the lane keeps departing once its preloaded cells are gone
    begin
      longint unsigned start;
      longint unsigned sent;
      start = core_cycle;
      sent = sb.departed[1];
      while (sb.departed[1] < sent + 64 * 8 && core_cycle < start + 3000) core_wait(8);
      tb_note($sformatf("port 1 sent its preloaded cells after %0d core cycles", core_cycle - start));
      measure_rates(window, other_rate, slowest);
      other_rate = PORT_MCPS * real'(dep_valid_cycles[1]) / real'(dep_window_cycles[1]);
      $display("FIGURE busy_bank_other_port_mcps %0.3f", other_rate);
      if (other_rate < BUSY_BANK_OTHER_MCPS) begin
        tb_error($sformatf("port 1 departs %0.2f M cells/s while port 0 crowds one descriptor bank, below %0.1f",
                           other_rate, BUSY_BANK_OTHER_MCPS));
      end
      feed_on = 0;
    end

    // A woken parked flow is granted within the lag window
    watch_parked(parked_port, parked_flow, PARKED_WAIT_GRANTS, 30000);

    // An APB command to each crowded port, then a read behind it
    begin
      logic [31:0] id;
      realtime start;
      int waited;
      core_wait(400);
      foreach (config_ports[i]) begin
        set_weight(config_ports[i] * FLOWS + crowd[5], 'h100);
        start = $realtime;
        apb_read(REG_ID, id);
        waited = int'(($realtime - start) / 10.0);
        tb_note($sformatf("ID read behind a FLOW_WINV write to port %0d took %0d apb_clk cycles", config_ports[i], waited));
        if (id != ID_VALUE) tb_error($sformatf("ID reads %08h behind a weight write", id));
        if (waited > BUSY_BANK_APB_CYCLES) begin
          tb_error($sformatf("ID read behind a FLOW_WINV write to a busy bank took %0d apb_clk cycles, more than %0d",
                             waited, BUSY_BANK_APB_CYCLES));
        end
      end
    end
  join

  drain(20000);
  check_idle();
  check_counters("after busy-bank traffic");
  check_grants();
endtask

task automatic test_onebank();
  int flows [$];
  real min_rate;
  int min_port;

  // Pick 64 flows whose XOR fold selects bank 0
  bank_zero_flows(64, flows);
  for (int port = 0; port < PORTS; port++) begin
    feed_flows(port, flows, 5);
  end
  interleave_feed();
  prefill(8'hFF);

  core_wait(400);
  measure_rates(1500, min_rate, min_port);
  $display("FIGURE onebank_rate_min_mcps %0.3f", min_rate);
  if (min_rate < ONEBANK_MCPS) begin
    tb_error($sformatf("one-bank flow set: port %0d departs %0.2f M cells/s, below the stated %0.1f",
                       min_port, min_rate, ONEBANK_MCPS));
  end

  drain();
  check_idle();
  check_counters("after one-bank traffic");
  check_grants();

  // Then the waits behind a busy bank, on lanes 0 to 2
  clear_feed();
  busy_bank();
endtask

// Port scheduler unit bench

`timescale 1ps/1ps

module tb_port_sched #(
  parameter int CAL_BUCKETS = 128
);

  localparam int CORE_HALF = 625;
  localparam int PORT_HALF = 1280;
  localparam int EMPTY      = -1;
  localparam int UNEXPECTED = -2;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic port_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic port_rst_n = 1'b0;

  always #CORE_HALF core_clk = ~core_clk;
  always #PORT_HALF port_clk = ~port_clk;

  // Partition ports
  logic        enq_valid = 1'b0;
  logic [9:0]  enq_flow = '0;
  logic        enq_ready;
  logic        enq_dec_valid;
  logic        enq_dec_cache;
  logic        enq_dec_slot;
  logic        grant_valid;
  logic [9:0]  grant_flow;
  logic        grant_slot;
  logic        grant_refill;
  logic        head_valid = 1'b0;
  logic [37:0] head_desc = '0;
  logic        req_accept = 1'b0;
  logic        rsp_valid = 1'b0;
  logic [9:0]  rsp_flow = '0;
  logic        rsp_slot = 1'b0;
  logic        rsp_dec_valid;
  logic        rsp_dec_accept;
  logic        cfg_valid = 1'b0;
  logic [1:0]  cfg_op = '0;
  logic [9:0]  cfg_flow = '0;
  logic [11:0] cfg_wdata = '0;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        sched_enable = 1'b0;
  logic        stat_clear = 1'b0;
  logic        init_done;
  logic        dep_valid;
  logic [47:0] dep_data;
  logic        dep_credit = 1'b0;
  logic [1:0]  scan_out;

  // Partition, with the calendar size overridden only under PORT_SCHED_SIZED.
  // Sign-off's mutant runs build the bench on a netlist without parameters,
  // where any override fails to elaborate, even in a branch not taken.
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [1:0] scan_in = '0;

`ifdef PORT_SCHED_SIZED
  port_sched #(
    .CAL_BUCKETS (CAL_BUCKETS)
  ) dut (.*);
`else
  port_sched dut (.*);
  initial if (CAL_BUCKETS != 128) $fatal(1, "CAL_BUCKETS %0d needs +define+PORT_SCHED_SIZED", CAL_BUCKETS);
`endif

  // Test settings
  string test_name;
  int    head_delay;
  int    accept_delay;
  int    refill_min;
  int    refill_max;
  int    errors;
  int    cycle;

  // Cell bookkeeping, a cell named flow << 18 | sequence
  int          cell_length [int];
  int          ungranted [1024][$];
  int          undeparted [1024][$];
  int          head_bank [1024][2];
  int          next_sequence [1024];
  int          pending_enq [$];
  int          active_flows [$];
  int          backlog_target;
  bit          feeding;
  int          first_length [int];
  int          steady_length;
  int          shortest;

  // Timed events
  typedef struct {
    int time_due;
    int flow;
    int slot;
    int cell_id;
  } event_t;

  event_t head_queue [$];
  event_t refill_queue [$];
  event_t rsp_pending [$];
  int     accept_queue [$];
  int     credit_queue [$];

  int  last_grant [int];
  int  grants;
  int  departures;
  bit  fair_window;
  int  fair_sum [int];
  int  fair_max [int];
  int  fair_cells [int];
  int  fair_spread [int][int];
  int  fair_dry [int];
  int  weight_of [int];
  int  drain_percent;
  int  last_drain;
  int port_cycle;
  int refused;
  bit drops_allowed;
  int dropped;
  int port_resets;
  int stale [1024][$];

  function automatic logic [37:0] descriptor(int cell_id);
    logic [37:0] word;
    word        = '0;
    word[27:0]  = 28'(cell_id);
    word[34:28] = 7'(cell_length[cell_id] - 1);
    return word;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Enqueue side, seeing enq_ready two cycles late like the top does
  logic ready_seen;
  logic ready_seen_late;
  int   feed_index;

  // Enqueues placed at a chosen cycle, ahead of the regular feed
  int manual_due [$];
  int manual_flow [$];

  function automatic void enqueue_cell(int flow);
    int cell_id;
    cell_id = (flow << 18) | next_sequence[flow];
    if (next_sequence[flow] == 0 && first_length.exists(flow)) begin
      cell_length[cell_id] = first_length[flow];
    end else if (steady_length != 0) begin
      cell_length[cell_id] = steady_length;
    end else begin
      cell_length[cell_id] = shortest + ($urandom % (129 - shortest));
    end
    next_sequence[flow]++;
    ungranted[flow].push_back(cell_id);
    undeparted[flow].push_back(cell_id);
    pending_enq.push_back(cell_id);
  endfunction

  always @(posedge core_clk) begin
    ready_seen      <= enq_ready;
    ready_seen_late <= ready_seen;
    enq_valid       <= 1'b0;
    if (manual_due.size() != 0 && manual_due[0] <= cycle && ready_seen_late) begin
      void'(manual_due.pop_front());
      enqueue_cell(manual_flow[0]);
      enq_valid <= 1'b1;
      enq_flow  <= 10'(manual_flow.pop_front());
    end else if (feeding && ready_seen_late && active_flows.size() != 0) begin
      for (int tries = 0; tries < active_flows.size(); tries++) begin
        int flow;
        flow       = active_flows[feed_index];
        feed_index = (feed_index + 1) % active_flows.size();
        if (undeparted[flow].size() < backlog_target) begin
          enqueue_cell(flow);
          enq_valid <= 1'b1;
          enq_flow  <= 10'(flow);
          break;
        end
      end
    end
  end

  // Head bank model
  always @(posedge core_clk) begin
    cycle++;

    if (enq_dec_valid) begin
      int cell_id;
      int flow;
      if (pending_enq.size() == 0) begin
        fail("enqueue decision without an enqueue");
      end else begin
        cell_id = pending_enq.pop_front();
        flow = cell_id >> 18;
        if (enq_dec_cache) begin
          if (head_bank[flow][enq_dec_slot] != EMPTY) begin
            fail($sformatf("flow %0d cached into full slot %0d", flow, enq_dec_slot));
          end
          head_bank[flow][enq_dec_slot] = cell_id;
        end
      end
    end

    if (grant_valid) begin
      int flow;
      int cell_id;
      flow = int'(grant_flow);
      grants++;
      last_grant[flow] = cycle;
      if (fair_window && ungranted[flow].size() != 0) begin
        int increment;
        increment = cell_length[ungranted[flow][0]] * weight_of[flow];
        if (increment > (CAL_BUCKETS - 2) * 1024 - 1) begin
          increment = (CAL_BUCKETS - 2) * 1024 - 1;
        end
        fair_sum[flow] += increment;
        fair_cells[flow]++;
        if (increment > fair_max[flow]) begin
          fair_max[flow] = increment;
        end
        // Track the largest lead of this flow over every other one
        foreach (fair_sum[other]) begin
          if (fair_sum[flow] - fair_sum[other] > fair_spread[flow][other]) begin
            fair_spread[flow][other] = fair_sum[flow] - fair_sum[other];
          end
        end
        // A flow left without a cell is idle, and the bound no longer covers it
        if (ungranted[flow].size() == 1) begin
          fair_dry[flow]++;
        end
      end
      if (ungranted[flow].size() == 0) begin
        fail($sformatf("grant of empty flow %0d", flow));
      end else begin
        cell_id = ungranted[flow].pop_front();
        if (head_bank[flow][grant_slot] != cell_id) begin
          fail($sformatf("grant of flow %0d slot %0d holds %0h, head is %0h", flow, grant_slot,
                         head_bank[flow][grant_slot], cell_id));
        end
        head_bank[flow][grant_slot] = EMPTY;
        head_queue.push_back('{cycle + head_delay, flow, int'(grant_slot), cell_id});
        if (grant_refill) begin
          if (ungranted[flow].size() < 2) begin
            fail($sformatf("refill for flow %0d with %0d cells left", flow, ungranted[flow].size()));
          end else begin
            int latency;
            latency = refill_min + ($urandom % (refill_max - refill_min + 1));
            refill_queue.push_back('{cycle + accept_delay + latency, flow, int'(grant_slot),
                                     ungranted[flow][1]});
            accept_queue.push_back(cycle + accept_delay);
          end
        end
      end
    end

    if (rsp_dec_valid) begin
      event_t entry;
      if (rsp_pending.size() == 0) begin
        fail("response decision without a response");
      end else begin
        entry = rsp_pending.pop_front();
        if (entry.cell_id == UNEXPECTED) begin
          refused++;
          if (rsp_dec_accept) begin
            fail($sformatf("unexpected response for flow %0d slot %0d accepted", entry.flow, entry.slot));
          end
        end else if (!rsp_dec_accept) begin
          fail($sformatf("refill of flow %0d slot %0d refused", entry.flow, entry.slot));
        end else begin
          if (head_bank[entry.flow][entry.slot] != EMPTY) begin
            fail($sformatf("refill of flow %0d into full slot %0d", entry.flow, entry.slot));
          end
          head_bank[entry.flow][entry.slot] = entry.cell_id;
        end
      end
    end
  end

  // Return head descriptors, accept pulses and refills
  always @(posedge core_clk) begin
    head_valid <= 1'b0;
    req_accept <= 1'b0;
    rsp_valid  <= 1'b0;

    if (head_queue.size() != 0 && head_queue[0].time_due <= cycle) begin
      event_t entry;
      entry = head_queue.pop_front();
      head_valid <= 1'b1;
      head_desc  <= descriptor(entry.cell_id);
    end

    if (accept_queue.size() != 0 && accept_queue[0] <= cycle) begin
      void'(accept_queue.pop_front());
      req_accept <= 1'b1;
    end

    for (int i = 0; i < refill_queue.size(); i++) begin
      if (refill_queue[i].time_due <= cycle) begin
        rsp_valid <= 1'b1;
        rsp_flow  <= 10'(refill_queue[i].flow);
        rsp_slot  <= 1'(refill_queue[i].slot);
        rsp_pending.push_back(refill_queue[i]);
        refill_queue.delete(i);
        break;
      end
    end
  end

  // MAC model: check order, return a credit per cell
  always @(posedge port_clk) begin
    port_cycle++;
    dep_credit <= 1'b0;
    if (credit_queue.size() != 0 && credit_queue[0] <= port_cycle) begin
      void'(credit_queue.pop_front());
      dep_credit <= 1'b1;
    end
    if (!port_rst_n) begin
      credit_queue.delete();
    end else if (dep_valid) begin
      int flow;
      int cell_id;
      int place;
      flow = int'(dep_data[9:0]);
      cell_id = int'(dep_data[37:10]);
      departures++;
      // Drain at the set share of port cycles, time kept in hundredths of a cycle
      last_drain = (100 * (port_cycle + 1) > last_drain + 10000 / drain_percent)
                   ? 100 * (port_cycle + 1) : last_drain + 10000 / drain_percent;
      credit_queue.push_back((last_drain + 99) / 100);
      place = -1;
      for (int i = 0; i < undeparted[flow].size(); i++) begin
        if (undeparted[flow][i] == cell_id) begin
          place = i;
          break;
        end
      end
      if (place == 0) begin
        void'(undeparted[flow].pop_front());
      end else if (place > 0 && drops_allowed) begin
        // Cells flushed from the port FIFO by a port reset
        for (int i = 0; i <= place; i++) begin
          void'(undeparted[flow].pop_front());
        end
        dropped += place;
      end else if (stale[flow].size() != 0 && stale[flow][0] == cell_id) begin
        void'(stale[flow].pop_front());
      end else begin
        fail($sformatf("flow %0d departed %0h, expected %0h", flow, cell_id,
                       undeparted[flow].size() != 0 ? undeparted[flow][0] : -1));
      end
      if (dep_data[47:45] != 3'd0 || int'(dep_data[44:38]) != cell_length[cell_id] - 1) begin
        fail($sformatf("departure of flow %0d carries a wrong descriptor", flow));
      end
    end
  end

  // Configuration access
  task automatic configure(input logic [1:0] op, input int flow, input int value,
                           output logic [31:0] result);
    @(posedge core_clk);
    cfg_valid <= 1'b1;
    cfg_op    <= op;
    cfg_flow  <= 10'(flow);
    cfg_wdata <= 12'(value);
    @(posedge core_clk);
    cfg_valid <= 1'b0;
    while (!cfg_rvalid) begin
      @(posedge core_clk);
    end
    result = cfg_rdata;
  endtask

  task automatic wait_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
    end
  endtask

  function automatic int bank_of(int flow);
    return (flow ^ (flow >> 2) ^ (flow >> 4) ^ (flow >> 6) ^ (flow >> 8)) & 3;
  endfunction

  function automatic int total_left();
    int sum;
    sum = 0;
    for (int f = 0; f < 1024; f++) begin
      sum += undeparted[f].size();
    end
    return sum;
  endfunction

  // Short queues and slow refills: flows empty, park and come back all the time
  task automatic run_churn();
    logic [31:0] result;
    for (int i = 0; i < 160; i++) begin
      active_flows.push_back(($urandom % 1024));
    end
    backlog_target = 4;
    refill_min     = 100;
    refill_max     = 400;
    sched_enable <= 1'b1;
    feeding      <= 1'b1;
    for (int round = 0; round < 12; round++) begin
      wait_cycles(500);
      for (int i = 0; i < 4; i++) begin
        configure(2'd0, active_flows[$urandom % 160], 1 + ($urandom % 4095), result);
      end
      if (round == 6) begin
        sched_enable <= 1'b0;
        wait_cycles(300);
        sched_enable <= 1'b1;
      end
    end
    drain(30000);
  endtask

  // Measure the share of slots that grant
  task automatic measure(input int slots, input real floor, input string label);
    int start_grants;
    real rate;
    start_grants = grants;
    wait_cycles(2 * slots);
    rate = real'(grants - start_grants) / real'(slots);
    $display("RATE %s: %0d grants in %0d slots = %0.4f of slots (%0.1f M grants/s)", label,
             grants - start_grants, slots, rate, rate * 400.0);
    if (rate < floor) begin
      fail($sformatf("%s rate %0.4f below %0.4f", label, rate, floor));
    end
  endtask

  // Reset the core in mid-traffic, where queued cells may be lost but never reordered
  // A lead in ps asserts the reset that long before a rising edge, else at a falling edge
  task automatic reset_core(input int length, input int lead = -1);
    feeding = 1'b0;
    if (lead < 0) begin
      @(negedge core_clk);
      core_rst_n <= 1'b0;
    end else begin
      @(posedge core_clk);
      #(2 * CORE_HALF - lead);
      core_rst_n = 1'b0;
    end
    wait_cycles(2);
    for (int f = 0; f < 1024; f++) begin
      while (undeparted[f].size() != 0) begin
        stale[f].push_back(undeparted[f].pop_front());
      end
      ungranted[f].delete();
      head_bank[f][0] = EMPTY;
      head_bank[f][1] = EMPTY;
    end
    pending_enq.delete();
    head_queue.delete();
    refill_queue.delete();
    rsp_pending.delete();
    accept_queue.delete();
    wait_cycles(length);
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    wait (init_done);
    $display("core reset released, init done at cycle %0d", cycle);
  endtask

  // Let the queues empty, counting cells lost to a port reset
  task automatic drain_with_drops(input int limit);
    logic [31:0] result;
    int          lost;
    feeding = 1'b0;
    wait_cycles(limit);
    lost = dropped;
    for (int f = 0; f < 1024; f++) begin
      lost += undeparted[f].size();
      if (ungranted[f].size() != 0) begin
        fail($sformatf("flow %0d still holds %0d ungranted cells", f, ungranted[f].size()));
      end
    end
    configure(2'd2, 1, 0, result);
    $display("cells lost %0d, drop statistic %0d, port resets %0d", lost, result, port_resets);

    if (32'(lost) != result) begin
      fail("drop statistic does not account for the cells lost");
    end
  endtask

  // Set up backlogged flows for a fairness run
  // The largest increment starts at the largest one a flow can carry into the window.
  task automatic fair_flows(input int count, input int stride);
    logic [31:0] result;
    int          longest;
    longest = (steady_length != 0) ? steady_length : 128;
    for (int i = 0; i < count; i++) begin
      int flow;
      flow = i * stride + 1;
      active_flows.push_back(flow);
      if (weight_of[flow] != 256) begin
        configure(2'd0, flow, weight_of[flow], result);
      end
      fair_sum[flow] = 0;
      fair_max[flow] = longest * weight_of[flow];
      if (fair_max[flow] > (CAL_BUCKETS - 2) * 1024 - 1) begin
        fair_max[flow] = (CAL_BUCKETS - 2) * 1024 - 1;
      end
      fair_cells[flow] = 0;
      fair_dry[flow] = 0;
    end
    foreach (fair_sum[a]) begin
      foreach (fair_sum[b]) begin
        fair_spread[a][b] = 0;
      end
    end
  endtask

  // Check the bound on served increments between every pair of backlogged flows
  // The spread of a pair is the largest lead of each flow over the other, added, so it
  // covers every interval inside the window. Without enforce the spread is only reported.
  task automatic check_fairness(input string label, input bit enforce);
    int  worst_pair [2];
    real worst;
    worst = 0.0;
    worst_pair = '{0, 0};
    foreach (fair_sum[a]) begin
      if (fair_dry[a] != 0) begin
        fail($sformatf("flow %0d ran out of cells %0d times in the window", a, fair_dry[a]));
      end
      foreach (fair_sum[b]) begin
        int  bound;
        int  spread;
        real share;
        if (b <= a) begin
          continue;
        end
        bound  = fair_max[a] + fair_max[b] + 2 * 1024;
        spread = fair_spread[a][b] + fair_spread[b][a];
        share  = real'(spread) / real'(bound);
        if (share > worst) begin
          worst = share;
          worst_pair = '{a, b};
        end
        if (enforce && spread > bound) begin
          fail($sformatf("%s: flows %0d and %0d (inverse weights %0d and %0d) spread %0d units, bound %0d",
                         label, a, b, weight_of[a], weight_of[b], spread, bound));
        end
      end
    end
    $display("FAIRNESS %s: worst spread %0.1f%% of the bound, flows %0d and %0d", label,
             100.0 * worst, worst_pair[0], worst_pair[1]);
  endtask

  // Report the cells served per inverse weight
  function automatic int cells_at(int inverse);
    int cells;
    int flows;
    cells = 0;
    flows = 0;
    foreach (fair_cells[a]) begin
      if (weight_of[a] == inverse) begin
        cells += fair_cells[a];
        flows++;
      end
    end
    $display("FAIRNESS %0d flows at inverse weight %0d served %0d cells each on average", flows,
             inverse, flows == 0 ? 0 : cells / flows);
    return flows == 0 ? 0 : cells / flows;
  endfunction

  // Let the queues empty and check that every cell left
  task automatic drain(input int limit);
    int waited;
    wait_cycles(20);
    feeding = 1'b0;
    waited  = 0;
    while (total_left() != 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (total_left() != 0) begin
      fail($sformatf("%0d cells never departed", total_left()));
    end else begin
      $display("drained after %0d cycles, %0d departures", waited, departures);
    end
  endtask

  // Weight command at a busy bank, cfg_valid to cfg_rvalid at the ports
  // The bound is 4 cycles, then the wait at the bank: four grants (four slots), 16 cycles,
  // one slot per old-tail read to the bank (at most one per active flow, 16 here) and one
  // for the tag read that may be held ahead of the command.
  localparam int COMMAND_BOUND = 4 + 2 * 4 + 16 + 2 * 16 + 2;

  int longest_command;

  // Drive the command between edges, so that the cycle it fills is unambiguous
  task automatic timed_command(input logic [1:0] op, input int flow, input int value,
                               output logic [31:0] result);
    longint start;
    int     waited;
    @(negedge core_clk);
    start     = $time - CORE_HALF;
    cfg_valid = 1'b1;
    cfg_op    = op;
    cfg_flow  = 10'(flow);
    cfg_wdata = 12'(value);
    @(negedge core_clk);
    cfg_valid = 1'b0;

    // Count cycles up to the rising edge that set cfg_rvalid
    do begin
      @(negedge core_clk);
      waited = int'(($time - CORE_HALF - start) / (2 * CORE_HALF));
    end while (!cfg_rvalid && waited < 10 * COMMAND_BOUND);
    result = cfg_rdata;
    if (waited > longest_command) begin
      longest_command = waited;
    end
    if (waited > COMMAND_BOUND) begin
      fail($sformatf("weight command %0d to flow %0d took %0d cycles, bound %0d", op, flow,
                     waited, COMMAND_BOUND));
    end
  endtask

  // Enqueue one cell to each of the next idle flows, back to back
  int burst_flow;

  function automatic bit in_feed(int flow);
    foreach (active_flows[i]) begin
      if (active_flows[i] == flow) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic burst_enqueue(input int count);
    for (int i = 0; i < count; i++) begin
      while (undeparted[burst_flow].size() != 0 || in_feed(burst_flow)) begin
        burst_flow = (burst_flow + 1) % 1024;
      end
      manual_due.push_back(cycle);
      manual_flow.push_back(burst_flow);
      burst_flow = (burst_flow + 1) % 1024;
    end
  endtask

  // Wake storm: flows that park, flows left idle
  int parked_flows [$];
  int idle_flows [$];
  int refused_before;

  function automatic void split_flows(input int round);
    parked_flows.delete();
    idle_flows.delete();
    for (int f = 0; f < 1024; f++) begin
      if (f % 3 == round) begin
        idle_flows.push_back(f);
      end else begin
        parked_flows.push_back(f);
      end
    end
  endfunction

  // Give each flow to be parked three cells, then grant until each waits for its refill
  task automatic park_all();
    int waiting;
    active_flows   = parked_flows;
    feed_index     = 0;
    backlog_target = 3;
    refill_min     = 1000000;
    refill_max     = 1000000;
    feeding        = 1'b1;
    while (total_left() != 3 * parked_flows.size() || pending_enq.size() != 0) begin
      @(posedge core_clk);
    end
    feeding = 1'b0;
    sched_enable <= 1'b1;
    waiting = 0;
    while (waiting != parked_flows.size()) begin
      @(posedge core_clk);
      waiting = 0;
      foreach (parked_flows[i]) begin
        if (ungranted[parked_flows[i]].size() == 1 && head_bank[parked_flows[i]][0] == EMPTY
            && head_bank[parked_flows[i]][1] == EMPTY) begin
          waiting++;
        end
      end
    end
    $display("%0d flows parked at cycle %0d, %0d refills held", parked_flows.size(), cycle,
             refill_queue.size());
  endtask

  // Answer the held refills back to back, then send one response for each idle flow
  // A woken flow leaves the parked-flow queue about once per slot, so the queue stays
  // full and flows stay marked for about as long again as the answers took.
  task automatic release_answers();
    foreach (refill_queue[i]) begin
      refill_queue[i].time_due = cycle;
    end
    foreach (idle_flows[i]) begin
      refill_queue.push_back('{cycle, idle_flows[i], 0, UNEXPECTED});
    end
    refused_before = refused;
    refill_min     = 20;
    refill_max     = 60;
  endtask

  initial begin
    logic [31:0] result;
    int          flow;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("head_delay=%d", head_delay)) begin
      head_delay = 3;
    end
    if (!$value$plusargs("accept_delay=%d", accept_delay)) begin
      accept_delay = 4;
    end
    refill_min     = 20;
    refill_max     = 60;
    void'($value$plusargs("refill_min=%d", refill_min));
    void'($value$plusargs("refill_max=%d", refill_max));
    drain_percent  = 100;
    last_drain     = 0;
    backlog_target = 6;
    steady_length  = 0;
    shortest       = 1;
    for (int f = 0; f < 1024; f++) begin
      head_bank[f][0] = EMPTY;
      head_bank[f][1] = EMPTY;
    end

    wait_cycles(5);
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
    wait (init_done);
    $display("init done at cycle %0d, %0d calendar buckets", cycle, CAL_BUCKETS);

    case (test_name)
      "mixed": begin
        // Random flows, weights and lengths, with weight changes under traffic
        for (int i = 0; i < 48; i++) begin
          active_flows.push_back(($urandom % 1024));
        end
        for (int i = 0; i < 8; i++) begin
          configure(2'd0, active_flows[i], 64 + ($urandom % 1024), result);
        end
        configure(2'd1, active_flows[0], 0, result);
        $display("weight read back %0h", result);
        sched_enable <= 1'b1;
        feeding      <= 1'b1;
        wait_cycles(3000);
        // Responses for slots that wait for nothing
        for (int i = 0; i < 6; i++) begin
          int idle;
          idle = 1023 - i;
          foreach (active_flows[j]) begin
            if (active_flows[j] == idle) begin
              idle = 1000 - i;
            end
          end
          refill_queue.push_back('{cycle + 10 * i, idle, i % 2, UNEXPECTED});
        end
        for (int i = 8; i < 24; i++) begin
          configure(2'd0, active_flows[i], 16 + ($urandom % 2048), result);
        end
        wait_cycles(3000);
        drain(20000);
        $display("unexpected responses refused: %0d of 6", refused);
        if (refused != 6) begin
          fail("unexpected responses went missing");
        end
        configure(2'd2, 0, 0, result);
        $display("grant statistic %0d, bench grants %0d", result, grants);
        if (result != 32'(grants)) begin
          fail("grant statistic differs from the grants seen");
        end
      end

      "fastrefill": begin
        // Refills answered as soon as the interface allows, behind the longest head latency
        // A head latency of 6 at the ports (5 here, plus the bench's register) lets an
        // answer for a freed slot arrive before the flow's next release. The request is taken
        // the cycle after the head read and answered 1 to 3 cycles later.
        head_delay   = 5;
        accept_delay = 6;
        refill_min   = 1;
        refill_max   = 3;
        for (int i = 0; i < 48; i++) begin
          active_flows.push_back(($urandom % 1024));
        end
        for (int i = 0; i < 8; i++) begin
          configure(2'd0, active_flows[i], 64 + ($urandom % 1024), result);
        end
        sched_enable <= 1'b1;
        feeding      <= 1'b1;
        wait_cycles(2000);
        drain(20000);
      end

      "churn": begin
        run_churn();
      end

      "hold": begin
        // Refill requests accepted only 300 cycles after their grant, so grants must pause
        accept_delay = 300;
        run_churn();
      end

      "portreset": begin
        // Port reset alone, in mid-traffic, at its minimum length of four port cycles
        for (int i = 0; i < 64; i++) begin
          active_flows.push_back(($urandom % 1024));
        end
        sched_enable  <= 1'b1;
        feeding       <= 1'b1;
        drops_allowed = 1'b1;
        wait_cycles(1500);
        for (int round = 0; round < 3; round++) begin
          @(negedge port_clk);
          port_rst_n <= 1'b0;
          repeat (4) @(negedge port_clk);
          port_rst_n <= 1'b1;
          port_resets++;
          wait_cycles(700 + ($urandom % 100));
        end
        drain_with_drops(6000);
      end

      "corereset": begin
        // Core reset alone in mid-traffic, then traffic again
        for (int i = 0; i < 64; i++) begin
          active_flows.push_back(($urandom % 1024));
        end
        sched_enable <= 1'b1;
        feeding      <= 1'b1;
        wait_cycles(1500 + ($urandom % 20));
        reset_core(32);
        sched_enable <= 1'b1;
        feeding      <= 1'b1;
        wait_cycles(2000);
        drain(20000);
      end

      "fairness": begin
        // Backlogged flows of different weights, two of them clamped
        for (int i = 0; i < 16; i++) begin
          weight_of[i * 61 + 1] = (i < 8) ? 128 : ((i < 14) ? 256 : 4095);
        end
        fair_flows(16, 61);
        backlog_target = 220;
        refill_min     = 4;
        refill_max     = 8;
        feeding        <= 1'b1;
        wait_cycles(7100);
        sched_enable <= 1'b1;
        wait_cycles(200);
        fair_window = 1'b1;
        wait_cycles(2000);
        fair_window = 1'b0;
        // Short cells ask for more than one grant per reinsertion time, which a flow cannot
        // get, so the bound is reported here and checked by the weight runs below.
        check_fairness("16 flows, inverse weights 128, 256 and 4095", 1'b0);
        begin
          int heavy;
          int light;
          heavy = cells_at(128);
          light = cells_at(256);
          if (heavy * 10 < light * 16 || heavy * 10 > light * 24) begin
            fail("service does not follow the weights");
          end
        end
        drain(20000);
      end

      "double": begin
        // Thirty-one flows at inverse weight 256 and one at 128, all cells 64 bytes. The
        // light flows share one bucket and the heavy one lands halfway to their next one.
        for (int i = 0; i < 32; i++) begin
          weight_of[i * 31 + 1] = (i == 5) ? 128 : 256;
        end
        steady_length  = 64;
        fair_flows(32, 31);
        backlog_target = 5;
        drain_percent  = 60;
        refill_min     = 16;
        refill_max     = 16;
        feeding        <= 1'b1;
        wait_cycles(600);
        sched_enable <= 1'b1;
        wait_cycles(300);
        fair_window = 1'b1;
        wait_cycles(3000);
        fair_window = 1'b0;
        check_fairness("32 flows, one at twice the weight", 1'b1);
        begin
          int heavy;
          int light;
          heavy = cells_at(128);
          light = cells_at(256);
          if (heavy * 10 < light * 18 || heavy * 10 > light * 22) begin
            fail("flow 156 does not get twice the share of the others");
          end
        end
        drain(20000);
      end

      "weighted", "longcells": begin
        // Random lengths, inverse weights 128, 256 and 512 and one clamped flow, with the
        // port draining at half rate. Cells held behind the port count in the backlog, so
        // the backlog is deep enough to keep every flow in the calendar. The long-cell run
        // keeps every flow below one grant per reinsertion time.
        for (int i = 0; i < 16; i++) begin
          weight_of[i * 67 + 1] = (i < 5) ? 128 : ((i < 10) ? 256 : ((i < 15) ? 512 : 4000));
        end
        if (test_name == "longcells") begin
          shortest = 64;
        end
        fair_flows(16, 67);
        backlog_target = 24;
        refill_min     = 16;
        refill_max     = 16;
        drain_percent  = 50;
        feeding        <= 1'b1;
        wait_cycles(600);
        sched_enable <= 1'b1;
        wait_cycles(300);
        fair_window = 1'b1;
        wait_cycles(4000);
        fair_window = 1'b0;
        check_fairness($sformatf("16 flows, inverse weights 128 to 4000, cells %0d to 128 bytes",
                                 shortest), 1'b1);
        void'(cells_at(128));
        void'(cells_at(256));
        void'(cells_at(512));
        drain(20000);
      end

      "sustained": begin
        // Sixty-four equal flows with refills 160 cycles after acceptance, so every flow parks
        for (int i = 0; i < 64; i++) begin
          active_flows.push_back((i * 331 + 7) % 1024);
        end
        backlog_target = 10;
        refill_min     = 160;
        refill_max     = 160;
        feeding        <= 1'b1;
        wait_cycles(1400);
        sched_enable <= 1'b1;
        wait_cycles(800);
        measure(1000, 0.977, "sustained, 64 flows, refill 160");
        drain(20000);
      end

      "window": begin
        // One flow, enqueued again in each cycle around its grant and reinsertion
        sched_enable <= 1'b1;
        for (int cells = 1; cells <= 3; cells++) begin
          for (int offset = -4; offset <= 16; offset++) begin
            int seen_grant;
            for (int i = 0; i < cells; i++) begin
              manual_due.push_back(cycle + 1 + i);
              manual_flow.push_back(77);
            end
            seen_grant = last_grant.exists(77) ? last_grant[77] : -1;
            while (!last_grant.exists(77) || last_grant[77] == seen_grant) begin
              @(posedge core_clk);
            end
            manual_due.push_back(last_grant[77] + offset < cycle + 1 ? cycle + 1
                                                                    : last_grant[77] + offset);
            manual_flow.push_back(77);
            wait_cycles(60 + 30 * cells);
            if (undeparted[77].size() != 0) begin
              fail($sformatf("flow 77 stuck with %0d cells, %0d cached, offset %0d", undeparted[77].size(),
                             cells, offset));
              undeparted[77].delete();
              ungranted[77].delete();
            end
          end
        end
        drain(2000);
      end

      "bucket": begin
        // Sixteen flows, one per bucket, each stepping sixteen buckets per cell
        for (int i = 0; i < 16; i++) begin
          active_flows.push_back(i * 37 + 5);
          first_length[i * 37 + 5] = 4 * (i + 1);
        end
        steady_length  = 64;
        backlog_target = 24;
        refill_min     = 16;
        refill_max     = 30;
        feeding        <= 1'b1;
        wait_cycles(900);
        sched_enable <= 1'b1;
        wait_cycles(200);
        measure(600, 0.977, "one flow per bucket");
        drain(20000);
      end

      "backlog": begin
        // Many flows backlogged over all banks
        for (int i = 0; i < 96; i++) begin
          active_flows.push_back((i * 211 + 3) % 1024);
        end
        backlog_target = 8;
        feeding        <= 1'b1;
        wait_cycles(1700);
        sched_enable <= 1'b1;
        wait_cycles(200);
        measure(800, 0.977, "backlogged flows");
        drain(20000);
      end

      "onebank": begin
        // Every flow in bank 0
        flow = 0;
        while (active_flows.size() < 32) begin
          if (bank_of(flow) == 0) begin
            active_flows.push_back(flow);
          end
          flow += 3;
        end
        backlog_target = 12;
        feeding        <= 1'b1;
        wait_cycles(900);
        sched_enable <= 1'b1;
        wait_cycles(200);
        measure(600, 0.45, "one descriptor bank");
        drain(30000);
      end

      "finetags": begin
        // Eight flows of 64-byte cells at inverse weight 1, two in each descriptor bank,
        // so that each cell moves a tag by 64 units and only its low bits change. A flow's
        // row is often still in its bank's write queue when it is read again, and the
        // fairness bound then holds only if the queue returns every tag bit.
        flow = 5;
        while (weight_of.num() < 8) begin
          if (bank_of(flow) == weight_of.num() % 4) begin
            weight_of[flow] = 1;
          end
          flow += 7;
        end
        steady_length = 64;
        drain_percent = 50;
        foreach (weight_of[f]) begin
          active_flows.push_back(f);
          configure(2'd0, f, weight_of[f], result);
          fair_sum[f]   = 0;
          fair_max[f]   = 64 * weight_of[f];
          fair_cells[f] = 0;
          fair_dry[f]   = 0;
        end
        foreach (fair_sum[a]) begin
          foreach (fair_sum[b]) begin
            fair_spread[a][b] = 0;
          end
        end
        backlog_target = 24;
        refill_min     = 16;
        refill_max     = 16;
        feeding        <= 1'b1;
        wait_cycles(600);
        sched_enable <= 1'b1;
        wait_cycles(300);
        fair_window = 1'b1;
        wait_cycles(16000);
        fair_window = 1'b0;
        check_fairness("8 flows in 4 banks, 64 units per cell", 1'b1);
        void'(cells_at(1));
        drain(20000);
      end

      "activate": begin
        // Bursts of enqueues to idle flows while 64 backlogged flows take every insert slot,
        // so that activations wait and the enqueues sent in the 3-cycle skid fill the queue
        for (int i = 0; i < 64; i++) begin
          active_flows.push_back((i * 211 + 3) % 1024);
        end
        backlog_target = 8;
        feeding        <= 1'b1;
        wait_cycles(1700);
        sched_enable <= 1'b1;
        wait_cycles(200);
        for (int i = 0; i < 20; i++) begin
          burst_enqueue(12);
          wait_cycles(100);
        end
        $display("20 bursts of 12 enqueues to idle flows sent");
        drain(20000);
      end

      "weightwait": begin
        // Sixteen backlogged flows in descriptor bank 0 keep it above its access mark, while
        // weight writes and reads to those flows must each finish within the bound below
        flow = 0;
        while (active_flows.size() < 16) begin
          if (bank_of(flow) == 0) begin
            active_flows.push_back(flow);
          end
          flow += 3;
        end
        backlog_target = 12;
        feeding        <= 1'b1;
        wait_cycles(900);
        sched_enable <= 1'b1;
        wait_cycles(200);

        // Check the count on a no-operation, which takes exactly 2 cycles
        timed_command(2'd3, 0, 0, result);
        if (longest_command != 2) begin
          fail($sformatf("no-operation took %0d cycles", longest_command));
        end

        // Write and read back weights under traffic
        for (int i = 0; i < 40 && errors == 0; i++) begin
          int target;
          int value;
          wait_cycles(20 + ($urandom % 30));
          target = active_flows[$urandom % active_flows.size()];
          value  = 256 + ($urandom % 64);
          timed_command(2'd0, target, value, result);
          if (errors != 0) begin
            break;
          end
          timed_command(2'd1, target, 0, result);
          if (result[11:0] != 12'(value)) begin
            fail($sformatf("flow %0d reads inverse weight %0d after a write of %0d", target,
                           result[11:0], value));
          end
        end
        $display("longest weight command %0d cycles, bound %0d", longest_command, COMMAND_BOUND);
        drain(30000);
      end

      "wakestorm": begin
        // Two thirds of the flows park on refills held back, and their answers come one per
        // cycle. Responses for the idle third follow while woken flows are still queued and
        // marked, and must be refused without waking anyone. Each third is idle once.
        for (int round = 0; round < 3; round++) begin
          sched_enable <= 1'b0;
          wait_cycles(10);
          split_flows(round);
          park_all();
          release_answers();
          drain(20000);
          while (refill_queue.size() != 0 || rsp_pending.size() != 0) begin
            @(posedge core_clk);
          end
          $display("round %0d: %0d of %0d responses for idle flows refused", round,
                   refused - refused_before, idle_flows.size());
          if (refused - refused_before != idle_flows.size()) begin
            fail("responses for idle flows went missing");
          end
          if (errors != 0) begin
            break;
          end
        end
      end

      // Built only with the FIFO check that run.sh binds into the design
`ifdef RESET_EDGE_CHECK
      "resetedge": begin
        // A port reset and a core reset, each asserted just before a rising edge of its
        // own clock, while the FIFO checks watch every reset input of the departure FIFO
        reset_check_pkg::enabled = 1'b1;
        for (int i = 0; i < 64; i++) begin
          active_flows.push_back(($urandom % 1024));
        end
        sched_enable  <= 1'b1;
        feeding       <= 1'b1;
        drops_allowed = 1'b1;
        wait_cycles(1000);
        @(posedge port_clk);
        #(2 * PORT_HALF - 20);
        port_rst_n = 1'b0;
        repeat (4) @(negedge port_clk);
        port_rst_n <= 1'b1;
        port_resets++;
        wait_cycles(700);
        drain_with_drops(4000);
        drops_allowed = 1'b0;
        reset_core(32, 30);
        sched_enable <= 1'b1;
        feeding      <= 1'b1;
        wait_cycles(1000);
        drain(20000);
      end
`endif

      "idle": begin
        // No traffic, for measuring simulation speed
        sched_enable <= 1'b1;
        wait_cycles(40000);
        $display("idle for 40000 core cycles");
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

`ifdef RESET_EDGE_CHECK
    if (reset_check_pkg::violations != 0) begin
      fail($sformatf("%0d reset changes at the departure FIFO fell between edges of its clock",
                     reset_check_pkg::violations));
    end
`endif

    if (errors == 0) begin
      $display("PASS %s", test_name);
      $display("BENCH PASS");
    end else begin
      $display("FAIL %s with %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2 * CORE_HALF * 200000);
    $display("FAIL %s: watchdog", test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

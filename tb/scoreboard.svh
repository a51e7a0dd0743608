// Scoreboard and reference model

class Scoreboard;

  typedef struct {
    logic [37:0]     desc;
    int              buffer;
    int              serial;
    bit              lossable;
    int              epoch;
    longint unsigned enq_cycle;
  } cell_t;

  cell_t           expected [ALL_FLOWS][$];
  int              winv [ALL_FLOWS];
  int              winv_before [ALL_FLOWS];
  int              max_length [ALL_FLOWS];
  longint unsigned enqueued_cells;
  longint unsigned departed [PORTS];
  longint unsigned departed_flow [ALL_FLOWS];
  longint unsigned lost [PORTS];
  longint unsigned lost_since_mark [PORTS];
  longint unsigned settle_cycle [PORTS];
  longint unsigned last_departure_cycle [PORTS];
  int              core_epoch;

  // Fairness between backlogged flows of one port
  bit              fair_on [PORTS];
  int              fair_flows [PORTS][$];
  longint          service [ALL_FLOWS];
  longint          inc_max [ALL_FLOWS];
  longint          pair_max [PORTS][int];
  longint          pair_min [PORTS][int];
  longint          worst_ratio_milli [PORTS];
  longint          window_ratio_milli [PORTS];
  longint unsigned fair_checks;

  int              trace_flow = -1;

  function new();
    void'($value$plusargs("trace_flow=%d", trace_flow));
    for (int g = 0; g < ALL_FLOWS; g++) begin
      winv[g] = 'h100;
      winv_before[g] = 'h100;
    end
  endfunction

  function void enqueued(int flow, logic [37:0] desc, int buffer, int cell_serial);
    cell_t entry;
    entry.desc      = desc;
    entry.buffer    = buffer;
    entry.serial    = cell_serial;
    entry.lossable  = 0;
    entry.epoch     = core_epoch;
    entry.enq_cycle = core_cycle;
    expected[flow].push_back(entry);
    if (flow == trace_flow) begin
      tb_note($sformatf("trace: flow %0d enqueued desc %010h, %0d held", flow, desc, expected[flow].size()));
    end
    enqueued_cells++;
    if (desc_length(desc) > max_length[flow]) begin
      max_length[flow] = desc_length(desc);
    end
  endfunction

  // Check one departure against the flow's queue
  function void departure(int port, logic [47:0] word);
    int flow;
    int match;
    logic [37:0] desc;

    flow = port * FLOWS + int'(word[9:0]);
    desc = word[47:10];
    departed[port]++;
    departed_flow[flow]++;
    if (flow == trace_flow) begin
      tb_note($sformatf("trace: flow %0d departed desc %010h", flow, desc));
    end
    last_departure_cycle[port] = core_cycle;

    // Find the cell, skipping only cells that a reset may have dropped
    match = -1;
    for (int k = 0; k < expected[flow].size(); k++) begin
      if (expected[flow][k].desc == desc) begin
        match = k;
        break;
      end
      if (!expected[flow][k].lossable) begin
        break;
      end
    end

    if (match < 0) begin
      if (expected[flow].size() == 0) begin
        tb_error($sformatf("port %0d: departure of flow %0d desc %010h, but the flow holds no cell",
                           port, word[9:0], desc));
      end else begin
        tb_error($sformatf("port %0d: departure of flow %0d desc %010h, expected desc %010h (%0d cells queued)",
                           port, word[9:0], desc, expected[flow][0].desc, expected[flow].size()));
      end
      return;
    end

    // Nothing from before a core reset may leave once the port side has been flushed
    if (expected[flow][match].epoch != core_epoch && $realtime > core_reset_time + STRAGGLER_NS) begin
      tb_error($sformatf("port %0d: stale cell of flow %0d (desc %010h) left %0.2f ns after a core reset",
                         port, word[9:0], desc, $realtime - core_reset_time));
    end

    for (int k = 0; k < match; k++) begin
      bm.free_cell(expected[flow][0].buffer, expected[flow][0].serial);
      void'(expected[flow].pop_front());
      lost[port]++;
      lost_since_mark[port]++;
    end
    bm.free_cell(expected[flow][0].buffer, expected[flow][0].serial);
    void'(expected[flow].pop_front());

    // Cells behind a departure after the reset has settled can no longer be lost
    if (core_cycle >= settle_cycle[port]) begin
      for (int k = 0; k < expected[flow].size(); k++) begin
        expected[flow][k].lossable = 0;
      end
    end

    if (fair_on[port]) begin
      fairness_step(port, flow, desc);
    end
  endfunction

  // A reset may drop cells of these flows that were granted but had not left
  function void mark_port_lossable(int port, longint unsigned settle);
    for (int g = port * FLOWS; g < (port + 1) * FLOWS; g++) begin
      for (int k = 0; k < expected[g].size(); k++) begin
        expected[g][k].lossable = 1;
      end
    end
    settle_cycle[port] = settle;
    lost_since_mark[port] = 0;
  endfunction

  // Core reset: every cell held is gone
  function void core_reset();
    for (int port = 0; port < PORTS; port++) begin
      mark_port_lossable(port, core_cycle + 1000000);
    end
    core_epoch++;
    core_reset_time = $realtime;
  endfunction

  function int lossable_left(int port);
    int total;
    total = 0;
    for (int g = port * FLOWS; g < (port + 1) * FLOWS; g++) begin
      foreach (expected[g][k]) begin
        if (expected[g][k].lossable) total++;
      end
    end
    return total;
  endfunction

  function int backlog(int flow);
    return expected[flow].size();
  endfunction

  function int port_backlog(int port);
    int total;
    total = 0;
    for (int g = port * FLOWS; g < (port + 1) * FLOWS; g++) begin
      total += expected[g].size();
    end
    return total;
  endfunction

  // Count cells that must still leave
  function int owed(int port);
    int total;
    total = 0;
    for (int g = port * FLOWS; g < (port + 1) * FLOWS; g++) begin
      for (int k = 0; k < expected[g].size(); k++) begin
        if (!expected[g][k].lossable) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  // Report flows still owed cells
  function void report_owed(int port);
    int shown;
    shown = 0;
    for (int g = port * FLOWS; g < (port + 1) * FLOWS; g++) begin
      if (expected[g].size() > 0 && !expected[g][0].lossable && shown < 6) begin
        shown++;
        tb_error($sformatf("port %0d: flow %0d never sent %0d entry(s), oldest desc %010h enqueued at core cycle %0d",
                           port, g % FLOWS, expected[g].size(), expected[g][0].desc, expected[g][0].enq_cycle));
      end
    end
  endfunction

  // Drop and free the cells that a reset removed
  function void forget_lossable();
    for (int port = 0; port < PORTS; port++) begin
      settle_cycle[port] = core_cycle;
    end
    for (int g = 0; g < ALL_FLOWS; g++) begin
      while (expected[g].size() > 0 && expected[g][0].lossable) begin
        bm.free_cell(expected[g][0].buffer, expected[g][0].serial);
        void'(expected[g].pop_front());
      end
    end
  endfunction

  function longint increment(int flow, logic [37:0] desc);
    longint product;
    product = longint'(desc_length(desc)) * winv[flow];
    return (product < INC_CLAMP) ? product : INC_CLAMP;
  endfunction

  // Fairness: flows i and j backlogged over an interval differ in service by at most
  // inc_max(i) + inc_max(j) + 2 bucket widths. The spread of service(i) - service(j)
  // since the window opened covers every interval inside it, and the largest increment
  // seen since then bounds that of any such interval.
  function void fairness_start(int port, int flows [$]);
    fair_flows[port] = flows;
    pair_max[port].delete();
    pair_min[port].delete();
    // Start from the largest increment the flow can have carried into the window
    foreach (flows[k]) begin
      longint start_inc;
      start_inc = longint'(max_length[flows[k]]) * ((winv[flows[k]] > winv_before[flows[k]]) ? winv[flows[k]] : winv_before[flows[k]]);
      service[flows[k]] = 0;
      inc_max[flows[k]] = (start_inc < INC_CLAMP) ? start_inc : INC_CLAMP;
    end
    window_ratio_milli[port] = 0;
    fair_on[port] = 1;
  endfunction

  function void fairness_stop(int port);
    fair_on[port] = 0;
  endfunction

  function void fairness_step(int port, int flow, logic [37:0] desc);
    int index;
    longint diff;
    longint bound;
    longint spread;
    int key;

    index = -1;
    foreach (fair_flows[port][k]) begin
      if (fair_flows[port][k] == flow) begin
        index = k;
      end
    end
    if (index < 0) begin
      return;
    end
    service[flow] += increment(flow, desc);
    if (increment(flow, desc) > inc_max[flow]) begin
      inc_max[flow] = increment(flow, desc);
    end

    foreach (fair_flows[port][k]) begin
      int other;
      other = fair_flows[port][k];
      if (other == flow) begin
        continue;
      end
      if (expected[other].size() == 0 || expected[flow].size() == 0) begin
        tb_error($sformatf("fairness check cannot run: port %0d flow %0d or %0d ran empty",
                           port, flow % FLOWS, other % FLOWS));
      end
      key = (index < k) ? index * 256 + k : k * 256 + index;
      diff = (index < k) ? service[flow] - service[other] : service[other] - service[flow];
      if (!pair_max[port].exists(key)) begin
        pair_max[port][key] = 0;
        pair_min[port][key] = 0;
      end
      if (diff > pair_max[port][key]) pair_max[port][key] = diff;
      if (diff < pair_min[port][key]) pair_min[port][key] = diff;
      spread = pair_max[port][key] - pair_min[port][key];
      bound = inc_max[flow] + inc_max[other] + 2 * BUCKET_UNITS;
      fair_checks++;
      if (spread * 1000 / bound > worst_ratio_milli[port]) begin
        worst_ratio_milli[port] = spread * 1000 / bound;
      end
      if (spread * 1000 / bound > window_ratio_milli[port]) begin
        window_ratio_milli[port] = spread * 1000 / bound;
      end
      if (spread > bound) begin
        tb_error($sformatf("port %0d: fairness bound broken between flows %0d (winv %0d) and %0d (winv %0d): spread %0d > bound %0d units",
                           port, flow % FLOWS, winv[flow], other % FLOWS, winv[other], spread, bound));
      end
    end
  endfunction

endclass

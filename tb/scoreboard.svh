// Scoreboard and reference model

// Granted cells that one port can hold before its departure pins: release queue and
// in-flight entries 16, departure FIFO 16, partition and top output registers 2, and two
// more for pipeline registers that the documents do not count
localparam int DEPARTURE_PATH_CELLS = 36;

// Cells taken at the pins that the partition may not have counted yet: the pending queue
// of 16, which keeps 3 entries for words on their way, and 3 more as margin
localparam int ENQUEUE_PATH_CELLS = 19;

// A flow is back in the calendar 12 cycles after its grant, and grants are at least a slot
// apart, so a flow granted 7 or more grants ago is in the calendar unless it is parked
localparam int IN_FLIGHT_GRANTS = 6;

// A partition accepts an answer 3 cycles after it is taken at the pins, and releases a
// departure at least 9 cycles after its grant, taking the new head cell as arrived if it
// was accepted by then. An answer taken up to 6 cycles after the grant never parks the flow.
localparam int PARK_AFTER_GRANT = 6;

// The partition raises grant_valid 2 cycles after its grant, and never before the head
// cell's answer is decided on rsp_dec_valid, 4 cycles after the pins
localparam int HEAD_DECIDED = 2;

localparam longint CALENDAR_UNITS = longint'(CAL_BUCKETS) * BUCKET_UNITS;
localparam longint NEVER = 64'sh1000_0000_0000_0000;
localparam int     GRANT_RING = 1024;
localparam int     RUN_SCAN = 256;

// Points of one pair of flows since its interval began
class PairHistory;
  longint difference [$];
  longint lag_first [$];
  longint lag_second [$];
  longint grant [$];
  longint cycle [$];

  function void clear();
    difference.delete();
    lag_first.delete();
    lag_second.delete();
    grant.delete();
    cycle.delete();
  endfunction
endclass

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
  longint unsigned departure_rank [ALL_FLOWS];  // port's departure count at the flow's last cell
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
  PairHistory      pairs [PORTS][int];
  longint          worst_ratio_milli [PORTS];
  longint          window_ratio_milli [PORTS];
  longint unsigned fair_checks;
  longint unsigned intervals_ended [PORTS];
  longint          lag_term_max [PORTS];
  string           worst_pair [PORTS];

  // Tag model of tracked ports, in unwrapped units. Every tag is kept as a range, which
  // is exact unless a weight change or a possibly idle flow makes it uncertain.
  bit              tags_wanted [PORTS];
  bit              tags_on [PORTS];
  longint unsigned tags_start_cycle [PORTS];
  longint          grants_seen [PORTS];
  int              port_flows [PORTS][$];
  bit              known [ALL_FLOWS];
  longint          tag_low [ALL_FLOWS];
  longint          tag_high [ALL_FLOWS];
  longint          last_grant [ALL_FLOWS];
  bit              maybe_idle [ALL_FLOWS];
  bit              maybe_parked [ALL_FLOWS];
  longint          grant_floor [PORTS];
  longint          parks_possible [PORTS];
  longint          bucket_low_max [PORTS];
  longint          bucket_high_max [PORTS];
  longint          tag_bucket_max [PORTS];
  longint          v_low [PORTS];
  longint          v_high [PORTS];
  int              ring_flow [PORTS][GRANT_RING];
  longint          ring_previous [PORTS][GRANT_RING];
  longint          ring_least_tag [PORTS][GRANT_RING];
  longint          ring_v_high [PORTS][GRANT_RING];
  longint unsigned ring_cycle [PORTS][GRANT_RING];
  longint unsigned accept_cycles [ALL_FLOWS][$];
  longint          v_gap_max [PORTS];
  longint          v_gap_sum [PORTS];
  longint          v_gap_count [PORTS];
  longint          scan_fallbacks [PORTS];

  // Weights that a departure may still use while a write is on its way
  int              weight_low [ALL_FLOWS];
  int              weight_high [ALL_FLOWS];
  bit              weight_open [ALL_FLOWS];
  longint          weight_settle [ALL_FLOWS];

  int              trace_flow = -1;

  function new();
    void'($value$plusargs("trace_flow=%d", trace_flow));
    for (int g = 0; g < ALL_FLOWS; g++) begin
      winv[g] = 'h100;
      winv_before[g] = 'h100;
      weight_low[g] = 'h100;
      weight_high[g] = 'h100;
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
    if (tags_on[flow / FLOWS]) begin
      accept_cycles[flow].push_back(core_cycle);
      if (!known[flow]) begin
        known[flow] = 1;
        maybe_idle[flow] = 1;
        port_flows[flow / FLOWS].push_back(flow);
      end
    end
    if (desc_length(desc) > max_length[flow]) begin
      max_length[flow] = desc_length(desc);
    end
  endfunction

  // Check one departure against the flow's queue
  function void departure(int port, logic [47:0] word);
    int flow;
    int match;
    int departing_buffer;
    int next_buffer;
    longint head_answer;
    logic [37:0] desc;

    flow = port * FLOWS + int'(word[9:0]);
    desc = word[47:10];
    departed[port]++;
    departed_flow[flow]++;
    departure_rank[flow] = departed[port];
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
    departing_buffer = expected[flow][0].buffer;
    head_answer = bm.refilled[departing_buffer] ? bm.answer_taken[departing_buffer] : -NEVER;
    bm.free_cell(expected[flow][0].buffer, expected[flow][0].serial);
    void'(expected[flow].pop_front());
    next_buffer = (expected[flow].size() > 0) ? expected[flow][0].buffer : -1;

    // Cells behind a departure after the reset has settled can no longer be lost
    if (core_cycle >= settle_cycle[port]) begin
      for (int k = 0; k < expected[flow].size(); k++) begin
        expected[flow][k].lossable = 0;
      end
    end

    if (tags_on[port]) begin
      tag_step(port, flow, desc, head_answer, next_buffer);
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
      tags_on[port] = 0;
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

  //--------------------------------------------------------------------------
  // Weight writes under traffic

  // A departure granted before the write reaches the partition may use either value
  function void weight_written(int flow, int value);
    if (expected[flow].size() > 0 || queued[flow] > 0 || weight_open[flow]) begin
      weight_open[flow] = 1;
      weight_settle[flow] = NEVER;
      if (value < weight_low[flow]) weight_low[flow] = value;
      if (value > weight_high[flow]) weight_high[flow] = value;
    end else begin
      weight_low[flow] = value;
      weight_high[flow] = value;
    end
  endfunction

  // Departures granted after the read-back use the new value. Those granted before it
  // can still be in the departure path, so the weight is settled only behind them.
  function void weight_read_back(int flow);
    if (weight_open[flow] && weight_settle[flow] == NEVER) begin
      weight_settle[flow] = longint'(departed[flow / FLOWS]) + DEPARTURE_PATH_CELLS;
    end
  endfunction

  function bit weight_settled(int flow);
    if (weight_open[flow] && longint'(departed[flow / FLOWS]) > weight_settle[flow]) begin
      weight_open[flow] = 0;
      weight_low[flow] = winv[flow];
      weight_high[flow] = winv[flow];
    end
    return !weight_open[flow];
  endfunction

  function longint clamp_increment(longint length, int weight);
    return (length * weight < INC_CLAMP) ? length * weight : INC_CLAMP;
  endfunction

  //--------------------------------------------------------------------------
  // Tag model

  function longint bucket_start(longint units);
    return (units >>> 10) <<< 10;
  endfunction

  function void track_tags(int port);
    tags_wanted[port] = 1;
  endfunction

  // Start the model of the given ports, stopped since the init sweep, which leaves V and
  // every tag at 0. Every flow holding cells now was activated at 0 and waits in bucket 0.
  function void start_tags(logic [PORTS-1:0] ports);
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port] || !tags_wanted[port] || tags_on[port]) continue;
      if (departed[port] != 0) begin
        tb_error($sformatf("tag model of port %0d must start before the port has sent a cell", port));
        continue;
      end
      tags_on[port] = 1;
      tags_start_cycle[port] = core_cycle;
      grants_seen[port] = 0;
      grant_floor[port] = 0;
      v_low[port] = 0;
      v_high[port] = 0;
      bucket_low_max[port] = 0;
      bucket_high_max[port] = 0;
      tag_bucket_max[port] = 0;
      for (int g = port * FLOWS; g < (port + 1) * FLOWS; g++) begin
        if (expected[g].size() > 0) begin
          known[g] = 1;
          maybe_idle[g] = 0;
          maybe_parked[g] = 0;
          last_grant[g] = -NEVER;
          tag_low[g] = 0;
          tag_high[g] = 0;
          port_flows[port].push_back(g);
        end
      end
    end
  endfunction

  // Upper bound of V when this grant was made, from earlier grants only.
  // V is the bucket of a flow that a grant serves while V stays there (forward grant); a
  // flow that V passed in flight is granted from the head of V's bucket (lagging grant).
  // Either an earlier grant served V's bucket, and the largest bucket granted so far bounds
  // V, or every grant since V moved there was lagging. V moved after some grant e to the
  // nearest occupied bucket, so it is at most the bucket of any flow that was surely in
  // the calendar then, and the flows granted after e were in flight when it moved. The
  // pins cannot tell a forward grant from a lagging one, so every e that fits is taken.
  function longint v_bound_at(int port);
    longint grant;
    longint bound;
    longint least_previous;
    longint e;
    longint lowest;
    bit     activations;
    bit     finished;
    int     in_run [int];

    grant = grants_seen[port];
    bound = bucket_high_max[port];
    lowest = (grant - 1 - RUN_SCAN > 0) ? grant - 1 - RUN_SCAN : 0;

    // A valid run holds only the flows granted in the IN_FLIGHT_GRANTS + 1 grants up to e,
    // unless an activation let a flow out of the calendar
    activations = 0;
    for (longint m = lowest; m < grant; m++) begin
      if (ring_previous[port][m % GRANT_RING] == NEVER) activations = 1;
    end

    least_previous = NEVER;
    finished = 0;
    for (e = grant - 1; e >= grant - 1 - RUN_SCAN; e--) begin
      if (e < grant - 1) begin
        in_run[ring_flow[port][(e + 1) % GRANT_RING]] = 1;
        if (ring_previous[port][(e + 1) % GRANT_RING] < least_previous) begin
          least_previous = ring_previous[port][(e + 1) % GRANT_RING];
        end
      end
      if (least_previous == -NEVER || e < 0 || (!activations && in_run.num() > IN_FLIGHT_GRANTS + 1)) begin
        finished = 1;
        break;
      end
      if (least_previous < e - IN_FLIGHT_GRANTS) continue;
      if (ring_least_tag[port][e % GRANT_RING] > bound) bound = ring_least_tag[port][e % GRANT_RING];
    end

    // Bound a move before the scan by V at the scan's first grant
    if (!finished) begin
      scan_fallbacks[port]++;
      if (ring_v_high[port][(grant - 1 - RUN_SCAN) % GRANT_RING] > bound) bound = ring_v_high[port][(grant - 1 - RUN_SCAN) % GRANT_RING];
    end

    // V only moves to the bucket of a tag inserted ahead of it
    if (tag_bucket_max[port] < bound) bound = tag_bucket_max[port];
    return bound;
  endfunction

  function void tag_step(int port, int flow, logic [37:0] desc, longint head_answer, int next_buffer);
    longint grant;
    int     slot;
    longint v_bound;
    longint start_low;
    longint start_high;
    longint length;
    longint after_reinsert;
    longint least;
    longint unsigned oldest;
    longint held;

    grant = grants_seen[port];
    slot = int'(grant % GRANT_RING);
    if (!known[flow]) begin
      known[flow] = 1;
      maybe_idle[flow] = 1;
      port_flows[port].push_back(flow);
    end

    v_bound = v_bound_at(port);
    start_low = tag_low[flow];
    start_high = tag_high[flow];
    if (maybe_idle[flow]) begin

      // An activation starts at V when V has passed the old tag
      if (v_bound > start_high) start_high = v_bound;
    end else begin

      // Restart at V a tag that V has passed by a calendar turn or more
      // The lag window keeps a tag only while V has passed it by less than a turn. A flow
      // whose increments stay short of V's advance over its reinsertions loses more each
      // round until its tag goes stale, so the tag does not bound V from below.
      if (tag_high[flow] + CALENDAR_UNITS <= bucket_low_max[port]) begin
        start_low = bucket_low_max[port];
        start_high = v_bound;
      end else if (tag_low[flow] + CALENDAR_UNITS <= v_bound && v_bound > start_high) begin
        start_high = v_bound;
      end

      // V moved on while the flow was back in the calendar, so it went back ahead of V
      // A flow that may have parked can have been passed while it waited.
      after_reinsert = last_grant[flow] + IN_FLIGHT_GRANTS;
      if (!maybe_parked[flow] && last_grant[flow] != -NEVER && after_reinsert <= grant - 1 && grant - after_reinsert < GRANT_RING
          && bucket_low_max[port] > ring_v_high[port][after_reinsert % GRANT_RING]) begin
        if (bucket_low_max[port] > start_low) start_low = bucket_low_max[port];
      end
    end

    // A grant is served from V's bucket or from behind V
    if (start_high > v_bound + BUCKET_UNITS - 1) start_high = v_bound + BUCKET_UNITS - 1;
    if (start_low > start_high) begin
      tb_error($sformatf("port %0d: tag model has no start tag for flow %0d at grant %0d (range %0d to %0d)",
                         port, flow % FLOWS, grant, start_low, start_high));
      start_high = start_low;
    end

    length = desc_length(desc);
    void'(weight_settled(flow));
    tag_low[flow] = start_low + clamp_increment(length, weight_open[flow] ? weight_low[flow] : winv[flow]);
    tag_high[flow] = start_high + clamp_increment(length, weight_open[flow] ? weight_high[flow] : winv[flow]);
    if (bucket_start(start_low) > bucket_low_max[port]) bucket_low_max[port] = bucket_start(start_low);
    if (bucket_start(start_high) > bucket_high_max[port]) bucket_high_max[port] = bucket_start(start_high);
    if (bucket_start(tag_high[flow]) > tag_bucket_max[port]) tag_bucket_max[port] = bucket_start(tag_high[flow]);
    v_low[port] = bucket_low_max[port];
    v_high[port] = v_bound;
    if (v_bound < v_low[port]) begin
      tb_error($sformatf("port %0d: tag model bounds V at grant %0d from above by %0d, below its lower bound %0d",
                         port, grant, v_bound, v_low[port]));
    end
    if (flow == trace_flow) begin
      tb_note($sformatf("trace: flow %0d grant %0d, start %0d to %0d, tag %0d to %0d, V %0d to %0d",
                        flow, grant, start_low, start_high, tag_low[flow], tag_high[flow], v_low[port], v_bound));
    end

    ring_flow[port][slot] = flow;
    ring_previous[port][slot] = (maybe_idle[flow] || maybe_parked[flow]) ? NEVER : last_grant[flow];
    ring_v_high[port][slot] = v_bound;
    ring_cycle[port][slot] = core_cycle;
    last_grant[flow] = grant;
    maybe_idle[flow] = 0;

    // Count the ungranted cells the partition held after this grant, at the least. The
    // grant was made after the departure DEPARTURE_PATH_CELLS grants earlier left the
    // pins, so only cells taken before that had surely reached the enqueue path.
    oldest = (grant >= DEPARTURE_PATH_CELLS) ? ring_cycle[port][(grant - DEPARTURE_PATH_CELLS) % GRANT_RING]
                                             : tags_start_cycle[port];
    while (accept_cycles[flow].size() > 0 && accept_cycles[flow][0] < oldest) void'(accept_cycles[flow].pop_front());
    held = longint'(expected[flow].size()) - accept_cycles[flow].size() - ENQUEUE_PATH_CELLS;
    if (held < 1) maybe_idle[flow] = 1;

    // Bound the grant's cycle from below: grants are a slot apart, come after the departure
    // that the departure path's capacity puts before them, and never before the head cell's
    // answer is decided. Then take the flow as parked unless the answer for its new head
    // cell was taken early enough. It stays out of the calendar for the model until its next
    // grant, because the pins do not show when a parked flow is inserted.
    grant_floor[port] = grant_floor[port] + 2;
    if (oldest > grant_floor[port]) grant_floor[port] = oldest;
    if (head_answer + HEAD_DECIDED > grant_floor[port]) grant_floor[port] = head_answer + HEAD_DECIDED;
    maybe_parked[flow] = 0;
    if (next_buffer >= 0 && bm.refilled[next_buffer]
        && bm.answer_taken[next_buffer] > grant_floor[port] + PARK_AFTER_GRANT) begin
      maybe_parked[flow] = 1;
      parks_possible[port]++;
    end
    if ($test$plusargs("trace_parks") && tags_wanted[port]) begin
      tb_note($sformatf("trace: port %0d grant %0d flow %0d floor %0d parked %0d", port, grant, flow % FLOWS,
                        grant_floor[port], maybe_parked[flow]));
    end

    // Lowest bucket among the flows surely in the calendar
    least = NEVER;
    foreach (port_flows[port][k]) begin
      int other;
      other = port_flows[port][k];
      if (!maybe_idle[other] && !maybe_parked[other] && last_grant[other] <= grant - IN_FLIGHT_GRANTS - 1 && bucket_start(tag_high[other]) < least) begin
        least = bucket_start(tag_high[other]);
      end
    end
    ring_least_tag[port][slot] = least;

    if (fair_on[port] && v_bound < v_low[port] + CALENDAR_UNITS) begin
      if (v_bound - v_low[port] > v_gap_max[port]) v_gap_max[port] = v_bound - v_low[port];
      v_gap_sum[port] += v_bound - v_low[port];
      v_gap_count[port]++;
    end
    grants_seen[port]++;
  endfunction

  // Without a tag model only a flow with no cell left at all is known to have run empty
  function bit may_be_empty(int flow);
    return tags_on[flow / FLOWS] ? maybe_idle[flow] : (expected[flow].size() == 0);
  endfunction

  // Never below the flow's lag, because V is bounded from above and the tag from below
  function longint lag_bound(int flow);
    int port;
    port = flow / FLOWS;
    if (!tags_on[port] || v_high[port] <= tag_low[flow]) return 0;
    return v_high[port] - tag_low[flow];
  endfunction

  //--------------------------------------------------------------------------
  // Fairness

  // Flows i and j backlogged in the partition over an interval differ in service by at most
  // inc_max(i) + inc_max(j) + 2 bucket widths + lag(i) + lag(j), where a lag is the larger
  // of the flow's lags at the two ends. Each pair keeps the service difference and both lags
  // at every point since its interval began, and each new point is checked against all of
  // them. The largest increment since the window opened bounds that of any interval in it.
  // An interval ends where one of the two flows may have held no ungranted cell.
  function void fairness_start(int port, int flows [$]);
    fair_flows[port] = flows;
    pairs[port].delete();
    if (!tags_on[port]) begin
      tb_note($sformatf("port %0d has no tag model, so the fairness bound has no lag terms", port));
    end

    // Start from the largest increment the flow can have carried into the window
    foreach (flows[k]) begin
      longint start_inc;
      start_inc = longint'(max_length[flows[k]]) * ((winv[flows[k]] > winv_before[flows[k]]) ? winv[flows[k]] : winv_before[flows[k]]);
      service[flows[k]] = 0;
      inc_max[flows[k]] = (start_inc < INC_CLAMP) ? start_inc : INC_CLAMP;
    end
    foreach (flows[i]) begin
      for (int j = i + 1; j < flows.size(); j++) begin
        PairHistory history;
        history = new();
        if (!may_be_empty(flows[i]) && !may_be_empty(flows[j])) begin
          history.difference.push_back(0);
          history.lag_first.push_back(lag_bound(flows[i]));
          history.lag_second.push_back(lag_bound(flows[j]));
          history.grant.push_back(grants_seen[port] - 1);
          history.cycle.push_back(core_cycle);
        end
        pairs[port][i * 256 + j] = history;
      end
    end
    window_ratio_milli[port] = 0;
    fair_on[port] = 1;
  endfunction

  function void fairness_stop(int port);
    fair_on[port] = 0;
  endfunction

  function void fairness_step(int port, int flow, logic [37:0] desc);
    int index;
    longint inc;

    index = -1;
    foreach (fair_flows[port][k]) begin
      if (fair_flows[port][k] == flow) begin
        index = k;
      end
    end
    if (index < 0) begin
      return;
    end
    inc = increment(flow, desc);
    service[flow] += inc;
    if (inc > inc_max[flow]) begin
      inc_max[flow] = inc;
    end
    if (may_be_empty(flow)) begin
      intervals_ended[port]++;
    end

    foreach (fair_flows[port][k]) begin
      PairHistory history;
      int     other;
      int     first;
      int     second;
      longint difference;
      longint lag_first;
      longint lag_second;
      longint base;
      longint worst_milli;
      int     worst_point;
      longint worst_spread;
      longint worst_bound;
      bit     broken;

      other = fair_flows[port][k];
      if (other == flow) continue;
      first = (index < k) ? flow : other;
      second = (index < k) ? other : flow;
      history = pairs[port][(index < k) ? index * 256 + k : k * 256 + index];

      // End the interval while either flow may have run empty
      if (may_be_empty(flow) || may_be_empty(other)) begin
        history.clear();
        continue;
      end

      difference = service[first] - service[second];
      lag_first = lag_bound(first);
      lag_second = lag_bound(second);
      if (lag_first > lag_term_max[port]) lag_term_max[port] = lag_first;
      if (lag_second > lag_term_max[port]) lag_term_max[port] = lag_second;
      base = inc_max[flow] + inc_max[other] + 2 * BUCKET_UNITS;

      worst_milli = -1;
      worst_point = -1;
      broken = 0;
      foreach (history.difference[a]) begin
        longint spread;
        longint bound;
        longint milli;
        spread = difference - history.difference[a];
        if (spread < 0) spread = -spread;
        bound = base + ((history.lag_first[a] > lag_first) ? history.lag_first[a] : lag_first)
                     + ((history.lag_second[a] > lag_second) ? history.lag_second[a] : lag_second);
        milli = spread * 1000 / bound;
        if (spread > bound && (!broken || milli >= worst_milli)) begin
          broken = 1;
          worst_milli = milli;
          worst_point = a;
          worst_spread = spread;
          worst_bound = bound;
        end else if (!broken && milli > worst_milli) begin
          worst_milli = milli;
          worst_point = a;
          worst_spread = spread;
          worst_bound = bound;
        end
      end

      if (worst_point >= 0) begin
        fair_checks++;
        if (worst_milli > window_ratio_milli[port]) window_ratio_milli[port] = worst_milli;
        if (worst_milli > worst_ratio_milli[port] || worst_pair[port] == "") begin
          worst_ratio_milli[port] = (worst_milli > worst_ratio_milli[port]) ? worst_milli : worst_ratio_milli[port];
          worst_pair[port] = $sformatf("flows %0d and %0d, grants %0d to %0d (core cycles %0d to %0d at the pins), spread %0d against %0d units, lags %0d/%0d at the start and %0d/%0d at the end, tags %0d and %0d, V %0d to %0d",
                                       first % FLOWS, second % FLOWS, history.grant[worst_point], grants_seen[port] - 1,
                                       history.cycle[worst_point], core_cycle, worst_spread, worst_bound,
                                       history.lag_first[worst_point], history.lag_second[worst_point], lag_first, lag_second,
                                       tag_low[first], tag_low[second], v_low[port], v_high[port]);
        end
        if (broken) begin
          tb_error($sformatf("port %0d: fairness bound broken between flows %0d (winv %0d) and %0d (winv %0d) over grants %0d to %0d: spread %0d > bound %0d units (lags %0d/%0d and %0d/%0d)",
                             port, first % FLOWS, winv[first], second % FLOWS, winv[second], history.grant[worst_point],
                             grants_seen[port] - 1, worst_spread, worst_bound, history.lag_first[worst_point],
                             history.lag_second[worst_point], lag_first, lag_second));
        end
      end

      history.difference.push_back(difference);
      history.lag_first.push_back(lag_first);
      history.lag_second.push_back(lag_second);
      history.grant.push_back(grants_seen[port] - 1);
      history.cycle.push_back(core_cycle);
    end
  endfunction

  // One line on the check for a test's log
  function string fairness_summary(int port);
    return $sformatf("%0d pair checks, worst spread %0d.%0d%% of the bound, %0d intervals ended where a flow may have run empty, %0d grants may have parked, largest lag term %0d units, upper bound of V at most %0d units above its lower bound (%0d on average), %0d grants bounded from before the scan",
                     fair_checks, worst_ratio_milli[port] / 10, worst_ratio_milli[port] % 10, intervals_ended[port], parks_possible[port],
                     lag_term_max[port], v_gap_max[port], v_gap_sum[port] / (v_gap_count[port] + 1), scan_fallbacks[port]);
  endfunction

endclass

// Descriptor banks, in-flight table and finish-time unit

module sched_descriptor #(
  parameter int CAL_BUCKETS = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             run,
  input  logic             second,
  input  logic             init_active,
  input  logic [7:0]       init_row,
  input  logic             sched_enable,

  input  logic             cand_valid,
  input  logic [9:0]       cand_flow,
  output logic             grant_go,
  input  logic             grant_fire,
  output logic [9:0]       link_flow,
  input  logic [14:0]      vtime,

  output logic             insert_valid,
  output logic [9:0]       insert_flow,
  output logic [14:0]      insert_tag,
  output logic             insert_fraction,
  output logic             insert_timed,
  output logic [3:0]       insert_age,

  input  logic             tail_valid,
  input  logic [9:0]       tail_flow,
  input  logic [9:0]       tail_link,

  input  logic             enq_push,
  input  logic [9:0]       enq_flow,
  output logic [3:0]       enq_held,
  output logic             enq_dec_valid,
  output logic             enq_dec_cache,
  output logic             enq_dec_slot,

  output logic             grant_valid,
  output logic [9:0]       grant_flow,
  output logic             grant_slot,
  output logic             grant_refill,

  input  logic             head_valid,
  input  logic [37:0]      head_desc,
  output logic             dep_push,
  output logic [47:0]      dep_word,
  output logic             dep_refill,
  input  logic [4:0]       dep_held,
  input  logic             req_accept,

  input  logic             rsp_valid,
  input  logic [9:0]       rsp_flow,
  input  logic             rsp_slot,
  output logic             rsp_dec_valid,
  output logic             rsp_dec_accept,

  input  logic             cmd_valid,
  input  logic             cmd_write,
  input  logic [9:0]       cmd_flow,
  input  logic [11:0]      cmd_wdata,
  output logic             cmd_done,
  output logic [11:0]      cmd_rdata,

  output logic [3:0]       bank_ce,
  output logic [3:0]       bank_we,
  output logic [3:0][7:0]  bank_addr,
  output logic [3:0][63:0] bank_wdata,
  input  logic [3:0][63:0] bank_rdata
);

  localparam int TABLE_DEPTH = 8;
  localparam int TW          = $clog2(TABLE_DEPTH);
  localparam int QUEUE_DEPTH = 8;
  localparam int QW          = $clog2(QUEUE_DEPTH + 1);

  // Parked-ready queue, and the woken flows waiting for their tag read that stop new grants
  // Each grant held back leaves its insert slot to a woken flow.
  localparam int PARKED_DEPTH = 16;
  localparam int WAKE_HOLD    = 16;

  // Refill requests the top can hold for this port before they are accepted
  localparam int REFILL_OPEN = 8;

  // Loads that stop new reads on a bank, counted in queued and promised writes
  localparam int GRANT_LOAD  = 6;
  localparam int ACCESS_LOAD = 4;

  // Grants to a bank that may go ahead of a waiting read, weight command or enqueue
  localparam int PASS_LIMIT = 3;

  // Grants that may go ahead of a waiting enqueue while the in-flight entries, at least
  // CROWD_MARK of them, all belong to its bank
  localparam int CROWD_PASS_LIMIT = 1;
  localparam int CROWD_MARK       = 2;

  // Old-tail links held in flops
  localparam int LINK_DEPTH = 48;

  // Insert slots that an activation waits before it goes ahead of woken flows
  localparam int ACTIVATE_LIMIT = 4;

  // Largest increment, two bucket widths below the calendar span
  localparam logic [24:0] CLAMP = 25'((CAL_BUCKETS - 2) * 1024 - 1);

  // Tag windows around V, ahead for a tag still to be served, behind for kept credit
  localparam logic [24:0] FORWARD_SPAN = 25'((CAL_BUCKETS - 1) * 1024);
  localparam logic [24:0] LAG_SPAN     = 25'(CAL_BUCKETS * 1024);

  localparam logic [63:0] INIT_WORD = 64'(12'h100) << 25;

  function automatic logic [1:0] bank_of(input logic [9:0] flow);
    return flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8];
  endfunction

  // Descriptor row
  typedef struct packed {
    logic        head;
    logic [9:0]  link;
    logic [15:0] count;
    logic [11:0] winv;
    logic [24:0] tag;
  } row_t;

  // In-flight table, one field array each
  logic [TABLE_DEPTH-1:0]       table_valid;
  logic [TABLE_DEPTH-1:0][9:0]  table_flow;
  logic [TABLE_DEPTH-1:0][24:0] table_tag;
  logic [TABLE_DEPTH-1:0][14:0] table_bucket;
  logic [TABLE_DEPTH-1:0][14:0] table_vgrant;
  logic [TABLE_DEPTH-1:0][11:0] table_winv;
  logic [TABLE_DEPTH-1:0][15:0] table_cells;
  logic [TABLE_DEPTH-1:0]       table_head;
  logic [TABLE_DEPTH-1:0]       table_refill;
  logic [TABLE_DEPTH-1:0]       table_ready;
  logic [TABLE_DEPTH-1:0][3:0]  table_age;
  logic [TABLE_DEPTH-1:0][15:0] merged_cells;
  logic [TABLE_DEPTH-1:0][11:0] merged_winv;
  logic [TABLE_DEPTH-1:0][3:0]  merged_age;
  logic [TW-1:0]    alloc_ptr;
  logic [TW-1:0]    length_ptr;
  logic [TW-1:0]    release_ptr;
  logic [TW:0]      table_count;
  logic [3:0][3:0]  table_in_bank;
  logic             release_fire;
  logic [1:0]       release_bank;
  logic [3:0]       bank_read;

  // Request queues
  logic        enq_pop;
  logic [9:0]  enq_head;
  logic        enq_present;

  sync_fifo #(
    .WIDTH (10),
    .DEPTH (8)
  ) u_enq_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (enq_push),
    .push_data (enq_flow),
    .pop       (enq_pop),
    .head_data (enq_head),
    .not_empty (enq_present),
    .count     (enq_held)
  );

  // Parked flows whose head cell has arrived, waiting for their descriptor read
  // A woken flow enters the queue directly while no flow is marked in the slot state and
  // the queue has room. Otherwise it is marked there and picked into the queue later, so
  // that a wake is never lost whatever the response pattern.
  logic        parked_push;
  logic [9:0]  parked_push_flow;
  logic        parked_pop;
  logic [9:0]  parked_head;
  logic        parked_present;
  logic [4:0]  parked_count;
  logic        spill;
  logic        parked_direct;
  logic [9:0]  parked_direct_flow;
  logic        pick_valid;
  logic [9:0]  pick_flow;
  logic [10:0] marked_count;

  assign parked_push      = parked_direct || pick_valid;
  assign parked_push_flow = parked_direct ? parked_direct_flow : pick_flow;

  sync_fifo #(
    .WIDTH (10),
    .DEPTH (PARKED_DEPTH)
  ) u_parked_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (parked_push),
    .push_data (parked_push_flow),
    .pop       (parked_pop),
    .head_data (parked_head),
    .not_empty (parked_present),
    .count     (parked_count)
  );

  // Parked flows with their tag, ready to insert
  logic        wake_push;
  logic [25:0] wake_push_data;
  logic        wake_pop;
  logic [25:0] wake_head;
  logic        wake_present;
  logic [2:0]  wake_count;

  sync_fifo #(
    .WIDTH (26),
    .DEPTH (4)
  ) u_wake_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (wake_push),
    .push_data (wake_push_data),
    .pop       (wake_pop),
    .head_data (wake_head),
    .not_empty (wake_present),
    .count     (wake_count)
  );

  // Activated flows with their tag, ready to insert
  logic        activate_push;
  logic [25:0] activate_push_data;
  logic        activate_pop;
  logic [25:0] activate_head;
  logic        activate_present;
  logic [2:0]  activate_count;

  sync_fifo #(
    .WIDTH (26),
    .DEPTH (4)
  ) u_activate_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (activate_push),
    .push_data (activate_push_data),
    .pop       (activate_pop),
    .head_data (activate_head),
    .not_empty (activate_present),
    .count     (activate_count)
  );

  // Configuration command waiting for its bank
  logic        cmd_pending;
  logic        cmd_pending_write;
  logic [9:0]  cmd_pending_flow;
  logic [11:0] cmd_pending_wdata;
  logic        cmd_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pending       <= 1'b0;
      cmd_pending_write <= 1'b0;
      cmd_pending_flow  <= '0;
      cmd_pending_wdata <= '0;
    end else if (cmd_valid) begin
      cmd_pending       <= 1'b1;
      cmd_pending_write <= cmd_write;
      cmd_pending_flow  <= cmd_flow;
      cmd_pending_wdata <= cmd_wdata;
    end else if (cmd_issue) begin
      cmd_pending <= 1'b0;
    end
  end

  // Links of old tails waiting for the tail's grant
  logic [LINK_DEPTH-1:0]      link_valid;
  logic [LINK_DEPTH-1:0][9:0] link_owner;
  logic [LINK_DEPTH-1:0][9:0] link_next;
  logic                       link_free;
  logic                       store_modify;
  logic                       grant_link_hit;
  logic [9:0]                 grant_link;

  // Register the room for a store a cycle ahead, off the bank arbitration
  // An old tail is issued only in a second cycle and stored in the next cycle, and a
  // first cycle stores at most one link, so two free entries seen in the first cycle
  // leave one for the store.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_free <= 1'b1;
    end else begin
      link_free <= $countones(~link_valid) >= 2;
    end
  end

  // Bank arbitration, grant and old tail first, enqueue last
  logic [3:0][QW-1:0] queue_count;
  logic [3:0]         modify_on_bank;
  logic [3:0][4:0]    bank_load;
  logic [3:0]         room_grant;
  logic [3:0]         room_access;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_load[k]   = 5'(queue_count[k]) + 5'(table_in_bank[k]) + 5'(modify_on_bank[k]);
      room_grant[k]  = bank_load[k] <= 5'(GRANT_LOAD);
      room_access[k] = bank_load[k] <= 5'(ACCESS_LOAD);
    end
  end

  logic [1:0]  grant_bank;
  logic [3:0]  bank_owed;
  logic [10:0] woken_count;
  logic        table_room;
  logic [4:0]  refills_open;
  logic        release_room;

  assign grant_bank   = bank_of(cand_flow);
  assign table_room   = table_count < (TW+1)'(TABLE_DEPTH);
  assign release_room = 6'(dep_held) + 6'(table_count) < 6'd16;
  logic activate_late;
  logic activate_held;

  assign grant_go     = sched_enable && table_room && release_room && room_grant[grant_bank]
                        && !bank_owed[grant_bank] && woken_count < 11'(WAKE_HOLD)
                        && !(activate_late && !activate_held)
                        && refills_open < 5'(REFILL_OPEN);

  logic       tail_read;
  logic [1:0] tail_bank;
  logic [1:0] parked_bank;
  logic [1:0] cmd_bank;
  logic [1:0] enq_bank;
  logic [3:0] busy_grant;
  logic [3:0] busy_tail;
  logic [3:0] busy_parked;
  logic [3:0] busy_cmd;
  logic       parked_issue;
  logic       enq_issue;
  logic       wake_room;
  logic       activate_room;
  logic       parked_ready;
  logic       cmd_ready;
  logic       enq_ready;

  assign tail_read   = tail_valid && !link_free;
  assign tail_bank   = bank_of(tail_flow);
  assign parked_bank = bank_of(parked_head);
  assign cmd_bank    = bank_of(cmd_pending_flow);
  assign enq_bank    = bank_of(enq_head);

  // Hold grants to a bank once PASS_LIMIT of them have gone ahead of a waiting request
  // Grants keep a bank with a backlog of its own above the access mark, so without the hold
  // a parked-flow read, weight command or enqueue could wait there as long as the backlog
  // lasts. A grant counts only if the request already waited in the cycle before, since one
  // that arrives in the grant's cycle normally takes the bank in the next. A held request
  // goes ahead of the other requests to its bank and is issued at the grant mark, like the
  // grant that it replaces, which keeps the write queue bound.
  //
  // An enqueue is held for sooner when every in-flight entry is in its bank. All active
  // flows of the port are then in that bank, and with three grants per enqueue the port
  // would stall the lane's other port at about a third of its departure rate.
  logic [1:0] parked_passes;
  logic [1:0] cmd_passes;
  logic [1:0] enq_passes;
  logic       parked_passed;
  logic       cmd_passed;
  logic       enq_passed;
  logic       enq_crowded;

  assign enq_crowded   = table_in_bank[enq_bank] == 4'(table_count)
                         && table_count >= (TW+1)'(CROWD_MARK);
  assign parked_passed = parked_passes == 2'(PASS_LIMIT);
  assign cmd_passed    = cmd_passes == 2'(PASS_LIMIT);
  assign enq_passed    = enq_passes == 2'(PASS_LIMIT)
                         || (enq_crowded && enq_passes >= 2'(CROWD_PASS_LIMIT));
  assign bank_owed     = (parked_passed ? 4'(1) << parked_bank : 4'd0)
                         | (cmd_passed ? 4'(1) << cmd_bank : 4'd0)
                         | (enq_passed ? 4'(1) << enq_bank : 4'd0);

  // Keep the other reads off the bank of a grant candidate whether or not it is granted,
  // and off every bank while an old tail comes straight from the bucket macro, so that
  // neither decision lies on their address paths. A candidate on a held bank is never
  // granted, so its bank stays free.
  assign busy_grant  = cand_valid ? (4'(1) << grant_bank) & ~bank_owed : 4'd0;
  assign busy_tail   = busy_grant | (tail_read ? 4'(1) << tail_bank : 4'd0);

  logic       parked_modify;
  logic       enq_modify;

  assign wake_room     = 3'(wake_count) + 3'(parked_modify) < 3'd4;
  assign activate_room = 3'(activate_count) + 3'(enq_modify) < 3'd4;

  assign parked_ready = run && parked_present && wake_room;
  assign cmd_ready    = run && cmd_pending;
  assign enq_ready    = run && enq_present && activate_room;

  assign parked_issue = parked_ready && !busy_tail[parked_bank]
                        && (parked_passed ? room_grant[parked_bank]
                                          : room_access[parked_bank] && !bank_owed[parked_bank]);
  assign busy_parked  = busy_tail | (parked_issue ? 4'(1) << parked_bank : 4'd0);
  assign cmd_issue    = cmd_ready && !busy_parked[cmd_bank]
                        && (cmd_passed ? room_grant[cmd_bank]
                                       : room_access[cmd_bank] && !bank_owed[cmd_bank]);
  assign busy_cmd     = busy_parked | (cmd_issue ? 4'(1) << cmd_bank : 4'd0);
  assign enq_issue    = enq_ready && !busy_cmd[enq_bank]
                        && (enq_passed ? room_grant[enq_bank]
                                       : room_access[enq_bank] && !bank_owed[enq_bank]);

  // Count the grants that go ahead of each waiting request on its bank
  logic parked_waited;
  logic cmd_waited;
  logic enq_waited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_waited <= 1'b0;
      cmd_waited    <= 1'b0;
      enq_waited    <= 1'b0;
    end else begin
      parked_waited <= parked_ready && !parked_issue;
      cmd_waited    <= cmd_ready && !cmd_issue;
      enq_waited    <= enq_ready && !enq_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || parked_issue) begin
      parked_passes <= '0;
    end else if (grant_fire && grant_bank == parked_bank && parked_ready && parked_waited
                 && !parked_passed) begin
      parked_passes <= parked_passes + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_issue) begin
      cmd_passes <= '0;
    end else if (grant_fire && grant_bank == cmd_bank && cmd_ready && cmd_waited
                 && !cmd_passed) begin
      cmd_passes <= cmd_passes + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || enq_issue) begin
      enq_passes <= '0;
    end else if (grant_fire && grant_bank == enq_bank && enq_ready && enq_waited
                 && !enq_passed) begin
      enq_passes <= enq_passes + 1'b1;
    end
  end

  assign parked_pop = parked_issue;
  assign enq_pop    = enq_issue;

  // Drive the banks, draining a queued write when no read is due
  logic [3:0]        queue_head_valid;
  logic [3:0][7:0]   queue_head_row;
  logic [3:0][63:0]  queue_head_data;
  logic [3:0]        queue_drain;
  logic [3:0][7:0]   read_row;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_ce[k]     = 1'b0;
      bank_we[k]     = 1'b0;
      bank_addr[k]   = queue_head_row[k];
      bank_wdata[k]  = queue_head_data[k];
      queue_drain[k] = 1'b0;
      read_row[k]    = '0;
      if (grant_fire && grant_bank == 2'(k)) begin
        read_row[k] = cand_flow[9:2];
      end else if (tail_read && tail_bank == 2'(k)) begin
        read_row[k] = tail_flow[9:2];
      end else if (parked_issue && parked_bank == 2'(k)) begin
        read_row[k] = parked_head[9:2];
      end else if (cmd_issue && cmd_bank == 2'(k)) begin
        read_row[k] = cmd_pending_flow[9:2];
      end else begin
        read_row[k] = enq_head[9:2];
      end
      if (init_active) begin
        bank_ce[k]    = 1'b1;
        bank_we[k]    = 1'b1;
        bank_addr[k]  = init_row;
        bank_wdata[k] = INIT_WORD;
      end else if (bank_read[k]) begin
        bank_ce[k]   = 1'b1;
        bank_addr[k] = read_row[k];
      end else if (queue_head_valid[k]) begin
        bank_ce[k]     = 1'b1;
        bank_we[k]     = 1'b1;
        queue_drain[k] = 1'b1;
      end
    end
  end

  // Modify stage
  logic        grant_modify;
  logic [9:0]  grant_modify_flow;
  logic        tail_modify;
  logic [9:0]  tail_modify_flow;
  logic [9:0]  tail_modify_link;
  logic [9:0]  parked_modify_flow;
  logic        cmd_modify;
  logic        cmd_modify_write;
  logic [9:0]  cmd_modify_flow;
  logic [11:0] cmd_modify_wdata;
  logic [9:0]  enq_modify_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_modify  <= 1'b0;
      tail_modify   <= 1'b0;
      store_modify  <= 1'b0;
      parked_modify <= 1'b0;
      cmd_modify    <= 1'b0;
      enq_modify    <= 1'b0;
    end else begin
      grant_modify  <= grant_fire;
      tail_modify   <= tail_read;
      store_modify  <= tail_valid && link_free;
      parked_modify <= parked_issue;
      cmd_modify    <= cmd_issue;
      enq_modify    <= enq_issue;
    end
  end

  always_ff @(posedge clk) begin
    grant_modify_flow  <= cand_flow;
    tail_modify_flow   <= tail_flow;
    tail_modify_link   <= tail_link;
    parked_modify_flow <= parked_head;
    cmd_modify_write   <= cmd_pending_write;
    cmd_modify_flow    <= cmd_pending_flow;
    cmd_modify_wdata   <= cmd_pending_wdata;
    enq_modify_flow    <= enq_head;
  end

  // Count the ops in their modify cycle per bank, and the in-flight entries per bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_read[k] = (grant_fire && grant_bank == 2'(k)) || (tail_read && tail_bank == 2'(k))
                     || (parked_issue && parked_bank == 2'(k)) || (cmd_issue && cmd_bank == 2'(k))
                     || (enq_issue && enq_bank == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_on_bank <= '0;
      table_in_bank  <= '0;
    end else begin
      modify_on_bank <= bank_read;
      for (int k = 0; k < 4; k++) begin
        table_in_bank[k] <= table_in_bank[k]
                            + 4'(grant_modify && bank_of(grant_modify_flow) == 2'(k))
                            - 4'(release_fire && release_bank == 2'(k));
      end
    end
  end

  // Overlay queued writes on the bank data
  // Each write queue looks up the row read in the cycle of the read and gives its answer
  // in the modify cycle, beside the macro's output.
  logic [3:0]       lookup_hit;
  logic [3:0][63:0] lookup_data;
  logic [3:0][63:0] row_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_data[k] = lookup_hit[k] ? lookup_data[k] : bank_rdata[k];
    end
  end

  row_t        grant_row;
  row_t        tail_row;
  logic [3:0][15:0] bank_tag;
  logic [15:0]      parked_tag;
  row_t        cmd_row;
  row_t        enq_row;

  assign grant_row  = row_data[bank_of(grant_modify_flow)];
  assign tail_row   = row_data[bank_of(tail_modify_flow)];
  for (genvar k = 0; k < 4; k++) begin : g_bank_tag
    assign bank_tag[k] = {row_data[k][24:10], row_data[k][9:0] != 10'd0};
  end

  assign parked_tag = bank_tag[bank_of(parked_modify_flow)];
  assign cmd_row    = row_data[bank_of(cmd_modify_flow)];
  assign enq_row    = row_data[bank_of(enq_modify_flow)];

  // Match ops against the in-flight table
  logic [TABLE_DEPTH-1:0] grant_match;
  logic [TABLE_DEPTH-1:0] tail_match;
  logic [TABLE_DEPTH-1:0] cmd_match;
  logic [TABLE_DEPTH-1:0] enq_match;

  always_comb begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      grant_match[i] = table_valid[i] && table_flow[i] == grant_modify_flow;
      tail_match[i]  = table_valid[i] && table_flow[i] == tail_modify_flow;
      cmd_match[i]   = table_valid[i] && table_flow[i] == cmd_modify_flow;
      enq_match[i]   = table_valid[i] && table_flow[i] == enq_modify_flow;
    end
  end

  // Grant read
  assign grant_valid  = grant_modify;
  assign grant_flow   = grant_modify_flow;
  assign grant_slot   = grant_row.head;
  assign grant_refill = grant_row.count >= 16'd3;
  assign link_flow    = grant_link_hit ? grant_link : grant_row.link;

  // Count granted refills not yet accepted on the refill lane
  // A grant is counted when its read shows the refill, one cycle after the grant decision,
  // which is before the next decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refills_open <= '0;
    end else begin
      refills_open <= refills_open + 5'(grant_modify && grant_refill) - 5'(req_accept);
    end
  end

  // Link the new tail, unless the old tail was granted meanwhile
  logic        tail_write;
  row_t        tail_write_data;

  assign tail_write      = tail_modify && tail_match == '0;
  always_comb begin
    tail_write_data      = tail_row;
    tail_write_data.link = tail_modify_link;
  end

  // Keep the link in a free entry instead, when one was free at the old tail's issue
  // Links go to the row only while every entry is taken. An entry is freed by its owner's
  // grant, which takes the link in place of the row's. A grant in the cycle of the store
  // takes the link that is being stored, since the old tail can be granted right away.
  logic                  store_take;
  logic                  store_match;
  logic [LINK_DEPTH-1:0] store_slot;
  logic [LINK_DEPTH-1:0] link_match;
  logic                  link_hit;
  logic [9:0]            link_found;

  assign store_take  = store_modify && tail_match == '0;
  assign store_match = store_take && tail_modify_flow == cand_flow;

  always_comb begin
    store_slot = '0;
    for (int i = LINK_DEPTH - 1; i >= 0; i--) begin
      if (!link_valid[i]) begin
        store_slot    = '0;
        store_slot[i] = store_take;
      end
    end
  end

  always_comb begin
    link_found = store_match ? tail_modify_link : 10'd0;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      link_match[i] = link_valid[i] && link_owner[i] == cand_flow;
      if (link_match[i]) begin
        link_found = link_found | link_next[i];
      end
    end
  end

  assign link_hit = store_match || link_match != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid     <= '0;
      grant_link_hit <= 1'b0;
    end else begin
      grant_link_hit <= link_hit;
      for (int i = 0; i < LINK_DEPTH; i++) begin
        if (grant_fire && (link_match[i] || (store_slot[i] && store_match))) begin
          link_valid[i] <= 1'b0;
        end else if (store_slot[i]) begin
          link_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      if (store_slot[i]) begin
        link_owner[i] <= tail_modify_flow;
        link_next[i]  <= tail_modify_link;
      end
    end
    grant_link <= link_found;
  end

  // Parked read
  assign wake_push      = parked_modify;
  assign wake_push_data = {parked_tag, parked_modify_flow};

  // Weight command, merged into a matching in-flight entry
  logic        cmd_in_table;
  logic [11:0] cmd_table_winv;
  logic        cmd_write_bank;
  row_t        cmd_write_data;

  always_comb begin
    cmd_in_table   = cmd_match != '0;
    cmd_table_winv = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      if (cmd_match[i]) begin
        cmd_table_winv = cmd_table_winv | table_winv[i];
      end
    end
  end

  assign cmd_write_bank = cmd_modify && cmd_modify_write && !cmd_in_table;
  always_comb begin
    cmd_write_data      = cmd_row;
    cmd_write_data.winv = cmd_modify_wdata;
  end
  assign cmd_done       = cmd_modify;
  assign cmd_rdata      = cmd_modify_write ? 12'd0 : (cmd_in_table ? cmd_table_winv : cmd_row.winv);

  // Count the enqueued cell and decide where it is cached
  logic        enq_in_table;
  logic [15:0] enq_table_count;
  logic        enq_table_head;
  logic [15:0] enq_old_count;
  logic        enq_old_head;
  logic        enq_write_bank;
  row_t        enq_write_data;

  always_comb begin
    enq_in_table    = enq_match != '0;
    enq_table_count = '0;
    enq_table_head  = 1'b0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      if (enq_match[i]) begin
        enq_table_count = enq_table_count | table_cells[i];
        enq_table_head  = enq_table_head | table_head[i];
      end
    end
  end

  assign enq_old_count  = enq_in_table ? enq_table_count : enq_row.count;
  assign enq_old_head   = enq_in_table ? enq_table_head : enq_row.head;
  assign enq_write_bank = enq_modify && !enq_in_table;

  // Start an activated flow at its tag if that is still ahead of V, else at V
  // The start is written back with the count, so a tag left behind by an idle flow never
  // counts as credit at its next grant.
  //
  // The forward-window test is split at the bucket index when CAL_BUCKETS is a power of
  // two. The row read then meets only equality tests against V and V + 1 and a compare of
  // the low bucket bits, instead of a full-width subtract, because it arrives late from
  // the bank macro. Other sizes keep the subtract.
  localparam int BW = $clog2(CAL_BUCKETS);

  logic [24:0]     enq_vstart;
  logic            enq_ahead;
  logic [24:0]     enq_start;

  assign enq_vstart = {vtime, 10'd0};

  if ((CAL_BUCKETS & (CAL_BUCKETS - 1)) == 0) begin : g_split_window
    logic [14:0]     enq_bucket;
    logic [14-BW:0]  vtime_high_next;
    logic [BW-1:0]   vtime_low_last;
    logic            enq_borrow;
    logic            enq_high_same;
    logic            enq_high_next;

    assign enq_bucket      = enq_row.tag[24:10];
    assign vtime_high_next = vtime[14:BW] + 1'b1;
    assign vtime_low_last  = vtime[BW-1:0] - 1'b1;
    assign enq_borrow      = enq_bucket[BW-1:0] < vtime[BW-1:0];
    assign enq_high_same   = enq_bucket[14:BW] == vtime[14:BW];
    assign enq_high_next   = enq_bucket[14:BW] == vtime_high_next;
    assign enq_ahead       = enq_bucket[BW-1:0] != vtime_low_last
                             && (enq_borrow ? enq_high_next : enq_high_same);
  end else begin : g_subtract_window
    assign enq_ahead = enq_row.tag - enq_vstart < FORWARD_SPAN;
  end

  assign enq_start = enq_ahead ? enq_row.tag : enq_vstart;

  always_comb begin
    enq_write_data       = enq_row;
    enq_write_data.count = enq_row.count + 1'b1;
    if (enq_row.count == 16'd0) begin
      enq_write_data.tag = enq_start;
    end
  end

  assign enq_dec_valid = enq_modify;
  assign enq_dec_cache = enq_old_count < 16'd2;
  assign enq_dec_slot  = enq_old_head ^ (enq_old_count != 16'd0);

  // Activate an idle flow, leaving a flow in the table to its release
  assign activate_push      = enq_modify && !enq_in_table && enq_row.count == 16'd0;
  assign activate_push_data = {enq_start[24:10], enq_start[9:0] != 10'd0, enq_modify_flow};

  // Accept refills into pending slots
  logic rsp_pending;
  logic rsp_parked;
  logic rsp_accept;

  assign rsp_accept       = rsp_valid && rsp_pending;
  assign rsp_dec_valid    = rsp_valid;
  assign rsp_dec_accept   = rsp_accept;

  // Queue the woken flow a cycle later, off the slot-state read path, or mark it
  // No pick can meet a direct push, since a pick needs a flow marked before the decision.
  assign spill = marked_count != '0 || parked_count >= 5'(PARKED_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_direct <= 1'b0;
      marked_count  <= '0;
      woken_count   <= '0;
    end else begin
      parked_direct <= rsp_accept && rsp_parked && !spill;
      marked_count  <= marked_count + 11'(rsp_accept && rsp_parked && spill) - 11'(pick_valid);
      woken_count   <= woken_count + 11'(rsp_accept && rsp_parked) - 11'(parked_pop);
    end
    parked_direct_flow <= rsp_flow;
  end

  // Finish time in two stages
  // The tag is kept when it lies ahead of the grant's V or behind it by less than one
  // calendar turn, because V can pass the tag while the flow is in flight or parked.
  logic [7:0]    length;
  logic [24:0]   start_tag;
  logic [24:0]   start_vgrant;
  logic [24:0]   start_distance;
  logic [24:0]   start_lag;
  logic [15:0]   product_low;
  logic [14:0]   product_high;

  assign length         = {1'b0, head_desc[34:28]} + 8'd1;
  assign start_vgrant   = {table_vgrant[length_ptr], 10'd0};
  assign start_distance = table_tag[length_ptr] - start_vgrant;
  assign start_lag      = start_vgrant - table_tag[length_ptr];
  assign start_tag      = (start_distance < FORWARD_SPAN || start_lag < LAG_SPAN)
                          ? table_tag[length_ptr] : start_vgrant;
  assign product_low    = 16'(length[3:0]) * 16'(table_winv[length_ptr]);
  assign product_high   = 15'(length[7:4]) * 15'(table_winv[length_ptr]);

  assign dep_push   = head_valid;
  assign dep_word   = {head_desc, table_flow[length_ptr]};
  assign dep_refill = table_refill[length_ptr];

  logic          finish_valid;
  logic [TW-1:0] finish_index;
  logic [24:0]   finish_start;
  logic [15:0]   finish_low;
  logic [14:0]   finish_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    finish_index <= length_ptr;
    finish_start <= start_tag;
    finish_low   <= product_low;
    finish_high  <= product_high;
  end

  logic [19:0] increment;
  logic [24:0] finish_tag;

  assign increment  = 20'(finish_low) + {1'b0, finish_high, 4'd0};
  assign finish_tag = 25'(increment) > CLAMP ? finish_start + CLAMP : finish_start + 25'(increment);

  // Release the oldest entry
  logic        release_pending;
  logic [9:0]  release_flow;
  logic [14:0] release_tag;
  logic [9:0]  release_tag_low;
  logic        release_cached;
  logic        release_reinsert;
  logic        release_park;
  logic        release_rsp_hit;
  logic        release_left;

  assign release_flow = table_flow[release_ptr];
  assign release_tag  = table_bucket[release_ptr];
  assign release_tag_low = 10'(table_tag[release_ptr]);

  // Cells remain if the table held some or an enqueue merges in this cycle
  assign release_left = table_cells[release_ptr] != '0 || (enq_modify && enq_match[release_ptr]);
  assign release_fire = run && second && table_valid[release_ptr] && table_ready[release_ptr];

  // Read the new head slot of the oldest entry a cycle ahead, and take a refill that fills
  // it in either cycle. A response for that slot is an accepted one, since the slot was
  // read pending. With cells left, a new head slot that is not pending holds its
  // cell, whether cached at enqueue or refilled. An enqueue merged in the release cycle
  // caches into a slot that is not pending, so it needs no bypass.
  logic release_pending_early;
  logic release_rsp_early;

  assign release_rsp_hit = rsp_valid && rsp_flow == table_flow[release_ptr]
                           && rsp_slot == table_head[release_ptr];

  always_ff @(posedge clk) begin
    release_pending_early <= release_pending;
    release_rsp_early     <= release_rsp_hit;
  end

  assign release_cached   = !release_pending_early || release_rsp_early || release_rsp_hit;
  assign release_reinsert = release_fire && release_left && release_cached;
  assign release_park     = release_fire && release_left && !release_cached;

  logic        reinsert_valid;
  logic [9:0]  reinsert_flow;
  logic [14:0] reinsert_tag;
  logic        reinsert_fraction;
  logic [3:0]  reinsert_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reinsert_valid    <= 1'b0;
      reinsert_flow     <= '0;
      reinsert_tag      <= '0;
      reinsert_fraction <= 1'b0;
      reinsert_age      <= '0;
    end else if (second) begin
      reinsert_valid    <= release_reinsert;
      reinsert_flow     <= release_flow;
      reinsert_tag      <= release_tag;
      reinsert_fraction <= release_tag_low != 10'd0;
      reinsert_age      <= merged_age[release_ptr];
    end else begin
      reinsert_valid <= 1'b0;
    end
  end


  // Offer one insert per slot: reinsertion, then parked flow, then activation
  // An activation that has waited too long goes ahead of the parked flows.
  logic activate_first;

  assign activate_first = activate_late && activate_present;
  assign insert_valid   = !second && (reinsert_valid || wake_present || activate_present);
  assign insert_timed   = reinsert_valid;
  assign insert_age     = reinsert_age;

  always_comb begin
    if (reinsert_valid) begin
      insert_flow     = reinsert_flow;
      insert_tag      = reinsert_tag;
      insert_fraction = reinsert_fraction;
    end else if (wake_present && !activate_first) begin
      insert_flow     = wake_head[9:0];
      insert_tag      = wake_head[25:11];
      insert_fraction = wake_head[10];
    end else begin
      insert_flow     = activate_head[9:0];
      insert_tag      = activate_head[25:11];
      insert_fraction = activate_head[10];
    end
  end

  assign wake_pop     = run && !second && !reinsert_valid && wake_present && !activate_first;
  assign activate_pop = run && !second && !reinsert_valid && activate_present
                        && (activate_first || !wake_present);

  // Bound the wait of an activation for an insert slot
  // At full grant rate every slot carries a reinsertion or a woken flow, so an activation
  // could wait as long as that lasts. After ACTIVATE_LIMIT slots it goes ahead of woken
  // flows, and one grant is given up, which leaves a slot without a reinsertion within the
  // in-flight time.
  logic [2:0] activate_waits;

  assign activate_late = activate_waits == 3'(ACTIVATE_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n || activate_pop) begin
      activate_waits <= '0;
      activate_held  <= 1'b0;
    end else if (run && !second) begin
      if (activate_present && !activate_late) begin
        activate_waits <= activate_waits + 1'b1;
      end
      if (activate_late && cand_valid) begin
        activate_held <= 1'b1;
      end
    end
  end

  // Update the table
  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_entry
    logic allocate;
    logic finish;

    assign allocate        = grant_modify && alloc_ptr == TW'(i);
    assign table_bucket[i] = table_tag[i][24:10];
    assign finish          = finish_valid && finish_index == TW'(i);

    // Merge enqueues and weight commands
    assign merged_cells[i] = table_cells[i] + 16'(enq_modify && enq_match[i]);
    assign merged_winv[i]  = (cmd_modify && cmd_modify_write && cmd_match[i]) ? cmd_modify_wdata
                                                                             : table_winv[i];
    assign merged_age[i]   = table_age[i] + 4'(table_age[i] != 4'hF);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_valid[i] <= 1'b0;
        table_ready[i] <= 1'b0;
      end else if (allocate) begin
        table_valid[i] <= 1'b1;
        table_ready[i] <= 1'b0;
      end else begin
        if (release_fire && release_ptr == TW'(i)) begin
          table_valid[i] <= 1'b0;
        end
        if (finish) begin
          table_ready[i] <= 1'b1;
        end
      end
    end

    // Capture the grant read, then keep merges and the finish time
    always_ff @(posedge clk) begin
      if (allocate) begin
        table_flow[i]   <= grant_modify_flow;
        table_tag[i]    <= grant_row.tag;
        table_vgrant[i] <= vtime;
        table_winv[i]   <= grant_row.winv;
        table_cells[i]  <= grant_row.count - 1'b1;
        table_head[i]   <= !grant_row.head;
        table_refill[i] <= grant_refill;
        table_age[i]    <= '0;
      end else begin
        table_winv[i]  <= merged_winv[i];
        table_cells[i] <= merged_cells[i];
        table_age[i]   <= merged_age[i];
        if (finish) begin
          table_tag[i] <= finish_tag;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr   <= '0;
      length_ptr  <= '0;
      release_ptr <= '0;
      table_count <= '0;
    end else begin
      if (release_fire) begin
        release_ptr <= release_ptr + 1'b1;
      end
      if (grant_modify) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (head_valid) begin
        length_ptr <= length_ptr + 1'b1;
      end
      table_count <= table_count + (TW+1)'(grant_modify) - (TW+1)'(release_fire);
    end
  end

  // Write queues
  logic [63:0] release_data;

  assign release_data = {table_head[release_ptr], 10'd0, merged_cells[release_ptr],
                         merged_winv[release_ptr], table_tag[release_ptr]};
  assign release_bank = bank_of(release_flow);

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic        push_modify;
    logic [7:0]  push_modify_row;
    logic [63:0] push_modify_data;

    always_comb begin
      push_modify      = 1'b0;
      push_modify_row  = '0;
      push_modify_data = '0;
      // Select by the op that read this bank, then push if it writes
      if (tail_modify && bank_of(tail_modify_flow) == 2'(k)) begin
        push_modify      = tail_write;
        push_modify_row  = tail_modify_flow[9:2];
        push_modify_data = tail_write_data;
      end else if (cmd_modify && bank_of(cmd_modify_flow) == 2'(k)) begin
        push_modify      = cmd_write_bank;
        push_modify_row  = cmd_modify_flow[9:2];
        push_modify_data = cmd_write_data;
      end else if (enq_modify && bank_of(enq_modify_flow) == 2'(k)) begin
        push_modify      = enq_write_bank;
        push_modify_row  = enq_modify_flow[9:2];
        push_modify_data = enq_write_data;
      end
    end

    logic push_release;

    assign push_release = release_fire && release_bank == 2'(k);

    sched_write_queue #(
      .DEPTH        (QUEUE_DEPTH),
      .WIDTH        (64),
      .EARLY_LOOKUP (1'b1)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_en     (test_en),
      .push_a      (push_modify),
      .push_a_row  (push_modify_row),
      .push_a_data (push_modify_data),
      .push_b      (push_release),
      .push_b_row  (release_flow[9:2]),
      .push_b_data (release_data),
      .lookup_row  (read_row[k]),
      .lookup_hit  (lookup_hit[k]),
      .lookup_data (lookup_data[k]),
      .drain       (queue_drain[k]),
      .head_valid  (queue_head_valid[k]),
      .head_row    (queue_head_row[k]),
      .head_data   (queue_head_data[k]),
      .count       (queue_count[k])
    );
  end

  // Slot state
  // The granted slot is marked a cycle after the grant read, off the macro output. Nothing
  // reads that slot in between, since its refill is asked for only after the grant.
  logic       grant_mark;
  logic [9:0] grant_mark_flow;
  logic       grant_mark_slot;
  logic       grant_mark_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_mark <= 1'b0;
    end else begin
      grant_mark <= grant_modify;
    end
    grant_mark_flow    <= grant_modify_flow;
    grant_mark_slot    <= grant_slot;
    grant_mark_pending <= grant_refill;
  end

  sched_slot_state u_slot_state (
    .clk                  (clk),
    .rst_n                (rst_n),
    .grant_write          (grant_mark),
    .grant_flow           (grant_mark_flow),
    .grant_slot           (grant_mark_slot),
    .grant_pending        (grant_mark_pending),
    .refill_write         (rsp_valid),
    .refill_flow          (rsp_flow),
    .refill_slot          (rsp_slot),
    .park_write           (release_park),
    .park_flow            (table_flow[release_ptr]),
    .park_slot            (table_head[release_ptr]),
    .refill_read_flow     (rsp_flow),
    .refill_read_slot     (rsp_slot),
    .refill_read_pending  (rsp_pending),
    .refill_read_parked   (rsp_parked),
    .release_read_flow    (table_flow[release_ptr]),
    .release_read_slot    (table_head[release_ptr]),
    .release_read_pending (release_pending),
    .wake_mark            (spill),
    .wake_ready           (parked_count < 5'(PARKED_DEPTH)),
    .wake_valid           (pick_valid),
    .wake_flow            (pick_flow)
  );

`ifndef SYNTHESIS
  // Check only once the unit has been in reset: in simulation its flops, the reset
  // synchronizer among them, start at random values, and the first edges run before
  // reset acts.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check tables and queues
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && run) begin
      assert (!grant_modify || grant_row.count != 16'd0);
      assert (!(req_accept && refills_open == '0 && !(grant_modify && grant_refill)));
      assert (refills_open <= 5'(REFILL_OPEN));
      assert (!(cmd_valid && cmd_pending && !cmd_issue));
      assert (!grant_modify || !table_valid[alloc_ptr]);
      assert (!grant_modify || grant_match == '0);
      assert (!head_valid || (table_valid[length_ptr] && !table_ready[length_ptr]));
      assert (!(parked_pop && woken_count == '0));
      assert (!(parked_direct && pick_valid));
      assert ($countones(enq_match) <= 1 && $countones(cmd_match) <= 1);
      assert (!(enq_modify && !enq_in_table && enq_row.count == 16'hFFFF));
      assert (!enq_modify || enq_ahead == (enq_row.tag - enq_vstart < FORWARD_SPAN));
      for (int k = 0; k < 4; k++) begin
        assert (queue_count[k] <= QW'(QUEUE_DEPTH));
      end
    end
  end

  // Check that a stored link has a free entry and no other entry of its flow
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!store_take || link_valid != '1);
      for (int i = 0; i < LINK_DEPTH; i++) begin
        assert (!(store_take && link_valid[i] && link_owner[i] == tail_modify_flow));
      end
      assert ($countones(link_match) <= 1);
      assert (!(store_match && link_match != '0));
    end
  end

  // Follow every link written since the flow's last grant, and check that the grant
  // returns it, whether it was kept in an entry or in the row
  logic [1023:0]     follow_valid;
  logic [9:0]        follow_link [1024];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_valid <= '0;
    end else begin
      if (grant_modify) begin
        assert (!(reset_seen && follow_valid[grant_modify_flow])
                || link_flow == follow_link[grant_modify_flow]);
        follow_valid[grant_modify_flow] <= 1'b0;
      end
      if (store_take || tail_write) begin
        follow_valid[tail_modify_flow] <= 1'b1;
        follow_link[tail_modify_flow]  <= tail_modify_link;
      end
    end
  end
`endif

endmodule

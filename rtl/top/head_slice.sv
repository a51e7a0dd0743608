// Per-port head-cell control

module head_slice #(
  parameter int PENDING_DEPTH = 16, // power of two
  parameter int REQUEST_DEPTH = 8   // power of two
) (
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           test_en,

  // Enqueue lane
  input  logic                           enq_push,
  input  logic [47:0]                    enq_entry,
  output logic [$clog2(PENDING_DEPTH):0] enq_count,

  // Refill lane
  output logic                           req_valid,
  output logic [38:0]                    req_data,
  input  logic                           req_pop,
  input  logic                           req_accept,
  input  logic                           report_valid,
  input  logic [9:0]                     report_flow,
  input  logic                           report_slot,
  output logic                           dec_valid,
  output logic                           dec_accept,
  output logic                           lookup_valid,
  output logic [9:0]                     lookup_flow,
  output logic                           lookup_slot,
  input  logic                           lookup_hit,
  input  logic [37:0]                    lookup_desc,
  input  logic                           fill_valid,
  input  logic [9:0]                     fill_flow,
  input  logic                           fill_slot,
  input  logic [37:0]                    fill_desc,
  input  logic                           fill_parity,
  output logic                           fill_taken,

  // Register block
  input  logic                           cfg_valid,
  input  logic [1:0]                     cfg_op,
  input  logic [9:0]                     cfg_flow,
  input  logic [11:0]                    cfg_wdata,
  output logic                           cfg_rvalid,
  output logic [31:0]                    cfg_rdata,
  input  logic                           sched_enable,
  input  logic                           stat_clear,
  output logic                           init_done,
  output logic                           parity_error,

  // Head-cell bank
  output logic                           bank_ce,
  output logic                           bank_we,
  output logic [10:0]                    bank_addr,
  output logic [38:0]                    bank_wdata,
  input  logic [38:0]                    bank_rdata,

  // Partition
  output logic                           part_enq_valid,
  output logic [9:0]                     part_enq_flow,
  input  logic                           part_enq_ready,
  input  logic                           part_enq_dec_valid,
  input  logic                           part_enq_dec_cache,
  input  logic                           part_enq_dec_slot,
  input  logic                           part_grant_valid,
  input  logic [9:0]                     part_grant_flow,
  input  logic                           part_grant_slot,
  input  logic                           part_grant_refill,
  output logic                           part_head_valid,
  output logic [37:0]                    part_head_desc,
  output logic                           part_req_accept,
  output logic                           part_rsp_valid,
  output logic [9:0]                     part_rsp_flow,
  output logic                           part_rsp_slot,
  input  logic                           part_rsp_dec_valid,
  input  logic                           part_rsp_dec_accept,
  output logic                           part_cfg_valid,
  output logic [1:0]                     part_cfg_op,
  output logic [9:0]                     part_cfg_flow,
  output logic [11:0]                    part_cfg_wdata,
  input  logic                           part_cfg_rvalid,
  input  logic [31:0]                    part_cfg_rdata,
  output logic                           part_sched_enable,
  output logic                           part_stat_clear,
  input  logic                           part_init_done
);

  localparam int PW = $clog2(PENDING_DEPTH);

  // Registered partition outputs
  logic        enq_ready;
  logic        enq_dec_valid;
  logic        enq_dec_cache;
  logic        enq_dec_slot;
  logic        grant_valid;
  logic [9:0]  grant_flow;
  logic        grant_slot;
  logic        grant_refill;

  // Pending queue
  logic [PW:0]              push_pointer;
  logic [PW:0]              send_pointer;
  logic [PW:0]              decide_pointer;
  logic [PW:0]              pop_pointer;
  logic [PW-1:0]            decide_index;
  logic [PW-1:0]            pop_index;
  logic [48:0]              pending [PENDING_DEPTH];
  logic [PENDING_DEPTH-1:0] pending_cache;
  logic [PENDING_DEPTH-1:0] pending_slot;
  logic                     send;
  logic                     head_decided;
  logic                     pending_write_request;
  logic                     pending_write;
  logic                     pending_skip;
  logic                     pop;
  logic                     prefer_fill;

  // Forwarding
  logic [PENDING_DEPTH-1:0] flow_match;
  logic [PENDING_DEPTH-1:0] pending_hit;
  logic [PENDING_DEPTH-1:0] deciding_hit;
  logic                     decide_hit;
  logic                     forward_hit;
  logic [37:0]              forward_desc;
  logic [37:0]              write_desc;
  logic                     write_parity;

  // Read pipeline
  logic        read_c1;
  logic        forward_hit_c1;
  logic [37:0] forward_desc_c1;
  logic        refill_c1;
  logic [9:0]  flow_c1;
  logic        slot_c1;
  logic        refill_c2;
  logic [9:0]  flow_c2;
  logic        slot_c2;
  logic [37:0] desc_c1;
  logic [$clog2(REQUEST_DEPTH):0] request_count;

  // Register the partition's outputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enq_ready     <= 1'b0;
      enq_dec_valid <= 1'b0;
      grant_valid   <= 1'b0;
      dec_valid     <= 1'b0;
      cfg_rvalid    <= 1'b0;
      init_done     <= 1'b0;
    end else begin
      enq_ready     <= part_enq_ready;
      enq_dec_valid <= part_enq_dec_valid;
      grant_valid   <= part_grant_valid;
      dec_valid     <= part_rsp_dec_valid;
      cfg_rvalid    <= part_cfg_rvalid;
      init_done     <= part_init_done;
    end
  end

  always_ff @(posedge core_clk) begin
    enq_dec_cache <= part_enq_dec_cache;
    enq_dec_slot  <= part_enq_dec_slot;
    grant_flow    <= part_grant_flow;
    grant_slot    <= part_grant_slot;
    grant_refill  <= part_grant_refill;
    dec_accept    <= part_rsp_dec_accept;
    cfg_rdata     <= part_cfg_rdata;
  end

  // Register the partition's inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      part_req_accept   <= 1'b0;
      part_rsp_valid    <= 1'b0;
      part_cfg_valid    <= 1'b0;
      part_sched_enable <= 1'b0;
      part_stat_clear   <= 1'b0;
    end else begin
      part_req_accept   <= req_accept;
      part_rsp_valid    <= report_valid;
      part_cfg_valid    <= cfg_valid;
      part_sched_enable <= sched_enable;
      part_stat_clear   <= stat_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    part_rsp_flow  <= report_flow;
    part_rsp_slot  <= report_slot;
    part_cfg_op    <= cfg_op;
    part_cfg_flow  <= cfg_flow;
    part_cfg_wdata <= cfg_wdata;
  end

  // Pending descriptors, one clock gate per entry
  // Each entry stores the descriptor's parity, computed on arrival to keep the XOR tree off
  // the path to the bank inputs.
  for (genvar e = 0; e < PENDING_DEPTH; e++) begin : g_pending
    logic        enable;
    logic        gclk;
    logic [48:0] word;

    assign enable = enq_push && push_pointer[PW-1:0] == e;

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (enable),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= {^enq_entry[37:0], enq_entry};
    end

    assign pending[e] = word;
  end

  assign enq_count      = push_pointer - pop_pointer;
  assign decide_index   = decide_pointer[PW-1:0];
  assign pop_index      = pop_pointer[PW-1:0];

  // Send enqueues to the partition in order
  assign send = send_pointer != push_pointer && enq_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      part_enq_valid <= 1'b0;
    end else begin
      part_enq_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    part_enq_flow <= pending[send_pointer[PW-1:0]][47:38];
  end

  // Look up a granted slot among fills not yet written
  // A fill decided in the same cycle as the grant is matched too. A matched fill is
  // cancelled, because its cell departs now and the slot is free for the next fill.
  always_comb begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      flow_match[i]   = grant_valid && pending[i][47:38] == grant_flow;
      pending_hit[i]  = flow_match[i] && pending_cache[i] && pending_slot[i] == grant_slot;
      deciding_hit[i] = flow_match[i] && enq_dec_valid && enq_dec_cache
                        && decide_index == PW'(i) && enq_dec_slot == grant_slot;
    end
  end

  assign decide_hit = deciding_hit != '0;

  assign lookup_valid = grant_valid;
  assign lookup_flow  = grant_flow;
  assign lookup_slot  = grant_slot;

  assign forward_hit = pending_hit != '0 || decide_hit || lookup_hit;

  always_comb begin
    forward_desc = lookup_hit ? lookup_desc : '0;
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      if (pending_hit[i] || deciding_hit[i]) begin
        forward_desc = forward_desc | pending[i][37:0];
      end
    end
  end

  // Choose the bank access, reads first
  assign head_decided          = pop_pointer != decide_pointer;
  assign pending_write_request = head_decided && pending_cache[pop_index];
  assign pending_skip          = head_decided && !pending_cache[pop_index];
  assign pending_write         = !grant_valid && pending_write_request && (!fill_valid || !prefer_fill);
  assign fill_taken            = !grant_valid && fill_valid && (!pending_write_request || prefer_fill);
  assign pop                   = pending_skip || pending_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      prefer_fill <= 1'b0;
    end else if (pending_write) begin
      prefer_fill <= 1'b1;
    end else if (fill_taken) begin
      prefer_fill <= 1'b0;
    end
  end

  // Pointers and decisions
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_pointer   <= '0;
      send_pointer   <= '0;
      decide_pointer <= '0;
      pop_pointer    <= '0;
      pending_cache  <= '0;
    end else begin
      if (enq_push) begin
        push_pointer <= push_pointer + 1'b1;
      end
      if (send) begin
        send_pointer <= send_pointer + 1'b1;
      end
      if (pop) begin
        pop_pointer <= pop_pointer + 1'b1;
        pending_cache[pop_index] <= 1'b0;
      end
      for (int i = 0; i < PENDING_DEPTH; i++) begin
        if (pending_hit[i]) begin
          pending_cache[i] <= 1'b0;
        end
      end
      if (enq_dec_valid) begin
        decide_pointer <= decide_pointer + 1'b1;
        pending_cache[decide_index] <= enq_dec_cache && !decide_hit;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (enq_dec_valid) begin
      pending_slot[decide_index] <= enq_dec_slot;
    end
  end

  // Drive the bank
  assign write_desc   = pending_write ? pending[pop_index][37:0] : fill_desc;
  assign write_parity = pending_write ? pending[pop_index][48] : fill_parity;
  assign bank_ce      = grant_valid || pending_write || fill_taken;
  assign bank_we      = !grant_valid;
  assign bank_wdata   = {write_parity, write_desc};

  always_comb begin
    if (grant_valid) begin
      bank_addr = {grant_flow, grant_slot};
    end else if (pending_write) begin
      bank_addr = {pending[pop_index][47:38], pending_slot[pop_index]};
    end else begin
      bank_addr = {fill_flow, fill_slot};
    end
  end

  // Return the head descriptor
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_c1         <= 1'b0;
      part_head_valid <= 1'b0;
      parity_error    <= 1'b0;
      refill_c2       <= 1'b0;
    end else begin
      read_c1         <= grant_valid;
      part_head_valid <= read_c1;
      parity_error    <= read_c1 && !forward_hit_c1 && ^bank_rdata;
      refill_c2       <= read_c1 && refill_c1;
    end
  end

  always_ff @(posedge core_clk) begin
    forward_hit_c1  <= forward_hit;
    forward_desc_c1 <= forward_desc;
    refill_c1       <= grant_refill;
    flow_c1         <= grant_flow;
    slot_c1         <= grant_slot;
    flow_c2         <= flow_c1;
    slot_c2         <= slot_c1;
  end

  assign desc_c1 = forward_hit_c1 ? forward_desc_c1 : bank_rdata[37:0];

  always_ff @(posedge core_clk) begin
    part_head_desc <= desc_c1;
  end

  // Queue refill requests for the lane
  sync_fifo #(
    .WIDTH (39),
    .DEPTH (REQUEST_DEPTH)
  ) u_request_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_en   (test_en),
    .push      (refill_c2),
    .push_data ({part_head_desc[27:0], slot_c2, flow_c2}),
    .pop       (req_pop),
    .head_data (req_data),
    .not_empty (req_valid),
    .count     (request_count)
  );

`ifndef SYNTHESIS
  // Check only once the unit has been in reset: in simulation its flops, the registered
  // reset among them, start at random values, and the first edges run before reset acts.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check queue use
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(enq_push && enq_count == ($clog2(PENDING_DEPTH) + 1)'(PENDING_DEPTH)));
      assert (!(enq_dec_valid && decide_pointer == send_pointer));
      assert ($countones({pending_hit, decide_hit, lookup_hit}) <= 1);
      assert (!(refill_c2 && !req_pop && request_count == ($clog2(REQUEST_DEPTH) + 1)'(REQUEST_DEPTH)));
    end
  end
`endif

endmodule

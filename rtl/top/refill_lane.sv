// DRAM refill lane

module refill_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_en,

  // DRAM request and response pins
  output logic        dram_req_valid,
  output logic [39:0] dram_req_data,
  input  logic        dram_req_ready,
  input  logic        dram_rsp_valid,
  input  logic [55:0] dram_rsp_data,
  output logic        dram_rsp_credit,

  // Initial credits after the init sweep
  input  logic        credit_start,

  // Port pair, index 0 for port 2i and 1 for port 2i+1
  input  logic [1:0]  req_valid,
  input  logic [38:0] req_data [2],
  output logic [1:0]  req_pop,
  output logic [1:0]  req_accept,
  output logic [1:0]  report_valid,
  output logic [9:0]  report_flow,
  output logic        report_slot,
  input  logic [1:0]  dec_valid,
  input  logic [1:0]  dec_accept,
  input  logic [1:0]  lookup_valid,
  input  logic [9:0]  lookup_flow [2],
  input  logic [1:0]  lookup_slot,
  output logic [1:0]  lookup_hit,
  output logic [37:0] lookup_desc [2],
  output logic [1:0]  fill_valid,
  output logic [9:0]  fill_flow [2],
  output logic [1:0]  fill_slot,
  output logic [37:0] fill_desc [2],
  output logic [1:0]  fill_parity,
  input  logic [1:0]  fill_taken,

  // Error events
  output logic        check_error,
  output logic [1:0]  unexpected_error
);

  localparam int ENTRIES = 16;                 // RSP_CREDITS
  localparam int IW      = $clog2(ENTRIES);

  // Request side
  logic        take;
  logic        load;
  logic        offer;
  logic        offer_ready;
  logic [39:0] offer_data;
  logic        select;
  logic        prefer_odd;
  logic        skid_valid;
  logic [39:0] skid_data;

  // Response input register
  logic        rsp_valid;
  logic [55:0] rsp_data;
  logic [5:0]  check;

  // Response entries
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_accepted;
  wire  [ENTRIES-1:0] entry_port;
  wire  [ENTRIES-1:0] entry_slot;
  logic [9:0]         entry_flow [ENTRIES];
  logic [37:0]        entry_desc [ENTRIES];
  wire  [ENTRIES-1:0] entry_parity;
  logic [ENTRIES-1:0] entry_free;
  logic [IW-1:0]      free_index;
  logic               free_found;
  logic               allocate;

  // Decision order per port
  logic [IW-1:0]      order [2][ENTRIES];
  logic [IW:0]        order_write [2];
  logic [IW:0]        order_read [2];
  logic [IW:0]        order_next [2];
  logic [IW-1:0]      decided_next [2];
  logic [IW-1:0]      decided [2];
  logic [9:0]         decided_flow [2];
  logic [1:0]         decided_slot;

  // Entry updates
  logic [ENTRIES-1:0] hit_vector [2];
  logic [1:0]         decide_hit;
  logic [ENTRIES-1:0] fill_vector [2];
  logic [IW-1:0]      fill_next [2];
  logic [1:0]         fill_next_valid;
  logic [ENTRIES-1:0] offered [2];
  logic [ENTRIES-1:0] rest_vector [2];
  logic [IW-1:0]      fill_index [2];
  logic [ENTRIES-1:0] release_entry;
  logic [IW:0]        credits_owed;
  logic [IW:0]        released;
  logic [IW:0]        released_count;

  // Choose one request, alternating between the two ports
  // The queues see only the registered skid flag, so that dram_req_ready stays out of the pop
  // logic and the queue pointers.
  assign offer_ready = !skid_valid;
  assign offer       = req_valid != 2'b00;
  assign select      = req_valid[1] && (!req_valid[0] || prefer_odd);
  assign offer_data  = {req_data[select], select};

  assign req_pop[0] = offer_ready && req_valid[0] && !select;
  assign req_pop[1] = offer_ready && req_valid[1] && select;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      prefer_odd <= 1'b0;
    end else if (offer_ready && offer) begin
      prefer_odd <= !select;
    end
  end

  // Present the request, with one skid entry
  // dram_req_ready is used in the cycle it arrives, because a registered ready would offer a
  // taken word a second time. It reaches only the request register, the skid flag and the
  // report of taken requests.
  assign take = dram_req_valid && dram_req_ready;
  assign load = !dram_req_valid || take;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dram_req_valid <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      if (load) begin
        dram_req_valid <= skid_valid || (offer_ready && offer);
      end
      if (skid_valid) begin
        skid_valid <= !load;
      end else begin
        skid_valid <= offer && !load;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      dram_req_data <= skid_valid ? skid_data : offer_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!skid_valid) begin
      skid_data <= offer_data;
    end
  end

  // Report taken requests to their port
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_accept <= '0;
    end else begin
      req_accept[0] <= take && !dram_req_data[0];
      req_accept[1] <= take && dram_req_data[0];
    end
  end

  // Register the response
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= dram_rsp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_data <= dram_rsp_data;
  end

  // Check the response check field
  always_comb begin
    check = '0;
    for (int k = 0; k < 50; k++) begin
      check[k % 6] = check[k % 6] ^ rsp_data[k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check_error <= 1'b0;
    end else begin
      check_error <= rsp_valid && check != rsp_data[55:50];
    end
  end

  // Find the lowest set bit, in groups of four to keep the depth low
  function automatic logic [IW-1:0] lowest(logic [ENTRIES-1:0] vector);
    logic [3:0] group_any;
    logic [1:0] group;
    logic [3:0] bits;
    logic [1:0] position;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = vector[4 * g +: 4] != '0;
    end
    casez (group_any)
      4'b???1: group = 2'd0;
      4'b??10: group = 2'd1;
      4'b?100: group = 2'd2;
      default: group = 2'd3;
    endcase
    bits = vector[4 * group +: 4];
    casez (bits)
      4'b???1: position = 2'd0;
      4'b??10: position = 2'd1;
      4'b?100: position = 2'd2;
      default: position = 2'd3;
    endcase
    return {group, position};
  endfunction

  // Allocate a free entry and report the response to its partition
  assign entry_free = ~entry_valid;
  assign free_found = entry_free != '0;
  assign free_index = lowest(entry_free);

  assign allocate = rsp_valid && free_found;

  assign report_valid[0] = allocate && !rsp_data[0];
  assign report_valid[1] = allocate && rsp_data[0];
  assign report_flow     = rsp_data[10:1];
  assign report_slot     = rsp_data[11];

  // Decisions come back in report order per port
  // The entry that the next decision names is kept in registers, with its flow and slot, so
  // that a grant is compared against it without first reading the order queue.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      order_next[p] = order_read[p] + (IW + 1)'(dec_valid[p]);
      if (order_next[p] == order_write[p]) begin
        decided_next[p] = free_index;
      end else begin
        decided_next[p] = order[p][order_next[p][IW-1:0]];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      decided[p] <= decided_next[p];
      if (order_next[p] == order_write[p]) begin
        decided_flow[p] <= rsp_data[10:1];
        decided_slot[p] <= rsp_data[11];
      end else begin
        decided_flow[p] <= entry_flow[decided_next[p]];
        decided_slot[p] <= entry_slot[decided_next[p]];
      end
    end
  end

  // Match a granted slot against accepted responses not yet written
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        hit_vector[p][e] = lookup_valid[p] && entry_valid[e] && entry_accepted[e]
                           && entry_port[e] == 1'(p) && entry_flow[e] == lookup_flow[p]
                           && entry_slot[e] == lookup_slot[p];
      end
      decide_hit[p] = lookup_valid[p] && dec_valid[p] && dec_accept[p]
                      && decided_flow[p] == lookup_flow[p] && decided_slot[p] == lookup_slot[p];
      lookup_hit[p] = hit_vector[p] != '0 || decide_hit[p];
      lookup_desc[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (hit_vector[p][e] || (decide_hit[p] && decided[p] == IW'(e))) begin
          lookup_desc[p] = lookup_desc[p] | entry_desc[e];
        end
      end
    end
  end

  // Offer one accepted entry per port for a bank write
  // The entry offered is chosen a cycle ahead and held in a register, so that the choice is
  // not on the path to the bank. An entry on offer stays on offer until it is written or
  // matched by a grant, and the next one is chosen among the others.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        fill_vector[p][e] = entry_valid[e] && entry_accepted[e] && entry_port[e] == 1'(p)
                            && !hit_vector[p][e];
      end
      offered[p] = fill_valid[p] ? ENTRIES'(1) << fill_index[p] : '0;
      rest_vector[p] = fill_vector[p] & ~offered[p];
      if (fill_valid[p] && !fill_taken[p] && fill_vector[p][fill_index[p]]) begin
        fill_next[p] = fill_index[p];
        fill_next_valid[p] = 1'b1;
      end else begin
        fill_next[p] = lowest(rest_vector[p]);
        fill_next_valid[p] = rest_vector[p] != '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= fill_next_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fill_index[0] <= fill_next[0];
    fill_index[1] <= fill_next[1];
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      fill_flow[p]   = entry_flow[fill_index[p]];
      fill_slot[p]   = entry_slot[fill_index[p]];
      fill_desc[p]   = entry_desc[fill_index[p]];
      fill_parity[p] = entry_parity[fill_index[p]];
    end
  end

  // Free entries that were rejected, written or matched by a grant
  always_comb begin
    release_entry = '0;
    for (int p = 0; p < 2; p++) begin
      if (dec_valid[p] && (!dec_accept[p] || decide_hit[p])) begin
        release_entry[decided[p]] = 1'b1;
      end
      if (fill_taken[p]) begin
        release_entry[fill_index[p]] = 1'b1;
      end
      release_entry = release_entry | hit_vector[p];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_valid    <= '0;
      entry_accepted <= '0;
      order_write[0] <= '0;
      order_write[1] <= '0;
      order_read[0]  <= '0;
      order_read[1]  <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (dec_valid[p]) begin
          order_read[p] <= order_read[p] + 1'b1;
          entry_accepted[decided[p]] <= dec_accept[p];
        end
        if (report_valid[p]) begin
          order_write[p] <= order_write[p] + 1'b1;
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (release_entry[e]) begin
          entry_valid[e]    <= 1'b0;
          entry_accepted[e] <= 1'b0;
        end
      end
      if (allocate) begin
        entry_valid[free_index]    <= 1'b1;
        entry_accepted[free_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (report_valid[p]) begin
        order[p][order_write[p][IW-1:0]] <= free_index;
      end
    end
  end

  // Store responses, one clock gate per entry
  // The descriptor's parity is stored with it, to keep the XOR tree off the bank write path.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        enable;
    logic        gclk;
    logic [50:0] word;

    assign enable = allocate && free_index == IW'(e);

    clock_gate u_gate (
      .clk     (core_clk),
      .enable  (enable),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= {^rsp_data[49:12], rsp_data[49:0]};
    end

    assign entry_port[e]   = word[0];
    assign entry_flow[e]   = word[10:1];
    assign entry_slot[e]   = word[11];
    assign entry_desc[e]   = word[49:12];
    assign entry_parity[e] = word[50];
  end

  // Count rejected responses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      unexpected_error <= '0;
    end else begin
      unexpected_error <= dec_valid & ~dec_accept;
    end
  end

  // Return one credit per freed entry, and all of them after the init sweep
  always_comb begin
    released = '0;
    for (int p = 0; p < 2; p++) begin
      released = released + (IW + 1)'(dec_valid[p] && (!dec_accept[p] || decide_hit[p]))
                 + (IW + 1)'(hit_vector[p] != '0) + (IW + 1)'(fill_taken[p]);
    end
  end

  // The count of freed entries is registered first to keep the release logic and the
  // credit adder in separate stages.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      released_count  <= '0;
      credits_owed    <= '0;
      dram_rsp_credit <= 1'b0;
    end else begin
      released_count  <= released;
      credits_owed    <= credits_owed - (IW + 1)'(credits_owed != '0) + released_count
                         + (credit_start ? (IW + 1)'(ENTRIES) : '0);
      dram_rsp_credit <= credits_owed != '0;
    end
  end

`ifndef SYNTHESIS
  // Check only once the unit has been in reset: in simulation its flops, the registered
  // reset among them, start at random values, and the first edges run before reset acts.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the credit rule
  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(rsp_valid && !free_found));
      assert (!(dec_valid[0] && order_read[0] == order_write[0]));
      assert (!(dec_valid[1] && order_read[1] == order_write[1]));
    end
  end
`endif

endmodule

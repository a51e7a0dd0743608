// Departure release and port crossing

module sched_departure (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        test_en,

  input  logic        push,
  input  logic [47:0] push_word,
  input  logic        push_refill,
  input  logic        req_accept,
  output logic [4:0]  held,
  output logic [1:0]  drop,

  output logic        dep_valid,
  output logic [47:0] dep_data,
  input  logic        dep_credit
);

  logic [48:0] head_entry;
  logic        head_present;
  logic        release_word;
  logic [4:0]  accepts;
  logic        fifo_ready;
  logic        fifo_valid;
  logic [47:0] fifo_data;
  logic        fifo_drop;
  logic        take;
  logic        credit_in;
  logic [3:0]  credits;

  // Hold departures in grant order until their refill request is accepted
  sync_fifo #(
    .WIDTH (49),
    .DEPTH (16)
  ) u_release_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_en   (test_en),
    .push      (push),
    .push_data ({push_refill, push_word}),
    .pop       (release_word),
    .head_data (head_entry),
    .not_empty (head_present),
    .count     (held)
  );

  assign release_word = head_present && fifo_ready && (!head_entry[48] || accepts != '0);

  // Count accepted requests not yet matched to a departure
  // An accept can arrive before its departure, because the top forms the request when it
  // reads the head cell, in the same cycle as it returns the descriptor.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      accepts <= '0;
    end else begin
      accepts <= accepts + 5'(req_accept) - 5'(release_word && head_entry[48]);
    end
  end

  cdc_fifo #(
    .WIDTH (48),
    .DEPTH (16)
  ) u_port_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (release_word),
    .wr_ready (fifo_ready),
    .wr_data  (head_entry[47:0]),
    .wr_drop  (fifo_drop),
    .rd_clk   (port_clk),
    .rd_rst_n (port_rst_n),
    .rd_valid (fifo_valid),
    .rd_ready (take),
    .rd_data  (fifo_data),
    .test_en  (test_en)
  );

  // Send one word per credit
  assign take = fifo_valid && credits != '0;

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      credit_in <= 1'b0;
      credits   <= 4'd8;
      dep_valid <= 1'b0;
      dep_data  <= '0;
    end else begin
      credit_in <= dep_credit;
      credits   <= credits - 4'(take) + 4'(credit_in);
      dep_valid <= take;
      if (take) begin
        dep_data <= fifo_data;
      end
    end
  end

  // Count the words lost from the output register to a port reset
  // The MAC shares the port reset pin and takes no word from the first port edge after it
  // falls, while this unit's registered reset clears the register one edge later. The words
  // held in the register at those two edges are both lost. Each is held for two port cycles
  // in a flop of its own, so that its core side synchronizer sees it once. These flops only
  // delay dep_valid and the reset and need no reset themselves.
  logic       valid_last;
  logic       reset_last;
  logic [1:0] lost_now;
  logic [1:0] lost_late;
  logic [1:0] lost_level;
  logic [1:0] lost_seen;
  logic [1:0] lost_seen_last;

  always_ff @(posedge port_clk) begin
    valid_last <= dep_valid;
    reset_last <= port_rst_n;
    lost_now   <= {valid_last && reset_last, dep_valid} & {2{!port_rst_n}};
    lost_late  <= lost_now;
    lost_level <= lost_now | lost_late;
  end

  for (genvar i = 0; i < 2; i++) begin : g_lost_sync
    sync_bit u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (lost_level[i]),
      .q     (lost_seen[i])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lost_seen_last <= '0;
    end else begin
      lost_seen_last <= lost_seen;
    end
  end

  assign drop = 2'(fifo_drop) + 2'(lost_seen[0] && !lost_seen_last[0])
                + 2'(lost_seen[1] && !lost_seen_last[1]);

`ifndef SYNTHESIS
  // Check only once the unit has been in reset: in simulation its flops, the reset
  // synchronizer among them, start at random values, and the first edges run before
  // reset acts.
  logic core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  logic port_reset_seen = 1'b0;

  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      port_reset_seen <= 1'b1;
    end
  end

  // Check counters
  always_ff @(posedge core_clk) begin
    if (core_rst_n && core_reset_seen) begin
      assert (!(req_accept && accepts == 5'd31));
    end
  end

  always_ff @(posedge port_clk) begin
    if (port_rst_n && port_reset_seen) begin
      assert (credits + 4'(credit_in) - 4'(take) <= 4'd8);
    end
  end
`endif

endmodule

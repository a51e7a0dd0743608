// Two-clock FIFO with reset handshake
//
// wr_drop gives one wr_clk pulse per word flushed by a read-side reset. The pulses come back
// to back, starting a few write cycles after the read side enters reset. Words lost to a
// write-side reset are not reported, because that reset also clears the write domain's counters.

module cdc_fifo #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 16          // power of two, at least 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_drop,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  input  logic             test_en
);

  localparam int AW = $clog2(DEPTH);

  // Write side
  logic          wr_clear_want;
  logic          wr_clear_req;
  logic          wr_clear_done;
  logic          wr_clear_ack;
  logic          wr_clear_wait;
  logic          wr_ack_set;
  logic          wr_active;
  logic          wr_push;
  logic          wr_clear;
  logic          wr_full;
  logic [AW:0]   wr_bin;
  logic [AW:0]   wr_gray;
  logic [AW:0]   wr_bin_next;
  logic [AW:0]   wr_words;
  logic [AW:0]   drop_count;
  logic          rd_clear_want_seen;
  logic          rd_clear_req_seen;
  logic          rd_clear_ack_seen;
  logic [AW:0]   rd_gray_seen;
  logic [AW:0]   rd_bin_seen;

  // Read side
  logic          rd_clear_want;
  logic          rd_clear_req;
  logic          rd_clear_done;
  logic          rd_clear_ack;
  logic          rd_active;
  logic          rd_pop;
  logic          rd_clear;
  logic [AW:0]   rd_bin;
  logic [AW:0]   rd_gray;
  logic [AW:0]   rd_bin_next;
  logic          wr_clear_want_seen;
  logic          wr_clear_req_seen;
  logic          wr_clear_ack_seen;
  logic [AW:0]   wr_gray_seen;

  // Storage
  logic [WIDTH-1:0] entry [DEPTH];

  // Synchronize read-side state into wr_clk
  // These synchronizers have no reset. A reset that forced them low would show the
  // other side's acknowledge falling when it has not, and a flush would then complete
  // on a stale acknowledge.
  sync_bit u_rd_want_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_clear_want),
    .q     (rd_clear_want_seen)
  );

  sync_bit u_rd_req_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_clear_req),
    .q     (rd_clear_req_seen)
  );

  sync_bit u_rd_ack_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_clear_ack),
    .q     (rd_clear_ack_seen)
  );

  for (genvar i = 0; i <= AW; i++) begin : g_rd_gray_sync
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (1'b1),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );
  end

  // Synchronize write-side state into rd_clk
  sync_bit u_wr_want_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_clear_want),
    .q     (wr_clear_want_seen)
  );

  sync_bit u_wr_req_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_clear_req),
    .q     (wr_clear_req_seen)
  );

  sync_bit u_wr_ack_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_clear_ack),
    .q     (wr_clear_ack_seen)
  );

  for (genvar i = 0; i <= AW; i++) begin : g_wr_gray_sync
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (1'b1),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  // Decode the read pointer seen by the writer
  always_comb begin
    for (int i = 0; i <= AW; i++) begin
      rd_bin_seen[i] = ^(rd_gray_seen >> i);
    end
  end

  // Ask the reader to clear after a write-side reset
  // The request is a four-phase handshake. It rises only while the acknowledge is low and
  // falls one cycle after the acknowledge is seen, once the pointer has been cleared. The
  // want flag rises at once and holds the other side idle while an earlier handshake ends.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_clear_want <= 1'b1;
      wr_clear_req  <= wr_clear_req || !rd_clear_ack_seen;
      wr_clear_done <= 1'b0;
    end else begin
      wr_clear_done <= wr_clear_req && rd_clear_ack_seen;
      if (wr_clear_done && rd_clear_ack_seen) begin
        wr_clear_want <= 1'b0;
        wr_clear_req  <= 1'b0;
      end else if (wr_clear_want && !rd_clear_ack_seen) begin
        wr_clear_req  <= 1'b1;
      end
    end
  end

  // Acknowledge a read-side clear
  // The acknowledge waits one cycle after the request is seen, because the reader's last
  // pointer change may reach this side one cycle after the request does.
  assign wr_ack_set = rd_clear_req_seen && wr_clear_wait && !wr_clear_ack;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_clear_wait <= 1'b0;
      wr_clear_ack  <= 1'b0;
    end else begin
      wr_clear_wait <= rd_clear_req_seen;
      wr_clear_ack  <= rd_clear_req_seen && wr_clear_wait;
    end
  end

  // Write pointer
  // wr_rst_n must change only at a wr_clk edge, and rd_rst_n only at an rd_clk edge. The reset
  // level reaches the pointer enables and the entry clock gates through different logic, so a
  // reset that changed between edges could advance a pointer past an entry it did not write.
  assign wr_active = wr_rst_n && !wr_clear_want && !wr_clear_req && !wr_clear_ack
                     && !rd_clear_want_seen && !rd_clear_req_seen && !rd_clear_ack_seen;
  assign wr_full   = wr_gray == {~rd_gray_seen[AW:AW-1], rd_gray_seen[AW-2:0]};
  assign wr_ready  = wr_active && !wr_full;
  assign wr_push   = wr_valid && wr_ready;
  assign wr_clear  = (wr_clear_req && rd_clear_ack_seen) || wr_ack_set;

  assign wr_bin_next = wr_bin + 1'b1;

  // Hold the pointer during reset until the handshake clears it
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n) begin
      if (wr_clear) begin
        wr_bin  <= '0;
        wr_gray <= '0;
      end else if (wr_push) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // Count words flushed by the reader
  // Nothing is counted while this side has its own clear pending, because its reset has
  // already cleared the counters that the pulses feed.
  assign wr_words = wr_bin - rd_bin_seen;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      drop_count <= '0;
      wr_drop    <= 1'b0;
    end else begin
      if (wr_ack_set && !wr_clear_want) begin
        drop_count <= drop_count - (drop_count != '0) + wr_words;
      end else begin
        drop_count <= drop_count - (drop_count != '0);
      end
      wr_drop <= drop_count != '0;
    end
  end

  // Storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             enable;
    logic             gclk;
    logic [WIDTH-1:0] word;

    assign enable = wr_push && wr_bin[AW-1:0] == i;

    clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (enable),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= wr_data;
    end

    assign entry[i] = word;
  end

  // Ask the writer to count and clear after a read-side reset
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_clear_want <= 1'b1;
      rd_clear_req  <= rd_clear_req || !wr_clear_ack_seen;
      rd_clear_done <= 1'b0;
    end else begin
      rd_clear_done <= rd_clear_req && wr_clear_ack_seen;
      if (rd_clear_done && wr_clear_ack_seen) begin
        rd_clear_want <= 1'b0;
        rd_clear_req  <= 1'b0;
      end else if (rd_clear_want && !wr_clear_ack_seen) begin
        rd_clear_req  <= 1'b1;
      end
    end
  end

  // Acknowledge a write-side clear
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_clear_ack <= 1'b0;
    end else begin
      rd_clear_ack <= wr_clear_req_seen;
    end
  end

  // Read pointer
  assign rd_active = rd_rst_n && !rd_clear_want && !rd_clear_req && !rd_clear_ack
                     && !wr_clear_want_seen && !wr_clear_req_seen && !wr_clear_ack_seen;
  assign rd_valid  = rd_active && wr_gray_seen != rd_gray;
  assign rd_pop    = rd_valid && rd_ready;
  assign rd_clear  = (rd_clear_req && wr_clear_ack_seen) || (wr_clear_req_seen && !rd_clear_ack);
  assign rd_data   = entry[rd_bin[AW-1:0]];

  assign rd_bin_next = rd_bin + 1'b1;

  // Hold the pointer during reset until the writer has counted the flushed words
  always_ff @(posedge rd_clk) begin
    if (rd_rst_n) begin
      if (rd_clear) begin
        rd_bin  <= '0;
        rd_gray <= '0;
      end else if (rd_pop) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

endmodule

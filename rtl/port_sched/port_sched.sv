// Port scheduler partition

module port_sched #(
  parameter int CAL_BUCKETS = 128
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_clk,
  input  logic        port_rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,     // 0: core_clk chain, 1: port_clk chain
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,    // tied 0 in RTL

  input  logic        enq_valid,
  input  logic [9:0]  enq_flow,
  output logic        enq_ready,
  output logic        enq_dec_valid,
  output logic        enq_dec_cache,
  output logic        enq_dec_slot,

  output logic        grant_valid,
  output logic [9:0]  grant_flow,
  output logic        grant_slot,
  output logic        grant_refill,
  input  logic        head_valid,
  input  logic [37:0] head_desc,
  input  logic        req_accept,

  input  logic        rsp_valid,
  input  logic [9:0]  rsp_flow,
  input  logic        rsp_slot,
  output logic        rsp_dec_valid,
  output logic        rsp_dec_accept,

  input  logic        cfg_valid,
  input  logic [1:0]  cfg_op,
  input  logic [9:0]  cfg_flow,
  input  logic [11:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        sched_enable,
  input  logic        stat_clear,
  output logic        init_done,

  output logic        dep_valid,
  output logic [47:0] dep_data,
  input  logic        dep_credit
);

  assign scan_out = 2'b00;

  // Reset synchronizers
  // The departure unit takes both resets in their clocked form, because its two-clock FIFO
  // must see a reset assertion at one edge of each side's own clock. Everything else on
  // core_clk takes the reset at once.
  logic core_reset_n;
  logic core_clocked_reset_n;
  logic port_clocked_reset_n;

  reset_sync u_core_reset (
    .clk           (core_clk),
    .rst_in_n      (core_rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (core_reset_n),
    .rst_clocked_n (core_clocked_reset_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_port_reset (
    .clk           (port_clk),
    .rst_in_n      (port_rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (),
    .rst_clocked_n (port_clocked_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Register inputs
  logic        enq_valid_q;
  logic [9:0]  enq_flow_q;
  logic        head_valid_q;
  logic [37:0] head_desc_q;
  logic        req_accept_q;
  logic        rsp_valid_q;
  logic [9:0]  rsp_flow_q;
  logic        rsp_slot_q;
  logic        cfg_valid_q;
  logic [1:0]  cfg_op_q;
  logic [9:0]  cfg_flow_q;
  logic [11:0] cfg_wdata_q;
  logic        sched_enable_q;
  logic        stat_clear_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enq_valid_q    <= 1'b0;
      head_valid_q   <= 1'b0;
      req_accept_q   <= 1'b0;
      rsp_valid_q    <= 1'b0;
      cfg_valid_q    <= 1'b0;
      sched_enable_q <= 1'b0;
      stat_clear_q   <= 1'b0;
    end else begin
      enq_valid_q    <= enq_valid;
      head_valid_q   <= head_valid;
      req_accept_q   <= req_accept;
      rsp_valid_q    <= rsp_valid;
      cfg_valid_q    <= cfg_valid;
      sched_enable_q <= sched_enable;
      stat_clear_q   <= stat_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    enq_flow_q  <= enq_flow;
    head_desc_q <= head_desc;
    rsp_flow_q  <= rsp_flow;
    rsp_slot_q  <= rsp_slot;
    cfg_op_q    <= cfg_op;
    cfg_flow_q  <= cfg_flow;
    cfg_wdata_q <= cfg_wdata;
  end

  // Sweep every descriptor row after reset, then run in two-cycle slots
  logic       init_active;
  logic [7:0] init_row;
  logic       run;
  logic       second;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      init_active <= 1'b1;
      init_row    <= '0;
      run         <= 1'b0;
      second      <= 1'b0;
    end else begin
      if (init_active) begin
        init_row <= init_row + 1'b1;
        if (init_row == 8'hFF) begin
          init_active <= 1'b0;
          run         <= 1'b1;
        end
      end
      second <= run && !second;
    end
  end

  // Macros
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;
  logic             bucket_ce;
  logic             bucket_we;
  logic [7:0]       bucket_addr;
  logic [31:0]      bucket_wdata;
  logic [31:0]      bucket_rdata;

  sram_256x64 u_desc0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_desc1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_256x64 u_desc2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_256x64 u_desc3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  sram_256x32 u_bucket (
    .clk   (core_clk),
    .ce    (bucket_ce),
    .we    (bucket_we),
    .addr  (bucket_addr),
    .wdata (bucket_wdata),
    .rdata (bucket_rdata)
  );

  // Calendar
  logic        cand_valid;
  logic [9:0]  cand_flow;
  logic        grant_go;
  logic        grant_fire;
  logic [9:0]  link_flow;
  logic [14:0] vtime;
  logic        insert_valid;
  logic [9:0]  insert_flow;
  logic [14:0] insert_tag;
  logic        insert_fraction;
  logic        insert_timed;
  logic [3:0]  insert_age;
  logic        tail_valid;
  logic [9:0]  tail_flow;
  logic [9:0]  tail_link;

  sched_calendar #(
    .CAL_BUCKETS (CAL_BUCKETS)
  ) u_calendar (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_en         (test_mode),
    .run             (run),
    .second          (second),
    .cand_valid      (cand_valid),
    .cand_flow       (cand_flow),
    .grant_go        (grant_go),
    .grant_fire      (grant_fire),
    .link_flow       (link_flow),
    .virtual_time    (vtime),
    .insert_valid    (insert_valid),
    .insert_flow     (insert_flow),
    .insert_tag      (insert_tag),
    .insert_fraction (insert_fraction),
    .insert_timed    (insert_timed),
    .insert_age      (insert_age),
    .tail_valid      (tail_valid),
    .tail_flow       (tail_flow),
    .tail_link       (tail_link),
    .bucket_ce       (bucket_ce),
    .bucket_we       (bucket_we),
    .bucket_addr     (bucket_addr),
    .bucket_wdata    (bucket_wdata),
    .bucket_rdata    (bucket_rdata)
  );

  // Descriptor pipeline
  logic [3:0]  enq_held;
  logic        enq_decide;
  logic        enq_decide_cache;
  logic        enq_decide_slot;
  logic        granted;
  logic [9:0]  granted_flow;
  logic        granted_slot;
  logic        granted_refill;
  logic        dep_push;
  logic [47:0] dep_word;
  logic        dep_refill;
  logic [4:0]  dep_held;
  logic        rsp_decide;
  logic        rsp_decide_accept;
  logic        cmd_valid;
  logic        cmd_done;
  logic [11:0] cmd_rdata;

  assign cmd_valid = cfg_valid_q && !cfg_op_q[1];

  sched_descriptor #(
    .CAL_BUCKETS (CAL_BUCKETS)
  ) u_descriptor (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_en         (test_mode),
    .run             (run),
    .second          (second),
    .init_active     (init_active),
    .init_row        (init_row),
    .sched_enable    (sched_enable_q),
    .cand_valid      (cand_valid),
    .cand_flow       (cand_flow),
    .grant_go        (grant_go),
    .grant_fire      (grant_fire),
    .link_flow       (link_flow),
    .vtime           (vtime),
    .insert_valid    (insert_valid),
    .insert_flow     (insert_flow),
    .insert_tag      (insert_tag),
    .insert_fraction (insert_fraction),
    .insert_timed    (insert_timed),
    .insert_age      (insert_age),
    .tail_valid      (tail_valid),
    .tail_flow       (tail_flow),
    .tail_link       (tail_link),
    .enq_push        (enq_valid_q),
    .enq_flow        (enq_flow_q),
    .enq_held        (enq_held),
    .enq_dec_valid   (enq_decide),
    .enq_dec_cache   (enq_decide_cache),
    .enq_dec_slot    (enq_decide_slot),
    .grant_valid     (granted),
    .grant_flow      (granted_flow),
    .grant_slot      (granted_slot),
    .grant_refill    (granted_refill),
    .head_valid      (head_valid_q),
    .head_desc       (head_desc_q),
    .dep_push        (dep_push),
    .dep_word        (dep_word),
    .dep_refill      (dep_refill),
    .dep_held        (dep_held),
    .req_accept      (req_accept_q),
    .rsp_valid       (rsp_valid_q),
    .rsp_flow        (rsp_flow_q),
    .rsp_slot        (rsp_slot_q),
    .rsp_dec_valid   (rsp_decide),
    .rsp_dec_accept  (rsp_decide_accept),
    .cmd_valid       (cmd_valid),
    .cmd_write       (!cfg_op_q[0]),
    .cmd_flow        (cfg_flow_q),
    .cmd_wdata       (cfg_wdata_q),
    .cmd_done        (cmd_done),
    .cmd_rdata       (cmd_rdata),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata)
  );

  // Departures
  logic [1:0] drop;

  sched_departure u_departure (
    .core_clk    (core_clk),
    .core_rst_n  (core_clocked_reset_n),
    .port_clk    (port_clk),
    .port_rst_n  (port_clocked_reset_n),
    .test_en     (test_mode),
    .push        (dep_push),
    .push_word   (dep_word),
    .push_refill (dep_refill),
    .req_accept  (req_accept_q),
    .held        (dep_held),
    .drop        (drop),
    .dep_valid   (dep_valid),
    .dep_data    (dep_data),
    .dep_credit  (dep_credit)
  );

  // Count grants and dropped departures
  logic [31:0] grant_count;
  logic [31:0] drop_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || stat_clear_q) begin
      grant_count <= '0;
      drop_count  <= '0;
    end else begin
      grant_count <= grant_count + 32'(granted);
      drop_count  <= drop_count + 32'(drop);
    end
  end

  // Answer statistic and no-operation commands at once
  logic [31:0] stat_value;

  always_comb begin
    case (cfg_flow_q[1:0])
      2'd0:    stat_value = grant_count;
      2'd1:    stat_value = drop_count;
      default: stat_value = '0;
    endcase
  end

  // Register outputs
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enq_ready      <= 1'b0;
      enq_dec_valid  <= 1'b0;
      grant_valid    <= 1'b0;
      rsp_dec_valid  <= 1'b0;
      cfg_rvalid     <= 1'b0;
      init_done      <= 1'b0;
    end else begin
      enq_ready      <= run && 5'(enq_held) + 5'(enq_valid_q) <= 5'd3;
      enq_dec_valid  <= enq_decide;
      grant_valid    <= granted;
      rsp_dec_valid  <= rsp_decide;
      cfg_rvalid     <= cmd_done || (cfg_valid_q && cfg_op_q[1]);
      init_done      <= run;
    end
  end

  // Hold decision bits at 0 between decisions, so that none is unknown after reset
  always_ff @(posedge core_clk) begin
    enq_dec_cache  <= enq_decide && enq_decide_cache;
    enq_dec_slot   <= enq_decide && enq_decide_slot;
    grant_flow     <= granted_flow;
    grant_slot     <= granted && granted_slot;
    grant_refill   <= granted && granted_refill;
    rsp_dec_accept <= rsp_decide && rsp_decide_accept;
    if (cmd_done) begin
      cfg_rdata <= {20'd0, cmd_rdata};
    end else if (cfg_valid_q && cfg_op_q == 2'd2) begin
      cfg_rdata <= stat_value;
    end else begin
      cfg_rdata <= '0;
    end
  end

endmodule

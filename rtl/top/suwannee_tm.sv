// Suwannee-TM top

module suwannee_tm (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_clk0,
  input  logic        port_clk1,
  input  logic        port_clk2,
  input  logic        port_clk3,
  input  logic        port_clk4,
  input  logic        port_clk5,
  input  logic        port_clk6,
  input  logic        port_clk7,
  input  logic        port_rst_n0,
  input  logic        port_rst_n1,
  input  logic        port_rst_n2,
  input  logic        port_rst_n3,
  input  logic        port_rst_n4,
  input  logic        port_rst_n5,
  input  logic        port_rst_n6,
  input  logic        port_rst_n7,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out,

  // Enqueue lanes, south
  input  logic        enq0_valid,
  input  logic [63:0] enq0_data,
  output logic        enq0_ready,
  input  logic        enq1_valid,
  input  logic [63:0] enq1_data,
  output logic        enq1_ready,
  input  logic        enq2_valid,
  input  logic [63:0] enq2_data,
  output logic        enq2_ready,
  input  logic        enq3_valid,
  input  logic [63:0] enq3_data,
  output logic        enq3_ready,

  // DRAM refill lanes, east
  output logic        dram_req0_valid,
  output logic [39:0] dram_req0_data,
  input  logic        dram_req0_ready,
  input  logic        dram_rsp0_valid,
  input  logic [55:0] dram_rsp0_data,
  output logic        dram_rsp0_credit,
  output logic        dram_req1_valid,
  output logic [39:0] dram_req1_data,
  input  logic        dram_req1_ready,
  input  logic        dram_rsp1_valid,
  input  logic [55:0] dram_rsp1_data,
  output logic        dram_rsp1_credit,
  output logic        dram_req2_valid,
  output logic [39:0] dram_req2_data,
  input  logic        dram_req2_ready,
  input  logic        dram_rsp2_valid,
  input  logic [55:0] dram_rsp2_data,
  output logic        dram_rsp2_credit,
  output logic        dram_req3_valid,
  output logic [39:0] dram_req3_data,
  input  logic        dram_req3_ready,
  input  logic        dram_rsp3_valid,
  input  logic [55:0] dram_rsp3_data,
  output logic        dram_rsp3_credit,

  // Departure ports, north
  output logic        dep0_valid,
  output logic [47:0] dep0_data,
  input  logic        dep0_credit,
  output logic        dep1_valid,
  output logic [47:0] dep1_data,
  input  logic        dep1_credit,
  output logic        dep2_valid,
  output logic [47:0] dep2_data,
  input  logic        dep2_credit,
  output logic        dep3_valid,
  output logic [47:0] dep3_data,
  input  logic        dep3_credit,
  output logic        dep4_valid,
  output logic [47:0] dep4_data,
  input  logic        dep4_credit,
  output logic        dep5_valid,
  output logic [47:0] dep5_data,
  input  logic        dep5_credit,
  output logic        dep6_valid,
  output logic [47:0] dep6_data,
  input  logic        dep6_credit,
  output logic        dep7_valid,
  output logic [47:0] dep7_data,
  input  logic        dep7_credit,

  // APB, west
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  localparam int PENDING_DEPTH = 16;
  localparam int REQUEST_DEPTH = 8;
  localparam int PW            = $clog2(PENDING_DEPTH);

  // Per-port and per-lane pins as arrays
  logic [7:0]  port_clk;
  logic [7:0]  port_rst_n;
  logic [7:0]  dep_valid;
  logic [47:0] dep_data [8];
  logic [7:0]  dep_credit;
  logic [3:0]  enq_valid;
  logic [63:0] enq_data [4];
  logic [3:0]  enq_ready;
  logic [3:0]  dram_req_valid;
  logic [39:0] dram_req_data [4];
  logic [3:0]  dram_req_ready;
  logic [3:0]  dram_rsp_valid;
  logic [55:0] dram_rsp_data [4];
  logic [3:0]  dram_rsp_credit;

  assign port_clk   = {port_clk7, port_clk6, port_clk5, port_clk4, port_clk3, port_clk2, port_clk1, port_clk0};
  assign port_rst_n = {port_rst_n7, port_rst_n6, port_rst_n5, port_rst_n4, port_rst_n3, port_rst_n2, port_rst_n1, port_rst_n0};
  assign dep_credit = {dep7_credit, dep6_credit, dep5_credit, dep4_credit, dep3_credit, dep2_credit, dep1_credit, dep0_credit};

  assign dep0_valid = dep_valid[0];
  assign dep1_valid = dep_valid[1];
  assign dep2_valid = dep_valid[2];
  assign dep3_valid = dep_valid[3];
  assign dep4_valid = dep_valid[4];
  assign dep5_valid = dep_valid[5];
  assign dep6_valid = dep_valid[6];
  assign dep7_valid = dep_valid[7];
  assign dep0_data  = dep_data[0];
  assign dep1_data  = dep_data[1];
  assign dep2_data  = dep_data[2];
  assign dep3_data  = dep_data[3];
  assign dep4_data  = dep_data[4];
  assign dep5_data  = dep_data[5];
  assign dep6_data  = dep_data[6];
  assign dep7_data  = dep_data[7];

  assign enq_valid = {enq3_valid, enq2_valid, enq1_valid, enq0_valid};
  assign enq_data[0] = enq0_data;
  assign enq_data[1] = enq1_data;
  assign enq_data[2] = enq2_data;
  assign enq_data[3] = enq3_data;
  assign enq0_ready = enq_ready[0];
  assign enq1_ready = enq_ready[1];
  assign enq2_ready = enq_ready[2];
  assign enq3_ready = enq_ready[3];

  assign dram_req_ready = {dram_req3_ready, dram_req2_ready, dram_req1_ready, dram_req0_ready};
  assign dram_rsp_valid = {dram_rsp3_valid, dram_rsp2_valid, dram_rsp1_valid, dram_rsp0_valid};
  assign dram_rsp_data[0] = dram_rsp0_data;
  assign dram_rsp_data[1] = dram_rsp1_data;
  assign dram_rsp_data[2] = dram_rsp2_data;
  assign dram_rsp_data[3] = dram_rsp3_data;
  assign dram_req0_valid  = dram_req_valid[0];
  assign dram_req0_data   = dram_req_data[0];
  assign dram_rsp0_credit = dram_rsp_credit[0];
  assign dram_req1_valid  = dram_req_valid[1];
  assign dram_req1_data   = dram_req_data[1];
  assign dram_rsp1_credit = dram_rsp_credit[1];
  assign dram_req2_valid  = dram_req_valid[2];
  assign dram_req2_data   = dram_req_data[2];
  assign dram_rsp2_credit = dram_rsp_credit[2];
  assign dram_req3_valid  = dram_req_valid[3];
  assign dram_req3_data   = dram_req_data[3];
  assign dram_rsp3_credit = dram_rsp_credit[3];

  // Resets
  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic apb_rst_clocked_n;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_core_reset (
    .clk           (core_clk),
    .rst_in_n      (core_rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (core_rst_sync_n),
    .rst_clocked_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  reset_sync u_apb_reset (
    .clk           (apb_clk),
    .rst_in_n      (apb_rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (apb_rst_sync_n),
    .rst_clocked_n (apb_rst_clocked_n)
  );

  // Register the core reset once per unit
  // Each unit takes core_rst_sync_n through a register of its own, here and in the unit
  // loops below, so that only these registers hang on the net that crosses the die. They are
  // marked keep, because synthesis would otherwise merge flops with the same input into one.
  logic register_rst_n;
  logic bridge_rst_n;

  (* keep *)
  always_ff @(posedge core_clk) begin
    register_rst_n <= core_rst_sync_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    bridge_rst_n <= core_rst_sync_n;
  end

  // Tie scan outputs low
  assign scan_out = '0;

  // Partition nets
  logic [7:0]  part_enq_valid;
  logic [9:0]  part_enq_flow [8];
  logic [7:0]  part_enq_ready;
  logic [7:0]  part_enq_dec_valid;
  logic [7:0]  part_enq_dec_cache;
  logic [7:0]  part_enq_dec_slot;
  logic [7:0]  part_grant_valid;
  logic [9:0]  part_grant_flow [8];
  logic [7:0]  part_grant_slot;
  logic [7:0]  part_grant_refill;
  logic [7:0]  part_head_valid;
  logic [37:0] part_head_desc [8];
  logic [7:0]  part_req_accept;
  logic [7:0]  part_rsp_valid;
  logic [9:0]  part_rsp_flow [8];
  logic [7:0]  part_rsp_slot;
  logic [7:0]  part_rsp_dec_valid;
  logic [7:0]  part_rsp_dec_accept;
  logic [7:0]  part_cfg_valid;
  logic [1:0]  part_cfg_op [8];
  logic [9:0]  part_cfg_flow [8];
  logic [11:0] part_cfg_wdata [8];
  logic [7:0]  part_cfg_rvalid;
  logic [31:0] part_cfg_rdata [8];
  logic [7:0]  part_sched_enable;
  logic [7:0]  part_stat_clear;
  logic [7:0]  part_init_done;
  logic [7:0]  part_dep_valid;
  logic [47:0] part_dep_data [8];
  logic [7:0]  part_dep_credit;

  // Head bank nets
  logic [7:0]  bank_ce;
  logic [7:0]  bank_we;
  logic [10:0] bank_addr [8];
  logic [38:0] bank_wdata [8];
  logic [38:0] bank_rdata [8];

  // Slice nets
  logic [7:0]  slice_push;
  logic [47:0] lane_entry [4];
  logic [PW:0] pending_count [8];
  logic [7:0]  req_valid;
  logic [38:0] req_data [8];
  logic [7:0]  req_pop;
  logic [7:0]  req_accept;
  logic [7:0]  report_valid;
  logic [9:0]  report_flow [4];
  logic [3:0]  report_slot;
  logic [7:0]  dec_valid;
  logic [7:0]  dec_accept;
  logic [7:0]  lookup_valid;
  logic [9:0]  lookup_flow [8];
  logic [7:0]  lookup_slot;
  logic [7:0]  lookup_hit;
  logic [37:0] lookup_desc [8];
  logic [7:0]  fill_valid;
  logic [9:0]  fill_flow [8];
  logic [7:0]  fill_slot;
  logic [37:0] fill_desc [8];
  logic [7:0]  fill_parity;
  logic [7:0]  fill_taken;
  logic [7:0]  init_done;
  logic [7:0]  parity_errors;

  // Register block nets
  logic        core_ready;
  logic        credit_start;
  logic        apb_reset;
  logic        cmd_valid;
  logic [17:0] cmd_data;
  logic        cmd_ready;
  logic        rdata_valid;
  logic [31:0] rdata;
  logic        rdata_ready;
  logic [7:0]  cfg_valid;
  logic [1:0]  cfg_op;
  logic [9:0]  cfg_flow;
  logic [11:0] cfg_wdata;
  logic [7:0]  cfg_rvalid;
  logic [31:0] cfg_rdata [8];
  logic [7:0]  port_enable;
  logic        stat_clear;
  logic [3:0]  reserved_errors;
  logic [3:0]  port_errors;
  logic [3:0]  check_errors;
  logic [7:0]  unexpected_errors;

  // Enqueue lanes
  for (genvar i = 0; i < 4; i++) begin : g_enqueue
    logic [PW:0] count [2];
    logic        lane_rst_n;

    (* keep *)
    always_ff @(posedge core_clk) begin
      lane_rst_n <= core_rst_sync_n;
    end

    assign count[0] = pending_count[2 * i];
    assign count[1] = pending_count[2 * i + 1];

    enqueue_lane #(
      .LANE          (i),
      .PENDING_DEPTH (PENDING_DEPTH)
    ) u_lane (
      .core_clk       (core_clk),
      .core_rst_n     (lane_rst_n),
      .core_ready     (core_ready),
      .enq_valid      (enq_valid[i]),
      .enq_data       (enq_data[i]),
      .enq_ready      (enq_ready[i]),
      .pending_count  (count),
      .push           (slice_push[2 * i + 1:2 * i]),
      .entry          (lane_entry[i]),
      .reserved_error (reserved_errors[i]),
      .port_error     (port_errors[i])
    );
  end

  // Refill lanes
  for (genvar i = 0; i < 4; i++) begin : g_refill
    logic [38:0] pair_req_data [2];
    logic [9:0]  pair_lookup_flow [2];
    logic [37:0] pair_lookup_desc [2];
    logic [9:0]  pair_fill_flow [2];
    logic [37:0] pair_fill_desc [2];
    logic        lane_rst_n;

    (* keep *)
    always_ff @(posedge core_clk) begin
      lane_rst_n <= core_rst_sync_n;
    end

    assign pair_req_data[0]        = req_data[2 * i];
    assign pair_req_data[1]        = req_data[2 * i + 1];
    assign pair_lookup_flow[0]     = lookup_flow[2 * i];
    assign pair_lookup_flow[1]     = lookup_flow[2 * i + 1];
    assign lookup_desc[2 * i]      = pair_lookup_desc[0];
    assign lookup_desc[2 * i + 1]  = pair_lookup_desc[1];
    assign fill_flow[2 * i]        = pair_fill_flow[0];
    assign fill_flow[2 * i + 1]    = pair_fill_flow[1];
    assign fill_desc[2 * i]        = pair_fill_desc[0];
    assign fill_desc[2 * i + 1]    = pair_fill_desc[1];

    refill_lane u_lane (
      .core_clk         (core_clk),
      .core_rst_n       (lane_rst_n),
      .test_en          (test_mode),
      .dram_req_valid   (dram_req_valid[i]),
      .dram_req_data    (dram_req_data[i]),
      .dram_req_ready   (dram_req_ready[i]),
      .dram_rsp_valid   (dram_rsp_valid[i]),
      .dram_rsp_data    (dram_rsp_data[i]),
      .dram_rsp_credit  (dram_rsp_credit[i]),
      .credit_start     (credit_start),
      .req_valid        (req_valid[2 * i + 1:2 * i]),
      .req_data         (pair_req_data),
      .req_pop          (req_pop[2 * i + 1:2 * i]),
      .req_accept       (req_accept[2 * i + 1:2 * i]),
      .report_valid     (report_valid[2 * i + 1:2 * i]),
      .report_flow      (report_flow[i]),
      .report_slot      (report_slot[i]),
      .dec_valid        (dec_valid[2 * i + 1:2 * i]),
      .dec_accept       (dec_accept[2 * i + 1:2 * i]),
      .lookup_valid     (lookup_valid[2 * i + 1:2 * i]),
      .lookup_flow      (pair_lookup_flow),
      .lookup_slot      (lookup_slot[2 * i + 1:2 * i]),
      .lookup_hit       (lookup_hit[2 * i + 1:2 * i]),
      .lookup_desc      (pair_lookup_desc),
      .fill_valid       (fill_valid[2 * i + 1:2 * i]),
      .fill_flow        (pair_fill_flow),
      .fill_slot        (fill_slot[2 * i + 1:2 * i]),
      .fill_desc        (pair_fill_desc),
      .fill_parity      (fill_parity[2 * i + 1:2 * i]),
      .fill_taken       (fill_taken[2 * i + 1:2 * i]),
      .check_error      (check_errors[i]),
      .unexpected_error (unexpected_errors[2 * i + 1:2 * i])
    );
  end

  // Head-cell control, one slice per port
  for (genvar p = 0; p < 8; p++) begin : g_slice
    logic slice_rst_n;

    (* keep *)
    always_ff @(posedge core_clk) begin
      slice_rst_n <= core_rst_sync_n;
    end

    head_slice #(
      .PENDING_DEPTH (PENDING_DEPTH),
      .REQUEST_DEPTH (REQUEST_DEPTH)
    ) u_slice (
      .core_clk            (core_clk),
      .core_rst_n          (slice_rst_n),
      .test_en             (test_mode),
      .enq_push            (slice_push[p]),
      .enq_entry           (lane_entry[p / 2]),
      .enq_count           (pending_count[p]),
      .req_valid           (req_valid[p]),
      .req_data            (req_data[p]),
      .req_pop             (req_pop[p]),
      .req_accept          (req_accept[p]),
      .report_valid        (report_valid[p]),
      .report_flow         (report_flow[p / 2]),
      .report_slot         (report_slot[p / 2]),
      .dec_valid           (dec_valid[p]),
      .dec_accept          (dec_accept[p]),
      .lookup_valid        (lookup_valid[p]),
      .lookup_flow         (lookup_flow[p]),
      .lookup_slot         (lookup_slot[p]),
      .lookup_hit          (lookup_hit[p]),
      .lookup_desc         (lookup_desc[p]),
      .fill_valid          (fill_valid[p]),
      .fill_flow           (fill_flow[p]),
      .fill_slot           (fill_slot[p]),
      .fill_desc           (fill_desc[p]),
      .fill_parity         (fill_parity[p]),
      .fill_taken          (fill_taken[p]),
      .cfg_valid           (cfg_valid[p]),
      .cfg_op              (cfg_op),
      .cfg_flow            (cfg_flow),
      .cfg_wdata           (cfg_wdata),
      .cfg_rvalid          (cfg_rvalid[p]),
      .cfg_rdata           (cfg_rdata[p]),
      .sched_enable        (port_enable[p]),
      .stat_clear          (stat_clear),
      .init_done           (init_done[p]),
      .parity_error        (parity_errors[p]),
      .bank_ce             (bank_ce[p]),
      .bank_we             (bank_we[p]),
      .bank_addr           (bank_addr[p]),
      .bank_wdata          (bank_wdata[p]),
      .bank_rdata          (bank_rdata[p]),
      .part_enq_valid      (part_enq_valid[p]),
      .part_enq_flow       (part_enq_flow[p]),
      .part_enq_ready      (part_enq_ready[p]),
      .part_enq_dec_valid  (part_enq_dec_valid[p]),
      .part_enq_dec_cache  (part_enq_dec_cache[p]),
      .part_enq_dec_slot   (part_enq_dec_slot[p]),
      .part_grant_valid    (part_grant_valid[p]),
      .part_grant_flow     (part_grant_flow[p]),
      .part_grant_slot     (part_grant_slot[p]),
      .part_grant_refill   (part_grant_refill[p]),
      .part_head_valid     (part_head_valid[p]),
      .part_head_desc      (part_head_desc[p]),
      .part_req_accept     (part_req_accept[p]),
      .part_rsp_valid      (part_rsp_valid[p]),
      .part_rsp_flow       (part_rsp_flow[p]),
      .part_rsp_slot       (part_rsp_slot[p]),
      .part_rsp_dec_valid  (part_rsp_dec_valid[p]),
      .part_rsp_dec_accept (part_rsp_dec_accept[p]),
      .part_cfg_valid      (part_cfg_valid[p]),
      .part_cfg_op         (part_cfg_op[p]),
      .part_cfg_flow       (part_cfg_flow[p]),
      .part_cfg_wdata      (part_cfg_wdata[p]),
      .part_cfg_rvalid     (part_cfg_rvalid[p]),
      .part_cfg_rdata      (part_cfg_rdata[p]),
      .part_sched_enable   (part_sched_enable[p]),
      .part_stat_clear     (part_stat_clear[p]),
      .part_init_done      (part_init_done[p])
    );
  end

  // Core ready after every partition's init sweep
  // The initial response credits start in the cycle before core_ready rises.
  always_ff @(posedge core_clk) begin
    if (!register_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done == 8'hFF;
    end
  end

  assign credit_start = init_done == 8'hFF && !core_ready;

  // Registers and APB
  register_block u_registers (
    .core_clk          (core_clk),
    .core_rst_n        (register_rst_n),
    .core_ready        (core_ready),
    .apb_reset         (apb_reset),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (cmd_ready),
    .rdata_valid       (rdata_valid),
    .rdata             (rdata),
    .rdata_ready       (rdata_ready),
    .cfg_valid         (cfg_valid),
    .cfg_op            (cfg_op),
    .cfg_flow          (cfg_flow),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .port_enable       (port_enable),
    .stat_clear        (stat_clear),
    .reserved_errors   (reserved_errors),
    .port_errors       (port_errors),
    .check_errors      (check_errors),
    .unexpected_errors (unexpected_errors),
    .parity_errors     (parity_errors)
  );

  apb_bridge u_apb (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_sync_n),
    .apb_fifo_rst_n (apb_rst_clocked_n),
    .core_clk       (core_clk),
    .core_rst_n     (bridge_rst_n),
    .test_en        (test_mode),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[11:2]),
    .apb_pwdata     (apb_pwdata[12:0]),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_ready     (core_ready),
    .apb_reset      (apb_reset),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .rdata_valid    (rdata_valid),
    .rdata          (rdata),
    .rdata_ready    (rdata_ready)
  );

  // Departure port registers
  for (genvar p = 0; p < 8; p++) begin : g_departure
    departure_port u_departure (
      .port_clk        (port_clk[p]),
      .port_rst_n      (port_rst_n[p]),
      .test_mode       (test_mode),
      .part_dep_valid  (part_dep_valid[p]),
      .part_dep_data   (part_dep_data[p]),
      .part_dep_credit (part_dep_credit[p]),
      .dep_valid       (dep_valid[p]),
      .dep_data        (dep_data[p]),
      .dep_credit      (dep_credit[p])
    );
  end

  // Partitions
  // Scan outputs stay open because the flow stitches the chains, as it does for scan_in[16].
  /* verilator lint_off PINCONNECTEMPTY */

  port_sched u_port0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clk0),
    .port_rst_n     (port_rst_n0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_in[8], scan_in[0]}),
    .scan_out       (),
    .enq_valid      (part_enq_valid[0]),
    .enq_flow       (part_enq_flow[0]),
    .enq_ready      (part_enq_ready[0]),
    .enq_dec_valid  (part_enq_dec_valid[0]),
    .enq_dec_cache  (part_enq_dec_cache[0]),
    .enq_dec_slot   (part_enq_dec_slot[0]),
    .grant_valid    (part_grant_valid[0]),
    .grant_flow     (part_grant_flow[0]),
    .grant_slot     (part_grant_slot[0]),
    .grant_refill   (part_grant_refill[0]),
    .head_valid     (part_head_valid[0]),
    .head_desc      (part_head_desc[0]),
    .req_accept     (part_req_accept[0]),
    .rsp_valid      (part_rsp_valid[0]),
    .rsp_flow       (part_rsp_flow[0]),
    .rsp_slot       (part_rsp_slot[0]),
    .rsp_dec_valid  (part_rsp_dec_valid[0]),
    .rsp_dec_accept (part_rsp_dec_accept[0]),
    .cfg_valid      (part_cfg_valid[0]),
    .cfg_op         (part_cfg_op[0]),
    .cfg_flow       (part_cfg_flow[0]),
    .cfg_wdata      (part_cfg_wdata[0]),
    .cfg_rvalid     (part_cfg_rvalid[0]),
    .cfg_rdata      (part_cfg_rdata[0]),
    .sched_enable   (part_sched_enable[0]),
    .stat_clear     (part_stat_clear[0]),
    .init_done      (part_init_done[0]),
    .dep_valid      (part_dep_valid[0]),
    .dep_data       (part_dep_data[0]),
    .dep_credit     (part_dep_credit[0])
  );

  port_sched u_port1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clk1),
    .port_rst_n     (port_rst_n1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_in[9], scan_in[1]}),
    .scan_out       (),
    .enq_valid      (part_enq_valid[1]),
    .enq_flow       (part_enq_flow[1]),
    .enq_ready      (part_enq_ready[1]),
    .enq_dec_valid  (part_enq_dec_valid[1]),
    .enq_dec_cache  (part_enq_dec_cache[1]),
    .enq_dec_slot   (part_enq_dec_slot[1]),
    .grant_valid    (part_grant_valid[1]),
    .grant_flow     (part_grant_flow[1]),
    .grant_slot     (part_grant_slot[1]),
    .grant_refill   (part_grant_refill[1]),
    .head_valid     (part_head_valid[1]),
    .head_desc      (part_head_desc[1]),
    .req_accept     (part_req_accept[1]),
    .rsp_valid      (part_rsp_valid[1]),
    .rsp_flow       (part_rsp_flow[1]),
    .rsp_slot       (part_rsp_slot[1]),
    .rsp_dec_valid  (part_rsp_dec_valid[1]),
    .rsp_dec_accept (part_rsp_dec_accept[1]),
    .cfg_valid      (part_cfg_valid[1]),
    .cfg_op         (part_cfg_op[1]),
    .cfg_flow       (part_cfg_flow[1]),
    .cfg_wdata      (part_cfg_wdata[1]),
    .cfg_rvalid     (part_cfg_rvalid[1]),
    .cfg_rdata      (part_cfg_rdata[1]),
    .sched_enable   (part_sched_enable[1]),
    .stat_clear     (part_stat_clear[1]),
    .init_done      (part_init_done[1]),
    .dep_valid      (part_dep_valid[1]),
    .dep_data       (part_dep_data[1]),
    .dep_credit     (part_dep_credit[1])
  );

  port_sched u_port2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clk2),
    .port_rst_n     (port_rst_n2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_in[10], scan_in[2]}),
    .scan_out       (),
    .enq_valid      (part_enq_valid[2]),
    .enq_flow       (part_enq_flow[2]),
    .enq_ready      (part_enq_ready[2]),
    .enq_dec_valid  (part_enq_dec_valid[2]),
    .enq_dec_cache  (part_enq_dec_cache[2]),
    .enq_dec_slot   (part_enq_dec_slot[2]),
    .grant_valid    (part_grant_valid[2]),
    .grant_flow     (part_grant_flow[2]),
    .grant_slot     (part_grant_slot[2]),
    .grant_refill   (part_grant_refill[2]),
    .head_valid     (part_head_valid[2]),
    .head_desc      (part_head_desc[2]),
    .req_accept     (part_req_accept[2]),
    .rsp_valid      (part_rsp_valid[2]),
    .rsp_flow       (part_rsp_flow[2]),
    .rsp_slot       (part_rsp_slot[2]),
    .rsp_dec_valid  (part_rsp_dec_valid[2]),
    .rsp_dec_accept (part_rsp_dec_accept[2]),
    .cfg_valid      (part_cfg_valid[2]),
    .cfg_op         (part_cfg_op[2]),
    .cfg_flow       (part_cfg_flow[2]),
    .cfg_wdata      (part_cfg_wdata[2]),
    .cfg_rvalid     (part_cfg_rvalid[2]),
    .cfg_rdata      (part_cfg_rdata[2]),
    .sched_enable   (part_sched_enable[2]),
    .stat_clear     (part_stat_clear[2]),
    .init_done      (part_init_done[2]),
    .dep_valid      (part_dep_valid[2]),
    .dep_data       (part_dep_data[2]),
    .dep_credit     (part_dep_credit[2])
  );

  port_sched u_port3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clk3),
    .port_rst_n     (port_rst_n3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_in[11], scan_in[3]}),
    .scan_out       (),
    .enq_valid      (part_enq_valid[3]),
    .enq_flow       (part_enq_flow[3]),
    .enq_ready      (part_enq_ready[3]),
    .enq_dec_valid  (part_enq_dec_valid[3]),
    .enq_dec_cache  (part_enq_dec_cache[3]),
    .enq_dec_slot   (part_enq_dec_slot[3]),
    .grant_valid    (part_grant_valid[3]),
    .grant_flow     (part_grant_flow[3]),
    .grant_slot     (part_grant_slot[3]),
    .grant_refill   (part_grant_refill[3]),
    .head_valid     (part_head_valid[3]),
    .head_desc      (part_head_desc[3]),
    .req_accept     (part_req_accept[3]),
    .rsp_valid      (part_rsp_valid[3]),
    .rsp_flow       (part_rsp_flow[3]),
    .rsp_slot       (part_rsp_slot[3]),
    .rsp_dec_valid  (part_rsp_dec_valid[3]),
    .rsp_dec_accept (part_rsp_dec_accept[3]),
    .cfg_valid      (part_cfg_valid[3]),
    .cfg_op         (part_cfg_op[3]),
    .cfg_flow       (part_cfg_flow[3]),
    .cfg_wdata      (part_cfg_wdata[3]),
    .cfg_rvalid     (part_cfg_rvalid[3]),
    .cfg_rdata      (part_cfg_rdata[3]),
    .sched_enable   (part_sched_enable[3]),
    .stat_clear     (part_stat_clear[3]),
    .init_done      (part_init_done[3]),
    .dep_valid      (part_dep_valid[3]),
    .dep_data       (part_dep_data[3]),
    .dep_credit     (part_dep_credit[3])
  );

  port_sched u_port4 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clk4),
    .port_rst_n     (port_rst_n4),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_in[12], scan_in[4]}),
    .scan_out       (),
    .enq_valid      (part_enq_valid[4]),
    .enq_flow       (part_enq_flow[4]),
    .enq_ready      (part_enq_ready[4]),
    .enq_dec_valid  (part_enq_dec_valid[4]),
    .enq_dec_cache  (part_enq_dec_cache[4]),
    .enq_dec_slot   (part_enq_dec_slot[4]),
    .grant_valid    (part_grant_valid[4]),
    .grant_flow     (part_grant_flow[4]),
    .grant_slot     (part_grant_slot[4]),
    .grant_refill   (part_grant_refill[4]),
    .head_valid     (part_head_valid[4]),
    .head_desc      (part_head_desc[4]),
    .req_accept     (part_req_accept[4]),
    .rsp_valid      (part_rsp_valid[4]),
    .rsp_flow       (part_rsp_flow[4]),
    .rsp_slot       (part_rsp_slot[4]),
    .rsp_dec_valid  (part_rsp_dec_valid[4]),
    .rsp_dec_accept (part_rsp_dec_accept[4]),
    .cfg_valid      (part_cfg_valid[4]),
    .cfg_op         (part_cfg_op[4]),
    .cfg_flow       (part_cfg_flow[4]),
    .cfg_wdata      (part_cfg_wdata[4]),
    .cfg_rvalid     (part_cfg_rvalid[4]),
    .cfg_rdata      (part_cfg_rdata[4]),
    .sched_enable   (part_sched_enable[4]),
    .stat_clear     (part_stat_clear[4]),
    .init_done      (part_init_done[4]),
    .dep_valid      (part_dep_valid[4]),
    .dep_data       (part_dep_data[4]),
    .dep_credit     (part_dep_credit[4])
  );

  port_sched u_port5 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clk5),
    .port_rst_n     (port_rst_n5),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_in[13], scan_in[5]}),
    .scan_out       (),
    .enq_valid      (part_enq_valid[5]),
    .enq_flow       (part_enq_flow[5]),
    .enq_ready      (part_enq_ready[5]),
    .enq_dec_valid  (part_enq_dec_valid[5]),
    .enq_dec_cache  (part_enq_dec_cache[5]),
    .enq_dec_slot   (part_enq_dec_slot[5]),
    .grant_valid    (part_grant_valid[5]),
    .grant_flow     (part_grant_flow[5]),
    .grant_slot     (part_grant_slot[5]),
    .grant_refill   (part_grant_refill[5]),
    .head_valid     (part_head_valid[5]),
    .head_desc      (part_head_desc[5]),
    .req_accept     (part_req_accept[5]),
    .rsp_valid      (part_rsp_valid[5]),
    .rsp_flow       (part_rsp_flow[5]),
    .rsp_slot       (part_rsp_slot[5]),
    .rsp_dec_valid  (part_rsp_dec_valid[5]),
    .rsp_dec_accept (part_rsp_dec_accept[5]),
    .cfg_valid      (part_cfg_valid[5]),
    .cfg_op         (part_cfg_op[5]),
    .cfg_flow       (part_cfg_flow[5]),
    .cfg_wdata      (part_cfg_wdata[5]),
    .cfg_rvalid     (part_cfg_rvalid[5]),
    .cfg_rdata      (part_cfg_rdata[5]),
    .sched_enable   (part_sched_enable[5]),
    .stat_clear     (part_stat_clear[5]),
    .init_done      (part_init_done[5]),
    .dep_valid      (part_dep_valid[5]),
    .dep_data       (part_dep_data[5]),
    .dep_credit     (part_dep_credit[5])
  );

  port_sched u_port6 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clk6),
    .port_rst_n     (port_rst_n6),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_in[14], scan_in[6]}),
    .scan_out       (),
    .enq_valid      (part_enq_valid[6]),
    .enq_flow       (part_enq_flow[6]),
    .enq_ready      (part_enq_ready[6]),
    .enq_dec_valid  (part_enq_dec_valid[6]),
    .enq_dec_cache  (part_enq_dec_cache[6]),
    .enq_dec_slot   (part_enq_dec_slot[6]),
    .grant_valid    (part_grant_valid[6]),
    .grant_flow     (part_grant_flow[6]),
    .grant_slot     (part_grant_slot[6]),
    .grant_refill   (part_grant_refill[6]),
    .head_valid     (part_head_valid[6]),
    .head_desc      (part_head_desc[6]),
    .req_accept     (part_req_accept[6]),
    .rsp_valid      (part_rsp_valid[6]),
    .rsp_flow       (part_rsp_flow[6]),
    .rsp_slot       (part_rsp_slot[6]),
    .rsp_dec_valid  (part_rsp_dec_valid[6]),
    .rsp_dec_accept (part_rsp_dec_accept[6]),
    .cfg_valid      (part_cfg_valid[6]),
    .cfg_op         (part_cfg_op[6]),
    .cfg_flow       (part_cfg_flow[6]),
    .cfg_wdata      (part_cfg_wdata[6]),
    .cfg_rvalid     (part_cfg_rvalid[6]),
    .cfg_rdata      (part_cfg_rdata[6]),
    .sched_enable   (part_sched_enable[6]),
    .stat_clear     (part_stat_clear[6]),
    .init_done      (part_init_done[6]),
    .dep_valid      (part_dep_valid[6]),
    .dep_data       (part_dep_data[6]),
    .dep_credit     (part_dep_credit[6])
  );

  port_sched u_port7 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clk7),
    .port_rst_n     (port_rst_n7),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_in[15], scan_in[7]}),
    .scan_out       (),
    .enq_valid      (part_enq_valid[7]),
    .enq_flow       (part_enq_flow[7]),
    .enq_ready      (part_enq_ready[7]),
    .enq_dec_valid  (part_enq_dec_valid[7]),
    .enq_dec_cache  (part_enq_dec_cache[7]),
    .enq_dec_slot   (part_enq_dec_slot[7]),
    .grant_valid    (part_grant_valid[7]),
    .grant_flow     (part_grant_flow[7]),
    .grant_slot     (part_grant_slot[7]),
    .grant_refill   (part_grant_refill[7]),
    .head_valid     (part_head_valid[7]),
    .head_desc      (part_head_desc[7]),
    .req_accept     (part_req_accept[7]),
    .rsp_valid      (part_rsp_valid[7]),
    .rsp_flow       (part_rsp_flow[7]),
    .rsp_slot       (part_rsp_slot[7]),
    .rsp_dec_valid  (part_rsp_dec_valid[7]),
    .rsp_dec_accept (part_rsp_dec_accept[7]),
    .cfg_valid      (part_cfg_valid[7]),
    .cfg_op         (part_cfg_op[7]),
    .cfg_flow       (part_cfg_flow[7]),
    .cfg_wdata      (part_cfg_wdata[7]),
    .cfg_rvalid     (part_cfg_rvalid[7]),
    .cfg_rdata      (part_cfg_rdata[7]),
    .sched_enable   (part_sched_enable[7]),
    .stat_clear     (part_stat_clear[7]),
    .init_done      (part_init_done[7]),
    .dep_valid      (part_dep_valid[7]),
    .dep_data       (part_dep_data[7]),
    .dep_credit     (part_dep_credit[7])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Head-cell banks

  sram_2048x39 u_head0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_2048x39 u_head1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_2048x39 u_head2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_2048x39 u_head3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  sram_2048x39 u_head4 (
    .clk   (core_clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  sram_2048x39 u_head5 (
    .clk   (core_clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  sram_2048x39 u_head6 (
    .clk   (core_clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  sram_2048x39 u_head7 (
    .clk   (core_clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

endmodule

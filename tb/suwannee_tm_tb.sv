// Suwannee-TM top-level testbench

`timescale 1ns / 1ps

module suwannee_tm_tb;

  import tb_pkg::*;

  logic        core_clk;
  logic        core_rst_n;
  logic [7:0]  port_clk;
  logic [7:0]  port_rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        test_mode;
  logic [16:0] scan_out;

  logic [3:0]  enq_valid;
  logic [63:0] enq_data [4];
  logic [3:0]  enq_ready;
  logic [3:0]  dram_req_valid;
  logic [39:0] dram_req_data [4];
  logic [3:0]  dram_req_ready;
  logic [3:0]  dram_rsp_valid;
  logic [55:0] dram_rsp_data [4];
  logic [3:0]  dram_rsp_credit;
  logic [7:0]  dep_valid;
  logic [47:0] dep_data [8];
  logic [7:0]  dep_credit;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Core clock from +period_ns; the port clocks start at different phases
  real core_half;
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    core_half = period_ns / 2.0;
    core_clk = 0;
    forever #(core_half) core_clk = ~core_clk;
  end

  for (genvar p = 0; p < 8; p++) begin : g_port_clock
    initial begin
      port_clk[p] = 0;
      #(0.11 + 0.29 * p);
      forever #1.28 port_clk[p] = ~port_clk[p];
    end
  end

  initial begin
    apb_clk = 0;
    #0.37;
    forever #5.0 apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  suwannee_tm dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk0       (port_clk[0]),
    .port_clk1       (port_clk[1]),
    .port_clk2       (port_clk[2]),
    .port_clk3       (port_clk[3]),
    .port_clk4       (port_clk[4]),
    .port_clk5       (port_clk[5]),
    .port_clk6       (port_clk[6]),
    .port_clk7       (port_clk[7]),
    .port_rst_n0     (port_rst_n[0]),
    .port_rst_n1     (port_rst_n[1]),
    .port_rst_n2     (port_rst_n[2]),
    .port_rst_n3     (port_rst_n[3]),
    .port_rst_n4     (port_rst_n[4]),
    .port_rst_n5     (port_rst_n[5]),
    .port_rst_n6     (port_rst_n[6]),
    .port_rst_n7     (port_rst_n[7]),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (17'h0),
    .scan_out        (scan_out),
    .enq0_valid      (enq_valid[0]),
    .enq0_data       (enq_data[0]),
    .enq0_ready      (enq_ready[0]),
    .enq1_valid      (enq_valid[1]),
    .enq1_data       (enq_data[1]),
    .enq1_ready      (enq_ready[1]),
    .enq2_valid      (enq_valid[2]),
    .enq2_data       (enq_data[2]),
    .enq2_ready      (enq_ready[2]),
    .enq3_valid      (enq_valid[3]),
    .enq3_data       (enq_data[3]),
    .enq3_ready      (enq_ready[3]),
    .dram_req0_valid (dram_req_valid[0]),
    .dram_req0_data  (dram_req_data[0]),
    .dram_req0_ready (dram_req_ready[0]),
    .dram_req1_valid (dram_req_valid[1]),
    .dram_req1_data  (dram_req_data[1]),
    .dram_req1_ready (dram_req_ready[1]),
    .dram_req2_valid (dram_req_valid[2]),
    .dram_req2_data  (dram_req_data[2]),
    .dram_req2_ready (dram_req_ready[2]),
    .dram_req3_valid (dram_req_valid[3]),
    .dram_req3_data  (dram_req_data[3]),
    .dram_req3_ready (dram_req_ready[3]),
    .dram_rsp0_valid (dram_rsp_valid[0]),
    .dram_rsp0_data  (dram_rsp_data[0]),
    .dram_rsp0_credit(dram_rsp_credit[0]),
    .dram_rsp1_valid (dram_rsp_valid[1]),
    .dram_rsp1_data  (dram_rsp_data[1]),
    .dram_rsp1_credit(dram_rsp_credit[1]),
    .dram_rsp2_valid (dram_rsp_valid[2]),
    .dram_rsp2_data  (dram_rsp_data[2]),
    .dram_rsp2_credit(dram_rsp_credit[2]),
    .dram_rsp3_valid (dram_rsp_valid[3]),
    .dram_rsp3_data  (dram_rsp_data[3]),
    .dram_rsp3_credit(dram_rsp_credit[3]),
    .dep0_valid      (dep_valid[0]),
    .dep0_data       (dep_data[0]),
    .dep0_credit     (dep_credit[0]),
    .dep1_valid      (dep_valid[1]),
    .dep1_data       (dep_data[1]),
    .dep1_credit     (dep_credit[1]),
    .dep2_valid      (dep_valid[2]),
    .dep2_data       (dep_data[2]),
    .dep2_credit     (dep_credit[2]),
    .dep3_valid      (dep_valid[3]),
    .dep3_data       (dep_data[3]),
    .dep3_credit     (dep_credit[3]),
    .dep4_valid      (dep_valid[4]),
    .dep4_data       (dep_data[4]),
    .dep4_credit     (dep_credit[4]),
    .dep5_valid      (dep_valid[5]),
    .dep5_data       (dep_data[5]),
    .dep5_credit     (dep_credit[5]),
    .dep6_valid      (dep_valid[6]),
    .dep6_data       (dep_data[6]),
    .dep6_credit     (dep_credit[6]),
    .dep7_valid      (dep_valid[7]),
    .dep7_data       (dep_data[7]),
    .dep7_credit     (dep_credit[7]),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // Enqueue lanes and buffer manager
  for (genvar i = 0; i < 4; i++) begin : g_lane
    enqueue_driver #(.LANE(i)) u_enqueue (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .enq_valid  (enq_valid[i]),
      .enq_data   (enq_data[i]),
      .enq_ready  (enq_ready[i])
    );

    buffer_manager_lane #(.LANE(i)) u_buffer_manager (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .dram_req_valid  (dram_req_valid[i]),
      .dram_req_data   (dram_req_data[i]),
      .dram_req_ready  (dram_req_ready[i]),
      .dram_rsp_valid  (dram_rsp_valid[i]),
      .dram_rsp_data   (dram_rsp_data[i]),
      .dram_rsp_credit (dram_rsp_credit[i])
    );
  end

  // MACs
  for (genvar p = 0; p < 8; p++) begin : g_mac
    mac_model #(.PORT(p)) u_mac (
      .port_clk   (port_clk[p]),
      .port_rst_n (port_rst_n[p]),
      .test_mode  (test_mode),
      .dep_valid  (dep_valid[p]),
      .dep_data   (dep_data[p]),
      .dep_credit (dep_credit[p])
    );
  end

  // Tests
  test_program u_test (
    .core_clk    (core_clk),
    .port_clk    (port_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .port_rst_n  (port_rst_n),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .enq_ready   (enq_ready),
    .dep_valid   (dep_valid),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

endmodule

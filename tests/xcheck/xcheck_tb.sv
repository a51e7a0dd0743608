// Reset X check of suwannee_tm

`timescale 1ps / 1ps

module xcheck_tb;

  // Periods and minimum reset lengths in ps
  localparam int CORE_PS       = 1250;
  localparam int PORT_PS       = 2560;
  localparam int APB_PS        = 10000;
  localparam int CORE_RESET_PS = 40000;
  localparam int PORT_RESET_PS = 10240;
  localparam int APB_RESET_PS  = 40000;

  int core_cycles;

  // Registers read after the idle window: ID, PORT_ENABLE, STATUS, FLOW_SEL, PORT_STAT,
  // three error counters, FIFO_DROP and one unmapped address
  logic [11:0] registers [10] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h014, 12'h020,
                                  12'h028, 12'h030, 12'h034, 12'h100};

  // Clocks, each port clock with its own phase
  logic       core_clk = 1'b0;
  logic [7:0] port_clk = '0;
  logic       apb_clk  = 1'b0;

  always #(CORE_PS / 2) core_clk = !core_clk;
  always #(APB_PS / 2) apb_clk = !apb_clk;

  for (genvar p = 0; p < 8; p++) begin : g_port_clock
    initial begin
      #(160 * p);
      forever #(PORT_PS / 2) port_clk[p] = !port_clk[p];
    end
  end

  // Resets and idle inputs
  logic       core_rst_n;
  logic [7:0] port_rst_n;
  logic       apb_rst_n;
  logic [3:0] dram_req_ready = '1;
  logic [7:0] dep_credit = '0;
  logic       apb_psel = 1'b0;
  logic       apb_penable = 1'b0;
  logic       apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;

  // Outputs
  logic [3:0]  enq_ready;
  logic [3:0]  dram_req_valid;
  logic [39:0] dram_req_data [4];
  logic [3:0]  dram_rsp_credit;
  logic [7:0]  dep_valid;
  logic [47:0] dep_data [8];
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [16:0] scan_out;

  suwannee_tm dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .port_clk0 (port_clk[0]), .port_clk1 (port_clk[1]), .port_clk2 (port_clk[2]), .port_clk3 (port_clk[3]),
    .port_clk4 (port_clk[4]), .port_clk5 (port_clk[5]), .port_clk6 (port_clk[6]), .port_clk7 (port_clk[7]),
    .port_rst_n0 (port_rst_n[0]), .port_rst_n1 (port_rst_n[1]), .port_rst_n2 (port_rst_n[2]),
    .port_rst_n3 (port_rst_n[3]), .port_rst_n4 (port_rst_n[4]), .port_rst_n5 (port_rst_n[5]),
    .port_rst_n6 (port_rst_n[6]), .port_rst_n7 (port_rst_n[7]),
    .apb_clk (apb_clk), .apb_rst_n (apb_rst_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (17'd0), .scan_out (scan_out),
    .enq0_valid (1'b0), .enq0_data (64'd0), .enq0_ready (enq_ready[0]),
    .enq1_valid (1'b0), .enq1_data (64'd0), .enq1_ready (enq_ready[1]),
    .enq2_valid (1'b0), .enq2_data (64'd0), .enq2_ready (enq_ready[2]),
    .enq3_valid (1'b0), .enq3_data (64'd0), .enq3_ready (enq_ready[3]),
    .dram_req0_valid (dram_req_valid[0]), .dram_req0_data (dram_req_data[0]), .dram_req0_ready (dram_req_ready[0]),
    .dram_rsp0_valid (1'b0), .dram_rsp0_data (56'd0), .dram_rsp0_credit (dram_rsp_credit[0]),
    .dram_req1_valid (dram_req_valid[1]), .dram_req1_data (dram_req_data[1]), .dram_req1_ready (dram_req_ready[1]),
    .dram_rsp1_valid (1'b0), .dram_rsp1_data (56'd0), .dram_rsp1_credit (dram_rsp_credit[1]),
    .dram_req2_valid (dram_req_valid[2]), .dram_req2_data (dram_req_data[2]), .dram_req2_ready (dram_req_ready[2]),
    .dram_rsp2_valid (1'b0), .dram_rsp2_data (56'd0), .dram_rsp2_credit (dram_rsp_credit[2]),
    .dram_req3_valid (dram_req_valid[3]), .dram_req3_data (dram_req_data[3]), .dram_req3_ready (dram_req_ready[3]),
    .dram_rsp3_valid (1'b0), .dram_rsp3_data (56'd0), .dram_rsp3_credit (dram_rsp_credit[3]),
    .dep0_valid (dep_valid[0]), .dep0_data (dep_data[0]), .dep0_credit (dep_credit[0]),
    .dep1_valid (dep_valid[1]), .dep1_data (dep_data[1]), .dep1_credit (dep_credit[1]),
    .dep2_valid (dep_valid[2]), .dep2_data (dep_data[2]), .dep2_credit (dep_credit[2]),
    .dep3_valid (dep_valid[3]), .dep3_data (dep_data[3]), .dep3_credit (dep_credit[3]),
    .dep4_valid (dep_valid[4]), .dep4_data (dep_data[4]), .dep4_credit (dep_credit[4]),
    .dep5_valid (dep_valid[5]), .dep5_data (dep_data[5]), .dep5_credit (dep_credit[5]),
    .dep6_valid (dep_valid[6]), .dep6_data (dep_data[6]), .dep6_credit (dep_credit[6]),
    .dep7_valid (dep_valid[7]), .dep7_data (dep_data[7]), .dep7_credit (dep_credit[7]),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr), .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr)
  );

  // Unknown values seen, with the first few printed
  int errors = 0;

  function automatic void report_unknown(string name);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps: %s is unknown", $time, name);
  endfunction

  // Check from the second apb_clk edge after reset assertion, by which every pin must hold
  // its reset value, and sample each domain in the middle of its cycle
  logic checking = 1'b0;

  initial begin
    repeat (2) @(posedge apb_clk);
    checking = 1'b1;
  end

  always @(negedge core_clk) if (checking) begin
    for (int lane = 0; lane < 4; lane++) begin
      if ($isunknown(enq_ready[lane])) report_unknown($sformatf("enq%0d_ready", lane));
      if ($isunknown(dram_req_valid[lane])) report_unknown($sformatf("dram_req%0d_valid", lane));
      else if (dram_req_valid[lane] && $isunknown(dram_req_data[lane]))
        report_unknown($sformatf("dram_req%0d_data", lane));
      if ($isunknown(dram_rsp_credit[lane])) report_unknown($sformatf("dram_rsp%0d_credit", lane));
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_port_check
    always @(negedge port_clk[p]) if (checking) begin
      if ($isunknown(dep_valid[p])) report_unknown($sformatf("dep%0d_valid", p));
      else if (dep_valid[p] && $isunknown(dep_data[p])) report_unknown($sformatf("dep%0d_data", p));
    end
  end

  always @(negedge apb_clk) if (checking) begin
    if ($isunknown(apb_pready)) report_unknown("apb_pready");
    else if (apb_pready) begin
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr");
      if ($isunknown(apb_prdata)) report_unknown("apb_prdata");
    end
  end

  // Read one register, waiting at most 64 cycles for the completion
  task automatic apb_read(logic [11:0] address);
    int wait_cycles;
    @(posedge apb_clk);
    apb_psel  <= 1'b1;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge apb_clk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < 64);
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("ERROR %0t ps: read of 0x%03h got no apb_pready", $time, address);
    end else begin
      $display("read 0x%03h: prdata 0x%08h pslverr %b", address, apb_prdata, apb_pslverr);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Apply every reset at its minimum length, then hold the inputs idle
  initial begin
    if (!$value$plusargs("cycles=%d", core_cycles)) core_cycles = 2000;
    core_rst_n = 1'b0;
    port_rst_n = '0;
    apb_rst_n  = 1'b0;
    $display("resets asserted: core %0d ps, port %0d ps, apb %0d ps", CORE_RESET_PS, PORT_RESET_PS, APB_RESET_PS);

    fork
      #(PORT_RESET_PS) port_rst_n = '1;
      #(CORE_RESET_PS) core_rst_n = 1'b1;
      #(APB_RESET_PS) apb_rst_n = 1'b1;
    join
    $display("%0t ps: every reset released, checking %0d core cycles with idle inputs", $time, core_cycles);

    for (int cycle = 1; cycle <= core_cycles; cycle++) begin
      @(posedge core_clk);
      if (cycle % 200 == 0)
        $display("%0t ps: core cycle %0d, enq_ready %b, unknown values %0d", $time, cycle, enq_ready, errors);
    end

    // Read registers to check the read data path
    $display("%0t ps: reading registers", $time);
    foreach (registers[i]) apb_read(registers[i]);

    repeat (4) @(posedge apb_clk);
    $display("%0d core cycles and %0d register reads checked, %0d unknown values", core_cycles, $size(registers), errors);
    if (errors == 0) $display("PINS PASS");
    else $display("PINS FAIL");
    $finish(0);
  end

endmodule

// Test sequences

`timescale 1ns / 1ps

module test_program (
  input  logic        core_clk,
  input  logic [7:0]  port_clk,
  input  logic        apb_clk,
  output logic        core_rst_n,
  output logic [7:0]  port_rst_n,
  output logic        apb_rst_n,
  output logic        test_mode,
  input  logic [3:0]  enq_ready,
  input  logic [7:0]  dep_valid,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import tb_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_PORT_ENABLE   = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_FLOW_SEL      = 12'h00C;
  localparam logic [11:0] REG_FLOW_WINV     = 12'h010;
  localparam logic [11:0] REG_PORT_STAT     = 12'h014;
  localparam logic [11:0] REG_ENQ_RSVD_ERR  = 12'h020;
  localparam logic [11:0] REG_ENQ_PORT_ERR  = 12'h024;
  localparam logic [11:0] REG_RSP_CHECK_ERR = 12'h028;
  localparam logic [11:0] REG_RSP_UNEXP_ERR = 12'h02C;
  localparam logic [11:0] REG_PARITY_ERR    = 12'h030;
  localparam logic [11:0] REG_FIFO_DROP     = 12'h034;
  localparam logic [31:0] ID_VALUE          = 32'h5354_4D01;

  // Minimum reset lengths
  localparam real CORE_RESET_NS = 40.0;
  localparam real PORT_RESET_NS = 10.24;
  localparam real APB_RESET_NS  = 40.0;

  localparam real PORT_MCPS = 1000.0 / 2.56;

  // Least rate of the one-bank flow set
  localparam real ONEBANK_MCPS = 180.0;

  // Longest waits behind a busy descriptor bank: the least rate of the lane's other port,
  // the grants of its port before a woken parked flow is granted, and an APB access
  localparam real BUSY_BANK_OTHER_MCPS = 150.0;
  localparam int  PARKED_WAIT_GRANTS = 512;
  localparam int  BUSY_BANK_APB_CYCLES = 200;

  // Core cycles for the cells of parked flows to leave once their refills are answered
  // back to back
  localparam int  PARKED_DRAIN_CYCLES = 4000;

  string test_name;
  int    seed;
  int    expected_errors [6];
  longint unsigned grant_base [PORTS];

  // Traffic feeder
  bit          feed_on;
  int          feed_list [LANES][$];
  int          feed_target [ALL_FLOWS];
  int          feed_length [ALL_FLOWS];
  int          feed_next [LANES];
  int          feed_last_port [LANES];

  // Random bursts
  bit          random_on;
  int          random_flows [PORTS];
  int          random_base [PORTS];
  int          random_pct [LANES];

  // Reset bookkeeping
  int unsigned apb_reset_cycles;

  //--------------------------------------------------------------------------
  // Clock waits

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic apb_wait(int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  //--------------------------------------------------------------------------
  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done,
                            input bit through_reset = 0);
    int waited;
    done = 0;
    rdata = '0;
    slverr = 0;
    if (!apb_rst_n && !through_reset) begin
      return;
    end
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n && !through_reset) begin
        break;
      end
      if (apb_pready && apb_rst_n) begin
        rdata  = apb_prdata;
        slverr = apb_pslverr;
        done   = 1;
        break;
      end
      waited++;
      if (waited == 3000) begin
        tb_error($sformatf("APB %s of %03h never completed", write ? "write" : "read", address));
        break;
      end
    end
    apb_psel    <= 0;
    apb_penable <= 0;
    apb_pwrite  <= 0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata, bit expect_error = 0);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(1, address, wdata, rdata, slverr, done);
    if (done && slverr != expect_error) begin
      tb_error($sformatf("APB write %03h = %08h: pslverr %0b, expected %0b", address, wdata, slverr, expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 0);
    bit slverr;
    bit done;
    apb_access(0, address, 32'h0, rdata, slverr, done);
    if (done && slverr != expect_error) begin
      tb_error($sformatf("APB read %03h: pslverr %0b, expected %0b", address, slverr, expect_error));
    end
    if (done && slverr && rdata != 0) begin
      tb_error($sformatf("APB read %03h failed with prdata %08h, expected 0", address, rdata));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected) begin
      tb_error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, rdata, expected));
    end
  endtask

  task automatic set_weight(int flow, int winv);
    apb_write(REG_FLOW_SEL, 32'(flow));
    apb_write(REG_FLOW_WINV, 32'(winv));
    sb.weight_written(flow, winv);
    sb.winv_before[flow] = sb.winv[flow];
    sb.winv[flow] = winv;
  endtask

  task automatic read_weight(int flow, output int winv);
    logic [31:0] rdata;
    apb_write(REG_FLOW_SEL, 32'(flow));
    apb_read(REG_FLOW_WINV, rdata);
    winv = int'(rdata);
    if (winv == sb.winv[flow]) sb.weight_read_back(flow);
  endtask

  task automatic read_port_stat(int port, int stat, output logic [31:0] value);
    apb_write(REG_FLOW_SEL, 32'(port * FLOWS + stat));
    apb_read(REG_PORT_STAT, value);
  endtask

  task automatic wait_ready(int limit_cycles = 4000);
    logic [31:0] status;
    bit slverr;
    bit done;
    longint unsigned start;
    start = core_cycle;
    forever begin
      apb_access(0, REG_STATUS, 0, status, slverr, done);
      if (done && !slverr && status[0]) break;
      if (core_cycle > start + limit_cycles) begin
        tb_error("STATUS never showed the core out of reset and init done");
        break;
      end
    end
    tb_note($sformatf("core ready %0d core cycles after the wait began", core_cycle - start));
    core_wait(4);
  endtask

  // The lanes must be ready within 300 core cycles of the release
  task automatic check_ready_time();
    for (int lane = 0; lane < LANES; lane++) begin
      if (ready_delay[lane] < 0 || ready_delay[lane] > 301) begin
        tb_error($sformatf("enq%0d_ready rose %0d core cycles after core reset, later than 300", lane, ready_delay[lane]));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets

  task automatic core_reset(real length_ns);
    tb_note($sformatf("core reset for %0.2f ns", length_ns));
    core_rst_n = 0;
    core_in_reset = 1;
    sb.core_reset();
    bm.reset_all();
    #(length_ns);
    core_rst_n = 1;
    core_in_reset = 0;
  endtask

  task automatic port_reset(int port, real length_ns);
    tb_note($sformatf("port %0d reset for %0.2f ns", port, length_ns));
    port_rst_n[port] = 0;
    sb.mark_port_lossable(port, core_cycle + 1000000);
    #(length_ns);
    port_rst_n[port] = 1;
    sb.settle_cycle[port] = core_cycle + 40;
  endtask

  task automatic apb_reset(real length_ns);
    tb_note($sformatf("APB reset for %0.2f ns", length_ns));
    apb_rst_n = 0;
    #(length_ns);
    apb_rst_n = 1;
  endtask

  // Every reset together
  task automatic all_reset(real length_ns);
    tb_note($sformatf("all resets for %0.2f ns", length_ns));
    core_rst_n = 0;
    port_rst_n = '0;
    apb_rst_n = 0;
    core_in_reset = 1;
    sb.core_reset();
    bm.reset_all();
    #(length_ns);
    core_rst_n = 1;
    port_rst_n = '1;
    apb_rst_n = 1;
    core_in_reset = 0;
  endtask

  // pready stays low in APB reset
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_cycles++;
      if (apb_reset_cycles >= 3 && apb_pready) begin
        tb_error("apb_pready is high during APB reset");
      end
    end else begin
      apb_reset_cycles = 0;
    end
  end

  //--------------------------------------------------------------------------
  // Traffic

  // Add flows to the feeder
  task automatic feed_flows(int port, int flows [$], int target, int length = 0);
    foreach (flows[k]) begin
      int flow;
      flow = port * FLOWS + flows[k];
      feed_target[flow] = target;
      feed_length[flow] = length;
      feed_list[lane_of_port(port)].push_back(flow);
    end
  endtask

  // Alternate the two ports of each lane, so that neither port's partition stalls the lane
  function automatic void interleave_feed();
    for (int lane = 0; lane < LANES; lane++) begin
      int even [$];
      int odd [$];
      foreach (feed_list[lane][k]) begin
        if ((feed_list[lane][k] / FLOWS) % 2 == 0) even.push_back(feed_list[lane][k]);
        else odd.push_back(feed_list[lane][k]);
      end
      feed_list[lane].delete();
      for (int k = 0; k < even.size() || k < odd.size(); k++) begin
        if (k < even.size()) feed_list[lane].push_back(even[k]);
        if (k < odd.size()) feed_list[lane].push_back(odd[k]);
      end
      feed_next[lane] = 0;
    end
  endfunction

  // Keep flows backlogged in the partition. The feeder counts a cell from the lane queue
  // until it leaves the pins, so add the cells that the enqueue and departure paths hold.
  task automatic feed_backlogged(int port, int flows [$], int held, int length = 0);
    feed_flows(port, flows, held + ENQUEUE_PATH_CELLS + DEPARTURE_PATH_CELLS, length);
  endtask

  function automatic void clear_feed();
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (feed_list[lane][k]) feed_target[feed_list[lane][k]] = 0;
      feed_list[lane].delete();
    end
  endfunction

  // Top up flows below target, one word per lane and cycle. A port takes one enqueue per
  // slot, so the feeder alternates the two ports of a lane whenever both have flows to fill.
  always @(posedge core_clk) begin
    if (feed_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int count;
        bit pushed;
        count = feed_list[lane].size();
        pushed = 0;
        if (enq_queue[lane].size() < 3) begin
          for (int pass = 0; pass < 2 && !pushed; pass++) begin
            for (int k = 0; k < count; k++) begin
              int index;
              int flow;
              index = (feed_next[lane] + k) % count;
              flow = feed_list[lane][index];
              if (pass == 0 && flow / FLOWS == feed_last_port[lane]) continue;
              if (sb.backlog(flow) + queued[flow] < feed_target[flow]) begin
                push_cell(flow, feed_length[flow] > 0 ? feed_length[flow] : random_length(), 3'($urandom));
                feed_next[lane] = (index + 1) % count;
                feed_last_port[lane] = flow / FLOWS;
                pushed = 1;
                break;
              end
            end
          end
        end
      end
    end

    // Start random bursts
    if (random_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (enq_queue[lane].size() < 2 && percent(random_pct[lane]) == 1) begin
          int port;
          int flow;
          int burst;
          port = 2 * lane + int'($urandom % 2);
          if (random_flows[port] > 0) begin
            flow = port * FLOWS + random_base[port] + int'($urandom % random_flows[port]);
            burst = 1 + int'($urandom % 6);
            repeat (burst) push_cell(flow, random_length(), 3'($urandom));
          end
        end
      end
    end
  end

  // Fill every fed flow of the given ports to its target with those ports stopped, then start
  // them. A port takes enqueues only a little faster than it departs, so backlog cannot build
  // while it runs. Other ports run on, and their flows are not waited for.
  task automatic prefill(logic [7:0] ports);
    bit full;
    longint unsigned start;
    apb_write(REG_PORT_ENABLE, 32'(~ports));
    feed_on = 1;
    start = core_cycle;
    forever begin
      full = 1;
      for (int lane = 0; lane < LANES && full; lane++) begin
        foreach (feed_list[lane][k]) begin
          if (!ports[feed_list[lane][k] / FLOWS]) continue;
          if (sb.backlog(feed_list[lane][k]) < feed_target[feed_list[lane][k]]) begin
            full = 0;
            break;
          end
        end
      end
      if (full) break;
      core_wait(32);
      if (core_cycle > start + 6000) begin
        tb_error("prefill did not reach its targets");
        break;
      end
    end
    tb_note($sformatf("prefilled %0d cells in %0d core cycles", sb.enqueued_cells, core_cycle - start));
    sb.start_tags(ports);
    apb_write(REG_PORT_ENABLE, 32'hFF);
  endtask

  function automatic int lanes_busy();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += enq_queue[lane].size();
    return total;
  endfunction

  // Stop stimulus and wait until every owed cell has left
  task automatic drain(int limit_cycles = 8000);
    int waited;
    bit clean;
    feed_on = 0;
    random_on = 0;
    waited = 0;
    forever begin
      clean = (lanes_busy() == 0);
      for (int port = 0; port < PORTS && clean; port++) begin
        if (sb.owed(port) != 0) clean = 0;
      end
      if (clean) break;
      core_wait(64);
      waited += 64;
      if (waited >= limit_cycles) begin
        tb_error($sformatf("traffic did not drain within %0d core cycles", limit_cycles));
        for (int port = 0; port < PORTS; port++) begin
          if (sb.owed(port) != 0) sb.report_owed(port);
        end
        break;
      end
    end
    core_wait(300);
    tb_note($sformatf("drained after %0d core cycles", waited));
  endtask

  // Idle state after a drain: credits home, nothing outstanding
  task automatic check_idle();
    check_idle_ports(8'hFF);
  endtask

  // The same for some ports, while the others may still be busy: a lane is checked when
  // both of its ports are
  task automatic check_idle_ports(logic [7:0] ports);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!ports[2 * lane] || !ports[2 * lane + 1]) continue;
      if (bm.pending[lane].size() != 0) begin
        tb_error($sformatf("lane %0d: %0d refill responses never sent (no credits)", lane, bm.pending[lane].size()));
      end
      if (rsp_credits[lane] != RSP_CREDITS) begin
        tb_error($sformatf("lane %0d: responder holds %0d credits when idle, expected %0d", lane, rsp_credits[lane], RSP_CREDITS));
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port] && mac_fill[port] != 0) begin
        tb_error($sformatf("port %0d: MAC buffer not empty when idle", port));
      end
    end
  endtask

  task automatic check_counters(string when);
    logic [31:0] value;
    for (int k = 0; k < 6; k++) begin
      apb_read(REG_ENQ_RSVD_ERR + 12'(4 * k), value);
      if (value != 32'(expected_errors[k])) begin
        tb_error($sformatf("%s: error counter %03h reads %0d, expected %0d", when, REG_ENQ_RSVD_ERR + 12'(4 * k),
                           value, expected_errors[k]));
      end
    end
  endtask

  // Grant statistic against departures seen since the last clear
  task automatic check_grants();
    check_grants_ports(8'hFF);
  endtask

  task automatic check_grants_ports(logic [7:0] ports);
    logic [31:0] value;
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port]) continue;
      read_port_stat(port, 0, value);
      if (value != 32'(sb.departed[port] - grant_base[port])) begin
        tb_error($sformatf("port %0d: PORT_STAT grants reads %0d, %0d cells departed", port, value,
                           sb.departed[port] - grant_base[port]));
      end
    end
  endtask

  int backlog_start [PORTS];
  int backlog_end [PORTS];

  task automatic measure_rates(int window_cycles, output real min_rate, output int min_port);
    real rate;
    for (int port = 0; port < PORTS; port++) backlog_start[port] = sb.port_backlog(port);
    for (int port = 0; port < PORTS; port++) begin
      dep_valid_cycles[port] = 0;
      dep_window_cycles[port] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      credit_starved[lane] = 0;
      req_offered[lane] = 0;
      enq_blocked[lane] = 0;
    end
    dep_window_open = 1;
    core_wait(window_cycles);
    dep_window_open = 0;
    for (int port = 0; port < PORTS; port++) backlog_end[port] = sb.port_backlog(port);
    for (int lane = 0; lane < LANES; lane++) begin
      tb_note($sformatf("lane %0d: enq blocked %0d%%, dram_req valid %0d%%, answers waiting on credits %0d%% of %0d cycles, credit loop %0d.%0d cycles on average, %0d at most",
                        lane, enq_blocked[lane] * 100 / window_cycles, req_offered[lane] * 100 / window_cycles,
                        credit_starved[lane] * 100 / window_cycles, window_cycles,
                        credit_loop_sum[lane] / (credit_loop_count[lane] + 1),
                        credit_loop_sum[lane] * 10 / (credit_loop_count[lane] + 1) % 10, credit_loop_max[lane]));
    end
    min_rate = 1.0e9;
    min_port = 0;
    for (int port = 0; port < PORTS; port++) begin
      rate = PORT_MCPS * real'(dep_valid_cycles[port]) / real'(dep_window_cycles[port]);
      tb_note($sformatf("port %0d: %0d cells in %0d port cycles, %0.2f M cells/s, %0d cells held at the start and %0d at the end",
                        port, dep_valid_cycles[port], dep_window_cycles[port], rate, backlog_start[port], backlog_end[port]));
      if (rate < min_rate) begin
        min_rate = rate;
        min_port = port;
      end
    end
  endtask

  // A rate is sustained only if enqueues keep up with it. The feeder offers a word whenever
  // a flow is below its target, so a falling backlog means the lanes refused words.
  task automatic check_sustained(string what);
    for (int port = 0; port < PORTS; port++) begin
      if (backlog_end[port] < backlog_start[port] - 32) begin
        tb_error($sformatf("%s: port %0d held %0d cells at the start of the window and %0d at the end, so enqueues did not keep up",
                           what, port, backlog_start[port], backlog_end[port]));
      end
    end
  endtask

  // The hold-off check catches a handshake that ends an edge early only if some reset of
  // every port is followed by a word at the tenth edge, the first one it allows
  task automatic check_holdoff_limit();
    for (int port = 0; port < PORTS; port++) begin
      if (holdoff_limit_hits[port] == 0) begin
        tb_error($sformatf("no reset of port %0d was followed by a departure at the tenth port edge, so the hold-off check never ran at its limit there", port));
      end
    end
    tb_note($sformatf("port resets followed by a departure at the tenth port edge: %p", holdoff_limit_hits));
  endtask

  //--------------------------------------------------------------------------
  // Tests

  `include "tests/workload.svh"
  `include "tests/order.svh"
  `include "tests/onebank.svh"
  `include "tests/bucket.svh"
  `include "tests/reinsert.svh"
  `include "tests/resets.svh"
  `include "tests/minreset.svh"
  `include "tests/errors.svh"
  `include "tests/apb.svh"
  `include "tests/weights.svh"
  `include "tests/corners.svh"
  `include "tests/sweep.svh"

  // The reset-edge run needs the FIFO check that tb/run.sh binds into the design
`ifdef RESET_EDGE_CHECK
  `include "tests/resetedge.svh"
`endif

  //--------------------------------------------------------------------------
  // Run control

  initial begin
    core_rst_n  = 0;
    port_rst_n  = '0;
    apb_rst_n   = 0;
    test_mode   = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = '0;
    apb_pwdata  = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    quiet = $test$plusargs("quiet");

    // Every flow of every port holds up to seven cells in the sweep
    bm = new(test_name == "sweep" ? 65536 : 16384);
    sb = new();
    for (int lane = 0; lane < LANES; lane++) begin
      refill_latency[lane] = 160;
      req_ready_pct[lane] = 100;
    end
    for (int port = 0; port < PORTS; port++) begin
      mac_drain_pct[port] = 70;
    end
    $display("test %s, seed %0d", test_name, seed);

    // Power-on reset of every domain
    core_in_reset = 1;
    sb.core_reset();
    #100;
    core_rst_n = 1;
    port_rst_n = '1;
    apb_rst_n  = 1;
    core_in_reset = 0;
    wait_ready();
    check_ready_time();
    sb.forget_lossable();
    tb_note("init done");

    case (test_name)
      "workload":  test_workload();
      "order":     test_order();
      "onebank":   test_onebank();
      "bucket":    test_bucket();
      "reinsert":  test_reinsert();
      "resets":    test_resets();
      "minreset":  test_minreset();
      "errors":    test_errors();
      "apb":       test_apb();
      "weights":   test_weights();
      "corners":   test_corners();
      "sweep":     test_sweep();
`ifdef RESET_EDGE_CHECK
      "resetedge": test_resetedge();
`endif
      default:     tb_error($sformatf("unknown test %s", test_name));
    endcase

`ifdef RESET_EDGE_CHECK
    // Count the reset timing faults that the FIFO checks found
    if (reset_check_pkg::violations != 0) begin
      tb_error($sformatf("%0d reset changes at two-clock FIFOs fell between edges of their clock", reset_check_pkg::violations));
    end
`endif

    $display("FIGURE cycles %0d", core_cycle);
    $display("%0d cells enqueued, %0d errors", sb.enqueued_cells, error_count);
    if (sb.enqueued_cells == 0 && test_name != "apb") begin
      tb_error("no traffic ran");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 45.0;
    #(limit_us * 1000.0);
    $display("ERROR  watchdog: test did not finish within %0.0f us of simulated time", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

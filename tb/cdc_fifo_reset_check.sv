// Reset timing check of two-clock FIFOs

`timescale 1ns / 1ps

package reset_check_pkg;
  bit enabled;
  int violations;
endpackage

// In functional mode each reset input of a cdc_fifo must change only at a rising edge of
// its own side's clock. The FIFO samples the reset level into flops without reset that the
// other clock reads, so a change between edges can advance a pointer past an entry that
// was not written. Enabled by reset_check_pkg::enabled or +reset_edge_check.
module cdc_fifo_reset_check (
  input logic wr_clk,
  input logic wr_rst_n,
  input logic rd_clk,
  input logic rd_rst_n,
  input logic test_en
);

  import reset_check_pkg::*;

  realtime wr_edge = -1.0;
  realtime rd_edge = -1.0;
  realtime wr_change;
  realtime rd_change;
  bit      wr_waiting;
  bit      rd_waiting;
  logic    wr_last = 1'bx;
  logic    rd_last = 1'bx;
  bit      forced;
  string   path;
  int      shown;

  initial begin
    forced = $test$plusargs("reset_edge_check");
    path = $sformatf("%m");
  end

  // Show the first changes of each instance, count them all
  function automatic void report(string name, logic level, realtime changed, realtime last_edge);
    violations++;
    shown++;
    if (shown <= 2) begin
      $display("ERROR  [%0t] %s: %s %s at %0.3f ns, not at a rising edge of its clock (last edge %0.3f ns)",
               $time, path, name, level ? "rose" : "fell", changed, last_edge);
    end
  endfunction

  // Take a change in the same time step as the edge, in either order
  always @(posedge wr_clk) begin
    if (wr_waiting && wr_change != $realtime) report("wr_rst_n", wr_last, wr_change, wr_edge);
    wr_waiting = 0;
    wr_edge = $realtime;
  end

  always @(wr_rst_n) begin
    if (wr_last !== 1'bx && wr_rst_n !== 1'bx && (enabled || forced) && test_en === 1'b0 && $realtime != wr_edge) begin
      wr_waiting = 1;
      wr_change = $realtime;
    end
    wr_last = wr_rst_n;
  end

  always @(posedge rd_clk) begin
    if (rd_waiting && rd_change != $realtime) report("rd_rst_n", rd_last, rd_change, rd_edge);
    rd_waiting = 0;
    rd_edge = $realtime;
  end

  always @(rd_rst_n) begin
    if (rd_last !== 1'bx && rd_rst_n !== 1'bx && (enabled || forced) && test_en === 1'b0 && $realtime != rd_edge) begin
      rd_waiting = 1;
      rd_change = $realtime;
    end
    rd_last = rd_rst_n;
  end

endmodule

bind cdc_fifo cdc_fifo_reset_check u_reset_check (
  .wr_clk   (wr_clk),
  .wr_rst_n (wr_rst_n),
  .rd_clk   (rd_clk),
  .rd_rst_n (rd_rst_n),
  .test_en  (test_en)
);

// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_clocked_n
);

  logic meta;
  logic sync;
  logic clocked;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Hold the synchronized reset one edge longer without the asynchronous clear
  // Logic that hands state to another clock takes rst_clocked_n. The held copy keeps it
  // high while sync falls between edges, so it asserts at the first edge after rst_in_n
  // falls, and sync releases it at the same edge as rst_out_n. The copy samples sync and
  // not meta, since a synchronizer's first stage must feed only its second.
  always_ff @(posedge clk) begin
    clocked <= sync;
  end

  // In shift mode the tester drives the reset directly
  assign rst_out_n     = test_mode ? rst_in_n : sync;
  assign rst_clocked_n = test_mode ? rst_in_n : (clocked | sync);

endmodule

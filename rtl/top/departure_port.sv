// Departure port registers

module departure_port (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        test_mode,

  // Partition side
  input  logic        part_dep_valid,
  input  logic [47:0] part_dep_data,
  output logic        part_dep_credit,

  // Pins
  output logic        dep_valid,
  output logic [47:0] dep_data,
  input  logic        dep_credit
);

  logic port_rst_sync_n;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_reset_sync (
    .clk           (port_clk),
    .rst_in_n      (port_rst_n),
    .test_mode     (test_mode),
    .rst_out_n     (port_rst_sync_n),
    .rst_clocked_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Register both directions at the pins
  always_ff @(posedge port_clk) begin
    if (!port_rst_sync_n) begin
      dep_valid       <= 1'b0;
      part_dep_credit <= 1'b0;
    end else begin
      dep_valid       <= part_dep_valid;
      part_dep_credit <= dep_credit;
    end
  end

  always_ff @(posedge port_clk) begin
    dep_data <= part_dep_data;
  end

endmodule

// Saturating error counter

module error_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [3:0]  events,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(events);

  // Clear wins over a count in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule

// Single-clock FIFO

module sync_fifo #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head_data,
  output logic                     not_empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PW = $clog2(DEPTH);

  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [WIDTH-1:0] entry [DEPTH];

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  // Store words behind one clock gate, the entry chosen by the write pointer
  logic store_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (push),
    .test_en (test_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    entry[write_ptr] <= push_data;
  end

  assign head_data = entry[read_ptr];
  assign not_empty = count != '0;

`ifndef SYNTHESIS
  // Check only once the unit has been in reset: in simulation its flops, the registered
  // reset among them, start at random values, and the first edges run before reset acts.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check bounds
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && count == ($clog2(DEPTH+1))'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end
`endif

endmodule

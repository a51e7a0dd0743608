// Single-clock queue

module sync_queue #(
  parameter int WIDTH = 39,
  parameter int DEPTH = 8           // power of two
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head_data,
  output logic                   not_empty,
  output logic [$clog2(DEPTH):0] count
);

  localparam int AW = $clog2(DEPTH);

  logic [AW:0]      write_pointer;
  logic [AW:0]      read_pointer;
  logic [WIDTH-1:0] entry [DEPTH];

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign count     = write_pointer - read_pointer;
  assign not_empty = write_pointer != read_pointer;
  assign head_data = entry[read_pointer[AW-1:0]];

  // Storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             enable;
    logic             gclk;
    logic [WIDTH-1:0] word;

    assign enable = push && write_pointer[AW-1:0] == i;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

endmodule

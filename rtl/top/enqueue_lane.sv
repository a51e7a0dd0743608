// Enqueue lane

module enqueue_lane #(
  parameter int LANE          = 0,
  parameter int PENDING_DEPTH = 16
) (
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           core_ready,

  // Lane pins
  input  logic                           enq_valid,
  input  logic [63:0]                    enq_data,
  output logic                           enq_ready,

  // Port pair, index 0 for port 2i and 1 for port 2i+1
  input  logic [$clog2(PENDING_DEPTH):0] pending_count [2],
  output logic [1:0]                     push,
  output logic [47:0]                    entry,

  // Error events
  output logic                           reserved_error,
  output logic                           port_error
);

  localparam int PW = $clog2(PENDING_DEPTH);

  logic        offered;
  logic        ready_seen;
  logic        word_valid;
  logic [63:0] word;
  logic        lane_match;
  logic [PW:0] space_limit;

  // Register the pins, and keep the ready that the offer met
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      offered    <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      offered    <= enq_valid;
      ready_seen <= enq_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    word <= enq_data;
  end

  assign word_valid = offered && ready_seen;

  // Split by port and check the reserved bits
  assign lane_match = word[12:11] == 2'(LANE);

  assign push[0] = word_valid && lane_match && !word[10];
  assign push[1] = word_valid && lane_match && word[10];
  assign entry   = {word[9:0], word[50:13]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserved_error <= 1'b0;
      port_error     <= 1'b0;
    end else begin
      reserved_error <= word_valid && word[63:51] != '0;
      port_error     <= word_valid && !lane_match;
    end
  end

  // Take a word only while both pending queues can absorb it
  // Three entries are kept free: the word in the input register, the word taken in this
  // cycle, and the word taken in the next cycle before the lowered ready reaches the pins.
  assign space_limit = (PW + 1)'(PENDING_DEPTH - 3);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= core_ready && pending_count[0] <= space_limit && pending_count[1] <= space_limit;
    end
  end

endmodule

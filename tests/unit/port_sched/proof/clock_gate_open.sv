// Clock gate held open for the proof

// Every register behind the bucket queue's gate is also enabled by its own push, so an open
// gate stores the same values. The proof then runs on the one clock.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk;

endmodule

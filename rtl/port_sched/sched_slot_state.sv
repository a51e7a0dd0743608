// Head-cell slot state per flow

module sched_slot_state (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       grant_write,
  input  logic [9:0] grant_flow,
  input  logic       grant_slot,
  input  logic       grant_pending,

  input  logic       refill_write,
  input  logic [9:0] refill_flow,
  input  logic       refill_slot,

  input  logic       park_write,
  input  logic [9:0] park_flow,
  input  logic       park_slot,

  input  logic [9:0] refill_read_flow,
  input  logic       refill_read_slot,
  output logic       refill_read_pending,
  output logic       refill_read_parked,

  input  logic [9:0] release_read_flow,
  input  logic       release_read_slot,
  output logic       release_read_pending
);

  // A slot that is not pending holds its cell or is empty, as the cell count tells. Every
  // response clears its slot, since one for a slot that was not pending changes nothing.
  logic [2047:0]      pending;
  logic [1023:0]      parked;
  logic [1023:0]      parked_slot;

  // Write the addressed slot and flow, the grant last since it never meets a refill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      parked  <= '0;
    end else begin
      if (refill_write) begin
        pending[{refill_flow, refill_slot}] <= 1'b0;
        if (refill_slot == parked_slot[refill_flow]) begin
          parked[refill_flow] <= 1'b0;
        end
      end
      if (grant_write) begin
        pending[{grant_flow, grant_slot}] <= grant_pending;
      end
      if (park_write) begin
        parked[park_flow] <= 1'b1;
      end
    end
  end

  // Keep the parked slot, read only while the flow is parked, so it needs no reset
  always_ff @(posedge clk) begin
    if (park_write) begin
      parked_slot[park_flow] <= park_slot;
    end
  end

  assign refill_read_pending  = pending[{refill_read_flow, refill_read_slot}];
  assign refill_read_parked   = parked[refill_read_flow]
                                && parked_slot[refill_read_flow] == refill_read_slot;
  assign release_read_pending = pending[{release_read_flow, release_read_slot}];

endmodule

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
  output logic       release_read_pending,

  input  logic       wake_mark,
  input  logic       wake_ready,
  output logic       wake_valid,
  output logic [9:0] wake_flow
);

  // A slot that is not pending holds its cell or is empty, as the cell count tells. Every
  // response clears its slot, since one for a slot that was not pending changes nothing.
  // While a flow is parked its mark holds the parked slot. When its refill arrives with
  // wake_mark set, the mark stays set until the flow is picked for its tag read. A flow is
  // woken at most once per park, so 1,024 marks hold every woken flow.
  logic [2047:0]      pending;
  logic [1023:0]      parked;
  logic [1023:0]      mark;
  logic [1023:0]      woken;

  // Picked flow, as a group of 32 flows and a one-hot bit within it
  logic               pick;
  logic [4:0]         pick_group;
  logic [31:0]        pick_bit;

  // Decode the refilled flow, so that each flow tests its own parked bit and mark
  // rather than a 1,024-way read of them
  logic [1023:0] refill_hit;

  assign refill_hit = refill_write ? 1024'(1) << refill_flow : '0;

  // Write the addressed slot and flow, the grant last since it never meets a refill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      parked  <= '0;
      mark    <= '0;
    end else begin
      if (refill_write) begin
        pending[{refill_flow, refill_slot}] <= 1'b0;
      end
      for (int f = 0; f < 1024; f++) begin
        if (refill_hit[f] && parked[f] && refill_slot == mark[f]) begin
          parked[f] <= 1'b0;
          mark[f]   <= wake_mark;
        end
      end
      if (grant_write) begin
        pending[{grant_flow, grant_slot}] <= grant_pending;
      end
      if (park_write) begin
        parked[park_flow] <= 1'b1;
        mark[park_flow]   <= park_slot;
      end
      if (pick) begin
        for (int i = 0; i < 32; i++) begin
          if (pick_bit[i]) begin
            mark[{pick_group, 5'(i)}] <= 1'b0;
          end
        end
      end
    end
  end

  assign woken = ~parked & mark;

  assign refill_read_pending  = pending[{refill_read_flow, refill_read_slot}];
  assign refill_read_parked   = parked[refill_read_flow]
                                && mark[refill_read_flow] == refill_read_slot;
  assign release_read_pending = pending[{release_read_flow, release_read_slot}];

  // Pick woken flows in three stages
  // A group summary is registered, then the next group with woken flows after the last one
  // copied, and that group's marks are copied into a word as its last flow is picked. One
  // flow of the word is picked per cycle. Groups are copied in turn, so a woken flow waits
  // for at most one visit of every other group. The summary can be a cycle stale, which
  // costs at most an empty copy. A picked mark is cleared at once, and a copy made in the
  // cycle of a pick leaves the picked flow out, so no flow is picked twice.
  logic [31:0] group_any;
  logic [4:0]  next_group;
  logic        next_any;
  logic [31:0] word;
  logic [31:0] word_next;
  logic [4:0]  word_group;
  logic        word_single;
  logic        take;
  logic [4:0]  search_from;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
    end else begin
      for (int g = 0; g < 32; g++) begin
        group_any[g] <= woken[g*32 +: 32] != '0;
      end
    end
  end

  // Pick the lowest flow of the word while the output can take it
  assign pick       = word != '0 && wake_ready;
  assign pick_group = word_group;
  assign pick_bit   = word & ~(word - 32'd1) & {32{pick}};

  // Copy the next group once the word is empty or its last flow is picked
  // Whether the word holds one flow is registered, to keep the copy off the pick's path.
  assign take      = next_any && (word == '0 || (word_single && wake_ready));
  assign word_next = take ? woken[next_group*32 +: 32] & ~(next_group == pick_group ? pick_bit : '0)
                          : word & ~pick_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word        <= '0;
      word_group  <= '0;
      word_single <= 1'b0;
    end else begin
      word        <= word_next;
      word_single <= word_next != '0 && (word_next & (word_next - 32'd1)) == '0;
      if (take) begin
        word_group <= next_group;
      end
    end
  end

  // Find the next group with woken flows after the one copied last
  logic [63:0] ring;
  logic [63:0] ring_after;
  logic [5:0]  ring_first;

  assign search_from = take ? next_group : word_group;
  assign ring        = {group_any, group_any};
  assign ring_after  = ring & ~((64'd2 << search_from) - 64'd1);

  always_comb begin
    ring_first = '0;
    for (int i = 63; i >= 0; i--) begin
      if (ring_after[i]) begin
        ring_first = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_group <= '0;
      next_any   <= 1'b0;
    end else begin
      next_group <= ring_first[4:0];
      next_any   <= group_any != '0;
    end
  end

  // Present the picked flow
  logic [4:0] pick_index;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < 32; i++) begin
      if (pick_bit[i]) begin
        pick_index = pick_index | 5'(i);
      end
    end
  end

  assign wake_valid = pick;
  assign wake_flow  = {pick_group, pick_index};

endmodule

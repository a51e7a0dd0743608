// Macro write queue with forwarding

module sched_write_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 64,
  // 0: lookup_row is answered in the same cycle from the queue as it stands.
  // 1: lookup_row is the row read from the bank in this cycle, answered a cycle later
  //    from the entry that holds it after the edge.
  parameter bit EARLY_LOOKUP = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,

  input  logic                       push_a,
  input  logic [7:0]                 push_a_row,
  input  logic [WIDTH-1:0]                push_a_data,
  input  logic                       push_b,
  input  logic [7:0]                 push_b_row,
  input  logic [WIDTH-1:0]                push_b_data,

  input  logic [7:0]                 lookup_row,
  output logic                       lookup_hit,
  output logic [WIDTH-1:0]           lookup_data,

  input  logic                       drain,
  output logic                       head_valid,
  output logic [7:0]                 head_row,
  output logic [WIDTH-1:0]                head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] valid;
  logic [7:0]       row [DEPTH];
  logic [WIDTH-1:0]      data [DEPTH];
  logic [PW-1:0]    read_ptr;
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    write_ptr_next;
  logic             pop;
  logic [DEPTH-1:0] merge_a;
  logic [DEPTH-1:0] merge_b;
  logic             append_a;
  logic             append_b;
  logic [PW-1:0]    slot_a;
  logic [PW-1:0]    slot_b;

  function automatic logic [PW-1:0] step(input logic [PW-1:0] ptr);
    return (ptr == PW'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  assign head_valid = valid[read_ptr];
  assign head_row   = row[read_ptr];
  assign head_data  = data[read_ptr];
  assign pop        = drain && head_valid;

  // Merge a push into a queued write of the same row, never into the head entry
  // The head entry may drain in this cycle, so a newer image of its row takes an entry of
  // its own. The match terms use only queue state and rows, which keeps the push valid
  // off the deep part of the entry enables.
  logic [DEPTH-1:0] head_entry;
  logic             any_merge_a;
  logic             any_merge_b;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_entry[i] = PW'(i) == read_ptr;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      merge_a[i] = valid[i] && !head_entry[i] && row[i] == push_a_row;
      merge_b[i] = valid[i] && !head_entry[i] && row[i] == push_b_row;
    end
  end

  assign any_merge_a    = merge_a != '0;
  assign any_merge_b    = merge_b != '0;
  assign append_a       = push_a && !any_merge_a;
  assign append_b       = push_b && !any_merge_b;
  assign slot_b         = write_ptr;
  assign slot_a         = append_b ? step(write_ptr) : write_ptr;
  assign write_ptr_next = append_a ? step(slot_a) : (append_b ? step(write_ptr) : write_ptr);

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((append_a && slot_a == PW'(i)) || (append_b && slot_b == PW'(i))) begin
          valid[i] <= 1'b1;
        end else if (pop && read_ptr == PW'(i)) begin
          valid[i] <= 1'b0;
        end
      end
      if (pop) begin
        read_ptr <= step(read_ptr);
      end
      write_ptr <= write_ptr_next;
      count     <= count + CW'(append_a) + CW'(append_b) - CW'(pop);
    end
  end

  // Store entries behind one clock gate, each entry enabled by its own push
  logic [DEPTH-1:0] take_a;
  logic [DEPTH-1:0] take_b;
  logic             store_clk;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      take_a[i] = push_a && (any_merge_a ? merge_a[i] : slot_a == PW'(i));
      take_b[i] = push_b && (any_merge_b ? merge_b[i] : slot_b == PW'(i));
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .enable  (push_a || push_b),
    .test_en (test_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (take_b[i]) begin
        row[i]  <= push_b_row;
        data[i] <= push_b_data;
      end else if (take_a[i]) begin
        row[i]  <= push_a_row;
        data[i] <= push_a_data;
      end
    end
  end

  // Forward the newest queued image to a read of the same row
  // A row can sit in the head entry and in one newer entry, and the newer one wins.
  logic [DEPTH-1:0] newer_match;
  logic             newer_hit;
  logic             head_hit;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      newer_match[i] = valid[i] && !head_entry[i] && row[i] == lookup_row;
    end
  end

  assign newer_hit = newer_match != '0;

  if (EARLY_LOOKUP) begin : g_early
    // The lookup is made in the cycle of the bank read, so that the modify cycle finds
    // it beside the macro's output. It answers for the queue as it stands after this
    // cycle's edge: a push of the row in this cycle gives the pushed image, and a head
    // entry that drains in this cycle no longer counts. A newer entry that becomes the
    // head as the head drains keeps its image.
    //
    // Only the answering entry is registered, and its data is read from the entry in the
    // modify cycle. The push data then goes only to the entries, which keeps the lookup
    // register off the path from the macro's read data through the modify logic.
    logic             push_a_hit;
    logic             push_b_hit;
    logic [DEPTH-1:0] lookup_entry;

    assign head_hit   = head_valid && !pop && head_row == lookup_row;
    assign push_a_hit = push_a && push_a_row == lookup_row;
    assign push_b_hit = push_b && push_b_row == lookup_row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_hit <= 1'b0;
      end else begin
        lookup_hit <= push_a_hit || push_b_hit || newer_hit || head_hit;
      end
    end

    // Select the entry that holds the answer after the edge
    always_ff @(posedge clk) begin
      if (push_b_hit) begin
        lookup_entry <= take_b;
      end else if (push_a_hit) begin
        lookup_entry <= take_a;
      end else if (newer_hit) begin
        lookup_entry <= newer_match;
      end else begin
        lookup_entry <= head_entry;
      end
    end

    always_comb begin
      lookup_data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (lookup_entry[i]) begin
          lookup_data = lookup_data | data[i];
        end
      end
    end
  end else begin : g_same_cycle
    logic [WIDTH-1:0] newer_data;

    always_comb begin
      newer_data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (newer_match[i]) begin
          newer_data = newer_data | data[i];
        end
      end
    end

    assign head_hit    = head_valid && head_row == lookup_row;
    assign lookup_hit  = newer_hit || head_hit;
    assign lookup_data = newer_hit ? newer_data : head_data;
  end

`ifndef SYNTHESIS
  // Check only once the unit has been in reset: in simulation its flops, the reset
  // synchronizer among them, start at random values, and the first edges run before
  // reset acts.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check bounds and merge rules
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push_a && push_b && push_a_row == push_b_row));
      assert (count + CW'(append_a) + CW'(append_b) - CW'(pop) <= CW'(DEPTH));
      assert ($countones(merge_a) <= 1 && $countones(merge_b) <= 1);
    end
  end
`endif

endmodule

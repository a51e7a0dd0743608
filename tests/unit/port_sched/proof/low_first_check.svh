  // Search result with each segment's low_first free while low_any is clear
  (* anyseq *) logic [3:0] free_first [NSEG];
  logic [3:0]      cut_first [NSEG];
  logic [3:0]      seg_cut_first [NSEG];
  logic            cut_valid;
  logic [BW-1:0]   cut_index;

  // The fault case lets segment 5 pass a free value with low_any set
  for (genvar g = 0; g < NSEG; g++) begin : g_cut
`ifdef CUT_FAULT
    assign cut_first[g] = (low_any[g] && g != 5) ? low_first[g] : free_first[g];
`else
    assign cut_first[g] = low_any[g] ? low_first[g] : free_first[g];
`endif
  end

  always_ff @(posedge clk) begin
    if (!second) begin
      for (int g = 0; g < NSEG; g++) seg_cut_first[g] <= cut_first[g];
    end
  end

  always_comb begin
    cut_valid = 1'b0;
    cut_index = '0;
    for (int g = NSEG - 1; g >= 0; g--) begin
      if (seg_low_any[g]) begin
        cut_valid = 1'b1;
        cut_index = {SW'(g), seg_cut_first[g]};
      end
    end
    for (int g = NSEG - 1; g >= 0; g--) begin
      if (seg_high_any[g]) begin
        cut_valid = 1'b1;
        cut_index = {SW'(g), seg_high_first[g]};
      end
    end
  end

  // Priority chain of one segment with the else input of one stage stuck at 1 in one bit
  function automatic logic [3:0] stuck_chain(input logic [15:0] bits, input int stage, input int position);
    logic [3:0] value;
    value = '0;
    for (int i = 15; i >= 0; i--) begin
      if (i == stage) value[position] = 1'b1;
      if (bits[i]) value = 4'(i);
    end
    return value;
  endfunction

  // Check the cut, and that a stuck else input changes only a hidden result
  // Position 13's else input carries 15, 14 or 0, so bits 1 to 3 stuck at 1 change only the
  // 0, and the same holds for every bit at positions 14 and 15.
  logic [15:0] check_bits [NSEG];

  always_comb begin
    for (int g = 0; g < NSEG; g++) begin
      for (int i = 0; i < 16; i++) begin
        logic before_v;
        before_v = SW'(g) < vbucket[BW-1:4] || (SW'(g) == vbucket[BW-1:4] && 4'(i) < vbucket[3:0]);
        check_bits[g][i] = occupied[g*16+i] && before_v && wrap;
      end
    end
  end

  initial begin
    for (int g = 0; g < NSEG; g++) assume (seg_cut_first[g] == seg_low_first[g]);
  end

  always_comb begin
    assert (cut_valid == result_valid && cut_index == result_index);
    for (int g = 0; g < NSEG; g++) begin
      assert (!seg_low_any[g] || seg_cut_first[g] == seg_low_first[g]);
      assert (stuck_chain(check_bits[g], 16, 0) == low_first[g]);
      for (int position = 0; position < 4; position++) begin
        assert (!low_any[g] || stuck_chain(check_bits[g], 15, position) == low_first[g]);
        assert (!low_any[g] || stuck_chain(check_bits[g], 14, position) == low_first[g]);
        if (position > 0) assert (!low_any[g] || stuck_chain(check_bits[g], 13, position) == low_first[g]);
      end
    end
  end

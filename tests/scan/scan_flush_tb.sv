// Scan shift flush of a placed netlist

`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_flush_sizes.svh"

  localparam int HALF_PERIOD = 5;
  localparam int MAX_CHAINS  = 64;

  logic [CLOCKS-1:0] clock   = '0;
  logic [WIDTH-1:0]  scan_in = '0;
  logic [WIDTH-1:0]  scan_out;
  logic              scan_en = 1'b1;

  `include "scan_flush_dut.svh"

  // Chain table from the netlist trace: index, clock, length (-1 if the trace broke), inversion
  int chains;
  int chain_index  [MAX_CHAINS];
  int chain_clock  [MAX_CHAINS];
  int chain_length [MAX_CHAINS];
  int chain_invert [MAX_CHAINS];
  int mismatches   [MAX_CHAINS];
  int arrival      [MAX_CHAINS];
  int failed;

  // Stimulus of a chain of length L: 0011 repeated for L + 16 cycles, zeros for L + 16
  // cycles, then a single 1 (injected at cycle 2L + 32) followed by zeros
  function automatic bit pattern(int length, int cycle);
    if (cycle < length + 16) return cycle[1];
    return cycle == 2 * length + 32;
  endfunction

  // Cycle of the single 1, and the cycles a chain needs. A chain whose trace broke is
  // run as long as the longest one, so that a stray path still shows its length.
  function automatic int chain_span(int chain);
    return 2 * (chain_length[chain] < 0 ? 0 : chain_length[chain]) + 32;
  endfunction

  function automatic int chain_cycles(int chain);
    int longest;
    longest = 0;
    for (int other = 0; other < chains; other++)
      if (chain_length[other] > longest) longest = chain_length[other];
    if (chain_length[chain] < 0) return chain_span(chain) + 2 * longest + 64;
    return chain_span(chain) + chain_length[chain] + 16;
  endfunction

  // Shift every chain of one clock with only that clock running
  task automatic shift_clock(int clock_index);
    int cycles;
    int members;
    cycles = 0;
    members = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (chain_clock[chain] != clock_index) continue;
      members++;
      if (chain_cycles(chain) > cycles) cycles = chain_cycles(chain);
    end
    if (members == 0) return;
    $display("clock %0d: shifting %0d chains for %0d cycles", clock_index, members, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the inputs and sample the outputs while the clock is low
      for (int chain = 0; chain < chains; chain++) begin
        if (chain_clock[chain] == clock_index)
          scan_in[chain_index[chain]] = pattern(chain_length[chain] < 0 ? 0 : chain_length[chain], cycle);
      end
      #(HALF_PERIOD);
      for (int chain = 0; chain < chains; chain++) begin
        int length;
        bit expected;
        logic observed;
        if (chain_clock[chain] != clock_index) continue;
        length = chain_length[chain];
        observed = scan_out[chain_index[chain]];

        // A known chain must show its input exactly length cycles later
        if (length >= 0 && cycle >= length) begin
          expected = pattern(length, cycle - length) ^ chain_invert[chain][0];
          if (observed !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("ERROR chain %0d: cycle %0d scan_out %b, expected %b", chain_index[chain], cycle, observed, expected);
          end
        end

        // Time the single 1 from its injection to the output
        if (arrival[chain] < 0 && cycle >= chain_span(chain)
            && observed !== logic'(chain_invert[chain][0]))
          arrival[chain] = cycle - chain_span(chain);
      end
      clock[clock_index] = 1'b1;
      #(HALF_PERIOD);
      clock[clock_index] = 1'b0;
      if (cycle > 0 && cycle % 10000 == 0) $display("clock %0d: cycle %0d", clock_index, cycle);
    end
  endtask

  initial begin
    int file;
    int fields;
    string table_path;
    string clock_name;

    if (!$value$plusargs("chains=%s", table_path)) table_path = "chains.txt";
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", table_path);
      $display("FLUSH FAIL");
      $finish;
    end
    chains = 0;
    while (chains < MAX_CHAINS) begin
      fields = $fscanf(file, "%d %d %d %d %s\n", chain_index[chains], chain_clock[chains],
                       chain_length[chains], chain_invert[chains], clock_name);
      if (fields != 5) break;
      mismatches[chains] = 0;
      arrival[chains] = -1;
      chains++;
    end
    $fclose(file);
    $display("%0d chains read from %s", chains, table_path);

    for (int clock_index = 0; clock_index < CLOCKS; clock_index++) shift_clock(clock_index);

    // One line per chain
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      string polarity;
      string arrived;
      string verdict;
      polarity = chain_invert[chain] != 0 ? "inverted" : "true";
      arrived = arrival[chain] < 0 ? "not seen" : $sformatf("after %0d cycles", arrival[chain]);
      verdict = "PASS";
      if (chain_length[chain] < 0 || mismatches[chain] != 0 || arrival[chain] != chain_length[chain]) begin
        verdict = "FAIL";
        failed++;
      end
      $display("chain %0d: length %0d, %s output, single 1 %s, %0d mismatches: %s",
               chain_index[chain], chain_length[chain], polarity, arrived, mismatches[chain], verdict);
    end
    $display("%0d passed, %0d failed", chains - failed, failed);
    if (failed == 0) $display("FLUSH PASS");
    else $display("FLUSH FAIL");
    $finish;
  end

endmodule

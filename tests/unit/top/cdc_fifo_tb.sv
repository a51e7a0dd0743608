// Two-clock FIFO unit testbench

`timescale 1ps / 1ps

module cdc_fifo_tb;

  localparam int WIDTH = 48;
  localparam int DEPTH = 16;

  int unsigned wr_half;
  int unsigned rd_half;
  int unsigned seed;
  int unsigned wr_period;
  int unsigned rd_period;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_n = 1'b0;
  logic             rd_rst_n = 1'b0;
  logic             wr_valid = 1'b0;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data;
  logic             wr_drop;
  logic             rd_valid;
  logic             rd_ready = 1'b0;
  logic [WIDTH-1:0] rd_data;

  // Scoreboard
  int unsigned next_seq = 0;
  int          last_read = -1;
  int unsigned words_read = 0;
  int unsigned words_dropped = 0;
  int unsigned errors = 0;
  int unsigned floor_now = 0;
  int unsigned floor_seq [$];
  longint      floor_time [$];
  int unsigned write_rate = 60;
  int unsigned read_rate = 60;
  bit          writing = 1'b0;
  int unsigned wr_reset_cycles = 0;
  int unsigned rd_reset_cycles = 0;

  cdc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_data),
    .wr_drop  (wr_drop),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_data),
    .test_en  (1'b0)
  );

  // Clocks
  initial begin
    if (!$value$plusargs("wr_ps=%d", wr_period)) wr_period = 1250;
    if (!$value$plusargs("rd_ps=%d", rd_period)) rd_period = 2560;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    wr_half = wr_period / 2;
    rd_half = rd_period / 2;
  end

  initial begin
    #(seed % 977);
    forever #(wr_half) wr_clk = ~wr_clk;
  end

  initial begin
    #(seed % 1499);
    forever #(rd_half) rd_clk = ~rd_clk;
  end

  function automatic logic [WIDTH-1:0] pack(int unsigned seq);
    return {seq[23:0], ~seq[23:0]};
  endfunction

  // Writer
  // Drive on the falling edge and sample just before the rising edge to avoid races with
  // the design's own flops.
  assign wr_data = pack(next_seq);

  bit wr_push_seen;
  bit wr_drop_seen;

  always @(negedge wr_clk) begin
    if (wr_push_seen) next_seq++;
    if (wr_drop_seen) words_dropped++;
    wr_push_seen = 1'b0;
    wr_drop_seen = 1'b0;
    wr_valid <= writing && ($urandom_range(99) < write_rate);
  end

  always @(posedge wr_clk) begin
    #(wr_period - 1);
    wr_push_seen = wr_valid && wr_ready;
    wr_drop_seen = wr_drop;
    if (!wr_rst_n && wr_ready) begin
      $display("ERROR: wr_ready high during write reset at %0t", $time);
      errors++;
    end
    if (rd_reset_cycles > 3 && wr_ready) begin
      $display("ERROR: wr_ready high during read reset at %0t", $time);
      errors++;
    end
  end

  // Reader
  always @(negedge rd_clk) begin
    rd_ready <= $urandom_range(99) < read_rate;
  end

  always @(posedge rd_clk) begin
    #(rd_period - 1);
    while (floor_seq.size() > 0 && floor_time[0] <= $time) begin
      floor_now = floor_seq.pop_front();
      void'(floor_time.pop_front());
    end
    if (!rd_rst_n && rd_valid) begin
      $display("ERROR: rd_valid high during read reset at %0t", $time);
      errors++;
    end
    if (wr_reset_cycles > 3 && rd_valid) begin
      $display("ERROR: rd_valid high during write reset at %0t", $time);
      errors++;
    end
    if (rd_valid && rd_ready) begin
      check_word(rd_data);
    end
  end

  task automatic check_word(logic [WIDTH-1:0] data);
    int seq;
    seq = int'(data[47:24]);
    if (data[23:0] != ~data[47:24]) begin
      $display("ERROR: corrupt word %h at %0t", data, $time);
      errors++;
    end else if (seq <= last_read) begin
      $display("ERROR: word %0d after %0d (order or duplicate) at %0t", seq, last_read, $time);
      errors++;
    end else if (seq >= int'(next_seq + wr_push_seen)) begin
      $display("ERROR: word %0d never written at %0t", seq, $time);
      errors++;
    end else if (seq < int'(floor_now)) begin
      $display("ERROR: stale word %0d, reset floor %0d at %0t", seq, floor_now, $time);
      errors++;
    end
    last_read = seq;
    words_read++;
  endtask

  // Resets and their stale-word floors
  // A word written before a write-side reset may still leave the read side for up to three
  // read cycles, until the flush request has crossed.
  // Count each reset in the other side's cycles from the first edge that its own side saw
  bit wr_reset_clocked;
  bit rd_reset_clocked;

  always @(posedge wr_clk) wr_reset_clocked <= !wr_rst_n;
  always @(posedge rd_clk) rd_reset_clocked <= !rd_rst_n;

  always @(posedge rd_clk) begin
    if (!wr_rst_n && wr_reset_clocked) wr_reset_cycles <= wr_reset_cycles + 1;
    else wr_reset_cycles <= 0;
  end

  always @(posedge wr_clk) begin
    if (!rd_rst_n && rd_reset_clocked) rd_reset_cycles <= rd_reset_cycles + 1;
    else rd_reset_cycles <= 0;
  end

  task automatic reset_write(int unsigned cycles);
    @(negedge wr_clk);
    wr_rst_n <= 1'b0;
    floor_seq.push_back(next_seq + wr_push_seen);
    floor_time.push_back($time + wr_period + 4 * rd_period);
    repeat (cycles) @(negedge wr_clk);
    wr_rst_n <= 1'b1;
  endtask

  task automatic reset_read(int unsigned cycles);
    @(negedge rd_clk);
    rd_rst_n <= 1'b0;
    floor_seq.push_back(next_seq + wr_push_seen);
    floor_time.push_back($time);
    repeat (cycles) @(negedge rd_clk);
    rd_rst_n <= 1'b1;
  endtask

  task automatic settle;
    writing = 1'b0;
    read_rate = 100;
    repeat (40) @(posedge wr_clk);
    repeat (40) @(posedge rd_clk);
  endtask

  task automatic traffic(int unsigned wr_cycles);
    write_rate = $urandom_range(20, 100);
    read_rate = $urandom_range(20, 100);
    writing = 1'b1;
    repeat (wr_cycles) @(posedge wr_clk);
  endtask

  task automatic check_accounting(string phase);
    if (next_seq != words_read + words_dropped) begin
      $display("ERROR: %s: written %0d, read %0d, dropped %0d", phase, next_seq, words_read, words_dropped);
      errors++;
    end else begin
      $display("  %s: written %0d, read %0d, dropped %0d", phase, next_seq, words_read, words_dropped);
    end
  endtask

  // Test sequence
  initial begin
    int unsigned base_written;
    int unsigned base_read;
    int unsigned base_dropped;

    #1;
    void'($urandom(seed));
    $display("cdc_fifo_tb: wr %0d ps, rd %0d ps, seed %0d", wr_period, rd_period, seed);

    // Start from both resets
    repeat (6) @(posedge rd_clk);
    repeat (6) @(posedge wr_clk);
    fork
      @(negedge wr_clk) wr_rst_n <= 1'b1;
      @(negedge rd_clk) rd_rst_n <= 1'b1;
    join
    repeat (20) @(posedge rd_clk);
    repeat (20) @(posedge wr_clk);

    $display("phase 1: random traffic");
    repeat (20) traffic(200);
    settle();
    check_accounting("phase 1");

    $display("phase 2: read reset alone in mid-traffic");
    repeat (40) begin
      traffic($urandom_range(5, 120));
      reset_read($urandom_range(1, 8));
    end
    settle();
    check_accounting("phase 2");

    $display("phase 3: write reset alone in mid-traffic");
    repeat (40) begin
      traffic($urandom_range(5, 120));
      reset_write($urandom_range(1, 8));
    end
    settle();

    $display("phase 4: both resets, random overlap");
    repeat (30) begin
      traffic($urandom_range(5, 120));
      fork
        begin
          repeat ($urandom_range(0, 6)) @(posedge wr_clk);
          reset_write($urandom_range(1, 8));
        end
        begin
          repeat ($urandom_range(0, 6)) @(posedge rd_clk);
          reset_read($urandom_range(1, 8));
        end
      join
    end
    settle();

    $display("phase 5: reset in each cycle of a transfer");
    for (int side = 0; side < 2; side++) begin
      for (int offset = 0; offset < 8; offset++) begin
        base_written = next_seq;
        base_read = words_read;
        base_dropped = words_dropped;
        write_rate = 100;
        read_rate = 100;
        writing = 1'b1;
        @(posedge wr_clk);
        writing = 1'b0;
        if (side == 0) begin
          repeat (offset) @(posedge rd_clk);
          reset_read(1);
        end else begin
          repeat (offset) @(posedge wr_clk);
          reset_write(1);
        end
        settle();
        if (words_read - base_read > next_seq - base_written) begin
          $display("ERROR: side %0d offset %0d read more than written", side, offset);
          errors++;
        end
        if (side == 0 && next_seq - base_written != words_read - base_read + words_dropped - base_dropped) begin
          $display("ERROR: offset %0d written %0d, read %0d, dropped %0d", offset,
                   next_seq - base_written, words_read - base_read, words_dropped - base_dropped);
          errors++;
        end
      end
    end

    $display("phase 6: traffic after every reset");
    base_written = next_seq;
    base_read = words_read;
    repeat (10) traffic(200);
    settle();
    if (next_seq - base_written != words_read - base_read || next_seq == base_written) begin
      $display("ERROR: phase 6 written %0d, read %0d", next_seq - base_written, words_read - base_read);
      errors++;
    end

    $display("written %0d, read %0d, dropped %0d, errors %0d", next_seq, words_read, words_dropped, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  // Optional waveform
  initial begin
    string vcd_file;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, cdc_fifo_tb);
    end
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("ERROR: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule

// Enqueue lane driver

`timescale 1ns / 1ps

module enqueue_driver #(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        enq_valid,
  output logic [63:0] enq_data,
  input  logic        enq_ready
);

  import tb_pkg::*;

  int unsigned reset_cycles;
  int unsigned since_release;
  bit          awaiting_ready;

  initial begin
    enq_valid = 0;
    enq_data  = '0;
    since_release = 1000000;
  end

  always @(posedge core_clk) begin

    // Check readiness against reset and the init sweep
    if (!core_rst_n) begin
      reset_cycles++;
      since_release = 0;
      awaiting_ready = 1;
      ready_delay[LANE] = -1;
      if (reset_cycles >= 4 && enq_ready) begin
        tb_error($sformatf("enq%0d_ready is high at core edge %0d of a reset", LANE, reset_cycles));
      end
    end else begin
      reset_cycles = 0;
      if (since_release < 1000000) since_release++;
      if (awaiting_ready && enq_ready) begin
        awaiting_ready = 0;
        ready_delay[LANE] = since_release;
      end
      if (since_release < 256 && enq_ready) begin
        tb_error($sformatf("enq%0d_ready rose %0d cycles after core reset, before the init sweep can finish",
                           LANE, since_release));
      end
    end

    if (enq_valid && !enq_ready) enq_blocked[LANE]++;

    // Take the word on valid and ready; nothing is taken in reset
    if (enq_valid && enq_ready && core_rst_n) begin
      enq_item_t item;
      int flow;
      item = enq_queue[LANE].pop_front();
      flow = int'(item.word[12:0]);
      queued[flow]--;
      if (flow / FLOWS / 2 == LANE) begin
        sb.enqueued(flow, item.word[50:13], item.buffer, item.serial);
        bm.append(flow, item.buffer, item.word[50:13]);
      end else begin
        bm.discard(item.buffer);
      end
    end

    // Hold a word until taken, else present the next one
    if (enq_valid && !(enq_ready && core_rst_n)) begin
      enq_valid <= 1;
    end else if (enq_queue[LANE].size() > 0 && !(enq_gap_pct[LANE] > 0 && percent(enq_gap_pct[LANE]) == 1)) begin
      enq_valid <= 1;
      enq_data  <= enq_queue[LANE][0].word;
    end else begin
      enq_valid <= 0;
      enq_data  <= '0;
    end
  end

endmodule

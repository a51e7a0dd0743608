// Buffer-manager refill lane

`timescale 1ns / 1ps

module buffer_manager_lane #(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dram_req_valid,
  input  logic [39:0] dram_req_data,
  output logic        dram_req_ready,
  output logic        dram_rsp_valid,
  output logic [55:0] dram_rsp_data,
  input  logic        dram_rsp_credit
);

  import tb_pkg::*;

  int unsigned reset_cycles;
  logic        held_valid;
  logic [39:0] held_data;
  longint unsigned sent_cycle [$];          // responses still owed a credit

  initial begin
    dram_req_ready = 0;
    dram_rsp_valid = 0;
    dram_rsp_data  = '0;
  end

  always @(posedge core_clk) begin
    logic [55:0] word;
    bit          send;
    int          flip;

    if (!core_rst_n) begin

      // Share core_rst_n: drop credits, and check the lane is quiet
      reset_cycles++;
      rsp_credits[LANE] = 0;
      sent_cycle.delete();
      held_valid = 0;
      if (reset_cycles >= 4 && dram_req_valid) begin
        tb_error($sformatf("dram_req%0d_valid is high at core edge %0d of a reset", LANE, reset_cycles));
      end
      if (reset_cycles >= 4 && dram_rsp_credit) begin
        tb_error($sformatf("dram_rsp%0d_credit pulses at core edge %0d of a reset", LANE, reset_cycles));
      end
      dram_req_ready <= 0;
      dram_rsp_valid <= 0;
      dram_rsp_data  <= '0;

    end else begin
      reset_cycles = 0;

      // Hold request data until taken
      if (held_valid && !(dram_req_valid && dram_req_data == held_data)) begin
        tb_error($sformatf("dram_req%0d dropped or changed a request before it was taken (held %010h, now valid %0b data %010h)",
                           LANE, held_data, dram_req_valid, dram_req_data));
      end

      // Accept on valid and ready
      if (dram_req_valid && dram_req_ready) begin
        if (dram_req_data[0] !== 1'b0 && dram_req_data[0] !== 1'b1) begin
          tb_error($sformatf("dram_req%0d_data is unknown when taken", LANE));
        end else begin
          bm.accept_request(LANE, dram_req_data);
        end
        held_valid = 0;
      end else begin
        held_valid = dram_req_valid;
        held_data  = dram_req_data;
      end

      // Collect credits
      if (dram_rsp_credit) begin
        rsp_credits[LANE]++;
        if (sent_cycle.size() > 0) begin
          int loop;
          loop = int'(core_cycle - sent_cycle.pop_front());
          credit_loop_sum[LANE] += loop;
          credit_loop_count[LANE]++;
          if (loop > credit_loop_max[LANE]) credit_loop_max[LANE] = loop;
        end
        if (rsp_credits[LANE] > RSP_CREDITS) begin
          tb_error($sformatf("dram_rsp%0d_credit returned more than %0d credits", LANE, RSP_CREDITS));
        end
      end

      if (dram_req_valid) req_offered[LANE]++;
      if (rsp_credits[LANE] == 0 && bm.answer_due(LANE)) credit_starved[LANE]++;

      // Send one response per cycle while credits last
      send = 0;
      if (rsp_credits[LANE] > 0) begin
        if (rsp_inject[LANE].size() > 0) begin
          word = rsp_inject[LANE].pop_front();
          send = 1;
        end else if (bm.next_response(LANE, word)) begin
          if (rsp_check_flip[LANE] > 0) begin
            rsp_check_flip[LANE]--;
            flip = 50 + int'($urandom % 6);
            word[flip] = ~word[flip];
          end
          send = 1;
        end
      end
      if (send) begin
        rsp_credits[LANE]--;
        sent_cycle.push_back(core_cycle);
        dram_rsp_valid <= 1;
        dram_rsp_data  <= word;
      end else begin
        dram_rsp_valid <= 0;
        dram_rsp_data  <= '0;
      end

      // Drive request readiness
      case (req_ready_mode[LANE])
        0: dram_req_ready <= 1;
        1: dram_req_ready <= (percent(req_ready_pct[LANE]) == 1);
        default: dram_req_ready <= 0;
      endcase
    end
  end

endmodule

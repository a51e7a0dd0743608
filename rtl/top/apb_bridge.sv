// APB slave and crossing to the core

module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_fifo_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_en,

  // APB pins
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [12:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        core_ready,
  output logic        apb_reset,
  output logic        cmd_valid,
  output logic [17:0] cmd_data,
  input  logic        cmd_ready,
  input  logic        rdata_valid,
  input  logic [31:0] rdata,
  output logic        rdata_ready
);

  typedef enum logic [1:0] {
    IDLE,
    PUSH,
    WAIT_DATA,
    DONE
  } state_t;

  state_t      state;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:2] paddr;
  logic [12:0] pwdata;
  logic        access;
  logic [3:0]  index;
  logic        mapped;
  logic        core_ready_seen;
  logic        apb_alive;
  logic        push_valid;
  logic        push_ready;
  logic        answer_valid;
  logic        answer_ready;
  logic [31:0] answer;
  logic        command_drop;
  logic        drop_clear;
  logic [15:0] drop_count;

  // Register the pins
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      psel    <= 1'b0;
      penable <= 1'b0;
    end else begin
      psel    <= apb_psel;
      penable <= apb_penable;
    end
  end

  always_ff @(posedge apb_clk) begin
    pwrite <= apb_pwrite;
    paddr  <= apb_paddr;
    pwdata <= apb_pwdata;
  end

  // Decode the address
  assign access = psel && penable;
  assign index  = paddr[5:2];

  always_comb begin
    case (index)
      4'd6, 4'd7, 4'd14, 4'd15: mapped = 1'b0;
      default:                  mapped = paddr[11:6] == '0;
    endcase
  end

  // Exchange reset state with the core
  // The core state is synchronized without an APB reset, so that an access in the first
  // cycle after an APB reset already sees the core as ready.
  sync_bit u_core_ready_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  sync_bit u_apb_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (apb_alive)
  );

  assign apb_reset = !apb_alive;

  // Serve one access at a time
  // Every access has wait states, because the pins are registered first.
  // Writes complete when queued, reads when the core answers. An access while the core is
  // in reset or init, or one left waiting when the core enters reset, ends in an error.
  assign push_valid   = state == PUSH && core_ready_seen;
  assign answer_ready = state == WAIT_DATA;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state       <= IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (access) begin
            if (!core_ready_seen || !mapped) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
              state       <= DONE;
            end else if (index == 4'd13) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata  <= pwrite ? '0 : {16'd0, drop_count};
              state       <= DONE;
            end else begin
              state <= PUSH;
            end
          end
        end
        PUSH: begin
          if (!core_ready_seen) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            state       <= DONE;
          end else if (push_ready) begin
            if (pwrite) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata  <= '0;
              state       <= DONE;
            end else begin
              state <= WAIT_DATA;
            end
          end
        end
        WAIT_DATA: begin
          if (answer_valid) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata  <= answer;
            state       <= DONE;
          end else if (!core_ready_seen) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            state       <= DONE;
          end
        end
        default: begin
          if (!access) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Count commands flushed by a core reset
  // Read data flushed by an APB reset is not counted, because that reset clears FIFO_DROP.
  assign drop_clear = state == IDLE && access && core_ready_seen && mapped && index == 4'd13
                      && pwrite;

  error_counter u_drop_counter (
    .clk    (apb_clk),
    .rst_n  (apb_rst_n),
    .clear  (drop_clear),
    .events ({3'd0, command_drop}),
    .count  (drop_count)
  );

  // Crossings
  // The APB side of each FIFO takes the clocked APB reset, which changes only at an apb_clk
  // edge. The access logic above takes the reset at once and leaves it at the same edge.
  cdc_fifo #(
    .WIDTH (18),
    .DEPTH (4)
  ) u_command_fifo (
    .wr_clk   (apb_clk),
    .wr_rst_n (apb_fifo_rst_n),
    .wr_valid (push_valid),
    .wr_ready (push_ready),
    .wr_data  ({pwrite, index, pwdata}),
    .wr_drop  (command_drop),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (cmd_valid),
    .rd_ready (cmd_ready),
    .rd_data  (cmd_data),
    .test_en  (test_en)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_answer_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (rdata_valid),
    .wr_ready (rdata_ready),
    .wr_data  (rdata),
    .wr_drop  (),
    .rd_clk   (apb_clk),
    .rd_rst_n (apb_fifo_rst_n),
    .rd_valid (answer_valid),
    .rd_ready (answer_ready),
    .rd_data  (answer),
    .test_en  (test_en)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

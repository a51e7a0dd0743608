// Core-side register block

module register_block (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        apb_reset,

  // Commands from the APB bridge: {write, index, data}
  input  logic        cmd_valid,
  input  logic [17:0] cmd_data,
  output logic        cmd_ready,
  output logic        rdata_valid,
  output logic [31:0] rdata,
  input  logic        rdata_ready,

  // Partitions
  output logic [7:0]  cfg_valid,
  output logic [1:0]  cfg_op,
  output logic [9:0]  cfg_flow,
  output logic [11:0] cfg_wdata,
  input  logic [7:0]  cfg_rvalid,
  input  logic [31:0] cfg_rdata [8],
  output logic [7:0]  port_enable,
  output logic        stat_clear,

  // Error events
  input  logic [3:0]  reserved_errors,
  input  logic [3:0]  port_errors,
  input  logic [3:0]  check_errors,
  input  logic [7:0]  unexpected_errors,
  input  logic [7:0]  parity_errors
);

  localparam logic [31:0] ID_VALUE = 32'h5354_4D01;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_PORT,
    SEND
  } state_t;

  state_t      state;
  logic        command;
  logic        write;
  logic [3:0]  index;
  logic [12:0] data;
  logic [12:0] flow_select;
  logic [2:0]  target;
  logic        read_pending;
  logic        discard;
  logic        apb_reset_seen;
  logic [15:0] counter [5];
  logic [4:0]  counter_clear;
  logic [3:0]  counter_events [5];
  logic [31:0] read_value;

  assign write = cmd_data[17];
  assign index = cmd_data[16:13];
  assign data  = cmd_data[12:0];

  assign command   = state == IDLE && cmd_valid && !apb_reset;
  assign cmd_ready = command;

  // Read values of registers held here
  always_comb begin
    case (index)
      4'd0:    read_value = ID_VALUE;
      4'd1:    read_value = {24'd0, port_enable};
      4'd2:    read_value = {31'd0, core_ready};
      4'd3:    read_value = {19'd0, flow_select};
      4'd8:    read_value = {16'd0, counter[0]};
      4'd9:    read_value = {16'd0, counter[1]};
      4'd10:   read_value = {16'd0, counter[2]};
      4'd11:   read_value = {16'd0, counter[3]};
      4'd12:   read_value = {16'd0, counter[4]};
      default: read_value = '0;
    endcase
  end

  // Run one command at a time
  // FLOW_WINV and PORT_STAT go to the partition that FLOW_SEL names and wait for its answer.
  // Every other command completes here in one cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state        <= IDLE;
      read_pending <= 1'b0;
      discard      <= 1'b0;
      cfg_valid    <= '0;
      rdata_valid  <= 1'b0;
    end else begin
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          discard <= 1'b0;
          if (command) begin
            read_pending <= !write;
            if (index == 4'd4 || (index == 4'd5 && !write)) begin
              cfg_valid[flow_select[12:10]] <= 1'b1;
              state <= WAIT_PORT;
            end else if (!write) begin
              rdata_valid <= 1'b1;
              state <= SEND;
            end
          end
        end
        WAIT_PORT: begin
          if (apb_reset) begin
            discard <= 1'b1;
          end
          if (cfg_rvalid[target]) begin
            if (read_pending && !discard && !apb_reset) begin
              rdata_valid <= 1'b1;
              state <= SEND;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (rdata_ready || apb_reset) begin
            rdata_valid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (command) begin
      target    <= flow_select[12:10];
      cfg_flow  <= flow_select[9:0];
      cfg_wdata <= data[11:0];
      if (index == 4'd4) begin
        cfg_op <= write ? 2'd0 : 2'd1;
      end else begin
        cfg_op <= 2'd2;
      end
      rdata <= read_value;
    end else if (state == WAIT_PORT && cfg_rvalid[target]) begin
      rdata <= cfg_rdata[target];
    end
  end

  // Configuration registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || apb_reset) begin
      port_enable <= 8'hFF;
      flow_select <= '0;
    end else if (command && write) begin
      if (index == 4'd1) begin
        port_enable <= data[7:0];
      end
      if (index == 4'd3) begin
        flow_select <= data;
      end
    end
  end

  // Clear partition statistics when an APB reset starts
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      apb_reset_seen <= 1'b1;
      stat_clear     <= 1'b0;
    end else begin
      apb_reset_seen <= apb_reset;
      stat_clear     <= apb_reset && !apb_reset_seen;
    end
  end

  // Error counters
  // The event counts are summed in their own stage ahead of the saturating adders.
  always_ff @(posedge core_clk) begin
    counter_events[0] <= 4'(reserved_errors[0]) + 4'(reserved_errors[1]) + 4'(reserved_errors[2])
                         + 4'(reserved_errors[3]);
    counter_events[1] <= 4'(port_errors[0]) + 4'(port_errors[1]) + 4'(port_errors[2])
                         + 4'(port_errors[3]);
    counter_events[2] <= 4'(check_errors[0]) + 4'(check_errors[1]) + 4'(check_errors[2])
                         + 4'(check_errors[3]);
    counter_events[3] <= 4'(unexpected_errors[0]) + 4'(unexpected_errors[1])
                         + 4'(unexpected_errors[2]) + 4'(unexpected_errors[3])
                         + 4'(unexpected_errors[4]) + 4'(unexpected_errors[5])
                         + 4'(unexpected_errors[6]) + 4'(unexpected_errors[7]);
    counter_events[4] <= 4'(parity_errors[0]) + 4'(parity_errors[1]) + 4'(parity_errors[2])
                         + 4'(parity_errors[3]) + 4'(parity_errors[4]) + 4'(parity_errors[5])
                         + 4'(parity_errors[6]) + 4'(parity_errors[7]);
  end

  for (genvar i = 0; i < 5; i++) begin : g_counter
    assign counter_clear[i] = apb_reset || (command && write && index == 4'(8 + i));

    error_counter u_counter (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .clear  (counter_clear[i]),
      .events (counter_events[i]),
      .count  (counter[i])
    );
  end

endmodule

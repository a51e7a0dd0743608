// MAC model on one departure port

`timescale 1ns / 1ps

module mac_model #(
  parameter int PORT = 0
) (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        dep_valid,
  input  logic [47:0] dep_data,
  output logic        dep_credit
);

  import tb_pkg::*;

  int unsigned reset_cycles;

  initial begin
    dep_credit = 0;
  end

  always @(posedge port_clk) begin
    port_cycle[PORT]++;

    if (!port_rst_n) begin

      // Share port_rst_n: the buffer empties and the port must stay quiet
      reset_cycles++;
      mac_fill[PORT] = 0;
      if (reset_cycles >= 3 && dep_valid) begin
        tb_error($sformatf("dep%0d_valid is high at port edge %0d of a port reset", PORT, reset_cycles));
      end
      dep_credit <= 0;

    end else begin
      reset_cycles = 0;

      // No departure once a core reset has had time to close the port
      if (core_in_reset && dep_valid && $realtime > core_reset_time + STRAGGLER_NS) begin
        tb_error($sformatf("dep%0d_valid is high %0.2f ns into a core reset", PORT, $realtime - core_reset_time));
      end

      // Measure over the window
      if (dep_window_open) begin
        dep_window_cycles[PORT]++;
        if (dep_valid) dep_valid_cycles[PORT]++;
      end

      // Drain one cell per cycle and return its credit
      if (mac_fill[PORT] > 0 && (mac_drain_mode[PORT] == 0 || (mac_drain_mode[PORT] == 1 && percent(mac_drain_pct[PORT]) == 1))) begin
        mac_fill[PORT]--;
        dep_credit <= 1;
      end else begin
        dep_credit <= 0;
      end

      // Take a departure
      if (dep_valid) begin
        if (^dep_data === 1'bx) begin
          tb_error($sformatf("dep%0d_data is unknown while valid", PORT));
        end else begin
          sb.departure(PORT, dep_data);
        end
        mac_fill[PORT]++;
        if (mac_fill[PORT] > DEP_CREDITS) begin
          tb_error($sformatf("dep%0d sent a cell with no credit (MAC buffer of %0d overflows)", PORT, DEP_CREDITS));
          mac_fill[PORT] = DEP_CREDITS;
        end
      end
    end
  end

endmodule

// MAC model on one departure port

`timescale 1ns / 1ps

module mac_model #(
  parameter int PORT = 0
) (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        test_mode,
  input  logic        dep_valid,
  input  logic [47:0] dep_data,
  output logic        dep_credit
);

  import tb_pkg::*;

  // After a port reset the port stays quiet until its departure FIFO has finished the
  // reset handshake (interface, Ports during reset). From the first port edge after
  // port_rst_n rises: two edges release the synchronizer, the read side sees the write
  // side's acknowledge and drops its request one edge later, in the fourth; the write side
  // sees that in two core cycles, drops its acknowledge in the third and writes in the
  // fourth, before the sixth port edge; the word's pointer crosses in two more edges, the
  // partition's and the top's output registers take one each, and the MAC sees the word
  // at the tenth edge at the earliest. Test mode bypasses the synchronizers.
  localparam int RESET_QUIET_EDGES = 9;

  int unsigned reset_cycles;
  int unsigned since_release;
  bit          first_seen;

  initial begin
    dep_credit = 0;
    since_release = 1000000;
    first_seen = 1;
  end

  always @(posedge port_clk) begin
    port_cycle[PORT]++;

    if (!port_rst_n) begin

      // Share port_rst_n: the buffer empties and the port must stay quiet
      reset_cycles++;
      since_release = 0;
      first_seen = 0;
      mac_fill[PORT] = 0;
      if (reset_cycles >= 3 && dep_valid) begin
        tb_error($sformatf("dep%0d_valid is high at port edge %0d of a port reset", PORT, reset_cycles));
      end
      dep_credit <= 0;

    end else begin
      reset_cycles = 0;
      if (since_release < 1000000) since_release++;

      // Nothing leaves before the FIFO's reset handshake is over
      if (dep_valid && !test_mode && !first_seen) begin
        first_seen = 1;
        if (since_release <= RESET_QUIET_EDGES) begin
          tb_error($sformatf("dep%0d_valid is high at port edge %0d after a port reset, before the departure FIFO can have finished its reset handshake",
                             PORT, since_release));
        end else if (since_release < 40) begin
          if (since_release == RESET_QUIET_EDGES + 1) holdoff_limit_hits[PORT]++;
          tb_note($sformatf("port %0d: first departure at port edge %0d after its reset", PORT, since_release));
        end
      end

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

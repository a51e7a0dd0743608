// Reset X check fault case, port reset

module xcheck_port_reset_fault;

  // Hold port 5's reset pin released from the start, so its reset is never asserted
  initial begin
    force xcheck_tb.port_rst_n[5] = 1'b1;
    $display("fault: port_rst_n5 never asserted");
  end

endmodule

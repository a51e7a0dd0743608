// Reset X check fault case, core reset

module xcheck_core_reset_fault;

  // Hold the core reset pin released from the start, so the core is never reset
  initial begin
    force xcheck_tb.core_rst_n = 1'b1;
    $display("fault: core_rst_n never asserted");
  end

endmodule

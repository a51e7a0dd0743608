// Calendar against its mutated copy

module calendar_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        run,
  input  logic        second,
  input  logic        grant_go,
  input  logic [9:0]  link_flow,
  input  logic        insert_valid,
  input  logic [9:0]  insert_flow,
  input  logic [14:0] insert_tag,
  input  logic        insert_fraction,
  input  logic        insert_timed,
  input  logic [3:0]  insert_age,
  input  logic [31:0] bucket_rdata
);

  // Outputs of each copy, in port order
  logic [89:0] original_out;
  logic [89:0] mutant_out;

  sched_calendar original (
    .clk, .rst_n, .test_en, .run, .second, .grant_go, .link_flow,
    .insert_valid, .insert_flow, .insert_tag, .insert_fraction, .insert_timed, .insert_age,
    .bucket_rdata,
    .cand_valid   (original_out[0]),
    .cand_flow    (original_out[10:1]),
    .grant_fire   (original_out[11]),
    .virtual_time (original_out[26:12]),
    .tail_valid   (original_out[27]),
    .tail_flow    (original_out[37:28]),
    .tail_link    (original_out[47:38]),
    .bucket_ce    (original_out[48]),
    .bucket_we    (original_out[49]),
    .bucket_addr  (original_out[57:50]),
    .bucket_wdata (original_out[89:58])
  );

  // Top mutant 23 by default, and with STUCK_FAULT the same bits forced on the segment's result
`ifdef STUCK_FAULT
  sched_calendar_mutant #(.STUCK_SEGMENT(5), .STUCK_STAGE(0), .STUCK_ALWAYS(1), .STUCK_MASK(4'b1100)) mutant (
`else
  sched_calendar_mutant #(.STUCK_SEGMENT(5), .STUCK_STAGE(13), .STUCK_ALWAYS(0), .STUCK_MASK(4'b1100)) mutant (
`endif
    .clk, .rst_n, .test_en, .run, .second, .grant_go, .link_flow,
    .insert_valid, .insert_flow, .insert_tag, .insert_fraction, .insert_timed, .insert_age,
    .bucket_rdata,
    .cand_valid   (mutant_out[0]),
    .cand_flow    (mutant_out[10:1]),
    .grant_fire   (mutant_out[11]),
    .virtual_time (mutant_out[26:12]),
    .tail_valid   (mutant_out[27]),
    .tail_flow    (mutant_out[37:28]),
    .tail_link    (mutant_out[47:38]),
    .bucket_ce    (mutant_out[48]),
    .bucket_we    (mutant_out[49]),
    .bucket_addr  (mutant_out[57:50]),
    .bucket_wdata (mutant_out[89:58])
  );

  // Compare every output in every cycle
  always_comb assert (original_out == mutant_out);

endmodule

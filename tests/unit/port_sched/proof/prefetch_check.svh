  // Prefetch registers: an entry is loaded only while valid
  // use_ahead then needs current.count == 0 and ahead[0].valid only where use_current
  // already decides the candidate.
  // The fault case asserts that ahead[0] is never loaded with the current bucket empty,
  // which the select needs
  always_comb begin
`ifdef CUT_FAULT
    assert (!(ahead[0].loaded && current.count == '0));
`else
    assert (!(ahead[0].loaded && !ahead[0].valid));
`endif
    assert (!(ahead[1].loaded && !ahead[1].valid));
    assert (!fetch_read || (fetch_slot ? ahead[1].valid : ahead[0].valid));
  end

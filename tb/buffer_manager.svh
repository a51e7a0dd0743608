// Buffer-manager model

class BufferManager;

  typedef struct {
    longint unsigned due;
    logic [55:0]     word;
    int              flow;
    int              slot;
    int              buffer;
  } response_t;

  int unsigned pool_size;
  int          free_list [$];
  int          owner [];
  int          link [];
  int          serial [];
  logic [37:0] cell_desc [];
  int          buffer_of_address [int];

  longint unsigned cell_number [];

  // Cells brought in by a refill, and the core cycle at which their answer is taken at the pins
  localparam longint NOT_SENT = 64'sh1000_0000_0000_0000;
  bit          refilled [];
  longint      answer_taken [];
  longint unsigned appended [ALL_FLOWS];
  longint unsigned last_named [ALL_FLOWS];
  int          tail [ALL_FLOWS];
  int          live [ALL_FLOWS];
  int          refills_out [ALL_FLOWS];
  longint unsigned last_request_cycle [ALL_FLOWS];
  int          requests_of_flow [ALL_FLOWS];
  bit          slot_out [ALL_FLOWS][2];

  response_t   pending [LANES][$];
  int          sb_trace_flow = -1;
  int          trace_address = -1;
  bit          reorder;
  bit          hold [LANES];              // answers wait, due or not, until released
  bit          hold_slot [2];             // answers for this head-cell slot wait likewise
  int          flow_latency [int];        // refill latency of single flows, in place of the lane's
  longint unsigned requests_accepted [LANES];
  longint unsigned responses_sent [LANES];

  function new(int unsigned size);
    pool_size = size;
    void'($value$plusargs("trace_flow=%d", sb_trace_flow));
    void'($value$plusargs("trace_address=%h", trace_address));
    owner     = new[size];
    link      = new[size];
    serial    = new[size];
    cell_desc = new[size];
    cell_number = new[size];
    refilled  = new[size];
    answer_taken = new[size];
    for (int b = 0; b < size; b++) begin
      owner[b]  = -1;
      link[b]   = -1;
      serial[b] = 0;
      buffer_of_address[int'(address(b))] = b;
      free_list.push_back(b);
    end
    for (int g = 0; g < ALL_FLOWS; g++) begin
      tail[g] = -1;
    end
  endfunction

  // Spread buffer numbers over all 28 address bits; an odd multiplier keeps them distinct.
  function logic [27:0] address(int b);
    logic [27:0] scrambled;
    scrambled = 28'(b * 32'h0277_9B9D) ^ 28'h5A5_A5A5;
    return scrambled;
  endfunction

  function int alloc();
    int b;
    if (free_list.size() == 0) begin
      tb_error("buffer manager ran out of buffers");
      return 0;
    end
    b = free_list.pop_front();
    serial[b]++;
    link[b] = -1;
    refilled[b] = 0;
    answer_taken[b] = NOT_SENT;
    return b;
  endfunction

  // Return a buffer that was never enqueued
  function void discard(int b);
    free_list.push_front(b);
  endfunction

  // Link a new cell behind the flow's tail
  function void append(int flow, int b, logic [37:0] desc);
    owner[b] = flow;
    cell_desc[b] = desc;
    appended[flow]++;
    cell_number[b] = appended[flow];
    link[b] = -1;
    // Link only from a tail the flow still owns, as a freed tail may already serve another flow
    if (live[flow] > 0 && owner[tail[flow]] == flow) begin
      link[tail[flow]] = b;
      if (int'(address(tail[flow])) == trace_address) begin
        tb_note($sformatf("trace: cell %07h of flow %0d now links to %07h", address(tail[flow]), flow, address(b)));
      end
    end
    if (int'(address(b)) == trace_address) begin
      tb_note($sformatf("trace: cell %07h appended to flow %0d", address(b), flow));
    end
    tail[flow] = b;
    live[flow]++;
  endfunction

  // Free a cell once it has left; freed buffers are reused first
  function void free_cell(int b, int cell_serial);
    int flow;
    if (serial[b] != cell_serial || owner[b] < 0) begin
      return;
    end
    flow = owner[b];
    owner[b] = -1;
    if (int'(address(b)) == trace_address) begin
      tb_note($sformatf("trace: cell %07h of flow %0d freed", address(b), flow));
    end
    live[flow]--;
    free_list.push_front(b);
  endfunction

  // Resolve a refill request at acceptance
  function void accept_request(int lane, logic [39:0] word);
    int port;
    int flow;
    int slot;
    int a;
    int b;
    int c;
    response_t response;
    logic [49:0] body;

    port = 2 * lane + int'(word[0]);
    flow = port * FLOWS + int'(word[10:1]);
    slot = int'(word[11]);
    requests_accepted[lane]++;
    requests_of_flow[flow]++;
    last_request_cycle[flow] = core_cycle;

    if (!buffer_of_address.exists(int'(word[39:12]))) begin
      tb_error($sformatf("lane %0d: refill request names unknown address %07h (port %0d flow %0d)",
                         lane, word[39:12], port, word[10:1]));
      return;
    end
    a = buffer_of_address[int'(word[39:12])];
    if (owner[a] < 0) begin
      tb_error($sformatf("lane %0d: refill request for port %0d flow %0d names cell %07h, which has already left and been freed",
                         lane, port, word[10:1], word[39:12]));
    end else if (owner[a] != flow) begin
      tb_error($sformatf("lane %0d: refill request for port %0d flow %0d names cell %07h, which belongs to port %0d flow %0d",
                         lane, port, word[10:1], word[39:12], owner[a] / FLOWS, owner[a] % FLOWS));
    end
    // A flow's requests name its cells in order, because they follow its departures
    if (owner[a] == flow && cell_number[a] <= last_named[flow]) begin
      tb_error($sformatf("lane %0d: refill request for port %0d flow %0d names cell %07h, which is not after the cell its last request named",
                         lane, port, word[10:1], word[39:12]));
    end
    if (owner[a] == flow) begin
      last_named[flow] = cell_number[a];
    end
    if (slot_out[flow][slot]) begin
      tb_error($sformatf("lane %0d: second refill request for port %0d flow %0d slot %0d before the first was answered",
                         lane, port, word[10:1], slot));
    end
    if (refills_out[flow] >= 2) begin
      tb_error($sformatf("lane %0d: third refill in flight for port %0d flow %0d", lane, port, word[10:1]));
    end

    // Follow two links, as the DRAM would
    b = link[a];
    c = (b >= 0) ? link[b] : -1;
    if (c < 0) begin
      tb_error($sformatf("lane %0d: refill request for port %0d flow %0d cell %07h has no cell two links on",
                         lane, port, word[10:1], word[39:12]));
      return;
    end

    if (flow == sb_trace_flow) begin
      tb_note($sformatf("trace: flow %0d refill request slot %0d cell %07h answered with %010h", flow, slot,
                        word[39:12], cell_desc[c]));
    end
    refills_out[flow]++;
    slot_out[flow][slot] = 1;
    body = {cell_desc[c], word[11:0]};
    response.word = {check_field(body), body};
    response.flow = flow;
    response.slot = slot;
    response.buffer = c;
    refilled[c] = 1;
    answer_taken[c] = NOT_SENT;
    response.due  = core_cycle + (flow_latency.exists(flow) ? flow_latency[flow] : refill_latency[lane]);
    if (refill_jitter[lane] > 0) begin
      response.due += $urandom % (refill_jitter[lane] + 1);
    end
    pending[lane].push_back(response);
  endfunction

  // Pick a due response; jitter or reorder lets them overtake each other
  function bit next_response(int lane, output logic [55:0] word);
    int chosen;
    int due_count;
    chosen = -1;
    due_count = 0;
    if (hold[lane]) begin
      return 0;
    end
    for (int k = 0; k < pending[lane].size(); k++) begin
      if (pending[lane][k].due <= core_cycle && !hold_slot[pending[lane][k].slot]) begin
        due_count++;
        if (chosen < 0 || (reorder && ($urandom % due_count) == 0)) begin
          chosen = k;
        end
      end
    end
    if (chosen < 0) begin
      return 0;
    end
    word = pending[lane][chosen].word;

    // Mark the answer taken at the next edge, when the lane drives it
    answer_taken[pending[lane][chosen].buffer] = longint'(core_cycle) + 1;
    refills_out[pending[lane][chosen].flow]--;
    slot_out[pending[lane][chosen].flow][pending[lane][chosen].slot] = 0;
    pending[lane].delete(chosen);
    responses_sent[lane]++;
    return 1;
  endfunction

  // Move the answer to a flow's slot to a place in its lane's list. Due answers that are
  // not reordered leave in list order, so this sets when it is sent in a burst.
  function bit place_answer(int lane, int flow, int slot, int index);
    response_t answer;
    foreach (pending[lane][k]) begin
      if (pending[lane][k].flow == flow && pending[lane][k].slot == slot) begin
        answer = pending[lane][k];
        pending[lane].delete(k);
        if (index > pending[lane].size()) index = pending[lane].size();
        pending[lane].insert(index, answer);
        return 1;
      end
    end
    return 0;
  endfunction

  function bit answer_due(int lane);
    foreach (pending[lane][k]) begin
      if (pending[lane][k].due <= core_cycle && !hold_slot[pending[lane][k].slot]) return 1;
    end
    return 0;
  endfunction

  // Answers still to send that no slot hold keeps back
  function int unheld();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (pending[lane][k]) begin
        if (!hold_slot[pending[lane][k].slot]) total++;
      end
    end
    return total;
  endfunction

  function int outstanding();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += pending[lane].size();
    end
    return total;
  endfunction

  // Core reset: the responder shares core_rst_n, so every list and answer is dropped.
  // Buffers go to the back of the free list to keep cells still leaving the ports distinct.
  function void reset_all();
    for (int lane = 0; lane < LANES; lane++) begin
      pending[lane].delete();
    end
    for (int g = 0; g < ALL_FLOWS; g++) begin
      live[g] = 0;
      tail[g] = -1;
      refills_out[g] = 0;
      slot_out[g][0] = 0;
      slot_out[g][1] = 0;
    end
    for (int b = 0; b < pool_size; b++) begin
      if (owner[b] >= 0) begin
        owner[b] = -1;
        free_list.push_back(b);
      end
    end
  endfunction

endclass

// Testbench package

`timescale 1ns / 1ps

package tb_pkg;

  localparam int PORTS       = 8;
  localparam int LANES       = 4;
  localparam int FLOWS       = 1024;
  localparam int ALL_FLOWS   = PORTS * FLOWS;
  localparam int RSP_CREDITS = 16;
  localparam int DEP_CREDITS = 8;
  localparam int BUCKET_UNITS = 1024;

  // Must follow the default of port_sched, which the top does not override
  localparam int CAL_BUCKETS = 128;
  localparam int INC_CLAMP = (CAL_BUCKETS - 2) * BUCKET_UNITS - 1;

  // Simulation state
  longint unsigned core_cycle;
  longint unsigned port_cycle [PORTS];
  int              error_count;
  int              error_shown;
  bit              quiet;

  // Enqueue stimulus, one queue per lane
  typedef struct {
    logic [63:0] word;
    int          buffer;
    int          serial;
  } enq_item_t;

  enq_item_t   enq_queue [LANES][$];
  int          enq_gap_pct [LANES];
  int          queued [ALL_FLOWS];         // cells waiting in a lane queue

  // Buffer-manager lane settings
  int unsigned refill_latency [LANES];
  int unsigned refill_jitter  [LANES];
  int          req_ready_mode [LANES];     // 0 always ready, 1 random, 2 held low
  int          req_ready_pct  [LANES];
  logic [55:0] rsp_inject [LANES][$];      // responses sent outside the protocol
  int          rsp_check_flip [LANES];     // corrupt the check field of this many responses

  int          rsp_credits [LANES];        // credits the responder holds
  longint unsigned credit_starved [LANES]; // cycles with an answer due and no credit
  longint unsigned req_offered [LANES];    // cycles with dram_req_valid
  longint unsigned credit_loop_sum [LANES];
  longint unsigned credit_loop_count [LANES];
  int              credit_loop_max [LANES];
  longint unsigned enq_blocked [LANES];    // cycles with enq_valid and no enq_ready

  // MAC settings
  int          mac_drain_mode [PORTS];     // 0 one per cycle, 1 random pauses, 2 stopped
  int          mac_drain_pct [PORTS];      // drain chance per cycle in mode 1
  int          mac_fill [PORTS];
  int          holdoff_limit_hits [PORTS]; // port resets whose first word came at the tenth edge
  longint unsigned dep_valid_cycles [PORTS];
  longint unsigned dep_window_cycles [PORTS];
  bit          dep_window_open;

  // Reset state as seen by the bench
  bit          core_in_reset;
  real         core_reset_time;

  // A port may still send for 2 core cycles and 5 port cycles after a core reset, and a
  // word seen at a port edge was launched one port cycle before it.
  localparam real STRAGGLER_NS = 2 * 1.25 + 6 * 2.56 + 0.01;
  int          ready_delay [LANES];        // core cycles from release to the first enq_ready

  function automatic void tb_error(string message);
    error_count++;
    if (error_shown < 40) begin
      error_shown++;
      $display("ERROR  [%0t core %0d] %s", $time, core_cycle, message);
    end
  endfunction

  function automatic void tb_note(string message);
    if (!quiet) begin
      $display("       [%0t core %0d] %s", $time, core_cycle, message);
    end
  endfunction

  // Word fields
  function automatic logic [63:0] enq_word(int flow, logic [37:0] desc, logic [12:0] reserved);
    logic [63:0] word;
    word[12:0]  = flow[12:0];
    word[50:13] = desc;
    word[63:51] = reserved;
    return word;
  endfunction

  function automatic logic [37:0] make_desc(logic [27:0] address, int length, bit sop, bit eop, bit mark);
    logic [37:0] desc;
    desc[27:0]  = address;
    desc[34:28] = 7'(length - 1);
    desc[35]    = sop;
    desc[36]    = eop;
    desc[37]    = mark;
    return desc;
  endfunction

  function automatic int desc_length(logic [37:0] desc);
    return int'(desc[34:28]) + 1;
  endfunction

  function automatic logic [5:0] check_field(logic [49:0] body);
    logic [5:0] check;
    check = '0;
    for (int k = 0; k < 50; k++) begin
      check[k % 6] ^= body[k];
    end
    return check;
  endfunction

  function automatic int bank_of(int local_flow);
    logic [9:0] f;
    logic [1:0] bank;
    f = local_flow[9:0];
    bank = f[1:0] ^ f[3:2] ^ f[5:4] ^ f[7:6] ^ f[9:8];
    return int'(bank);
  endfunction

  function automatic int lane_of_port(int port);
    return port / 2;
  endfunction

  function automatic int percent(int pct);
    return (($urandom % 100) < pct) ? 1 : 0;
  endfunction

  `include "buffer_manager.svh"
  `include "scoreboard.svh"

  BufferManager bm;
  Scoreboard    sb;

  // Queue one cell on its lane; reserved bits and a foreign lane are for error tests
  function automatic void push_cell(int flow, int length, logic [2:0] flags = 3'b011,
                                    logic [12:0] reserved = '0, int lane = -1);
    enq_item_t item;
    logic [37:0] desc;
    item.buffer = bm.alloc();
    item.serial = bm.serial[item.buffer];
    desc = make_desc(bm.address(item.buffer), length, flags[0], flags[1], flags[2]);
    item.word = enq_word(flow, desc, reserved);
    if (lane < 0) begin
      lane = lane_of_port(flow / FLOWS);
    end
    enq_queue[lane].push_back(item);
    queued[flow]++;
  endfunction

  function automatic int random_length();
    return 1 + ($urandom % 128);
  endfunction

endpackage

// Calendar, select loop and bucket registers

module sched_calendar #(
  parameter int CAL_BUCKETS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        run,
  input  logic        second,

  output logic        cand_valid,
  output logic [9:0]  cand_flow,
  input  logic        grant_go,
  output logic        grant_fire,
  input  logic [9:0]  link_flow,
  output logic [14:0] virtual_time,

  input  logic        insert_valid,
  input  logic [9:0]  insert_flow,
  input  logic [14:0] insert_tag,
  input  logic        insert_fraction,
  input  logic        insert_timed,
  input  logic [3:0]  insert_age,

  output logic        tail_valid,
  output logic [9:0]  tail_flow,
  output logic [9:0]  tail_link,

  output logic        bucket_ce,
  output logic        bucket_we,
  output logic [7:0]  bucket_addr,
  output logic [31:0] bucket_wdata,
  input  logic [31:0] bucket_rdata
);

  localparam int BW   = $clog2(CAL_BUCKETS);
  localparam int NSEG = CAL_BUCKETS / 16;
  localparam int SW   = $clog2(NSEG);

  typedef struct packed {
    logic [10:0] count;
    logic [9:0]  head;
    logic [9:0]  tail;
    logic        next_valid;
    logic [9:0]  next;
  } bucket_t;

  typedef struct packed {
    logic          valid;
    logic          loaded;
    logic          dirty;
    logic [BW-1:0] index;
    logic [14:0]   vstart;
    bucket_t       list;
  } ahead_t;

  function automatic logic [BW-1:0] bucket_add(input logic [BW-1:0] base, input logic [BW-1:0] offset);
    logic [BW:0] sum;
    sum = {1'b0, base} + {1'b0, offset};
    if (sum >= (BW+1)'(CAL_BUCKETS)) begin
      sum = sum - (BW+1)'(CAL_BUCKETS);
    end
    return sum[BW-1:0];
  endfunction

  function automatic logic [BW-1:0] bucket_sub(input logic [BW-1:0] to, input logic [BW-1:0] from);
    logic [BW:0] diff;
    diff = {1'b0, to} - {1'b0, from};
    if (diff[BW]) begin
      diff = diff + (BW+1)'(CAL_BUCKETS);
    end
    return diff[BW-1:0];
  endfunction

  function automatic bucket_t unpack_entry(input logic [30:0] word);
    bucket_t list;
    list.head       = word[9:0];
    list.tail       = word[19:10];
    list.count      = word[30:20];
    list.next_valid = 1'b0;
    list.next       = '0;
    return list;
  endfunction

  function automatic logic [31:0] pack_entry(input logic [10:0] count, input logic [9:0] tail,
                                             input logic [9:0] head);
    return {1'b0, count, tail, head};
  endfunction

  // Calendar state
  logic [CAL_BUCKETS-1:0] occupied;
  logic [BW-1:0]          vbucket;
  logic [14:0]            vtime;
  bucket_t                current;
  logic                   head_wait;
  ahead_t [1:0]           ahead;

  // Select loop state
  logic                   found_valid;
  logic                   found_known;
  logic [BW-1:0]          found_index;
  logic                   search_valid;
  logic                   search_void;
  logic [NSEG-1:0]        high_any;
  logic [3:0]             high_first [NSEG];
  logic [NSEG-1:0]        low_any;
  logic [3:0]             low_first [NSEG];
  logic                   fresh_valid;
  logic [BW-1:0]          fresh_index;

  // Insert pipeline state
  logic                   stage_valid;
  logic [9:0]             stage_flow;
  logic [BW-1:0]          stage_offset;
  logic [BW-1:0]          stage_target;
  logic [14:0]            stage_vtime;
  logic [14:0]            stage_tag;
  logic                   stage_fraction;
  logic                   stage_stale;
  logic                   stage_behind;
  logic                   stage_timed;
  logic [3:0]             stage_age;
  logic                   append_want;
  logic [BW-1:0]          append_index;
  logic [9:0]             append_flow;
  logic                   append_read;
  logic [BW-1:0]          read_index;
  logic                   fetch_read;
  logic                   fetch_slot;
  logic                   join_read;
  logic                   tail_hold;
  logic [9:0]             tail_hold_flow;
  logic [9:0]             tail_hold_link;
  logic                   append_read_data;

  // Bucket write queue
  logic                   queue_push_a;
  logic [7:0]             queue_push_a_row;
  logic [31:0]            queue_push_a_data;
  logic                   queue_push_b;
  logic [7:0]             queue_push_b_row;
  logic [31:0]            queue_push_b_data;
  logic                   queue_hit;
  logic [31:0]            queue_hit_data;
  logic                   queue_drain;
  logic                   queue_head_valid;
  logic [7:0]             queue_head_row;
  logic [31:0]            queue_head_data;
  logic [2:0]             queue_count;
  logic [31:0]            read_word;
  logic [BW-1:0]          issue_index;
  logic                   read_hit;
  logic [31:0]            read_hit_data;

  sched_write_queue #(
    .DEPTH (4),
    .WIDTH (32)
  ) u_bucket_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .push_a      (queue_push_a),
    .push_a_row  (queue_push_a_row),
    .push_a_data (queue_push_a_data),
    .push_b      (queue_push_b),
    .push_b_row  (queue_push_b_row),
    .push_b_data (queue_push_b_data),
    .lookup_row  (8'(issue_index)),
    .lookup_hit  (queue_hit),
    .lookup_data (queue_hit_data),
    .drain       (queue_drain),
    .head_valid  (queue_head_valid),
    .head_row    (queue_head_row),
    .head_data   (queue_head_data),
    .count       (queue_count)
  );

  // Look up queued writes when the read is issued, so that only a register and a mux lie
  // between the macro output and the old-tail address. Nothing pushed before the data
  // returns can hit the row read. A fetch of the row whose append finishes in this cycle
  // takes the appended image instead, since the queue does not hold it yet.
  logic fetch_forward;

  always_ff @(posedge clk) begin
    read_hit      <= queue_hit || fetch_forward;
    read_hit_data <= fetch_forward ? queue_push_a_data : queue_hit_data;
  end

  assign read_word    = read_hit ? read_hit_data : bucket_rdata;
  assign virtual_time = vtime;

  // Load the bucket read in the last cycle, with the insert that joined the read
  ahead_t [1:0] loaded;
  bucket_t      fetch_list;

  always_comb begin
    fetch_list = unpack_entry(read_word[30:0]);
    if (join_read) begin
      fetch_list = appended(fetch_list, append_flow);
    end
    loaded[0] = ahead[0];
    loaded[1] = ahead[1];
    if (fetch_read && !fetch_slot) begin
      loaded[0].loaded = 1'b1;
      loaded[0].dirty  = join_read;
      loaded[0].list   = fetch_list;
    end
    if (fetch_read && fetch_slot) begin
      loaded[1].loaded = 1'b1;
      loaded[1].dirty  = join_read;
      loaded[1].list   = fetch_list;
    end
  end

  logic          use_current;
  logic          use_ahead;
  logic          advance;
  bucket_t       served;
  bucket_t       popped;
  logic          popped_wait;
  logic [BW-1:0] vbucket_next;
  logic [14:0]   vtime_next;
  ahead_t [1:0]  shifted;
  logic [BW-1:0] far_index;
  logic          fresh_first;
  logic          cand_found_valid;
  logic [BW-1:0] cand_found_index;

  // Pick the flow to grant
  assign use_current = current.count != '0;
  assign use_ahead   = current.count == '0 && ahead[0].valid && ahead[0].loaded;
  assign cand_valid  = run && !second && (use_current || use_ahead);
  assign cand_flow   = use_current ? current.head : ahead[0].list.head;
  assign grant_fire  = cand_valid && grant_go;
  assign advance     = grant_fire && !use_current;

  // Pop the head, taking a known successor at once
  always_comb begin
    served      = advance ? ahead[0].list : current;
    popped      = served;
    popped_wait = 1'b0;
    if (grant_fire) begin
      popped.count = served.count - 1'b1;
      if (served.next_valid) begin
        popped.head       = served.next;
        popped.next_valid = 1'b0;
      end else begin
        popped_wait = served.count != 11'd1;
      end
    end
  end

  assign vbucket_next = advance ? ahead[0].index : vbucket;
  assign vtime_next   = advance ? ahead[0].vstart : vtime;

  always_comb begin
    shifted[0] = loaded[0];
    shifted[1] = loaded[1];
    if (advance) begin
      shifted[0] = loaded[1];
      shifted[1] = '0;
    end
  end

  // Take a newly occupied bucket ahead of the select result
  // The segment search launched in the last slot could not see the bucket that the last
  // insert occupied, so that bucket is compared here and wins when it lies nearer. This
  // holds only while the result is known to be the first bucket after the farthest
  // register. Otherwise the bucket is left to the search, which now sees it.
  assign far_index = ahead[1].valid ? ahead[1].index : (ahead[0].valid ? ahead[0].index : vbucket);

  assign fresh_first = fresh_valid && found_known
                       && (!found_valid
                           || bucket_sub(fresh_index, far_index) < bucket_sub(found_index, far_index));

  assign cand_found_valid = found_valid || fresh_first;
  assign cand_found_index = fresh_first ? fresh_index : found_index;

  // Read the bucket of an append to the macro
  assign append_read = run && !second && append_want;

  // Compare the insert tag with V as it stands after this cycle
  // Only the bucket part of the tag is compared, since V starts a bucket. Both outcomes are
  // formed before the grant decides whether V moves.
  logic [14:0]   distance_stay;
  logic [14:0]   distance_move;
  logic [BW-1:0] offset_stay;
  logic [BW-1:0] offset_move;
  logic [BW-1:0] tag_offset;
  logic [BW-1:0] tag_target;

  assign distance_stay = insert_tag - vtime;
  assign distance_move = insert_tag - ahead[0].vstart;
  assign offset_stay   = distance_stay < 15'(CAL_BUCKETS - 1) ? distance_stay[BW-1:0] : '0;
  assign offset_move   = distance_move < 15'(CAL_BUCKETS - 1) ? distance_move[BW-1:0] : '0;
  assign tag_offset    = advance ? offset_move : offset_stay;

  // Classify a tag behind V by less than one calendar turn, or outside both windows
  // A tag behind V keeps its credit and goes to the head of V's bucket, ahead of the tags
  // that V has reached. A stale tag restarts at V and goes to the tail. The grant applies
  // the same windows to the stored tag.
  logic [14:0] lag_stay;
  logic [14:0] lag_move;
  logic        stale_stay;
  logic        stale_move;
  logic        tag_stale;
  logic        tag_behind;

  assign lag_stay   = vtime - insert_tag;
  assign lag_move   = ahead[0].vstart - insert_tag;
  assign stale_stay = distance_stay >= 15'(CAL_BUCKETS - 1)
                      && (lag_stay > 15'(CAL_BUCKETS) || (lag_stay == 15'(CAL_BUCKETS) && !insert_fraction));
  assign stale_move = distance_move >= 15'(CAL_BUCKETS - 1)
                      && (lag_move > 15'(CAL_BUCKETS) || (lag_move == 15'(CAL_BUCKETS) && !insert_fraction));
  assign tag_stale  = advance ? stale_move : stale_stay;
  assign tag_behind = tag_offset == '0 && !tag_stale
                      && (advance ? distance_move : distance_stay) >= 15'(CAL_BUCKETS - 1);

  // With a power-of-two calendar V's bucket is V[24:10] modulo the size, so the target
  // bucket is the tag's own bucket bits, or V's bucket when the tag is outside the window.
  if ((CAL_BUCKETS & (CAL_BUCKETS - 1)) == 0) begin : g_target_bits
    logic [BW-1:0] target_stay;
    logic [BW-1:0] target_move;

    assign target_stay = distance_stay < 15'(CAL_BUCKETS - 1) ? insert_tag[BW-1:0] : vbucket;
    assign target_move = distance_move < 15'(CAL_BUCKETS - 1) ? insert_tag[BW-1:0]
                                                              : ahead[0].index;
    assign tag_target  = advance ? target_move : target_stay;
  end else begin : g_target_sum
    assign tag_target = bucket_add(vbucket_next, tag_offset);
  end

  // Search segments after the start, up to V's bucket
  logic [BW-1:0] start_index;
  logic          wrap;

  assign start_index = found_valid ? found_index : far_index;
  assign wrap        = start_index >= vbucket;

  always_comb begin
    for (int g = 0; g < NSEG; g++) begin
      logic [15:0] high_bits;
      logic [15:0] low_bits;
      for (int i = 0; i < 16; i++) begin
        logic after_start;
        logic before_v;
        after_start = SW'(g) > start_index[BW-1:4]
                      || (SW'(g) == start_index[BW-1:4] && 4'(i) > start_index[3:0]);
        before_v    = SW'(g) < vbucket[BW-1:4]
                      || (SW'(g) == vbucket[BW-1:4] && 4'(i) < vbucket[3:0]);
        high_bits[i] = occupied[g*16+i] && after_start && (wrap || before_v);
        low_bits[i]  = occupied[g*16+i] && before_v && wrap;
      end
      high_any[g]   = 1'b0;
      high_first[g] = '0;
      low_any[g]    = 1'b0;
      low_first[g]  = '0;
      for (int i = 15; i >= 0; i--) begin
        if (high_bits[i]) begin
          high_any[g]   = 1'b1;
          high_first[g] = 4'(i);
        end
        if (low_bits[i]) begin
          low_any[g]   = 1'b1;
          low_first[g] = 4'(i);
        end
      end
    end
  end

  logic [NSEG-1:0] seg_high_any;
  logic [3:0]      seg_high_first [NSEG];
  logic [NSEG-1:0] seg_low_any;
  logic [3:0]      seg_low_first [NSEG];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
      search_void  <= 1'b0;
    end else if (!second) begin
      search_valid <= run;
      search_void  <= fresh_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!second) begin
      seg_high_any <= high_any;
      seg_low_any  <= low_any;
      for (int g = 0; g < NSEG; g++) begin
        seg_high_first[g] <= high_first[g];
        seg_low_first[g]  <= low_first[g];
      end
    end
  end

  // Select the first segment, higher buckets before the wrap
  logic          result_valid;
  logic [BW-1:0] result_index;

  always_comb begin
    result_valid = 1'b0;
    result_index = '0;
    for (int g = NSEG - 1; g >= 0; g--) begin
      if (seg_low_any[g]) begin
        result_valid = 1'b1;
        result_index = {SW'(g), seg_low_first[g]};
      end
    end
    for (int g = NSEG - 1; g >= 0; g--) begin
      if (seg_high_any[g]) begin
        result_valid = 1'b1;
        result_index = {SW'(g), seg_high_first[g]};
      end
    end
  end

  // Measure the prefetched buckets from V
  logic [BW-1:0] ahead_offset [2];

  assign ahead_offset[0] = bucket_sub(ahead[0].index, vbucket);
  assign ahead_offset[1] = bucket_sub(ahead[1].index, vbucket);

  // Place the insert
  logic          hit_current;
  logic          hit_ahead [2];
  logic          before_ahead [2];
  logic [BW-1:0] target_index;
  logic          target_occupied;
  logic          place_current;
  logic          place_ahead;
  logic          place_created;
  logic          place_macro;
  logic          place_new;
  logic          place_append;

  assign hit_current     = stage_offset == '0;
  assign hit_ahead[0]    = ahead[0].valid && stage_offset == ahead_offset[0];
  assign hit_ahead[1]    = ahead[1].valid && stage_offset == ahead_offset[1];
  assign before_ahead[0] = ahead[0].valid && stage_offset < ahead_offset[0];
  assign before_ahead[1] = ahead[1].valid && stage_offset < ahead_offset[1];
  assign target_index    = stage_target;
  assign target_occupied = occupied[target_index];

  assign place_current = stage_valid && hit_current;
  assign place_ahead   = stage_valid && !hit_current && (hit_ahead[0] || before_ahead[0]
                                                         || hit_ahead[1] || before_ahead[1]);
  assign place_created = stage_valid && !hit_current
                         && (before_ahead[0] || (!hit_ahead[0] && before_ahead[1]));
  assign place_macro   = stage_valid && !place_current && !place_ahead;
  assign place_new     = place_macro && !target_occupied;
  assign place_append  = place_macro && target_occupied;

  function automatic bucket_t appended(input bucket_t list, input logic [9:0] flow);
    bucket_t result;
    result       = list;
    result.tail  = flow;
    result.count = list.count + 1'b1;
    if (list.count == 11'd1) begin
      result.next_valid = 1'b1;
      result.next       = flow;
    end
    return result;
  endfunction

  // Put a flow ahead of the head, keeping the old head as its successor until the flow's
  // own link is written a slot later
  function automatic bucket_t prepended(input bucket_t list, input logic [9:0] flow);
    bucket_t result;
    result            = list;
    result.head       = flow;
    result.count      = list.count + 1'b1;
    result.next_valid = 1'b1;
    result.next       = list.head;
    return result;
  endfunction

  function automatic bucket_t single(input logic [9:0] flow);
    bucket_t result;
    result       = '0;
    result.head  = flow;
    result.tail  = flow;
    result.count = 11'd1;
    return result;
  endfunction

  bucket_t       current_placed;
  ahead_t [1:0]  placed;
  logic          displace;
  logic          register_tail;
  logic [9:0]    register_tail_flow;
  logic [9:0]    register_tail_link;
  ahead_t        created;

  always_comb begin
    created         = '0;
    created.valid   = 1'b1;
    created.loaded  = 1'b1;
    created.dirty   = 1'b1;
    created.index   = target_index;
    created.vstart  = vtime + 15'(stage_offset);
    created.list    = single(stage_flow);

    current_placed     = current;
    placed[0]          = ahead[0];
    placed[1]          = ahead[1];
    displace           = 1'b0;
    register_tail      = 1'b0;
    register_tail_flow = '0;
    register_tail_link = stage_flow;

    if (head_wait) begin
      current_placed.head = link_flow;
    end

    if (stage_valid) begin
      if (hit_current) begin
        if (current.count == '0) begin
          current_placed = single(stage_flow);
        end else if (stage_behind) begin
          register_tail       = 1'b1;
          register_tail_flow  = stage_flow;
          register_tail_link  = current_placed.head;
          current_placed      = prepended(current_placed, stage_flow);
        end else begin
          current_placed      = appended(current_placed, stage_flow);
          register_tail       = 1'b1;
          register_tail_flow  = current.tail;
        end
      end else if (hit_ahead[0]) begin
        placed[0].list      = appended(ahead[0].list, stage_flow);
        placed[0].dirty     = 1'b1;
        register_tail       = 1'b1;
        register_tail_flow  = ahead[0].list.tail;
      end else if (before_ahead[0]) begin
        placed[0] = created;
        placed[1] = ahead[0];
        displace  = ahead[1].valid;
      end else if (hit_ahead[1]) begin
        placed[1].list      = appended(ahead[1].list, stage_flow);
        placed[1].dirty     = 1'b1;
        register_tail       = 1'b1;
        register_tail_flow  = ahead[1].list.tail;
      end else if (before_ahead[1]) begin
        placed[1] = created;
        displace  = 1'b1;
      end
    end
  end

  // Prefetch the next occupied bucket into a register still free after the insert
  // An insert to the macro before that bucket skips the read, because the select result
  // must then change. An append to that bucket joins the read and is applied to the row as
  // it arrives, so that a run of appends cannot hold the read off until the current bucket
  // is empty. The read waits while 3 writes are queued, since first-cycle appends would
  // otherwise leave no cycle to drain them, unless it takes its row from the queue or from
  // an append finishing in this cycle, which leaves the macro free.
  logic          fetch;
  logic          fetch_join;
  logic          found_finishing;
  logic          fetch_slot_next;
  logic          fetch_kept;
  logic [BW-1:0] found_offset;
  ahead_t [1:0]  fetched;
  ahead_t        fetch_entry;

  assign found_offset = bucket_sub(found_index, vbucket);

  always_comb begin
    fetch_entry        = '0;
    fetch_entry.valid  = 1'b1;
    fetch_entry.index  = found_index;
    fetch_entry.vstart = vtime + 15'(found_offset);
  end

  assign found_finishing = append_read_data && read_index == found_index;
  assign fetch           = run && second && found_valid && !(ahead[0].valid && ahead[1].valid)
                           && !(place_macro && stage_offset < found_offset)
                           && (found_finishing || queue_hit || queue_count < 3'd3);
  assign fetch_forward   = fetch && found_finishing;
  assign fetch_join      = fetch_kept && place_append && stage_offset == found_offset;
  assign fetch_slot_next = placed[0].valid;
  assign fetch_kept      = fetch && !(placed[0].valid && placed[1].valid);

  always_comb begin
    fetched[0] = placed[0];
    fetched[1] = placed[1];
    if (fetch_kept && !fetch_slot_next) begin
      fetched[0] = fetch_entry;
    end
    if (fetch_kept && fetch_slot_next) begin
      fetched[1] = fetch_entry;
    end
  end

  // Write back a displaced bucket only if it changed since it was read
  assign queue_push_b      = (displace && ahead[1].dirty) || place_new;
  assign queue_push_b_row  = 8'(place_new ? target_index : ahead[1].index);
  assign queue_push_b_data = place_new ? pack_entry(11'd1, stage_flow, stage_flow)
                                       : pack_entry(ahead[1].list.count, ahead[1].list.tail,
                                                    ahead[1].list.head);

  // Finish an append to a bucket held in the macro
  // The tail read from the macro addresses a descriptor bank in this same cycle.
  assign queue_push_a      = append_read_data;
  assign queue_push_a_row  = 8'(read_index);
  assign queue_push_a_data = pack_entry(read_word[30:20] + 1'b1, append_flow, read_word[9:0]);

  // A tail held from a register append waits for this cycle to stay clear of grant reads.
  assign tail_valid     = second && (append_read_data || tail_hold);
  assign tail_flow      = append_read_data ? read_word[19:10] : tail_hold_flow;
  assign tail_link      = append_read_data ? append_flow : tail_hold_link;

  // Update state, grant side in the first cycle of a slot, insert side in the second
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied         <= '0;
      vbucket          <= '0;
      vtime            <= '0;
      current          <= '0;
      head_wait        <= 1'b0;
      ahead[0]         <= '0;
      ahead[1]         <= '0;
      found_valid      <= 1'b0;
      found_known      <= 1'b0;
      found_index      <= '0;
      fresh_valid      <= 1'b0;
      fresh_index      <= '0;
      stage_valid      <= 1'b0;
      stage_flow       <= '0;
      stage_offset     <= '0;
      stage_target     <= '0;
      stage_vtime      <= '0;
      stage_tag        <= '0;
      stage_fraction   <= 1'b0;
      stage_stale      <= 1'b0;
      stage_behind     <= 1'b0;
      stage_timed      <= 1'b0;
      stage_age        <= '0;
      append_want      <= 1'b0;
      append_index     <= '0;
      append_flow      <= '0;
      append_read_data <= 1'b0;
      tail_hold        <= 1'b0;
      tail_hold_flow   <= '0;
      tail_hold_link   <= '0;
      read_index       <= '0;
      fetch_read       <= 1'b0;
      fetch_slot       <= 1'b0;
      join_read        <= 1'b0;
    end else if (!second) begin
      // Grant and advance
      vbucket   <= vbucket_next;
      vtime     <= vtime_next;
      current   <= popped;
      head_wait <= popped_wait;
      if (grant_fire && popped.count == '0) begin
        occupied[vbucket_next] <= 1'b0;
      end

      // Load, shift and take the newly occupied bucket into the select result
      ahead[0]    <= shifted[0];
      ahead[1]    <= shifted[1];
      found_valid <= cand_found_valid;
      found_index <= cand_found_index;
      fresh_valid <= 1'b0;

      // Macro read
      append_want      <= 1'b0;
      append_read_data <= append_read;
      fetch_read       <= 1'b0;
      join_read        <= 1'b0;
      if (append_read) begin
        read_index <= append_index;
      end

      // Link the old tail of a fetched bucket to the insert that joined its read
      if (join_read) begin
        tail_hold      <= 1'b1;
        tail_hold_flow <= read_word[19:10];
        tail_hold_link <= append_flow;
      end

      // Insert tag
      stage_valid  <= run && insert_valid;
      stage_flow   <= insert_flow;
      stage_offset <= tag_offset;
      stage_target <= tag_target;
      stage_vtime  <= vtime_next;
      stage_tag      <= insert_tag;
      stage_fraction <= insert_fraction;
      stage_stale    <= tag_stale;
      stage_behind   <= tag_behind;
      stage_timed  <= insert_timed;
      stage_age    <= insert_age + 1'b1;
    end else begin
      // Resolve the popped head and place the insert
      current   <= current_placed;
      head_wait <= 1'b0;
      ahead[0]  <= fetched[0];
      ahead[1]  <= fetched[1];
      fetch_read       <= fetch_kept;
      fetch_slot       <= fetch_slot_next;
      join_read        <= fetch_join;
      append_read_data <= 1'b0;
      stage_valid      <= 1'b0;
      if (fetch) begin
        read_index <= found_index;
      end

      if (place_current || place_created || place_new) begin
        occupied[target_index] <= 1'b1;
      end

      fresh_valid <= place_new;
      fresh_index <= target_index;

      append_want  <= place_append && !fetch_join;
      append_index <= target_index;
      append_flow  <= stage_flow;

      tail_hold      <= register_tail;
      tail_hold_flow <= register_tail_flow;
      tail_hold_link <= register_tail_link;

      // Replace a consumed select result by the search launched from it
      if (displace) begin
        found_valid <= 1'b0;
        found_known <= 1'b0;
      end else if (!found_valid || fetch_kept) begin
        found_valid <= search_valid && !search_void && result_valid;
        found_known <= search_valid && !search_void;
        found_index <= result_index;
      end
    end
  end

  // Drain bucket writes in cycles without a macro read
  // A read of a queued row is served from the queue and leaves the macro to a drain, so a
  // run of appends to one bucket costs one access each and does not fill the queue.
  logic macro_read;

  assign issue_index = append_read ? append_index : found_index;
  assign macro_read  = (append_read || (fetch && !fetch_forward)) && !queue_hit;
  assign queue_drain = !macro_read;

  always_comb begin
    bucket_ce    = 1'b0;
    bucket_we    = 1'b0;
    bucket_addr  = queue_head_row;
    bucket_wdata = queue_head_data;
    if (macro_read) begin
      bucket_ce   = 1'b1;
      bucket_addr = 8'(issue_index);
    end else if (queue_head_valid) begin
      bucket_ce = 1'b1;
      bucket_we = 1'b1;
    end
  end

  // Measure a reinsertion's lag behind V in tag units, a part bucket counted as one unit
  logic [24:0] stage_lag;

  assign stage_lag = {stage_vtime, 10'd0} - {stage_tag, 9'd0, stage_fraction};

`ifndef SYNTHESIS
  // Check only once the unit has been in reset: in simulation its flops, the reset
  // synchronizer among them, start at random values, and the first edges run before
  // reset acts.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the pipeline rules
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && run) begin
      assert (!(second && stage_valid && stage_timed && stage_stale)
              || stage_lag >= 25'(CAL_BUCKETS * 1024));
      assert (!(second && stage_valid) || stage_vtime == vtime);
      assert (!(second && stage_valid) || stage_target == bucket_add(vbucket, stage_offset));
      assert (!(second && stage_valid && stage_timed) || stage_age <= 4'd11);
      assert (!(!second && current.count != '0) || !head_wait);
      assert (!(append_read_data && tail_hold));
      assert (!(!second && join_read) || !(tail_hold || append_want));
      assert (!(second && (place_created || place_new)) || !occupied[target_index]);
      assert (!(ahead[1].valid && !ahead[0].valid));
      assert (queue_count <= 3'd4);
      assert (!((!second && fetch_read) || (second && append_read_data)) || !read_word[31]);
    end
  end
`endif

endmodule

// Eviction unit with buffers by level for dirty victims and a walk buffer for rebased children.
module ite_slice_evict (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [27:0]       tree_base,

  // decide stage
  input  logic [25:0]       compare_node,
  output logic              compare_hit,
  output logic [1:0]        compare_idx,    // level of the buffer, 3 for the walk buffer
  output logic              compare_open,   // eviction buffer whose parent update is not yet sent
  output logic [2:0]        busy,           // every buffer of the level taken
  output logic [2:0]        held,           // some buffer of the level taken
  output logic              walk_busy,
  output logic              failed_valid,   // a walk child or a parent of a refused PUPD failed
  output logic [25:0]       failed_node,
  output logic              refetch_walk,   // the decide stage holds a leaf that failed as a miss
  input  logic              leaf_fail_valid,
  input  logic [25:0]       leaf_fail_node,
  input  logic              parent_fail_valid,  // a PUPD was refused by a node that failed verification
  input  logic [25:0]       parent_fail_node,
  input  logic              reserve_early,  // a lookup in the decide stage has a dirty victim
  input  logic              reserve_valid,
  input  logic [1:0]        reserve_level,
  input  logic [25:0]       reserve_node,

  // REBASE for a child that is not cached
  input  logic              walk_claim_early,
  input  logic              walk_claim_valid,
  input  logic [25:0]       walk_claim_node,

  // walk buffer fetch
  output logic              walk_fetch_valid,
  output logic [27:0]       walk_fetch_line,
  input  logic              walk_fetch_sent,
  input  logic              walk_fill_valid,
  input  logic [2:0]        walk_fill_beat,
  input  logic [63:0]       walk_fill_data,

  // update stage copy
  input  logic              copy_valid,
  input  logic [6:0][63:0]  copy_words,
  input  logic [6:0][7:0]   copy_par,

  // ordering query
  output logic              query_out_valid,
  output logic [25:0]       query_out_node,
  input  logic              grant_valid,
  input  logic              grant_ok,

  // parent update
  output logic              pupd_valid,
  output logic              pupd_read,      // parent read of the walk buffer
  output logic [2:0]        pupd_idx,
  output logic [25:0]       pupd_node,
  input  logic              pupd_sent,
  input  logic              xi_answer_valid,
  input  logic [4:0]        xi_answer_tag,
  input  logic [1:0]        xi_answer_status,
  input  logic [63:0]       xi_answer_ctr,

  // pad
  output logic              buffer_pad_valid,
  output logic [1:0]        buffer_pad_idx,     // pad tag minus 24
  output logic [27:0]       buffer_pad_line,
  output logic [63:0]       buffer_pad_ctr,
  input  logic              buffer_pad_sent,
  input  logic              pad_return_valid,
  input  logic [4:0]        pad_return_tag,
  input  logic [63:0]       pad_return_data,

  // hash job
  output logic              evict_job_valid,
  output logic [2:0]        evict_job_idx,
  input  logic              evict_job_take,
  input  logic [7:0][2:0]   buffer_read_idx,  // one copy per byte lane
  input  logic [2:0]        buffer_read_k,
  output logic [63:0]       buffer_read_data,
  output logic [7:0]        buffer_read_par,
  output logic [63:0]       buffer_read_ctr,
  input  logic              evict_result_valid,
  input  logic [2:0]        evict_result_idx,
  input  logic [63:0]       evict_result_value,
  input  logic [7:0]        evict_result_par,
  input  logic              hash_par_err,     // a buffer word failed parity at the hash input

  // writeback
  output logic              writeback_valid,
  output logic [2:0]        writeback_idx,
  output logic [7:0][2:0]   writeback_lane_idx,  // writeback_idx, one copy per byte lane
  output logic [27:0]       writeback_line,
  input  logic              writeback_start,
  input  logic [7:0][2:0]   writeback_rd_idx,    // one copy per byte lane
  input  logic [2:0]        writeback_rd_beat,
  input  logic              writeback_rd_en,
  output logic [63:0]       writeback_rd_data,
  input  logic              writeback_done,
  input  logic [2:0]        writeback_done_idx,

  output logic [3:0]        buffer_free,    // by level, 3 for the walk buffer

  // ordering compare
  input  logic [3:0]        query_in_valid,
  input  logic [3:0][25:0]  query_in_node,
  output logic [3:0]        ohit,

  output logic              alarm_par,
  output logic              alarm_mac
);

  // Buffers 0, 1 and 2 take levels 0, 1 and 2, buffer 3 is the walk buffer and buffers 4 to 6 take
  // further leaves. Leaf evictions outnumber the others by far and each holds its buffer through a
  // query, a parent update, a pad, a hash and a writeback.
  localparam int         BUFFERS  = 7;
  localparam int         WALK     = 3;
  localparam logic [4:0] TAG_PUPD = 5'd24;
  localparam logic [4:0] TAG_WALK = 5'd28;

  function automatic logic [7:0] parity8(input logic [63:0] word);
    for (int b = 0; b < 8; b++) begin
      parity8[b] = ^word[8*b +: 8];
    end
  endfunction

  function automatic logic is_leaf(input int b);
    is_leaf = (b == 0) || (b > WALK);
  endfunction

  function automatic logic [1:0] class_of(input int b);
    class_of = is_leaf(b) ? 2'd0 : 2'(b);
  endfunction

  // crossbar tag of each buffer
  function automatic logic [4:0] pupd_tag_of(input int b);
    if (b == WALK) begin
      pupd_tag_of = TAG_WALK;
    end else if (b > WALK) begin
      pupd_tag_of = TAG_PUPD + 5'd1 + 5'(b);
    end else begin
      pupd_tag_of = TAG_PUPD + 5'(b);
    end
  endfunction

  // LINE ADDRESS
  // Region offsets and keys never overlap, so a node's line is the tree base plus one operand.
  // The sum is split over two registers, 14 bits each, because a 28-bit carry chain does not
  // fit behind the pickers in one cycle.
  function automatic logic [27:0] offset_of(input logic [25:0] node);
    case (node[25:24])
      2'd0:    offset_of = {6'd0, node[21:0]};
      2'd1:    offset_of = {6'd1, 6'd0, node[17:2]};
      default: offset_of = {6'd1, 6'd1, 6'd0, node[11:2]};
    endcase
  endfunction

  function automatic logic [14:0] line_low(input logic [25:0] node, input logic [27:0] base);
    logic [27:0] offset;
    offset   = offset_of(node);
    line_low = {1'b0, base[13:0]} + {1'b0, offset[13:0]};
  endfunction

  function automatic logic [13:0] line_high(input logic [13:0] offset_high, input logic [27:0] base,
                                            input logic carry);
    line_high = base[27:14] + offset_high + {13'd0, carry};
  endfunction

  function automatic logic [25:0] parent_of(input logic [25:0] node);
    parent_of = {node[25:24] + 2'd1, 6'd0, node[23:6]};
  endfunction

  logic [BUFFERS-1:0]       valid;
  logic [BUFFERS-1:0][25:0] node;
  logic [BUFFERS-1:0]       query_need;
  logic [BUFFERS-1:0][2:0]  backoff;
  logic [BUFFERS-1:0]       pupd_need;
  logic [BUFFERS-1:0]       pupd_out;
  logic [BUFFERS-1:0]       ctr_valid;
  logic [BUFFERS-1:0][63:0] ctr;
  logic [BUFFERS-1:0]       pad_need;
  logic [BUFFERS-1:0]       pad_out;
  logic [BUFFERS-1:0]       pad_valid;
  logic [BUFFERS-1:0][63:0] pad;
  logic [BUFFERS-1:0]       hash_busy;
  logic [BUFFERS-1:0]       mac_valid;
  logic [BUFFERS-1:0]       wb_busy;
  logic [BUFFERS-1:0]       leaf_mask;
  logic                     leaf_pad_out;
  logic [BUFFERS-1:0]       again;          // one ERROR answer or failed check already taken
  logic                     hash_bad;       // parity error in the words of the running hash job

  // walk buffer front end
  logic       checking;            // fetched child still being verified under the old counter
  logic       fetch_need;
  logic [1:0] fetch_wait;          // the line follows the node two cycles later
  logic [3:0] fill_count;

  // line is packed to keep synthesis from inferring a memory. As a memory, its read port took in
  // the writeback pick register, and the copy that memory mapping split out again was merged with a
  // per-lane copy, so the netlist selected the line by another register than the RTL.
  logic [14:0]              line_part [BUFFERS];
  logic [BUFFERS-1:0][27:0] line;        // follows node two cycles later

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      leaf_mask[b] = is_leaf(b);
    end
  end

  assign leaf_pad_out = |(pad_out & leaf_mask);

  // RESERVATION
  // A dirty leaf goes into the lowest free leaf buffer. The copy follows in the next cycle.
  logic [2:0] leaf_pick;
  logic [2:0] reserve_target;
  logic [2:0] copy_target;

  always_comb begin
    leaf_pick = 3'd0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (is_leaf(b) && !valid[b]) begin
        leaf_pick = 3'(b);
      end
    end
  end

  assign reserve_target = (reserve_level == 2'd0) ? leaf_pick : {1'b0, reserve_level};

  always_ff @(posedge clk) begin
    if (reserve_valid) begin
      copy_target <= reserve_target;
    end
  end

  // BUFFER STORAGE
  // Words 0 to 6 of an eviction buffer are loaded once from the node register and word 7 once with
  // the new MAC, so each part sits behind its own clock gate. The walk buffer takes its words one
  // FILL beat at a time.
  logic [6:0][63:0]   data [BUFFERS];
  logic [6:0][7:0]    data_par [BUFFERS];
  logic [63:0]        mac [BUFFERS];
  logic [7:0]         mac_par [BUFFERS];
  logic [BUFFERS-1:0] data_enable;
  logic [BUFFERS-1:0] mac_enable;
  logic [BUFFERS-1:0] refused;            // parent update refused twice
  logic [63:0]        fill_mac;            // word 7 of the fetched child

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      data_enable[b] = copy_valid && copy_target == 3'(b) && b != WALK;
      mac_enable[b]  = (evict_result_valid && evict_result_idx == 3'(b) && !(b == WALK && checking) && !hash_bad)
                       || refused[b];
    end
  end

  for (genvar g = 0; g < BUFFERS; g++) begin : g_buffer
    if (g != WALK) begin : g_data
      logic             data_clk;
      logic [6:0][63:0] words;
      logic [6:0][7:0]  words_par;

      ite_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (data_enable[g]),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
      );

      always_ff @(posedge data_clk) begin
        words     <= copy_words;
        words_par <= copy_par;
      end

      assign data[g]     = words;
      assign data_par[g] = words_par;
    end
  end

  for (genvar g = 0; g < BUFFERS; g++) begin : g_mac
    logic        mac_clk;
    logic [63:0] mac_word;
    logic [7:0]  mac_word_par;

    ite_clock_gate u_mac_gate (
      .clk       (clk),
      .enable    (mac_enable[g]),
      .scan_en   (scan_en),
      .gated_clk (mac_clk)
    );

    always_ff @(posedge mac_clk) begin
      mac_word     <= refused[g] ? 64'd0 : evict_result_value ^ pad[g];
      mac_word_par <= refused[g] ? 8'd0 : evict_result_par ^ parity8(pad[g]);
    end

    assign mac[g]     = mac_word;
    assign mac_par[g] = mac_word_par;
  end

  // WALK BUFFER WORDS
  logic [6:0][63:0] walk_words;
  logic [6:0][7:0]  walk_par;

  always_ff @(posedge clk) begin
    if (walk_fill_valid && valid[WALK] && checking) begin
      for (int k = 0; k < 7; k++) begin
        if (walk_fill_beat == k[2:0]) begin
          walk_words[k] <= walk_fill_data;
          walk_par[k]   <= parity8(walk_fill_data);
        end
      end
      if (walk_fill_beat == 3'd7) begin
        fill_mac <= walk_fill_data;
      end
    end
  end

  assign data[WALK]     = walk_words;
  assign data_par[WALK] = walk_par;

  // COMPARE
  always_comb begin
    compare_hit  = 1'b0;
    compare_idx  = 2'd0;
    compare_open = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (valid[b] && node[b] == compare_node) begin
        compare_hit  = 1'b1;
        compare_idx  = class_of(b);
        compare_open = (b != WALK) && !pupd_out[b] && !ctr_valid[b] && !mac_valid[b];
      end
    end
  end

  assign busy      = {valid[2], valid[1], &(valid | ~leaf_mask)};
  assign held      = {valid[2], valid[1], |(valid & leaf_mask)};
  assign walk_busy = valid[WALK];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      ohit[q] = 1'b0;
      for (int b = 0; b < BUFFERS; b++) begin
        if (valid[b] && node[b] == query_in_node[q]) begin
          ohit[q] = 1'b1;
        end
      end
      if (valid[WALK] && checking && parent_of(node[WALK]) == query_in_node[q]) begin
        ohit[q] = 1'b1;
      end
      ohit[q] = ohit[q] & query_in_valid[q];
    end
  end

  // PICKERS
  logic       query_busy;
  logic [2:0] query_idx;
  logic       grant_now;

  assign grant_now = grant_valid & query_busy;

  logic [BUFFERS-1:0] query_cand;
  logic [2:0]         query_pick;
  logic [2:0]         query_ptr;
  logic               query_any;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      query_cand[b] = valid[b] && query_need[b] && backoff[b] == 3'd0;
    end
    query_any  = |query_cand;
    query_pick = 3'd0;
    for (int i = BUFFERS - 1; i >= 0; i--) begin
      if (query_cand[(int'(query_ptr) + i) % BUFFERS]) begin
        query_pick = 3'((int'(query_ptr) + i) % BUFFERS);
      end
    end
  end

  assign query_out_valid = query_any & ~query_busy;
  assign query_out_node  = parent_of(node[query_pick]);

  logic       wb_next_valid;
  logic [2:0] wb_next_idx;
  logic       wb_pick_valid;
  logic [2:0] wb_pick_idx;

  always_comb begin
    pupd_valid       = 1'b0;
    pupd_idx         = 3'd0;
    buffer_pad_valid = 1'b0;
    buffer_pad_idx   = 2'd0;
    evict_job_valid  = 1'b0;
    evict_job_idx    = 3'd0;
    wb_next_valid    = 1'b0;
    wb_next_idx      = 3'd0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (valid[b] && pupd_need[b] && backoff[b] == 3'd0) begin
        pupd_valid = 1'b1;
        pupd_idx   = 3'(b);
      end
      if (valid[b] && pad_need[b] && !(is_leaf(b) && leaf_pad_out)) begin
        buffer_pad_valid = 1'b1;
        buffer_pad_idx   = class_of(b);
      end
      if (valid[b] && ctr_valid[b] && pad_valid[b] && !hash_busy[b] && !mac_valid[b]
          && !(b == WALK && checking && fill_count != 4'd8)) begin
        evict_job_valid = 1'b1;
        evict_job_idx   = 3'(b);
      end
      if (valid[b] && (mac_valid[b] || mac_enable[b]) && !wb_busy[b] && !(writeback_start && writeback_idx == 3'(b))) begin
        wb_next_valid = 1'b1;
        wb_next_idx   = 3'(b);
      end
    end
  end

  // WRITEBACK PICK
  // The buffer to write back is picked one cycle ahead, so that the response data select starts
  // from a register. A MAC written at this edge counts already, and the registered pick is checked
  // against the buffer's state in its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_pick_valid <= 1'b0;
    end else begin
      wb_pick_valid <= wb_next_valid;
    end
  end

  // The read index that follows the pick selects among about 600 mux inputs of the data and MAC
  // words, and on the routed slice its buffer tree set the worst setup path (record r39), so the
  // pick is also registered once per byte lane. keep holds the copies apart, because synthesis
  // merges equal registers.
  logic [7:0][2:0] wb_pick_lane;

  (* keep *) always_ff @(posedge clk) begin
    wb_pick_idx <= wb_next_idx;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_wb_pick_lane
    (* keep *) always_ff @(posedge clk) begin
      wb_pick_lane[lane] <= wb_next_idx;
    end
  end

  assign writeback_valid = wb_pick_valid & valid[wb_pick_idx] & mac_valid[wb_pick_idx] & ~wb_busy[wb_pick_idx];
  assign writeback_idx      = wb_pick_idx;
  assign writeback_lane_idx = wb_pick_lane;

  // The leaf buffers share pad tag 24, so only one of them has a pad request out at a time.
  logic [2:0] pad_pick;

  always_comb begin
    pad_pick = 3'd0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (valid[b] && pad_need[b] && !(is_leaf(b) && leaf_pad_out)) begin
        pad_pick = 3'(b);
      end
    end
  end

  assign pupd_read        = (pupd_idx == 3'(WALK)) & checking;
  assign pupd_node        = node[pupd_idx];
  assign buffer_pad_line  = line[pad_pick];
  assign buffer_pad_ctr   = ctr[pad_pick];
  // The pick register has no reset and can start at 7, which names no buffer. The line is then zero,
  // since an out-of-range read left to synthesis gave the netlist another value than the RTL.
  assign writeback_line   = (writeback_idx < 3'(BUFFERS)) ? line[writeback_idx] : 28'd0;
  assign walk_fetch_valid = valid[WALK] & fetch_need & (fetch_wait == 2'd0);
  assign walk_fetch_line  = line[WALK];

  // READ PORTS
  logic [63:0] wb_word;
  logic [7:0]  wb_par;

  // Each select is taken one dimension at a time, since Icarus takes no variable select ahead of
  // another select of a packed array.
  for (genvar lane = 0; lane < 8; lane++) begin : g_read_lane
    always_comb begin
      logic [6:0][63:0] entry;
      logic [6:0][7:0]  entry_par;
      logic [63:0]      word;
      logic [7:0]       word_par;
      logic [63:0]      counter;
      entry     = data[buffer_read_idx[lane]];
      entry_par = data_par[buffer_read_idx[lane]];
      word      = entry[buffer_read_k % 7];
      word_par  = entry_par[buffer_read_k % 7];
      counter   = ctr[buffer_read_idx[lane]];
      buffer_read_data[8*lane +: 8] = word[8*lane +: 8];
      buffer_read_par[lane]        = word_par[lane];
      buffer_read_ctr[8*lane +: 8] = counter[8*lane +: 8];
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_wb_lane
    always_comb begin
      logic [6:0][63:0] entry;
      logic [6:0][7:0]  entry_par;
      logic [63:0]      word;
      logic [7:0]       word_par;
      entry     = data[writeback_rd_idx[lane]];
      entry_par = data_par[writeback_rd_idx[lane]];
      word      = entry[writeback_rd_beat % 7];
      word_par  = entry_par[writeback_rd_beat % 7];
      if (writeback_rd_beat == 3'd7) begin
        word     = mac[writeback_rd_idx[lane]];
        word_par = mac_par[writeback_rd_idx[lane]];
      end
      wb_word[8*lane +: 8] = word[8*lane +: 8];
      wb_par[lane]         = word_par[lane];
    end
  end
  assign writeback_rd_data = wb_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_par <= 1'b0;
    end else begin
      alarm_par <= writeback_rd_en & (parity8(wb_word) != wb_par);
    end
  end

  // BUFFER STATE
  logic [BUFFERS-1:0] reply;
  logic [BUFFERS-1:0] retry;
  logic [BUFFERS-1:0] pad_hit;
  logic [BUFFERS-1:0] spoiled;
  logic [BUFFERS-1:0] freed;
  logic               walk_result;
  logic               walk_checked;
  logic               walk_match;
  logic               walk_fail;
  logic               walk_again;
  logic               walk_give_up;

  // The MAC compare of a fetched child is registered before it drives any buffer state, so the
  // check completes one cycle after the hash result. hash_busy stays set until then.
  assign walk_result = evict_result_valid && evict_result_idx == 3'(WALK) && checking;
  assign walk_fail   = (walk_checked && !walk_match) || (reply[WALK] && checking && xi_answer_status == 2'd2);

  // A leaf that fails in the walk buffer is fetched and checked once more under the old counter,
  // since a fault in one FILL or one parent read must not cost the leaf its rebase. A second
  // failure, or a failed inner node, goes into the failed-node register. Its next REBASE is then
  // answered ERROR and the walk can end.
  assign walk_again   = walk_fail && !again[WALK] && node[WALK][25:24] == 2'd0;
  assign walk_give_up = walk_fail && !walk_again;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_checked <= 1'b0;
    end else begin
      walk_checked <= walk_result;
    end
  end

  always_ff @(posedge clk) begin
    walk_match <= (evict_result_value ^ fill_mac) == pad[WALK];
  end

  // HASH INPUT PARITY
  // Every word of an eviction job is checked before the job's result, and jobs run one at a
  // time, so an error seen since the last result belongs to the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_bad <= 1'b0;
    end else if (evict_result_valid) begin
      hash_bad <= hash_par_err;
    end else if (hash_par_err) begin
      hash_bad <= 1'b1;
    end
  end

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      reply[b] = xi_answer_valid && xi_answer_tag == pupd_tag_of(b) && valid[b] && pupd_out[b];
    end
  end

  // A slice answers a parent update ERROR only for a parent that failed verification, and the top
  // for a parity fault in its pinned copy, so the update is sent once more. A buffer answered ERROR
  // twice is written back with word 7 zero, which verifies under no counter. Dropping it would leave
  // the older image in memory, which verifies again once the parent leaves the failed-node register.
  // A buffer hashed from words that failed parity is dropped after its parent update, so that
  // neither the corrupted words nor the older image can verify again.
  always_comb begin
    buffer_free = 4'd0;
    for (int b = 0; b < BUFFERS; b++) begin
      retry[b]   = reply[b] && (xi_answer_status == 2'd1 || (xi_answer_status == 2'd2 && !again[b]
                   && !(b == WALK && checking && !walk_again)));
      pad_hit[b] = pad_return_valid && pad_return_tag == TAG_PUPD + 5'(class_of(b)) && valid[b] && pad_out[b];
      refused[b] = reply[b] && xi_answer_status == 2'd2 && again[b] && !(b == WALK && checking);
      spoiled[b] = evict_result_valid && evict_result_idx == 3'(b) && hash_bad && !(b == WALK && checking);
      freed[b]   = (writeback_done && writeback_done_idx == 3'(b)) || spoiled[b] || (b == WALK && walk_give_up);
      buffer_free[class_of(b)] = buffer_free[class_of(b)] | freed[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_mac    <= 1'b0;
      failed_valid <= 1'b0;
    end else begin
      alarm_mac <= walk_checked & ~walk_match;
      if (walk_give_up || parent_fail_valid) begin
        failed_valid <= 1'b1;
      end
    end
  end

  // A walk child that gives up wins, so that its walk ends. The refused child sends its PUPD a second
  // time, which loads its parent then.
  always_ff @(posedge clk) begin
    if (walk_give_up) begin
      failed_node <= node[WALK];
    end else if (parent_fail_valid) begin
      failed_node <= parent_fail_node;
    end
  end

  // LEAVES THAT FAILED AS MISSES
  // A walk would fetch such a leaf into a free way again in every pass, and a leaf that is bad in
  // memory would keep the walk from ending. The children of one parent that failed are kept, and
  // their next REBASE takes the walk buffer, which gives up after its second try.
  logic        suspect_valid;
  logic [25:0] suspect_parent;
  logic [63:0] suspect_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      suspect_valid <= 1'b0;
      refetch_walk  <= 1'b0;
    end else begin
      if (leaf_fail_valid) begin
        suspect_valid <= 1'b1;
      end
      refetch_walk <= suspect_valid && compare_node[25:24] == 2'd0
                      && parent_of(compare_node) == suspect_parent && suspect_slots[compare_node[5:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_fail_valid) begin
      if (suspect_valid && parent_of(leaf_fail_node) == suspect_parent) begin
        suspect_slots[leaf_fail_node[5:0]] <= 1'b1;
      end else begin
        suspect_parent <= parent_of(leaf_fail_node);
        suspect_slots  <= 64'd1 << leaf_fail_node[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      query_need <= '0;
      pupd_need  <= '0;
      pupd_out   <= '0;
      ctr_valid  <= '0;
      pad_need   <= '0;
      pad_out    <= '0;
      pad_valid  <= '0;
      hash_busy  <= '0;
      mac_valid  <= '0;
      wb_busy    <= '0;
      again      <= '0;
      query_busy <= 1'b0;
      query_ptr  <= 3'd0;
      checking   <= 1'b0;
      fetch_need <= 1'b0;
      fetch_wait <= 2'd0;
      fill_count <= 4'd0;
      for (int b = 0; b < BUFFERS; b++) begin
        backoff[b] <= 3'd0;
      end
    end else begin
      if (query_out_valid) begin
        query_busy             <= 1'b1;
        query_idx              <= query_pick;
        query_need[query_pick] <= 1'b0;
      end
      if (grant_now) begin
        query_busy <= 1'b0;
        query_ptr  <= (query_idx == 3'(BUFFERS - 1)) ? 3'd0 : query_idx + 3'd1;
        if (grant_ok) begin
          pupd_need[query_idx] <= 1'b1;
        end else begin
          query_need[query_idx] <= 1'b1;
          backoff[query_idx]    <= 3'd4;
        end
      end
      if (walk_fetch_sent) begin
        fetch_need <= 1'b0;
      end
      if (fetch_wait != 2'd0) begin
        fetch_wait <= fetch_wait - 2'd1;
      end
      if (walk_fill_valid && valid[WALK] && checking) begin
        fill_count <= {1'b0, walk_fill_beat} + 4'd1;
      end
      for (int b = 0; b < BUFFERS; b++) begin
        if (backoff[b] != 3'd0 && !(grant_now && query_idx == 3'(b)) && !retry[b]) begin
          backoff[b] <= backoff[b] - 3'd1;
        end
        if (pupd_sent && pupd_idx == 3'(b)) begin
          pupd_need[b] <= 1'b0;
          pupd_out[b]  <= 1'b1;
        end
        if (reply[b]) begin
          pupd_out[b] <= 1'b0;
          if (xi_answer_status == 2'd0) begin
            ctr_valid[b] <= 1'b1;
            pad_need[b]  <= 1'b1;
          end else if (retry[b]) begin
            if (b == WALK) begin
              pupd_need[b] <= 1'b1;
            end else begin
              query_need[b] <= 1'b1;
            end
            backoff[b] <= 3'd4;
          end
          if (xi_answer_status == 2'd2) begin
            again[b] <= 1'b1;
          end
          if (refused[b]) begin
            mac_valid[b] <= 1'b1;
          end
        end
        if (buffer_pad_sent && pad_pick == 3'(b)) begin
          pad_need[b] <= 1'b0;
          pad_out[b]  <= 1'b1;
        end
        if (pad_hit[b]) begin
          pad_out[b]   <= 1'b0;
          pad_valid[b] <= 1'b1;
        end
        if (evict_job_take && evict_job_idx == 3'(b)) begin
          hash_busy[b] <= 1'b1;
        end
        if (evict_result_valid && evict_result_idx == 3'(b) && !(b == WALK && checking)) begin
          hash_busy[b] <= 1'b0;
          mac_valid[b] <= 1'b1;
        end
        if (writeback_start && writeback_idx == 3'(b)) begin
          wb_busy[b] <= 1'b1;
        end
        if (freed[b]) begin
          valid[b]     <= 1'b0;
          ctr_valid[b] <= 1'b0;
          pad_valid[b] <= 1'b0;
          mac_valid[b] <= 1'b0;
          wb_busy[b]   <= 1'b0;
        end
        if (reserve_valid && reserve_target == 3'(b) && b != WALK) begin
          valid[b]      <= 1'b1;
          query_need[b] <= 1'b1;
          backoff[b]    <= 3'd0;
          pupd_need[b]  <= 1'b0;
          pupd_out[b]   <= 1'b0;
          ctr_valid[b]  <= 1'b0;
          pad_need[b]   <= 1'b0;
          pad_out[b]    <= 1'b0;
          pad_valid[b]  <= 1'b0;
          hash_busy[b]  <= 1'b0;
          mac_valid[b]  <= 1'b0;
          wb_busy[b]    <= 1'b0;
          again[b]      <= 1'b0;
        end
      end

      // A verified child sends its PUPD without an ordering query, since the PUPD moves only its own
      // slot and cannot overflow. The query could wait on the walk parent's buffer, which waits for
      // this walk to end.
      if (walk_checked) begin
        hash_busy[WALK] <= 1'b0;
      end
      if (walk_checked && walk_match) begin
        checking        <= 1'b0;
        ctr_valid[WALK] <= 1'b0;
        pad_valid[WALK] <= 1'b0;
        pupd_need[WALK] <= 1'b1;
      end
      if (walk_again && walk_checked) begin
        fetch_need   <= 1'b1;
        fill_count   <= 4'd0;
        again[WALK]  <= 1'b1;
      end
      if (walk_give_up) begin
        valid[WALK] <= 1'b0;
        checking    <= 1'b0;
        fetch_need  <= 1'b0;
      end
      if (walk_claim_valid) begin
        valid[WALK]      <= 1'b1;
        checking         <= 1'b1;
        fetch_need       <= 1'b1;
        fetch_wait       <= 2'd2;
        fill_count       <= 4'd0;
        query_need[WALK] <= 1'b0;
        backoff[WALK]    <= 3'd0;
        pupd_need[WALK]  <= 1'b1;
        pupd_out[WALK]   <= 1'b0;
        ctr_valid[WALK]  <= 1'b0;
        pad_need[WALK]   <= 1'b0;
        pad_out[WALK]    <= 1'b0;
        pad_valid[WALK]  <= 1'b0;
        hash_busy[WALK]  <= 1'b0;
        mac_valid[WALK]  <= 1'b0;
        wb_busy[WALK]    <= 1'b0;
        again[WALK]      <= 1'b0;
      end
    end
  end

  // A buffer's line is first used for its pad request or FETCH, some cycles after the reservation.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      line_part[b] <= line_low(node[b], tree_base);
      line[b]      <= {line_high(14'(offset_of(node[b]) >> 14), tree_base, line_part[b][14]), line_part[b][13:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (reserve_early && reserve_target == 3'(b) && !valid[b] && b != WALK) begin
        node[b] <= reserve_node;
      end
    end
    if (walk_claim_early && !valid[WALK]) begin
      node[WALK] <= walk_claim_node;
    end
    for (int b = 0; b < BUFFERS; b++) begin
      if (reply[b] && xi_answer_status == 2'd0) begin
        ctr[b] <= xi_answer_ctr;
      end
      if (pad_hit[b]) begin
        pad[b] <= pad_return_data;
      end
    end
  end

endmodule

// Channel request decode, INIT queue and response link arbitration of one slice.
module ite_slice_channel_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [27:0]  tree_base,
  input  logic         ready_state,

  // CHANNEL PORTS
  input  logic         ch_req_valid,
  output logic         ch_req_ready,
  input  logic [2:0]   ch_req_op,
  input  logic [5:0]   ch_req_tag,
  input  logic [27:0]  ch_req_addr,
  input  logic [63:0]  ch_req_data,
  input  logic         ch_req_last,
  output logic         ch_rsp_valid,
  input  logic         ch_rsp_ready,
  output logic [2:0]   ch_rsp_op,
  output logic [5:0]   ch_rsp_tag,
  output logic [27:0]  ch_rsp_addr,
  output logic [63:0]  ch_rsp_data,
  output logic [5:0]   ch_rsp_minor,
  output logic [2:0]   ch_rsp_status,
  output logic         ch_rsp_last,

  // READ and WRITE towards the request queue
  output logic         arrival_valid,
  output logic         arrival_write,
  output logic [5:0]   arrival_tag,
  output logic [27:0]  arrival_addr,

  // FILL beats
  output logic [4:0]   fill_lookup_idx,
  input  logic         fill_lookup_ok,  // the pending entry expects this beat
  input  logic [7:0]   fill_lookup_row,
  output logic         fill_head_valid,
  output logic [4:0]   fill_head_idx,
  output logic [2:0]   fill_head_beat,
  output logic [7:0]   fill_head_row,
  output logic [63:0]  fill_head_data,
  input  logic         fill_head_pop,
  output logic         fill_end_valid,    // last beat of a FILL, whatever its id
  output logic [5:0]   fill_end_tag,

  // INIT pads
  output logic         init_request_valid,
  output logic [1:0]   init_request_idx,
  output logic [27:0]  init_request_line,
  input  logic         init_request_sent,
  input  logic         pad_return_valid,
  input  logic [4:0]   pad_return_tag,
  input  logic [63:0]  pad_return_data,

  // COUNTER from the update stage
  input  logic         answer_capture,
  input  logic         answer_valid,
  input  logic [5:0]   answer_tag,
  input  logic [27:0]  answer_addr,
  input  logic [63:0]  answer_major,
  input  logic [5:0]   answer_minor,
  input  logic [1:0]   answer_status,
  output logic         rsp_room,

  // old counter words of a leaf overflow
  input  logic         ovf_capture,
  input  logic         ovf_load,
  input  logic [6:0][63:0] ovf_words,
  output logic         ovf_busy,

  // FETCH
  input  logic         fetch_valid,
  input  logic [4:0]   fetch_idx,
  input  logic [25:0]  fetch_node,
  output logic         fetch_sent,
  output logic         fetch_moved,       // a FETCH transferred at the last edge
  output logic [5:0]   fetch_moved_tag,

  // walk buffer FETCH and FILL
  input  logic         walk_fetch_valid,
  input  logic [27:0]  walk_fetch_line,
  output logic         walk_fetch_sent,
  output logic         walk_fill_valid,
  output logic [2:0]   walk_fill_beat,
  output logic [63:0]  walk_fill_data,
  output logic         walk_fill_owed,    // walk FETCH sent, its FILL has not ended
  output logic         walk_fill_end,     // that FILL ended

  // WRITEBACK from an eviction buffer
  input  logic         writeback_valid,
  input  logic [2:0]   writeback_idx,
  input  logic [7:0][2:0] writeback_lane_idx,  // writeback_idx, one copy per byte lane
  input  logic [27:0]  writeback_line,
  output logic         writeback_start,
  output logic [7:0][2:0] writeback_rd_idx,    // one copy per byte lane
  output logic [2:0]   writeback_rd_beat,
  input  logic [63:0]  writeback_rd_data,
  output logic         writeback_rd_en,
  output logic         writeback_done,
  output logic [2:0]   writeback_done_idx
);

  localparam logic [2:0] OP_READ  = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_FILL  = 3'd2;
  localparam logic [2:0] OP_INIT  = 3'd3;

  localparam logic [2:0] RSP_COUNTER   = 3'd0;
  localparam logic [2:0] RSP_FETCH     = 3'd1;
  localparam logic [2:0] RSP_WRITEBACK = 3'd2;

  localparam logic [1:0] SRC_OVF  = 2'd0;
  localparam logic [1:0] SRC_EVWB = 2'd1;
  localparam logic [1:0] SRC_INWB = 2'd2;

  localparam logic [4:0] TAG_INIT   = 5'd28;
  localparam logic [5:0] WALK_FETCH = 6'd32;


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

  // INPUT REGISTER
  logic        in_valid;
  logic [2:0]  in_op;
  logic [5:0]  in_tag;
  logic [27:0] in_addr;
  logic [63:0] in_data;
  logic        in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ch_req_valid & ch_req_ready;
    end
  end

  // Fields are taken every cycle and used only with in_valid, so the ports drive the flops directly.
  always_ff @(posedge clk) begin
    in_op   <= ch_req_op;
    in_tag  <= ch_req_tag;
    in_addr <= ch_req_addr;
    in_data <= ch_req_data;
    in_last <= ch_req_last;
  end

  // DECODE
  logic in_fill;
  logic in_init;

  assign arrival_valid   = in_valid & (in_op == OP_READ || in_op == OP_WRITE);
  assign arrival_write   = (in_op == OP_WRITE);
  assign arrival_tag     = in_tag;
  assign arrival_addr    = in_addr;
  assign in_fill         = in_valid & (in_op == OP_FILL);
  assign in_init         = in_valid & (in_op == OP_INIT);
  assign fill_lookup_idx = in_tag[4:0];

  // FETCH IDS ON THE LINK
  // A FILL is taken only under a fetch id whose FETCH has transferred and whose FILL has not ended.
  // The walk buffer's id stays taken until then, also when the child fails before its FILL.
  logic walk_fill_due;

  assign fill_end_valid = in_fill & in_last;
  assign fill_end_tag   = in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_moved <= 1'b0;
    end else begin
      fetch_moved <= ch_rsp_valid & ch_rsp_ready & (ch_rsp_op == RSP_FETCH);
    end
  end

  always_ff @(posedge clk) begin
    fetch_moved_tag <= ch_rsp_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_fill_owed <= 1'b0;
      walk_fill_due  <= 1'b0;
      walk_fill_end  <= 1'b0;
    end else begin
      walk_fill_end <= fill_end_valid & (in_tag == WALK_FETCH) & walk_fill_due;
      if (walk_fetch_sent) begin
        walk_fill_owed <= 1'b1;
      end
      if (fetch_moved && fetch_moved_tag == WALK_FETCH) begin
        walk_fill_due <= 1'b1;
      end
      if (fill_end_valid && in_tag == WALK_FETCH && walk_fill_due) begin
        walk_fill_owed <= 1'b0;
        walk_fill_due  <= 1'b0;
      end
    end
  end

  // FILL BEAT COUNT
  logic [2:0] fill_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_beat <= 3'd0;
    end else if (in_fill) begin
      fill_beat <= in_last ? 3'd0 : fill_beat + 3'd1;
    end
  end

  // FILL FIFO
  // Four entries cover the head slots that in-flight writes can block ahead of a FILL beat.
  logic [3:0][79:0] fill_fifo_data;
  logic [1:0]       fill_fifo_rd;
  logic [1:0]       fill_fifo_wr;
  logic [2:0]       fill_fifo_count;
  logic             fill_fifo_push;

  assign fill_fifo_push  = in_fill & fill_lookup_ok & ~in_tag[5] & ((fill_fifo_count != 3'd4) | fill_head_pop);
  assign walk_fill_valid = in_fill & (in_tag == WALK_FETCH) & walk_fill_due;
  assign walk_fill_beat  = fill_beat;
  assign walk_fill_data  = in_data;
  assign fill_head_valid = (fill_fifo_count != 3'd0);
  assign {fill_head_idx, fill_head_beat, fill_head_row, fill_head_data} = fill_fifo_data[fill_fifo_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_fifo_rd    <= 2'd0;
      fill_fifo_wr    <= 2'd0;
      fill_fifo_count <= 3'd0;
    end else begin
      fill_fifo_rd    <= fill_fifo_rd + {1'b0, fill_head_pop};
      fill_fifo_wr    <= fill_fifo_wr + {1'b0, fill_fifo_push};
      fill_fifo_count <= fill_fifo_count + {2'd0, fill_fifo_push} - {2'd0, fill_head_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fill_fifo_push) begin
      fill_fifo_data[fill_fifo_wr] <= {in_tag[4:0], fill_beat, fill_lookup_row, in_data};
    end
  end

  // INIT QUEUE
  logic [3:0]        init_valid;
  logic [3:0]        init_pad_req;
  logic [3:0]        init_pad_out;
  logic [3:0]        init_pad_valid;
  logic [3:0][27:0]  init_line;
  logic [3:0][63:0]  init_pad;
  logic [1:0]        init_free_idx;
  logic              init_free_any;
  logic [3:0]        init_release;
  logic [2:0]        init_count_next;
  logic              iw_valid;
  logic [1:0]        iw_idx;
  logic              sel_inwb;

  always_comb begin
    init_free_idx = 2'd0;
    init_free_any = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (!init_valid[i]) begin
        init_free_idx = i[1:0];
        init_free_any = 1'b1;
      end
    end
  end

  always_comb begin
    init_request_valid = 1'b0;
    init_request_idx   = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (init_valid[i] && init_pad_req[i]) begin
        init_request_valid = 1'b1;
        init_request_idx   = i[1:0];
      end
    end
  end

  assign init_request_line = init_line[init_request_idx];

  always_comb begin
    init_count_next = 3'd0;
    for (int i = 0; i < 4; i++) begin
      init_count_next = init_count_next + {2'd0, init_valid[i] & ~init_release[i]};
    end
    init_count_next = init_count_next + {2'd0, in_init & init_free_any};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_valid     <= 4'd0;
      init_pad_req   <= 4'd0;
      init_pad_out   <= 4'd0;
      init_pad_valid <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (init_release[i]) begin
          init_valid[i] <= 1'b0;
        end
        if (sel_inwb && iw_idx == i[1:0]) begin
          init_pad_valid[i] <= 1'b0;
        end
        if (init_request_sent && init_request_idx == i[1:0]) begin
          init_pad_req[i] <= 1'b0;
          init_pad_out[i] <= 1'b1;
        end
        if (pad_return_valid && pad_return_tag == TAG_INIT + i[4:0] && init_pad_out[i]) begin
          init_pad_out[i]   <= 1'b0;
          init_pad_valid[i] <= 1'b1;
        end
      end
      if (in_init && init_free_any) begin
        init_valid[init_free_idx]   <= 1'b1;
        init_pad_req[init_free_idx] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_init && init_free_any) begin
      init_line[init_free_idx] <= in_addr;
    end
    for (int i = 0; i < 4; i++) begin
      if (pad_return_valid && pad_return_tag == TAG_INIT + i[4:0] && init_pad_out[i]) begin
        init_pad[i] <= pad_return_data;
      end
    end
  end

  // REQUEST READY
  // An INIT transferring at this edge is counted from the port, so ready falls exactly when the
  // queue, together with the input register, holds four. The port bits enter at the last gate.
  logic init_room;
  logic init_last_room;

  assign init_room      = ready_state & (init_count_next <= 3'd3);
  assign init_last_room = ch_req_ready & (init_count_next == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_req_ready <= 1'b0;
    end else begin
      ch_req_ready <= init_room & ~(init_last_room & ch_req_valid & (ch_req_op == OP_INIT));
    end
  end

  // OVERFLOW WORDS
  logic [6:0][63:0] ovf_data;

  always_ff @(posedge clk) begin
    if (ovf_capture) begin
      ovf_data <= ovf_words;
    end
  end

  // COUNTER FIFO
  // Every answer is written here. When the FIFO was empty and the response register loads in the
  // same cycle, the answer is taken from the update stage directly and its entry popped at once,
  // so the write enables do not depend on ch_rsp_ready. The update stage completes a request only
  // while a slot is free.
  logic [3:0][105:0] counter_fifo_data;
  logic [1:0]        counter_fifo_rd;
  logic [1:0]        counter_fifo_wr;
  logic [2:0]        counter_fifo_count;
  logic              counter_fifo_push;
  logic              counter_fifo_valid;
  logic [5:0]        queued_tag;
  logic [27:0]       queued_addr;
  logic [63:0]       queued_major;
  logic [5:0]        queued_minor;
  logic [1:0]        queued_status;
  logic              counter_fifo_pop;

  assign rsp_room           = (counter_fifo_count != 3'd4);
  assign counter_fifo_valid = (counter_fifo_count != 3'd0);
  assign {queued_tag, queued_addr, queued_major, queued_minor, queued_status} = counter_fifo_data[counter_fifo_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_fifo_rd    <= 2'd0;
      counter_fifo_wr    <= 2'd0;
      counter_fifo_count <= 3'd0;
    end else begin
      counter_fifo_rd    <= counter_fifo_rd + {1'b0, counter_fifo_pop};
      counter_fifo_wr    <= counter_fifo_wr + {1'b0, counter_fifo_push};
      counter_fifo_count <= counter_fifo_count + {2'd0, counter_fifo_push} - {2'd0, counter_fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (answer_capture && rsp_room) begin
      counter_fifo_data[counter_fifo_wr] <= {answer_tag, answer_addr, answer_major, answer_minor, answer_status};
    end
  end

  // FETCH STAGING
  // A FETCH waits here for one cycle while the low half of its line is added. The walk buffer's
  // line is already complete.
  logic        fetch_stage_valid;
  logic [5:0]  fetch_stage_tag;
  logic        fetch_stage_whole;  // the walk buffer's line, whose tag alone has bit 5 set
  logic [14:0] fetch_stage_low;
  logic [13:0] fetch_stage_high;
  logic        fetch_stage_send;
  logic        fetch_stage_load;
  logic [27:0] fetch_stage_line;

  assign fetch_stage_load = ~fetch_stage_valid | fetch_stage_send;
  assign walk_fetch_sent  = walk_fetch_valid & fetch_stage_load;
  assign fetch_sent       = fetch_valid & fetch_stage_load & ~walk_fetch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_stage_valid <= 1'b0;
    end else begin
      fetch_stage_valid <= fetch_sent | walk_fetch_sent | (fetch_stage_valid & ~fetch_stage_send);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_fetch_sent) begin
      fetch_stage_tag   <= WALK_FETCH;
      fetch_stage_low   <= {1'b0, walk_fetch_line[13:0]};
      fetch_stage_high  <= walk_fetch_line[27:14];
    end else if (fetch_sent) begin
      fetch_stage_tag   <= {1'b0, fetch_idx};
      fetch_stage_low   <= line_low(fetch_node, tree_base);
      fetch_stage_high  <= 14'(offset_of(fetch_node) >> 14);
    end
  end

  assign fetch_stage_whole = fetch_stage_tag[5];
  assign fetch_stage_line  = fetch_stage_whole ? {fetch_stage_high, fetch_stage_low[13:0]}
                             : {line_high(fetch_stage_high, tree_base, fetch_stage_low[14]), fetch_stage_low[13:0]};

  // RESPONSE ARBITER
  // The arbiter hands a beat to the output stage whenever its skid register is empty, which is a
  // flop, so ch_rsp_ready reaches only the response register and the skid valid.
  logic        take;
  logic        cont_active;
  logic [1:0]  cont_src;
  logic [2:0]  cont_beat;
  logic [2:0]  cont_idx;
  logic [7:0][2:0] cont_lane_idx;  // cont_idx, one copy per byte lane of the writeback read
  logic [5:0]  cont_tag;
  logic [27:0] cont_addr;
  logic [3:0]  other_wait;
  logic        other_first;
  logic        sel_direct;
  logic        direct_slot;
  logic        sel_done;
  logic        sel_fetch;
  logic        sel_evwb;
  logic        counter_ovf;
  logic        cont_go;
  logic        beat_valid;
  logic        skid_valid;

  always_comb begin
    iw_valid = 1'b0;
    iw_idx   = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (init_valid[i] && init_pad_valid[i]) begin
        iw_valid = 1'b1;
        iw_idx   = i[1:0];
      end
    end
  end

  assign take        = ~skid_valid;
  assign other_first = (other_wait == 4'd8);
  assign cont_go     = take & cont_active;

  always_comb begin
    direct_slot = 1'b0;
    sel_done    = 1'b0;
    sel_fetch   = 1'b0;
    sel_evwb    = 1'b0;
    sel_inwb    = 1'b0;
    if (take && !cont_active) begin
      if (other_first && (fetch_stage_valid || writeback_valid || iw_valid)) begin
        sel_fetch = fetch_stage_valid;
        sel_evwb  = ~fetch_stage_valid & writeback_valid;
        sel_inwb  = ~fetch_stage_valid & ~writeback_valid;
      end else if (answer_capture && !counter_fifo_valid) begin
        direct_slot = 1'b1;
      end else if (counter_fifo_valid) begin
        sel_done = 1'b1;
      end else if (fetch_stage_valid) begin
        sel_fetch = 1'b1;
      end else if (writeback_valid) begin
        sel_evwb = 1'b1;
      end else if (iw_valid) begin
        sel_inwb = 1'b1;
      end
    end
  end

  // The slot is held for a COUNTER from the update stage on its early condition, so the other
  // sources never wait for the late outcome. A squashed request leaves a gap on the link. The
  // beat's fields are also chosen on the early condition, and only the valid waits for the outcome.
  assign sel_direct        = direct_slot & answer_valid;
  assign beat_valid        = cont_go | sel_direct | sel_done | sel_fetch | sel_evwb | sel_inwb;
  assign counter_fifo_push = answer_valid;
  assign counter_fifo_pop  = sel_done | sel_direct;
  assign fetch_stage_send  = sel_fetch;
  assign writeback_start   = sel_evwb;

  assign counter_ovf       = direct_slot ? (answer_status == 2'd1) : (queued_status == 2'd1);
  for (genvar lane = 0; lane < 8; lane++) begin : g_wb_rd_lane
    assign writeback_rd_idx[lane] = cont_active ? cont_lane_idx[lane] : writeback_lane_idx[lane];
  end
  assign writeback_rd_beat = cont_active ? cont_beat : 3'd0;
  assign writeback_rd_en   = sel_evwb | (cont_go & (cont_src == SRC_EVWB));

  // Buffer and INIT entry are released one cycle after their last beat is handed over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_done      <= 1'b0;
      init_release <= 4'd0;
    end else begin
      writeback_done      <= cont_go & (cont_src == SRC_EVWB) & (cont_beat == 3'd7);
      writeback_done_idx  <= cont_idx;
      init_release <= 4'd0;
      if (cont_go && cont_src == SRC_INWB && cont_beat == 3'd7) begin
        init_release[cont_idx[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cont_active <= 1'b0;
      ovf_busy    <= 1'b0;
      other_wait  <= 4'd0;
    end else begin
      if (ovf_load) begin
        ovf_busy <= 1'b1;
      end
      if (cont_go) begin
        if (cont_beat == 3'd7) begin
          cont_active <= 1'b0;
          if (cont_src == SRC_OVF) begin
            ovf_busy <= 1'b0;
          end
        end
      end else if ((sel_direct || sel_done) && counter_ovf) begin
        cont_active <= 1'b1;
      end else if (sel_evwb || sel_inwb) begin
        cont_active <= 1'b1;
      end
      if (sel_fetch || sel_evwb || sel_inwb) begin
        other_wait <= 4'd0;
      end else if ((fetch_stage_valid || writeback_valid || iw_valid) && other_wait != 4'd8) begin
        other_wait <= other_wait + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cont_go) begin
      cont_beat <= cont_beat + 3'd1;
    end else if (direct_slot || sel_done) begin
      cont_src  <= SRC_OVF;
      cont_beat <= 3'd1;
      cont_tag  <= direct_slot ? answer_tag : queued_tag;
      cont_addr <= direct_slot ? answer_addr : queued_addr;
    end else if (sel_evwb) begin
      cont_src  <= SRC_EVWB;
      cont_beat <= 3'd1;
      cont_idx  <= writeback_idx;
      cont_addr <= writeback_line;
    end else if (sel_inwb) begin
      cont_src  <= SRC_INWB;
      cont_beat <= 3'd1;
      cont_idx  <= {1'b0, iw_idx};
      cont_addr <= init_line[iw_idx];
    end
  end

  // The writeback read index is registered once per byte lane, as its source in the eviction
  // unit is; each copy loads what cont_idx loads. keep holds them apart.
  for (genvar lane = 0; lane < 8; lane++) begin : g_cont_lane
    (* keep *) always_ff @(posedge clk) begin
      if (!cont_go && !(direct_slot || sel_done)) begin
        if (sel_evwb) begin
          cont_lane_idx[lane] <= writeback_lane_idx[lane];
        end else if (sel_inwb) begin
          cont_lane_idx[lane] <= {1'b0, iw_idx};
        end
      end
    end
  end

  // NEXT BEAT
  logic [2:0]  next_op;
  logic [5:0]  next_tag;
  logic [27:0] next_addr;
  logic [63:0] next_data;
  logic [63:0] beat_data;
  logic [5:0]  next_minor;
  logic [2:0]  next_status;
  logic        next_last;

  always_comb begin
    next_op     = RSP_WRITEBACK;
    next_tag    = 6'd0;
    next_addr   = cont_addr;
    next_minor  = 6'd0;
    next_status = 3'd0;
    next_last   = 1'b1;
    if (cont_active) begin
      next_last = (cont_beat == 3'd7);
      if (cont_src == SRC_OVF) begin
        next_op     = RSP_COUNTER;
        next_tag    = cont_tag;
        next_status = 3'd1;
      end
    end else if (direct_slot) begin
      next_op     = RSP_COUNTER;
      next_tag    = answer_tag;
      next_addr   = answer_addr;
      next_minor  = answer_minor;
      next_status = {1'b0, answer_status};
      next_last   = (answer_status != 2'd1);
    end else if (sel_done) begin
      next_op     = RSP_COUNTER;
      next_tag    = queued_tag;
      next_addr   = queued_addr;
      next_minor  = queued_minor;
      next_status = {1'b0, queued_status};
      next_last   = (queued_status != 2'd1);
    end else if (sel_fetch) begin
      next_op   = RSP_FETCH;
      next_tag  = fetch_stage_tag;
      next_addr = fetch_stage_line;
    end else if (sel_evwb) begin
      next_addr = writeback_line;
      next_last = 1'b0;
    end else begin
      next_addr = init_line[iw_idx];
      next_last = 1'b0;
    end
  end

  // BEAT DATA
  // A COUNTER from the update stage enters at the last mux, since its major comes from the node
  // register in the same cycle. direct_slot is never set with cont_active.
  always_comb begin
    beat_data = 64'd0;
    if (cont_active) begin
      case (cont_src)
        SRC_OVF: begin
          beat_data = ovf_data[cont_beat - 3'd1];
        end
        SRC_EVWB: begin
          beat_data = writeback_rd_data;
        end
        default: begin
          beat_data = (cont_beat == 3'd7) ? init_pad[cont_idx[1:0]] : 64'd0;
        end
      endcase
    end else if (sel_done) begin
      beat_data = queued_major;
    end else if (sel_evwb) begin
      beat_data = writeback_rd_data;
    end
  end

  assign next_data = direct_slot ? answer_major : beat_data;

  // OUTPUT STAGE
  // The response register drives the link and the skid register catches a beat that arrives while
  // the link holds the previous one. The skid is loaded whenever it is empty and only marked
  // valid when the beat could not move on.
  logic        rsp_free;
  logic [2:0]  skid_op;
  logic [5:0]  skid_tag;
  logic [27:0] skid_addr;
  logic [63:0] skid_data;
  logic [5:0]  skid_minor;
  logic [2:0]  skid_status;
  logic        skid_last;

  assign rsp_free = ~ch_rsp_valid | ch_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_rsp_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (rsp_free) begin
        ch_rsp_valid <= skid_valid | beat_valid;
      end
      skid_valid <= skid_valid ? ~rsp_free : (beat_valid & ~rsp_free);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_op     <= next_op;
      skid_tag    <= next_tag;
      skid_addr   <= next_addr;
      skid_data   <= next_data;
      skid_minor  <= next_minor;
      skid_status <= next_status;
      skid_last   <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_free) begin
      ch_rsp_op     <= skid_valid ? skid_op : next_op;
      ch_rsp_tag    <= skid_valid ? skid_tag : next_tag;
      ch_rsp_addr   <= skid_valid ? skid_addr : next_addr;
      ch_rsp_data   <= skid_valid ? skid_data : next_data;
      ch_rsp_minor  <= skid_valid ? skid_minor : next_minor;
      ch_rsp_status <= skid_valid ? skid_status : next_status;
      ch_rsp_last   <= skid_valid ? skid_last : next_last;
    end
  end

endmodule

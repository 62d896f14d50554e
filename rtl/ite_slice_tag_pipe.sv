// Lookup pipeline of one slice, from its head through tag compare and decision to update.
module ite_slice_tag_pipe (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        slice_id,
  output logic              ready_state,

  // FILL beats
  input  logic              fill_head_valid,
  input  logic [4:0]        fill_head_idx,
  input  logic [2:0]        fill_head_beat,
  input  logic [7:0]        fill_head_row,
  input  logic [63:0]       fill_head_data,
  output logic              fill_head_pop,

  // crossbar requests
  input  logic              xi_head_valid,
  input  logic [1:0]        xi_head_type,
  input  logic [2:0]        xi_head_src,
  input  logic [4:0]        xi_head_tag,
  input  logic [25:0]       xi_head_node,
  output logic              xi_head_pop,
  input  logic [2:0]        xo_answer_used,
  input  logic              hash_read_req,     // a verification waits for a node macro word

  // channel requests
  input  logic              direct_offer,   // an arrival holds an entry, before its leaf compare
  input  logic              direct_valid,
  input  logic [3:0]        direct_idx,
  input  logic              direct_write,
  input  logic [5:0]        direct_tag,
  input  logic [27:0]       direct_addr,
  output logic              direct_take,
  input  logic              replay_valid,
  input  logic              replay_aged,
  input  logic [3:0]        replay_idx,
  input  logic              replay_write,
  input  logic              replay_fail,
  input  logic [5:0]        replay_tag,
  input  logic [27:0]       replay_addr,
  output logic              replay_take,

  // internal tag writes
  input  logic              resolved_valid,
  input  logic [4:0]        resolved_idx,
  input  logic              resolved_ok,
  input  logic [25:0]       resolved_node,
  input  logic [1:0]        resolved_way,
  output logic              resolved_take,

  // node array, compare stage
  output logic              lookup_reserve,
  output logic [7:0]        lookup_row,
  output logic              fill_write_valid,
  output logic [4:0]        fill_write_idx,
  output logic [2:0]        fill_write_beat,
  output logic [7:0]        fill_write_row,
  output logic [63:0]       fill_write_data,

  // node array, decide and update stages
  output logic              p3_rd,
  output logic [7:0]        p3_row,
  output logic [5:0]        p3_slot_out,
  output logic [7:0]        p4_row,
  output logic [5:0]        p4_slot_out,
  input  logic [6:0][63:0]  eff_words,
  input  logic [6:0][7:0]   eff_par,
  input  logic [5:0]        eff_minor,
  input  logic [63:0]       major_next,
  input  logic              node_par_err,
  output logic              wb_capture,
  output logic              wb_load,
  output logic [6:0][63:0]  wb_words,
  output logic [5:0]        wb_minor,
  output logic              wb_overflow,

  // pending-verification table
  output logic [25:0]       compare_node,
  output logic [1:0]        free_level,
  output logic              compare_mask_valid,
  output logic [4:0]        compare_mask_idx,
  input  logic              compare_hit,
  input  logic [4:0]        compare_idx,
  input  logic              free_ok,
  input  logic [4:0]        free_idx,
  output logic              alloc_early,
  output logic              alloc_valid,
  output logic [4:0]        alloc_idx,
  output logic [25:0]       alloc_node,
  output logic [1:0]        alloc_way,
  output logic              release_valid,
  output logic [4:0]        release_idx,

  // eviction buffers
  input  logic              buffer_hit,
  input  logic [1:0]        buffer_idx,
  input  logic              buffer_open,
  input  logic [2:0]        buffer_busy,    // every buffer of the level taken
  input  logic [2:0]        buffer_held,    // some buffer of the level taken
  input  logic              walk_busy,
  input  logic              failed_valid,
  input  logic [25:0]       failed_node,
  input  logic              refetch_walk,   // REBASE of a leaf that failed as a miss
  output logic              parent_fail_valid,  // PUPD refused by a node that failed verification
  output logic [25:0]       parent_fail_node,
  output logic              walk_claim_early,
  output logic              walk_claim_valid,
  output logic [25:0]       walk_claim_node,
  input  logic [3:0]        buffer_free,
  input  logic              fetch_freed,    // a failed entry's late FILL ended
  output logic              reserve_early,
  output logic              reserve_valid,
  output logic [1:0]        reserve_level,
  output logic [25:0]       reserve_node,
  output logic              copy_valid,
  output logic [6:0][63:0]  copy_words,
  output logic [6:0][7:0]   copy_par,

  // rebase walker
  input  logic              rebase_active,
  input  logic [25:0]       rebase_parent,
  output logic [5:0]        rebase_query_slot,
  input  logic [57:0]       rebase_old_major,
  input  logic [5:0]        rebase_old_minor,
  input  logic              rebase_slot_done,
  output logic              rebase_capture,
  output logic              rebase_start,
  output logic [25:0]       rebase_start_node,
  output logic [6:0][63:0]  rebase_start_words,
  output logic [5:0]        rebase_start_slot,
  output logic              rebase_mark,
  output logic [5:0]        rebase_mark_slot,

  // request queue
  output logic              update_valid,
  output logic [3:0]        update_idx,
  output logic [2:0]        update_state,
  output logic [4:0]        update_wait,
  input  logic [15:0]       blocked,
  output logic              pvt_done,
  output logic [4:0]        pvt_done_idx,
  output logic              pvt_done_ok,
  output logic              any_event,

  // COUNTER response
  output logic              answer_capture,
  output logic              answer_valid,
  output logic [5:0]        answer_tag,
  output logic [27:0]       answer_addr,
  output logic [63:0]       answer_major,
  output logic [5:0]        answer_minor,
  output logic [1:0]        answer_status,
  input  logic              rsp_room,
  input  logic              ovf_busy,
  output logic              ovf_capture,
  output logic              ovf_load,
  output logic [6:0][63:0]  ovf_words,

  // crossbar response
  output logic              xo_answer_push,
  output logic [2:0]        xo_answer_dst,
  output logic [4:0]        xo_answer_tag,
  output logic [1:0]        xo_answer_status,
  output logic [63:0]       xo_answer_ctr,

  output logic              alarm_node
);

  // ENCODINGS
  localparam logic [2:0] K_NONE  = 3'd0;
  localparam logic [2:0] K_CH    = 3'd1;
  localparam logic [2:0] K_XI    = 3'd2;
  localparam logic [2:0] K_FILL  = 3'd3;
  localparam logic [2:0] K_DONE  = 3'd4;

  localparam logic [2:0] A_HIT    = 3'd0;
  localparam logic [2:0] A_ALLOC  = 3'd1;
  localparam logic [2:0] A_WPVT   = 3'd2;
  localparam logic [2:0] A_WEVICT = 3'd3;
  localparam logic [2:0] A_WANY   = 3'd4;
  localparam logic [2:0] A_SQUASH = 3'd5;
  localparam logic [2:0] A_FAIL   = 3'd6;
  localparam logic [2:0] A_WALK   = 3'd7;

  localparam logic [2:0] Q_FREE   = 3'd0;
  localparam logic [2:0] Q_READY  = 3'd1;
  localparam logic [2:0] Q_WPVT   = 3'd3;
  localparam logic [2:0] Q_WEVICT = 3'd4;
  localparam logic [2:0] Q_WANY   = 3'd5;

  localparam logic [1:0] X_PREAD  = 2'd0;
  localparam logic [1:0] X_PUPD   = 2'd1;
  localparam logic [1:0] X_REBASE = 2'd2;

  localparam logic [1:0] S_OK    = 2'd0;
  localparam logic [1:0] S_OVF   = 2'd1;
  localparam logic [1:0] S_ERROR = 2'd2;
  localparam logic [1:0] S_RETRY = 2'd1;

  // TAG ENTRY FIELDS
  // Valid and pending set together mark an upper-level node that failed verification, so that
  // crossbar requests for it are answered ERROR without a new fetch. A failed leaf is left invalid.
  localparam int T_VALID = 18;
  localparam int T_DIRTY = 19;
  localparam int T_PEND  = 20;
  // A fetched node is kept from the victim choice until its first hit, so that a miss for another
  // node of the set cannot take it before the request that fetched it comes back.
  localparam int T_KEEP  = 26;

  function automatic logic [15:0] tag_of(input logic [25:0] node);
    tag_of = (node[25:24] == 2'd0) ? node[21:6] : node[23:8];
  endfunction

  function automatic logic [5:0] set_of(input logic [25:0] node);
    set_of = (node[25:24] == 2'd0) ? node[5:0] : node[7:2];
  endfunction

  function automatic logic [25:0] parent_of(input logic [25:0] node);
    parent_of = {node[25:24] + 2'd1, 6'd0, node[23:6]};
  endfunction

  function automatic logic [27:0] entry_of(input logic [25:0] node, input logic valid, input logic dirty,
                                           input logic pend, input logic [4:0] entry);
    entry_of = {2'd0, entry, pend, dirty, valid, node[25:24], tag_of(node)};
  endfunction

  function automatic logic [25:0] node_of(input logic [27:0] entry, input logic [5:0] set, input logic [1:0] home);
    logic [21:0] key;
    key = {entry[15:0], set};
    node_of = (entry[17:16] == 2'd0) ? {2'd0, home, key} : {entry[17:16], key, home};
  endfunction

  // TAG CLEAR AFTER RESET
  logic       clearing;
  logic [5:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_set   <= 6'd0;
      ready_state <= 1'b0;
    end else if (clearing) begin
      clear_set <= clear_set + 6'd1;
      if (clear_set == 6'd63) begin
        clearing    <= 1'b0;
        ready_state <= 1'b1;
      end
    end
  end

  // PIPELINE REGISTERS
  logic        p2_valid, p3_valid, p4_valid;
  logic [2:0]  p2_kind, p3_kind, p4_kind;
  logic [25:0] p2_node, p3_node, p4_node;
  logic [5:0]  p2_set, p3_set;
  logic [5:0]  p2_slot, p3_slot, p4_slot;
  logic [3:0]  p2_qidx, p3_qidx, p4_qidx;
  logic        p2_write, p3_write, p4_write;
  logic [5:0]  p2_rtag, p3_rtag, p4_rtag;
  logic [27:0] p2_addr, p3_addr, p4_addr;
  logic [1:0]  p2_xtype, p3_xtype, p4_xtype;
  logic [2:0]  p2_xsrc, p3_xsrc, p4_xsrc;
  logic [4:0]  p2_xtag, p3_xtag, p4_xtag;
  logic [4:0]  p2_pidx, p3_pidx, p4_pidx;
  logic        p2_ok, p3_ok, p4_ok;
  logic        p2_fail, p3_fail_mark;         // replayed request whose node failed
  logic [1:0]  p2_way, p3_way;
  logic [2:0]  p2_beat;
  logic [63:0] p2_data;
  logic        p2_same3;  // internal tag write one stage ahead hits this set
  logic        p2_same4;  // tag write in the update stage hits this set

  // stage 3 results of the compare
  logic        p3_hit;
  logic [1:0]  p3_hit_way;
  logic [27:0] p3_hit_entry;
  logic        p3_pend;
  logic        p3_fail;
  logic [1:0]  p3_pend_way;
  logic        p3_vic_valid;
  logic [1:0]  p3_vic_way;
  logic [27:0] p3_vic_entry;
  logic        p3_cmp_hit;
  logic [4:0]  p3_cmp_idx;
  logic        p3_ev_hit;
  logic [1:0]  p3_ev_idx;
  logic        p3_ev_open;

  // stage 4 decision
  logic [2:0]  p4_act;
  logic [4:0]  p4_wait;
  logic        p4_rd;
  logic        p4_tw_valid;
  logic [5:0]  p4_tw_set;
  logic [1:0]  p4_tw_way;
  logic [27:0] p4_tw_entry;
  logic        p4_wb_may;
  logic        p4_copy;
  logic        p4_unkeep;     // first hit of a kept node
  logic        p4_ev_open;
  logic [1:0]  p4_copy_level;
  logic [25:0] p4_copy_node;

  // PIPELINE HEAD
  logic        blk_tag;
  logic        blk_data;
  logic        can_lookup;
  logic        can_fill;
  logic [1:0]  xi_inflight;
  logic        xi_ok;
  logic        xi_aged;
  logic [2:0]  xi_wait;
  logic        int_valid;
  logic        int_aged;
  logic [3:0]  int_wait;
  logic        sel_fill;
  logic        sel_int;
  logic        sel_xi;
  logic        sel_dir;
  logic        sel_rep;
  logic [2:0]  head_kind;
  logic [25:0] head_node;
  logic [5:0]  head_set;
  logic [5:0]  head_slot;
  logic [27:0] head_addr;

  // A write in the update stage blocks the head slot whose reads would meet it, because the tag
  // macros are written in this cycle and the node macros in the next.
  assign blk_tag    = p4_valid & p4_tw_valid;
  assign blk_data   = p4_valid & p4_wb_may;
  assign can_lookup = ~clearing & ~blk_tag & ~blk_data;
  assign can_fill   = ~clearing & ~blk_data;

  assign xi_inflight = {1'b0, p2_valid && p2_kind == K_XI} + {1'b0, p3_valid && p3_kind == K_XI}
                       + {1'b0, p4_valid && p4_kind == K_XI};

  // The head paces crossbar requests by the answers queued and owed, which lets channel requests
  // ahead when answers pile up. With a request arriving in every cycle the immediate RETRYs keep
  // that count up for good, so a request that has waited 7 cycles goes anyway.
  assign xi_aged     = (xi_wait == 3'd7);
  assign xi_ok       = (({1'b0, xo_answer_used} + {2'b00, xi_inflight}) <= 4'd2) | xi_aged;

  assign int_valid = resolved_valid & ~clearing;
  assign int_aged  = (int_wait == 4'd8);

  // A replayed request stays out of the head while a verification waits for a node macro word,
  // so that the hash read stream gets the macros ahead of the pipeline read. Crossbar requests are
  // not held, since a held one turns into a RETRY for another slice, and a new channel request
  // keeps its fixed hit latency.
  always_comb begin
    sel_fill = 1'b0;
    sel_int  = 1'b0;
    sel_xi   = 1'b0;
    sel_dir  = 1'b0;
    sel_rep  = 1'b0;
    if (fill_head_valid && can_fill) begin
      sel_fill = 1'b1;
    end else if (int_valid && int_aged) begin
      sel_int = 1'b1;
    end else if (replay_valid && replay_aged && rsp_room && can_lookup && !hash_read_req) begin
      sel_rep = 1'b1;
    end else if (xi_head_valid && xi_ok && can_lookup) begin
      sel_xi = 1'b1;
    end else if (direct_valid && can_lookup) begin
      sel_dir = 1'b1;
    end else if (int_valid) begin
      sel_int = 1'b1;
    end else if (replay_valid && rsp_room && can_lookup && !hash_read_req) begin
      sel_rep = 1'b1;
    end
  end

  assign fill_head_pop = sel_fill;
  assign xi_head_pop   = sel_xi;
  assign direct_take   = sel_dir;
  assign replay_take   = sel_rep;
  assign resolved_take = sel_int & resolved_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || sel_xi || !xi_head_valid) begin
      xi_wait <= 3'd0;
    end else if (!xi_aged) begin
      xi_wait <= xi_wait + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      int_wait <= 4'd0;
    end else if (sel_int || !int_valid) begin
      int_wait <= 4'd0;
    end else if (!int_aged) begin
      int_wait <= int_wait + 4'd1;
    end
  end

  assign head_addr = sel_dir ? direct_addr : replay_addr;

  // TAG READ SELECT
  // The arrival's leaf compare is the latest input of the head, so it picks only between the
  // arrival's set and the replay's at the last mux. The read enable does not wait for it, and the
  // tags are read whenever some lookup may take the slot.
  logic       arrival_turn;
  logic [5:0] xi_set;
  logic [5:0] read_set;
  logic       tag_read;

  assign arrival_turn = ~(fill_head_valid && can_fill) & ~(int_valid && int_aged)
                      & ~(replay_valid && replay_aged && rsp_room && can_lookup && !hash_read_req)
                      & ~(xi_head_valid && xi_ok && can_lookup) & can_lookup;
  assign xi_set       = set_of((xi_head_type == X_REBASE) ? xi_head_node : parent_of(xi_head_node));
  assign read_set     = sel_xi ? xi_set : ((arrival_turn && direct_valid) ? direct_addr[11:6] : replay_addr[11:6]);
  assign tag_read     = sel_xi | (arrival_turn & (direct_offer | (replay_valid & rsp_room)))
                      | (~(fill_head_valid && can_fill) & ~(int_valid && int_aged)
                         & replay_valid & replay_aged & rsp_room & can_lookup & ~hash_read_req);

  always_comb begin
    head_kind = K_NONE;
    head_node = {2'd0, slice_id, head_addr[27:6]};
    head_slot = head_addr[5:0];
    if (sel_fill) begin
      head_kind = K_FILL;
    end else if (sel_int) begin
      head_kind = K_DONE;
      head_node = resolved_node;
    end else if (sel_xi) begin
      head_kind = K_XI;
      head_node = (xi_head_type == X_REBASE) ? xi_head_node : parent_of(xi_head_node);
      head_slot = xi_head_node[5:0];
    end else if (sel_dir || sel_rep) begin
      head_kind = K_CH;
    end
    head_set = sel_fill ? fill_head_row[7:2] : set_of(head_node);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= (head_kind != K_NONE);
    end
  end

  always_ff @(posedge clk) begin
    p2_kind  <= head_kind;
    p2_node  <= head_node;
    p2_set   <= head_set;
    p2_slot  <= head_slot;
    p2_qidx  <= sel_dir ? direct_idx : replay_idx;
    p2_write <= sel_dir ? direct_write : replay_write;
    p2_rtag  <= sel_dir ? direct_tag : replay_tag;
    p2_addr  <= head_addr;
    p2_xtype <= xi_head_type;
    p2_xsrc  <= xi_head_src;
    p2_xtag  <= xi_head_tag;
    p2_pidx  <= sel_fill ? fill_head_idx : resolved_idx;
    p2_ok    <= resolved_ok;
    p2_fail  <= sel_rep & replay_fail;
    p2_way   <= sel_fill ? fill_head_row[1:0] : resolved_way;
    p2_beat  <= fill_head_beat;
    p2_data  <= fill_head_data;
    p2_same3 <= p2_valid && p2_kind == K_DONE && p2_set == head_set;
    p2_same4 <= p3_valid && p3_set == head_set;
  end

  // TAG MACROS
  logic [3:0]        tag_ce;
  logic [3:0]        tag_we;
  logic [3:0][5:0]   tag_addr;
  logic [3:0][27:0]  tag_wdata;
  logic [3:0][27:0]  tag_rdata;
  logic              update_hit;
  logic              update_is_parent;

  // The first hit of a kept way that writes no tag of its own clears the keep bit through one of
  // these slots, which write the tag in a cycle when no lookup reads the macros, so that the hit
  // does not take a lookup's slot. Lookups see the bit cleared from the cycle after the hit. With
  // both slots taken the hit writes the tag itself.
  localparam int UNKEEP_SLOTS = 2;

  logic [UNKEEP_SLOTS-1:0]        unkeep_valid;
  logic [UNKEEP_SLOTS-1:0][5:0]   unkeep_set;
  logic [UNKEEP_SLOTS-1:0][1:0]   unkeep_way;
  logic [UNKEEP_SLOTS-1:0][27:0]  unkeep_entry;
  logic [UNKEEP_SLOTS-1:0]        unkeep_drain;
  logic                           unkeep_write;
  logic [5:0]                     unkeep_write_set;
  logic [1:0]                     unkeep_write_way;
  logic [27:0]                    unkeep_write_entry;

  always_comb begin
    unkeep_drain       = '0;
    unkeep_write       = 1'b0;
    unkeep_write_set   = unkeep_set[0];
    unkeep_write_way   = unkeep_way[0];
    unkeep_write_entry = unkeep_entry[0];
    for (int k = UNKEEP_SLOTS - 1; k >= 0; k--) begin
      if (unkeep_valid[k] && !(p4_valid && p4_tw_valid && p4_tw_way == unkeep_way[k])) begin
        unkeep_drain       = '0;
        unkeep_drain[k]    = ~clearing & ~tag_read;
        unkeep_write       = ~clearing & ~tag_read;
        unkeep_write_set   = unkeep_set[k];
        unkeep_write_way   = unkeep_way[k];
        unkeep_write_entry = unkeep_entry[k];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_ce[w]    = 1'b0;
      tag_we[w]    = 1'b0;
      tag_addr[w]  = read_set;
      tag_wdata[w] = 28'd0;
      if (clearing) begin
        tag_ce[w]   = 1'b1;
        tag_we[w]   = 1'b1;
        tag_addr[w] = clear_set;
      end else if (p4_valid && p4_tw_valid && p4_tw_way == w[1:0]) begin
        tag_ce[w]          = 1'b1;
        tag_we[w]          = 1'b1;
        tag_addr[w]        = p4_tw_set;
        tag_wdata[w]       = p4_tw_entry;
      end else if (unkeep_write && unkeep_write_way == w[1:0]) begin
        tag_ce[w]    = 1'b1;
        tag_we[w]    = 1'b1;
        tag_addr[w]  = unkeep_write_set;
        tag_wdata[w] = unkeep_write_entry;
      end else if (tag_read) begin
        tag_ce[w] = 1'b1;
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_tag
    ite_sram_64x28 u_tag (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (tag_ce[w]),
      .we      (tag_we[w]),
      .addr    (tag_addr[w]),
      .wdata   (tag_wdata[w]),
      .rdata   (tag_rdata[w])
    );
  end

  // CROSSBAR TURNS
  logic [1:0]  turn_other;   // lookup in the compare stage for another node of a held set
  logic [3:0]  turn_block;
  logic [31:0] keep_fill;    // by PVT entry, a request comes back for the fill

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      turn_block[w] = turn_other[1] | (turn_other[0] & (w != 3));
    end
  end

  // COMPARE STAGE
  logic              p2_lookup;
  logic [15:0]       p2_tag16;
  logic [27:0]       view [4];
  logic [3:0]        match;
  logic [3:0]        hit_w;
  logic [3:0]        pend_w;
  logic [3:0]        fail_w;
  logic [3:0]        allowed;
  logic [3:0]        empty_w;
  logic [3:0]        elig;
  logic              hit;
  logic [1:0]        hit_way;
  logic              pend;
  logic              fail;
  logic [1:0]        pend_way;
  logic              vic_valid;
  logic [1:0]        vic_way;
  logic [27:0]       p3_direct_entry;
  logic [63:0][2:0]  plru;
  logic [2:0]        plru_set;
  logic              plru_ahead;

  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    plru_touch = bits;
    if (way[1] == 1'b0) begin
      plru_touch[0] = 1'b1;
      plru_touch[1] = ~way[0];
    end else begin
      plru_touch[0] = 1'b0;
      plru_touch[2] = ~way[0];
    end
  endfunction

  assign p2_lookup  = p2_valid & (p2_kind == K_CH || p2_kind == K_XI);
  assign plru_ahead = p3_valid & (p3_kind == K_CH || p3_kind == K_XI) & p3_hit & (p3_set == p2_set);
  assign p2_tag16   = tag_of(p2_node);

  // Tag writes that are not yet in the macros are forwarded. The update stage writes in this cycle
  // and an internal write in the decide stage in the next one. A lookup write in the decide stage is
  // caught there instead. The set comparisons were made at the head.
  // The entry of a verification completion is formed a stage early, so the forwarding mux in front
  // of the compare starts from a register.
  always_ff @(posedge clk) begin
    p3_direct_entry <= (p2_ok || p2_node[25:24] != 2'd0) ? entry_of(p2_node, 1'b1, 1'b0, ~p2_ok, 5'd0) : 28'd0;
    p3_direct_entry[T_KEEP] <= p2_ok & keep_fill[p2_pidx];
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      view[w] = tag_rdata[w];
      for (int k = 0; k < UNKEEP_SLOTS; k++) begin
        if (unkeep_valid[k] && unkeep_set[k] == p2_set && unkeep_way[k] == w[1:0]) begin
          view[w][T_KEEP] = 1'b0;
        end
      end
      if (p2_same4 && p4_tw_valid && p4_tw_way == w[1:0]) begin
        view[w] = p4_tw_entry;
      end
      if (p2_same3 && p3_way == w[1:0]) begin
        view[w] = p3_direct_entry;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      match[w]   = (view[w][T_VALID] | view[w][T_PEND]) && view[w][15:0] == p2_tag16
                   && view[w][17:16] == p2_node[25:24];
      hit_w[w]   = match[w] & view[w][T_VALID] & ~view[w][T_PEND];
      pend_w[w]  = match[w] & ~view[w][T_VALID] & view[w][T_PEND];
      fail_w[w]  = match[w] & view[w][T_VALID] & view[w][T_PEND];
      allowed[w] = ((w < 2) || (w == 2 && p2_node[25:24] != 2'd0) || (p2_node[25:24] == 2'd2))
                   & ~turn_block[w];
      empty_w[w] = allowed[w] & (view[w][T_VALID] == view[w][T_PEND]);
      elig[w]    = empty_w[w] | (allowed[w] & view[w][T_VALID] & ~view[w][T_PEND] & ~view[w][T_KEEP]
                   & (~view[w][T_DIRTY] | (view[w][17:16] >= p2_node[25:24])));
    end
  end

  always_comb begin
    hit_way  = 2'd0;
    pend_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_w[w]) begin
        hit_way = w[1:0];
      end
      if (pend_w[w] || fail_w[w]) begin
        pend_way = w[1:0];
      end
    end
  end

  assign hit       = |hit_w;
  assign pend      = |pend_w;
  assign fail      = |fail_w;
  assign plru_set  = plru_ahead ? plru_touch(plru[p2_set], p3_hit_way) : plru[p2_set];
  assign vic_valid = |elig;

  // VICTIM CHOICE
  // An empty way is taken first, otherwise the pseudo-LRU tree is followed through eligible ways.
  always_comb begin
    logic left_ok;
    logic right_ok;
    vic_way  = 2'd0;
    left_ok  = elig[0] | elig[1];
    right_ok = elig[2] | elig[3];
    if (|empty_w) begin
      for (int w = 3; w >= 0; w--) begin
        if (empty_w[w]) begin
          vic_way = w[1:0];
        end
      end
    end else if ((plru_set[0] == 1'b0 && left_ok) || !right_ok) begin
      vic_way = ((plru_set[1] == 1'b0 && elig[0]) || !elig[1]) ? 2'd0 : 2'd1;
    end else begin
      vic_way = ((plru_set[2] == 1'b0 && elig[2]) || !elig[3]) ? 2'd2 : 2'd3;
    end
  end

  logic       vic_dirty;
  logic       rd_now;
  logic [1:0] rd_way;

  logic [27:0] vic_view;

  assign vic_view  = view[vic_way];
  assign vic_dirty = vic_view[T_VALID] & ~vic_view[T_PEND] & vic_view[T_DIRTY];
  assign rd_now    = p2_lookup & (hit | (~pend & ~fail & vic_valid & vic_dirty));
  assign rd_way    = hit ? hit_way : vic_way;

  assign lookup_reserve   = p2_lookup;
  assign lookup_row       = {p2_set, rd_way};
  assign fill_write_valid = p2_valid & (p2_kind == K_FILL);
  assign fill_write_idx   = p2_pidx;
  assign fill_write_beat  = p2_beat;
  assign fill_write_row   = {p2_set, p2_way};
  assign fill_write_data  = p2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_rd    <= 1'b0;
    end else begin
      p3_valid <= p2_valid & (p2_kind != K_FILL);
      p3_rd    <= rd_now;
    end
  end

  always_ff @(posedge clk) begin
    p3_kind      <= p2_kind;
    p3_node      <= p2_node;
    p3_set       <= p2_set;
    p3_slot      <= p2_slot;
    p3_qidx      <= p2_qidx;
    p3_write     <= p2_write;
    p3_rtag      <= p2_rtag;
    p3_addr      <= p2_addr;
    p3_xtype     <= p2_xtype;
    p3_xsrc      <= p2_xsrc;
    p3_xtag      <= p2_xtag;
    p3_pidx      <= p2_pidx;
    p3_ok        <= p2_ok;
    p3_fail_mark <= p2_fail;
    p3_way       <= p2_way;
    p3_row       <= {p2_set, rd_way};
    p3_hit       <= hit;
    p3_hit_way   <= hit_way;
    p3_hit_entry <= view[hit_way];
    p3_pend      <= pend;
    p3_fail      <= fail;
    p3_pend_way  <= pend_way;
    p3_vic_valid <= vic_valid;
    p3_vic_way   <= vic_way;
    p3_vic_entry <= vic_view;
    p3_cmp_hit   <= compare_hit;
    p3_cmp_idx   <= compare_idx;
    p3_ev_hit    <= buffer_hit;
    p3_ev_idx    <= buffer_idx;
    p3_ev_open   <= buffer_open;
  end

  // DECIDE STAGE
  logic        decide_same;
  logic [27:0] decide_base;
  logic        decide_hit_lost;
  logic        decide_pend_stale;
  logic        decide_vic_lost;
  logic        decide_vic_dirty;
  logic [1:0]  decide_vic_level;
  logic [25:0] decide_vic_node;
  logic        decide_alloc_ok;
  logic [2:0]  decide_act;
  logic [4:0]  decide_wait;
  logic        decide_tw_valid;
  logic [1:0]  decide_tw_way;
  logic [27:0] decide_tw_entry;
  logic        decide_wb_may;
  logic        decide_lookup;
  logic        decide_kept;      // first hit of a kept way not yet cleared
  logic        decide_unkeep;
  logic        unkeep_same;
  logic        unkeep_take;
  logic [UNKEEP_SLOTS-1:0] unkeep_free;

  assign decide_lookup      = p3_valid & (p3_kind == K_CH || p3_kind == K_XI);
  assign compare_node       = p2_node;
  assign free_level         = p3_node[25:24];
  assign compare_mask_valid = p4_valid & (p4_kind == K_DONE);
  assign compare_mask_idx   = p4_pidx;

  // The lookup one stage ahead wrote its tag after this lookup read the macros.
  assign decide_same       = p4_valid & p4_tw_valid & (p4_tw_set == p3_set);
  assign decide_base       = (decide_same && p4_tw_way == p3_hit_way) ? p4_tw_entry : p3_hit_entry;
  assign decide_hit_lost   = decide_same & (p4_tw_way == p3_hit_way)
                           & ~(p4_tw_entry[T_VALID] && !p4_tw_entry[T_PEND] && p4_tw_entry[17:0] == p3_hit_entry[17:0]);
  assign decide_pend_stale = decide_same & (p4_tw_way == p3_pend_way);
  assign decide_vic_lost   = decide_same & (p4_tw_way == p3_vic_way);
  assign decide_kept       = decide_base[T_KEEP] & ~unkeep_same;

  always_comb begin
    unkeep_same = 1'b0;
    unkeep_free = '0;
    for (int k = UNKEEP_SLOTS - 1; k >= 0; k--) begin
      unkeep_same |= unkeep_valid[k] & (unkeep_set[k] == p3_set) & (unkeep_way[k] == p3_hit_way);
      if (!unkeep_valid[k]) begin
        unkeep_free    = '0;
        unkeep_free[k] = 1'b1;
      end
    end
  end
  assign decide_vic_dirty  = p3_vic_entry[T_VALID] & p3_vic_entry[T_DIRTY];
  assign decide_vic_level  = p3_vic_entry[17:16];
  assign decide_vic_node   = node_of(p3_vic_entry, p3_set, slice_id);
  assign decide_alloc_ok   = free_ok & (~decide_vic_dirty | ~buffer_busy[decide_vic_level]);

  // The table and the eviction buffers were compared in the compare stage. An allocation or a
  // buffer reservation by the lookup one stage ahead happened after that, so it is checked here.
  logic        decide_cmp_hit;
  logic [4:0]  decide_cmp_idx;
  logic        decide_ev_hit;
  logic        decide_ev_open;
  logic [1:0]  decide_ev_idx;
  logic        decide_ahead_alloc;
  logic        decide_ahead_copy;
  logic        decide_ahead_walk;
  logic        decide_walk_free;
  logic        decide_failed;

  assign decide_ahead_alloc = p4_valid & (p4_kind == K_CH || p4_kind == K_XI) & (p4_act == A_ALLOC);
  assign decide_cmp_hit     = p3_cmp_hit | (decide_ahead_alloc & (p4_node == p3_node));
  assign decide_cmp_idx     = (decide_ahead_alloc && p4_node == p3_node) ? p4_wait : p3_cmp_idx;
  assign decide_ahead_copy  = p4_valid & p4_copy & (p4_copy_node == p3_node);
  assign decide_ahead_walk  = p4_valid & (p4_act == A_WALK) & (p4_kind == K_XI) & (p4_node == p3_node);
  assign decide_ev_hit      = p3_ev_hit | decide_ahead_copy | decide_ahead_walk;
  assign decide_ev_idx      = decide_ahead_copy ? p4_copy_level : (decide_ahead_walk ? 2'd3 : p3_ev_idx);
  assign decide_ev_open     = decide_ahead_copy | (p3_ev_open & ~decide_ahead_walk);
  assign decide_walk_free   = ~walk_busy & ~(p4_valid && p4_act == A_WALK && p4_kind == K_XI);
  assign decide_failed      = failed_valid & (failed_node == p3_node);

  always_comb begin
    decide_wait = decide_cmp_idx;
    if (p3_fail_mark) begin
      decide_act = A_FAIL;
    end else if (p3_hit) begin
      decide_act = decide_hit_lost ? A_SQUASH : A_HIT;
    end else if (p3_fail) begin
      decide_act = decide_pend_stale ? A_SQUASH : A_FAIL;
    end else if (p3_pend) begin
      decide_act = (decide_pend_stale || !decide_cmp_hit) ? A_SQUASH : A_WPVT;
    end else if (decide_cmp_hit) begin
      decide_act = A_WPVT;
    end else if (decide_ev_hit) begin
      decide_act  = A_WEVICT;
      decide_wait = {3'd0, decide_ev_idx};
    end else if (p3_kind == K_XI && (decide_failed || (p3_xtype == X_REBASE && refetch_walk))) begin
      // A node in the failed-node register is not fetched again (DR21). A leaf that failed as a miss
      // is fetched again only by the walk buffer, which gives up on it after a second failure.
      decide_act = decide_failed ? A_FAIL : (decide_walk_free ? A_WALK : A_WANY);
    end else if (p3_kind == K_XI && p3_xtype == X_REBASE) begin
      // A child that is not cached is fetched as a miss when its victim is clean and an entry is
      // free, and otherwise into the walk buffer, which needs neither a way nor a table entry.
      if (p3_vic_valid && !decide_vic_lost && !decide_vic_dirty && free_ok) begin
        decide_act  = A_ALLOC;
        decide_wait = free_idx;
      end else begin
        decide_act = decide_walk_free ? A_WALK : A_WANY;
      end
    end else if (!p3_vic_valid) begin
      decide_act = A_WANY;
    end else if (decide_vic_lost) begin
      decide_act = A_SQUASH;
    end else if (decide_alloc_ok) begin
      decide_act  = A_ALLOC;
      decide_wait = free_idx;
    end else begin
      decide_act = A_WANY;
    end
  end

  always_comb begin
    decide_tw_valid = 1'b0;
    decide_tw_way   = p3_hit_way;
    decide_tw_entry = decide_base;
    decide_wb_may   = 1'b0;
    decide_unkeep   = 1'b0;
    if (p3_valid && p3_kind == K_DONE) begin
      decide_tw_valid = 1'b1;
      decide_tw_way   = p3_way;
      decide_tw_entry = p3_direct_entry;
    end else if (decide_lookup && decide_act == A_ALLOC) begin
      decide_tw_valid = 1'b1;
      decide_tw_way   = p3_vic_way;
      decide_tw_entry = entry_of(p3_node, 1'b0, 1'b0, 1'b1, free_idx);
    end else if (decide_lookup && decide_act == A_HIT) begin
      decide_tw_entry[T_DIRTY] = 1'b1;
      decide_tw_entry[T_KEEP]  = 1'b0;
      if (p3_kind == K_CH) begin
        decide_tw_valid = p3_write & ~decide_base[T_DIRTY];
        decide_wb_may   = p3_write;
      end else if (p3_xtype == X_PUPD) begin
        decide_tw_valid = 1'b1;
        decide_wb_may   = 1'b1;
      end else if (p3_xtype == X_REBASE) begin
        decide_tw_valid = ~decide_base[T_DIRTY];
      end
      if (decide_kept && !decide_tw_valid) begin
        decide_unkeep            = 1'b1;
        decide_tw_valid          = ~|unkeep_free;
        decide_tw_entry[T_DIRTY] = decide_base[T_DIRTY];
      end
    end
  end

  // KEEP CLEAR SLOTS
  // A tag write of the update stage to a slot's way and set supersedes the slot.
  assign unkeep_take = decide_lookup & (decide_act == A_HIT) & decide_unkeep & (|unkeep_free);

  for (genvar k = 0; k < UNKEEP_SLOTS; k++) begin : g_unkeep
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unkeep_valid[k] <= 1'b0;
      end else if (unkeep_take && unkeep_free[k]) begin
        unkeep_valid[k] <= 1'b1;
      end else if (unkeep_drain[k]
                   || (p4_valid && p4_tw_valid && p4_tw_way == unkeep_way[k] && p4_tw_set == unkeep_set[k])) begin
        unkeep_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (unkeep_take && unkeep_free[k]) begin
        unkeep_set[k]   <= p3_set;
        unkeep_way[k]   <= p3_hit_way;
        unkeep_entry[k] <= decide_tw_entry;
      end
    end
  end

  assign walk_claim_early = decide_lookup & (p3_kind == K_XI) & (p3_xtype == X_REBASE);
  assign walk_claim_valid = decide_lookup & (decide_act == A_WALK);
  assign walk_claim_node  = p3_node;
  assign alloc_early      = decide_lookup;
  assign reserve_early    = decide_lookup & decide_vic_dirty;
  assign alloc_valid      = decide_lookup & (decide_act == A_ALLOC);
  assign alloc_idx        = free_idx;
  assign alloc_node       = p3_node;
  assign alloc_way        = p3_vic_way;
  assign reserve_valid    = alloc_valid & decide_vic_dirty;
  assign reserve_level    = decide_vic_level;
  assign reserve_node     = decide_vic_node;

  // PSEUDO-LRU
  // A hit is recorded from the decide stage, off the tag compare path, and the lookup behind it
  // in the same set sees it through plru_ahead.
  logic plru_hit_touch;
  logic plru_alloc_touch;

  assign plru_hit_touch   = decide_lookup & p3_hit;
  assign plru_alloc_touch = alloc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plru <= '0;
    end else begin
      if (plru_alloc_touch) begin
        plru[p3_set] <= plru_touch(plru[p3_set], p3_vic_way);
      end else if (plru_hit_touch) begin
        plru[p3_set] <= plru_touch(plru[p3_set], p3_hit_way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p4_kind       <= p3_kind;
    p4_node       <= p3_node;
    p4_slot       <= p3_slot;
    p4_qidx       <= p3_qidx;
    p4_write      <= p3_write;
    p4_rtag       <= p3_rtag;
    p4_addr       <= p3_addr;
    p4_xtype      <= p3_xtype;
    p4_xsrc       <= p3_xsrc;
    p4_xtag       <= p3_xtag;
    p4_pidx       <= p3_pidx;
    p4_ok         <= p3_ok;
    p4_row        <= p3_row;
    p4_rd         <= p3_rd;
    p4_unkeep     <= decide_lookup & (decide_act == A_HIT) & decide_kept;
    p4_ev_open    <= decide_ev_open;
    p4_act        <= decide_act;
    p4_wait       <= decide_wait;
    p4_tw_valid   <= decide_tw_valid;
    p4_tw_set     <= p3_set;
    p4_tw_way     <= decide_tw_way;
    p4_tw_entry   <= decide_tw_entry;
    p4_wb_may     <= decide_wb_may & decide_lookup;
    p4_copy       <= reserve_valid;
    p4_copy_level <= decide_vic_level;
    p4_copy_node  <= decide_vic_node;
  end

  // UPDATE STAGE
  logic        update_ch;
  logic        update_xi;
  logic        update_increment;
  logic        update_use_old;
  logic [6:0][63:0] update_new_words;
  logic        update_overflow;
  logic [63:0] update_major;
  logic [5:0]  update_minor;
  logic [63:0] update_child_ctr;
  logic        update_par_err;
  logic        update_blocked;
  logic        event_now;
  logic        event_last;

  assign update_ch        = p4_valid & (p4_kind == K_CH);
  assign update_xi        = p4_valid & (p4_kind == K_XI);
  assign update_hit       = (update_ch | update_xi) & (p4_act == A_HIT);
  assign update_increment = (p4_kind == K_CH) ? p4_write : (p4_xtype == X_PUPD);
  assign update_is_parent = rebase_active & (rebase_parent == p4_node);
  assign update_use_old   = update_is_parent & ~rebase_slot_done & (p4_xtype == X_PREAD);
  assign update_par_err   = p4_rd & node_par_err;
  assign update_blocked   = blocked[p4_qidx];

  assign rebase_query_slot = p4_slot;
  assign p3_slot_out       = p3_slot;
  assign p4_slot_out       = p4_slot;

  ite_slice_counter_update u_counter (
    .words      (eff_words),
    .slot       (p4_slot),
    .minor_now  (eff_minor),
    .major_next (major_next),
    .increment  (update_increment),
    .use_old    (update_use_old),
    .old_major  (rebase_old_major),
    .old_minor  (rebase_old_minor),
    .new_words  (update_new_words),
    .overflow   (update_overflow),
    .rsp_major  (update_major),
    .rsp_minor  (update_minor),
    .child_ctr  (update_child_ctr)
  );

  // A kept way that becomes a victim again wakes requests that found no way, as a completion does.
  assign event_now = (p4_valid && p4_kind == K_DONE) || (p4_valid && p4_unkeep) || (|buffer_free) || fetch_freed;
  assign any_event = event_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_last <= 1'b0;
    end else begin
      event_last <= event_now;
    end
  end

  // channel request outcome
  logic       ch_ok;
  logic       ch_retry;
  logic       update_fail;
  logic       update_error;
  logic [2:0] ch_state;
  logic [3:0] held_buffers;

  assign held_buffers = {walk_busy, buffer_held};

  assign update_fail  = (update_ch | update_xi) & (p4_act == A_FAIL);
  assign update_error = update_fail | (update_hit & update_par_err);
  // The parity check is left out of the retry, so that it reaches only the answer's data and
  // status. A WRITE with a parity error that would overflow while an overflow is still being
  // answered is retried, and reads the node again.
  assign ch_retry     = update_blocked | ~rsp_room | (update_hit & update_overflow & ovf_busy);
  assign ch_ok        = update_ch & (update_hit | update_fail) & ~ch_retry;

  always_comb begin
    case (p4_act)
      A_HIT:    ch_state = ch_retry ? Q_READY : Q_FREE;
      A_FAIL:   ch_state = ch_retry ? Q_READY : Q_FREE;
      A_ALLOC:  ch_state = Q_WPVT;
      A_WPVT:   ch_state = Q_WPVT;
      A_WEVICT: ch_state = (held_buffers[p4_wait[1:0]] && !buffer_free[p4_wait[1:0]]) ? Q_WEVICT : Q_READY;
      A_WANY:   ch_state = (event_now || event_last) ? Q_READY : Q_WANY;
      default:  ch_state = Q_READY;
    endcase
  end

  assign update_valid = update_ch;
  assign update_idx   = p4_qidx;
  assign update_state = ch_state;
  assign update_wait  = p4_wait;

  assign answer_valid  = ch_ok;
  assign answer_tag    = p4_rtag;
  assign answer_addr   = p4_addr;
  // A parity error sets only the status. The data and minor of an ERROR answer carry no meaning,
  // so the parity tree stays off the 70 data bits and reaches two status bits.
  assign answer_major  = update_fail ? 64'd0 : update_major;
  assign answer_minor  = update_fail ? 6'd0 : update_minor;
  assign answer_status = update_error ? S_ERROR : (update_overflow ? S_OVF : S_OK);

  // Wide registers behind the update stage load on these early conditions, and only their valid
  // bits wait for the late outcome.
  assign answer_capture = update_ch & (p4_act == A_HIT || p4_act == A_FAIL);
  assign ovf_capture    = update_ch & (p4_act == A_HIT) & p4_write & ~ovf_busy;
  assign wb_capture     = p4_valid & p4_wb_may;
  assign rebase_capture = update_xi & (p4_act == A_HIT) & (p4_xtype == X_PUPD) & ~rebase_active;

  assign ovf_load  = ch_ok & ~update_error & update_overflow;
  assign ovf_words = eff_words;

  // crossbar request outcome
  logic       xi_pupd_retry;
  logic       xi_pupd_ok;
  logic       xi_old_ok;
  logic       xi_pupd_open;
  logic       xi_rebase_open;

  assign xi_pupd_retry = update_overflow & rebase_active;
  assign xi_pupd_ok    = update_xi & update_hit & (p4_xtype == X_PUPD) & ~update_par_err & ~xi_pupd_retry;

  // The old counter of a slot not yet done comes from the rebase unit, so the walk parent need
  // not be cached for it.
  assign xi_old_ok = update_xi & update_use_old & (p4_act != A_FAIL);

  // A PUPD for an open slot of a walk parent that is not cached is answered {new major, 0} from the
  // rebase unit and leaves the parent alone, since that minor has been 0 in every copy of the parent
  // since the overflow. The parent can sit in its buffer behind an overflow that this walk holds off.
  assign xi_pupd_open = update_xi & (p4_xtype == X_PUPD) & update_is_parent & ~rebase_slot_done
                      & ~update_hit & (p4_act != A_FAIL);

  // A REBASE whose child waits in an eviction buffer that has not sent its PUPD is answered OK, since
  // that PUPD reaches the parent during the walk. The ordering logic can hold such a buffer behind the
  // walk parent's own buffer.
  assign xi_rebase_open = update_xi & (p4_xtype == X_REBASE) & (p4_act == A_WEVICT) & p4_ev_open;

  assign xo_answer_push = update_xi;
  assign xo_answer_dst  = p4_xsrc;
  assign xo_answer_tag  = p4_xtag;

  // The counter is read only with status OK, so it does not wait for the parity check.
  // A REBASE answer carries its child's id, so that the walk marks its own slot.
  assign xo_answer_ctr = (p4_xtype == X_REBASE) ? {38'd0, p4_node} :
                         xi_pupd_open ? {rebase_old_major + 58'd1, 6'd0} :
                         (update_hit | xi_old_ok) ? update_child_ctr : 64'd0;

  // A parity error on a PUPD's load is answered RETRY. Parity is made at the macro output, so the
  // parent in the macro is good and unchanged, and the child must not take the answer for a failed
  // parent.
  always_comb begin
    xo_answer_status = S_RETRY;
    if (update_fail) begin
      xo_answer_status = S_ERROR;
    end else if (update_hit) begin
      if (update_par_err && p4_xtype == X_PREAD) begin
        xo_answer_status = S_ERROR;
      end else if (p4_xtype == X_PUPD && (xi_pupd_retry || update_par_err)) begin
        xo_answer_status = S_RETRY;
      end else begin
        xo_answer_status = S_OK;
      end
    end else if (xi_old_ok || xi_pupd_open || xi_rebase_open) begin
      xo_answer_status = S_OK;
    end
  end

  // A parent that refuses a PUPD goes into the failed-node register, so that its children's reads
  // are refused without a new fetch also once its way is reused.
  assign parent_fail_valid = update_xi & (p4_act == A_FAIL) & (p4_xtype == X_PUPD);
  assign parent_fail_node  = p4_node;

  // turn and keep updates
  logic       xi_turned;
  logic       xi_refused;
  logic       xi_served;
  logic       xi_class;
  logic [7:0] xi_id;

  assign xi_turned  = update_xi & (p4_xtype == X_PREAD || p4_xtype == X_PUPD);
  assign xi_refused = xi_turned & (p4_act == A_WANY) & ~xi_old_ok & ~xi_pupd_open;
  assign xi_served  = xi_turned & (xo_answer_status != S_RETRY);
  assign xi_class   = (p4_xtype == X_PUPD);
  assign xi_id      = {p4_xsrc, p4_xtag};

  // Each upper level has one turn. A PREAD or PUPD that finds no way takes it when it is free, and
  // until the holder's node is allocated no crossbar lookup for another node may take a way of the
  // holder's set that the holder's level could use. The holder keeps the turn until it is answered
  // OK or ERROR. The next holder is picked from the requests refused meanwhile, the other class
  // (PREAD or PUPD) first and then round-robin by source and tag, because a turn given to the first
  // refused request nearly always goes to a PREAD and starves the eviction buffers.
  for (genvar u = 0; u < 2; u++) begin : g_turn
    logic        held;
    logic        fetched;      // holder's node allocated
    logic [25:0] node;
    logic [7:0]  id;
    logic        pupd;
    logic        next_valid;
    logic [25:0] next_node;
    logic [7:0]  next_id;
    logic        next_pupd;
    logic [8:0]  next_rank;
    logic [7:0]  last_pread;   // last holder of each class
    logic [7:0]  last_pupd;
    logic        refused;
    logic [8:0]  rank;

    assign turn_other[u] = held & ~fetched & (p2_kind == K_XI) & (node != p2_node) & (set_of(node) == p2_set);

    assign refused = xi_refused & (p4_node[25:24] == 2'(u + 1));
    assign rank    = {xi_class == pupd, xi_id - (xi_class ? last_pupd : last_pread) - 8'd1};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held       <= 1'b0;
        fetched    <= 1'b0;
        node       <= '0;
        id         <= '0;
        pupd       <= 1'b0;
        next_valid <= 1'b0;
        next_node  <= '0;
        next_id    <= '0;
        next_pupd  <= 1'b0;
        next_rank  <= '0;
        last_pread <= '0;
        last_pupd  <= '0;
      end else if (xi_served && held && xi_id == id) begin
        held       <= next_valid;
        fetched    <= 1'b0;
        node       <= next_node;
        id         <= next_id;
        pupd       <= next_pupd;
        next_valid <= 1'b0;
        if (next_valid && next_pupd) begin
          last_pupd <= next_id;
        end
        if (next_valid && !next_pupd) begin
          last_pread <= next_id;
        end
      end else if (xi_served && next_valid && xi_id == next_id) begin
        next_valid <= 1'b0;
      end else if (refused && !held) begin
        held    <= 1'b1;
        fetched <= 1'b0;
        node    <= p4_node;
        id      <= xi_id;
        pupd    <= xi_class;
        if (xi_class) begin
          last_pupd <= xi_id;
        end else begin
          last_pread <= xi_id;
        end
      end else if (refused && xi_id == id) begin
        fetched <= 1'b0;
      end else if (refused && (!next_valid || rank < next_rank)) begin
        next_valid <= 1'b1;
        next_node  <= p4_node;
        next_id    <= xi_id;
        next_pupd  <= xi_class;
        next_rank  <= rank;
      end else if (update_xi && p4_act == A_ALLOC && p4_node == node) begin
        fetched <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_fill <= '0;
    end else if ((update_ch || update_xi) && p4_act == A_ALLOC) begin
      keep_fill[p4_wait] <= ~xi_old_ok & ~xi_pupd_open;
    end
  end

  // counter writes, rebase and buffer copy
  assign wb_load     = (ch_ok & update_hit & p4_write & ~update_par_err) | xi_pupd_ok;
  assign wb_words    = update_new_words;
  assign wb_minor    = update_minor;
  assign wb_overflow = update_overflow;

  assign rebase_start       = xi_pupd_ok & update_overflow;
  assign rebase_start_node  = p4_node;
  assign rebase_start_words = eff_words;
  assign rebase_start_slot  = p4_slot;
  assign rebase_mark        = (xi_pupd_ok & update_is_parent) | xi_pupd_open;
  assign rebase_mark_slot   = p4_slot;

  assign copy_valid = p4_valid & p4_copy;
  assign copy_words = eff_words;
  assign copy_par   = eff_par;

  // completions
  assign release_valid = p4_valid & (p4_kind == K_DONE);
  assign release_idx   = p4_pidx;
  assign pvt_done      = release_valid;
  assign pvt_done_idx  = p4_pidx;
  assign pvt_done_ok   = p4_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_node <= 1'b0;
    end else begin
      alarm_node <= p4_valid & update_par_err;
    end
  end

endmodule

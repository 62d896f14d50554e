// One channel slice of the integrity tree engine.
module ite_slice #(
  parameter int PVT_DEPTH = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    slice_id,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // CHANNEL LINK
  input  logic          ch_req_valid,
  output logic          ch_req_ready,
  input  logic [2:0]    ch_req_op,
  input  logic [5:0]    ch_req_tag,
  input  logic [27:0]   ch_req_addr,
  input  logic [63:0]   ch_req_data,
  input  logic          ch_req_last,
  output logic          ch_rsp_valid,
  input  logic          ch_rsp_ready,
  output logic [2:0]    ch_rsp_op,
  output logic [5:0]    ch_rsp_tag,
  output logic [27:0]   ch_rsp_addr,
  output logic [63:0]   ch_rsp_data,
  output logic [5:0]    ch_rsp_minor,
  output logic [2:0]    ch_rsp_status,
  output logic          ch_rsp_last,

  // CROSSBAR
  output logic          xo_req_valid,
  output logic [1:0]    xo_req_type,
  output logic [2:0]    xo_req_dst,
  output logic [25:0]   xo_req_node,
  output logic [4:0]    xo_req_tag,
  output logic          xo_rsp_valid,
  output logic [2:0]    xo_rsp_dst,
  output logic [4:0]    xo_rsp_tag,
  output logic [1:0]    xo_rsp_status,
  output logic [63:0]   xo_rsp_ctr,
  input  logic          xi_req_valid,
  input  logic [1:0]    xi_req_type,
  input  logic [2:0]    xi_req_src,
  input  logic [25:0]   xi_req_node,
  input  logic [4:0]    xi_req_tag,
  input  logic          xi_rsp_valid,
  input  logic [4:0]    xi_rsp_tag,
  input  logic [1:0]    xi_rsp_status,
  input  logic [63:0]   xi_rsp_ctr,

  // ORDERING
  output logic          ord_evict_valid,
  output logic [25:0]   ord_evict_node,
  input  logic [3:0]    ord_query_valid,
  input  logic [103:0]  ord_query_node,
  output logic [3:0]    ord_hit,
  input  logic          ord_grant_valid,
  input  logic          ord_grant_ok,

  // PAD
  output logic          pad_req_valid,
  output logic [4:0]    pad_req_tag,
  output logic [29:0]   pad_req_addr,
  output logic [63:0]   pad_req_ctr,
  input  logic          pad_req_credit,
  input  logic          pad_rsp_valid,
  input  logic [4:0]    pad_rsp_tag,
  input  logic [63:0]   pad_rsp_data,

  // CONFIGURATION AND ALARM
  input  logic [27:0]   cfg_tree_base,
  input  logic [63:0]   cfg_hkey,
  input  logic          cfg_hkey_valid,
  input  logic          cfg_inject_node,
  input  logic          cfg_inject_hash,
  output logic          alarm_valid,
  output logic [1:0]    alarm_cause,
  output logic          ready_state
);

  assign scan_out = 8'd0;

  // RESET AND CONFIGURATION REGISTERS
  logic        rst_q;
  logic [1:0]  home;  // slice_id strap, registered like every other input
  logic [27:0] tree_base;
  logic [63:0] hkey;
  logic        hkey_valid;
  logic        inject_node;
  logic        inject_hash;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hkey_valid  <= 1'b0;
      inject_node <= 1'b0;
      inject_hash <= 1'b0;
    end else begin
      hkey_valid  <= cfg_hkey_valid;
      inject_node <= cfg_inject_node;
      inject_hash <= cfg_inject_hash;
    end
  end

  always_ff @(posedge clk) begin
    home      <= slice_id;
    tree_base <= cfg_tree_base;
    hkey      <= cfg_hkey;
  end

  // INTERCONNECT
  logic              arrival_valid;
  logic              arrival_write;
  logic [5:0]        arrival_tag;
  logic [27:0]       arrival_addr;
  logic [4:0]        fill_lookup_idx;
  logic              fill_lookup_ok;
  logic [7:0]        fill_lookup_row;
  logic              fill_head_valid;
  logic [4:0]        fill_head_idx;
  logic [2:0]        fill_head_beat;
  logic [7:0]        fill_head_row;
  logic [63:0]       fill_head_data;
  logic              fill_head_pop;
  logic              init_request_valid;
  logic [1:0]        init_request_idx;
  logic [27:0]       init_request_line;
  logic              init_request_sent;
  logic              pad_return_valid;
  logic [4:0]        pad_return_tag;
  logic [63:0]       pad_return_data;
  logic              answer_valid;
  logic              answer_capture;
  logic [5:0]        answer_tag;
  logic [27:0]       answer_addr;
  logic [63:0]       answer_major;
  logic [5:0]        answer_minor;
  logic [1:0]        answer_status;
  logic              rsp_room;
  logic              ovf_load;
  logic              ovf_capture;
  logic [6:0][63:0]  ovf_words;
  logic              ovf_busy;
  logic              fetch_valid;
  logic [4:0]        fetch_idx;
  logic [25:0]       fetch_node;
  logic              fetch_sent;
  logic              fetch_moved;
  logic [5:0]        fetch_moved_tag;
  logic              fetch_freed;
  logic              fill_end_valid;
  logic [5:0]        fill_end_tag;
  logic              writeback_valid;
  logic [2:0]        writeback_idx;
  logic [27:0]       writeback_line;
  logic              writeback_start;
  logic [7:0][2:0]   writeback_lane_idx;
  logic [7:0][2:0]   writeback_rd_idx;
  logic [2:0]        writeback_rd_beat;
  logic [63:0]       writeback_rd_data;
  logic              writeback_rd_en;
  logic              writeback_done;
  logic [2:0]        writeback_done_idx;

  logic              direct_offer;
  logic              direct_valid;
  logic [3:0]        direct_idx;
  logic              direct_write;
  logic [5:0]        direct_tag;
  logic [27:0]       direct_addr;
  logic              direct_take;
  logic              replay_valid;
  logic              replay_aged;
  logic [3:0]        replay_idx;
  logic              replay_write;
  logic              replay_fail;
  logic [5:0]        replay_tag;
  logic [27:0]       replay_addr;
  logic              replay_take;
  logic              update_valid;
  logic [3:0]        update_idx;
  logic [2:0]        update_state;
  logic [4:0]        update_wait;
  logic [15:0]       blocked;
  logic              pvt_done;
  logic [4:0]        pvt_done_idx;
  logic              pvt_done_ok;
  logic              any_event;

  logic              xi_head_valid;
  logic [1:0]        xi_head_type;
  logic [2:0]        xi_head_src;
  logic [4:0]        xi_head_tag;
  logic [25:0]       xi_head_node;
  logic              xi_head_pop;
  logic              xo_answer_push;
  logic [2:0]        xo_answer_dst;
  logic [4:0]        xo_answer_tag;
  logic [1:0]        xo_answer_status;
  logic [63:0]       xo_answer_ctr;
  logic [2:0]        xo_answer_used;
  logic              pread_valid;
  logic [4:0]        pread_idx;
  logic [25:0]       pread_node;
  logic              pread_sent;
  logic              pupd_valid;
  logic [2:0]        pupd_idx;
  logic [25:0]       pupd_node;
  logic              pupd_sent;
  logic              rebase_valid;
  logic [25:0]       rebase_node;
  logic [2:0]        rebase_dst;
  logic              rebase_sent;
  logic              xi_answer_valid;
  logic [4:0]        xi_answer_tag;
  logic [1:0]        xi_answer_status;
  logic [63:0]       xi_answer_ctr;
  logic              table_pad_valid;
  logic [4:0]        table_pad_idx;
  logic [25:0]       table_pad_node;
  logic [63:0]       table_pad_ctr;
  logic              table_pad_sent;
  logic              buffer_pad_valid;
  logic [1:0]        buffer_pad_idx;
  logic [27:0]       buffer_pad_line;
  logic [63:0]       buffer_pad_ctr;
  logic              buffer_pad_sent;
  logic              query_out_valid;
  logic [25:0]       query_out_node;
  logic              grant_valid;
  logic              grant_ok;
  logic [3:0]        query_in_valid;
  logic [3:0][25:0]  query_in_node;
  logic [3:0]        pvt_ohit;
  logic [3:0]        buffer_ohit;

  logic              resolved_valid;
  logic [4:0]        resolved_idx;
  logic              resolved_ok;
  logic [25:0]       resolved_node;
  logic [1:0]        resolved_way;
  logic              resolved_take;
  logic              lookup_reserve;
  logic [7:0]        lookup_row;
  logic              fill_write_valid;
  logic [4:0]        fill_write_idx;
  logic [2:0]        fill_write_beat;
  logic [7:0]        fill_write_row;
  logic [63:0]       fill_write_data;
  logic              p3_rd;
  logic [7:0]        p3_row;
  logic [7:0]        p4_row;
  logic [5:0]        p3_slot;
  logic [5:0]        p4_slot;
  logic [5:0]        eff_minor;
  logic [63:0]       major_next;
  logic [6:0][63:0]  eff_words;
  logic [6:0][7:0]   eff_par;
  logic              node_par_err;
  logic              wb_load;
  logic              wb_capture;
  logic [6:0][63:0]  wb_words;
  logic [5:0]        wb_minor;
  logic              wb_overflow;
  logic [25:0]       compare_node;
  logic [1:0]        free_level;
  logic              compare_mask_valid;
  logic [4:0]        compare_mask_idx;
  logic              compare_hit;
  logic [4:0]        compare_idx;
  logic              free_ok;
  logic [4:0]        free_idx;
  logic              alloc_valid;
  logic              alloc_early;
  logic [4:0]        alloc_idx;
  logic [25:0]       alloc_node;
  logic [1:0]        alloc_way;
  logic              release_valid;
  logic [4:0]        release_idx;
  logic              buffer_hit;
  logic [1:0]        buffer_idx;
  logic              buffer_open;
  logic [2:0]        buffer_busy;
  logic [2:0]        buffer_held;
  logic              walk_busy;
  logic              walk_held;
  logic              walk_fill_owed;
  logic              walk_fill_end;
  logic [3:0]        buffer_released;
  logic              failed_valid;
  logic [25:0]       failed_node;
  logic              refetch_walk;
  logic              parent_fail_valid;
  logic [25:0]       parent_fail_node;
  logic              leaf_fail_valid;
  logic              walk_claim_early;
  logic              walk_claim_valid;
  logic [25:0]       walk_claim_node;
  logic              walk_fetch_valid;
  logic [27:0]       walk_fetch_line;
  logic              walk_fetch_sent;
  logic              walk_fill_valid;
  logic [2:0]        walk_fill_beat;
  logic [63:0]       walk_fill_data;
  logic              pupd_read;
  logic              alarm_walk;
  logic [3:0]        buffer_free;
  logic              reserve_valid;
  logic              reserve_early;
  logic [1:0]        reserve_level;
  logic [25:0]       reserve_node;
  logic              copy_valid;
  logic [6:0][63:0]  copy_words;
  logic [6:0][7:0]   copy_par;
  logic              rebase_active;
  logic [25:0]       rebase_parent;
  logic [5:0]        rebase_query_slot;
  logic [57:0]       rebase_old_major;
  logic [5:0]        rebase_old_minor;
  logic              rebase_slot_done;
  logic              rebase_start;
  logic              rebase_capture;
  logic [25:0]       rebase_start_node;
  logic [6:0][63:0]  rebase_start_words;
  logic [5:0]        rebase_start_slot;
  logic              rebase_mark;
  logic [5:0]        rebase_mark_slot;

  logic              verify_job_valid;
  logic [4:0]        verify_job_idx;
  logic [7:0]        verify_job_row;
  logic              verify_job_take;
  logic [4:0]        written_idx;
  logic [3:0]        written_count;
  logic [4:0]        ctr_read_idx;
  logic [63:0]       ctr_read_value;
  logic              verify_result_valid;
  logic [4:0]        verify_result_idx;
  logic [63:0]       verify_result_diff;
  logic              evict_job_valid;
  logic [2:0]        evict_job_idx;
  logic              evict_job_take;
  logic [7:0][2:0]   buffer_read_idx;
  logic [2:0]        buffer_read_k;
  logic [63:0]       buffer_read_data;
  logic [7:0]        buffer_read_par;
  logic [63:0]       buffer_read_ctr;
  logic              evict_result_valid;
  logic [2:0]        evict_result_idx;
  logic [63:0]       evict_result_value;
  logic [7:0]        evict_result_par;
  logic              hash_read_req;
  logic [2:0]        hash_read_k;
  logic [7:0]        hash_read_row;
  logic              hash_read_gnt;
  logic [63:0]       hash_read_data;

  logic              alarm_mac;
  logic              alarm_node;
  logic              alarm_par;
  logic              alarm_buf;
  logic              alarm_hash;

  // UNITS
  ite_slice_channel_port u_channel_port (
    .clk                (clk),
    .rst_n              (rst_q),
    .tree_base          (tree_base),
    .ready_state        (ready_state),
    .ch_req_valid       (ch_req_valid),
    .ch_req_ready       (ch_req_ready),
    .ch_req_op          (ch_req_op),
    .ch_req_tag         (ch_req_tag),
    .ch_req_addr        (ch_req_addr),
    .ch_req_data        (ch_req_data),
    .ch_req_last        (ch_req_last),
    .ch_rsp_valid       (ch_rsp_valid),
    .ch_rsp_ready       (ch_rsp_ready),
    .ch_rsp_op          (ch_rsp_op),
    .ch_rsp_tag         (ch_rsp_tag),
    .ch_rsp_addr        (ch_rsp_addr),
    .ch_rsp_data        (ch_rsp_data),
    .ch_rsp_minor       (ch_rsp_minor),
    .ch_rsp_status      (ch_rsp_status),
    .ch_rsp_last        (ch_rsp_last),
    .arrival_valid      (arrival_valid),
    .arrival_write      (arrival_write),
    .arrival_tag        (arrival_tag),
    .arrival_addr       (arrival_addr),
    .fill_lookup_idx    (fill_lookup_idx),
    .fill_lookup_ok     (fill_lookup_ok),
    .fill_lookup_row    (fill_lookup_row),
    .fill_head_valid    (fill_head_valid),
    .fill_head_idx      (fill_head_idx),
    .fill_head_beat     (fill_head_beat),
    .fill_head_row      (fill_head_row),
    .fill_head_data     (fill_head_data),
    .fill_head_pop      (fill_head_pop),
    .fill_end_valid     (fill_end_valid),
    .fill_end_tag       (fill_end_tag),
    .init_request_valid (init_request_valid),
    .init_request_idx   (init_request_idx),
    .init_request_line  (init_request_line),
    .init_request_sent  (init_request_sent),
    .pad_return_valid   (pad_return_valid),
    .pad_return_tag     (pad_return_tag),
    .pad_return_data    (pad_return_data),
    .answer_capture     (answer_capture),
    .answer_valid       (answer_valid),
    .answer_tag         (answer_tag),
    .answer_addr        (answer_addr),
    .answer_major       (answer_major),
    .answer_minor       (answer_minor),
    .answer_status      (answer_status),
    .rsp_room           (rsp_room),
    .ovf_capture        (ovf_capture),
    .ovf_load           (ovf_load),
    .ovf_words          (ovf_words),
    .ovf_busy           (ovf_busy),
    .fetch_valid        (fetch_valid),
    .fetch_idx          (fetch_idx),
    .fetch_node         (fetch_node),
    .fetch_sent         (fetch_sent),
    .fetch_moved        (fetch_moved),
    .fetch_moved_tag    (fetch_moved_tag),
    .walk_fetch_valid   (walk_fetch_valid),
    .walk_fetch_line    (walk_fetch_line),
    .walk_fetch_sent    (walk_fetch_sent),
    .walk_fill_valid    (walk_fill_valid),
    .walk_fill_beat     (walk_fill_beat),
    .walk_fill_data     (walk_fill_data),
    .walk_fill_owed     (walk_fill_owed),
    .walk_fill_end      (walk_fill_end),
    .writeback_valid    (writeback_valid),
    .writeback_idx      (writeback_idx),
    .writeback_lane_idx (writeback_lane_idx),
    .writeback_line     (writeback_line),
    .writeback_start    (writeback_start),
    .writeback_rd_idx   (writeback_rd_idx),
    .writeback_rd_beat  (writeback_rd_beat),
    .writeback_rd_data  (writeback_rd_data),
    .writeback_rd_en    (writeback_rd_en),
    .writeback_done     (writeback_done),
    .writeback_done_idx (writeback_done_idx)
  );

  ite_slice_request_queue u_request_queue (
    .clk           (clk),
    .rst_n         (rst_q),
    .port_addr     (ch_req_addr),
    .arrival_valid (arrival_valid),
    .arrival_write (arrival_write),
    .arrival_tag   (arrival_tag),
    .arrival_addr  (arrival_addr),
    .direct_offer  (direct_offer),
    .direct_valid  (direct_valid),
    .direct_idx    (direct_idx),
    .direct_write  (direct_write),
    .direct_tag    (direct_tag),
    .direct_addr   (direct_addr),
    .direct_take   (direct_take),
    .replay_valid  (replay_valid),
    .replay_aged   (replay_aged),
    .replay_idx    (replay_idx),
    .replay_write  (replay_write),
    .replay_fail   (replay_fail),
    .replay_tag    (replay_tag),
    .replay_addr   (replay_addr),
    .replay_take   (replay_take),
    .update_valid  (update_valid),
    .update_idx    (update_idx),
    .update_state  (update_state),
    .update_wait   (update_wait),
    .blocked       (blocked),
    .pvt_done      (pvt_done),
    .pvt_done_idx  (pvt_done_idx),
    .pvt_done_ok   (pvt_done_ok),
    .buffer_free   (buffer_released),
    .any_event     (any_event)
  );

  ite_slice_tag_pipe u_tag_pipe (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .slice_id           (home),
    .ready_state        (ready_state),
    .fill_head_valid    (fill_head_valid),
    .fill_head_idx      (fill_head_idx),
    .fill_head_beat     (fill_head_beat),
    .fill_head_row      (fill_head_row),
    .fill_head_data     (fill_head_data),
    .fill_head_pop      (fill_head_pop),
    .xi_head_valid      (xi_head_valid),
    .xi_head_type       (xi_head_type),
    .xi_head_src        (xi_head_src),
    .xi_head_tag        (xi_head_tag),
    .xi_head_node       (xi_head_node),
    .xi_head_pop        (xi_head_pop),
    .xo_answer_used     (xo_answer_used),
    .hash_read_req      (hash_read_req),
    .direct_offer       (direct_offer),
    .direct_valid       (direct_valid),
    .direct_idx         (direct_idx),
    .direct_write       (direct_write),
    .direct_tag         (direct_tag),
    .direct_addr        (direct_addr),
    .direct_take        (direct_take),
    .replay_valid       (replay_valid),
    .replay_aged        (replay_aged),
    .replay_idx         (replay_idx),
    .replay_write       (replay_write),
    .replay_fail        (replay_fail),
    .replay_tag         (replay_tag),
    .replay_addr        (replay_addr),
    .replay_take        (replay_take),
    .resolved_valid     (resolved_valid),
    .resolved_idx       (resolved_idx),
    .resolved_ok        (resolved_ok),
    .resolved_node      (resolved_node),
    .resolved_way       (resolved_way),
    .resolved_take      (resolved_take),
    .lookup_reserve     (lookup_reserve),
    .lookup_row         (lookup_row),
    .fill_write_valid   (fill_write_valid),
    .fill_write_idx     (fill_write_idx),
    .fill_write_beat    (fill_write_beat),
    .fill_write_row     (fill_write_row),
    .fill_write_data    (fill_write_data),
    .p3_rd              (p3_rd),
    .p3_row             (p3_row),
    .p3_slot_out        (p3_slot),
    .p4_row             (p4_row),
    .p4_slot_out        (p4_slot),
    .eff_words          (eff_words),
    .eff_par            (eff_par),
    .eff_minor          (eff_minor),
    .major_next         (major_next),
    .node_par_err       (node_par_err),
    .wb_capture         (wb_capture),
    .wb_load            (wb_load),
    .wb_words           (wb_words),
    .wb_minor           (wb_minor),
    .wb_overflow        (wb_overflow),
    .compare_node       (compare_node),
    .free_level         (free_level),
    .compare_mask_valid (compare_mask_valid),
    .compare_mask_idx   (compare_mask_idx),
    .compare_hit        (compare_hit),
    .compare_idx        (compare_idx),
    .free_ok            (free_ok),
    .free_idx           (free_idx),
    .alloc_early        (alloc_early),
    .alloc_valid        (alloc_valid),
    .alloc_idx          (alloc_idx),
    .alloc_node         (alloc_node),
    .alloc_way          (alloc_way),
    .release_valid      (release_valid),
    .release_idx        (release_idx),
    .buffer_hit         (buffer_hit),
    .buffer_idx         (buffer_idx),
    .buffer_open        (buffer_open),
    .buffer_busy        (buffer_busy),
    .buffer_held        (buffer_held),
    .walk_busy          (walk_held),
    .failed_valid       (failed_valid),
    .failed_node        (failed_node),
    .refetch_walk       (refetch_walk),
    .parent_fail_valid  (parent_fail_valid),
    .parent_fail_node   (parent_fail_node),
    .walk_claim_early   (walk_claim_early),
    .walk_claim_valid   (walk_claim_valid),
    .walk_claim_node    (walk_claim_node),
    .buffer_free        (buffer_released),
    .fetch_freed        (fetch_freed),
    .reserve_early      (reserve_early),
    .reserve_valid      (reserve_valid),
    .reserve_level      (reserve_level),
    .reserve_node       (reserve_node),
    .copy_valid         (copy_valid),
    .copy_words         (copy_words),
    .copy_par           (copy_par),
    .rebase_active      (rebase_active),
    .rebase_parent      (rebase_parent),
    .rebase_query_slot  (rebase_query_slot),
    .rebase_old_major   (rebase_old_major),
    .rebase_old_minor   (rebase_old_minor),
    .rebase_slot_done   (rebase_slot_done),
    .rebase_capture     (rebase_capture),
    .rebase_start       (rebase_start),
    .rebase_start_node  (rebase_start_node),
    .rebase_start_words (rebase_start_words),
    .rebase_start_slot  (rebase_start_slot),
    .rebase_mark        (rebase_mark),
    .rebase_mark_slot   (rebase_mark_slot),
    .update_valid       (update_valid),
    .update_idx         (update_idx),
    .update_state       (update_state),
    .update_wait        (update_wait),
    .blocked            (blocked),
    .pvt_done           (pvt_done),
    .pvt_done_idx       (pvt_done_idx),
    .pvt_done_ok        (pvt_done_ok),
    .any_event          (any_event),
    .answer_capture     (answer_capture),
    .answer_valid       (answer_valid),
    .answer_tag         (answer_tag),
    .answer_addr        (answer_addr),
    .answer_major       (answer_major),
    .answer_minor       (answer_minor),
    .answer_status      (answer_status),
    .rsp_room           (rsp_room),
    .ovf_busy           (ovf_busy),
    .ovf_capture        (ovf_capture),
    .ovf_load           (ovf_load),
    .ovf_words          (ovf_words),
    .xo_answer_push     (xo_answer_push),
    .xo_answer_dst      (xo_answer_dst),
    .xo_answer_tag      (xo_answer_tag),
    .xo_answer_status   (xo_answer_status),
    .xo_answer_ctr      (xo_answer_ctr),
    .alarm_node         (alarm_node)
  );

  ite_slice_node_array u_node_array (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .lookup_reserve   (lookup_reserve),
    .lookup_row       (lookup_row),
    .fill_write_valid (fill_write_valid),
    .fill_write_beat  (fill_write_beat),
    .fill_write_row   (fill_write_row),
    .fill_write_data  (fill_write_data),
    .p3_rd            (p3_rd),
    .p3_row           (p3_row),
    .p3_slot          (p3_slot),
    .inject           (inject_node),
    .p4_row           (p4_row),
    .p4_slot          (p4_slot),
    .eff_words        (eff_words),
    .eff_par          (eff_par),
    .eff_minor        (eff_minor),
    .major_next       (major_next),
    .node_par_err     (node_par_err),
    .wb_capture       (wb_capture),
    .wb_load          (wb_load),
    .wb_words         (wb_words),
    .wb_minor         (wb_minor),
    .wb_overflow      (wb_overflow),
    .hash_read_req    (hash_read_req),
    .hash_read_k      (hash_read_k),
    .hash_read_row    (hash_read_row),
    .hash_read_gnt    (hash_read_gnt),
    .hash_read_data   (hash_read_data)
  );

  ite_slice_pvt #(
    .PVT_DEPTH (PVT_DEPTH)
  ) u_pvt (
    .clk                 (clk),
    .rst_n               (rst_q),
    .compare_node        (compare_node),
    .free_level          (free_level),
    .compare_mask_valid  (compare_mask_valid),
    .compare_mask_idx    (compare_mask_idx),
    .compare_hit         (compare_hit),
    .compare_idx         (compare_idx),
    .free_ok             (free_ok),
    .free_idx            (free_idx),
    .alloc_early         (alloc_early),
    .alloc_valid         (alloc_valid),
    .alloc_idx           (alloc_idx),
    .alloc_node          (alloc_node),
    .alloc_way           (alloc_way),
    .release_valid       (release_valid),
    .release_idx         (release_idx),
    .fill_lookup_idx     (fill_lookup_idx),
    .fill_lookup_ok      (fill_lookup_ok),
    .fill_lookup_row     (fill_lookup_row),
    .fill_write_valid    (fill_write_valid),
    .fill_write_idx      (fill_write_idx),
    .fill_write_beat     (fill_write_beat),
    .fill_end_valid      (fill_end_valid & ~fill_end_tag[5]),
    .fill_end_idx        (fill_end_tag[4:0]),
    .fetch_valid         (fetch_valid),
    .fetch_idx           (fetch_idx),
    .fetch_node          (fetch_node),
    .fetch_sent          (fetch_sent),
    .fetch_moved         (fetch_moved & ~fetch_moved_tag[5]),
    .fetch_moved_idx     (fetch_moved_tag[4:0]),
    .fetch_freed         (fetch_freed),
    .pread_valid         (pread_valid),
    .pread_idx           (pread_idx),
    .pread_node          (pread_node),
    .pread_sent          (pread_sent),
    .xi_answer_valid     (xi_answer_valid),
    .xi_answer_tag       (xi_answer_tag),
    .xi_answer_status    (xi_answer_status),
    .xi_answer_ctr       (xi_answer_ctr),
    .table_pad_valid     (table_pad_valid),
    .table_pad_idx       (table_pad_idx),
    .table_pad_node      (table_pad_node),
    .table_pad_ctr       (table_pad_ctr),
    .table_pad_sent      (table_pad_sent),
    .pad_return_valid    (pad_return_valid),
    .pad_return_tag      (pad_return_tag),
    .pad_return_data     (pad_return_data),
    .verify_job_valid    (verify_job_valid),
    .verify_job_idx      (verify_job_idx),
    .verify_job_row      (verify_job_row),
    .verify_job_take     (verify_job_take),
    .written_idx         (written_idx),
    .written_count       (written_count),
    .ctr_read_idx        (ctr_read_idx),
    .ctr_read_value      (ctr_read_value),
    .verify_result_valid (verify_result_valid),
    .verify_result_idx   (verify_result_idx),
    .verify_result_diff  (verify_result_diff),
    .resolved_valid      (resolved_valid),
    .resolved_idx        (resolved_idx),
    .resolved_ok         (resolved_ok),
    .resolved_node       (resolved_node),
    .resolved_way        (resolved_way),
    .resolved_take       (resolved_take),
    .query_in_valid      (query_in_valid),
    .query_in_node       (query_in_node),
    .ohit                (pvt_ohit),
    .alarm_mac           (alarm_mac)
  );

  // leaf failed verification as a miss
  assign leaf_fail_valid = resolved_take & ~resolved_ok & (resolved_node[25:24] == 2'd0);

  // The walk buffer is not claimed again while the FILL of its last FETCH is owed, and the end of
  // that FILL wakes the requests that wait on it.
  assign walk_held       = walk_busy | walk_fill_owed;
  assign buffer_released = buffer_free | {walk_fill_end & ~walk_busy, 3'd0};

  ite_slice_evict u_evict (
    .clk                (clk),
    .rst_n              (rst_q),
    .scan_en            (scan_en),
    .tree_base          (tree_base),
    .compare_node       (compare_node),
    .compare_hit        (buffer_hit),
    .compare_idx        (buffer_idx),
    .compare_open       (buffer_open),
    .busy               (buffer_busy),
    .held               (buffer_held),
    .walk_busy          (walk_busy),
    .failed_valid       (failed_valid),
    .failed_node        (failed_node),
    .refetch_walk       (refetch_walk),
    .leaf_fail_valid    (leaf_fail_valid),
    .leaf_fail_node     (resolved_node),
    .parent_fail_valid  (parent_fail_valid),
    .parent_fail_node   (parent_fail_node),
    .reserve_early      (reserve_early),
    .reserve_valid      (reserve_valid),
    .reserve_level      (reserve_level),
    .reserve_node       (reserve_node),
    .walk_claim_early   (walk_claim_early),
    .walk_claim_valid   (walk_claim_valid),
    .walk_claim_node    (walk_claim_node),
    .walk_fetch_valid   (walk_fetch_valid),
    .walk_fetch_line    (walk_fetch_line),
    .walk_fetch_sent    (walk_fetch_sent),
    .walk_fill_valid    (walk_fill_valid),
    .walk_fill_beat     (walk_fill_beat),
    .walk_fill_data     (walk_fill_data),
    .copy_valid         (copy_valid),
    .copy_words         (copy_words),
    .copy_par           (copy_par),
    .query_out_valid    (query_out_valid),
    .query_out_node     (query_out_node),
    .grant_valid        (grant_valid),
    .grant_ok           (grant_ok),
    .pupd_valid         (pupd_valid),
    .pupd_read          (pupd_read),
    .pupd_idx           (pupd_idx),
    .pupd_node          (pupd_node),
    .pupd_sent          (pupd_sent),
    .xi_answer_valid    (xi_answer_valid),
    .xi_answer_tag      (xi_answer_tag),
    .xi_answer_status   (xi_answer_status),
    .xi_answer_ctr      (xi_answer_ctr),
    .buffer_pad_valid   (buffer_pad_valid),
    .buffer_pad_idx     (buffer_pad_idx),
    .buffer_pad_line    (buffer_pad_line),
    .buffer_pad_ctr     (buffer_pad_ctr),
    .buffer_pad_sent    (buffer_pad_sent),
    .pad_return_valid   (pad_return_valid),
    .pad_return_tag     (pad_return_tag),
    .pad_return_data    (pad_return_data),
    .evict_job_valid    (evict_job_valid),
    .evict_job_idx      (evict_job_idx),
    .evict_job_take     (evict_job_take),
    .buffer_read_idx    (buffer_read_idx),
    .buffer_read_k      (buffer_read_k),
    .buffer_read_data   (buffer_read_data),
    .buffer_read_par    (buffer_read_par),
    .buffer_read_ctr    (buffer_read_ctr),
    .evict_result_valid (evict_result_valid),
    .evict_result_idx   (evict_result_idx),
    .evict_result_value (evict_result_value),
    .evict_result_par   (evict_result_par),
    .hash_par_err       (alarm_buf),
    .writeback_valid    (writeback_valid),
    .writeback_idx      (writeback_idx),
    .writeback_lane_idx (writeback_lane_idx),
    .writeback_line     (writeback_line),
    .writeback_start    (writeback_start),
    .writeback_rd_idx   (writeback_rd_idx),
    .writeback_rd_beat  (writeback_rd_beat),
    .writeback_rd_en    (writeback_rd_en),
    .writeback_rd_data  (writeback_rd_data),
    .writeback_done     (writeback_done),
    .writeback_done_idx (writeback_done_idx),
    .buffer_free        (buffer_free),
    .query_in_valid     (query_in_valid),
    .query_in_node      (query_in_node),
    .ohit               (buffer_ohit),
    .alarm_par          (alarm_par),
    .alarm_mac          (alarm_walk)
  );

  ite_slice_rebase u_rebase (
    .clk              (clk),
    .rst_n            (rst_q),
    .capture          (rebase_capture),
    .start_valid      (rebase_start),
    .start_node       (rebase_start_node),
    .start_words      (rebase_start_words),
    .start_slot       (rebase_start_slot),
    .active           (rebase_active),
    .parent_node      (rebase_parent),
    .query_slot       (rebase_query_slot),
    .old_major        (rebase_old_major),
    .old_minor        (rebase_old_minor),
    .slot_done        (rebase_slot_done),
    .mark_valid       (rebase_mark),
    .mark_slot        (rebase_mark_slot),
    .rebase_valid     (rebase_valid),
    .rebase_node      (rebase_node),
    .rebase_dst       (rebase_dst),
    .rebase_sent      (rebase_sent),
    .xi_answer_valid  (xi_answer_valid),
    .xi_answer_tag    (xi_answer_tag),
    .xi_answer_status (xi_answer_status),
    .xi_answer_ctr    (xi_answer_ctr)
  );

  ite_slice_hash_sched u_hash_sched (
    .clk                 (clk),
    .rst_n               (rst_q),
    .cfg_hkey            (hkey),
    .cfg_hkey_valid      (hkey_valid),
    .inject              (inject_hash),
    .verify_job_valid    (verify_job_valid),
    .verify_job_idx      (verify_job_idx),
    .verify_job_row      (verify_job_row),
    .verify_job_take     (verify_job_take),
    .written_idx         (written_idx),
    .written_count       (written_count),
    .ctr_read_idx        (ctr_read_idx),
    .ctr_read_value      (ctr_read_value),
    .verify_result_valid (verify_result_valid),
    .verify_result_idx   (verify_result_idx),
    .verify_result_diff  (verify_result_diff),
    .evict_job_valid     (evict_job_valid),
    .evict_job_idx       (evict_job_idx),
    .evict_job_take      (evict_job_take),
    .buffer_read_idx     (buffer_read_idx),
    .buffer_read_k       (buffer_read_k),
    .buffer_read_data    (buffer_read_data),
    .buffer_read_par     (buffer_read_par),
    .buffer_read_ctr     (buffer_read_ctr),
    .evict_result_valid  (evict_result_valid),
    .evict_result_idx    (evict_result_idx),
    .evict_result_value  (evict_result_value),
    .evict_result_par    (evict_result_par),
    .hash_read_req       (hash_read_req),
    .hash_read_k         (hash_read_k),
    .hash_read_row       (hash_read_row),
    .hash_read_gnt       (hash_read_gnt),
    .hash_read_data      (hash_read_data),
    .alarm_hash          (alarm_hash),
    .alarm_buf           (alarm_buf)
  );

  ite_slice_top_port u_top_port (
    .clk                (clk),
    .rst_n              (rst_q),
    .slice_id           (home),
    .tree_base          (tree_base),
    .xo_req_valid       (xo_req_valid),
    .xo_req_type        (xo_req_type),
    .xo_req_dst         (xo_req_dst),
    .xo_req_node        (xo_req_node),
    .xo_req_tag         (xo_req_tag),
    .xo_rsp_valid       (xo_rsp_valid),
    .xo_rsp_dst         (xo_rsp_dst),
    .xo_rsp_tag         (xo_rsp_tag),
    .xo_rsp_status      (xo_rsp_status),
    .xo_rsp_ctr         (xo_rsp_ctr),
    .xi_req_valid       (xi_req_valid),
    .xi_req_type        (xi_req_type),
    .xi_req_src         (xi_req_src),
    .xi_req_node        (xi_req_node),
    .xi_req_tag         (xi_req_tag),
    .xi_rsp_valid       (xi_rsp_valid),
    .xi_rsp_tag         (xi_rsp_tag),
    .xi_rsp_status      (xi_rsp_status),
    .xi_rsp_ctr         (xi_rsp_ctr),
    .ord_evict_valid    (ord_evict_valid),
    .ord_evict_node     (ord_evict_node),
    .ord_query_valid    (ord_query_valid),
    .ord_query_node     (ord_query_node),
    .ord_hit            (ord_hit),
    .ord_grant_valid    (ord_grant_valid),
    .ord_grant_ok       (ord_grant_ok),
    .pad_req_valid      (pad_req_valid),
    .pad_req_tag        (pad_req_tag),
    .pad_req_addr       (pad_req_addr),
    .pad_req_ctr        (pad_req_ctr),
    .pad_req_credit     (pad_req_credit),
    .pad_rsp_valid      (pad_rsp_valid),
    .pad_rsp_tag        (pad_rsp_tag),
    .pad_rsp_data       (pad_rsp_data),
    .xi_head_valid      (xi_head_valid),
    .xi_head_type       (xi_head_type),
    .xi_head_src        (xi_head_src),
    .xi_head_tag        (xi_head_tag),
    .xi_head_node       (xi_head_node),
    .xi_head_pop        (xi_head_pop),
    .xo_answer_push     (xo_answer_push),
    .xo_answer_dst      (xo_answer_dst),
    .xo_answer_tag      (xo_answer_tag),
    .xo_answer_status   (xo_answer_status),
    .xo_answer_ctr      (xo_answer_ctr),
    .xo_answer_used     (xo_answer_used),
    .pread_valid        (pread_valid),
    .pread_idx          (pread_idx),
    .pread_node         (pread_node),
    .pread_sent         (pread_sent),
    .pupd_valid         (pupd_valid),
    .pupd_read          (pupd_read),
    .pupd_idx           (pupd_idx),
    .pupd_node          (pupd_node),
    .pupd_sent          (pupd_sent),
    .rebase_valid       (rebase_valid),
    .rebase_node        (rebase_node),
    .rebase_dst         (rebase_dst),
    .rebase_sent        (rebase_sent),
    .xi_answer_valid    (xi_answer_valid),
    .xi_answer_tag      (xi_answer_tag),
    .xi_answer_status   (xi_answer_status),
    .xi_answer_ctr      (xi_answer_ctr),
    .table_pad_valid    (table_pad_valid),
    .table_pad_idx      (table_pad_idx),
    .table_pad_node     (table_pad_node),
    .table_pad_ctr      (table_pad_ctr),
    .table_pad_sent     (table_pad_sent),
    .buffer_pad_valid   (buffer_pad_valid),
    .buffer_pad_idx     (buffer_pad_idx),
    .buffer_pad_line    (buffer_pad_line),
    .buffer_pad_ctr     (buffer_pad_ctr),
    .buffer_pad_sent    (buffer_pad_sent),
    .init_request_valid (init_request_valid),
    .init_request_idx   (init_request_idx),
    .init_request_line  (init_request_line),
    .init_request_sent  (init_request_sent),
    .pad_return_valid   (pad_return_valid),
    .pad_return_tag     (pad_return_tag),
    .pad_return_data    (pad_return_data),
    .query_out_valid    (query_out_valid),
    .query_out_node     (query_out_node),
    .grant_valid        (grant_valid),
    .grant_ok           (grant_ok),
    .query_in_valid     (query_in_valid),
    .query_in_node      (query_in_node),
    .pvt_ohit           (pvt_ohit),
    .buffer_ohit        (buffer_ohit)
  );

  // ALARM REGISTER
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      alarm_valid <= 1'b0;
      alarm_cause <= 2'd0;
    end else begin
      alarm_valid <= alarm_mac | alarm_walk | alarm_node | alarm_par | alarm_buf | alarm_hash;
      if (alarm_mac || alarm_walk) begin
        alarm_cause <= 2'd0;
      end else if (alarm_node || alarm_par || alarm_buf) begin
        alarm_cause <= 2'd1;
      end else begin
        alarm_cause <= 2'd2;
      end
    end
  end

endmodule

// Gummite-ITE integrity tree engine for one group of four channels.
module ite_top (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mesh_clk,
  input  logic         mesh_rst_n,

  // CHANNEL 0
  input  logic         ch0_req_valid,
  output logic         ch0_req_ready,
  input  logic [2:0]   ch0_req_op,
  input  logic [5:0]   ch0_req_tag,
  input  logic [27:0]  ch0_req_addr,
  input  logic [63:0]  ch0_req_data,
  input  logic         ch0_req_last,
  output logic         ch0_rsp_valid,
  input  logic         ch0_rsp_ready,
  output logic [2:0]   ch0_rsp_op,
  output logic [5:0]   ch0_rsp_tag,
  output logic [27:0]  ch0_rsp_addr,
  output logic [63:0]  ch0_rsp_data,
  output logic [5:0]   ch0_rsp_minor,
  output logic [2:0]   ch0_rsp_status,
  output logic         ch0_rsp_last,

  // CHANNEL 1
  input  logic         ch1_req_valid,
  output logic         ch1_req_ready,
  input  logic [2:0]   ch1_req_op,
  input  logic [5:0]   ch1_req_tag,
  input  logic [27:0]  ch1_req_addr,
  input  logic [63:0]  ch1_req_data,
  input  logic         ch1_req_last,
  output logic         ch1_rsp_valid,
  input  logic         ch1_rsp_ready,
  output logic [2:0]   ch1_rsp_op,
  output logic [5:0]   ch1_rsp_tag,
  output logic [27:0]  ch1_rsp_addr,
  output logic [63:0]  ch1_rsp_data,
  output logic [5:0]   ch1_rsp_minor,
  output logic [2:0]   ch1_rsp_status,
  output logic         ch1_rsp_last,

  // CHANNEL 2
  input  logic         ch2_req_valid,
  output logic         ch2_req_ready,
  input  logic [2:0]   ch2_req_op,
  input  logic [5:0]   ch2_req_tag,
  input  logic [27:0]  ch2_req_addr,
  input  logic [63:0]  ch2_req_data,
  input  logic         ch2_req_last,
  output logic         ch2_rsp_valid,
  input  logic         ch2_rsp_ready,
  output logic [2:0]   ch2_rsp_op,
  output logic [5:0]   ch2_rsp_tag,
  output logic [27:0]  ch2_rsp_addr,
  output logic [63:0]  ch2_rsp_data,
  output logic [5:0]   ch2_rsp_minor,
  output logic [2:0]   ch2_rsp_status,
  output logic         ch2_rsp_last,

  // CHANNEL 3
  input  logic         ch3_req_valid,
  output logic         ch3_req_ready,
  input  logic [2:0]   ch3_req_op,
  input  logic [5:0]   ch3_req_tag,
  input  logic [27:0]  ch3_req_addr,
  input  logic [63:0]  ch3_req_data,
  input  logic         ch3_req_last,
  output logic         ch3_rsp_valid,
  input  logic         ch3_rsp_ready,
  output logic [2:0]   ch3_rsp_op,
  output logic [5:0]   ch3_rsp_tag,
  output logic [27:0]  ch3_rsp_addr,
  output logic [63:0]  ch3_rsp_data,
  output logic [5:0]   ch3_rsp_minor,
  output logic [2:0]   ch3_rsp_status,
  output logic         ch3_rsp_last,

  // PAD LINK
  output logic         pad_req_valid,
  input  logic         pad_req_ready,
  output logic [7:0]   pad_req_id,
  output logic [7:0]   pad_req_key,
  output logic [29:0]  pad_req_addr,
  output logic [63:0]  pad_req_ctr,
  input  logic         pad_rsp_valid,
  input  logic [7:0]   pad_rsp_id,
  input  logic [63:0]  pad_rsp_data,
  output logic         pad_alarm,
  output logic [4:0]   pad_alarm_src,

  // MESH SEGMENT
  input  logic         mesh_in_valid,
  input  logic [287:0] mesh_in_data,
  output logic         mesh_out_valid,
  output logic [287:0] mesh_out_data,

  // MONITOR AND SCAN
  output logic [3:0]   pmu_ord_query,
  output logic [3:0]   pmu_ord_answer,
  output logic [3:0]   pmu_ord_conflict,
  input  logic         scan_en,
  input  logic [37:0]  scan_in,
  output logic [37:0]  scan_out
);

  // RESETS
  logic core_sync_n;
  logic core_reset_n;
  logic mesh_reset_n;

  // CHANNEL LINKS
  logic [3:0]      slice_ch_valid;
  logic [3:0]      slice_ch_ready;
  logic [3:0]      slice_ready_state;
  logic [3:0][2:0] slice_rsp_op;
  logic [3:0][2:0] slice_rsp_status;
  logic            links_open;       // every slice and the pinned store are out of their clear
  logic [3:0]      link_open;        // each gate's open register
  logic            port0_reset_n;    // channel 0's copy of the core reset
  logic [3:0]      init_beat;
  logic            config_taken;
  logic            config_stop;
  logic            config_beat;
  logic [3:0]      config_register;  // one-hot tree base, key index, batch size, error injection
  logic [27:0]     config_data;

  // CROSSBAR
  logic [4:0]       source_valid;   // slices 0 to 3 and the rebase walk
  logic [4:0][1:0]  source_type;
  logic [4:0][2:0]  source_dst;
  logic [4:0][25:0] source_node;
  logic [4:0][4:0]  source_tag;
  logic [3:0]       answer_valid;
  logic [3:0][2:0]  answer_dst;
  logic [3:0][4:0]  answer_tag;
  logic [3:0][1:0]  answer_status;
  logic [3:0][63:0] answer_ctr;
  logic [3:0]       xbar_req_valid;
  logic [3:0][1:0]  xbar_req_type;
  logic [3:0][2:0]  xbar_req_src;
  logic [3:0][25:0] xbar_req_node;
  logic [3:0][4:0]  xbar_req_tag;
  logic [3:0]       xbar_rsp_valid;
  logic [3:0][4:0]  xbar_rsp_tag;
  logic [3:0][1:0]  xbar_rsp_status;
  logic [3:0][63:0] xbar_rsp_ctr;
  logic             pinned_req_valid;
  logic [1:0]       pinned_req_type;
  logic [2:0]       pinned_req_src;
  logic [25:0]      pinned_req_node;
  logic [4:0]       pinned_req_tag;
  logic             pinned_req_taken;
  logic             pinned_rsp_next;
  logic             pinned_rsp_valid;
  logic [2:0]       pinned_rsp_dst;
  logic [4:0]       pinned_rsp_tag;
  logic [1:0]       pinned_rsp_status;
  logic [63:0]      pinned_rsp_ctr;
  logic             walk_rsp_valid;
  logic [2:0]       walk_rsp_tag;
  logic [1:0]       walk_rsp_status;

  // ORDERING
  logic [3:0]       evict_valid;
  logic [3:0][25:0] evict_node;
  logic [3:0]       query_valid;
  logic [3:0][25:0] query_node;
  logic [3:0][3:0]  slice_hit;
  logic [3:0]       grant_valid;
  logic [3:0]       grant_ok;

  // PINNED STORE, WALK, LOG AND REFRESH
  logic             store_ready;
  logic [5:0]       op_node;
  logic [5:0]       op_slot;
  logic             walk_start;
  logic [57:0]      walk_major;
  logic             walk_mark;
  logic             walk_cleanup_done;
  logic             walk_active;
  logic [5:0]       walk_node;
  logic             walk_old_slot;
  logic             walk_stale_slot;
  logic [57:0]      walk_old_major;
  logic [63:0]      walk_stale;
  logic             walk_cleanup_request;
  logic             log_push;
  logic             log_full;
  logic [8:0]       log_count;
  logic             pop_request;
  logic             pop_taken;
  logic             pop_valid;
  logic [5:0]       pop_node;
  logic [5:0]       refresh_node;
  logic             fetch_valid;
  logic             fetch_ready;
  logic             fetch_release;
  logic [447:0]     node_words;
  logic [55:0]      node_parity;
  logic             mac_valid;
  logic [63:0]      mac_value;
  logic             mac_done;
  logic             refresh_pad_valid;
  logic [29:0]      refresh_pad_addr;
  logic [63:0]      refresh_pad_ctr;
  logic             refresh_pad_taken;
  logic             refresh_rsp_valid;
  logic             store_parity_error;
  logic             hash_error;

  // CONFIGURATION AND PAD LINK
  logic             key_hold;
  logic [27:0]      tree_base;
  logic [7:0]       key_index;
  logic [7:0]       batch_size;
  logic [63:0]      hkey;
  logic             hkey_load;
  logic [3:0]       inject_node;
  logic [3:0]       inject_hash;
  logic             inject_pinned;
  logic             key_request;
  logic             key_request_taken;
  logic             key_response;
  logic [3:0]       slice_pad_valid;
  logic [3:0][4:0]  slice_pad_tag;
  logic [3:0][29:0] slice_pad_addr;
  logic [3:0][63:0] slice_pad_ctr;
  logic [3:0]       slice_pad_credit;
  logic [3:0]       slice_pad_rsp_valid;
  logic [4:0]       slice_pad_rsp_tag;
  logic [63:0]      slice_pad_rsp_data;
  logic [3:0]       slice_alarm;
  logic [3:0][1:0]  slice_cause;

  ite_top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .mesh_clk     (mesh_clk),
    .mesh_rst_n   (mesh_rst_n),
    .core_sync_n  (core_sync_n),
    .core_reset_n (core_reset_n),
    .mesh_reset_n (mesh_reset_n)
  );

  // CHANNEL READY AND VALID
  // All four readys rise together once the last slice and the pinned store have finished their
  // clear. Channel 0 also stops while a configuration packet is applied.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      links_open <= 1'b0;
    end else begin
      links_open <= links_open | (store_ready & (slice_ready_state == 4'hf));
    end
  end

  ite_top_channel_gate u_gate0 (
    .clk          (clk),
    .reset_sync_n (core_sync_n),
    .links_open   (links_open),
    .stop         (config_stop),
    .req_valid    (ch0_req_valid),
    .req_op       (ch0_req_op),
    .slice_ready  (slice_ch_ready[0]),
    .req_ready    (ch0_req_ready),
    .open         (link_open[0]),
    .init_beat    (init_beat[0]),
    .port_reset_n (port0_reset_n)
  );

  ite_top_channel_gate u_gate1 (
    .clk          (clk),
    .reset_sync_n (core_sync_n),
    .links_open   (links_open),
    .stop         (1'b0),
    .req_valid    (ch1_req_valid),
    .req_op       (ch1_req_op),
    .slice_ready  (slice_ch_ready[1]),
    .req_ready    (ch1_req_ready),
    .open         (link_open[1]),
    .init_beat    (init_beat[1]),
    .port_reset_n ()
  );

  ite_top_channel_gate u_gate2 (
    .clk          (clk),
    .reset_sync_n (core_sync_n),
    .links_open   (links_open),
    .stop         (1'b0),
    .req_valid    (ch2_req_valid),
    .req_op       (ch2_req_op),
    .slice_ready  (slice_ch_ready[2]),
    .req_ready    (ch2_req_ready),
    .open         (link_open[2]),
    .init_beat    (init_beat[2]),
    .port_reset_n ()
  );

  ite_top_channel_gate u_gate3 (
    .clk          (clk),
    .reset_sync_n (core_sync_n),
    .links_open   (links_open),
    .stop         (1'b0),
    .req_valid    (ch3_req_valid),
    .req_op       (ch3_req_op),
    .slice_ready  (slice_ch_ready[3]),
    .req_ready    (ch3_req_ready),
    .open         (link_open[3]),
    .init_beat    (init_beat[3]),
    .port_reset_n ()
  );

  // The slice's own setup on its valid pin leaves the top one gate after the port buffer. Slice 0
  // therefore sees the CFG beats too and drops them, as it drops the reserved operations.
  assign slice_ch_valid[0] = ch0_req_valid & link_open[0];
  assign slice_ch_valid[1] = ch1_req_valid & link_open[1];
  assign slice_ch_valid[2] = ch2_req_valid & link_open[2];
  assign slice_ch_valid[3] = ch3_req_valid & link_open[3];

  // CONFIGURATION BEAT
  // A CFG beat is registered at channel 0's port and reaches the configuration one cycle later.
  // The port keeps ready low for the beat on its way, then for as long as the hash key is awaited.
  assign config_taken = ch0_req_valid & ch0_req_ready & (ch0_req_op == 3'd4);
  assign config_stop = config_taken | config_beat | key_hold;

  always_ff @(posedge clk) begin
    if (!port0_reset_n) begin
      config_beat <= 1'b0;
    end else begin
      config_beat <= config_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (config_taken) begin
      config_data <= ch0_req_data[27:0];
      for (int r = 0; r < 4; r++) begin
        config_register[r] <= ch0_req_addr == 28'(r);
      end
    end
  end

  // RESPONSE CODES
  // Operation and status codes above 2 are reserved, so the top bit of each is held at zero at the
  // port and the slices' copies of it are not used.
  assign ch0_rsp_op = {1'b0, slice_rsp_op[0][1:0]};
  assign ch1_rsp_op = {1'b0, slice_rsp_op[1][1:0]};
  assign ch2_rsp_op = {1'b0, slice_rsp_op[2][1:0]};
  assign ch3_rsp_op = {1'b0, slice_rsp_op[3][1:0]};
  assign ch0_rsp_status = {1'b0, slice_rsp_status[0][1:0]};
  assign ch1_rsp_status = {1'b0, slice_rsp_status[1][1:0]};
  assign ch2_rsp_status = {1'b0, slice_rsp_status[2][1:0]};
  assign ch3_rsp_status = {1'b0, slice_rsp_status[3][1:0]};

  // SLICES
  ite_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_sync_n),
    .slice_id        (2'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .ch_req_valid    (slice_ch_valid[0]),
    .ch_req_ready    (slice_ch_ready[0]),
    .ch_req_op       (ch0_req_op),
    .ch_req_tag      (ch0_req_tag),
    .ch_req_addr     (ch0_req_addr),
    .ch_req_data     (ch0_req_data),
    .ch_req_last     (ch0_req_last),
    .ch_rsp_valid    (ch0_rsp_valid),
    .ch_rsp_ready    (ch0_rsp_ready),
    .ch_rsp_op       (slice_rsp_op[0]),
    .ch_rsp_tag      (ch0_rsp_tag),
    .ch_rsp_addr     (ch0_rsp_addr),
    .ch_rsp_data     (ch0_rsp_data),
    .ch_rsp_minor    (ch0_rsp_minor),
    .ch_rsp_status   (slice_rsp_status[0]),
    .ch_rsp_last     (ch0_rsp_last),
    .xo_req_valid    (source_valid[0]),
    .xo_req_type     (source_type[0]),
    .xo_req_dst      (source_dst[0]),
    .xo_req_node     (source_node[0]),
    .xo_req_tag      (source_tag[0]),
    .xo_rsp_valid    (answer_valid[0]),
    .xo_rsp_dst      (answer_dst[0]),
    .xo_rsp_tag      (answer_tag[0]),
    .xo_rsp_status   (answer_status[0]),
    .xo_rsp_ctr      (answer_ctr[0]),
    .xi_req_valid    (xbar_req_valid[0]),
    .xi_req_type     (xbar_req_type[0]),
    .xi_req_src      (xbar_req_src[0]),
    .xi_req_node     (xbar_req_node[0]),
    .xi_req_tag      (xbar_req_tag[0]),
    .xi_rsp_valid    (xbar_rsp_valid[0]),
    .xi_rsp_tag      (xbar_rsp_tag[0]),
    .xi_rsp_status   (xbar_rsp_status[0]),
    .xi_rsp_ctr      (xbar_rsp_ctr[0]),
    .ord_evict_valid (evict_valid[0]),
    .ord_evict_node  (evict_node[0]),
    .ord_query_valid (query_valid),
    .ord_query_node  (query_node),
    .ord_hit         (slice_hit[0]),
    .ord_grant_valid (grant_valid[0]),
    .ord_grant_ok    (grant_ok[0]),
    .pad_req_valid   (slice_pad_valid[0]),
    .pad_req_tag     (slice_pad_tag[0]),
    .pad_req_addr    (slice_pad_addr[0]),
    .pad_req_ctr     (slice_pad_ctr[0]),
    .pad_req_credit  (slice_pad_credit[0]),
    .pad_rsp_valid   (slice_pad_rsp_valid[0]),
    .pad_rsp_tag     (slice_pad_rsp_tag),
    .pad_rsp_data    (slice_pad_rsp_data),
    .cfg_tree_base   (tree_base),
    .cfg_hkey        (hkey),
    .cfg_hkey_valid  (hkey_load),
    .cfg_inject_node (inject_node[0]),
    .cfg_inject_hash (inject_hash[0]),
    .alarm_valid     (slice_alarm[0]),
    .alarm_cause     (slice_cause[0]),
    .ready_state     (slice_ready_state[0])
  );

  ite_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_sync_n),
    .slice_id        (2'd1),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .ch_req_valid    (slice_ch_valid[1]),
    .ch_req_ready    (slice_ch_ready[1]),
    .ch_req_op       (ch1_req_op),
    .ch_req_tag      (ch1_req_tag),
    .ch_req_addr     (ch1_req_addr),
    .ch_req_data     (ch1_req_data),
    .ch_req_last     (ch1_req_last),
    .ch_rsp_valid    (ch1_rsp_valid),
    .ch_rsp_ready    (ch1_rsp_ready),
    .ch_rsp_op       (slice_rsp_op[1]),
    .ch_rsp_tag      (ch1_rsp_tag),
    .ch_rsp_addr     (ch1_rsp_addr),
    .ch_rsp_data     (ch1_rsp_data),
    .ch_rsp_minor    (ch1_rsp_minor),
    .ch_rsp_status   (slice_rsp_status[1]),
    .ch_rsp_last     (ch1_rsp_last),
    .xo_req_valid    (source_valid[1]),
    .xo_req_type     (source_type[1]),
    .xo_req_dst      (source_dst[1]),
    .xo_req_node     (source_node[1]),
    .xo_req_tag      (source_tag[1]),
    .xo_rsp_valid    (answer_valid[1]),
    .xo_rsp_dst      (answer_dst[1]),
    .xo_rsp_tag      (answer_tag[1]),
    .xo_rsp_status   (answer_status[1]),
    .xo_rsp_ctr      (answer_ctr[1]),
    .xi_req_valid    (xbar_req_valid[1]),
    .xi_req_type     (xbar_req_type[1]),
    .xi_req_src      (xbar_req_src[1]),
    .xi_req_node     (xbar_req_node[1]),
    .xi_req_tag      (xbar_req_tag[1]),
    .xi_rsp_valid    (xbar_rsp_valid[1]),
    .xi_rsp_tag      (xbar_rsp_tag[1]),
    .xi_rsp_status   (xbar_rsp_status[1]),
    .xi_rsp_ctr      (xbar_rsp_ctr[1]),
    .ord_evict_valid (evict_valid[1]),
    .ord_evict_node  (evict_node[1]),
    .ord_query_valid (query_valid),
    .ord_query_node  (query_node),
    .ord_hit         (slice_hit[1]),
    .ord_grant_valid (grant_valid[1]),
    .ord_grant_ok    (grant_ok[1]),
    .pad_req_valid   (slice_pad_valid[1]),
    .pad_req_tag     (slice_pad_tag[1]),
    .pad_req_addr    (slice_pad_addr[1]),
    .pad_req_ctr     (slice_pad_ctr[1]),
    .pad_req_credit  (slice_pad_credit[1]),
    .pad_rsp_valid   (slice_pad_rsp_valid[1]),
    .pad_rsp_tag     (slice_pad_rsp_tag),
    .pad_rsp_data    (slice_pad_rsp_data),
    .cfg_tree_base   (tree_base),
    .cfg_hkey        (hkey),
    .cfg_hkey_valid  (hkey_load),
    .cfg_inject_node (inject_node[1]),
    .cfg_inject_hash (inject_hash[1]),
    .alarm_valid     (slice_alarm[1]),
    .alarm_cause     (slice_cause[1]),
    .ready_state     (slice_ready_state[1])
  );

  ite_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_sync_n),
    .slice_id        (2'd2),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .ch_req_valid    (slice_ch_valid[2]),
    .ch_req_ready    (slice_ch_ready[2]),
    .ch_req_op       (ch2_req_op),
    .ch_req_tag      (ch2_req_tag),
    .ch_req_addr     (ch2_req_addr),
    .ch_req_data     (ch2_req_data),
    .ch_req_last     (ch2_req_last),
    .ch_rsp_valid    (ch2_rsp_valid),
    .ch_rsp_ready    (ch2_rsp_ready),
    .ch_rsp_op       (slice_rsp_op[2]),
    .ch_rsp_tag      (ch2_rsp_tag),
    .ch_rsp_addr     (ch2_rsp_addr),
    .ch_rsp_data     (ch2_rsp_data),
    .ch_rsp_minor    (ch2_rsp_minor),
    .ch_rsp_status   (slice_rsp_status[2]),
    .ch_rsp_last     (ch2_rsp_last),
    .xo_req_valid    (source_valid[2]),
    .xo_req_type     (source_type[2]),
    .xo_req_dst      (source_dst[2]),
    .xo_req_node     (source_node[2]),
    .xo_req_tag      (source_tag[2]),
    .xo_rsp_valid    (answer_valid[2]),
    .xo_rsp_dst      (answer_dst[2]),
    .xo_rsp_tag      (answer_tag[2]),
    .xo_rsp_status   (answer_status[2]),
    .xo_rsp_ctr      (answer_ctr[2]),
    .xi_req_valid    (xbar_req_valid[2]),
    .xi_req_type     (xbar_req_type[2]),
    .xi_req_src      (xbar_req_src[2]),
    .xi_req_node     (xbar_req_node[2]),
    .xi_req_tag      (xbar_req_tag[2]),
    .xi_rsp_valid    (xbar_rsp_valid[2]),
    .xi_rsp_tag      (xbar_rsp_tag[2]),
    .xi_rsp_status   (xbar_rsp_status[2]),
    .xi_rsp_ctr      (xbar_rsp_ctr[2]),
    .ord_evict_valid (evict_valid[2]),
    .ord_evict_node  (evict_node[2]),
    .ord_query_valid (query_valid),
    .ord_query_node  (query_node),
    .ord_hit         (slice_hit[2]),
    .ord_grant_valid (grant_valid[2]),
    .ord_grant_ok    (grant_ok[2]),
    .pad_req_valid   (slice_pad_valid[2]),
    .pad_req_tag     (slice_pad_tag[2]),
    .pad_req_addr    (slice_pad_addr[2]),
    .pad_req_ctr     (slice_pad_ctr[2]),
    .pad_req_credit  (slice_pad_credit[2]),
    .pad_rsp_valid   (slice_pad_rsp_valid[2]),
    .pad_rsp_tag     (slice_pad_rsp_tag),
    .pad_rsp_data    (slice_pad_rsp_data),
    .cfg_tree_base   (tree_base),
    .cfg_hkey        (hkey),
    .cfg_hkey_valid  (hkey_load),
    .cfg_inject_node (inject_node[2]),
    .cfg_inject_hash (inject_hash[2]),
    .alarm_valid     (slice_alarm[2]),
    .alarm_cause     (slice_cause[2]),
    .ready_state     (slice_ready_state[2])
  );

  ite_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_sync_n),
    .slice_id        (2'd3),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .ch_req_valid    (slice_ch_valid[3]),
    .ch_req_ready    (slice_ch_ready[3]),
    .ch_req_op       (ch3_req_op),
    .ch_req_tag      (ch3_req_tag),
    .ch_req_addr     (ch3_req_addr),
    .ch_req_data     (ch3_req_data),
    .ch_req_last     (ch3_req_last),
    .ch_rsp_valid    (ch3_rsp_valid),
    .ch_rsp_ready    (ch3_rsp_ready),
    .ch_rsp_op       (slice_rsp_op[3]),
    .ch_rsp_tag      (ch3_rsp_tag),
    .ch_rsp_addr     (ch3_rsp_addr),
    .ch_rsp_data     (ch3_rsp_data),
    .ch_rsp_minor    (ch3_rsp_minor),
    .ch_rsp_status   (slice_rsp_status[3]),
    .ch_rsp_last     (ch3_rsp_last),
    .xo_req_valid    (source_valid[3]),
    .xo_req_type     (source_type[3]),
    .xo_req_dst      (source_dst[3]),
    .xo_req_node     (source_node[3]),
    .xo_req_tag      (source_tag[3]),
    .xo_rsp_valid    (answer_valid[3]),
    .xo_rsp_dst      (answer_dst[3]),
    .xo_rsp_tag      (answer_tag[3]),
    .xo_rsp_status   (answer_status[3]),
    .xo_rsp_ctr      (answer_ctr[3]),
    .xi_req_valid    (xbar_req_valid[3]),
    .xi_req_type     (xbar_req_type[3]),
    .xi_req_src      (xbar_req_src[3]),
    .xi_req_node     (xbar_req_node[3]),
    .xi_req_tag      (xbar_req_tag[3]),
    .xi_rsp_valid    (xbar_rsp_valid[3]),
    .xi_rsp_tag      (xbar_rsp_tag[3]),
    .xi_rsp_status   (xbar_rsp_status[3]),
    .xi_rsp_ctr      (xbar_rsp_ctr[3]),
    .ord_evict_valid (evict_valid[3]),
    .ord_evict_node  (evict_node[3]),
    .ord_query_valid (query_valid),
    .ord_query_node  (query_node),
    .ord_hit         (slice_hit[3]),
    .ord_grant_valid (grant_valid[3]),
    .ord_grant_ok    (grant_ok[3]),
    .pad_req_valid   (slice_pad_valid[3]),
    .pad_req_tag     (slice_pad_tag[3]),
    .pad_req_addr    (slice_pad_addr[3]),
    .pad_req_ctr     (slice_pad_ctr[3]),
    .pad_req_credit  (slice_pad_credit[3]),
    .pad_rsp_valid   (slice_pad_rsp_valid[3]),
    .pad_rsp_tag     (slice_pad_rsp_tag),
    .pad_rsp_data    (slice_pad_rsp_data),
    .cfg_tree_base   (tree_base),
    .cfg_hkey        (hkey),
    .cfg_hkey_valid  (hkey_load),
    .cfg_inject_node (inject_node[3]),
    .cfg_inject_hash (inject_hash[3]),
    .alarm_valid     (slice_alarm[3]),
    .alarm_cause     (slice_cause[3]),
    .ready_state     (slice_ready_state[3])
  );

  assign scan_out[37:32] = '0;

  // CROSSBAR
  ite_top_crossbar u_crossbar (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .source_valid         (source_valid),
    .source_type          (source_type),
    .source_dst           (source_dst),
    .source_node          (source_node),
    .source_tag           (source_tag),
    .slice_req_valid      (xbar_req_valid),
    .slice_req_type       (xbar_req_type),
    .slice_req_src        (xbar_req_src),
    .slice_req_node       (xbar_req_node),
    .slice_req_tag        (xbar_req_tag),
    .pinned_req_valid     (pinned_req_valid),
    .pinned_req_type      (pinned_req_type),
    .pinned_req_src       (pinned_req_src),
    .pinned_req_node      (pinned_req_node),
    .pinned_req_tag       (pinned_req_tag),
    .pinned_req_taken     (pinned_req_taken),
    .slice_rsp_valid      (answer_valid),
    .slice_rsp_dst        (answer_dst),
    .slice_rsp_tag        (answer_tag),
    .slice_rsp_status     (answer_status),
    .slice_rsp_ctr        (answer_ctr),
    .pinned_rsp_next      (pinned_rsp_next),
    .pinned_rsp_valid     (pinned_rsp_valid),
    .pinned_rsp_dst       (pinned_rsp_dst),
    .pinned_rsp_tag       (pinned_rsp_tag),
    .pinned_rsp_status    (pinned_rsp_status),
    .pinned_rsp_ctr       (pinned_rsp_ctr),
    .requester_rsp_valid  (xbar_rsp_valid),
    .requester_rsp_tag    (xbar_rsp_tag),
    .requester_rsp_status (xbar_rsp_status),
    .requester_rsp_ctr    (xbar_rsp_ctr),
    .walk_rsp_valid       (walk_rsp_valid),
    .walk_rsp_tag         (walk_rsp_tag),
    .walk_rsp_status      (walk_rsp_status)
  );

  // ORDERING
  ite_top_ordering u_ordering (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .evict_valid  (evict_valid),
    .evict_node   (evict_node),
    .query_valid  (query_valid),
    .query_node   (query_node),
    .slice_hit    (slice_hit),
    .grant_valid  (grant_valid),
    .grant_ok     (grant_ok),
    .pmu_query    (pmu_ord_query),
    .pmu_answer   (pmu_ord_answer),
    .pmu_conflict (pmu_ord_conflict)
  );

  // PINNED STORE
  ite_top_pinned_store u_pinned_store (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .clear_done           (store_ready),
    .req_valid            (pinned_req_valid),
    .req_type             (pinned_req_type),
    .req_src              (pinned_req_src),
    .req_node             (pinned_req_node),
    .req_tag              (pinned_req_tag),
    .req_taken            (pinned_req_taken),
    .rsp_next             (pinned_rsp_next),
    .rsp_valid            (pinned_rsp_valid),
    .rsp_dst              (pinned_rsp_dst),
    .rsp_tag              (pinned_rsp_tag),
    .rsp_status           (pinned_rsp_status),
    .rsp_ctr              (pinned_rsp_ctr),
    .op_node              (op_node),
    .op_slot              (op_slot),
    .walk_start           (walk_start),
    .walk_major           (walk_major),
    .walk_mark            (walk_mark),
    .walk_cleanup_done    (walk_cleanup_done),
    .walk_active          (walk_active),
    .walk_node            (walk_node),
    .walk_old_slot        (walk_old_slot),
    .walk_stale_slot      (walk_stale_slot),
    .walk_old_major       (walk_old_major),
    .walk_stale           (walk_stale),
    .walk_cleanup_request (walk_cleanup_request),
    .log_full             (log_full),
    .log_push             (log_push),
    .fetch_valid          (fetch_valid),
    .fetch_node           (refresh_node),
    .fetch_ready          (fetch_ready),
    .fetch_release        (fetch_release),
    .node_words           (node_words),
    .node_parity          (node_parity),
    .mac_valid            (mac_valid),
    .mac_node             (refresh_node),
    .mac_value            (mac_value),
    .mac_done             (mac_done),
    .inject               (inject_pinned),
    .parity_error         (store_parity_error)
  );

  ite_top_rebase_walk u_rebase_walk (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .op_node         (op_node),
    .op_slot         (op_slot),
    .start           (walk_start),
    .start_major     (walk_major),
    .mark            (walk_mark),
    .cleanup_done    (walk_cleanup_done),
    .active          (walk_active),
    .node_index      (walk_node),
    .old_slot        (walk_old_slot),
    .stale_slot      (walk_stale_slot),
    .old_major       (walk_old_major),
    .stale           (walk_stale),
    .cleanup_request (walk_cleanup_request),
    .req_valid       (source_valid[4]),
    .req_dst         (source_dst[4]),
    .req_node        (source_node[4]),
    .req_tag         (source_tag[4]),
    .rsp_valid       (walk_rsp_valid),
    .rsp_tag         (walk_rsp_tag),
    .rsp_status      (walk_rsp_status)
  );

  assign source_type[4] = 2'd2;

  // ROOT-UPDATE LOG AND REFRESH
  ite_top_root_log u_root_log (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .push        (log_push),
    .push_node   (op_node),
    .pop_request (pop_request),
    .pop_taken   (pop_taken),
    .pop_valid   (pop_valid),
    .pop_node    (pop_node),
    .count       (log_count),
    .full        (log_full)
  );

  ite_top_refresh u_refresh (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .batch_size    (batch_size),
    .tree_base     (tree_base),
    .hkey          (hkey),
    .hkey_load     (hkey_load),
    .log_count     (log_count),
    .pop_request   (pop_request),
    .pop_taken     (pop_taken),
    .pop_valid     (pop_valid),
    .pop_node      (pop_node),
    .node_index    (refresh_node),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_release (fetch_release),
    .node_words    (node_words),
    .node_parity   (node_parity),
    .mac_valid     (mac_valid),
    .mac_value     (mac_value),
    .mac_done      (mac_done),
    .pad_valid     (refresh_pad_valid),
    .pad_addr      (refresh_pad_addr),
    .pad_ctr       (refresh_pad_ctr),
    .pad_taken     (refresh_pad_taken),
    .pad_rsp_valid (refresh_rsp_valid),
    .pad_rsp_data  (slice_pad_rsp_data),
    .hash_error    (hash_error)
  );

  // CONFIGURATION
  ite_top_config u_config (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .beat_valid        (config_beat),
    .beat_register     (config_register),
    .beat_data         (config_data),
    .init_taken        (init_beat != 4'd0),
    .key_hold          (key_hold),
    .key_request       (key_request),
    .key_request_taken (key_request_taken),
    .key_response      (key_response),
    .key_data          (slice_pad_rsp_data),
    .tree_base         (tree_base),
    .key_index         (key_index),
    .batch_size        (batch_size),
    .hkey              (hkey),
    .hkey_load         (hkey_load),
    .inject_node       (inject_node),
    .inject_hash       (inject_hash),
    .inject_pinned     (inject_pinned)
  );

  // PAD LINK
  ite_top_pad_port u_pad_port (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .key_index         (key_index),
    .slice_valid       (slice_pad_valid),
    .slice_tag         (slice_pad_tag),
    .slice_addr        (slice_pad_addr),
    .slice_ctr         (slice_pad_ctr),
    .slice_credit      (slice_pad_credit),
    .refresh_valid     (refresh_pad_valid),
    .refresh_addr      (refresh_pad_addr),
    .refresh_ctr       (refresh_pad_ctr),
    .refresh_taken     (refresh_pad_taken),
    .key_valid         (key_request),
    .key_taken         (key_request_taken),
    .pad_req_valid     (pad_req_valid),
    .pad_req_ready     (pad_req_ready),
    .pad_req_id        (pad_req_id),
    .pad_req_key       (pad_req_key),
    .pad_req_addr      (pad_req_addr),
    .pad_req_ctr       (pad_req_ctr),
    .pad_rsp_valid     (pad_rsp_valid),
    .pad_rsp_id        (pad_rsp_id),
    .pad_rsp_data      (pad_rsp_data),
    .slice_rsp_valid   (slice_pad_rsp_valid),
    .rsp_tag           (slice_pad_rsp_tag),
    .rsp_data          (slice_pad_rsp_data),
    .refresh_rsp_valid (refresh_rsp_valid),
    .key_rsp_valid     (key_response)
  );

  // ALARM
  ite_top_alarm u_alarm (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .slice_alarm  (slice_alarm),
    .slice_cause  (slice_cause),
    .parity_error (store_parity_error),
    .hash_error   (hash_error),
    .alarm        (pad_alarm),
    .alarm_source (pad_alarm_src)
  );

  // MESH SEGMENT
  ite_top_mesh u_mesh (
    .mesh_clk     (mesh_clk),
    .mesh_reset_n (mesh_reset_n),
    .in_valid     (mesh_in_valid),
    .in_data      (mesh_in_data),
    .out_valid    (mesh_out_valid),
    .out_data     (mesh_out_data)
  );

endmodule

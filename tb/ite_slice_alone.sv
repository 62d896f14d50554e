`timescale 1ns / 1ps

module ite_slice_alone (
  input  logic        clk,
  input  logic        run,
  input  int unsigned seed,
  output logic        finished,
  output int          errors
);
  import ite_bench_pkg::*;

  localparam bit [1:0] X_PREAD = 2'd0;
  localparam bit [1:0] X_PUPD = 2'd1;
  localparam bit [1:0] X_REBASE = 2'd2;
  localparam bit [1:0] X_OK = 2'd0;
  localparam bit [1:0] X_RETRY = 2'd1;
  localparam bit [1:0] X_ERROR = 2'd2;

  localparam int LEAVES = 24;
  localparam int PAGES = 16;
  localparam int WALK_TAG = 27;

  typedef struct packed {
    bit [2:0]  op;
    bit [5:0]  tag;
    bit [27:0] addr;
    bit [63:0] data;
    bit        last;
  } beat_t;

  typedef struct packed {
    bit [5:0]  tag;
    bit [27:0] line;
    node_t     words;
    longint    due;
  } fill_t;

  typedef struct packed {
    bit [1:0]  op;
    bit [2:0]  src;
    bit [25:0] node;
    bit [4:0]  tag;
    longint    arrive;
  } xreq_t;

  typedef struct packed {
    bit [2:0]  dst;
    bit [4:0]  tag;
    bit [1:0]  status;
    bit [63:0] ctr;
    bit        from_slice;
    longint    due;
  } xrsp_t;

  typedef struct packed {
    bit [4:0]  tag;
    bit [29:0] addr;
    word_t     ctr;
    bit        credited;
    longint    credit_due;
    longint    rsp_due;
  } pad_t;

  // SLICE PORTS
  logic         rst_n = 1'b0;
  logic [1:0]   slice_id = '0;
  logic [7:0]   scan_out;
  logic         ch_req_valid = 1'b0;
  logic         ch_req_ready;
  logic [2:0]   ch_req_op = '0;
  logic [5:0]   ch_req_tag = '0;
  logic [27:0]  ch_req_addr = '0;
  logic [63:0]  ch_req_data = '0;
  logic         ch_req_last = 1'b0;
  logic         ch_rsp_valid;
  logic         ch_rsp_ready = 1'b0;
  logic [2:0]   ch_rsp_op;
  logic [5:0]   ch_rsp_tag;
  logic [27:0]  ch_rsp_addr;
  logic [63:0]  ch_rsp_data;
  logic [5:0]   ch_rsp_minor;
  logic [2:0]   ch_rsp_status;
  logic         ch_rsp_last;
  logic         xo_req_valid;
  logic [1:0]   xo_req_type;
  logic [2:0]   xo_req_dst;
  logic [25:0]  xo_req_node;
  logic [4:0]   xo_req_tag;
  logic         xo_rsp_valid;
  logic [2:0]   xo_rsp_dst;
  logic [4:0]   xo_rsp_tag;
  logic [1:0]   xo_rsp_status;
  logic [63:0]  xo_rsp_ctr;
  logic         xi_req_valid = 1'b0;
  logic [1:0]   xi_req_type = '0;
  logic [2:0]   xi_req_src = '0;
  logic [25:0]  xi_req_node = '0;
  logic [4:0]   xi_req_tag = '0;
  logic         xi_rsp_valid = 1'b0;
  logic [4:0]   xi_rsp_tag = '0;
  logic [1:0]   xi_rsp_status = '0;
  logic [63:0]  xi_rsp_ctr = '0;
  logic         ord_evict_valid;
  logic [25:0]  ord_evict_node;
  logic [3:0]   ord_query_valid = '0;
  logic [103:0] ord_query_node = '0;
  logic [3:0]   ord_hit;
  logic         ord_grant_valid = 1'b0;
  logic         ord_grant_ok;
  logic         pad_req_valid;
  logic [4:0]   pad_req_tag;
  logic [29:0]  pad_req_addr;
  logic [63:0]  pad_req_ctr;
  logic         pad_req_credit = 1'b0;
  logic         pad_rsp_valid = 1'b0;
  logic [4:0]   pad_rsp_tag = '0;
  logic [63:0]  pad_rsp_data = '0;
  logic [27:0]  cfg_tree_base = '0;
  logic [63:0]  cfg_hkey = '0;
  logic         cfg_hkey_valid = 1'b0;
  logic         alarm_valid;
  logic [1:0]   alarm_cause;
  logic         ready_state;

  // The grant register in the slice takes the OR of the answer registers in the same cycle, as the
  // top does without a register. The other slices are modelled without conflicts.
  assign ord_grant_ok = !ord_hit[slice_id];

  ite_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(slice_id),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out),
    .ch_req_valid(ch_req_valid),
    .ch_req_ready(ch_req_ready),
    .ch_req_op(ch_req_op),
    .ch_req_tag(ch_req_tag),
    .ch_req_addr(ch_req_addr),
    .ch_req_data(ch_req_data),
    .ch_req_last(ch_req_last),
    .ch_rsp_valid(ch_rsp_valid),
    .ch_rsp_ready(ch_rsp_ready),
    .ch_rsp_op(ch_rsp_op),
    .ch_rsp_tag(ch_rsp_tag),
    .ch_rsp_addr(ch_rsp_addr),
    .ch_rsp_data(ch_rsp_data),
    .ch_rsp_minor(ch_rsp_minor),
    .ch_rsp_status(ch_rsp_status),
    .ch_rsp_last(ch_rsp_last),
    .xo_req_valid(xo_req_valid),
    .xo_req_type(xo_req_type),
    .xo_req_dst(xo_req_dst),
    .xo_req_node(xo_req_node),
    .xo_req_tag(xo_req_tag),
    .xo_rsp_valid(xo_rsp_valid),
    .xo_rsp_dst(xo_rsp_dst),
    .xo_rsp_tag(xo_rsp_tag),
    .xo_rsp_status(xo_rsp_status),
    .xo_rsp_ctr(xo_rsp_ctr),
    .xi_req_valid(xi_req_valid),
    .xi_req_type(xi_req_type),
    .xi_req_src(xi_req_src),
    .xi_req_node(xi_req_node),
    .xi_req_tag(xi_req_tag),
    .xi_rsp_valid(xi_rsp_valid),
    .xi_rsp_tag(xi_rsp_tag),
    .xi_rsp_status(xi_rsp_status),
    .xi_rsp_ctr(xi_rsp_ctr),
    .ord_evict_valid(ord_evict_valid),
    .ord_evict_node(ord_evict_node),
    .ord_query_valid(ord_query_valid),
    .ord_query_node(ord_query_node),
    .ord_hit(ord_hit),
    .ord_grant_valid(ord_grant_valid),
    .ord_grant_ok(ord_grant_ok),
    .pad_req_valid(pad_req_valid),
    .pad_req_tag(pad_req_tag),
    .pad_req_addr(pad_req_addr),
    .pad_req_ctr(pad_req_ctr),
    .pad_req_credit(pad_req_credit),
    .pad_rsp_valid(pad_rsp_valid),
    .pad_rsp_tag(pad_rsp_tag),
    .pad_rsp_data(pad_rsp_data),
    .cfg_tree_base(cfg_tree_base),
    .cfg_hkey(cfg_hkey),
    .cfg_hkey_valid(cfg_hkey_valid),
    .cfg_inject_node(1'b0),
    .cfg_inject_hash(1'b0),
    .alarm_valid(alarm_valid),
    .alarm_cause(alarm_cause),
    .ready_state(ready_state)
  );

  // RUN CONTROL
  int        limit;           // cycles from a request to its answer
  int        traffic_cycles;
  int        other_sources;   // other channels that send crossbar requests
  bit        trace;
  int        owed_limit;      // answers owed by the slice that hold back the top, 0 for none
  longint    now;
  longint    traffic_start;
  longint    traffic_end;
  longint    last_activity;
  bit        bound_failed [3];  // own READ and WRITE, other sources, own crossbar requests
  longint    first_bound_fail;
  bit        active;
  bit        traffic_on;
  bit [63:0] rng_state;
  int        epoch;
  bit [7:0]  key;
  bit [27:0] base;
  word_t     hkey;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int unsigned below(int unsigned range);
    return (range == 0) ? 0 : random32() % range;
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("CHECK FAIL cycle %0d (%0.3f ns): xinput: %s", now, $realtime, message);
    if (errors >= 8) finished = 1'b1;
  endfunction

  // NODE IDS
  function automatic bit [1:0] home_of_node(bit [25:0] node);
    return home_of(int'(node[25:24]), node[23:0]);
  endfunction

  function automatic bit [25:0] parent_of(bit [25:0] node);
    return {node[25:24] + 2'd1, 6'd0, node[23:6]};
  endfunction

  // Destination of a request that names this child
  function automatic bit [2:0] destination_of(bit [25:0] child);
    bit [25:0] parent = parent_of(child);
    if (parent[25:24] == 2'd3) return 3'd4;
    return {1'b0, home_of_node(parent)};
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      X_PREAD: return "PREAD";
      X_PUPD: return "PUPD";
      X_REBASE: return "REBASE";
      default: return "type 3";
    endcase
  endfunction

  // MEMORY OF THE CHANNEL
  node_t     memory [bit [27:0]];
  word_t     last_pad_counter [bit [27:0]];
  bit [27:0] init_lines [$];

  function automatic node_t memory_read(bit [27:0] line);
    if (memory.exists(line)) return memory[line];
    return init_image(key, epoch, slice_id, line);
  endfunction

  // CHANNEL REQUEST LINK
  beat_t     single_queue [$];
  fill_t     fill_queue [$];
  bit        drive_valid;
  beat_t     drive_beat;
  fill_t     fill_current;
  int        fill_beat;        // next beat of the current FILL, -1 for none
  bit        fetch_busy [64];
  int        fetches;
  int        fills;

  // Own READ and WRITE traffic
  bit [21:0] pages [PAGES];
  bit        tag_open [16];
  bit        tag_queued [16];
  bit [27:0] tag_addr [16];
  bit        tag_write [16];
  bit [5:0]  tag_minor [16];
  longint    tag_taken [16];
  int        line_writes [bit [27:0]];
  int        own_open;
  int        own_answered;
  int        own_reads;
  int        own_writes;

  // CHANNEL RESPONSE LINK
  bit        rsp_ready_driven;
  int        writeback_beat;
  bit [27:0] writeback_line;
  node_t     writeback_words;
  int        writebacks;
  int        init_writebacks;

  // PAD ENGINE
  pad_t      pad_pending [$];
  int        pad_uncredited;

  // ORDERING
  bit        own_query_open;
  longint    own_grant_at;
  int        own_grants;
  int        own_conflicts;
  bit        query_busy [4];
  int        query_leaf [4];
  longint    query_at [4];
  bit [3:0]  query_drive;
  bit [103:0] query_nodes;
  int        leaf_conflicts;

  // CROSSBAR IN THE TOP
  xreq_t     arriving [$];
  xreq_t     waiting [$];
  xrsp_t     delivery [$];      // answers to the modelled sources and walks
  xrsp_t     own_answers [$];   // answers to the slice's own requests, onto xi_rsp
  longint    taken_in_slice [bit [7:0]];        // {source, tag} of requests taken by the slice
  bit [1:0]  taken_op [bit [7:0]];
  int        slice_owed;
  bit        own_xo_open [32];
  longint    own_xo_sent [32];
  bit [1:0]  own_xo_op [32];
  bit [25:0] own_xo_node [32];
  int        top_retries;
  int        own_xo_requests;
  int        own_xo_served;
  int        own_xo_retried;
  int        loopback_requests;

  // MODELLED LEAVES OF THE OTHER CHANNELS
  // State 0 waits to send, 1 waits for an ordering query, 2 is in flight, 3 is done.
  bit [25:0] leaf_node [LEAVES];
  bit [2:0]  leaf_source [LEAVES];
  bit [4:0]  leaf_tag [LEAVES];
  int        leaf_state [LEAVES];
  bit [1:0]  leaf_op [LEAVES];
  longint    leaf_next [LEAVES];
  longint    leaf_first [LEAVES];
  word_t     leaf_counter [LEAVES];
  int        leaf_updates [LEAVES];
  int        leaf_count;
  int        leaf_sends;
  int        leaf_retries;
  int        slice_retries;     // RETRY answers of the slice to the other sources
  int        leaf_served;
  int        leaf_served_updates;
  longint    leaf_worst;
  int        send_turn [4];

  // PARENTS OUTSIDE THE SLICE
  // Counters of the parents that other slices and the pinned store hold, with their rebase walks.
  node_t     parent_node [bit [25:0]];
  node_t     walk_old [bit [25:0]];
  bit [63:0] walk_done [bit [25:0]];
  bit        walk_flight [bit [25:0]];
  int        walk_slot [bit [25:0]];
  longint    walk_next [bit [25:0]];
  int        walks_started;
  int        walk_rebases;

  // REQUESTS TO THE TOP
  function automatic void arrive(bit [1:0] op, bit [2:0] src, bit [25:0] node, bit [4:0] tag,
                                 longint when);
    xreq_t request;
    request.op = op;
    request.src = src;
    request.node = node;
    request.tag = tag;
    request.arrive = when;
    arriving.push_back(request);
  endfunction

  function automatic void deliver(bit [2:0] dst, bit [4:0] tag, bit [1:0] status, word_t ctr,
                                  bit from_slice, longint due);
    xrsp_t answer;
    answer.dst = dst;
    answer.tag = tag;
    answer.status = status;
    answer.ctr = ctr;
    answer.from_slice = from_slice;
    answer.due = due;
    if (dst == {1'b0, slice_id}) own_answers.push_back(answer);
    else delivery.push_back(answer);
  endfunction

  // PARENT MODEL
  function automatic bit walk_in_home(bit [2:0] home);
    foreach (walk_done[parent]) begin
      bit [2:0] walk_home = (parent[25:24] == 2'd3) ? 3'd4 : {1'b0, home_of_node(parent)};
      if (walk_home == home) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Answer of another slice or of the pinned store to one of the slice's own requests
  function automatic void model_answer(bit [1:0] op, bit [2:0] dst, bit [25:0] child,
                                       output bit [1:0] status, output word_t ctr);
    bit [25:0] parent = parent_of(child);
    int slot = int'(child[5:0]);
    node_t node = parent_node.exists(parent) ? parent_node[parent] : '0;
    bit walking = walk_done.exists(parent);
    status = X_OK;
    ctr = '0;
    if (op == X_REBASE) begin
      ctr = 64'(child);
      return;
    end
    if (dst != 3'd4 && chance(20)) begin
      status = X_RETRY;
      return;
    end
    if (op == X_PREAD) begin
      ctr = (walking && !walk_done[parent][slot]) ? counter_of(walk_old[parent], slot)
                                                 : counter_of(node, slot);
      return;
    end
    if (minor_of(node, slot) == 6'd63) begin
      bit rebased;
      if (walking || walk_in_home(dst)) begin
        status = X_RETRY;
        return;
      end
      walk_old[parent] = node;
      walk_done[parent] = 64'h0;
      walk_done[parent][slot] = 1'b1;
      walk_flight[parent] = 1'b0;
      walk_slot[parent] = -1;
      walk_next[parent] = now + 2;
      walks_started++;
      node = increment(node, slot, rebased);
      parent_node[parent] = node;
      ctr = counter_of(node, slot);
      return;
    end
    begin
      bit rebased;
      if (walking) walk_done[parent][slot] = 1'b1;
      node = increment(node, slot, rebased);
      parent_node[parent] = node;
      ctr = counter_of(node, slot);
    end
  endfunction

  // A walk asks for one open slot at a time. Children homed elsewhere have nothing cached here.
  function automatic void step_walks();
    bit [25:0] ended [$];
    foreach (walk_done[parent]) begin
      bit [2:0] home = (parent[25:24] == 2'd3) ? 3'd4 : {1'b0, home_of_node(parent)};
      if (walk_flight[parent] || walk_next[parent] > now) continue;
      for (int s = 0; s < 64; s++) begin
        bit [25:0] child = {parent[25:24] - 2'd1, parent[17:0], 6'(s)};
        if (walk_done[parent][s]) continue;
        if (home_of_node(child) != slice_id) begin
          walk_done[parent][s] = 1'b1;
          continue;
        end
        walk_flight[parent] = 1'b1;
        walk_slot[parent] = s;
        walk_rebases++;
        arrive(X_REBASE, home, child, 5'(WALK_TAG), now + 1);
        break;
      end
      if (walk_done[parent] == '1) ended.push_back(parent);
    end
    foreach (ended[k]) begin
      if (trace) $display("%0d xinput walk of %h ended", now, ended[k]);
      walk_done.delete(ended[k]);
      walk_old.delete(ended[k]);
      walk_flight.delete(ended[k]);
      walk_slot.delete(ended[k]);
      walk_next.delete(ended[k]);
    end
  endfunction

  function automatic void walk_answer(bit [2:0] home, bit [1:0] status, word_t ctr);
    foreach (walk_done[parent]) begin
      bit [2:0] walk_home = (parent[25:24] == 2'd3) ? 3'd4 : {1'b0, home_of_node(parent)};
      bit [25:0] child;
      if (walk_home != home || !walk_flight[parent]) continue;
      child = {parent[25:24] - 2'd1, parent[17:0], 6'(walk_slot[parent])};
      walk_flight[parent] = 1'b0;
      if (status == X_RETRY) begin
        walk_next[parent] = now + 4;
        return;
      end
      if (status == X_ERROR) fail($sformatf("REBASE of %h answered ERROR", child));
      else if (ctr != 64'(child)) fail($sformatf("REBASE of %h answered with %h", child, ctr));
      walk_done[parent][walk_slot[parent]] = 1'b1;
      walk_next[parent] = now + 1;
      return;
    end
    fail($sformatf("answer under the walk tag for home %0d with no REBASE out", home));
  endfunction

  // MODELLED LEAVES
  function automatic void next_leaf_request(int k);
    leaf_op[k] = (chance(20) && leaf_updates[k] < 60) ? X_PUPD : X_PREAD;
    leaf_state[k] = (leaf_op[k] == X_PUPD) ? 1 : 0;
    leaf_first[k] = -1;
  endfunction

  function automatic int find_leaf(bit [2:0] source, bit [4:0] tag);
    for (int k = 0; k < leaf_count; k++)
      if (leaf_source[k] == source && leaf_tag[k] == tag) return k;
    return -1;
  endfunction

  function automatic void leaf_answer(int k, bit [1:0] status, word_t ctr);
    if (leaf_state[k] != 2) begin
      fail($sformatf("answer for leaf %h with no request out", leaf_node[k]));
      return;
    end
    if (status == X_RETRY) begin
      leaf_retries++;
      leaf_state[k] = (leaf_op[k] == X_PUPD) ? 1 : 0;
      leaf_next[k] = now + 4;
      return;
    end
    if (status == X_ERROR) begin
      fail($sformatf("%s of leaf %h answered ERROR", op_name(leaf_op[k]), leaf_node[k]));
    end else if (leaf_op[k] == X_PREAD) begin
      if (ctr != leaf_counter[k])
        fail($sformatf("PREAD of leaf %h answered %h, expected %h", leaf_node[k], ctr, leaf_counter[k]));
    end else begin
      if (ctr != leaf_counter[k] + 1)
        fail($sformatf("PUPD of leaf %h answered %h, expected %h", leaf_node[k], ctr,
                       leaf_counter[k] + 1));
      leaf_counter[k] = leaf_counter[k] + 1;
      leaf_updates[k]++;
      leaf_served_updates++;
    end
    leaf_served++;
    if (now - leaf_first[k] > leaf_worst) leaf_worst = now - leaf_first[k];
    if (traffic_on) begin
      next_leaf_request(k);
      leaf_next[k] = now + 1 + below(2);
    end else begin
      leaf_state[k] = 3;
    end
  endfunction

  // One ordering query and one crossbar request per source and cycle
  function automatic void drive_leaves();
    for (int q = 0; q < 4; q++) begin
      if (q == int'(slice_id)) continue;
      if (query_busy[q] && now == query_at[q] + 3) begin
        int k = query_leaf[q];
        query_busy[q] = 1'b0;
        if (ord_hit[q]) begin
          leaf_conflicts++;
          leaf_next[k] = now + 4;
        end else begin
          leaf_state[k] = 0;
          leaf_next[k] = now + 1;
        end
      end
      if (!query_busy[q]) begin
        for (int n = 0; n < leaf_count; n++) begin
          int k = (send_turn[q] + n) % leaf_count;
          if (leaf_source[k] != 3'(q) || leaf_state[k] != 1 || leaf_next[k] > now) continue;
          query_busy[q] = 1'b1;
          query_leaf[q] = k;
          query_at[q] = now;
          query_drive[q] = 1'b1;
          query_nodes[26 * q +: 26] = parent_of(leaf_node[k]);
          break;
        end
      end
      for (int n = 0; n < leaf_count; n++) begin
        int k = (send_turn[q] + n) % leaf_count;
        if (leaf_source[k] != 3'(q) || leaf_state[k] != 0 || leaf_next[k] > now) continue;
        if (leaf_first[k] < 0) leaf_first[k] = now;
        leaf_state[k] = 2;
        leaf_sends++;
        arrive(leaf_op[k], 3'(q), leaf_node[k], leaf_tag[k], now + 1);
        send_turn[q] = k + 1;
        break;
      end
    end
  endfunction

  // CROSSBAR
  function automatic void take_slice_answer();
    bit [7:0] key_id = {xo_rsp_dst, xo_rsp_tag};
    if (!taken_in_slice.exists(key_id)) begin
      fail($sformatf("crossbar answer to source %0d tag %0d with no request taken", xo_rsp_dst,
                     xo_rsp_tag));
      return;
    end
    if (trace)
      $display("%0d xinput answer src %0d tag %0d status %0d ctr %h after %0d", now, xo_rsp_dst,
               xo_rsp_tag, xo_rsp_status, xo_rsp_ctr, now - taken_in_slice[key_id]);
    taken_in_slice.delete(key_id);
    taken_op.delete(key_id);
    deliver(xo_rsp_dst, xo_rsp_tag, xo_rsp_status, xo_rsp_ctr, 1'b1,
            (xo_rsp_dst == {1'b0, slice_id}) ? now + 1 : now + 2);
  endfunction

  function automatic void take_slice_request();
    bit [2:0] expected = destination_of(xo_req_node);
    if (xo_req_type == X_REBASE) expected = {1'b0, home_of_node(xo_req_node)};
    if (xo_req_dst != expected)
      fail($sformatf("%s of %h sent to %0d, expected %0d", op_name(xo_req_type), xo_req_node,
                     xo_req_dst, expected));
    if (own_xo_open[xo_req_tag])
      fail($sformatf("crossbar request under tag %0d while its last one is unanswered", xo_req_tag));
    if (trace)
      $display("%0d xinput own %s dst %0d node %h tag %0d", now, op_name(xo_req_type), xo_req_dst,
               xo_req_node, xo_req_tag);
    begin
      int outstanding = 0;
      for (int t = 0; t < 32; t++) if (own_xo_open[t]) outstanding++;
      if (outstanding >= 8) fail("ninth crossbar request outstanding");
    end
    own_xo_open[xo_req_tag] = 1'b1;
    own_xo_sent[xo_req_tag] = now;
    own_xo_op[xo_req_tag] = xo_req_type;
    own_xo_node[xo_req_tag] = xo_req_node;
    own_xo_requests++;
    if (xo_req_dst == {1'b0, slice_id}) begin
      loopback_requests++;
      arrive(xo_req_type, {1'b0, slice_id}, xo_req_node, xo_req_tag, now);
    end else begin
      bit [1:0] status;
      word_t ctr;
      model_answer(xo_req_type, xo_req_dst, xo_req_node, status, ctr);
      deliver({1'b0, slice_id}, xo_req_tag, status, ctr, 1'b0, now + 4 + below(7));
    end
  endfunction

  // Requests that reach the top this cycle wait for the slice, up to six, or lose and get RETRY
  function automatic void take_arrivals();
    xreq_t now_arriving [$];
    for (int k = arriving.size() - 1; k >= 0; k--) begin
      if (arriving[k].arrive <= now) begin
        now_arriving.push_back(arriving[k]);
        arriving.delete(k);
      end
    end
    for (int k = now_arriving.size() - 1; k > 0; k--) begin
      int other = int'(below(k + 1));
      xreq_t swap = now_arriving[k];
      now_arriving[k] = now_arriving[other];
      now_arriving[other] = swap;
    end
    foreach (now_arriving[k]) begin
      xreq_t request = now_arriving[k];
      if (waiting.size() < 6) begin
        waiting.push_back(request);
      end else begin
        top_retries++;
        deliver(request.src, request.tag, X_RETRY, 64'h0, 1'b0,
                (request.src == {1'b0, slice_id}) ? now + 1 : now + 2);
      end
    end
  endfunction

  function automatic void drive_crossbar_input();
    if (waiting.size() > 0 && (owed_limit == 0 || slice_owed < owed_limit)) begin
      xreq_t request = waiting.pop_front();
      bit [7:0] key_id = {request.src, request.tag};
      if (taken_in_slice.exists(key_id))
        fail($sformatf("source %0d tag %0d sent while the slice still owes its answer", request.src,
                       request.tag));
      taken_in_slice[key_id] = now;
      taken_op[key_id] = request.op;
      slice_owed++;
      xi_req_valid <= 1'b1;
      xi_req_type <= request.op;
      xi_req_src <= request.src;
      xi_req_node <= request.node;
      xi_req_tag <= request.tag;
      if (trace)
        $display("%0d xinput xi_req %s src %0d node %h tag %0d", now, op_name(request.op),
                 request.src, request.node, request.tag);
    end else begin
      xi_req_valid <= 1'b0;
    end
  endfunction

  function automatic void deliver_answers();
    for (int k = 0; k < delivery.size(); k++) begin
      xrsp_t answer = delivery[k];
      if (answer.due > now) continue;
      delivery.delete(k);
      k--;
      if (answer.from_slice) slice_owed--;
      if (answer.tag == 5'(WALK_TAG)) begin
        walk_answer(answer.dst, answer.status, answer.ctr);
      end else begin
        int leaf = find_leaf(answer.dst, answer.tag);
        if (answer.from_slice && answer.status == X_RETRY) slice_retries++;
        if (leaf < 0) fail($sformatf("answer to source %0d tag %0d, no such leaf", answer.dst, answer.tag));
        else leaf_answer(leaf, answer.status, answer.ctr);
      end
    end
    for (int k = 0; k < own_answers.size(); k++) begin
      xrsp_t answer = own_answers[k];
      if (answer.due > now) continue;
      own_answers.delete(k);
      if (answer.from_slice) slice_owed--;
      if (!own_xo_open[answer.tag]) fail($sformatf("answer for own tag %0d, none open", answer.tag));
      own_xo_open[answer.tag] = 1'b0;
      if (answer.status == X_OK) own_xo_served++;
      else if (answer.status == X_RETRY) own_xo_retried++;
      else fail($sformatf("own %s of %h answered ERROR", op_name(own_xo_op[answer.tag]),
                          own_xo_node[answer.tag]));
      xi_rsp_valid <= 1'b1;
      xi_rsp_tag <= answer.tag;
      xi_rsp_status <= answer.status;
      xi_rsp_ctr <= answer.ctr;
      return;
    end
    xi_rsp_valid <= 1'b0;
  endfunction

  // ORDERING
  function automatic void drive_ordering();
    query_drive = '0;
    if (own_query_open && now == own_grant_at + 1) begin
      own_query_open = 1'b0;
      if (ord_hit[slice_id]) own_conflicts++;
      else own_grants++;
    end
    if (ord_evict_valid) begin
      if (own_query_open) fail("eviction query while the last one is unanswered");
      own_query_open = 1'b1;
      own_grant_at = now + 2;
      query_drive[slice_id] = 1'b1;
      query_nodes[26 * slice_id +: 26] = ord_evict_node;
    end
    ord_grant_valid <= own_query_open && now == own_grant_at;
  endfunction

  // CHANNEL LINKS
  function automatic void take_request_beat(beat_t beat);
    if (beat.op == OP_FILL && beat.last) begin
      fetch_busy[beat.tag] = 1'b0;
      fills++;
    end
    if (beat.op == OP_READ || beat.op == OP_WRITE) begin
      int tag = int'(beat.tag);
      int writes = line_writes.exists(beat.addr) ? line_writes[beat.addr] : 0;
      if (beat.op == OP_WRITE) begin
        writes++;
        line_writes[beat.addr] = writes;
      end
      tag_queued[tag] = 1'b0;
      tag_open[tag] = 1'b1;
      tag_minor[tag] = 6'(writes);
      tag_taken[tag] = now;
      if (trace) $display("%0d xinput ch %s tag %0d addr %h", now, beat.op == OP_WRITE ? "WRITE" : "READ",
                          tag, beat.addr);
    end
  endfunction

  function automatic void choose_request_beat();
    drive_valid = 1'b0;
    if (fill_beat < 0 && fill_queue.size() > 0 && fill_queue[0].due <= now) begin
      fill_current = fill_queue.pop_front();
      fill_beat = 0;
    end
    if (fill_beat >= 0) begin
      drive_valid = 1'b1;
      drive_beat.op = OP_FILL;
      drive_beat.tag = fill_current.tag;
      drive_beat.addr = fill_current.line;
      drive_beat.data = word_of(fill_current.words, fill_beat);
      drive_beat.last = (fill_beat == 7);
      fill_beat = (fill_beat == 7) ? -1 : fill_beat + 1;
    end else if (single_queue.size() > 0) begin
      drive_valid = 1'b1;
      drive_beat = single_queue.pop_front();
    end
  endfunction

  function automatic void drive_request_link();
    if (drive_valid && ch_req_ready) begin
      take_request_beat(drive_beat);
      choose_request_beat();
    end else if (!drive_valid) begin
      choose_request_beat();
    end
    ch_req_valid <= drive_valid;
    ch_req_op <= drive_beat.op;
    ch_req_tag <= drive_beat.tag;
    ch_req_addr <= drive_beat.addr;
    ch_req_data <= drive_beat.data;
    ch_req_last <= drive_beat.last;
  endfunction

  function automatic void take_fetch();
    int level = level_of_line(base, ch_rsp_addr);
    fill_t fill;
    fetches++;
    if (level < 0 || level > 2) fail($sformatf("FETCH of line %h, no node line of levels 0 to 2", ch_rsp_addr));
    if (fetch_busy[ch_rsp_tag]) fail($sformatf("FETCH under id %0d, whose FILL is owed", ch_rsp_tag));
    fetch_busy[ch_rsp_tag] = 1'b1;
    fill.tag = ch_rsp_tag;
    fill.line = ch_rsp_addr;
    fill.words = memory_read(ch_rsp_addr);
    fill.due = now + 2 + below(11);
    if (trace) $display("%0d xinput FETCH id %0d line %h level %0d", now, ch_rsp_tag, ch_rsp_addr, level);
    fill_queue.push_back(fill);
  endfunction

  function automatic void take_writeback();
    bit [27:0] line = writeback_line;
    node_t words = writeback_words;
    bit [29:0] address = {slice_id, line};
    int level = level_of_line(base, line);
    word_t counter;
    if (level < 0 || level > 2) begin
      fail($sformatf("WRITEBACK of line %h, no node line of levels 0 to 2", line));
      return;
    end
    foreach (init_lines[k]) begin
      if (init_lines[k] == line) begin
        if (words != init_image(key, epoch, slice_id, line))
          fail($sformatf("INIT WRITEBACK of line %h differs from the INIT image", line));
        init_lines.delete(k);
        init_writebacks++;
        memory[line] = words;
        return;
      end
    end
    if (!last_pad_counter.exists(line)) begin
      fail($sformatf("WRITEBACK of line %h without a pad request for it", line));
      return;
    end
    counter = last_pad_counter[line];
    if (word_of(words, 7) != (horner(words, counter, hkey) ^ pad_value(key, address, counter, epoch)))
      fail($sformatf("WRITEBACK of line %h MAC %h is not the MAC under counter %h", line,
                     word_of(words, 7), counter));
    if (trace) $display("%0d xinput WRITEBACK line %h level %0d counter %h", now, line, level, counter);
    memory[line] = words;
    writebacks++;
  endfunction

  function automatic void take_counter(int tag);
    if (tag >= 16 || !tag_open[tag]) begin
      fail($sformatf("COUNTER for tag %0d, none open", tag));
      return;
    end
    if (ch_rsp_addr != tag_addr[tag] || ch_rsp_data != 64'h0 || ch_rsp_minor != tag_minor[tag] ||
        ch_rsp_status != STATUS_OK || !ch_rsp_last)
      fail($sformatf("COUNTER tag %0d line %h major %h minor %0d status %0d, expected line %h major 0 minor %0d OK",
                     tag, ch_rsp_addr, ch_rsp_data, ch_rsp_minor, ch_rsp_status, tag_addr[tag],
                     tag_minor[tag]));
    tag_open[tag] = 1'b0;
    own_open--;
    own_answered++;
  endfunction

  function automatic void take_response_beat();
    if (writeback_beat >= 0) begin
      if (ch_rsp_op != RSP_WRITEBACK || ch_rsp_addr != writeback_line)
        fail("WRITEBACK beats interleaved with another response");
      writeback_words[64 * writeback_beat +: 64] = ch_rsp_data;
      if (ch_rsp_last != (writeback_beat == 7)) fail("WRITEBACK last on the wrong beat");
      writeback_beat = (writeback_beat == 7) ? -1 : writeback_beat + 1;
      if (writeback_beat < 0) take_writeback();
      return;
    end
    case (ch_rsp_op)
      RSP_COUNTER: take_counter(int'(ch_rsp_tag));
      RSP_FETCH: take_fetch();
      RSP_WRITEBACK: begin
        writeback_line = ch_rsp_addr;
        writeback_words[63:0] = ch_rsp_data;
        writeback_beat = 1;
      end
      default: fail($sformatf("response op %0d", ch_rsp_op));
    endcase
  endfunction

  // PAD ENGINE
  function automatic void drive_pad();
    bit credit = 1'b0;
    int eligible [$];
    if (pad_req_valid) begin
      pad_t entry;
      int level = level_of_line(base, pad_req_addr[27:0]);
      if (pad_req_addr[29:28] != slice_id)
        fail($sformatf("pad request for %h, not homed in channel %0d", pad_req_addr, slice_id));
      if (level < 0 || level > 2) fail($sformatf("pad request for %h, no node of levels 0 to 2", pad_req_addr));
      if (pad_uncredited >= 2) fail("pad request without a credit");
      foreach (pad_pending[k])
        if (pad_pending[k].tag == pad_req_tag) fail($sformatf("pad tag %0d reused while pending", pad_req_tag));
      last_pad_counter[pad_req_addr[27:0]] = pad_req_ctr;
      entry.tag = pad_req_tag;
      entry.addr = pad_req_addr;
      entry.ctr = pad_req_ctr;
      entry.credited = 1'b0;
      entry.credit_due = now + 1 + below(3);
      entry.rsp_due = 0;
      pad_pending.push_back(entry);
      pad_uncredited++;
    end
    foreach (pad_pending[k]) begin
      if (pad_pending[k].credited || pad_pending[k].credit_due > now) continue;
      pad_pending[k].credited = 1'b1;
      pad_pending[k].rsp_due = now + 2 + below(9);
      pad_uncredited--;
      credit = 1'b1;
      break;
    end
    pad_req_credit <= credit;
    foreach (pad_pending[k]) if (pad_pending[k].credited && pad_pending[k].rsp_due <= now) eligible.push_back(k);
    if (eligible.size() > 0) begin
      int k = eligible[below(eligible.size())];
      pad_rsp_valid <= 1'b1;
      pad_rsp_tag <= pad_pending[k].tag;
      pad_rsp_data <= pad_value(key, pad_pending[k].addr, pad_pending[k].ctr, epoch);
      pad_pending.delete(k);
    end else begin
      pad_rsp_valid <= 1'b0;
    end
  endfunction

  // OWN TRAFFIC
  function automatic void issue_own();
    int queued = 0;
    if (!traffic_on) return;
    for (int t = 0; t < 16; t++) if (tag_queued[t]) queued++;
    if (queued > 0) return;
    for (int t = 0; t < 16; t++) begin
      beat_t beat;
      bit [27:0] addr;
      if (tag_open[t] || tag_queued[t]) continue;
      addr = {pages[below(PAGES)], 6'(below(64))};
      beat.op = chance(50) ? OP_WRITE : OP_READ;
      if (line_writes.exists(addr) && line_writes[addr] >= 60) beat.op = OP_READ;
      beat.tag = 6'(t);
      beat.addr = addr;
      beat.data = {random32(), random32()};
      beat.last = 1'b1;
      tag_queued[t] = 1'b1;
      tag_addr[t] = addr;
      tag_write[t] = (beat.op == OP_WRITE);
      if (beat.op == OP_WRITE) own_writes++;
      else own_reads++;
      own_open++;
      single_queue.push_back(beat);
      return;
    end
  endfunction

  // BOUNDS
  function automatic void check_bounds();
    string  oldest [3];
    string  op_word [2];
    longint since [3];
    int     open_count [3];
    op_word[0] = "READ";
    op_word[1] = "WRITE";
    for (int c = 0; c < 3; c++) begin
      since[c] = now;
      open_count[c] = 0;
    end
    for (int t = 0; t < 16; t++) begin
      if (!tag_open[t]) continue;
      open_count[0]++;
      if (tag_taken[t] <= since[0]) begin
        since[0] = tag_taken[t];
        oldest[0] = $sformatf("%s tag %0d line %h", op_word[tag_write[t]], t, tag_addr[t]);
      end
    end
    for (int k = 0; k < leaf_count; k++) begin
      if (leaf_state[k] == 3 || leaf_first[k] < 0) continue;
      open_count[1]++;
      if (leaf_first[k] <= since[1]) begin
        since[1] = leaf_first[k];
        oldest[1] = $sformatf("%s of leaf %h from source %0d tag %0d", op_name(leaf_op[k]),
                              leaf_node[k], leaf_source[k], leaf_tag[k]);
      end
    end
    for (int t = 0; t < 32; t++) begin
      if (!own_xo_open[t]) continue;
      open_count[2]++;
      if (own_xo_sent[t] <= since[2]) begin
        since[2] = own_xo_sent[t];
        oldest[2] = $sformatf("own %s of %h tag %0d", op_name(own_xo_op[t]), own_xo_node[t], t);
      end
    end
    // Each kind fails once past the bound, and the run ends 200 cycles after the first
    for (int c = 0; c < 3; c++) begin
      if (open_count[c] == 0 || bound_failed[c] || now - since[c] <= limit) continue;
      fail($sformatf("%s open since cycle %0d, %0d of its kind open, more than %0d cycles", oldest[c],
                     since[c], open_count[c], limit));
      bound_failed[c] = 1'b1;
      if (first_bound_fail < 0) first_bound_fail = now;
    end
    if (first_bound_fail >= 0 && now - first_bound_fail >= 200) begin
      report();
      finished = 1'b1;
    end
  endfunction

  function automatic bit drained();
    if (own_open > 0 || single_queue.size() > 0) return 1'b0;
    for (int k = 0; k < leaf_count; k++) if (leaf_state[k] != 3) return 1'b0;
    for (int t = 0; t < 32; t++) if (own_xo_open[t]) return 1'b0;
    if (arriving.size() > 0 || waiting.size() > 0 || taken_in_slice.size() > 0) return 1'b0;
    if (delivery.size() > 0 || own_answers.size() > 0 || walk_done.size() > 0) return 1'b0;
    if (fill_queue.size() > 0 || fill_beat >= 0 || pad_pending.size() > 0) return 1'b0;
    if (own_query_open || writeback_beat >= 0) return 1'b0;
    return now - last_activity > 64;
  endfunction

  function automatic void report();
    $display("xinput slice %0d: %0d cycles of traffic from cycle %0d, ended at cycle %0d", slice_id,
             traffic_cycles, traffic_start, now);
    $display("xinput channel: %0d READs and %0d WRITEs issued, %0d answered, %0d FETCHes, %0d FILLs, %0d WRITEBACKs",
             own_reads, own_writes, own_answered, fetches, fills, writebacks);
    $display("xinput crossbar in: %0d requests sent by the other sources, %0d served (%0d PUPDs, longest %0d cycles), %0d answered RETRY (%0d by the slice), %0d ordering conflicts",
             leaf_sends, leaf_served, leaf_served_updates, leaf_worst, leaf_retries, slice_retries,
             leaf_conflicts);
    $display("xinput top: %0d requests answered RETRY for want of a place in the top's queue", top_retries);
    $display("xinput crossbar out: %0d own requests (%0d to itself), %0d served, %0d answered RETRY, %0d eviction queries granted, %0d conflicts, %0d walks by the model",
             own_xo_requests, loopback_requests, own_xo_served, own_xo_retried, own_grants,
             own_conflicts, walks_started);
  endfunction

  // CLOCK EDGE
  function automatic void slice_edge();
    now++;
    if (!active || finished) return;

    if (alarm_valid) fail($sformatf("alarm with cause %0d", alarm_cause));
    if (ch_rsp_valid || pad_req_valid || xo_req_valid || xo_rsp_valid || ord_evict_valid)
      last_activity = now;

    // Channel links
    drive_request_link();
    if (ch_rsp_valid && rsp_ready_driven) take_response_beat();
    rsp_ready_driven = chance(90);
    ch_rsp_ready <= rsp_ready_driven;

    // Pad link and ordering
    drive_pad();
    drive_ordering();

    // Crossbar
    if (xo_rsp_valid) take_slice_answer();
    if (xo_req_valid) take_slice_request();
    deliver_answers();
    drive_leaves();
    step_walks();
    take_arrivals();
    drive_crossbar_input();
    ord_query_valid <= query_drive;
    ord_query_node <= query_nodes;

    // Traffic
    if (traffic_on && now >= traffic_end) traffic_on = 1'b0;
    issue_own();
    if (!traffic_on) begin
      for (int k = 0; k < leaf_count; k++)
        if (leaf_state[k] == 0 || leaf_state[k] == 1)
          if (leaf_first[k] < 0 && !(query_busy[leaf_source[k]] && query_leaf[leaf_source[k]] == k))
            leaf_state[k] = 3;
    end
    if (traffic_start > 0) begin
      check_bounds();
      if (!traffic_on && drained()) begin
        report();
        finished = 1'b1;
      end
    end
  endfunction

  always @(posedge clk) slice_edge();

  // SET-UP
  function automatic void choose_draw();
    bit [15:0] parents [4];
    int page_count = 0;
    rng_state = 64'hD1B54A32D192ED03 ^ (64'(seed) << 23) ^ 64'(seed);
    if (rng_state == 0) rng_state = 64'h1;
    slice_id = 2'(below(4));
    base = 28'(below(1 << 27));
    key = 8'(below(256));
    epoch = 1;
    hkey = hash_key(key, epoch);

    // Parent pages whose level-1 nodes of every channel are homed here
    for (int p = 0; p < 4; p++) begin
      bit fresh;
      do begin
        parents[p] = {14'(below(1 << 14)), slice_id};
        fresh = 1'b1;
        for (int q = 0; q < p; q++) if (parents[q] == parents[p]) fresh = 1'b0;
      end while (!fresh);
    end

    // Three own leaf pages under each parent and four more anywhere
    for (int p = 0; p < 4; p++) begin
      bit [5:0] slots [$];
      while (slots.size() < 3) begin
        bit [5:0] slot = 6'(below(64));
        bit fresh = 1'b1;
        foreach (slots[k]) if (slots[k] == slot) fresh = 1'b0;
        if (fresh) slots.push_back(slot);
      end
      foreach (slots[k]) pages[page_count++] = {parents[p], slots[k]};
    end
    while (page_count < PAGES) begin
      bit [21:0] page = 22'(below(1 << 22));
      bit fresh = 1'b1;
      for (int k = 0; k < page_count; k++) if (pages[k] == page) fresh = 1'b0;
      if (fresh) pages[page_count++] = page;
    end

    // Two leaves of each other channel under each parent page
    leaf_count = 0;
    for (int q = 0; q < 4; q++) begin
      int tag = 0;
      if (q == int'(slice_id)) continue;
      if (leaf_count >= 8 * other_sources) break;
      for (int p = 0; p < 4; p++) begin
        bit [5:0] first = 6'(below(64));
        bit [5:0] second = 6'(first + 1 + below(63));
        leaf_node[leaf_count] = {2'd0, 2'(q), parents[p], first};
        leaf_source[leaf_count] = 3'(q);
        leaf_tag[leaf_count] = 5'(tag++);
        leaf_count++;
        leaf_node[leaf_count] = {2'd0, 2'(q), parents[p], second};
        leaf_source[leaf_count] = 3'(q);
        leaf_tag[leaf_count] = 5'(tag++);
        leaf_count++;
      end
    end
    for (int k = 0; k < leaf_count; k++) begin
      leaf_counter[k] = '0;
      leaf_updates[k] = 0;
      leaf_state[k] = 3;
      leaf_first[k] = -1;
    end

    $display("xinput draw: seed %0d slice %0d tree base %h key %h parent pages %h %h %h %h, %0d other-channel leaves",
             seed, slice_id, base, key, parents[0], parents[1], parents[2], parents[3], leaf_count);
  endfunction

  initial begin
    finished = 1'b0;
    errors = 0;
    now = 0;
    active = 1'b0;
    traffic_on = 1'b0;
    traffic_start = 0;
    last_activity = 0;
    drive_valid = 1'b0;
    fill_beat = -1;
    writeback_beat = -1;
    rsp_ready_driven = 1'b0;
    own_query_open = 1'b0;
    query_drive = '0;
    query_nodes = '0;
    slice_owed = 0;
    own_open = 0;
    pad_uncredited = 0;
    leaf_count = 0;
    leaf_worst = 0;
    first_bound_fail = -1;
    for (int c = 0; c < 3; c++) bound_failed[c] = 1'b0;
    leaf_sends = 0;
    leaf_served = 0;
    leaf_served_updates = 0;
    leaf_retries = 0;
    slice_retries = 0;
    leaf_conflicts = 0;
    top_retries = 0;
    own_xo_requests = 0;
    own_xo_served = 0;
    own_xo_retried = 0;
    loopback_requests = 0;
    own_grants = 0;
    own_conflicts = 0;
    walks_started = 0;
    walk_rebases = 0;
    own_answered = 0;
    own_reads = 0;
    own_writes = 0;
    fetches = 0;
    fills = 0;
    writebacks = 0;
    init_writebacks = 0;
    for (int t = 0; t < 16; t++) begin
      tag_open[t] = 1'b0;
      tag_queued[t] = 1'b0;
    end
    for (int t = 0; t < 32; t++) own_xo_open[t] = 1'b0;
    for (int t = 0; t < 64; t++) fetch_busy[t] = 1'b0;
    for (int q = 0; q < 4; q++) begin
      query_busy[q] = 1'b0;
      send_turn[q] = 0;
    end
    limit = 20000;
    traffic_cycles = 8000;
    other_sources = 3;
    void'($value$plusargs("xin_limit=%d", limit));
    void'($value$plusargs("xin_cycles=%d", traffic_cycles));
    void'($value$plusargs("xin_sources=%d", other_sources));
    trace = $test$plusargs("xin_trace");
    owed_limit = 0;
    void'($value$plusargs("xin_owed=%d", owed_limit));


    // Out of reset and idle until its case starts, like the block's slices
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    wait (run);
    choose_draw();

    // Reset and configuration
    cfg_tree_base = base;
    cfg_hkey = hkey;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    cfg_hkey_valid <= 1'b1;
    active = 1'b1;
    begin
      int waited = 0;
      while (!(ready_state && ch_req_ready) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (!(ready_state && ch_req_ready)) fail("slice not ready 200 cycles after reset");
    end
    repeat (70) @(posedge clk);

    // INIT of one line of each level
    begin
      bit [27:0] offsets [4];
      offsets[0] = 28'(below(LEAF_REGION));
      offsets[1] = 28'(LEVEL1_OFFSET + below(1 << 16));
      offsets[2] = 28'(LEVEL2_OFFSET + below(1 << 10));
      offsets[3] = 28'(LEVEL3_OFFSET - 1);
      foreach (offsets[k]) begin
        beat_t beat;
        beat.op = OP_INIT;
        beat.tag = 6'(k);
        beat.addr = base + offsets[k];
        beat.data = '0;
        beat.last = 1'b1;
        init_lines.push_back(base + offsets[k]);
        single_queue.push_back(beat);
      end
      repeat (400) begin
        @(posedge clk);
        if (init_lines.size() == 0 && single_queue.size() == 0) break;
      end
      if (init_lines.size() != 0) fail($sformatf("%0d INITs not written back", init_lines.size()));
    end

    // Traffic
    traffic_start = now;
    traffic_end = now + traffic_cycles;
    traffic_on = 1'b1;
    for (int k = 0; k < leaf_count; k++) begin
      next_leaf_request(k);
      leaf_next[k] = now + below(8);
    end
  end

endmodule

`timescale 1ns / 1ps

module ite_top_tb;
  import ite_bench_pkg::*;

  typedef struct packed {
    bit [2:0]  op;
    bit [5:0]  tag;
    bit [27:0] addr;
    bit [63:0] data;
    bit        last;
    bit        probe;
    bit        timed;
    bit        expect_error;
    bit [3:0]  gap;
    bit        stray;         // FILL beat under an id with no FETCH out
  } beat_t;

  typedef struct packed {
    bit [5:0]  tag;
    bit [27:0] addr;
    node_t     words;
    longint    due;
  } fill_t;

  typedef struct packed {
    bit [27:0] addr;
    bit        write;
    bit [2:0]  status;
    word_t     major;
    bit [5:0]  minor;
    node_t     old;
    bit        expect_error;
    bit        error_ok;      // ERROR or the model's counters
    bit        probe;
    bit        timed;
    longint    accepted;
    bit [23:0] leaf;
    int        write_index;
    int        line_order;
  } expect_t;

  typedef struct packed {
    bit [7:0]  id;
    bit [7:0]  key;
    bit [29:0] addr;
    word_t     counter;
    longint    due;
  } pad_t;

  // CLOCKS AND RESETS
  real clk_period_ns;
  real mesh_period_ns;
  logic clk = 1'b0;
  logic mesh_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mesh_rst_n = 1'b0;

  initial begin
    clk_period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    mesh_period_ns = 1.0;
    forever #(mesh_period_ns / 2.0) mesh_clk = ~mesh_clk;
  end

  // DESIGN PORTS
  logic        ch_req_valid [4];
  logic        ch_req_ready [4];
  logic [2:0]  ch_req_op [4];
  logic [5:0]  ch_req_tag [4];
  logic [27:0] ch_req_addr [4];
  logic [63:0] ch_req_data [4];
  logic        ch_req_last [4];
  logic        ch_rsp_valid [4];
  logic        ch_rsp_ready [4];
  logic [2:0]  ch_rsp_op [4];
  logic [5:0]  ch_rsp_tag [4];
  logic [27:0] ch_rsp_addr [4];
  logic [63:0] ch_rsp_data [4];
  logic [5:0]  ch_rsp_minor [4];
  logic [2:0]  ch_rsp_status [4];
  logic        ch_rsp_last [4];
  logic        pad_req_valid;
  logic        pad_req_ready;
  logic [7:0]  pad_req_id;
  logic [7:0]  pad_req_key;
  logic [29:0] pad_req_addr;
  logic [63:0] pad_req_ctr;
  logic        pad_rsp_valid;
  logic [7:0]  pad_rsp_id;
  logic [63:0] pad_rsp_data;
  logic        pad_alarm;
  logic [4:0]  pad_alarm_src;
  logic        mesh_in_valid;
  logic [287:0] mesh_in_data;
  logic        mesh_out_valid;
  logic [287:0] mesh_out_data;
  logic [3:0]  pmu_ord_query;
  logic [3:0]  pmu_ord_answer;
  logic [3:0]  pmu_ord_conflict;
  logic        scan_en;
  logic [37:0] scan_in;
  logic [37:0] scan_out;

  ite_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .mesh_clk(mesh_clk),
    .mesh_rst_n(mesh_rst_n),
    .ch0_req_valid(ch_req_valid[0]),
    .ch0_req_ready(ch_req_ready[0]),
    .ch0_req_op(ch_req_op[0]),
    .ch0_req_tag(ch_req_tag[0]),
    .ch0_req_addr(ch_req_addr[0]),
    .ch0_req_data(ch_req_data[0]),
    .ch0_req_last(ch_req_last[0]),
    .ch0_rsp_valid(ch_rsp_valid[0]),
    .ch0_rsp_ready(ch_rsp_ready[0]),
    .ch0_rsp_op(ch_rsp_op[0]),
    .ch0_rsp_tag(ch_rsp_tag[0]),
    .ch0_rsp_addr(ch_rsp_addr[0]),
    .ch0_rsp_data(ch_rsp_data[0]),
    .ch0_rsp_minor(ch_rsp_minor[0]),
    .ch0_rsp_status(ch_rsp_status[0]),
    .ch0_rsp_last(ch_rsp_last[0]),
    .ch1_req_valid(ch_req_valid[1]),
    .ch1_req_ready(ch_req_ready[1]),
    .ch1_req_op(ch_req_op[1]),
    .ch1_req_tag(ch_req_tag[1]),
    .ch1_req_addr(ch_req_addr[1]),
    .ch1_req_data(ch_req_data[1]),
    .ch1_req_last(ch_req_last[1]),
    .ch1_rsp_valid(ch_rsp_valid[1]),
    .ch1_rsp_ready(ch_rsp_ready[1]),
    .ch1_rsp_op(ch_rsp_op[1]),
    .ch1_rsp_tag(ch_rsp_tag[1]),
    .ch1_rsp_addr(ch_rsp_addr[1]),
    .ch1_rsp_data(ch_rsp_data[1]),
    .ch1_rsp_minor(ch_rsp_minor[1]),
    .ch1_rsp_status(ch_rsp_status[1]),
    .ch1_rsp_last(ch_rsp_last[1]),
    .ch2_req_valid(ch_req_valid[2]),
    .ch2_req_ready(ch_req_ready[2]),
    .ch2_req_op(ch_req_op[2]),
    .ch2_req_tag(ch_req_tag[2]),
    .ch2_req_addr(ch_req_addr[2]),
    .ch2_req_data(ch_req_data[2]),
    .ch2_req_last(ch_req_last[2]),
    .ch2_rsp_valid(ch_rsp_valid[2]),
    .ch2_rsp_ready(ch_rsp_ready[2]),
    .ch2_rsp_op(ch_rsp_op[2]),
    .ch2_rsp_tag(ch_rsp_tag[2]),
    .ch2_rsp_addr(ch_rsp_addr[2]),
    .ch2_rsp_data(ch_rsp_data[2]),
    .ch2_rsp_minor(ch_rsp_minor[2]),
    .ch2_rsp_status(ch_rsp_status[2]),
    .ch2_rsp_last(ch_rsp_last[2]),
    .ch3_req_valid(ch_req_valid[3]),
    .ch3_req_ready(ch_req_ready[3]),
    .ch3_req_op(ch_req_op[3]),
    .ch3_req_tag(ch_req_tag[3]),
    .ch3_req_addr(ch_req_addr[3]),
    .ch3_req_data(ch_req_data[3]),
    .ch3_req_last(ch_req_last[3]),
    .ch3_rsp_valid(ch_rsp_valid[3]),
    .ch3_rsp_ready(ch_rsp_ready[3]),
    .ch3_rsp_op(ch_rsp_op[3]),
    .ch3_rsp_tag(ch_rsp_tag[3]),
    .ch3_rsp_addr(ch_rsp_addr[3]),
    .ch3_rsp_data(ch_rsp_data[3]),
    .ch3_rsp_minor(ch_rsp_minor[3]),
    .ch3_rsp_status(ch_rsp_status[3]),
    .ch3_rsp_last(ch_rsp_last[3]),
    .pad_req_valid(pad_req_valid),
    .pad_req_ready(pad_req_ready),
    .pad_req_id(pad_req_id),
    .pad_req_key(pad_req_key),
    .pad_req_addr(pad_req_addr),
    .pad_req_ctr(pad_req_ctr),
    .pad_rsp_valid(pad_rsp_valid),
    .pad_rsp_id(pad_rsp_id),
    .pad_rsp_data(pad_rsp_data),
    .pad_alarm(pad_alarm),
    .pad_alarm_src(pad_alarm_src),
    .mesh_in_valid(mesh_in_valid),
    .mesh_in_data(mesh_in_data),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_data(mesh_out_data),
    .pmu_ord_query(pmu_ord_query),
    .pmu_ord_answer(pmu_ord_answer),
    .pmu_ord_conflict(pmu_ord_conflict),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SLICE ALONE
  logic xinput_run = 1'b0;
  logic xinput_finished;
  int   xinput_errors;

  ite_slice_alone u_slice_alone (
    .clk(clk),
    .run(xinput_run),
    .seed(seed),
    .finished(xinput_finished),
    .errors(xinput_errors)
  );

  // RUN CONTROL
  // Loop bounds held in variables, so that the simulator keeps one copy of each loop body.
  int     channel_count = 4;
  int     slot_count = 64;
  string  test_name;
  int unsigned seed;
  bit [63:0] rng_state;
  int     errors;
  bit     stopping;
  bit     trace;
  longint cycle;
  longint watchdog_cycles;
  real    watchdog_ns;
  longint last_activity;
  bit     judging;

  // Traffic knobs, in percent or cycles
  int fill_delay_min;
  int fill_delay_max;
  int fill_gap_percent;
  int fill_first_percent;
  int interleave_percent;
  int rsp_ready_percent;
  int pad_ready_percent;
  int pad_delay_min;
  int pad_delay_max;
  int pad_answer_percent;
  int stray_percent;
  bit force_ready;
  bit fill_hold;
  bit rsp_hold [4];
  int rsp_hold_fetch [4];  // fetch id kept at the head of the response link, -1 for none
  int fill_keep_fetch [4]; // fetch id whose FILLs are kept back, -1 for none
  bit pad_hold;
  bit pad_inject;
  bit [7:0] pad_inject_id;
  word_t pad_inject_data;

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic word_t random64();
    return {random32(), random32()};
  endfunction

  function automatic void fail(string message);
    if (stopping) return;
    errors++;
    $display("CHECK FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= 8) begin
      stopping = 1'b1;
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endfunction

  // CONFIGURATION AND EPOCH MODEL
  int unsigned epoch;
  bit [27:0] cfg_base;
  bit [7:0]  cfg_key;
  bit        init_seen;

  function automatic word_t current_hash_key();
    return hash_key(cfg_key, epoch);
  endfunction

  // CHANNEL STATE
  beat_t   orders [4][$];
  beat_t   req_queue [4][$];
  fill_t   fill_queue [4][$];
  fill_t   fill_kept [4][$];
  bit      drive_valid [4];
  beat_t   drive_beat [4];
  int      fill_beat [4];
  fill_t   fill_current [4];
  bit      tag_busy [4][64];
  bit      tag_sent [4][64];
  expect_t expect_table [4][64];
  int      rw_reserved [4];
  bit      fetch_busy [4][64];
  int      fetch_outstanding [4];
  bit [27:0] init_lines [4][$];
  int      init_outstanding [4];
  int      init_outstanding_before [4];
  bit      rsp_open [4];
  bit [2:0] rsp_open_op [4];
  bit [5:0] rsp_open_tag [4];
  bit [27:0] rsp_open_addr [4];
  bit [2:0] rsp_open_status [4];
  int      rsp_beats [4];
  node_t   rsp_words [4];
  bit      rsp_held [4];
  bit [110:0] rsp_held_fields [4];
  int      line_taken [bit [29:0]];
  int      line_answered [bit [29:0]];

  // Activity counts
  int      fills_done [4];
  int      evictions_done [4];
  int      grants [4];
  int      conflicts [4];
  int      epoch_grants [4];
  int      epoch_evictions [4];
  int      fetches_seen [4];
  int      counter_responses;
  int      error_responses;
  int      overflow_responses;
  bit      rebase_seen;

  // Probes for the hit latency
  bit      probe_open [4];
  bit [5:0] probe_tag [4];
  longint  probe_accepted [4];
  bit      probe_contended [4];
  int      hit_latency;
  int      hit_probes;

  // LEAF COUNTER MODEL
  node_t   leaf_state [bit [23:0]];
  int      leaf_writes [bit [23:0]];
  int      leaf_answered [bit [23:0]];
  node_t   leaf_ring [bit [28:0]];

  // MEMORY MODEL
  node_t   memory [bit [29:0]];
  int      fetch_count [bit [29:0]];
  bit      pad_address_seen [bit [29:0]];
  bit      corrupt_armed;
  bit [29:0] corrupt_address;

  // NODE COUNTERS SEEN ON THE LINKS
  word_t   last_pad_counter [bit [29:0]];
  word_t   last_writeback_counter [bit [29:0]];
  int      writeback_count [bit [29:0]];
  int      refused_count [bit [29:0]];
  bit      touched_leaf [bit [23:0]];
  bit      touched_level1 [bit [23:0]];
  bit      touched_level2 [bit [23:0]];
  bit      touched_level3 [bit [23:0]];
  int      pinned_changes;
  int      root_minor_model [64];
  word_t   root_major_model;
  bit      sweep_done [64];
  int      sweep_left;
  int      root_sweeps;

  // PAD ENGINE
  pad_t    pad_pending [$];
  bit      pad_busy [256];
  bit      pad_held;
  bit [109:0] pad_held_fields;
  int      refresh_requests;
  int      key_requests;
  longint  key_arrival;
  int      stray_responses;

  // SEQUENCER STATUS
  bit      core_idle;
  bit      answers_pending;
  bit      report_wanted;

  // CFG HANDSHAKE
  bit      cfg_busy;
  bit      cfg_waits_key;
  longint  cfg_transfer;

  // RESET TRACKING
  bit      core_in_reset;
  int      reset_edges;
  bit      tag_clear;
  longint  release_cycle;
  int      core_resets;

  // ALARM
  bit      alarm_allowed;
  bit [4:0] alarm_expect_src;
  bit      alarm_seen;
  bit [4:0] alarm_seen_src;
  bit      error_tolerated;   // requests taken meanwhile may be answered ERROR

  // ORDERING MONITOR
  bit      query_open [4];
  longint  query_cycle [4];
  longint  last_query_pulse [4];
  longint  last_answer_pulse [4];
  int      conflict_latency;
  bit      conflict_figure_wanted;
  int      conflict_samples;

  // WORKLOAD AND HASH RATE FIGURES
  real     workload_cycles;
  bit      workload_measured;
  real     node_hash_cycles;
  bit      node_hash_measured;
  real     read_miss_cycles;
  bit      read_miss_measured;
  bit      rate_window;
  int      rate_idle [4];       // cycles with a FILL due and nothing on the link

  // ADDRESS HELPERS
  function automatic bit [27:0] data_line(bit [21:0] page, bit [5:0] slot);
    return {page, slot};
  endfunction

  function automatic bit [23:0] leaf_of(int c, bit [27:0] addr);
    return {2'(c), addr[27:6]};
  endfunction

  function automatic void mark_touched(int c, bit [21:0] page);
    bit [23:0] leaf = {2'(c), page};
    touched_leaf[leaf] = 1'b1;
    touched_level1[leaf >> 6] = 1'b1;
    touched_level2[leaf >> 12] = 1'b1;
    touched_level3[leaf >> 18] = 1'b1;
  endfunction

  function automatic void mark_node(int level, bit [23:0] index);
    case (level)
      0: touched_leaf[index] = 1'b1;
      1: touched_level1[index] = 1'b1;
      2: touched_level2[index] = 1'b1;
      default: touched_level3[index] = 1'b1;
    endcase
  endfunction

  // A node the bench has a reason to see: a requested node, an ancestor or a sibling of one.
  function automatic bit relevant(int level, bit [23:0] index);
    case (level)
      0: return touched_leaf.exists(index) || touched_level1.exists(index >> 6);
      1: return touched_level1.exists(index) || touched_level2.exists(index >> 6);
      2: return touched_level2.exists(index) || touched_level3.exists(index >> 6);
      default: return touched_level3.exists(index);
    endcase
  endfunction

  function automatic node_t memory_read(int c, bit [27:0] line);
    bit [29:0] address = {2'(c), line};
    if (memory.exists(address)) return memory[address];
    return init_image(cfg_key, epoch, 2'(c), line);
  endfunction

  function automatic word_t known_counter(bit [29:0] address);
    return last_writeback_counter.exists(address) ? last_writeback_counter[address] : 64'h0;
  endfunction

  // MODEL RESET
  function automatic void clear_core_models();
    for (int c = 0; c < channel_count; c++) begin
      orders[c].delete();
      req_queue[c].delete();
      fill_queue[c].delete();
      fill_kept[c].delete();
      init_lines[c].delete();
      drive_valid[c] = 1'b0;
      fill_beat[c] = -1;
      rw_reserved[c] = 0;
      fetch_outstanding[c] = 0;
      init_outstanding[c] = 0;
      init_outstanding_before[c] = 0;
      rsp_open[c] = 1'b0;
      rsp_held[c] = 1'b0;
      probe_open[c] = 1'b0;
      query_open[c] = 1'b0;
      last_query_pulse[c] = -100;
      last_answer_pulse[c] = -100;
      epoch_grants[c] = 0;
      epoch_evictions[c] = 0;
      for (int t = 0; t < slot_count; t++) begin
        tag_busy[c][t] = 1'b0;
        tag_sent[c][t] = 1'b0;
        fetch_busy[c][t] = 1'b0;
      end
    end
    line_taken.delete();
    line_answered.delete();
    leaf_state.delete();
    leaf_writes.delete();
    leaf_answered.delete();
    leaf_ring.delete();
    memory.delete();
    fetch_count.delete();
    pad_address_seen.delete();
    last_pad_counter.delete();
    last_writeback_counter.delete();
    writeback_count.delete();
    refused_count.delete();
    touched_leaf.delete();
    touched_level1.delete();
    touched_level2.delete();
    touched_level3.delete();
    pinned_changes = 0;
    for (int k = 0; k < 64; k++) begin
      root_minor_model[k] = 0;
      sweep_done[k] = 1'b0;
    end
    root_major_model = '0;
    sweep_left = 0;
    pad_pending.delete();
    for (int i = 0; i < 256; i++) pad_busy[i] = 1'b0;
    pad_held = 1'b0;
    cfg_busy = 1'b0;
    cfg_waits_key = 1'b0;
    key_arrival = -1;
    init_seen = 1'b0;
    alarm_seen = 1'b0;
    corrupt_armed = 1'b0;
  endfunction

  // REQUEST TRANSFER
  function automatic void take_counter_request(int c, beat_t beat);
    bit [23:0] leaf = leaf_of(c, beat.addr);
    int slot = beat.addr[5:0];
    bit [29:0] line_key = {2'(c), beat.addr};
    expect_t entry;
    node_t state;
    bit rebased;
    if (!tag_busy[c][beat.tag] || tag_sent[c][beat.tag]) fail($sformatf("ch%0d bench tag %0d reused", c, beat.tag));
    if (!leaf_state.exists(leaf)) begin
      leaf_state[leaf] = '0;
      leaf_writes[leaf] = 0;
      leaf_answered[leaf] = 0;
      leaf_ring[{leaf, 5'd0}] = '0;
    end
    state = leaf_state[leaf];
    entry = '0;
    entry.addr = beat.addr;
    entry.write = (beat.op == OP_WRITE);
    entry.old = state;
    entry.expect_error = beat.expect_error;
    entry.error_ok = error_tolerated;
    entry.probe = beat.probe;
    entry.timed = beat.timed;
    entry.accepted = cycle;
    entry.leaf = leaf;
    entry.status = STATUS_OK;
    if (beat.op == OP_WRITE) begin
      state = increment(state, slot, rebased);
      leaf_state[leaf] = state;
      leaf_writes[leaf] = leaf_writes[leaf] + 1;
      leaf_ring[{leaf, 5'(leaf_writes[leaf])}] = state;
      if (rebased) entry.status = STATUS_OVERFLOW;
    end
    entry.major = word_of(state, 0);
    entry.minor = minor_of(state, slot);
    entry.write_index = leaf_writes[leaf];
    entry.line_order = line_taken.exists(line_key) ? line_taken[line_key] : 0;
    line_taken[line_key] = entry.line_order + 1;
    expect_table[c][beat.tag] = entry;
    tag_sent[c][beat.tag] = 1'b1;
    if (beat.probe) begin
      probe_open[c] = 1'b1;
      probe_contended[c] = 1'b0;
      probe_tag[c] = beat.tag;
      probe_accepted[c] = cycle;
    end
  endfunction

  function automatic void take_cfg(beat_t beat);
    cfg_busy = 1'b1;
    cfg_transfer = cycle;
    cfg_waits_key = 1'b0;
    case (beat.addr)
      28'd0: if (!init_seen) cfg_base = beat.data[27:0];
      28'd1: if (!init_seen) begin
        cfg_key = beat.data[7:0];
        cfg_waits_key = 1'b1;
        key_arrival = -1;
      end
      default: ;
    endcase
  endfunction

  function automatic void take_beat(int c, beat_t beat);
    last_activity = cycle;
    if (trace) $display("%0d ch%0d req op %0d tag %0d addr %h data %h last %0b", cycle, c, beat.op, beat.tag,
                        beat.addr, beat.data, beat.last);
    case (beat.op)
      OP_READ, OP_WRITE: take_counter_request(c, beat);
      OP_INIT: begin
        int level = level_of_line(cfg_base, beat.addr);
        init_lines[c].push_back(beat.addr);
        init_outstanding[c]++;
        init_seen = 1'b1;
        if (level >= 0) mark_node(level, index_of_line(cfg_base, 2'(c), beat.addr));
      end
      OP_CFG: if (c == 0) take_cfg(beat);
      OP_FILL: begin
        if (beat.last && !beat.stray) begin
          fills_done[c]++;
          fetch_busy[c][beat.tag] = 1'b0;
          fetch_outstanding[c]--;
        end
      end
      default: ;
    endcase
  endfunction

  // REQUEST DRIVER
  function automatic void take_orders(int c);
    while (orders[c].size() > 0) begin
      beat_t beat = orders[c][0];
      bit counter_request = (beat.op == OP_READ || beat.op == OP_WRITE);
      if (counter_request && rw_reserved[c] >= 16) return;
      void'(orders[c].pop_front());
      beat.tag = 6'(random32());
      if (counter_request) begin
        int tag = free_tag(c);
        beat.tag = 6'(tag);
        beat.data = random64();
        tag_busy[c][tag] = 1'b1;
        rw_reserved[c]++;
        mark_touched(c, beat.addr[27:6]);
      end
      req_queue[c].push_back(beat);
    end
  endfunction

  function automatic beat_t fill_word(fill_t fill, int k);
    beat_t beat = '0;
    beat.op = OP_FILL;
    beat.tag = fill.tag;
    beat.addr = fill.addr;
    beat.data = word_of(fill.words, k);
    beat.last = (k == 7);
    return beat;
  endfunction

  function automatic bit fill_waiting(int c);
    return !fill_hold && fill_queue[c].size() > 0 && fill_queue[c][0].due <= cycle;
  endfunction

  function automatic void choose_beat(int c);
    bit request_ok = req_queue[c].size() > 0;
    bit use_fill;
    drive_valid[c] = 1'b0;
    if (request_ok && req_queue[c][0].gap > 0) begin
      req_queue[c][0].gap = req_queue[c][0].gap - 4'd1;
      request_ok = 1'b0;
    end
    if (fill_beat[c] >= 0) begin
      if (request_ok && chance(interleave_percent)) begin
        drive_beat[c] = req_queue[c].pop_front();
        drive_valid[c] = 1'b1;
      end else if (!chance(fill_gap_percent)) begin
        drive_beat[c] = fill_word(fill_current[c], fill_beat[c]);
        drive_valid[c] = 1'b1;
      end
      return;
    end
    use_fill = fill_waiting(c) && (!request_ok || chance(fill_first_percent));
    if (use_fill) begin
      if (chance(fill_gap_percent)) return;
      fill_current[c] = fill_queue[c].pop_front();
      fill_beat[c] = 0;
      drive_beat[c] = fill_word(fill_current[c], 0);
      drive_valid[c] = 1'b1;
    end else if (request_ok) begin
      drive_beat[c] = req_queue[c].pop_front();
      drive_valid[c] = 1'b1;
    end
  endfunction

  function automatic void drive_request(int c);
    beat_t beat = drive_beat[c];
    if (!drive_valid[c]) begin
      beat.op = 3'(random32());
      beat.tag = 6'(random32());
      beat.addr = 28'(random32());
      beat.data = random64();
      beat.last = 1'(random32());
    end
    ch_req_valid[c] <= drive_valid[c];
    ch_req_op[c] <= beat.op;
    ch_req_tag[c] <= beat.tag;
    ch_req_addr[c] <= beat.addr;
    ch_req_data[c] <= beat.data;
    ch_req_last[c] <= beat.last;
  endfunction

  // RESPONSE CHECKS
  function automatic void complete_request(int c, bit [5:0] tag);
    expect_t entry = expect_table[c][tag];
    tag_busy[c][tag] = 1'b0;
    tag_sent[c][tag] = 1'b0;
    rw_reserved[c]--;
    counter_responses++;
    if (leaf_answered[entry.leaf] < entry.write_index) leaf_answered[entry.leaf] = entry.write_index;
  endfunction

  function automatic void counter_first_beat(int c, bit [5:0] tag, bit [27:0] addr, word_t data,
                                             bit [5:0] minor, bit [2:0] status, bit last);
    expect_t entry;
    bit [29:0] line_key = {2'(c), addr};
    int answered;
    if (!tag_sent[c][tag]) begin
      fail($sformatf("ch%0d COUNTER tag %0d answers no outstanding request", c, tag));
      return;
    end
    entry = expect_table[c][tag];
    if (addr != entry.addr)
      fail($sformatf("ch%0d COUNTER tag %0d addr %h, expected %h", c, tag, addr, entry.addr));
    answered = line_answered.exists(line_key) ? line_answered[line_key] : 0;
    if (entry.line_order != answered)
      fail($sformatf("ch%0d COUNTER tag %0d for line %h out of arrival order", c, tag, entry.addr));
    line_answered[line_key] = answered + 1;
    if (entry.error_ok && status == STATUS_ERROR) begin
      error_responses++;
      if (!last) fail($sformatf("ch%0d ERROR response tag %0d without last", c, tag));
      complete_request(c, tag);
      return;
    end
    if (entry.expect_error || status == STATUS_ERROR) begin
      error_responses++;
      if (!entry.expect_error)
        fail($sformatf("ch%0d COUNTER tag %0d line %h status ERROR", c, tag, entry.addr));
      else if (status != STATUS_ERROR)
        fail($sformatf("ch%0d COUNTER tag %0d line %h status %0d, expected ERROR", c, tag, entry.addr,
                       status));
      if (!last) fail($sformatf("ch%0d ERROR response tag %0d without last", c, tag));
      complete_request(c, tag);
      return;
    end
    if (status != entry.status || data != entry.major || minor != entry.minor)
      fail($sformatf("ch%0d COUNTER tag %0d line %h: status %0d major %h minor %0d, expected %0d %h %0d",
                     c, tag, entry.addr, status, data, minor, entry.status, entry.major, entry.minor));
    if (entry.timed && cycle - entry.accepted != 5)
      fail($sformatf("ch%0d COUNTER tag %0d line %h answered %0d cycles after the request, expected 5", c, tag,
                     entry.addr, cycle - entry.accepted));
    if (entry.status == STATUS_OVERFLOW) begin
      overflow_responses++;
      if (last) fail($sformatf("ch%0d OVERFLOW response tag %0d with last on beat 0", c, tag));
      rsp_open[c] = 1'b1;
      rsp_open_op[c] = RSP_COUNTER;
      rsp_open_tag[c] = tag;
      rsp_open_addr[c] = addr;
      rsp_open_status[c] = status;
      rsp_beats[c] = 1;
    end else begin
      if (!last) fail($sformatf("ch%0d COUNTER tag %0d without last", c, tag));
      complete_request(c, tag);
    end
  endfunction

  function automatic void take_fetch(int c, bit [5:0] tag, bit [27:0] line);
    int level = level_of_line(cfg_base, line);
    bit [23:0] index;
    fill_t fill;
    fetches_seen[c]++;
    if (fetch_busy[c][tag]) fail($sformatf("ch%0d FETCH id %0d already outstanding", c, tag));
    if (level < 0 || level > 2) begin
      fail($sformatf("ch%0d FETCH line %h is not a node line of levels 0 to 2", c, line));
      return;
    end
    index = index_of_line(cfg_base, 2'(c), line);
    if (!relevant(level, index))
      fail($sformatf("ch%0d FETCH line %h (level %0d index %h) unrelated to any request", c, line, level,
                     index));
    fill.tag = tag;
    fill.addr = line;
    fill.words = memory_read(c, line);
    fetch_count[{2'(c), line}] = fetch_count.exists({2'(c), line}) ? fetch_count[{2'(c), line}] + 1 : 1;
    fill.due = cycle + fill_delay_min + below(fill_delay_max - fill_delay_min + 1);
    if (corrupt_armed && corrupt_address == {2'(c), line}) begin
      fill.words[64 * 2 + 5] = ~fill.words[64 * 2 + 5];
      corrupt_armed = 1'b0;
    end
    if (fill_keep_fetch[c] == int'(tag)) fill_kept[c].push_back(fill);
    else fill_queue[c].push_back(fill);
    fetch_busy[c][tag] = 1'b1;
    fetch_outstanding[c]++;
  endfunction

  function automatic void check_leaf_writeback(bit [23:0] leaf, node_t words, bit [29:0] address);
    int high;
    int low;
    if (!leaf_state.exists(leaf)) begin
      if (words[447:0] != '0)
        fail($sformatf("WRITEBACK of untouched leaf %h carries nonzero counters", address));
      return;
    end
    high = leaf_writes[leaf];
    low = leaf_answered[leaf];
    if (high - low > 31) low = high - 31;
    for (int k = high; k >= low; k--)
      if (leaf_ring[{leaf, 5'(k)}][447:0] == words[447:0]) return;
    fail($sformatf("WRITEBACK of leaf %h: counters %h match no state after write %0d to %0d", address,
                   words[447:0], low, high));
  endfunction

  function automatic void check_inner_writeback(int level, bit [23:0] index, node_t words,
                                                bit [29:0] address);
    for (int s = 0; s < slot_count; s++) begin
      bit [23:0] child = {index[17:0], 6'(s)};
      bit [29:0] child_address = pad_address_of(cfg_base, level - 1, child);
      if (last_writeback_counter.exists(child_address) &&
          counter_of(words, s) < last_writeback_counter[child_address])
        fail($sformatf("WRITEBACK of node %h gives slot %0d counter %h, older than its child's %h",
                       address, s, counter_of(words, s), last_writeback_counter[child_address]));
    end
  endfunction

  function automatic void take_writeback(int c, bit [27:0] line, node_t words);
    bit [29:0] address = {2'(c), line};
    int level = level_of_line(cfg_base, line);
    bit [23:0] index;
    word_t counter;
    word_t expected_mac;
    if (level < 0 || level > 2) begin
      fail($sformatf("ch%0d WRITEBACK line %h is not a node line of levels 0 to 2", c, line));
      return;
    end
    index = index_of_line(cfg_base, 2'(c), line);

    // INIT image
    foreach (init_lines[c][k]) begin
      if (init_lines[c][k] == line) begin
        node_t image = init_image(cfg_key, epoch, 2'(c), line);
        if (words != image)
          fail($sformatf("ch%0d INIT WRITEBACK %h: %h, expected %h", c, line, words, image));
        init_lines[c].delete(k);
        init_outstanding[c]--;
        memory[address] = words;
        last_writeback_counter[address] = 64'h0;
        return;
      end
    end

    // Eviction image
    if (!relevant(level, index))
      fail($sformatf("ch%0d WRITEBACK line %h (level %0d) unrelated to any request", c, line, level));

    // Image of a node whose parent refused its update, which must never verify
    if (word_of(words, 7) == '0) begin
      if (!alarm_allowed) fail($sformatf("ch%0d WRITEBACK %h with word 7 zero and no alarm", c, address));
      memory[address] = words;
      refused_count[address] = refused_count.exists(address) ? refused_count[address] + 1 : 1;
      return;
    end
    if (!last_pad_counter.exists(address)) begin
      fail($sformatf("ch%0d WRITEBACK %h without any pad request for it", c, address));
      return;
    end
    counter = last_pad_counter[address];
    expected_mac = horner(words, counter, current_hash_key()) ^
                   pad_value(cfg_key, address, counter, epoch);
    if (word_of(words, 7) != expected_mac)
      fail($sformatf("ch%0d WRITEBACK %h MAC %h, expected %h under counter %h", c, address,
                     word_of(words, 7), expected_mac, counter));
    if (counter <= known_counter(address))
      fail($sformatf("ch%0d WRITEBACK %h reuses counter %h (last %h)", c, address, counter,
                     known_counter(address)));
    if (level == 0) check_leaf_writeback(index, words, address);
    else check_inner_writeback(level, index, words, address);
    if (counter[5:0] == 6'd0) rebase_seen = 1'b1;
    if (level == 2) pinned_changes++;
    memory[address] = words;
    last_writeback_counter[address] = counter;
    writeback_count[address] = writeback_count.exists(address) ? writeback_count[address] + 1 : 1;
    evictions_done[c]++;
    epoch_evictions[c]++;
  endfunction

  function automatic void response_beat(int c);
    bit [2:0] op = ch_rsp_op[c];
    bit [5:0] tag = ch_rsp_tag[c];
    bit [27:0] addr = ch_rsp_addr[c];
    word_t data = ch_rsp_data[c];
    bit last = ch_rsp_last[c];
    if (trace) $display("%0d ch%0d rsp op %0d tag %0d addr %h data %h minor %0d status %0d last %0b", cycle, c,
                        op, tag, addr, data, ch_rsp_minor[c], ch_rsp_status[c], last);
    if (!rsp_open[c]) begin
      case (op)
        RSP_COUNTER: counter_first_beat(c, tag, addr, data, ch_rsp_minor[c], ch_rsp_status[c], last);
        RSP_FETCH: begin
          if (!last) fail($sformatf("ch%0d FETCH without last", c));
          take_fetch(c, tag, addr);
        end
        RSP_WRITEBACK: begin
          if (last) fail($sformatf("ch%0d WRITEBACK with last on word 0", c));
          rsp_open[c] = 1'b1;
          rsp_open_op[c] = op;
          rsp_open_tag[c] = tag;
          rsp_open_addr[c] = addr;
          rsp_open_status[c] = ch_rsp_status[c];
          rsp_beats[c] = 1;
          rsp_words[c] = '0;
          rsp_words[c][63:0] = data;
        end
        default: fail($sformatf("ch%0d response op %0d is not defined", c, op));
      endcase
      return;
    end
    if (op != rsp_open_op[c] || addr != rsp_open_addr[c] ||
        (op == RSP_COUNTER && (tag != rsp_open_tag[c] || ch_rsp_status[c] != rsp_open_status[c])))
      fail($sformatf("ch%0d beat %0d of a response changed op, tag, addr or status", c, rsp_beats[c]));
    if (last != (rsp_beats[c] == 7))
      fail($sformatf("ch%0d response beat %0d has last %0b", c, rsp_beats[c], last));
    if (rsp_open_op[c] == RSP_COUNTER) begin
      expect_t entry = expect_table[c][rsp_open_tag[c]];
      word_t old_word = word_of(entry.old, rsp_beats[c] - 1);
      if (data != old_word)
        fail($sformatf("ch%0d OVERFLOW tag %0d beat %0d old word %h, expected %h", c, rsp_open_tag[c],
                       rsp_beats[c], data, old_word));
    end else begin
      rsp_words[c][64 * rsp_beats[c] +: 64] = data;
    end
    rsp_beats[c]++;
    if (rsp_beats[c] == 8) begin
      rsp_open[c] = 1'b0;
      if (rsp_open_op[c] == RSP_COUNTER) complete_request(c, rsp_open_tag[c]);
      else take_writeback(c, rsp_open_addr[c], rsp_words[c]);
    end
  endfunction

  // A late hit is judged when it arrives, so that the failure gives the latency seen.
  function automatic void check_probe(int c);
    longint age;
    if (!probe_open[c]) return;
    age = cycle - probe_accepted[c];
    if (ch_rsp_valid[c] && ch_rsp_op[c] == RSP_COUNTER && ch_rsp_tag[c] == probe_tag[c]) begin
      if (age != 5) fail($sformatf("ch%0d hit answered %0d cycles after the request, expected 5", c, age));
      if (!probe_contended[c]) begin
        if (hit_probes == 0 || int'(age) > hit_latency) hit_latency = int'(age);
        hit_probes++;
      end
      probe_open[c] = 1'b0;
    end else if (ch_rsp_valid[c] && ch_rsp_op[c] == RSP_FETCH) begin
      fail($sformatf("ch%0d probe to a cached leaf missed", c));
      probe_open[c] = 1'b0;
    end else if (ch_rsp_valid[c] && !probe_contended[c]) begin
      fail($sformatf("ch%0d other response on the link during a hit probe", c));
      probe_contended[c] = 1'b1;
    end else if (age >= 64) begin
      fail($sformatf("ch%0d hit not answered within 64 cycles", c));
      probe_open[c] = 1'b0;
    end
  endfunction

  function automatic void monitor_response(int c);
    bit [110:0] fields = {ch_rsp_op[c], ch_rsp_tag[c], ch_rsp_addr[c], ch_rsp_data[c], ch_rsp_minor[c],
                          ch_rsp_status[c], ch_rsp_last[c]};
    if (rsp_held[c]) begin
      if (!ch_rsp_valid[c]) fail($sformatf("ch%0d rsp_valid fell before its beat transferred", c));
      else if (fields != rsp_held_fields[c]) fail($sformatf("ch%0d response fields changed while held", c));
    end
    check_probe(c);
    if (ch_rsp_valid[c]) last_activity = cycle;
    if (ch_rsp_valid[c] && ch_rsp_ready[c]) response_beat(c);
    rsp_held[c] = ch_rsp_valid[c] && !ch_rsp_ready[c];
    rsp_held_fields[c] = fields;
  endfunction

  // PAD LINK
  // Each log entry of pinned node n moves the root's minor for n. The 64th overflows it, so the root
  // major moves and every pinned node is refreshed once under {major, 0}, starting at any node.
  function automatic void check_refresh(bit [23:0] node, bit [29:0] address, word_t counter);
    word_t expected;
    int n = int'(node[5:0]);
    if (sweep_left == 0 && counter[63:6] == root_major_model[57:0] + 58'd1) begin
      bit at_limit = 1'b0;
      for (int k = 0; k < 64; k++) at_limit |= (root_minor_model[k] == 63);
      if (!at_limit) fail($sformatf("root major moved (refresh of %h) while no root minor was at 63", address));
      root_major_model++;
      for (int k = 0; k < 64; k++) begin
        root_minor_model[k] = 0;
        sweep_done[k] = 1'b0;
      end
      sweep_left = 64;
      root_sweeps++;
    end
    if (sweep_left > 0) begin
      if (sweep_done[n]) fail($sformatf("root refresh pad for %h twice after a root overflow", address));
      sweep_done[n] = 1'b1;
      sweep_left--;
      expected = {root_major_model[57:0], 6'd0};
    end else begin
      if (!relevant(3, node)) fail($sformatf("root refresh pad for %h, which is no pinned node in use", address));
      root_minor_model[n]++;
      expected = {root_major_model[57:0], 6'(root_minor_model[n])};
    end
    if (counter != expected)
      fail($sformatf("root refresh pad for %h under counter %h, expected %h", address, counter, expected));
  endfunction

  function automatic void take_pad_request();
    bit [7:0] id = pad_req_id;
    bit [2:0] source = id[7:5];
    bit [29:0] address = pad_req_addr;
    word_t counter = pad_req_ctr;
    pad_t entry;
    int level;
    last_activity = cycle;
    if (trace) $display("%0d pad req id %h key %h addr %h ctr %h", cycle, id, pad_req_key, address, counter);
    if (pad_busy[id]) fail($sformatf("pad request id %h already pending", id));
    if (pad_req_key != cfg_key) fail($sformatf("pad request key %h, configured %h", pad_req_key, cfg_key));
    level = level_of_line(cfg_base, address[27:0]);
    case (source)
      3'd0, 3'd1, 3'd2, 3'd3: begin
        if (address[29:28] != source[1:0])
          fail($sformatf("pad request from slice %0d for a node homed in channel %0d", source,
                         address[29:28]));
        if (level < 0 || level > 2)
          fail($sformatf("pad request address %h is not a node of levels 0 to 2", address));
        else if (!relevant(level, index_of_line(cfg_base, address[29:28], address[27:0])))
          fail($sformatf("pad request address %h unrelated to any request", address));
        if (counter < known_counter(address))
          fail($sformatf("pad request for %h under counter %h, older than its last writeback %h",
                         address, counter, known_counter(address)));
        last_pad_counter[address] = counter;
        pad_address_seen[address] = 1'b1;
      end
      3'd4: begin
        if (level != 3) fail($sformatf("root refresh pad for %h, which is no pinned node", address));
        else check_refresh(index_of_line(cfg_base, address[29:28], address[27:0]), address, counter);
        refresh_requests++;
      end
      3'd5: begin
        if (address != HASH_KEY_ADDRESS || counter != 64'h0)
          fail($sformatf("hash key request with address %h counter %h", address, counter));
        key_requests++;
      end
      default: fail($sformatf("pad request id %h has no defined source", id));
    endcase
    entry.id = id;
    entry.key = pad_req_key;
    entry.addr = address;
    entry.counter = counter;
    entry.due = cycle + pad_delay_min + below(pad_delay_max - pad_delay_min + 1);
    pad_pending.push_back(entry);
    pad_busy[id] = 1'b1;
  endfunction

  function automatic void monitor_pad();
    bit [109:0] fields = {pad_req_id, pad_req_key, pad_req_addr, pad_req_ctr};
    if (pad_held) begin
      if (!pad_req_valid) fail("pad_req_valid fell before its request transferred");
      else if (fields != pad_held_fields) fail("pad request fields changed while held");
    end
    if (pad_req_valid && pad_req_ready) take_pad_request();
    pad_held = pad_req_valid && !pad_req_ready;
    pad_held_fields = fields;
  endfunction

  function automatic void drive_engine();
    int eligible [$];
    bit valid = 1'b0;
    bit [7:0] id = 8'(random32());
    word_t data = random64();
    foreach (pad_pending[k]) if (pad_pending[k].due <= cycle) eligible.push_back(k);
    if (pad_inject) begin
      valid = 1'b1;
      id = pad_inject_id;
      data = pad_inject_data;
      pad_inject = 1'b0;
    end else if (eligible.size() > 0 && chance(pad_answer_percent)) begin
      int k = eligible[below(eligible.size())];
      pad_t entry = pad_pending[k];
      pad_pending.delete(k);
      if (trace) $display("%0d pad rsp id %h", cycle, entry.id);
      pad_busy[entry.id] = 1'b0;
      valid = 1'b1;
      id = entry.id;
      if (entry.id[7:5] == 3'd5) begin
        data = hash_key(entry.key, epoch);
        key_arrival = cycle + 1;
      end else begin
        data = pad_value(entry.key, entry.addr, entry.counter, epoch);
      end
      last_activity = cycle;
    end else if (chance(stray_percent)) begin
      valid = 1'b1;
      id = {2'b11, 6'(random32())};
      stray_responses++;
    end
    pad_rsp_valid <= valid;
    pad_rsp_id <= id;
    pad_rsp_data <= data;
    pad_req_ready <= (force_ready || chance(pad_ready_percent)) && !pad_hold;
  endfunction

  // Ready is raised only for a beat seen waiting at the head, so a FETCH under the held id never
  // transfers. The link then moves at most every other cycle.
  function automatic bit head_unsafe(int c);
    if (rsp_hold_fetch[c] < 0) return 1'b0;
    if (ch_rsp_ready[c] || !ch_rsp_valid[c]) return 1'b1;
    return ch_rsp_op[c] == RSP_FETCH && ch_rsp_tag[c] == 6'(rsp_hold_fetch[c]);
  endfunction

  // READY RULES
  function automatic void check_ready();
    bit any = 1'b0;
    bit all = 1'b1;
    for (int c = 0; c < channel_count; c++) begin
      any |= ch_req_ready[c];
      all &= ch_req_ready[c];
    end
    if (tag_clear) begin
      for (int c = 0; c < channel_count; c++)
        if (ch_rsp_valid[c]) fail($sformatf("ch%0d rsp_valid during the tag clear", c));
      if (pad_req_valid) fail("pad_req_valid during the tag clear");
      if (any) begin
        if (!all) fail("req_ready rose on only some channels after reset");
        if (cycle - release_cycle > 81)
          fail($sformatf("req_ready rose %0d cycles after reset release", cycle - release_cycle));
        tag_clear = 1'b0;
      end else if (cycle - release_cycle > 81) begin
        fail("req_ready did not rise within 80 cycles of reset release");
        tag_clear = 1'b0;
      end
      return;
    end
    if (cfg_busy) begin
      bit key_pending = cfg_waits_key && (key_arrival < 0 || cycle <= key_arrival);
      if (cycle == cfg_transfer + 1 && ch_req_ready[0])
        fail("ch0_req_ready high in the cycle after a CFG beat");
      else if (key_pending && ch_req_ready[0])
        fail("ch0_req_ready high before the hash key arrived");
      else if (ch_req_ready[0] && cycle > cfg_transfer + 1)
        cfg_busy = 1'b0;
      else if (!key_pending && cycle > cfg_transfer + 64 && cycle > key_arrival + 64) begin
        fail("CFG packet not applied within 64 cycles");
        cfg_busy = 1'b0;
      end
    end
    if (trace && !all)
      $display("%0d ready %0b%0b%0b%0b", cycle, ch_req_ready[3], ch_req_ready[2], ch_req_ready[1], ch_req_ready[0]);
    for (int c = 0; c < channel_count; c++) begin
      bit allowed = init_outstanding[c] >= 3 || init_outstanding_before[c] >= 3 || (c == 0 && cfg_busy);
      if (!ch_req_ready[c] && !allowed)
        fail($sformatf("ch%0d req_ready low without a reason (INIT outstanding %0d)", c,
                       init_outstanding[c]));
      init_outstanding_before[c] = init_outstanding[c];
    end
  endfunction

  // ALARM AND ORDERING MONITORS
  function automatic void monitor_alarm();
    if (pad_alarm) begin
      if (!alarm_seen) begin
        alarm_seen = 1'b1;
        alarm_seen_src = pad_alarm_src;
        if (!alarm_allowed) fail($sformatf("pad_alarm raised with source %b", pad_alarm_src));
        else if (pad_alarm_src != alarm_expect_src)
          fail($sformatf("pad_alarm source %b, expected %b", pad_alarm_src, alarm_expect_src));
      end else if (pad_alarm_src != alarm_seen_src) begin
        fail("pad_alarm_src changed while the alarm is held");
      end
    end else if (alarm_seen) begin
      fail("pad_alarm fell before a core reset");
      alarm_seen = 1'b0;
    end
  endfunction

  function automatic bit contended(int s, longint query);
    for (int other = 0; other < channel_count; other++) begin
      if (other == s) continue;
      if (query_open[other] && query_cycle[other] <= query) return 1'b1;
      if (last_query_pulse[other] >= query - 4) return 1'b1;
      if (last_answer_pulse[other] >= query - 4) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void monitor_ordering();
    for (int s = 0; s < channel_count; s++) begin
      if (pmu_ord_query[s] || pmu_ord_answer[s]) last_activity = cycle;
      if (pmu_ord_conflict[s] && !pmu_ord_answer[s])
        fail($sformatf("pmu_ord_conflict[%0d] without pmu_ord_answer", s));
      if (pmu_ord_query[s] && pmu_ord_answer[s])
        fail($sformatf("pmu_ord_query[%0d] and pmu_ord_answer[%0d] in one cycle", s, s));
    end
    for (int s = 0; s < channel_count; s++) begin
      if (!pmu_ord_answer[s]) continue;
      if (!query_open[s]) begin
        fail($sformatf("pmu_ord_answer[%0d] without a query", s));
        continue;
      end
      begin
        int latency = int'(cycle - query_cycle[s]) + 1;
        bit alone = !contended(s, query_cycle[s]);
        if (alone && latency != 4)
          fail($sformatf("slice %0d conflict answer latency %0d without contention", s, latency));
        if (latency > 40) fail($sformatf("slice %0d conflict answer latency %0d", s, latency));
        if (alone && conflict_figure_wanted) begin
          conflict_latency = latency;
          conflict_samples++;
        end
      end
      if (trace) $display("%0d slice %0d answer conflict %0b", cycle, s, pmu_ord_conflict[s]);
      query_open[s] = 1'b0;
      last_answer_pulse[s] = cycle;
      if (pmu_ord_conflict[s]) conflicts[s]++;
      else begin
        grants[s]++;
        epoch_grants[s]++;
      end
    end
    for (int s = 0; s < channel_count; s++) begin
      if (!pmu_ord_query[s]) continue;
      if (query_open[s]) fail($sformatf("pmu_ord_query[%0d] while its query is unanswered", s));
      if (trace) $display("%0d slice %0d query", cycle, s);
      query_open[s] = 1'b1;
      query_cycle[s] = cycle;
      last_query_pulse[s] = cycle;
    end
  endfunction

  function automatic void check_idle_outputs(string phase);
    for (int c = 0; c < channel_count; c++) begin
      if (ch_req_ready[c]) fail($sformatf("ch%0d req_ready high %s", c, phase));
      if (ch_rsp_valid[c]) fail($sformatf("ch%0d rsp_valid high %s", c, phase));
    end
    if (pad_req_valid) fail($sformatf("pad_req_valid high %s", phase));
    if (pad_alarm) fail($sformatf("pad_alarm high %s", phase));
    if (pmu_ord_query != 0 || pmu_ord_answer != 0 || pmu_ord_conflict != 0)
      fail($sformatf("pmu_ord outputs active %s", phase));
  endfunction

  // CORE CLOCK EDGE
  task automatic core_edge();
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end

    // Core reset
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_edges = 0;
        epoch++;
        core_resets++;
        clear_core_models();
      end
      reset_edges++;
      core_idle = 1'b0;
      answers_pending = 1'b1;
      if (reset_edges >= 6) begin
        judging = 1'b1;
        check_idle_outputs("during core reset");
      end
      for (int c = 0; c < channel_count; c++) begin
        drive_valid[c] = 1'b0;
        drive_request(c);
        ch_rsp_ready[c] <= 1'b0;
      end
      pad_rsp_valid <= 1'b0;
      pad_req_ready <= 1'b0;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      tag_clear = 1'b1;
      release_cycle = cycle;
    end
    if (!judging) return;

    // Monitors
    check_ready();
    monitor_alarm();
    monitor_ordering();
    monitor_pad();
    for (int c = 0; c < channel_count; c++) monitor_response(c);

    // Request links
    for (int c = 0; c < channel_count; c++) begin
      take_orders(c);
      if (drive_valid[c] && ch_req_ready[c]) begin
        take_beat(c, drive_beat[c]);
        if (drive_beat[c].op == OP_FILL && !drive_beat[c].stray) begin
          fill_beat[c] = drive_beat[c].last ? -1 : fill_beat[c] + 1;
        end
        choose_beat(c);
      end else if (!drive_valid[c]) begin
        choose_beat(c);
      end
      drive_request(c);
      ch_rsp_ready[c] <= (force_ready || chance(rsp_ready_percent)) && !rsp_hold[c] && !head_unsafe(c);
      if (rate_window && !drive_valid[c] && fill_queue[c].size() > 0 && fill_queue[c][0].due <= cycle)
        rate_idle[c]++;
    end

    // Encryption engine
    drive_engine();

    // Status for the sequencer
    core_idle = !busy();
    answers_pending = 1'b0;
    for (int c = 0; c < channel_count; c++)
      if (rw_reserved[c] > 0 || orders[c].size() > 0) answers_pending = 1'b1;
    if (report_wanted) begin
      fail({"requests not answered or not drained:", busy_report()});
      report_wanted = 1'b0;
    end
  endtask

  always @(posedge clk) core_edge();

  // MESH SOURCE AND CHECKER
  longint mesh_cycle;
  bit     mesh_history_valid [8];
  bit [287:0] mesh_history_data [8];
  bit     mesh_in_reset;
  bit     mesh_released_once;
  longint mesh_assert_edge;
  longint mesh_release_edge;
  int     mesh_force_valid;
  int     mesh_carried;
  int     mesh_match [4];
  int     mesh_errors;

  function automatic bit [287:0] random288();
    bit [287:0] value;
    for (int k = 0; k < 9; k++) value[32 * k +: 32] = random32();
    return value;
  endfunction

  function automatic void mesh_fail(string message);
    mesh_errors++;
    fail(message);
  endfunction

  task automatic mesh_edge();
    int slot;
    int old;
    bit expect_known;
    mesh_cycle++;
    slot = int'(mesh_cycle % 8);
    mesh_history_valid[slot] = mesh_in_valid;
    mesh_history_data[slot] = mesh_in_data;
    old = int'((mesh_cycle - 2) % 8);

    // Reset windows
    if (!mesh_rst_n) begin
      if (!mesh_in_reset) begin
        mesh_in_reset = 1'b1;
        mesh_assert_edge = mesh_cycle;
      end
    end else if (mesh_in_reset) begin
      mesh_in_reset = 1'b0;
      mesh_release_edge = mesh_cycle;
      mesh_released_once = 1'b1;
    end

    // Data passes in every cycle
    if (mesh_cycle > 3) begin
      for (int d = 1; d <= 3; d++) begin
        int back = int'((mesh_cycle - d) % 8);
        if (mesh_out_data == mesh_history_data[back] && mesh_out_valid == mesh_history_valid[back] &&
            mesh_out_valid)
          mesh_match[d]++;
      end
      if (mesh_out_data != mesh_history_data[old])
        mesh_fail("mesh_out_data differs from mesh_in_data two cycles earlier");
    end

    // Valid follows the reset windows
    if (mesh_released_once) begin
      expect_known = 1'b0;
      if (mesh_in_reset) begin
        if (mesh_cycle >= mesh_assert_edge + 4 && mesh_out_valid)
          mesh_fail("mesh_out_valid high during mesh reset");
      end else if (mesh_cycle <= mesh_release_edge + 3) begin
        if (mesh_out_valid) mesh_fail("mesh_out_valid high before the mesh reset release took effect");
      end else if (mesh_cycle >= mesh_release_edge + 5) begin
        expect_known = 1'b1;
      end
      if (expect_known) begin
        if (mesh_out_valid != mesh_history_valid[old])
          mesh_fail($sformatf("mesh_out_valid %0b, mesh_in_valid two cycles earlier %0b", mesh_out_valid,
                              mesh_history_valid[old]));
        else if (mesh_out_valid)
          mesh_carried++;
      end
    end

    // Next word
    if (mesh_force_valid > 0) mesh_force_valid--;
    mesh_in_valid <= (mesh_force_valid > 0) || chance(60);
    mesh_in_data <= random288();
  endtask

  always @(posedge mesh_clk) mesh_edge();

  // SEQUENCER STEPS
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic int free_tag(int c);
    int start = below(64);
    for (int k = 0; k < slot_count; k++) begin
      int tag = (start + k) % 64;
      if (!tag_busy[c][tag]) return tag;
    end
    return -1;
  endfunction

  function automatic beat_t order(bit [2:0] op, bit [27:0] addr, word_t data, bit probe, bit expect_error,
                                  int gap = 0, bit timed = 1'b0);
    beat_t beat = '0;
    beat.timed = timed;
    beat.gap = 4'(gap);
    beat.op = op;
    beat.addr = addr;
    beat.data = data;
    beat.last = 1'b1;
    beat.probe = probe;
    beat.expect_error = expect_error;
    return beat;
  endfunction

  // Requests are queued as orders here and become beats at the next clock edge.
  task automatic issue(int c, bit write, bit [27:0] addr, bit probe = 1'b0, bit expect_error = 1'b0,
                       int gap = 0);
    orders[c].push_back(order(write ? OP_WRITE : OP_READ, addr, 64'h0, probe, expect_error, gap));
  endtask

  task automatic send_single(int c, bit [2:0] op, bit [27:0] addr, word_t data);
    orders[c].push_back(order(op, addr, data, 1'b0, 1'b0));
  endtask

  task automatic send_cfg(bit [27:0] register, word_t value);
    send_single(0, OP_CFG, register, value);
  endtask

  function automatic bit busy();
    for (int c = 0; c < channel_count; c++) begin
      if (orders[c].size() > 0 || req_queue[c].size() > 0 || drive_valid[c] || rw_reserved[c] > 0) return 1'b1;
      if (fill_queue[c].size() > 0 || fill_beat[c] >= 0 || fetch_outstanding[c] > 0) return 1'b1;
      if (init_outstanding[c] > 0 || rsp_open[c] || query_open[c]) return 1'b1;
    end
    return pad_pending.size() > 0 || cfg_busy || tag_clear || core_in_reset;
  endfunction

  function automatic string busy_report();
    string text = "";
    for (int c = 0; c < channel_count; c++)
      text = {text, $sformatf(" ch%0d[queued %0d requests %0d fetches %0d fills %0d inits %0d open %0b query %0b]",
                              c, req_queue[c].size(), rw_reserved[c], fetch_outstanding[c],
                              fill_queue[c].size(), init_outstanding[c], rsp_open[c], query_open[c])};
    return {text, $sformatf(" pads %0d cfg %0b", pad_pending.size(), cfg_busy)};
  endfunction

  task automatic wait_drained(int quiet = 24, int limit = 20000);
    longint start = cycle;
    do tick(); while (!(core_idle && cycle - last_activity >= quiet) && cycle - start <= limit);
    if (cycle - start > limit) report_wanted = 1'b1;
  endtask

  task automatic wait_answers(int limit = 20000);
    longint start = cycle;
    do tick(); while (answers_pending && cycle - start <= limit);
    if (cycle - start > limit) report_wanted = 1'b1;
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    longint start = cycle;
    do begin
      tick();
      if (cycle - start > 400) begin
        fail("core never left reset");
        return;
      end
    end while (core_in_reset || tag_clear || !judging);
  endtask

  task automatic mesh_reset(int length, real offset_ns);
    @(posedge mesh_clk);
    #(offset_ns);
    mesh_rst_n = 1'b0;
    repeat (length) @(posedge mesh_clk);
    #(offset_ns);
    mesh_rst_n = 1'b1;
    mesh_force_valid = 8;
  endtask

  // Lines written by INIT after each reset; every other node line reads back as its INIT image.
  task automatic send_inits(int per_channel);
    for (int c = 0; c < channel_count; c++) begin
      for (int k = 0; k < per_channel; k++) begin
        bit [27:0] offset;
        case (k % 6)
          0: offset = 28'h0;
          1: offset = 28'(below(LEAF_REGION));
          2: offset = 28'(LEVEL1_OFFSET + below(1 << 16));
          3: offset = 28'(LEVEL2_OFFSET + below(1 << 10));
          4: offset = 28'(LEVEL3_OFFSET - 1);
          default: offset = 28'(LEVEL1_OFFSET - 1 - below(64));
        endcase
        send_single(c, OP_INIT, cfg_base + offset, random64());
      end
    end
  endtask

  task automatic setup(bit [27:0] base, bit [7:0] key, bit [7:0] batch, int inits = 6);
    int keys_before = key_requests;
    send_cfg(28'd0, {36'(random32()), base});
    send_cfg(28'd1, {56'(random64()), key});
    send_cfg(28'd2, {56'(random64()), batch});
    for (int c = 1; c < 4; c++) send_single(c, 3'(5 + below(3)), 28'(random32()), random64());
    wait_drained(4);
    if (cfg_base != base || cfg_key != key) fail("configuration not taken");
    if (key_requests != keys_before + 1)
      fail($sformatf("%0d hash key requests after the key index write, expected 1", key_requests - keys_before));
    send_inits(inits);
    wait_drained(8);
  endtask

  task automatic restart(bit [27:0] base, bit [7:0] key, bit [7:0] batch, int length = 8);
    core_reset(length);
    wait_core_ready();
    setup(base, key, batch);
  endtask

  // Hit probe: a quiet slice, a cached leaf, exactly 5 cycles.
  task automatic probe_hit(int c, bit write, bit [27:0] addr);
    wait_drained(16);
    force_ready = 1'b1;
    tick(2);
    issue(c, write, addr, 1'b1);
    wait_drained(16);
    force_ready = 1'b0;
  endtask

  // CONFLICT LEAVES
  int conflict_next [bit [7:0]];

  // Leaf page of channel c in the same set as line (set taken as the line's low six bits).
  function automatic bit [21:0] conflict_page(int c, bit [27:0] line);
    bit [7:0] key = {2'(c), line[5:0]};
    int k = conflict_next.exists(key) ? conflict_next[key] : 0;
    conflict_next[key] = (k + 1) % 12;
    return {16'(16'h3000 + k), 6'(line[5:0] - cfg_base[5:0])};
  endfunction

  // Evict a node from its home slice by reading leaves of its set; dirty nodes end with a writeback.
  task automatic evict(int level, bit [23:0] index, bit dirty, int batch = 4, output bit done);
    bit [29:0] address = pad_address_of(cfg_base, level, index);
    int home = home_of(level, index);
    bit [27:0] line = address[27:0];
    int writebacks_before = writeback_count.exists(address) ? writeback_count[address] : 0;
    done = 1'b0;
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < batch; k++)
        issue(home, 1'b0, data_line(conflict_page(home, line), 6'(below(64))));
      wait_answers();
      if (!dirty && round >= 1) begin
        done = 1'b1;
        return;
      end
      if (dirty) begin
        wait_drained(8);
        if (writeback_count.exists(address) && writeback_count[address] > writebacks_before) begin
          done = 1'b1;
          return;
        end
      end
    end
  endtask

  // Leaf traffic reaches only ways 0 and 1, so an inner node is evicted by fetching other nodes of its
  // level into its set.
  task automatic evict_inner(int level, bit [23:0] index, output bit done);
    bit [29:0] address = pad_address_of(cfg_base, level, index);
    int writebacks_before = writeback_count.exists(address) ? writeback_count[address] : 0;
    done = 1'b0;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 5; k++) begin
        bit [23:0] other = index ^ (24'(5 * round + k + 1) << 8);
        bit [23:0] leaf = other << (6 * level);
        issue(int'(leaf[23:22]), 1'b0, data_line(leaf[21:0], 6'(k)));
      end
      wait_drained(8);
      if (writeback_count.exists(address) && writeback_count[address] > writebacks_before) begin
        done = 1'b1;
        return;
      end
    end
  endtask

  // TRAFFIC
  int traffic_write_percent;
  int traffic_hot_percent;
  int traffic_page_percent;
  int traffic_rate_percent;
  int traffic_reserved_percent;
  bit [5:0] pool_low [$];
  bit [5:0] pool_middle [$];
  bit [9:0] pool_high [$];
  bit [27:0] last_line [4];

  function automatic void make_pool(int lows, int middles, int highs, bit compact = 1'b0);
    pool_low.delete();
    pool_middle.delete();
    pool_high.delete();
    for (int k = 0; k < lows; k++) pool_low.push_back(compact ? 6'(k) : 6'(k * (64 / lows) + below(64 / lows)));
    for (int k = 0; k < middles; k++) pool_middle.push_back(compact ? 6'(k) : 6'(k * (64 / middles) + k % 4));
    for (int k = 0; k < highs; k++) pool_high.push_back(compact ? 10'(10'h0C1 + 64 * k) : 10'(10'h041 + 65 * k));
  endfunction

  function automatic bit [27:0] pool_line(int c);
    bit [21:0] page;
    if (chance(traffic_hot_percent)) return last_line[c];
    if (chance(traffic_page_percent)) return {last_line[c][27:6], 6'(random32())};
    page = {pool_high[below(pool_high.size())], pool_middle[below(pool_middle.size())],
            pool_low[below(pool_low.size())]};
    return data_line(page, 6'(random32()));
  endfunction

  task automatic traffic(int cycles, bit batch_changes = 1'b0);
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < channel_count; c++) begin
        if (orders[c].size() == 0 && req_queue[c].size() < 2 && rw_reserved[c] < 16 &&
            chance(traffic_rate_percent)) begin
          if (chance(traffic_reserved_percent)) begin
            send_single(c, 3'(5 + below(3)), 28'(random32()), random64());
          end else begin
            bit [27:0] line = pool_line(c);
            last_line[c] = line;
            issue(c, chance(traffic_write_percent), line);
          end
        end
      end
      if (batch_changes && orders[0].size() == 0 && chance(1) && chance(20))
        send_cfg(28'd2, 64'(below(6)));
      tick();
    end
  endtask

  // DIRECTED CASES
  task automatic section(string name);
    $display("section %s from cycle %0d", name, cycle);
  endtask

  function automatic bit [23:0] leaf_at(int c, bit [15:0] tag, bit [5:0] set);
    return {2'(c), tag, set};
  endfunction

  task automatic touch(bit [23:0] leaf, bit write, bit [5:0] slot = 6'd0, int gap = 0,
                       bit expect_error = 1'b0);
    issue(int'(leaf[23:22]), write, data_line(leaf[21:0], slot), 1'b0, expect_error, gap);
  endtask

  function automatic int total_fills();
    return fills_done[0] + fills_done[1] + fills_done[2] + fills_done[3];
  endfunction

  // The pending fill holds one leaf way, so the next miss in the set has only the other one.
  task automatic hold_other_way(bit [23:0] pending);
    fill_hold = 1'b1;
    touch(pending, 1'b0);
    tick(60);
  endtask

  task automatic release_fills();
    fill_hold = 1'b0;
    wait_drained(8);
  endtask

  task automatic write_back_leaf(bit [23:0] leaf, bit [5:0] slot);
    bit done;
    touch(leaf, 1'b1, slot);
    wait_drained(8);
    evict(0, leaf, 1'b1, 4, done);
    if (!done) fail($sformatf("could not evict leaf %h", leaf));
  endtask

  // A node image as an earlier history would have left it in memory, with its MAC under the counter
  // that its parent's image gives it. Only nodes and parents that are not cached may be written.
  function automatic void forge_node(int level, bit [23:0] index, node_t counters);
    bit [29:0] address = pad_address_of(cfg_base, level, index);
    bit [29:0] parent_address = pad_address_of(cfg_base, level + 1, index >> 6);
    node_t parent_image = memory_read(int'(parent_address[29:28]), parent_address[27:0]);
    word_t counter = counter_of(parent_image, int'(index[5:0]));
    node_t image = counters;
    image[511:448] = horner(image, counter, current_hash_key()) ^ pad_value(cfg_key, address, counter, epoch);
    memory[address] = image;
  endfunction

  // Two level-1 parents whose images hold minor 63 for one child each, and those two children as
  // leaves with zero counters.
  function automatic void forge_overflow_pair(bit [23:0] leaf, bit [23:0] second_leaf);
    node_t counters = '0;
    counters[64 + 6 * int'(leaf[5:0]) +: 6] = 6'd63;
    forge_node(1, 24'(leaf[23:6]), counters);
    counters = '0;
    counters[64 + 6 * int'(second_leaf[5:0]) +: 6] = 6'd63;
    forge_node(1, 24'(second_leaf[23:6]), counters);
    forge_node(0, leaf, '0);
    forge_node(0, second_leaf, '0);
  endfunction

  // Push a dirty node out of its home by misses in its set, without waiting for the links to go quiet.
  // An inner node is pushed by fetching other nodes of its level into its set.
  task automatic push_out(int level, bit [23:0] index, int limit, output bit done);
    bit [29:0] address = pad_address_of(cfg_base, level, index);
    int home = home_of(level, index);
    int writebacks_before = writeback_count.exists(address) ? writeback_count[address] : 0;
    longint start = cycle;
    done = 1'b0;
    for (int round = 0; cycle - start < limit; round++) begin
      for (int k = 0; k < 4; k++) begin
        if (level == 0) begin
          issue(home, 1'b0, data_line(conflict_page(home, address[27:0]), 6'(below(64))));
        end else begin
          bit [23:0] other = index ^ (24'(4 * (round % 4) + k + 1) << 8);
          bit [23:0] leaf = other << (6 * level);
          issue(int'(leaf[23:22]), 1'b0, data_line(leaf[21:0], 6'(k)));
        end
      end
      wait_answers();
      for (int t = 0; t < 400; t++) begin
        if (writeback_count.exists(address) && writeback_count[address] > writebacks_before) begin
          done = 1'b1;
          return;
        end
        tick();
      end
    end
  endtask

  // Two level-1 parents of slice 3 whose images hold minor 63 for one child each. The first child's
  // writeback starts a walk, and the second child's writeback during that walk must wait for it.
  task automatic rebase_walk();
    bit [17:0] parent = {2'd1, 16'h2C47};
    bit [17:0] second_parent = {2'd1, 16'h2C8B};
    bit [23:0] leaf = {parent, 6'd13};
    bit [23:0] second_leaf = {second_parent, 6'd40};
    bit [29:0] address;
    bit [29:0] second_address;
    bit done;
    restart(28'h0800000, 8'hB3, 8'd16);
    address = pad_address_of(cfg_base, 0, leaf);
    second_address = pad_address_of(cfg_base, 0, second_leaf);
    forge_overflow_pair(leaf, second_leaf);

    // Both leaves dirty, and one more child of the first parent cached and dirty
    touch(leaf, 1'b1, 6'd3);
    touch(second_leaf, 1'b1, 6'd4);
    touch({parent, 6'd30}, 1'b1, 6'd5);
    wait_drained(8);

    // The first writeback overflows its parent
    push_out(0, leaf, 3000, done);
    if (!done) fail("rebase case could not evict the leaf whose writeback overflows its parent");
    else if (last_writeback_counter[address] != 64'h40)
      fail($sformatf("leaf %h written back under counter %h when its parent overflowed, expected 40", address,
                     last_writeback_counter[address]));

    // The walk's parent written back and fetched again during its walk
    push_out(1, 24'(parent), 4000, done);
    if (!done) fail("rebase case could not write back the walk's parent during the walk");

    // Children read and written during the walk, and the second parent's overflow
    for (int s = 20; s < 24; s++) touch({parent, 6'(s)}, s % 2 == 1, 6'(s));
    touch({parent, 6'd30}, 1'b1, 6'd5);
    push_out(0, second_leaf, 30000, done);
    if (!done) fail("rebase case could not evict the second leaf during the walk");
    else if (last_writeback_counter[second_address] != 64'h40)
      fail($sformatf("leaf %h written back under counter %h when its parent overflowed, expected 40",
                     second_address, last_writeback_counter[second_address]));
    wait_drained(24, 30000);

    // Every child verifies under its parent's new counter
    for (int s = 0; s < 64; s += 3) begin
      touch({parent, 6'(s)}, 1'b0, 6'(s));
      touch({second_parent, 6'(s + 1)}, s % 2 == 0, 6'(s));
    end
    wait_drained();
    write_back_leaf(leaf, 6'd3);
    if (last_writeback_counter[address] != 64'h41)
      fail($sformatf("leaf %h written back under counter %h after the walk, expected 41", address,
                     last_writeback_counter[address]));
  endtask

  // A leaf image with a major above 2^24 and minor 63 in slot 9, as a long history would leave it.
  // Its overflowing WRITE is followed by requests to the leaf 0 to 2 cycles later, which must see
  // the new major.
  task automatic large_major(int c, bit [15:0] tag, bit [5:0] set);
    bit [23:0] leaf = leaf_at(c, tag, set);
    node_t counters = '0;
    counters[63:0] = 64'h0123_4567_89AB_CDEF ^ (64'(tag) << 32);
    counters[64 + 6 * 9 +: 6] = 6'd63;
    counters[64 + 6 * 20 +: 6] = 6'd17;
    forge_node(0, leaf, counters);
    leaf_state[leaf] = counters;
    leaf_writes[leaf] = 0;
    leaf_answered[leaf] = 0;
    leaf_ring[{leaf, 5'd0}] = counters;
    touch(leaf, 1'b0, 6'd20);
    probe_hit(c, 1'b0, data_line(leaf[21:0], 6'd20));
    force_ready = 1'b1;
    tick(2);
    for (int gap = 0; gap < 3; gap++) begin
      if (gap > 0) begin
        for (int k = 0; k < 62; k++) touch(leaf, 1'b1, 6'd9);
        wait_drained(16);
      end
      touch(leaf, 1'b1, 6'd9);
      touch(leaf, 1'b0, 6'd20, gap);
      touch(leaf, 1'b1, 6'd9);
      wait_drained(16);
    end
    force_ready = 1'b0;
    write_back_leaf(leaf, 6'd3);
  endtask

  // A READ hit makes the other leaf way of its set the next victim, whatever was hit in other sets
  // in between, so the leaf read last is still cached after the next miss.
  task automatic victim_order(int c, bit [5:0] set, bit [5:0] other_set);
    bit [23:0] near [2];
    near[0] = leaf_at(c, 16'h5180, other_set);
    near[1] = leaf_at(c, 16'h5181, other_set);
    touch(near[0], 1'b0);
    wait_drained(8);
    touch(near[1], 1'b0);
    wait_drained(8);
    for (int k = 0; k < 3; k++) begin
      bit [23:0] kept = leaf_at(c, 16'(16'h5100 + 4 * k), set);
      bit [23:0] dropped = leaf_at(c, 16'(16'h5101 + 4 * k), set);
      bit [23:0] newcomer = leaf_at(c, 16'(16'h5102 + 4 * k), set);
      touch(kept, 1'b0);
      wait_drained(8);
      touch(dropped, 1'b0);
      wait_drained(8);
      touch(kept, 1'b0, 6'd1);
      wait_drained(8);
      if (k < 2) begin
        touch(near[k], 1'b0, 6'd2);
        wait_drained(8);
      end
      touch(newcomer, 1'b0);
      wait_drained(8);
      probe_hit(c, 1'b0, data_line(kept[21:0], 6'd3));
    end
  endtask

  // A leaf under level-2 node n, reached through a level-1 child that no earlier case used. The
  // level-1 child is homed in slice 0 and the leaf is on channel n[11:10].
  function automatic bit [23:0] leaf_below(bit [11:0] node, int child);
    return {node, 4'(child), 2'd0, 6'(50 + child)};
  endfunction

  // Level-2 nodes of slice 1 in one set whose leaf ways hold dirty leaves, so that a level-2 miss
  // chooses between ways 2 and 3 alone. The node read last must stay cached, so a later read
  // through it fetches no copy.
  task automatic inner_victim_order(bit [5:0] set);
    bit [11:0] node [3];
    bit [29:0] kept;
    int fetches;
    for (int k = 0; k < 3; k++) node[k] = {4'(4'h8 + k), set, 2'd1};
    touch(leaf_at(1, 16'h7000, set), 1'b1);
    wait_drained(8);
    touch(leaf_at(1, 16'h7004, set), 1'b1);
    wait_drained(8);
    touch(leaf_below(node[0], 0), 1'b0);
    wait_drained(8);
    touch(leaf_below(node[1], 0), 1'b0);
    wait_drained(8);
    touch(leaf_below(node[0], 1), 1'b0);
    wait_drained(8);
    touch(leaf_below(node[2], 0), 1'b0);
    wait_drained(8);
    kept = pad_address_of(cfg_base, 2, 24'(node[0]));
    fetches = fetch_count.exists(kept) ? fetch_count[kept] : 0;
    touch(leaf_below(node[0], 2), 1'b0);
    wait_drained(8);
    if (fetches != 1 || fetch_count[kept] != fetches)
      fail($sformatf("level-2 node %h read last was fetched %0d times, expected once", kept, fetch_count[kept]));
  endtask

  // A level-2 node of slice 1 stored with minor 63 for one level-1 child. The child's writeback
  // overflows it, and the walk must rebase every child in its own home, so that each child verifies
  // under the new counter afterwards.
  task automatic level2_walk();
    bit [11:0] parent = 12'h2C5;
    bit [23:0] child = 24'({parent, 6'd22});
    bit [23:0] leaf = {child[17:0], 6'd5};
    bit [29:0] address;
    node_t counters;
    bit done;
    restart(28'h0800000, 8'h5D, 8'd16);
    address = pad_address_of(cfg_base, 1, child);
    counters = '0;
    counters[64 + 6 * 22 +: 6] = 6'd63;
    forge_node(2, 24'(parent), counters);
    forge_node(1, child, '0);

    write_back_leaf(leaf, 6'd3);
    push_out(1, child, 4000, done);
    if (!done) fail("level-2 walk case could not write back the child that overflows its parent");
    else if (last_writeback_counter[address] != 64'h40)
      fail($sformatf("level-1 node %h written back under counter %h when its parent overflowed, expected 40",
                     address, last_writeback_counter[address]));
    wait_drained(24, 30000);

    for (int s = 0; s < 64; s += 5) touch({parent, 6'(s), 6'(s + 1)}, s % 2 == 0, 6'(s));
    for (int s = 2; s < 64; s += 4) touch({parent, 6'(s), 6'd9}, 1'b0, 6'd1);
    wait_drained();
  endtask

  // Leaf misses on channels 0 and 1 under two level-1 parents homed in slice 3, sent 0 to 4 cycles
  // apart, so that slice 3 answers their PREADs in consecutive cycles and both answers wait in its
  // answer queue together. The parents carry counters with no bit in common, so an answer that takes
  // bits of its neighbour fails its leaf's verification.
  task automatic back_to_back_answers();
    bit [17:0] parent [2];
    int delay_max = fill_delay_max;
    parent[0] = {2'd0, 16'h5E03};
    parent[1] = {2'd1, 16'h5E07};
    for (int n = 0; n < 2; n++) begin
      node_t counters = '0;
      counters[63:0] = (n == 0) ? 64'h0155 : 64'h02AA;
      for (int s = 0; s < 64; s++) counters[64 + 6 * s +: 6] = (n == 0) ? 6'h15 : 6'h2A;
      forge_node(1, 24'(parent[n]), counters);
      for (int s = 0; s < 12; s++) forge_node(0, {parent[n], 6'(s)}, '0);
    end
    fill_delay_max = 0;
    touch({parent[0], 6'd0}, 1'b0);
    touch({parent[1], 6'd0}, 1'b0);
    wait_drained(8);
    for (int gap = 0; gap < 5; gap++) begin
      for (int first = 0; first < 2; first++) begin
        int slot = 1 + 2 * gap + first;
        wait_drained(16);
        force_ready = 1'b1;
        tick(2);
        orders[first].push_back(order(OP_READ, data_line({parent[first][15:0], 6'(slot)}, 6'd1), 64'h0,
                                      1'b0, 1'b0));
        orders[1 - first].push_back(order(OP_READ, data_line({parent[1 - first][15:0], 6'(slot)}, 6'd1),
                                          64'h0, 1'b0, 1'b0, gap));
        wait_drained(16);
        force_ready = 1'b0;
      end
    end
    fill_delay_max = delay_max;
  endtask

  // Distinct leaves of one set of slice c, more than its two leaf ways, read together on channel c.
  // The specification bounds neither the time to an answer nor the FETCHes per request, so only the
  // answers are required, within the bench's usual 20,000-cycle wait for them.
  task automatic set_thrash(int c, bit [5:0] set, int count);
    int limit = 20000;
    bit [23:0] leaves [$];
    int fetches_before [$];
    int total = 0;
    int unanswered;
    longint start;
    string text = "";
    restart(28'h0800000, 8'h6E, 8'd16);
    for (int k = 0; k < count; k++) leaves.push_back(leaf_at(c, 16'(16'h6C00 + 4 * k), set));

    // Parents cached through leaves of other sets
    foreach (leaves[k]) touch(leaf_at(c, leaves[k][21:6], 6'(set + 1 + k)), 1'b0);
    wait_drained(8);

    // All READs at once
    foreach (leaves[k]) begin
      bit [29:0] address = pad_address_of(cfg_base, 0, leaves[k]);
      fetches_before.push_back(fetch_count.exists(address) ? fetch_count[address] : 0);
    end
    start = cycle;
    foreach (leaves[k]) touch(leaves[k], 1'b0, 6'(k));
    do tick(); while ((rw_reserved[c] > 0 || orders[c].size() > 0) && cycle - start < limit);
    unanswered = rw_reserved[c] + orders[c].size();

    foreach (leaves[k]) begin
      bit [29:0] address = pad_address_of(cfg_base, 0, leaves[k]);
      int fetches = (fetch_count.exists(address) ? fetch_count[address] : 0) - fetches_before[k];
      total += fetches;
      text = {text, $sformatf(" %0d", fetches)};
    end
    $display("leaf-set thrash: %0d READs to set %0d of slice %0d, %0d answered in %0d cycles, %0d leaf FETCHes (per leaf%s)",
             count, set, c, count - unanswered, cycle - start, total, text);
    if (unanswered > 0) begin
      fail($sformatf("leaf-set thrash: %0d of %0d READs to set %0d of slice %0d unanswered after %0d cycles, %0d leaf FETCHes",
                     unanswered, count, set, c, limit, total));
      restart(28'h0800000, 8'h6F, 8'd16);
    end
  endtask

  // Link partners at full speed, for the thrash case
  task automatic prompt_partners();
    force_ready = 1'b1;
    fill_gap_percent = 0;
    fill_first_percent = 100;
    fill_delay_max = 0;
    pad_ready_percent = 100;
    pad_delay_min = 3;
    pad_delay_max = 6;
    pad_answer_percent = 100;
  endtask

  // Fills held until every PVT entry that leaves may take is busy and READs wait behind them
  task automatic fill_pressure();
    int fills_before;
    fill_hold = 1'b1;
    for (int c = 0; c < channel_count; c++)
      for (int k = 0; k < 20; k++) touch(leaf_at(c, 16'(16'h4000 + 37 * k), 6'(3 * k + c)), 1'b0, 6'(k));
    tick(300);
    fills_before = total_fills();
    fill_hold = 1'b0;
    for (int c = 0; c < channel_count; c++)
      for (int k = 0; k < 24; k++) touch(leaf_at(c, 16'(16'h4800 + 41 * k), 6'(5 * k + c)), 1'b0, 6'(k));
    wait_drained(24, 5000);
    if (total_fills() - fills_before < 4 * 44)
      fail($sformatf("%0d FILLs entered after the hold, expected at least %0d", total_fills() - fills_before,
                     4 * 44));
  endtask

  // Four leaves of one set whose level-1 parents share that set in the same slice
  task automatic crowded_set(int home, bit [5:0] set);
    bit [23:0] leaves [4];
    for (int k = 0; k < 4; k++) leaves[k] = {2'(home), 8'(8'h71 + k), set, 2'(home), set};
    fill_hold = 1'b1;
    foreach (leaves[k]) touch(leaves[k], k % 2 == 0, 6'(k));
    tick(100);
    release_fills();
    foreach (leaves[k]) touch(leaves[k], 1'b1, 6'(k));
    wait_drained(8);
  endtask

  // Same line address in two channels
  task automatic pad_home_channel();
    bit [21:0] page = 22'h2B1C5;
    bit [27:0] line = cfg_base + 28'(page);
    touch({2'd0, page}, 1'b0);
    touch({2'd1, page}, 1'b1);
    wait_drained(8);
    if (!pad_address_seen.exists({2'd0, line}) || !pad_address_seen.exists({2'd1, line}))
      fail($sformatf("pad requests for line %h of channels 0 and 1 not both seen with their channel", line));
  endtask

  // WRITE to a leaf, then at once a miss that can only take its way
  task automatic write_then_miss(int c, bit [5:0] set, bit [15:0] tag);
    bit [23:0] victim = leaf_at(c, tag, set);
    touch(victim, 1'b0, 6'd4);
    wait_drained(8);
    hold_other_way(leaf_at(c, tag + 16'd1, set));
    touch(victim, 1'b1, 6'd4);
    touch(leaf_at(c, tag + 16'd2, set), 1'b0);
    tick(40);
    release_fills();
    touch(victim, 1'b0, 6'd4);
    wait_drained(8);
    write_back_leaf(victim, 6'd5);
  endtask

  // A miss that can only take a clean leaf's way, then at once a WRITE to that leaf
  task automatic miss_then_write(int c, bit [5:0] set, bit [15:0] tag);
    bit [23:0] victim = leaf_at(c, tag, set);
    bit [23:0] miss = leaf_at(c, tag + 16'd2, set);
    touch(victim, 1'b0, 6'd4);
    wait_drained(8);
    hold_other_way(leaf_at(c, tag + 16'd1, set));
    touch(miss, 1'b0);
    touch(victim, 1'b1, 6'd4);
    tick(40);
    release_fills();
    touch(victim, 1'b0, 6'd4);
    touch(miss, 1'b0);
    wait_drained(8);
  endtask

  // A miss that evicts dirty V, a request for V after the gap, and two more to V directly behind it
  task automatic miss_then_buffered(int c, bit [5:0] set, bit [15:0] tag, int gap);
    bit [23:0] victim = leaf_at(c, tag, set);
    touch(victim, 1'b1, 6'd7);
    wait_drained(8);
    hold_other_way(leaf_at(c, tag + 16'd1, set));
    touch(leaf_at(c, tag + 16'd2, set), 1'b0);
    touch(victim, 1'b1, 6'd7, gap);
    touch(victim, 1'b1, 6'd7);
    touch(victim, 1'b0, 6'd8);
    tick(60);
    release_fills();
    touch(victim, 1'b0, 6'd7);
    wait_drained(8);
  endtask

  // Two dirty leaves leave together while their parents are not cached and the parents' set
  // holds dirty leaves in both leaf ways
  task automatic two_buffered_leaves();
    bit [23:0] first = leaf_at(0, {8'hA1, 6'd9, 2'd1}, 6'd5);
    bit [23:0] second = leaf_at(0, {8'hA2, 6'd9, 2'd1}, 6'd6);
    bit done_first;
    bit done_second;
    touch(first, 1'b1, 6'd1);
    touch(second, 1'b1, 6'd2);
    wait_drained(8);
    for (int k = 0; k < 2; k++) touch(leaf_at(1, 16'(16'h5000 + k), 6'd9), 1'b1, 6'(k));
    wait_drained(8);
    for (int k = 0; k < 3; k++) touch(leaf_at(0, {8'(8'hA3 + k), 6'd9, 2'd1}, 6'd20), 1'b0);
    wait_drained(8);
    fork
      evict(0, first, 1'b1, 4, done_first);
      evict(0, second, 1'b1, 4, done_second);
    join
    if (!done_first || !done_second) fail("two buffered leaves were not both written back");
    touch(first, 1'b0, 6'd1);
    touch(second, 1'b0, 6'd2);
    wait_drained(8);
  endtask

  // Two dirty leaves of slice 2 fill both leaf ways of a set, and two misses in consecutive cycles
  // evict them, so the second victim takes the second leaf buffer while the first is still busy.
  // Their parents are homed in slices 1 and 3. Each leaf must be written back once and then verify
  // when it is fetched again.
  task automatic second_leaf_buffer();
    bit [23:0] leaves [2];
    bit [29:0] addresses [2];
    int written [2];
    int fetched [2];
    longint start;
    leaves[0] = leaf_at(2, 16'h6A05, 6'd52);
    leaves[1] = leaf_at(2, 16'h6A0B, 6'd52);
    foreach (leaves[k]) begin
      addresses[k] = pad_address_of(cfg_base, 0, leaves[k]);
      touch(leaves[k], 1'b1, 6'(k + 1));
    end
    wait_drained(24);
    foreach (leaves[k]) written[k] = writeback_count.exists(addresses[k]) ? writeback_count[addresses[k]] : 0;

    // Both victims leave together
    start = cycle;
    touch(leaf_at(2, 16'h6A11, 6'd52), 1'b0);
    touch(leaf_at(2, 16'h6A15, 6'd52), 1'b0);
    wait_drained(24, 5000);
    foreach (leaves[k]) begin
      if (!writeback_count.exists(addresses[k]) || writeback_count[addresses[k]] != written[k] + 1)
        fail($sformatf("slice 2 leaf %h not written back once after its eviction", addresses[k]));
      fetched[k] = fetch_count.exists(addresses[k]) ? fetch_count[addresses[k]] : 0;
    end

    // Read again under the parents' new counters
    foreach (leaves[k]) touch(leaves[k], 1'b0, 6'(k + 1));
    wait_drained(24, 5000);
    foreach (leaves[k])
      if (!fetch_count.exists(addresses[k]) || fetch_count[addresses[k]] != fetched[k] + 1)
        fail($sformatf("slice 2 leaf %h not fetched again after its writeback", addresses[k]));
    $display("second leaf buffer: %0d cycles from the two misses to the last answer", cycle - start);
  endtask

  // Two leaves alternate through the rows of one set with different counters
  task automatic refilled_rows(int c, bit [5:0] set);
    bit [23:0] first = leaf_at(c, 16'h7100, set);
    bit [23:0] second = leaf_at(c, 16'h7101, set);
    touch(first, 1'b1, 6'd0);
    write_back_leaf(first, 6'd0);
    write_back_leaf(second, 6'd0);
    for (int round = 0; round < 4; round++) begin
      touch(first, 1'b0, 6'd0);
      touch(leaf_at(c, 16'(16'h7110 + round), set), 1'b0);
      touch(second, 1'b0, 6'd0);
      touch(leaf_at(c, 16'(16'h7120 + round), set), 1'b0);
      wait_drained(8);
    end
  endtask

  // Write hits and misses that evict them while FILLs of other nodes stream in back to back
  task automatic fill_stream_writes(int c);
    int delay = fill_delay_max;
    int gap = fill_gap_percent;
    int first = fill_first_percent;
    fill_delay_max = 0;
    fill_gap_percent = 0;
    fill_first_percent = 100;
    for (int k = 0; k < 6; k++) touch(leaf_at(c, 16'h7200, 6'(40 + k)), 1'b1, 6'(k));
    wait_drained(8);
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 6; k++) begin
        touch(leaf_at(c, 16'(16'h7300 + 8 * round + k), 6'(20 + k)), 1'b0);
        touch(leaf_at(c, 16'h7200, 6'(40 + k)), 1'b1, 6'(k + round));
        touch(leaf_at(c, 16'(16'h7400 + 8 * round + k), 6'(40 + k)), 1'b0);
      end
      wait_drained(8);
    end
    for (int k = 0; k < 6; k++) touch(leaf_at(c, 16'h7200, 6'(40 + k)), 1'b0, 6'(k));
    wait_drained(8);
    fill_delay_max = delay;
    fill_gap_percent = gap;
    fill_first_percent = first;
  endtask

  // WRITE, WRITE, a gap, then a READ of one cached line
  task automatic write_write_read(int c, bit [23:0] leaf);
    touch(leaf, 1'b1, 6'd11);
    wait_drained(16);
    force_ready = 1'b1;
    for (int gap = 0; gap < 4; gap++) begin
      touch(leaf, 1'b1, 6'd11);
      touch(leaf, 1'b1, 6'd11);
      touch(leaf, 1'b0, 6'd11, gap);
      wait_drained(16);
    end
    force_ready = 1'b0;
  endtask

  // A WRITE to a clean cached leaf and a second request to the leaf in the next cycle, on a quiet
  // link. The second takes the WRITE's tag write by forwarding, so both are answered in 5 cycles.
  task automatic clean_leaf_pair(int c, bit [23:0] leaf, bit second_write);
    bit [27:0] line = data_line(leaf[21:0], 6'd12);
    touch(leaf, 1'b0, 6'd12);
    wait_drained(16);
    force_ready = 1'b1;
    tick(2);
    orders[c].push_back(order(OP_WRITE, line, 64'h0, 1'b0, 1'b0, 0, 1'b1));
    orders[c].push_back(order(second_write ? OP_WRITE : OP_READ, second_write ? line : {line[27:6], 6'd13},
                              64'h0, 1'b0, 1'b0, 0, 1'b1));
    wait_drained(16);
    force_ready = 1'b0;
  endtask

  // SELF TEST OF THE BENCH FUNCTIONS
  word_t vectors [0:2047];

  task automatic self_test();
    int bad = 0;
    $readmemh("tests/cases/bench_gf_mul.txt", vectors);
    for (int k = 0; k < 64; k++)
      if (gf_mul(vectors[3 * k], vectors[3 * k + 1]) != vectors[3 * k + 2]) bad++;
    $readmemh("tests/cases/bench_horner.txt", vectors);
    for (int k = 0; k < 16; k++) begin
      node_t words = '0;
      for (int w = 0; w < 7; w++) words[64 * w +: 64] = vectors[10 * k + w];
      if (horner(words, vectors[10 * k + 7], vectors[10 * k + 8]) != vectors[10 * k + 9]) bad++;
    end
    $readmemh("tests/cases/bench_pad.txt", vectors);
    for (int k = 0; k < 16; k++)
      if (pad_value(8'(vectors[5 * k]), 30'(vectors[5 * k + 1]), vectors[5 * k + 2],
                    int'(vectors[5 * k + 3])) != vectors[5 * k + 4]) bad++;
    $readmemh("tests/cases/bench_hash_key.txt", vectors);
    for (int k = 0; k < 8; k++)
      if (hash_key(8'(vectors[3 * k]), int'(vectors[3 * k + 1])) != vectors[3 * k + 2]) bad++;
    $readmemh("tests/cases/bench_init.txt", vectors);
    for (int k = 0; k < 8; k++) begin
      node_t image = init_image(8'(vectors[12 * k]), int'(vectors[12 * k + 1]), 2'(vectors[12 * k + 2]),
                                28'(vectors[12 * k + 3]));
      for (int w = 0; w < 8; w++) if (word_of(image, w) != vectors[12 * k + 4 + w]) bad++;
    end
    $readmemh("tests/cases/bench_counters.txt", vectors);
    begin
      node_t state = '0;
      for (int k = 0; k < 160; k++) begin
        int slot = int'(vectors[12 * k + 1]);
        bit [2:0] status = STATUS_OK;
        node_t old = state;
        bit rebased;
        if (vectors[12 * k] != 0) begin
          state = increment(state, slot, rebased);
          if (rebased) status = STATUS_OVERFLOW;
        end
        if (status != 3'(vectors[12 * k + 2]) || word_of(state, 0) != vectors[12 * k + 3] ||
            minor_of(state, slot) != 6'(vectors[12 * k + 4])) bad++;
        if (status == STATUS_OVERFLOW)
          for (int w = 0; w < 7; w++) if (word_of(old, w) != vectors[12 * k + 5 + w]) bad++;
      end
    end
    if (bad != 0) fail($sformatf("bench functions disagree with the reference vectors in %0d places", bad));
  endtask

  // RUNS
  task automatic standard_knobs();
    fill_delay_min = 0;
    fill_delay_max = 12;
    fill_gap_percent = 10;
    fill_first_percent = 60;
    interleave_percent = 0;
    rsp_ready_percent = 85;
    pad_ready_percent = 85;
    pad_delay_min = 1;
    pad_delay_max = 20;
    pad_answer_percent = 80;
    stray_percent = 0;
    traffic_write_percent = 50;
    traffic_hot_percent = 10;
    traffic_page_percent = 15;
    traffic_rate_percent = 40;
    traffic_reserved_percent = 1;
    make_pool(16, 4, 2);
  endtask

  task automatic run_workload();
    longint window_start;
    int fills_start [4];
    int evictions_start [4];
    int window = 3000;
    fill_delay_max = 0;
    fill_gap_percent = 0;
    fill_first_percent = 100;
    rsp_ready_percent = 100;
    pad_ready_percent = 100;
    pad_delay_min = 3;
    pad_delay_max = 6;
    pad_answer_percent = 100;
    traffic_hot_percent = 0;
    traffic_page_percent = 0;
    traffic_reserved_percent = 0;
    traffic_rate_percent = 100;
    traffic_write_percent = 100;
    make_pool(16, 16, 1, 1'b1);
    restart(28'h0800000, 8'h5A, 8'd32);

    // Parents warm, a few misses at a time
    foreach (pool_middle[m]) begin
      for (int c = 0; c < channel_count; c++)
        issue(c, 1'b0, data_line({pool_high[0], pool_middle[m], 6'(32 + m)}, 6'd0));
      if (m % 4 == 3) wait_answers();
    end
    wait_drained(8);

    // Steady write misses with dirty victims
    traffic(1500);
    window_start = cycle;
    for (int c = 0; c < channel_count; c++) begin
      fills_start[c] = fills_done[c];
      evictions_start[c] = evictions_done[c];
    end
    traffic(window);
    workload_cycles = 0.0;
    for (int c = 0; c < channel_count; c++) begin
      int nodes = (fills_done[c] - fills_start[c]) + (evictions_done[c] - evictions_start[c]);
      real per_node = (nodes > 0) ? real'(cycle - window_start) / real'(nodes) : 1.0e9;
      $display("slice %0d: %0d fills and %0d writebacks in %0d cycles", c, fills_done[c] - fills_start[c],
               evictions_done[c] - evictions_start[c], cycle - window_start);
      if (per_node > workload_cycles) workload_cycles = per_node;
    end
    workload_measured = 1'b1;
    wait_drained();

    hash_rate();
    read_miss_draws();
  endtask

  // HASH RATE
  // Parent of the leaves that channel c reads r-th. Its home changes with r, and its set (32 to 63)
  // lies outside the leaf sets 0 to 31, so no leaf fill can evict it. It is cached through its leaf
  // in set r, so that the eight warming reads of a channel never share a set.
  function automatic bit [17:0] rate_parent(int c, int r);
    return {2'(c), 8'h2B, 6'(32 + 8 * c + r), 2'(c + r)};
  endfunction

  // Every channel keeps 16 READ misses outstanding, each to a new leaf in sets 0 to 31 under a cached
  // parent. READs go ahead of waiting FILLs, so that each slice always has misses queued, and FILLs
  // follow their FETCHes with no delay. The window opens once every channel has had
  // 64 answers, so every miss in it evicts a clean leaf, and each FILL in it is one node hashed.
  task automatic hash_rate();
    int gap = 0;
    int window = 1000;
    int next [4];
    int fills_start [4];
    int fewest [4];
    longint window_start;
    bit open = 1'b0;
    bit closed = 1'b0;
    void'($value$plusargs("hash_gap=%d", gap));
    fill_first_percent = 0;
    restart(28'h0800000, 8'h5B, 8'd32);

    // Parents cached
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < channel_count; c++) touch({rate_parent(c, r), 6'(r)}, 1'b0);
    wait_drained(8);

    // Steady READ misses
    for (int c = 0; c < channel_count; c++) begin
      next[c] = 0;
      fewest[c] = 16;
    end
    while (!closed) begin
      bit short = 1'b0;
      for (int c = 0; c < channel_count; c++) begin
        while (rw_reserved[c] + orders[c].size() < 16 && next[c] < 8 * 31) begin
          int r = next[c] / 31;
          bit [23:0] leaf = {rate_parent(c, r), 6'((r + 1 + next[c] % 31) % 32)};
          issue(c, 1'b0, data_line(leaf[21:0], 6'(next[c] % 64)));
          next[c]++;
        end
        if (rw_reserved[c] + orders[c].size() < 16) short = 1'b1;
        if (open && rw_reserved[c] < fewest[c]) fewest[c] = rw_reserved[c];
      end
      if (!open) begin
        bit warm = 1'b1;
        for (int c = 0; c < channel_count; c++) warm &= (next[c] >= 64 + 16);
        if (warm) begin
          open = 1'b1;
          rate_window = 1'b1;
          window_start = cycle;
          for (int c = 0; c < channel_count; c++) begin
            fills_start[c] = fills_done[c];
            rate_idle[c] = 0;
          end
        end
      end
      if (open && short) begin
        fail("hash rate stream ran out of leaves inside its window");
        closed = 1'b1;
      end

      // A deliberate idle gap in the links, to see the figure fail
      if (open && gap > 0 && cycle - window_start == window / 2) begin
        fill_hold = 1'b1;
        tick(gap);
        fill_hold = 1'b0;
      end
      tick();
      if (open && cycle - window_start >= window) closed = 1'b1;
    end
    rate_window = 1'b0;

    node_hash_cycles = 0.0;
    for (int c = 0; c < channel_count; c++) begin
      int nodes = fills_done[c] - fills_start[c];
      real per_node = (nodes > 0) ? real'(cycle - window_start) / real'(nodes) : 1.0e9;
      $display("slice %0d: %0d nodes hashed in %0d cycles (%0.2f per node), at least %0d READs outstanding", c,
               nodes, cycle - window_start, per_node, fewest[c]);

      // The figure is the slice's only if the bench never kept a FILL back
      if (rate_idle[c] > 0)
        fail($sformatf("hash rate window: channel %0d link idle with a FILL due in %0d cycles", c, rate_idle[c]));
      if (per_node > node_hash_cycles) node_hash_cycles = per_node;
    end
    node_hash_measured = 1'b1;
    wait_drained();
  endtask

  // READ MISS RATE
  // Channel c reads the 186 leaves under three level-1 parents homed in slice c + 1 (set 16c + 15),
  // whose level-2 parents share set 62 of slice c. Leaf sets 62 and 16(c - 1) + 15 are left out, so
  // no leaf takes a parent's way, and three leaves share each other leaf set of two ways, so every
  // READ misses and evicts a clean leaf. Successive READs go to different leaf sets.
  function automatic bit [21:0] read_miss_page(int c, int k);
    int parent = (k % 186) / 62;
    int index = k % 62;
    int set = 0;
    for (int s = 0; s < 64; s++) begin
      if (s == 62 || s == 16 * ((c + 3) % 4) + 15) continue;
      if (index == 0) begin
        set = s;
        break;
      end
      index--;
    end
    return {2'(parent), 6'd62, 6'(16 * c + 15), 2'(c + 1), 6'(set)};
  endfunction

  task automatic read_miss_rate(bit [27:0] base, bit [7:0] key, output real worst);
    longint window = 20000;
    int next [4];
    int fills_start [4];
    int evictions_start [4];
    longint window_start;
    bit open = 1'b0;
    fill_delay_min = 1;
    fill_delay_max = 1;
    fill_gap_percent = 0;
    fill_first_percent = 100;
    rsp_ready_percent = 100;
    pad_ready_percent = 100;
    pad_delay_min = 1;
    pad_delay_max = 1;
    pad_answer_percent = 100;
    restart(base, key, 8'd32);

    // Two passes, then the window
    for (int c = 0; c < channel_count; c++) next[c] = 0;
    while (!open || cycle - window_start < window) begin
      for (int c = 0; c < channel_count; c++) begin
        while (rw_reserved[c] + orders[c].size() < 16) begin
          issue(c, 1'b0, data_line(read_miss_page(c, next[c]), 6'(next[c] % 64)));
          next[c]++;
        end
      end
      if (!open) begin
        bit warm = 1'b1;
        for (int c = 0; c < channel_count; c++) warm &= (next[c] >= 2 * 186);
        if (warm) begin
          open = 1'b1;
          rate_window = 1'b1;
          window_start = cycle;
          for (int c = 0; c < channel_count; c++) begin
            fills_start[c] = fills_done[c];
            evictions_start[c] = evictions_done[c];
            rate_idle[c] = 0;
          end
        end
      end
      tick();
    end
    rate_window = 1'b0;

    worst = 0.0;
    for (int c = 0; c < channel_count; c++) begin
      int nodes = (fills_done[c] - fills_start[c]) + (evictions_done[c] - evictions_start[c]);
      real per_node = (nodes > 0) ? real'(cycle - window_start) / real'(nodes) : 1.0e9;
      $display("slice %0d: %0d fills and %0d writebacks of READ misses in %0d cycles (%0.2f per node)", c,
               fills_done[c] - fills_start[c], evictions_done[c] - evictions_start[c], cycle - window_start,
               per_node);
      if (rate_idle[c] > 0)
        fail($sformatf("READ miss window: channel %0d link idle with a FILL due in %0d cycles", c, rate_idle[c]));
      if (per_node > worst) worst = per_node;
    end
    standard_knobs();
    wait_drained();
  endtask

  // Four draws of tree base and key, each held to the figure of 17.86 cycles per node. The draws
  // come from their own generator on the run's seed, so that every RTL is measured on the same ones.
  task automatic read_miss_draws();
    bit [63:0] draw_state = 64'hD1B54A32D192ED03 ^ 64'(seed);
    read_miss_cycles = 0.0;
    for (int draw = 0; draw < 4; draw++) begin
      bit [27:0] base;
      bit [7:0] key;
      real worst;
      draw_state ^= draw_state << 13;
      draw_state ^= draw_state >> 7;
      draw_state ^= draw_state << 17;
      base = 28'(draw_state[31:0] % (32'h1000_0000 - TREE_END));
      key = draw_state[47:40];
      read_miss_rate(base, key, worst);
      $display("READ miss draw %0d (base %h, key %h): %0.2f cycles per node in the worst slice", draw, base, key,
               worst);
      if (worst > 17.86)
        fail($sformatf("READ misses of draw %0d take %0.2f cycles per node in the worst slice, over 17.86", draw,
                       worst));
      if (worst > read_miss_cycles) read_miss_cycles = worst;
    end
    read_miss_measured = 1'b1;
  endtask

  // PVT ENTRY REUSE
  // Three channel-1 misses under parents that are not cached hold PVT entries 0 to 2 of slice 1, so
  // a fourth miss under a cached parent is verified alone in entry 3. Once its FILL is in, a stream of
  // misses follows with its FILLs held back, and the miss that takes entry 3 after its release must be
  // verified on its own FILL. The stream starts 2 to 4 cycles after that FILL, one offset per round.
  task automatic pvt_entry_reuse();
    restart(28'h0800000, 8'h5C, 8'd16);
    for (int round = 0; round < 3; round++) begin
      bit [17:0] parent [4];
      int fills_before;
      longint start;
      prompt_partners();
      for (int p = 0; p < 4; p++) begin
        parent[p] = {2'd1, 16'('h7B40 + 'h100 * round + 4 * p)};
        touch({parent[p], 6'(48 + p)}, 1'b0);
      end
      wait_drained(8);

      // Entries 0 to 2 wait for their parents, entry 3 does not
      fills_before = fills_done[1];
      for (int k = 0; k < 3; k++)
        touch({2'd1, 16'('h9000 + 'h400 * round + 'h40 * k), 6'(40 + k)}, 1'b0);
      touch({parent[0], 6'd1}, 1'b0);
      start = cycle;
      while (fills_done[1] < fills_before + 4 && cycle - start < 2000) tick();
      if (fills_done[1] < fills_before + 4) fail("PVT entry reuse: four FILLs not done within 2000 cycles");

      // Stream of misses
      fill_delay_min = 40;
      fill_delay_max = 40;
      tick(2 + round);
      for (int k = 0; k < 12; k++) touch({parent[k % 4], 6'(2 + k)}, 1'b0, 6'(k));
      wait_drained(16);
      standard_knobs();
      force_ready = 1'b0;
    end
  endtask

  // SLICE 0 WALKS IN A ROW
  // A level-1 parent homed in slice 0 overflows, and three more of slice 0, each with one child at
  // minor 63, see their overflowing PUPDs refused until its walk ends. One of them then starts the next
  // walk at once, and every child of that parent is read while its walk runs. A REBASE answer of the
  // first walk that still arrives must not mark a slot of the second, or the child's READ fails under
  // the new counter.
  task automatic walks_in_a_row();
    bit [17:0] parent = {2'd1, 16'h2C44};
    bit [23:0] leaf = {parent, 6'd13};
    bit [17:0] next_parent [3];
    bit [23:0] next_leaf [3];
    bit [29:0] next_address [3];
    node_t counters;
    bit done;
    bit started = 1'b0;
    restart(28'h0800000, 8'hC5, 8'd16);
    next_parent[0] = {2'd0, 16'h2C88};
    next_parent[1] = {2'd2, 16'h2CC8};
    next_parent[2] = {2'd3, 16'h2D08};

    // Parents with minor 63 for one child each, children dirty
    counters = '0;
    counters[64 + 6 * 13 +: 6] = 6'd63;
    forge_node(1, 24'(parent), counters);
    forge_node(0, leaf, '0);
    for (int k = 0; k < 3; k++) begin
      next_leaf[k] = {next_parent[k], 6'(40 + k)};
      next_address[k] = pad_address_of(cfg_base, 0, next_leaf[k]);
      counters = '0;
      counters[64 + 6 * (40 + k) +: 6] = 6'd63;
      forge_node(1, 24'(next_parent[k]), counters);
      forge_node(0, next_leaf[k], '0);
      touch(next_leaf[k], 1'b1, 6'(k));
    end
    touch(leaf, 1'b1, 6'd3);
    wait_drained(8);

    // First walk, then the other children pushed out while it runs
    push_out(0, leaf, 3000, done);
    if (!done) fail("walks in a row: first leaf not written back");
    for (int round = 0; round < 20 && !started; round++) begin
      for (int k = 0; k < 3; k++) begin
        int c = int'(next_leaf[k][23:22]);
        for (int j = 0; j < 2; j++) issue(c, 1'b0, data_line(conflict_page(c, next_address[k][27:0]), 6'(j)));
      end
      for (int t = 0; t < 150 && !started; t++) begin
        tick();
        foreach (next_address[k]) if (writeback_count.exists(next_address[k])) started = 1'b1;
      end
    end
    if (!started) fail("walks in a row: no overflowing child written back after the first walk");

    // Every child of the parent whose walk started
    foreach (next_address[k])
      if (writeback_count.exists(next_address[k]))
        for (int s = 0; s < 64; s++) touch({next_parent[k], 6'(s)}, 1'b0, 6'(s));
    wait_answers();
    restart(28'h0800000, 8'hC6, 8'd16);
  endtask

  task automatic run_latency();
    bit done;
    bit [23:0] target;
    restart(28'h0800000, 8'h33, 8'd16);

    // Hits on every channel
    for (int c = 0; c < channel_count; c++) begin
      bit [27:0] line = data_line({10'h041, 6'(4 * c), 6'(c + 9)}, 6'(17 + c));
      issue(c, 1'b1, line);
      wait_drained(16);
      probe_hit(c, 1'b0, line);
      probe_hit(c, 1'b1, line);
      probe_hit(c, 1'b1, {line[27:6], 6'(line[5:0] + 1)});
    end

    // Dirty eviction without contention
    target = {2'd0, 10'h041, 6'd20, 6'd9};
    issue(0, 1'b1, data_line(target[21:0], 6'd3));
    wait_drained(16);
    conflict_figure_wanted = 1'b1;
    evict(0, target, 1'b1, 1, done);
    conflict_figure_wanted = 1'b0;
    if (!done) fail("latency run could not evict its dirty leaf");
    if (conflict_samples == 0) fail("no eviction query without contention was seen");

    // Evictions from all slices at once
    for (int c = 0; c < channel_count; c++) issue(c, 1'b1, data_line({10'h041, 6'd24, 6'(c + 40)}, 6'd1));
    wait_drained();
    for (int round = 0; round < 3; round++)
      for (int c = 0; c < channel_count; c++)
        for (int k = 0; k < 4; k++)
          issue(c, 1'b0, data_line(conflict_page(c, cfg_base + 28'(c + 40)), 6'(k)));
    wait_drained();

    section("write, write, gap, read");
    for (int c = 0; c < channel_count; c++) write_write_read(c, leaf_at(c, 16'(16'h0610 + c), 6'(30 + c)));

    section("requests behind a clean write");
    for (int c = 0; c < channel_count; c++) begin
      clean_leaf_pair(c, leaf_at(c, 16'(16'h0630 + c), 6'(36 + c)), 1'b1);
      clean_leaf_pair(c, leaf_at(c, 16'(16'h0640 + c), 6'(48 + c)), 1'b0);
    end

    section("victim order");
    victim_order(0, 6'd10, 6'd12);
    victim_order(1, 6'd10, 6'd12);

    section("large major");
    large_major(0, 16'h0720, 6'd44);
    large_major(2, 16'h0721, 6'd45);

    section("level-2 victim order");
    inner_victim_order(6'd21);

    section("back-to-back answers");
    back_to_back_answers();

    section("leaf-set thrash");
    prompt_partners();
    for (int count = 3; count <= 8; count++) set_thrash(2, 6'(40 + count), count);
    force_ready = 1'b0;
    standard_knobs();

    section("PVT entry reuse");
    pvt_entry_reuse();

    section("slice 0 walks in a row");
    walks_in_a_row();
  endtask

  // CROWDED PARENT SETS
  // Four READs per channel in four consecutive cycles, all channels together. The leaves of
  // channel home and all level-1 parents fall in one set of slice home. Every FILL follows its FETCH
  // by exactly 30 cycles and every pad its request by one, so a parent that is lost before its use
  // is lost the same way on every round. Each parent serves one READ, so more than two FETCHes of
  // one parent are counted as refetches without progress.
  task automatic crowded_parent_set(int home, bit [5:0] set, bit [5:0] upper, int quarters);
    int limit = 5000;
    bit [29:0] parents [$];
    int most = 0;
    int unanswered = 0;
    longint start;
    restart(28'h0800000, 8'h7A, 8'd16);
    force_ready = 1'b1;
    fill_gap_percent = 0;
    fill_first_percent = 100;
    fill_delay_min = 30;
    fill_delay_max = 30;
    pad_delay_min = 1;
    pad_delay_max = 1;
    pad_answer_percent = 100;
    tick(2);

    for (int q = 0; q < quarters; q++) begin
      for (int c = 0; c < channel_count; c++) begin
        bit [21:0] page = {2'(q), upper, set, 2'(home), set};
        parents.push_back(pad_address_of(cfg_base, 1, {2'(c), page} >> 6));
        issue(c, 1'b0, data_line(page, 6'd0));
      end
    end
    start = cycle;
    do tick(); while (answers_pending && cycle - start < limit);

    for (int c = 0; c < channel_count; c++) unanswered += rw_reserved[c] + orders[c].size();
    foreach (parents[k])
      if (fetch_count.exists(parents[k]) && fetch_count[parents[k]] > most) most = fetch_count[parents[k]];
    $display("crowded parent set: %0d READs, parents in set %0d of slice %0d, %0d answered in %0d cycles, at most %0d FETCHes of one parent",
             parents.size(), set, home, parents.size() - unanswered, cycle - start, most);
    if (unanswered > 0)
      fail($sformatf("crowded parent set: %0d of %0d READs unanswered after %0d cycles, a parent fetched %0d times",
                     unanswered, parents.size(), limit, most));
    else if (most > 2)
      fail($sformatf("crowded parent set: a level-1 parent fetched %0d times for one READ", most));
    standard_knobs();
    force_ready = 1'b0;
    if (unanswered > 0) restart(28'h0800000, 8'h7B, 8'd16);
    else wait_drained(8);
  endtask

  // Leaf X of channel home, its level-1 parent and its level-2 node all in set S of slice home. X is
  // written twice and then pushed out by 12 READs kept outstanding on channel home to new leaves of
  // leaf set S, while 6 READs on each other channel keep new level-1 parents of set S missing. The
  // READ of X, sent after 2000 cycles, waits for X's writeback, so it is answered only once X's
  // parent update has found its parent cached.
  task automatic starved_parent_update(int home, bit [5:0] set, int limit);
    bit [21:0] page_x = {2'd2, set, set, 2'(home), set};
    bit [27:0] line_x = data_line(page_x, 6'd3);
    bit [29:0] key_x = {2'(home), line_x};
    bit [29:0] parent_x;
    bit [7:0] upper = 8'h40;
    int answers_before;
    int fetches_before;
    longint start;
    longint asked = -1;
    bit answered = 1'b0;
    restart(28'h0800000, 8'h7C, 8'd16);
    parent_x = pad_address_of(cfg_base, 1, {2'(home), page_x} >> 6);
    touch({2'(home), page_x}, 1'b1, 6'd3);
    touch({2'(home), page_x}, 1'b1, 6'd3);
    wait_drained(8);
    fetches_before = fetch_count.exists(parent_x) ? fetch_count[parent_x] : 0;

    // Load, and the READ of X after 2000 cycles
    start = cycle;
    while (!answered && (asked < 0 || cycle - asked < limit)) begin
      for (int c = 0; c < channel_count; c++) begin
        while (rw_reserved[c] + orders[c].size() < ((c == home) ? 12 : 6)) begin
          bit [21:0] page = (c == home) ? {upper, 6'(upper), 2'(home + 1), set} : {upper, set, 2'(home), 6'(upper)};
          issue(c, 1'b0, data_line(page, 6'(upper)));
          upper++;
        end
      end
      if (asked < 0 && cycle - start >= 2000) begin
        issue(home, 1'b0, line_x);
        asked = cycle;
        answers_before = counter_responses;
      end
      tick();
      answered = asked >= 0 && line_answered.exists(key_x) && line_answered[key_x] == 3;
    end

    $display("starved parent update: READ of X %0s after %0d cycles, %0d other answers meanwhile, X's parent fetched %0d times",
             answered ? "answered" : "open", cycle - asked, counter_responses - answers_before - int'(answered),
             (fetch_count.exists(parent_x) ? fetch_count[parent_x] : 0) - fetches_before);
    if (!answered)
      fail($sformatf("starved parent update: READ of leaf %h not answered within %0d cycles under load",
                     key_x, limit));
    wait_answers();
    wait_drained(8);
  endtask

  // Sixteen dirty leaves, leaf set k on channel k % 4, each with its own level-1 parent in set S of
  // slice home, are pushed out together by two READs per leaf set, while four READs on channel 3 ask
  // for new parents of set S. The refused PUPDs and PREADs share the level-1 turn, which goes to the
  // other class first, so the READs take turns between the PUPDs instead of waiting behind a chain
  // of them.
  task automatic updates_and_reads(int home, bit [5:0] set, int bound);
    longint issued [bit [29:0]];
    longint latency [$];
    longint start;
    restart(28'h0800000, 8'h7E, 8'd16);
    force_ready = 1'b1;
    fill_gap_percent = 0;
    fill_first_percent = 100;
    fill_delay_min = 30;
    fill_delay_max = 30;
    pad_delay_min = 1;
    pad_delay_max = 1;
    pad_answer_percent = 100;

    // Dirty leaves
    for (int k = 0; k < 16; k++)
      issue(k % 4, 1'b1, data_line({8'(8'h10 + k), set, 2'(home), 6'(k)}, 6'd1));
    wait_drained(8);

    // Push-out and READs
    start = cycle;
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 16; k++)
        issue(k % 4, 1'b0, data_line({8'(8'hF0 + round), set ^ 6'h08, 2'(home), 6'(k)}, 6'd2));
    for (int j = 0; j < 4; j++) begin
      bit [27:0] line = data_line({8'(8'h60 + j), set, 2'(home), 6'(40 + j)}, 6'd3);
      issue(3, 1'b0, line);
      issued[{2'd3, line}] = cycle;
    end
    while (issued.size() > 0 && cycle - start < 20000) begin
      bit [29:0] answered [$];
      tick();
      foreach (issued[key]) if (line_answered.exists(key)) answered.push_back(key);
      foreach (answered[k]) begin
        latency.push_back(cycle - issued[answered[k]]);
        issued.delete(answered[k]);
      end
    end

    $display("updates and reads: READs answered after %0d %0d %0d %0d cycles, %0d open", latency.size() > 0 ? latency[0] : -1,
             latency.size() > 1 ? latency[1] : -1, latency.size() > 2 ? latency[2] : -1,
             latency.size() > 3 ? latency[3] : -1, issued.size());
    if (issued.size() > 0)
      fail($sformatf("updates and reads: %0d of 4 READs unanswered after 20000 cycles", issued.size()));
    else if (latency[3] > bound)
      fail($sformatf("updates and reads: last READ answered after %0d cycles, bound %0d", latency[3], bound));
    standard_knobs();
    force_ready = 1'b0;
    wait_answers();
    wait_drained(8);
  endtask

  // Two pairs of READ misses of channel c at a time, each one in a lower set and one 32 sets up,
  // complete behind a stream of hits to other sets. New requests come ahead of waiting ones, so the
  // four first hits follow one another once the stream ends, and an upper leaf's first hit meets a
  // keep-bit clear slot of its lower partner. Every other group starts with an upper leaf, so that
  // the partner's clear takes the second slot. Two newer leaves per upper set must
  // then displace both earlier ones. Every parent lives in slice 1.
  task automatic kept_clear_sets(int c);
    bit [15:0] early [2] = '{16'h4A41, 16'h4A45};
    bit [15:0] late [2] = '{16'h4A49, 16'h4A4D};
    bit [15:0] hot [2] = '{16'h4A51, 16'h4A55};
    int fetches [bit [29:0]];
    int stayed = 0;
    prompt_partners();
    for (int t = 0; t < 2; t++) begin
      touch(leaf_at(c, early[t], 6'd0), 1'b0);
      touch(leaf_at(c, late[t], 6'd1), 1'b0);
      for (int s = 2; s < 8; s++) touch(leaf_at(c, hot[t], 6'(s)), 1'b0);
    end
    wait_drained(16);

    for (int t = 0; t < 2; t++)
      for (int s = 16; s < 32; s += 2) begin
        if (s % 4 == 0) begin
          for (int pair = 0; pair < 2; pair++) begin
            touch(leaf_at(c, early[t], 6'(s + pair)), 1'b0);
            touch(leaf_at(c, early[t], 6'(s + pair + 32)), 1'b0);
          end
        end else begin
          touch(leaf_at(c, early[t], 6'(s + 32)), 1'b0);
          touch(leaf_at(c, early[t], 6'(s + 1)), 1'b0);
          touch(leaf_at(c, early[t], 6'(s + 33)), 1'b0);
          touch(leaf_at(c, early[t], 6'(s)), 1'b0);
        end
        for (int round = 0; round < 24; round++)
          for (int h = 2; h < 8; h++) touch(leaf_at(c, hot[round % 2], 6'(h)), 1'b0, 6'(round + 1));
        wait_drained(16);
      end

    for (int t = 0; t < 2; t++)
      for (int s = 48; s < 64; s++) touch(leaf_at(c, late[t], 6'(s)), 1'b0, 6'd1);
    wait_drained(16);

    for (int t = 0; t < 2; t++)
      for (int s = 48; s < 64; s++) begin
        bit [29:0] address = pad_address_of(cfg_base, 0, leaf_at(c, early[t], 6'(s)));
        fetches[address] = fetch_count.exists(address) ? fetch_count[address] : 0;
        touch(leaf_at(c, early[t], 6'(s)), 1'b0, 6'd2);
      end
    wait_drained(16);
    foreach (fetches[address])
      if (!fetch_count.exists(address) || fetch_count[address] == fetches[address]) stayed++;
    if (stayed > 0)
      fail($sformatf("%0d leaves of channel %0d stayed cached after two newer leaves of their set", stayed, c));
    standard_knobs();
    force_ready = 1'b0;
    wait_drained();
  endtask

  task automatic run_evict();
    bit done;
    bit [21:0] parent_p = 22'h0104 << 6;
    bit [21:0] parent_q = 22'h0109 << 6;
    bit [23:0] first;
    bit [23:0] second;
    restart(28'h0800000, 8'hC4, 8'd8);

    // Two evictions to one parent
    first = {2'd0, parent_p | 22'd3};
    second = {2'd0, parent_p | 22'd9};
    issue(0, 1'b1, data_line(first[21:0], 6'd1));
    issue(0, 1'b1, data_line(second[21:0], 6'd2));
    wait_drained(8);
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 4; k++) begin
        issue(0, 1'b0, data_line(conflict_page(0, cfg_base + 28'(first[5:0])), 6'(k)));
        issue(0, 1'b0, data_line(conflict_page(0, cfg_base + 28'(second[5:0])), 6'(k)));
      end
      wait_drained(8);
    end
    issue(0, 1'b1, data_line(first[21:0], 6'd1));
    issue(0, 1'b0, data_line(second[21:0], 6'd2));
    wait_drained();

    // A parent and its child evicted together
    first = {2'd1, 22'h0A31 << 6 | 22'd5};
    second = {2'd1, 22'h0A31 << 6 | 22'd6};
    issue(1, 1'b1, data_line(second[21:0], 6'd0));
    wait_drained(8);
    evict(0, second, 1'b1, 4, done);
    if (!done) fail("evict run could not evict a dirty leaf");
    issue(1, 1'b1, data_line(first[21:0], 6'd0));
    wait_drained(8);
    fork
      evict(0, first, 1'b1, 4, done);
      evict(1, first >> 6, 1'b1, 4, done);
    join
    issue(1, 1'b0, data_line(first[21:0], 6'd0));
    issue(1, 1'b0, data_line(second[21:0], 6'd0));
    wait_drained();

    // Crossed victims
    begin
      bit [21:0] e1 = parent_q | 22'd40;
      bit [21:0] x = parent_p | 22'd40;
      bit [21:0] e2 = parent_p | 22'd50;
      bit [21:0] y = parent_q | 22'd50;
      issue(0, 1'b1, data_line(e1, 6'd7));
      issue(0, 1'b1, data_line(e2, 6'd8));
      wait_drained(8);
      for (int k = 0; k < 3; k++) begin
        issue(0, 1'b0, data_line(22'((22'h0200 + k) << 6) | 22'd40, 6'd0));
        issue(0, 1'b0, data_line(22'((22'h0200 + k) << 6) | 22'd50, 6'd0));
      end
      wait_drained(8);
      evict(1, {2'd0, parent_p} >> 6, 1'b0, 4, done);
      evict(1, {2'd0, parent_q} >> 6, 1'b0, 4, done);
      issue(0, 1'b1, data_line(x, 6'd9));
      issue(0, 1'b1, data_line(y, 6'd9));
      wait_drained();
      issue(0, 1'b0, data_line(e1, 6'd7));
      issue(0, 1'b0, data_line(e2, 6'd8));
      wait_drained();
    end

    // Requests to a node in the eviction buffer
    for (int offset = 0; offset < 16; offset += 2) begin
      bit [21:0] page = 22'h0C71 << 6 | 22'd33;
      issue(3, 1'b1, data_line(page, 6'(offset)));
      wait_drained(8);
      for (int k = 0; k < 4; k++) issue(3, 1'b0, data_line(conflict_page(3, cfg_base + 28'(page[5:0])), 6'(k)));
      tick(offset);
      issue(3, 1'b1, data_line(page, 6'(offset)));
      wait_drained(8);
    end

    section("tag write forwarding");
    write_then_miss(2, 6'd17, 16'h0D10);
    write_then_miss(1, 6'd18, 16'h0D20);
    miss_then_write(2, 6'd19, 16'h0D30);
    miss_then_write(0, 6'd21, 16'h0D40);

    section("buffered victim");
    for (int gap = 0; gap < 3; gap++) miss_then_buffered(gap, 6'(24 + gap), 16'(16'h0E10 + 16 * gap), gap);

    section("two buffered leaves");
    two_buffered_leaves();

    section("second leaf buffer");
    second_leaf_buffer();

    section("refilled rows");
    refilled_rows(3, 6'd29);

    section("fill stream writes");
    fill_stream_writes(1);

    section("pad home channel");
    pad_home_channel();

    section("crowded set");
    crowded_set(2, 6'd33);
    crowded_set(0, 6'd34);
    section("fill pressure");
    fill_pressure();

    section("rebase walk");
    rebase_walk();

    section("level-2 walk");
    level2_walk();

    section("crowded parent set");
    crowded_parent_set(1, 6'd22, 6'd13, 4);
    crowded_parent_set(2, 6'd41, 6'd50, 2);

    // X waits about 2,000 to 6,500 cycles for its turn among the other parents of its set, so the
    // bound leaves room for slower partners.
    section("starved parent update");
    starved_parent_update(1, 6'h17, 20000);

    // The last READ is answered after 2,329 cycles with any seed. If PREADs could not hold the turn,
    // or PUPD holders followed one another, it would come after 2,570 cycles or later.
    section("updates and reads");
    updates_and_reads(1, 6'd22, 2450);

    section("keep-bit clears in partner sets");
    kept_clear_sets(3);

    // The two starvation cases run here, since the bench holds twelve runs. Draw 11 of the turn
    // cases failed both of them on the RTL of 4eff532.
    turn_cases(11);
    xinput_case();
  endtask

  // Leaf X, its level-1 parent Q and its level-2 node Z all live in slice 2. The images of Q and Z
  // hold minor 63 for X and for Q, as 63 writebacks of each would leave them. Both leaf ways of every
  // other set of channel 2 hold dirty leaves, so that X's writeback starts Q's walk and each child
  // takes the walk buffer. READs on the other channels then push Q out of its set during the walk,
  // and Q's parent update would overflow Z while Q's own walk runs.
  bit [21:0] walk_page = {8'h5A, 6'd37, 2'd2, 6'd21};

  function automatic int walk_children_fetched(bit [17:0] parent, bit [5:0] skip);
    int count = 0;
    for (int s = 0; s < slot_count; s++) begin
      bit [29:0] address = pad_address_of(cfg_base, 0, {parent, 6'(s)});
      if (6'(s) != skip && fetch_count.exists(address)) count++;
    end
    return count;
  endfunction

  task automatic start_full_set_walk(bit [7:0] key);
    bit [23:0] leaf = {2'd2, walk_page};
    bit [29:0] leaf_address;
    node_t counters;
    bit done;
    restart(28'h0800000, key, 8'd16);
    force_ready = 1'b1;
    fill_gap_percent = 0;
    fill_first_percent = 100;
    fill_delay_min = 1;
    fill_delay_max = 6;
    pad_delay_min = 1;
    pad_delay_max = 6;
    pad_answer_percent = 100;
    leaf_address = pad_address_of(cfg_base, 0, leaf);

    // Z and Q one writeback short of overflow
    counters = '0;
    counters[64 + 6 * int'(walk_page[11:6]) +: 6] = 6'd63;
    forge_node(2, 24'(leaf[23:12]), counters);
    counters = '0;
    counters[64 + 6 * int'(walk_page[5:0]) +: 6] = 6'd63;
    forge_node(1, 24'(leaf[23:6]), counters);
    forge_node(0, leaf, '0);

    // Dirty leaves in both leaf ways of every other set
    for (int s = 0; s < slot_count; s++) begin
      if (6'(s) == walk_page[5:0]) continue;
      issue(2, 1'b1, data_line({16'h7001, 6'(s)}, 6'd0));
      issue(2, 1'b1, data_line({16'h7005, 6'(s)}, 6'd0));
    end
    wait_drained(8);

    // X's writeback overflows Q
    touch(leaf, 1'b1, 6'd1);
    wait_drained(8);
    push_out(0, leaf, 3000, done);
    if (!done) fail("buffered walk parent case could not evict the leaf whose writeback overflows its parent");
    else if (last_writeback_counter[leaf_address] != 64'h40)
      fail($sformatf("leaf %h written back under counter %h when its parent overflowed, expected 40",
                     leaf_address, last_writeback_counter[leaf_address]));
  endtask

  // Three READs on the other channels under new level-1 parents of Q's set in slice 2
  task automatic push_out_walk_parent();
    for (int c = 0; c < channel_count; c++)
      if (c != 2) issue(c, 1'b0, data_line({8'(8'hC0 + c), walk_page[13:8], 2'd2, 6'(c)}, 6'd4));
  endtask

  function automatic int writebacks_of(bit [29:0] address);
    return writeback_count.exists(address) ? writeback_count[address] : 0;
  endfunction

  // Once the walk buffer has fetched its third child, Q is pushed out, and 300 cycles later X is
  // read. Its parent read finds Q in its buffer, so the READ is answered only after the walk ends.
  task automatic buffered_walk_parent(int limit);
    bit [17:0] parent = {2'd2, walk_page[21:6]};
    bit [29:0] parent_address;
    bit [29:0] key_x;
    int answered_before;
    int parent_writebacks;
    longint start;
    longint asked;
    bit answered;
    start_full_set_walk(8'h3C);
    parent_address = pad_address_of(cfg_base, 1, 24'(parent));
    key_x = {2'd2, data_line(walk_page, 6'd1)};

    // Q pushed out during its walk, then the READ of X
    start = cycle;
    while (walk_children_fetched(parent, walk_page[5:0]) < 3 && cycle - start < 5000) tick();
    if (cycle - start >= 5000) fail("buffered walk parent case: the walk fetched fewer than 3 children");
    parent_writebacks = writebacks_of(parent_address);
    push_out_walk_parent();
    tick(300);
    answered_before = line_answered.exists(key_x) ? line_answered[key_x] : 0;
    issue(2, 1'b0, data_line(walk_page, 6'd1));
    asked = cycle;
    do begin
      tick();
      answered = line_answered.exists(key_x) && line_answered[key_x] > answered_before;
    end while (!answered && cycle - asked < longint'(limit));

    $display("buffered walk parent: READ of X %0s after %0d cycles, %0d children fetched, Q written back %0d times",
             answered ? "answered" : "open", cycle - asked, walk_children_fetched(parent, walk_page[5:0]),
             writebacks_of(parent_address) - parent_writebacks);
    if (!answered) begin
      fail($sformatf("buffered walk parent: READ of leaf %h not answered within %0d cycles", key_x, limit));
      standard_knobs();
      force_ready = 1'b0;
      restart(28'h0800000, 8'h3D, 8'd16);
      return;
    end
    wait_drained(24, 30000);
    if (writebacks_of(parent_address) <= parent_writebacks)
      fail($sformatf("level-1 node %h not written back after its walk", parent_address));
    else if (last_writeback_counter[parent_address] != 64'h40)
      fail($sformatf("level-1 node %h written back under counter %h when its parent overflowed, expected 40",
                     parent_address, last_writeback_counter[parent_address]));

    // Children of Q under its new major
    for (int s = 0; s < slot_count; s += 9) touch({parent, 6'(s)}, s % 2 == 1, 6'd2);
    wait_drained();
    standard_knobs();
    force_ready = 1'b0;
  endtask

  // The walk buffer's first FILL is kept back, so that every other child stays open. Q is pushed
  // out, and child U of a full set is read, written and pushed out into a leaf buffer, whose ordering
  // query then conflicts with Q's buffer. Once the FILL is sent, the walk must still end and U must
  // be written back under the new major.
  task automatic buffered_walk_parent_child(int limit);
    bit [17:0] parent = {2'd2, walk_page[21:6]};
    bit [23:0] child = {parent, 6'd40};
    bit [29:0] parent_address;
    bit [29:0] child_address;
    int parent_writebacks;
    int child_writebacks;
    longint start;
    bit written;
    fill_keep_fetch[2] = 32;
    start_full_set_walk(8'h3E);
    parent_address = pad_address_of(cfg_base, 1, 24'(parent));
    child_address = pad_address_of(cfg_base, 0, child);
    parent_writebacks = writebacks_of(parent_address);
    child_writebacks = writebacks_of(child_address);

    // Q and then U pushed out while the walk buffer waits for its FILL
    start = cycle;
    while (fill_kept[2].size() == 0 && cycle - start < 3000) tick();
    if (fill_kept[2].size() == 0) fail("buffered walk parent case: no walk buffer FETCH");
    push_out_walk_parent();
    tick(300);
    touch(child, 1'b0, 6'd0);
    touch(child, 1'b1, 6'd1);
    issue(2, 1'b0, data_line({16'h7009, 6'd40}, 6'd2));
    issue(2, 1'b0, data_line({16'h700D, 6'd40}, 6'd3));
    tick(300);
    fill_keep_fetch[2] = -1;
    release_kept(2);

    start = cycle;
    do begin
      tick();
      written = writebacks_of(child_address) > child_writebacks;
    end while (!written && cycle - start < longint'(limit));
    $display("buffered walk parent, evicted child: U %0s after %0d cycles, Q written back %0d times",
             written ? "written back" : "not written back", cycle - start,
             writebacks_of(parent_address) - parent_writebacks);
    if (!written) begin
      fail($sformatf("buffered walk parent: leaf %h not written back within %0d cycles", child_address, limit));
      standard_knobs();
      force_ready = 1'b0;
      restart(28'h0800000, 8'h3F, 8'd16);
      return;
    end
    if (last_writeback_counter[child_address][63:6] != 58'd1)
      fail($sformatf("leaf %h written back under counter %h during the walk, expected major 1", child_address,
                     last_writeback_counter[child_address]));
    wait_drained(24, 30000);
    touch(child, 1'b0, 6'd1);
    for (int s = 0; s < slot_count; s += 11) touch({parent, 6'(s)}, 1'b0, 6'd5);
    wait_drained();
    standard_knobs();
    force_ready = 1'b0;
  endtask

  task automatic run_overflow();
    bit done;
    bit [23:0] leaf = {2'd2, 22'h0517 << 6 | 22'd21};
    bit [23:0] neighbour = {18'h2062B, 6'd33};
    bit [29:0] address;
    bit [29:0] neighbour_address;
    restart(28'h0800000, 8'h71, 8'd64);
    address = pad_address_of(cfg_base, 0, leaf);
    neighbour_address = pad_address_of(cfg_base, 0, neighbour);

    // One line written 64 times, with its neighbours
    for (int k = 0; k < 70; k++) begin
      issue(1, 1'b1, data_line(22'h0333 << 6 | 22'd7, 6'd12));
      if (k % 9 == 0) issue(1, 1'b1, data_line(22'h0333 << 6 | 22'd7, 6'(k)));
    end
    issue(1, 1'b0, data_line(22'h0333 << 6 | 22'd7, 6'd12));
    wait_drained();
    if (overflow_responses == 0) fail("no OVERFLOW response after 64 writes to one line");

    section("two parents near overflow");
    for (int k = 1; k <= 63; k++) begin
      issue(2, 1'b1, data_line(leaf[21:0], 6'(k)));
      issue(2, 1'b1, data_line(neighbour[21:0], 6'(k)));
      wait_answers();
      evict(0, leaf, 1'b1, 4, done);
      if (done) evict(0, neighbour, 1'b1, 4, done);
      if (!done) begin
        fail($sformatf("overflow run could not evict its leaves in round %0d", k));
        break;
      end
      if (last_writeback_counter[address] != 64'(k) || last_writeback_counter[neighbour_address] != 64'(k))
        fail($sformatf("writeback %0d of leaves %h and %h under counters %h and %h, expected %h", k, address,
                       neighbour_address, last_writeback_counter[address],
                       last_writeback_counter[neighbour_address], 64'(k)));
    end

    section("walk with parent eviction and second overflow");
    for (int s = 0; s < 6; s++) issue(2, 1'b0, data_line({leaf[21:6], 6'(s * 7 + 1)}, 6'd0));
    issue(2, 1'b1, data_line({leaf[21:6], 6'd50}, 6'd0));
    issue(2, 1'b1, data_line(leaf[21:0], 6'd0));
    wait_answers();
    fork
      evict(0, leaf, 1'b1, 4, done);
      begin
        longint start = cycle;
        bit neighbour_done;
        while (last_writeback_counter[address] != 64'd64 && cycle - start < 20000) tick();

        // Leaves pending on three other level-1 nodes of the walk parent's set
        for (int k = 0; k < 3; k++) issue(3, 1'b0, data_line({8'(8'hA1 + k), 8'h17, 6'd5}, 6'(k)));

        // A full leaf set where the walk needs a child, then the second parent's overflow
        for (int k = 0; k < 2; k++) issue(2, 1'b1, data_line({16'(16'h6000 + k), 6'd40}, 6'd0));
        issue(2, 1'b1, data_line(neighbour[21:0], 6'd0));
        wait_answers();
        evict(0, neighbour, 1'b1, 4, neighbour_done);
        if (!neighbour_done) fail("overflow run could not evict the second leaf during the walk");
      end
    join
    if (!done) fail("overflow run could not evict the leaf that rebases its parent");
    if (last_writeback_counter[address] != 64'd64 || last_writeback_counter[neighbour_address] != 64'd64)
      fail($sformatf("writeback 64 of leaves %h and %h under counters %h and %h, expected %h", address,
                     neighbour_address, last_writeback_counter[address],
                     last_writeback_counter[neighbour_address], 64'd64));
    wait_drained();

    for (int k = 65; k <= 66; k++) begin
      write_back_leaf(leaf, 6'(k - 64));
      if (last_writeback_counter[address] != 64'(k))
        fail($sformatf("writeback %0d of leaf %h under counter %h, expected %h", k, address,
                       last_writeback_counter[address], 64'(k)));
    end
    for (int s = 0; s < 64; s += 5) issue(2, 1'b0, data_line({leaf[21:6], 6'(s)}, 6'd1));
    for (int s = 1; s < 64; s += 9) issue(2, 1'b0, data_line({neighbour[21:6], 6'(s)}, 6'd1));
    wait_drained();

    section("buffered walk parent");
    buffered_walk_parent(20000);

    section("buffered walk parent, evicted child");
    buffered_walk_parent_child(20000);
  endtask

  task automatic expect_alarm(bit [4:0] source, int limit = 2000);
    longint start = cycle;
    while (!alarm_seen && cycle - start < limit) tick();
    if (!alarm_seen) fail($sformatf("no pad_alarm for source %b", source));
  endtask

  // A level-2 walk whose level-1 child T fails verification in the walk buffer of its home. Both leaf
  // ways of T's set there hold dirty leaves, and way 2 a dirty level-1 node X, so the walk cannot take
  // a way for T. A later READ through T must be answered ERROR with no new FETCH of T (DR21).
  task automatic failed_level1_walk();
    bit [11:0] parent = 12'h6A1;
    bit [17:0] overflowing = {parent, 6'd33};
    bit [17:0] tampered = {parent, 6'd10};
    bit [17:0] blocker = 18'h0C04A;
    bit [29:0] overflowing_address;
    bit [29:0] tampered_address;
    node_t counters = '0;
    node_t image;
    int fetches;
    bit done;
    restart(28'h0800000, 8'h22, 8'd16);
    overflowing_address = pad_address_of(cfg_base, 1, 24'(overflowing));
    tampered_address = pad_address_of(cfg_base, 1, 24'(tampered));
    counters[64 + 6 * 33 +: 6] = 6'd63;
    forge_node(2, 24'(parent), counters);
    forge_node(1, 24'(overflowing), '0);

    // Slice 2, set 18: dirty leaves in ways 0 and 1, then X in way 2, made dirty by a child's writeback
    touch(leaf_at(2, 16'h7100, 6'd18), 1'b1);
    touch(leaf_at(2, 16'h7104, 6'd18), 1'b1);
    wait_drained(8);
    write_back_leaf({blocker, 6'd7}, 6'd1);

    // T's stored image is tampered with, so its FILL in the walk fails
    image = memory_read(2, tampered_address[27:0]);
    image[64 * 3 + 9] = ~image[64 * 3 + 9];
    memory[tampered_address] = image;

    // The overflowing child's writeback starts the walk of the level-2 node
    write_back_leaf({overflowing, 6'd5}, 6'd3);
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd2, 2'd0};
    push_out(1, 24'(overflowing), 4000, done);
    if (!done) fail("failed level-1 case could not write back the child that overflows its parent");
    else if (last_writeback_counter[overflowing_address] != 64'h40)
      fail($sformatf("level-1 node %h written back under counter %h when its parent overflowed, expected 40",
                     overflowing_address, last_writeback_counter[overflowing_address]));
    expect_alarm({3'd2, 2'd0}, 20000);
    wait_drained(24, 30000);

    fetches = fetch_count.exists(tampered_address) ? fetch_count[tampered_address] : 0;
    if (fetches == 0) fail($sformatf("walk never fetched level-1 node %h", tampered_address));
    touch({tampered, 6'd20}, 1'b0, 6'd2, 0, 1'b1);
    wait_drained();
    touch({tampered, 6'd21}, 1'b0, 6'd2, 0, 1'b1);
    wait_drained();
    if (fetch_count[tampered_address] != fetches)
      fail($sformatf("level-1 node %h that failed in the walk buffer fetched again (%0d FETCHes, expected %0d)",
                     tampered_address, fetch_count[tampered_address], fetches));
    alarm_allowed = 1'b0;
  endtask

  // Leaf X of channel 0 is dirty with minor 3 in slot 9, and its level-1 parent is cached in slice 1.
  // A parity fault on slice 1's next node register load meets X's parent update, which is answered
  // ERROR. X must still reach memory with its three writes, or be refused, never read back older.
  task automatic parent_parity_update();
    bit [23:0] leaf = leaf_at(0, 16'h5A41, 6'd20);
    bit [15:0] others [4] = '{16'h5A40, 16'h5A42, 16'h5A43, 16'h5A44};
    bit [29:0] address;
    restart(28'h0800000, 8'h24, 8'd16);
    address = pad_address_of(cfg_base, 0, leaf);
    for (int k = 0; k < 3; k++) touch(leaf, 1'b1, 6'd9);
    wait_drained(8);
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd1, 2'd1};
    send_cfg(28'd3, 64'h2);
    wait_drained(16);

    // Misses in X's set whose parents live in slices 0, 2 and 3, so that X's parent read is the
    // next node register load in slice 1
    foreach (others[k]) touch(leaf_at(0, others[k], 6'd20), 1'b0, 6'(k));
    expect_alarm({3'd1, 2'd1});
    wait_drained();
    if (!writeback_count.exists(address))
      fail($sformatf("leaf %h not written back after its parent update was answered ERROR", address));
    touch(leaf, 1'b0, 6'd9);
    touch(leaf, 1'b1, 6'd9);
    wait_drained();
    alarm_allowed = 1'b0;
  endtask

  // Dirty leaf X of channel 2 (minor 2 in slot 1) is the next victim of its set when a parity fault
  // flips its copy on the node register load of the miss that evicts it. The corrupted copy must not
  // be written under a valid MAC, and X must not be answered with other counters afterwards.
  task automatic victim_copy_parity();
    bit [23:0] leaf = leaf_at(2, 16'h6B10, 6'd33);
    bit [29:0] address;
    restart(28'h0800000, 8'h25, 8'd16);
    address = pad_address_of(cfg_base, 0, leaf);
    touch(leaf, 1'b1, 6'd1);
    touch(leaf, 1'b1, 6'd1);
    wait_drained(8);
    touch(leaf_at(2, 16'h6B11, 6'd33), 1'b0, 6'd4);
    wait_drained(8);
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd2, 2'd1};
    send_cfg(28'd3, 64'h4);
    wait_drained(16);
    touch(leaf_at(2, 16'h6B12, 6'd33), 1'b0, 6'd5);
    expect_alarm({3'd2, 2'd1});
    wait_drained();
    if (writeback_count.exists(address))
      fail($sformatf("leaf %h written back from a copy that failed parity", address));
    touch(leaf, 1'b0, 6'd1, 0, 1'b1);
    wait_drained();
    alarm_allowed = 1'b0;
  endtask

  // A rebase walk fetches child Y into the walk buffer of slice 0, and Y's first FILL is corrupted
  // while memory stays good. Y must be fetched again under the old counter, rewritten under the
  // new one and read back afterwards.
  task automatic walk_child_refetch();
    bit [17:0] parent = {2'd0, 16'h3B5E};
    bit [23:0] leaf = {parent, 6'd7};
    bit [23:0] child = {parent, 6'd2};
    bit [29:0] leaf_address;
    bit [29:0] child_address;
    node_t counters = '0;
    bit done;
    restart(28'h0800000, 8'h26, 8'd16);
    leaf_address = pad_address_of(cfg_base, 0, leaf);
    child_address = pad_address_of(cfg_base, 0, child);
    counters[64 + 6 * 7 +: 6] = 6'd63;
    forge_node(1, 24'(parent), counters);
    forge_node(0, leaf, '0);
    touch(leaf, 1'b1, 6'd2);

    // Both leaf ways of Y's set dirty, so that the walk takes Y into the walk buffer
    for (int k = 0; k < 2; k++) issue(0, 1'b1, data_line(conflict_page(0, child_address[27:0]), 6'(k)));
    wait_drained(8);
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd0, 2'd0};
    corrupt_address = child_address;
    corrupt_armed = 1'b1;
    push_out(0, leaf, 3000, done);
    if (!done) fail("walk refetch case could not evict the leaf whose writeback overflows its parent");
    else if (last_writeback_counter[leaf_address] != 64'h40)
      fail($sformatf("leaf %h written back under counter %h when its parent overflowed, expected 40",
                     leaf_address, last_writeback_counter[leaf_address]));
    expect_alarm({3'd0, 2'd0}, 20000);
    wait_drained(64, 30000);
    if (!last_writeback_counter.exists(child_address) || last_writeback_counter[child_address][63:6] != 58'd1)
      fail($sformatf("child %h whose FILL failed in the walk buffer not rewritten under major 1 (%0d FETCHes)",
                     child_address, fetch_count.exists(child_address) ? fetch_count[child_address] : 0));
    touch(child, 1'b0, 6'd4);
    touch(child, 1'b1, 6'd4);
    wait_drained();

    // The alarm stays held to the end of the run, so alarm_allowed stays set
  endtask

  // A rebase walk of slice 2 meets child Y whose stored image is tampered with, while Y's set has a
  // free way, so the walk fetches Y as a miss. The walk must still end, which a second overflow in
  // slice 2 shows, and Y stays refused.
  task automatic free_way_tampered_child();
    bit [17:0] parent = {2'd0, 16'h3C5E};
    bit [17:0] second_parent = {2'd3, 16'h1C8A};
    bit [23:0] leaf = {parent, 6'd7};
    bit [23:0] second_leaf = {second_parent, 6'd40};
    bit [23:0] child = {parent, 6'd2};
    bit [29:0] second_address;
    bit [29:0] child_address;
    node_t image;
    bit done;
    restart(28'h0800000, 8'h27, 8'd16);
    second_address = pad_address_of(cfg_base, 0, second_leaf);
    child_address = pad_address_of(cfg_base, 0, child);
    forge_overflow_pair(leaf, second_leaf);
    touch(leaf, 1'b1, 6'd2);
    touch(second_leaf, 1'b1, 6'd3);
    wait_drained(8);
    image = memory_read(0, child_address[27:0]);
    image[64 * 2 + 5] = ~image[64 * 2 + 5];
    memory[child_address] = image;
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd0, 2'd0};
    push_out(0, leaf, 3000, done);
    if (!done) fail("free way case could not evict the leaf whose writeback overflows its parent");
    expect_alarm({3'd0, 2'd0}, 20000);
    push_out(0, second_leaf, 6000, done);
    if (!done)
      fail($sformatf("walk never ended after child %h failed as a miss (second leaf not written back, %0d FETCHes)",
                     child_address, fetch_count[child_address]));
    else if (last_writeback_counter[second_address] != 64'h40)
      fail($sformatf("leaf %h written back under counter %h after the walk, expected 40", second_address,
                     last_writeback_counter[second_address]));
    wait_drained(24, 30000);
    touch(child, 1'b0, 6'd4, 0, 1'b1);
    wait_drained();
    alarm_allowed = 1'b0;
  endtask

  // Dirty leaf X of channel 1 is pushed out while its level-1 parent P in slice 2 is not cached, and
  // P's FILL is tampered once while memory stays good. X's parent update is answered ERROR twice and
  // X is dropped. Other level-1 nodes of P's set then take the way that held P, so a later READ of X
  // fetches P again. P verifies there, and so would X's older image, so X must be answered ERROR.
  task automatic dropped_child_of_failed_parent();
    bit [17:0] parent = {2'd1, 16'h2D36};
    bit [23:0] leaf = {parent, 6'd21};
    bit [29:0] leaf_address;
    bit [29:0] parent_address;
    int fetches;
    bit done;
    restart(28'h0800000, 8'h28, 8'd16);
    leaf_address = pad_address_of(cfg_base, 0, leaf);
    parent_address = pad_address_of(cfg_base, 1, 24'(parent));
    touch(leaf, 1'b1, 6'd8);
    touch(leaf, 1'b1, 6'd8);
    touch(leaf, 1'b1, 6'd8);
    wait_drained(8);
    evict_inner(1, 24'(parent), done);

    // P's next FILL is tampered, and X's eviction fetches P
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd2, 2'd0};
    corrupt_address = parent_address;
    corrupt_armed = 1'b1;
    fetches = fetch_count.exists(parent_address) ? fetch_count[parent_address] : 0;
    evict(0, leaf, 1'b0, 4, done);
    expect_alarm({3'd2, 2'd0});
    wait_drained();
    if (fetch_count[parent_address] == fetches)
      fail($sformatf("eviction of leaf %h never fetched its parent %h", leaf_address, parent_address));
    if (writeback_count.exists(leaf_address))
      fail($sformatf("leaf %h written back although its parent %h failed verification", leaf_address,
                     parent_address));

    // Other level-1 nodes of P's set take the way that held P
    evict_inner(1, 24'(parent), done);
    touch(leaf, 1'b0, 6'd8, 0, 1'b1);
    wait_drained();

    // The alarm stays held to the end of the run, so alarm_allowed stays set
  endtask

  // Kept FILLs join the back of their channel's queue, due at once.
  function automatic void release_kept(int c);
    while (fill_kept[c].size() > 0) begin
      fill_t fill = fill_kept[c].pop_front();
      fill.due = cycle;
      fill_queue[c].push_back(fill);
    end
  endfunction

  // A walk in slice 1 meets children 0, 1 and 2 of channel 0 in sets that hold only dirty leaves, so
  // each of them takes the walk buffer in turn. Child 0's FILL is kept back until the other children
  // have been fetched as misses. The next child in the walk buffer, 1 or 2 as the walk's pass order
  // gives, has its FILL kept back while node parity faults in slice 1 fail its parent reads. No FETCH
  // under the walk buffer's id may leave while that FILL is owed, and the remaining child must be
  // rewritten under the new major. The failed child stays unreadable.
  task automatic walk_fill_owed();
    bit [17:0] parent = {2'd0, 16'h3D71};
    bit [23:0] leaf = {parent, 6'd7};
    bit [29:0] leaf_address;
    bit [29:0] child_address [3];
    node_t counters = '0;
    int missing;
    longint start;
    longint fetched;
    int failed = -1;
    bit reused;
    restart(28'h0800000, 8'h2A, 8'd16);
    leaf_address = pad_address_of(cfg_base, 0, leaf);
    for (int s = 0; s < 3; s++) child_address[s] = pad_address_of(cfg_base, 0, {parent, 6'(s)});
    counters[64 + 6 * 7 +: 6] = 6'd63;
    forge_node(1, 24'(parent), counters);
    forge_node(0, leaf, '0);
    touch(leaf, 1'b1, 6'd2);
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < 2; k++) issue(0, 1'b1, data_line(conflict_page(0, child_address[s][27:0]), 6'(k)));
    wait_drained(8);

    // Walk started, child 0 in the walk buffer without its FILL. FILLs are held until then, so that
    // no FILL beat takes slice 0's pipeline head while the walk's first pass asks for children 0 to 2.
    // Two READs in the leaf's set evict it, and their parents live in slice 2.
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd1, 2'd1};
    fill_keep_fetch[0] = 32;
    fill_hold = 1'b1;
    for (int k = 0; k < 2; k++) touch({2'd0, 16'(16'h4E02 + 4 * k), 6'd7}, 1'b0);
    start = cycle;
    while (!(writeback_count.exists(leaf_address) && fill_kept[0].size() > 0) && cycle - start < 3000) tick();
    fill_hold = 1'b0;
    if (!writeback_count.exists(leaf_address))
      fail("owed walk FILL case could not evict the leaf whose writeback overflows its parent");
    else if (last_writeback_counter[leaf_address] != 64'h40)
      fail($sformatf("leaf %h written back under counter %h when its parent overflowed, expected 40",
                     leaf_address, last_writeback_counter[leaf_address]));

    // Parent reads of the other children
    start = cycle;
    do begin
      tick();
      missing = 0;
      for (int s = 3; s < 64; s++)
        if (s != 7 && !pad_address_seen.exists(pad_address_of(cfg_base, 0, {parent, 6'(s)}))) missing++;
    end while (missing > 0 && cycle - start < 3000);
    if (missing > 0) fail($sformatf("%0d children of the walk not fetched within 3000 cycles", missing));
    if (fill_kept[0].size() != 1 || fill_kept[0][0].addr != child_address[0][27:0])
      fail($sformatf("%0d FILLs kept for the walk buffer, expected the one of child %h", fill_kept[0].size(),
                     child_address[0]));

    // Child 0 leaves, and its parent update is the last node load in slice 1 before the faults
    release_kept(0);
    start = cycle;
    while (!(last_pad_counter.exists(child_address[0]) && last_pad_counter[child_address[0]][63:6] == 58'd1) &&
           cycle - start < 1000) tick();
    if (cycle - start >= 1000)
      fail($sformatf("no pad request for child %h under the new major", child_address[0]));

    // Faults in slice 1 until the next child has held the walk buffer for 150 cycles. A fault is armed
    // every few cycles, because a leaf gives up only when its second parent read is answered ERROR
    // too, and that read follows the first answer by a few cycles. A fault still armed at the end
    // meets the remaining child's first parent read, which the walk buffer then sends again.
    start = cycle;
    fetched = -1;
    reused = 1'b0;
    while ((fetched < 0 || cycle - fetched < 250) && cycle - start < 1500) begin
      if ((fetched < 0 || cycle - fetched < 150) && orders[0].size() == 0 && req_queue[0].size() == 0)
        send_cfg(28'd3, 64'h2);
      tick();
      if (fetched < 0 && fill_kept[0].size() > 0) fetched = cycle;
      if (fill_kept[0].size() > 1 && !reused) begin
        fail($sformatf("walk buffer FETCH of %h under id 32 while the FILL of %h was owed",
                       {2'd0, fill_kept[0][1].addr}, {2'd0, fill_kept[0][0].addr}));
        reused = 1'b1;
      end
    end
    if (fetched < 0) fail("no walk buffer FETCH after child 0 left");
    else if (fill_kept[0][0].addr == child_address[1][27:0]) failed = 1;
    else if (fill_kept[0][0].addr == child_address[2][27:0]) failed = 2;
    else fail($sformatf("walk buffer took %h after child 0, expected child 1 or 2", {2'd0, fill_kept[0][0].addr}));
    fill_keep_fetch[0] = -1;
    release_kept(0);

    // A verified walk buffer child shows at the ports again only with the pad request for its new
    // counter, some 30 cycles after its last FILL beat, so the links are given longer to go quiet.
    wait_drained(64, 30000);

    // The other two children under the new major, the failed one refused
    for (int s = 0; s < 3; s++) begin
      bit [29:0] address = child_address[s];
      if (s == failed) continue;
      if (!last_writeback_counter.exists(address) || last_writeback_counter[address][63:6] != 58'd1)
        fail($sformatf("child %h not rewritten under major 1 after the walk", address));
    end
    for (int s = 0; s < 3; s++) touch({parent, 6'(s)}, 1'b0, 6'(s + 4), 0, s == failed);
    touch({parent, 6'd40}, 1'b0, 6'd7);
    wait_drained();

    // The alarm stays held to the end of the run, so alarm_allowed stays set
  endtask

  // Dirty leaf X of channel 2 (minor 3 in slot 9) is evicted while a stream of node parity faults
  // in slice 1 meets the loads of its level-1 parent there. The parent itself stays good, so X must
  // reach memory with its writes and never be read back older.
  task automatic repeated_parent_parity();
    bit [23:0] leaf = leaf_at(2, 16'h6C45, 6'd27);
    bit [15:0] others [4] = '{16'h6C82, 16'h6C86, 16'h6C8A, 16'h6C8E};
    bit [23:0] other_leaf = leaf_at(1, 16'h4E91, 6'd12);
    bit [29:0] address;
    int faults = 0;
    restart(28'h0800000, 8'h2B, 8'd16);
    address = pad_address_of(cfg_base, 0, leaf);
    for (int k = 0; k < 3; k++) touch(leaf, 1'b1, 6'd9);
    wait_drained(8);
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd1, 2'd1};

    // Misses in X's set whose parents and grandparents live in slice 2, with one fault at a time
    // armed in slice 1
    foreach (others[k]) touch(leaf_at(2, others[k], 6'd27), 1'b0, 6'(k));
    while (faults < 60) begin
      if (orders[0].size() == 0 && req_queue[0].size() == 0 && !drive_valid[0] && !cfg_busy) begin
        send_cfg(28'd3, 64'h2);
        faults++;
      end
      tick();
    end
    expect_alarm({3'd1, 2'd1});
    wait_drained();

    // A fault still armed goes to one of these
    error_tolerated = 1'b1;
    touch(other_leaf, 1'b0, 6'd3);
    wait_drained();
    touch(other_leaf, 1'b0, 6'd4);
    wait_drained();
    touch(leaf, 1'b0, 6'd9);
    wait_drained();
    error_tolerated = 1'b0;
    if (!writeback_count.exists(address))
      fail($sformatf("leaf %h not written back after parity faults on its parent's loads", address));
    alarm_allowed = 1'b0;
  endtask

  // Dirty leaves X and Y of channel 1 are pushed out while their level-1 parents P and Q, both homed
  // in slice 2, are not cached, and one FILL each of P and then Q is tampered (memory stays good).
  // Q's failure comes after P's in the same slice. Other level-1 nodes of P's set then take the way
  // that held P, so a READ of X fetches P again, and P verifies. X must still be refused.
  task automatic dropped_child_after_later_failure();
    bit [17:0] parent = {2'd1, 16'h2E3A};
    bit [17:0] second_parent = {2'd1, 16'h2F52};
    bit [23:0] leaf = {parent, 6'd21};
    bit [23:0] second_leaf = {second_parent, 6'd40};
    bit [29:0] parent_address;
    bit [29:0] second_address;
    bit done;
    restart(28'h0800000, 8'h2C, 8'd16);
    parent_address = pad_address_of(cfg_base, 1, 24'(parent));
    second_address = pad_address_of(cfg_base, 1, 24'(second_parent));
    for (int k = 0; k < 3; k++) touch(leaf, 1'b1, 6'd8);
    touch(second_leaf, 1'b1, 6'd2);
    touch(second_leaf, 1'b1, 6'd2);
    wait_drained(8);
    evict_inner(1, 24'(parent), done);
    evict_inner(1, 24'(second_parent), done);

    // P fails under X's eviction, then Q under Y's
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd2, 2'd0};
    corrupt_address = parent_address;
    corrupt_armed = 1'b1;
    evict(0, leaf, 1'b0, 4, done);
    expect_alarm({3'd2, 2'd0});
    wait_drained();
    corrupt_address = second_address;
    corrupt_armed = 1'b1;
    evict(0, second_leaf, 1'b0, 4, done);
    wait_drained();
    if (corrupt_armed) fail($sformatf("level-1 node %h never fetched after its child was evicted", second_address));

    // P's way reused, then X read
    evict_inner(1, 24'(parent), done);
    touch(leaf, 1'b0, 6'd8, 0, 1'b1);
    touch(second_leaf, 1'b0, 6'd2, 0, 1'b1);
    wait_drained();

    // The alarm stays held to the end of the run, so alarm_allowed stays set
  endtask

  task automatic run_alarm();
    bit [21:0] page;
    restart(28'h0800000, 8'h19, 8'd16);

    // Corrupted FILL
    page = 22'h0222 << 6 | 22'd11;
    issue(0, 1'b0, data_line({page[21:6], 6'd12}, 6'd0));
    wait_drained(8);
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd0, 2'd0};
    corrupt_address = pad_address_of(cfg_base, 0, {2'd0, page});
    corrupt_armed = 1'b1;
    issue(0, 1'b0, data_line(page, 6'd3), 1'b0, 1'b1);
    issue(0, 1'b0, data_line(page, 6'd4), 1'b0, 1'b1);
    expect_alarm({3'd0, 2'd0});
    wait_drained();
    issue(0, 1'b0, data_line(page, 6'd3));
    wait_drained();
    alarm_allowed = 1'b0;

    section("corrupted level-1 fill");
    restart(28'h0800000, 8'h18, 8'd16);
    begin
      bit [17:0] parent = {2'd1, 8'h5C, 6'd13, 2'd2};
      bit [29:0] parent_address = pad_address_of(cfg_base, 1, 24'(parent));
      int fetches;
      alarm_allowed = 1'b1;
      alarm_expect_src = {3'd2, 2'd0};
      corrupt_address = parent_address;
      corrupt_armed = 1'b1;
      touch({parent, 6'd3}, 1'b0, 6'd1, 0, 1'b1);
      touch({parent, 6'd4}, 1'b0, 6'd2, 0, 1'b1);
      expect_alarm({3'd2, 2'd0});
      wait_drained();
      fetches = fetch_count.exists(parent_address) ? fetch_count[parent_address] : 0;
      touch({parent, 6'd5}, 1'b0, 6'd3, 0, 1'b1);
      wait_drained();
      if (fetch_count[parent_address] != fetches)
        fail($sformatf("failed level-1 node %h fetched again (%0d FETCHes, expected %0d)", parent_address,
                       fetch_count[parent_address], fetches));
      alarm_allowed = 1'b0;
    end

    section("replay after core reset");
    restart(28'h0800000, 8'h17, 8'd16);
    begin
      bit [23:0] leaf = {2'd3, 22'h0E2B << 6 | 22'd37};
      bit [29:0] address = pad_address_of(cfg_base, 0, leaf);
      node_t recorded;
      word_t recorded_counter;
      touch(leaf, 1'b1, 6'd5);
      touch(leaf, 1'b1, 6'd5);
      write_back_leaf(leaf, 6'd5);
      recorded = memory[address];
      recorded_counter = last_writeback_counter[address];
      restart(28'h0800000, 8'h17, 8'd16);
      write_back_leaf(leaf, 6'd9);
      if (last_writeback_counter[address] != recorded_counter)
        fail($sformatf("replay case: counter %h after the reset, %h before", last_writeback_counter[address],
                       recorded_counter));
      memory[address] = recorded;
      alarm_allowed = 1'b1;
      alarm_expect_src = {3'd3, 2'd0};
      touch(leaf, 1'b0, 6'd5, 0, 1'b1);
      expect_alarm({3'd3, 2'd0});
      wait_drained();
      alarm_allowed = 1'b0;
    end

    // Node register parity
    restart(28'h0800000, 8'h1A, 8'd16);
    page = 22'h0223 << 6 | 22'd2;
    issue(2, 1'b0, data_line(page, 6'd1));
    wait_drained(16);
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd2, 2'd1};
    send_cfg(28'd3, 64'h4);
    wait_drained(16);
    issue(2, 1'b0, data_line(page, 6'd1), 1'b0, 1'b1);
    expect_alarm({3'd2, 2'd1});
    wait_drained();
    alarm_allowed = 1'b0;

    // Hash unit parity
    restart(28'h0800000, 8'h1B, 8'd16);
    page = 22'h0224 << 6 | 22'd9;
    issue(1, 1'b0, data_line({page[21:6], 6'd10}, 6'd1));
    wait_drained(16);
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd1, 2'd2};
    send_cfg(28'd3, 64'h20);
    wait_drained(16);
    issue(1, 1'b0, data_line(page, 6'd1), 1'b0, 1'b1);
    expect_alarm({3'd1, 2'd2});
    wait_drained();
    alarm_allowed = 1'b0;

    // Pinned store parity
    restart(28'h0800000, 8'h1C, 8'd16);
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd4, 2'd1};
    send_cfg(28'd3, 64'h100);
    wait_drained(16);
    issue(3, 1'b0, data_line(22'h2A5 << 12 | 22'd5, 6'd1), 1'b0, 1'b1);
    expect_alarm({3'd4, 2'd1});
    wait_drained();
    alarm_allowed = 1'b0;

    section("corrupted child during a walk");
    restart(28'h0800000, 8'h1E, 8'd16);
    begin
      bit [17:0] parent = {2'd2, 16'h3A5D};
      bit [23:0] leaf = {parent, 6'd7};
      bit [29:0] address = pad_address_of(cfg_base, 0, leaf);
      node_t counters = '0;
      bit done;
      counters[64 + 6 * 7 +: 6] = 6'd63;
      forge_node(1, 24'(parent), counters);
      forge_node(0, leaf, '0);
      touch(leaf, 1'b1, 6'd2);
      wait_drained(8);
      alarm_allowed = 1'b1;
      alarm_expect_src = {3'd2, 2'd0};
      corrupt_address = pad_address_of(cfg_base, 0, {parent, 6'd50});
      corrupt_armed = 1'b1;
      push_out(0, leaf, 3000, done);
      if (!done) fail("walk alarm case could not evict the leaf whose writeback overflows its parent");
      else if (last_writeback_counter[address] != 64'h40)
        fail($sformatf("leaf %h written back under counter %h when its parent overflowed, expected 40",
                       address, last_writeback_counter[address]));
      expect_alarm({3'd2, 2'd0}, 20000);
      wait_drained(24, 30000);
      for (int s = 40; s < 60; s += 3) touch({parent, 6'(s)}, 1'b0, 6'(s));
      wait_drained();
      alarm_allowed = 1'b0;
    end

    section("failed child in the walk buffer");
    restart(28'h0800000, 8'h20, 8'd16);
    begin
      bit [17:0] parent = {2'd0, 16'h3A5D};
      bit [17:0] second_parent = {2'd3, 16'h1C89};
      bit [23:0] leaf = {parent, 6'd7};
      bit [23:0] second_leaf = {second_parent, 6'd40};
      bit [23:0] failed = {parent, 6'd2};
      bit [29:0] failed_address = pad_address_of(cfg_base, 0, failed);
      bit [29:0] second_address = pad_address_of(cfg_base, 0, second_leaf);
      bit [29:0] leaf_address = pad_address_of(cfg_base, 0, leaf);
      node_t counters = '0;
      node_t image;
      bit done;
      forge_overflow_pair(leaf, second_leaf);
      touch(leaf, 1'b1, 6'd2);
      touch(second_leaf, 1'b1, 6'd3);

      // Both leaf ways of the failed child's set dirty, so the walk takes it into the walk buffer
      for (int k = 0; k < 2; k++) issue(0, 1'b1, data_line(conflict_page(0, failed_address[27:0]), 6'(k)));
      wait_drained(8);

      // The stored child is tampered with, so every FILL of it fails
      image = memory_read(0, failed_address[27:0]);
      image[64 * 2 + 5] = ~image[64 * 2 + 5];
      memory[failed_address] = image;
      alarm_allowed = 1'b1;
      alarm_expect_src = {3'd0, 2'd0};
      push_out(0, leaf, 3000, done);
      if (!done) fail("walk buffer case could not evict the leaf whose writeback overflows its parent");
      expect_alarm({3'd0, 2'd0}, 20000);

      // Both parents are homed in slice 1, so the second overflow waits for the first walk to end
      push_out(0, second_leaf, 20000, done);
      if (!done)
        fail($sformatf("walk never ended after child %h failed (second leaf not written back, %0d FETCHes)",
                       failed_address, fetch_count[failed_address]));
      else if (last_writeback_counter[second_address] != 64'h40)
        fail($sformatf("leaf %h written back under counter %h after the walk, expected 40", second_address,
                       last_writeback_counter[second_address]));
      wait_drained(24, 30000);
      touch(failed, 1'b0, 6'd4, 0, 1'b1);
      for (int s = 0; s < 64; s += 9) touch({parent, 6'(s)}, 1'b0, 6'(s));
      wait_drained();
      alarm_allowed = 1'b0;

      // Same walk after a core reset, with the child intact. The reset clears the failed-node
      // register, so this walk must rebase the child that failed before it.
      restart(28'h0800000, 8'h21, 8'd16);
      counters = '0;
      counters[64 + 6 * 7 +: 6] = 6'd63;
      forge_node(1, 24'(parent), counters);
      forge_node(0, leaf, '0);
      touch(leaf, 1'b1, 6'd2);

      // Sets of children 0 to 2 full of dirty leaves. Children 0 and 1 then hold the walk buffer in
      // turn, and child 2 is asked again in each pass meanwhile.
      for (int s = 0; s < 3; s++) begin
        bit [29:0] child_address = pad_address_of(cfg_base, 0, {parent, 6'(s)});
        for (int k = 0; k < 2; k++) issue(0, 1'b1, data_line(conflict_page(0, child_address[27:0]), 6'(k)));
      end
      wait_drained(8);
      push_out(0, leaf, 3000, done);
      if (!done) fail("walk buffer case could not overflow the parent again after the reset");
      else if (last_writeback_counter[leaf_address] != 64'h40)
        fail($sformatf("leaf %h written back under counter %h after the reset, expected 40", leaf_address,
                       last_writeback_counter[leaf_address]));
      wait_drained(24, 30000);
      for (int s = 0; s < 3; s++) touch({parent, 6'(s)}, 1'b0, 6'(s + 4));
      wait_drained();
    end

    section("failed level-1 node in the walk buffer");
    failed_level1_walk();

    section("dirty child of a failed parent");
    restart(28'h0800000, 8'h1F, 8'd16);
    begin
      bit [17:0] parent = {2'd3, 16'h1B66};
      bit [23:0] leaf = {parent, 6'd12};
      bit done;
      touch(leaf, 1'b1, 6'd8);
      wait_drained(8);
      push_out(1, 24'(parent), 1500, done);
      wait_drained(8);
      alarm_allowed = 1'b1;
      alarm_expect_src = {3'd2, 2'd0};
      corrupt_address = pad_address_of(cfg_base, 1, 24'(parent));
      corrupt_armed = 1'b1;
      push_out(0, leaf, 2000, done);
      expect_alarm({3'd2, 2'd0});
      wait_drained();
      alarm_allowed = 1'b0;
    end

    // Normal traffic after the last alarm
    restart(28'h0800000, 8'h1D, 8'd16);
    traffic(600);
    wait_drained();

    section("parent update answered ERROR");
    parent_parity_update();
    section("victim copy with a parity error");
    victim_copy_parity();
    section("tampered child in a free way");
    free_way_tampered_child();
    section("child refetched in the walk buffer");
    walk_child_refetch();
    section("dropped child of a refetched parent");
    dropped_child_of_failed_parent();
    section("walk buffer FILL owed after a failed parent read");
    walk_fill_owed();
    section("parity faults on a good parent's loads");
    repeated_parent_parity();
    section("dropped child after a later failure in its parent's slice");
    dropped_child_after_later_failure();
  endtask

  // Two level-2 siblings under one pinned node, each written back through its level-1 child
  task automatic level2_siblings(int round);
    bit [23:0] first = {2'd1, 6'h2B, 4'(6 + round), 6'd44, 6'd9};
    bit [23:0] second = {2'd1, 6'h2B, 4'(10 + round), 6'd45, 6'd9};
    bit done_first;
    bit done_second;
    touch(first, 1'b1, 6'(round));
    touch(second, 1'b1, 6'(round));
    wait_drained(8);
    fork
      evict(0, first, 1'b1, 4, done_first);
      evict(0, second, 1'b1, 4, done_second);
    join
    fork
      evict_inner(1, first >> 6, done_first);
      evict_inner(1, second >> 6, done_second);
    join
    if (!done_first || !done_second) fail("config run could not evict the level-1 parents");
    fork
      evict_inner(2, first >> 12, done_first);
      evict_inner(2, second >> 12, done_second);
    join
    if (!done_first || !done_second) fail("config run could not evict the level-2 siblings");
  endtask

  // One round of a pinned rebase chain: the k-th leaf under level-2 node n is written back, then its
  // level-1 parent, then n.
  task automatic pinned_round(bit [11:0] node, int k, output bit done);
    bit [17:0] child = {node, 6'(k)};
    evict(0, {child, 6'(k + 7)}, 1'b1, 4, done);
    if (done) evict_inner(1, 24'(child), done);
    if (done) evict_inner(2, 24'(node), done);
  endtask

  // Two level-2 nodes under two pinned parents written back again and again, each time through a
  // new level-1 child and leaf, so that only the pinned parents' minors for them run up to the
  // overflow. The two overflows come close together, and the top runs one walk at a time.
  task automatic pinned_rebase(int rounds);
    bit [11:0] node [2];
    bit [29:0] address [2];
    bit done [2];
    node[0] = {6'h15, 6'd22};
    node[1] = {6'h2A, 6'd37};
    restart(28'h0800000, 8'h6E, 8'd1);
    for (int n = 0; n < 2; n++) address[n] = pad_address_of(cfg_base, 2, 24'(node[n]));
    for (int k = 1; k <= rounds; k++) begin
      for (int n = 0; n < 2; n++) touch({node[n], 6'(k), 6'(k + 7)}, 1'b1, 6'(k));
      wait_drained(8);
      fork
        pinned_round(node[0], k, done[0]);
        pinned_round(node[1], k, done[1]);
      join
      for (int n = 0; n < 2; n++) begin
        if (!done[n])
          fail($sformatf("pinned rebase case could not write back level-2 node %h in round %0d", address[n], k));
        else if (last_writeback_counter[address[n]] != 64'(k))
          fail($sformatf("writeback %0d of level-2 node %h under counter %h, expected %h", k, address[n],
                         last_writeback_counter[address[n]], 64'(k)));
      end
      if (!done[0] || !done[1]) break;
    end
    wait_drained();
  endtask

  // PENDING IDS
  // A pad response under an id whose request still waits in the top must be dropped, and the leaf
  // must verify with its real pad once the request has transferred.
  task automatic early_pad_response();
    bit [17:0] parent = {2'd3, 16'h2E51};
    bit [7:0] id;
    longint start;
    restart(28'h0400000, 8'h5A, 8'd16);
    touch({parent, 6'd1}, 1'b0, 6'd0);
    wait_drained(8);
    pad_hold = 1'b1;
    touch({parent, 6'd2}, 1'b0, 6'd1);
    touch({parent, 6'd3}, 1'b0, 6'd2);
    start = cycle;
    while (!(pad_req_valid && pad_req_id[7:5] == 3'd3 && pad_req_id[4:0] < 5'd24) && cycle - start < 400) tick();
    if (!pad_req_valid || pad_req_id[7:5] != 3'd3) begin
      fail("no pad request of slice 3 waited on the held pad link");
    end else begin
      id = pad_req_id;
      tick(4);
      pad_inject_id = id;
      pad_inject_data = random64();
      pad_inject = 1'b1;
      tick(30);
      if (!pad_req_valid || pad_req_id != id)
        fail($sformatf("pad request %h left the held pad link", id));
    end
    pad_hold = 1'b0;
    wait_drained();
  endtask

  // Eight FILL beats under an id for which no FETCH has transferred
  task automatic send_stray_fill(int c, bit [5:0] id);
    for (int k = 0; k < 8; k++) begin
      beat_t beat = '0;
      beat.op = OP_FILL;
      beat.tag = id;
      beat.addr = 28'(random32());
      beat.data = random64();
      beat.last = (k == 7);
      beat.stray = 1'b1;
      req_queue[c].push_back(beat);
    end
  endtask

  // FILLs for leaf fetch ids arrive while the FETCHes of six misses still wait behind a held
  // response link. They must be dropped, and the six leaves verify with their real FILLs.
  task automatic early_fills();
    bit [17:0] parent = {2'd2, 16'h1D45};
    longint start;
    restart(28'h0400000, 8'h5B, 8'd16);
    rsp_hold[2] = 1'b1;
    fill_hold = 1'b1;
    for (int s = 10; s < 16; s++) touch({parent, 6'(s)}, 1'b0, 6'(s));
    start = cycle;
    while (!(ch_rsp_valid[2] && ch_rsp_op[2] == RSP_FETCH) && cycle - start < 200) tick();
    if (!(ch_rsp_valid[2] && ch_rsp_op[2] == RSP_FETCH)) fail("no FETCH waited on the held ch2 response link");
    tick(20);
    for (int id = 0; id < 13; id++) send_stray_fill(2, 6'(id));
    start = cycle;
    while (req_queue[2].size() > 0 && cycle - start < 400) tick();
    if (req_queue[2].size() > 0) fail("stray FILL beats not taken on ch2 within 400 cycles");
    tick(8);
    rsp_hold[2] = 1'b0;
    fill_hold = 1'b0;
    wait_drained();
  endtask

  // A walk fetches a child into the walk buffer, and its FETCH is kept at the head of the response
  // link. A FILL under the walk buffer's id meanwhile must be dropped, and the child verifies with
  // its real FILL.
  task automatic early_walk_fill();
    bit [17:0] parent = {2'd0, 16'h3A5D};
    bit [23:0] leaf = {parent, 6'd7};
    bit [29:0] child_address;
    bit [29:0] leaf_address;
    node_t counters = '0;
    longint start;
    restart(28'h0400000, 8'h5E, 8'd16);
    leaf_address = pad_address_of(cfg_base, 0, leaf);
    child_address = pad_address_of(cfg_base, 0, {parent, 6'd2});
    counters[64 + 6 * 7 +: 6] = 6'd63;
    forge_node(1, 24'(parent), counters);
    forge_node(0, leaf, '0);
    touch(leaf, 1'b1, 6'd2);
    for (int k = 0; k < 2; k++) issue(0, 1'b1, data_line(conflict_page(0, child_address[27:0]), 6'(k)));
    wait_drained(8);

    // Answers on the link wait behind the held FETCH, so the leaf is pushed out without waiting for them
    rsp_hold_fetch[0] = 32;
    for (int round = 0; round < 3 && !(ch_rsp_valid[0] && ch_rsp_tag[0] == 6'd32); round++) begin
      for (int k = 0; k < 4; k++) issue(0, 1'b0, data_line(conflict_page(0, leaf_address[27:0]), 6'(below(64))));
      start = cycle;
      while (!(ch_rsp_valid[0] && ch_rsp_op[0] == RSP_FETCH && ch_rsp_tag[0] == 6'd32) && cycle - start < 1500) tick();
    end
    if (!(ch_rsp_valid[0] && ch_rsp_tag[0] == 6'd32)) begin
      fail("no walk buffer FETCH within 3000 cycles of the overflow");
    end else begin
      fill_hold = 1'b1;
      start = cycle;
      while (fill_beat[0] >= 0 && cycle - start < 200) tick();
      send_stray_fill(0, 6'd32);
      while (req_queue[0].size() > 0 && cycle - start < 400) tick();
      if (req_queue[0].size() > 0) fail("stray walk FILL beats not taken on ch0 within 400 cycles");
      tick(8);
      if (!(ch_rsp_valid[0] && ch_rsp_tag[0] == 6'd32)) fail("walk buffer FETCH left the held link");
    end
    fill_hold = 1'b0;
    rsp_hold_fetch[0] = -1;
    wait_drained(24, 30000);
    touch({parent, 6'd2}, 1'b0, 6'd5);
    wait_drained();
  endtask

  // A leaf whose parent failed is answered ERROR while the controller still holds its FILL. The
  // next miss on the channel, under a cached parent, must not reuse that fetch id, and its WRITE
  // is answered OK when both FILLs have come, the owed one first.
  task automatic fetch_id_reuse();
    bit [17:0] parent = {2'd1, 16'h4B72};
    bit [17:0] other_parent = {2'd1, 16'h4B75};
    bit [23:0] held_leaf = {parent, 6'd9};
    bit [23:0] other_leaf = {other_parent, 6'd20};
    int fetches_before;
    longint start;
    restart(28'h0400000, 8'h5C, 8'd16);
    touch({other_parent, 6'd21}, 1'b0, 6'd3);
    wait_drained(8);
    alarm_allowed = 1'b1;
    alarm_expect_src = {3'd2, 2'd0};
    corrupt_address = pad_address_of(cfg_base, 1, 24'(parent));
    corrupt_armed = 1'b1;
    touch({parent, 6'd4}, 1'b0, 6'd1, 0, 1'b1);
    expect_alarm({3'd2, 2'd0});
    wait_drained();

    fill_hold = 1'b1;
    touch(held_leaf, 1'b0, 6'd2, 0, 1'b1);
    start = cycle;
    while ((rw_reserved[1] > 0 || orders[1].size() > 0) && cycle - start < 600) tick();
    if (rw_reserved[1] > 0) fail("READ below the failed parent not answered while its FILL was held");
    if (fill_queue[1].size() != 1) fail($sformatf("%0d ch1 FILLs held, expected 1", fill_queue[1].size()));

    fetches_before = fetches_seen[1];
    touch(other_leaf, 1'b1, 6'd7);
    start = cycle;
    while (fetches_seen[1] == fetches_before && cycle - start < 600) tick();
    if (fetches_seen[1] == fetches_before) fail("no FETCH for the WRITE's leaf within 600 cycles");
    tick(10);
    if (fill_queue[1].size() == 2) fill_queue[1][1].due = cycle + 60;
    else fail($sformatf("%0d ch1 FILLs held before the release, expected 2", fill_queue[1].size()));
    fill_hold = 1'b0;
    wait_drained();
    restart(28'h0400000, 8'h5D, 8'd16);
    alarm_allowed = 1'b0;
  endtask

  // PAD LINK ROUND-ROBIN
  // Slice 2's pad requests fill the held link queue, and slices 0 and 1 then fill their own queues
  // in the top. Once the link moves, the round-robin after slice 2 must take slice 0 and then
  // slice 1, before any slice's queue can refill.
  task automatic pad_round_robin();
    bit [17:0] parent [3];
    int sources [$];
    string order = "";
    longint start;
    parent[0] = {2'd0, 16'h5C3A};
    parent[1] = {2'd1, 16'h5C3B};
    parent[2] = {2'd2, 16'h5C3C};
    prompt_partners();
    for (int c = 0; c < 3; c++) touch({parent[c], 6'd0}, 1'b0);
    wait_drained(8);

    pad_hold = 1'b1;
    for (int s = 1; s <= 3; s++) touch({parent[2], 6'(s)}, 1'b0, 6'(s));
    tick(100);
    for (int c = 0; c < 2; c++)
      for (int s = 1; s <= 3; s++) touch({parent[c], 6'(s)}, 1'b0, 6'(s));
    tick(200);
    pad_hold = 1'b0;

    start = cycle;
    while (sources.size() < 6 && cycle - start < 200) begin
      tick();
      if (pad_req_valid && pad_req_ready) sources.push_back(int'(pad_req_id[7:5]));
    end
    foreach (sources[k]) order = {order, $sformatf(" %0d", sources[k])};
    if (sources.size() < 6)
      fail($sformatf("%0d pad requests within 200 cycles after the held link (sources%s)", sources.size(), order));
    else if (sources[0] != 2 || sources[1] != 2)
      fail($sformatf("held pad link did not start with slice 2 (sources%s)", order));
    else if (sources[2] != 0 || sources[3] != 1)
      fail($sformatf("pad link round-robin after slice 2 did not take slice 0 and then slice 1 (sources%s)", order));
    standard_knobs();
    force_ready = 1'b0;
    wait_drained();
  endtask

  // FILL HASH RATE
  // Twenty-four ch1 leaves under four cached parents, with the link partners at full speed. The
  // slice's hash rate figure allows 17.86 cycles per node, so the last answer must follow the first
  // FETCH within 24 x 18 cycles plus the latency of one miss.
  task automatic fill_hash_rate();
    bit [17:0] parent [4];
    longint start;
    longint first = -1;
    longint last = -1;
    int answers = 0;
    prompt_partners();
    for (int p = 0; p < 4; p++) begin
      parent[p] = {2'd1, 16'(16'h7A40 + 4 * p)};
      touch({parent[p], 6'd0}, 1'b0);
    end
    wait_drained(8);

    for (int k = 1; k <= 6; k++)
      for (int p = 0; p < 4; p++) touch({parent[p], 6'(8 * p + k)}, 1'b0, 6'(k));
    start = cycle;
    while (answers < 24 && cycle - start < 2000) begin
      tick();
      if (first < 0 && ch_rsp_valid[1] && ch_rsp_ready[1] && ch_rsp_op[1] == RSP_FETCH) first = cycle;
      if (ch_rsp_valid[1] && ch_rsp_ready[1] && ch_rsp_op[1] == RSP_COUNTER) begin
        last = cycle;
        answers++;
      end
    end
    if (answers < 24)
      fail($sformatf("%0d of 24 streamed leaves answered within 2000 cycles", answers));
    else if (last - first > 24 * 18 + 40)
      fail($sformatf("24 streamed leaves answered %0d cycles after the first FETCH, expected at most %0d",
                     last - first, 24 * 18 + 40));
    standard_knobs();
    force_ready = 1'b0;
    wait_drained();
  endtask

  task automatic run_config();
    bit done;
    bit [23:0] leaf = {2'd0, 22'h1357 << 6 | 22'd44};
    int key_requests_before;
    longint lowered;
    restart(28'h9A5B3C1, 8'hE7, 8'd255);

    // Late tree base and key index are ignored
    key_requests_before = key_requests;
    send_cfg(28'd0, 64'h0123456);
    send_cfg(28'd1, 64'h3C);
    send_cfg(28'd7, 64'hFFFF);
    wait_drained(16);
    if (key_requests != key_requests_before) fail("key index after INIT fetched a hash key");
    if (cfg_base != 28'h9A5B3C1 || cfg_key != 8'hE7) fail("bench configuration model changed after INIT");
    traffic(400);
    wait_drained();

    // A pinned node change below the batch size
    issue(0, 1'b1, data_line(leaf[21:0], 6'd2));
    wait_drained(8);
    evict(0, leaf, 1'b1, 4, done);
    if (!done) fail("config run could not evict its leaf");
    evict(1, leaf >> 6, 1'b1, 4, done);
    if (!done) fail("config run could not evict the level-1 parent");
    evict(2, leaf >> 12, 1'b1, 4, done);
    if (!done) fail("config run could not evict the level-2 parent");
    wait_drained(64);
    if (pinned_changes == 0) fail("no pinned node changed");
    if (refresh_requests != 0) fail("root refresh started below the batch size");

    // Lowered batch size starts the refresh at once
    send_cfg(28'd2, 64'h0);
    lowered = cycle;
    while (refresh_requests == 0 && cycle - lowered < 200) tick();
    if (refresh_requests == 0) fail("root refresh did not start after the batch size was lowered");
    wait_drained();
    traffic(400, 1'b1);
    wait_drained();

    section("refresh at batch size 1 with level-2 writebacks");
    send_cfg(28'd2, 64'h1);
    wait_drained(8);
    for (int round = 0; round < 3; round++) level2_siblings(round);

    // Two log entries drained as one batch
    send_cfg(28'd2, 64'h2);
    wait_drained(8);
    begin
      int refreshes_before = refresh_requests;
      level2_siblings(3);
      wait_drained(64);
      if (refresh_requests - refreshes_before < 2)
        fail($sformatf("%0d root refresh requests after two pinned node changes at batch size 2",
                       refresh_requests - refreshes_before));
    end
    for (int round = 0; round < 4; round++) begin
      touch({2'd1, 6'h2B, 4'(6 + round), 6'd44, 6'd9}, 1'b0, 6'(round));
      touch({2'd1, 6'h2B, 4'(10 + round), 6'd45, 6'd9}, 1'b0, 6'(round));
    end
    wait_drained();

    // Zero base and key index
    restart(28'h0000000, 8'h00, 8'd1);
    traffic(400);
    wait_drained();

    section("pinned walk and root overflow");
    begin
      int rounds = 66;
      void'($value$plusargs("pinned_rounds=%d", rounds));
      pinned_rebase(rounds);
      if (rounds >= 64 && root_sweeps == 0) fail("no root overflow after 64 changes of one pinned node");
      // The walk after each pinned overflow rebases all 64 children of that pinned node (6'h15
      // and 6'h2A) in their homes, so children that were never written back verify under the
      // new counter afterwards: leaves under five of them are read.
      if (rounds >= 64) begin
        for (int n = 0; n < 2; n++)
          for (int s = 1; s < 64; s += 13) touch({n == 0 ? 6'h15 : 6'h2A, 6'(s), 6'd50, 6'd51}, 1'b0);
        wait_drained();
      end
    end

    section("pad response and FILLs for ids not pending");
    early_pad_response();
    early_fills();
    early_walk_fill();
    section("fetch id of a failed leaf");
    fetch_id_reuse();
    section("pad link round-robin");
    pad_round_robin();
    section("fill hash rate");
    fill_hash_rate();
  endtask

  task automatic run_reset();
    // Core reset in mid-traffic
    restart(28'h0800000, 8'h41, 8'd8);
    traffic(500);
    restart(28'h0800000, 8'h42, 8'd8, 9 + below(20));
    traffic(300);
    wait_drained();

    // Core reset in the middle of a fill and of a key fetch
    traffic(200);
    for (int t = 0; t < 400 && fill_beat[1] < 3; t++) tick();
    restart(28'h0800000, 8'h43, 8'd8, 8);
    core_reset(8);
    wait_core_ready();
    send_cfg(28'd0, 64'h0800000);
    send_cfg(28'd1, 64'h44);
    for (int t = 0; t < 400 && !(cfg_busy && cfg_waits_key); t++) tick();
    tick(1);
    restart(28'h0800000, 8'h45, 8'd8, 8);
    traffic(200);
    wait_drained();

    // Mesh reset alone in mid-traffic, then in each cycle of a transfer
    fork
      traffic(600);
      begin
        mesh_reset(4 + below(4), 0.3);
        for (int phase = 0; phase < 3; phase++) begin
          repeat (8) @(posedge mesh_clk);
          mesh_force_valid = 4;
          repeat (phase) @(posedge mesh_clk);
          mesh_reset(4, 0.1 + 0.25 * phase);
        end
      end
    join
    wait_drained();

    // Both resets at their minimum length together
    fork
      restart(28'h0800000, 8'h46, 8'd8, 8);
      mesh_reset(4, 0.5);
    join
    traffic(300);
    wait_drained();
  endtask

  task automatic run_random();
    int profile = int'(seed % 4);
    interleave_percent = 8;
    fill_gap_percent = 20;
    fill_delay_max = 40;
    rsp_ready_percent = 70;
    pad_ready_percent = 75;
    pad_delay_max = 40;
    pad_answer_percent = 60;
    stray_percent = 3;
    case (profile)
      1: make_pool(16, 4, 2);
      2: begin
        make_pool(2, 8, 2);
        traffic_rate_percent = 70;
        traffic_write_percent = 40;
      end
      3: begin
        make_pool(4, 2, 1);
        traffic_write_percent = 80;
        traffic_hot_percent = 30;
        traffic_page_percent = 30;
        rsp_ready_percent = 95;
      end
      default: begin
        make_pool(8, 8, 4);
        rsp_ready_percent = 40;
        pad_ready_percent = 40;
        fill_gap_percent = 40;
      end
    endcase
    restart(28'h0800000 + 28'(64 * below(4)), 8'(random32()), 8'(1 + below(8)));
    traffic(3000, 1'b1);
    wait_drained();

    // Each channel's last line written past its minor's overflow, under the run's stalls
    begin
      int overflows_before = overflow_responses;
      for (int k = 0; k < 66; k++) begin
        for (int c = 0; c < channel_count; c++) begin
          issue(c, 1'b1, last_line[c]);
          if (k % 8 == 0) issue(c, 1'b0, {last_line[c][27:6], 6'(k)});
        end
      end
      wait_drained();
      if (overflow_responses - overflows_before < channel_count)
        fail($sformatf("%0d OVERFLOW responses after 66 writes to one line per channel",
                       overflow_responses - overflows_before));
    end
    force_ready = 1'b1;
    for (int c = 0; c < channel_count; c++) begin
      issue(c, 1'b0, last_line[c]);
      wait_drained(16);
      probe_hit(c, 1'b0, last_line[c]);
    end
    force_ready = 1'b0;
  endtask

  // STARVED LEVEL TURN
  // A new leaf of channel traffic whose level-1 parent is homed in slice 0 and falls in the given set
  function automatic bit [21:0] turn_page(bit [5:0] set);
    return {8'(random32()), set, 2'd0, 6'(random32())};
  endfunction

  // Every channel keeps backlog requests issued until the count is reached, each to a random slot of
  // a new leaf. The link carries at most 16 of them per channel, the rest wait in the controller.
  // With split set, every other request goes to a parent of the second set. Every request must be
  // answered within the bound, counted from its transfer.
  task automatic turn_load(string name, int requests, int backlog, int write_percent, bit [5:0] first_set,
                           bit [5:0] second_set, bit split, int bound, output bit late);
    int issued = 0;
    int answers_before = counter_responses;
    longint start = cycle;
    longint worst = 0;
    late = 1'b0;
    while (!late && (issued < requests || answers_pending)) begin
      for (int c = 0; c < channel_count; c++)
        while (issued < requests && rw_reserved[c] + orders[c].size() < backlog) begin
          bit [5:0] set = (split && issued % 2 == 1) ? second_set : first_set;
          issue(c, chance(write_percent), data_line(turn_page(set), 6'(random32())));
          issued++;
        end
      tick();

      // Oldest request on the links
      for (int c = 0; c < channel_count && !late; c++)
        for (int t = 0; t < slot_count && !late; t++) begin
          longint age;
          if (!tag_sent[c][t]) continue;
          age = cycle - expect_table[c][t].accepted;
          if (age > worst) worst = age;
          if (age > bound) begin
            string op = expect_table[c][t].write ? "WRITE" : "READ";
            late = 1'b1;
            fail($sformatf("turn case %s: ch%0d %s tag %0d line %h taken at cycle %0d not answered within %0d cycles",
                           name, c, op, t, expect_table[c][t].addr, expect_table[c][t].accepted, bound));
          end
        end
    end
    $display("turn case %s: %0d of %0d requests issued, %0d answered in %0d cycles, longest wait %0d cycles",
             name, issued, requests, counter_responses - answers_before, cycle - start, worst);
  endtask

  // Link partners of the turn cases. Pads come 1 to 30 cycles after their request, and every response
  // link is ready in 90% of cycles.
  task automatic turn_partners(int fill_min, int fill_max);
    force_ready = 1'b0;
    fill_delay_min = fill_min;
    fill_delay_max = fill_max;
    fill_gap_percent = 0;
    fill_first_percent = 100;
    interleave_percent = 0;
    rsp_ready_percent = 90;
    pad_ready_percent = 100;
    pad_delay_min = 1;
    pad_delay_max = 30;
    pad_answer_percent = 100;
    stray_percent = 0;
  endtask

  // Each case draws from its own stream, so that case B does not depend on how case A ended.
  function automatic void turn_stream(int unsigned draw, int unsigned part);
    rng_state = mix64(64'h9E3779B97F4A7C15 ^ (64'(draw) << 17) ^ 64'(draw) ^ (64'(part) << 48));
    if (rng_state == 0) rng_state = 64'h1;
  endfunction

  // Case A is READs only, with every level-1 parent in one set S of slice 0. Case B adds WRITEs, whose
  // victims send PUPDs to those parents, and may split the parents over two sets. A block that leaves
  // a refused request's level turn with a holder that never gets back to its home starves the set,
  // and the case ends at the first request older than the bound. Every case starts with a core reset,
  // which also clears a stuck block.
  task automatic run_turn();
    turn_cases(seed);
  endtask

  task automatic turn_cases(int unsigned draw);
    int bound = 200000;
    bit late;
    bit [5:0] set;
    bit [5:0] second_set;
    bit split;
    int profile;
    void'($value$plusargs("turn_bound=%d", bound));
    watchdog_cycles = cycle + 1200000;
    watchdog_ns = $realtime + 1.4e6;

    section("turn case A");
    turn_stream(draw, 1);
    set = 6'(random32());
    $display("turn case A: level-1 parents in set %0d of slice 0, bound %0d cycles", set, bound);
    turn_partners(20, 40);
    restart(28'h0800000, 8'(random32()), 8'd1);
    turn_load("A", 1200, 24, 0, set, set, 1'b0, bound, late);
    if (!late) wait_drained();

    section("turn case B");
    turn_stream(draw, 2);
    set = 6'(random32());
    second_set = set ^ 6'(1 + below(63));
    split = chance(50);
    profile = int'(below(3));
    case (profile)
      0: turn_partners(1, 5);
      1: turn_partners(20, 60);
      default: turn_partners(100, 400);
    endcase
    if (split)
      $display("turn case B: level-1 parents in sets %0d and %0d of slice 0, FILLs %0d to %0d cycles, bound %0d cycles",
               set, second_set, fill_delay_min, fill_delay_max, bound);
    else
      $display("turn case B: level-1 parents in set %0d of slice 0, FILLs %0d to %0d cycles, bound %0d cycles",
               set, fill_delay_min, fill_delay_max, bound);
    restart(28'h0800000, 8'(random32()), 8'd1);
    turn_load("B", 1500, 30, 30, set, second_set, split, bound, late);
    if (late) restart(28'h0800000, 8'(random32()), 8'd1);
    else wait_drained();
    standard_knobs();
  endtask

  // The block stays in reset while one slice runs alone with its partners modelled
  task automatic run_xinput();
    xinput_case();
    $display("run %s seed %0d: %0d cycles", test_name, seed, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic xinput_case();
    section("crossbar input under steady load");
    watchdog_cycles = cycle + 100000;
    watchdog_ns = $realtime + 200000.0;
    xinput_run = 1'b1;
    do @(posedge clk); while (!xinput_finished);
    xinput_run = 1'b0;
    errors += xinput_errors;
  endtask

  // MAIN
  initial begin
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int k = 0; k < test_name.len(); k++) rng_state = rng_state * 64'd31 + 64'(test_name[k]);
    if (rng_state == 0) rng_state = 64'h1;

    errors = 0;
    stopping = 1'b0;
    core_idle = 1'b0;
    answers_pending = 1'b0;
    report_wanted = 1'b0;
    cycle = 0;
    watchdog_cycles = 200000;
    watchdog_ns = 200000.0;
    last_activity = 0;
    judging = 1'b0;
    epoch = 0;
    cfg_base = '0;
    cfg_key = '0;
    force_ready = 1'b0;
    fill_hold = 1'b0;
    pad_hold = 1'b0;
    pad_inject = 1'b0;
    for (int c = 0; c < 4; c++) begin
      rsp_hold[c] = 1'b0;
      rsp_hold_fetch[c] = -1;
      fill_keep_fetch[c] = -1;
    end
    core_in_reset = 1'b0;
    tag_clear = 1'b0;
    core_resets = 0;
    alarm_allowed = 1'b0;
    conflict_figure_wanted = 1'b0;
    conflict_samples = 0;
    hit_probes = 0;
    node_hash_measured = 1'b0;
    read_miss_measured = 1'b0;
    rate_window = 1'b0;
    workload_measured = 1'b0;
    rebase_seen = 1'b0;
    refresh_requests = 0;
    root_sweeps = 0;
    key_requests = 0;
    stray_responses = 0;
    counter_responses = 0;
    error_responses = 0;
    overflow_responses = 0;
    mesh_cycle = 0;
    mesh_in_reset = 1'b0;
    mesh_released_once = 1'b0;
    mesh_force_valid = 0;
    mesh_carried = 0;
    mesh_errors = 0;
    for (int d = 0; d < 4; d++) mesh_match[d] = 0;
    for (int c = 0; c < channel_count; c++) begin
      fills_done[c] = 0;
      evictions_done[c] = 0;
      grants[c] = 0;
      conflicts[c] = 0;
      fetches_seen[c] = 0;
      last_line[c] = '0;
    end
    clear_core_models();
    standard_knobs();
    scan_en = 1'b0;
    scan_in = '0;
    mesh_in_valid = 1'b0;
    mesh_in_data = '0;
    pad_rsp_valid = 1'b0;
    pad_rsp_id = '0;
    pad_rsp_data = '0;
    pad_req_ready = 1'b0;
    for (int c = 0; c < channel_count; c++) begin
      ch_req_valid[c] = 1'b0;
      ch_req_op[c] = '0;
      ch_req_tag[c] = '0;
      ch_req_addr[c] = '0;
      ch_req_data[c] = '0;
      ch_req_last[c] = 1'b0;
      ch_rsp_ready[c] = 1'b0;
    end

    self_test();

    // Power-up resets
    rst_n = 1'b0;
    mesh_rst_n = 1'b0;
    repeat (6) @(posedge mesh_clk);
    mesh_rst_n = 1'b1;
    mesh_force_valid = 8;
    repeat (10) @(negedge clk);
    if (test_name == "xinput") run_xinput();
    rst_n = 1'b1;
    wait_core_ready();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "evict": run_evict();
      "overflow": run_overflow();
      "alarm": run_alarm();
      "config": run_config();
      "reset": run_reset();
      "random": run_random();
      "turn": run_turn();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Scan input toggles while shift is off, so a scan path leaking into the function shows up.
  always @(posedge clk) scan_in <= {6'(random32()), random32()};

  task automatic finish_run();
    wait_drained();

    // Drain and counts
    for (int c = 0; c < channel_count; c++) begin
      if (rw_reserved[c] != 0) fail($sformatf("ch%0d %0d requests never answered", c, rw_reserved[c]));
      if (!rebase_seen && epoch_grants[c] < epoch_evictions[c])
        fail($sformatf("slice %0d: %0d eviction writebacks but only %0d granted evictions", c,
                       epoch_evictions[c], epoch_grants[c]));
    end
    if (counter_responses == 0) fail("no request was answered");
    if (!alarm_allowed && alarm_seen) fail("alarm raised in a normal run");

    // Mesh figure from the delay at which the output matches the input
    begin
      int best = 1;
      for (int d = 1; d <= 3; d++) if (mesh_match[d] > mesh_match[best]) best = d;
      if (mesh_carried < 20) fail("too few mesh words carried");
      if (mesh_errors == 0 && mesh_carried >= 20) $display("FIGURE mesh_latency_cycles %0d", best);
    end
    if (hit_probes > 0) $display("FIGURE hit_latency_cycles %0d", hit_latency);
    if (conflict_samples > 0) $display("FIGURE conflict_latency_cycles %0d", conflict_latency);
    if (workload_measured) $display("FIGURE workload_cycles_per_node %0.2f", workload_cycles);
    if (node_hash_measured) $display("FIGURE node_hash_cycles %0.2f", node_hash_cycles);
    if (read_miss_measured) $display("FIGURE read_miss_cycles_per_node %0.2f", read_miss_cycles);
    $display("run %s seed %0d: %0d cycles, %0d answers, %0d fetches, %0d writebacks, %0d grants, %0d conflicts, %0d resets",
             test_name, seed, cycle, counter_responses,
             fetches_seen[0] + fetches_seen[1] + fetches_seen[2] + fetches_seen[3],
             evictions_done[0] + evictions_done[1] + evictions_done[2] + evictions_done[3],
             grants[0] + grants[1] + grants[2] + grants[3], conflicts[0] + conflicts[1] + conflicts[2] + conflicts[3],
             core_resets);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Watchdog in time, for a stopped core clock
  initial begin
    do #(10us); while ($realtime < watchdog_ns);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end


endmodule

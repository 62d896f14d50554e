// Sixteen-entry queue that holds every READ and WRITE from arrival until it is answered.
module ite_slice_request_queue (
  input  logic         clk,
  input  logic         rst_n,

  // address on the channel request port, one cycle ahead of its arrival
  input  logic [27:0]  port_addr,

  // arrival from the channel input register
  input  logic         arrival_valid,
  input  logic         arrival_write,
  input  logic [5:0]   arrival_tag,
  input  logic [27:0]  arrival_addr,

  // arriving request, offered straight to the pipeline head
  output logic         direct_offer,        // it has an entry, before the leaf compare
  output logic         direct_valid,
  output logic [3:0]   direct_idx,
  output logic         direct_write,
  output logic [5:0]   direct_tag,
  output logic [27:0]  direct_addr,
  input  logic         direct_take,

  // oldest ready entry, offered for replay
  output logic         replay_valid,
  output logic         replay_aged,
  output logic [3:0]   replay_idx,
  output logic         replay_write,
  output logic         replay_fail,         // its node failed verification, answer ERROR
  output logic [5:0]   replay_tag,
  output logic [27:0]  replay_addr,
  input  logic         replay_take,

  // outcome from the update stage
  input  logic         update_valid,
  input  logic [3:0]   update_idx,
  input  logic [2:0]   update_state,
  input  logic [4:0]   update_wait,
  output logic [15:0]  blocked,  // an older request to the same leaf has not passed

  // wake-up events
  input  logic         pvt_done,
  input  logic [4:0]   pvt_done_idx,
  input  logic         pvt_done_ok,
  input  logic [3:0]   buffer_free,
  input  logic         any_event
);

  localparam logic [2:0] Q_FREE   = 3'd0;
  localparam logic [2:0] Q_READY  = 3'd1;
  localparam logic [2:0] Q_IN_PIPE = 3'd2;
  localparam logic [2:0] Q_WPVT   = 3'd3;
  localparam logic [2:0] Q_WEVICT = 3'd4;
  localparam logic [2:0] Q_WANY   = 3'd5;

  logic [15:0][2:0]  state;
  logic [15:0]       write;
  logic [15:0][5:0]  tag;
  logic [15:0][27:0] addr;
  logic [15:0][4:0]  wait_idx;
  logic [15:0]       failed;               // woken by a failed verification
  logic [15:0]       older [16];      // bit j of row i set when j arrived before i
  logic [15:0]       same_leaf [16];  // the same, for an older entry on the same leaf

  // TREE PICKER
  function automatic logic [4:0] lowest16(input logic [15:0] bits);
    logic [15:0]      any_now;
    logic [15:0][3:0] idx_now;
    logic [15:0]      any_next;
    logic [15:0][3:0] idx_next;
    any_now = bits;
    idx_now = '0;
    for (int l = 0; l < 4; l++) begin
      any_next = '0;
      idx_next = '0;
      for (int j = 0; j < 8; j++) begin
        any_next[j] = any_now[2*j] | any_now[2*j+1];
        idx_next[j] = any_now[2*j] ? idx_now[2*j] : (idx_now[2*j+1] | (4'd1 << l));
      end
      any_now = any_next;
      idx_now = idx_next;
    end
    lowest16 = {any_now[0], idx_now[0]};
  endfunction

  // ENTRY READ
  // One entry's request fields by AND-OR over a decoded index.
  function automatic logic [34:0] read_entry(input logic [15:0] write_bits, input logic [15:0][5:0] tags,
                                             input logic [15:0][27:0] addrs, input logic [3:0] idx);
    read_entry = 35'd0;
    for (int i = 0; i < 16; i++) begin
      read_entry = read_entry | ({write_bits[i], tags[i], addrs[i]} & {35{idx == i[3:0]}});
    end
  endfunction

  // STATE CLASSES
  logic [15:0] in_use;
  logic [15:0] is_ready;
  logic [15:0] not_passed;  // ready or waiting, kept in its own flops

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      in_use[i]   = (state[i] != Q_FREE);
      is_ready[i] = (state[i] == Q_READY);
    end
    for (int i = 0; i < 16; i++) begin
      blocked[i] = |(same_leaf[i] & not_passed);
    end
  end

  // ALLOCATION
  logic [3:0]  free_idx;
  logic        free_any;
  logic [15:0] leaf_match;

  assign {free_any, free_idx} = lowest16(~in_use);

  // LEAF COMPARE
  // The leaf on the request port is compared with every entry one cycle ahead, so that the
  // arrival's compare comes from a register. The entry written at this edge holds the arrival in
  // the input register, so that one is compared instead.
  logic [15:0] port_match;
  logic [15:0] arrival_leaf_hit;

  for (genvar i = 0; i < 16; i++) begin : g_port_match
    assign port_match[i] = (arrival_valid && free_any && free_idx == 4'(i))
                         ? (arrival_addr[27:6] == port_addr[27:6])
                         : (addr[i][27:6] == port_addr[27:6]);
  end

  always_ff @(posedge clk) begin
    arrival_leaf_hit <= port_match;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      leaf_match[i] = in_use[i] & arrival_leaf_hit[i];
    end
  end

  // STRAIGHT TO THE HEAD
  // A request goes from the input register straight to the tag read when no older request to its
  // leaf is still waiting. Its entry is written in the same edge, already marked as in the pipeline.
  assign direct_offer = arrival_valid & free_any;
  assign direct_valid = direct_offer & ~(|(arrival_leaf_hit & not_passed));
  assign direct_idx   = free_idx;
  assign direct_write = arrival_write;
  assign direct_tag   = arrival_tag;
  assign direct_addr  = arrival_addr;

  // REPLAY SELECTION
  logic [15:0] replay_cand;
  logic [15:0] replay_oldest;
  logic        replay_any;
  logic [3:0]  replay_next;
  logic [3:0]  replay_reg;
  logic        replay_reg_valid;
  logic [3:0]  replay_wait;
  logic        replay_hold;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      replay_cand[i] = is_ready[i] && !blocked[i];
    end
    replay_any  = |replay_cand;
    replay_next = 4'd0;
    for (int i = 0; i < 16; i++) begin
      replay_oldest[i] = replay_cand[i] && !(|(older[i] & replay_cand));
      replay_next      = replay_next | (i[3:0] & {4{replay_oldest[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_reg_valid <= 1'b0;
      replay_wait      <= 4'd0;
      replay_hold      <= 1'b0;
    end else begin
      replay_reg_valid <= replay_any;
      replay_hold      <= pvt_done;
      if (replay_take || !replay_valid) begin
        replay_wait <= 4'd0;
      end else if (replay_wait != 4'd8) begin
        replay_wait <= replay_wait + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    replay_reg <= replay_next;
  end

  // No replay in the cycle after a verification completion. The registered choice was made before
  // the completion woke its waiters, and a younger entry sent ahead of the oldest woken one would
  // take the just-verified way as a clean victim, which can repeat at every completion.
  assign replay_valid = replay_reg_valid & ~replay_hold & is_ready[replay_reg] & ~blocked[replay_reg];
  assign replay_aged  = (replay_wait == 4'd8);
  assign replay_idx   = replay_reg;
  assign {replay_write, replay_tag, replay_addr} = read_entry(write, tag, addr, replay_reg);
  assign replay_fail = |(failed & (16'd1 << replay_reg));

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        state[i] <= Q_FREE;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (state[i] == Q_WPVT && pvt_done && wait_idx[i] == pvt_done_idx) begin
          state[i] <= Q_READY;
        end
        if (state[i] == Q_WEVICT && (buffer_free & (4'd1 << wait_idx[i])) != 4'd0) begin
          state[i] <= Q_READY;
        end
        if (state[i] == Q_WANY && any_event) begin
          state[i] <= Q_READY;
        end
      end
      if (replay_take) begin
        state[replay_idx] <= Q_IN_PIPE;
      end
      if (update_valid) begin
        state[update_idx] <= update_state;
      end
      if (arrival_valid && free_any) begin
        state[free_idx] <= direct_take ? Q_IN_PIPE : Q_READY;
      end
    end
  end

  // An entry that has not passed its leaf is also marked in a flop of its own, so that the
  // arrival's leaf compare and the replay's block start from registers and not from a decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      not_passed <= 16'd0;
    end else begin
      if (replay_take) begin
        not_passed[replay_idx] <= 1'b0;
      end
      if (update_valid) begin
        not_passed[update_idx] <= (update_state != Q_FREE) && (update_state != Q_IN_PIPE);
      end
      if (arrival_valid && free_any) begin
        not_passed[free_idx] <= ~direct_take;
      end
    end
  end

  // ENTRY FIELDS
  // A request whose node failed is replayed like the others, so ERROR answers keep the order of
  // arrival, and the replay answers without looking at the tags.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (state[i] == Q_WPVT && pvt_done && wait_idx[i] == pvt_done_idx) begin
        failed[i] <= ~pvt_done_ok;
      end
    end
    if (arrival_valid && free_any) begin
      failed[free_idx] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid && free_any) begin
      write[free_idx] <= arrival_write;
      tag[free_idx]   <= arrival_tag;
      addr[free_idx]  <= arrival_addr;
    end
    if (update_valid) begin
      wait_idx[update_idx] <= update_wait;
    end
  end

  // AGE AND LEAF ORDER
  logic [15:0] update_free;

  always_comb begin
    update_free = 16'd0;
    if (update_valid && update_state == Q_FREE) begin
      update_free[update_idx] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        older[i]     <= 16'd0;
        same_leaf[i] <= 16'd0;
      end
    end else if (arrival_valid && free_any) begin
      for (int i = 0; i < 16; i++) begin
        older[i][free_idx]     <= 1'b0;
        same_leaf[i][free_idx] <= 1'b0;
      end
      older[free_idx]     <= in_use & ~update_free;
      same_leaf[free_idx] <= leaf_match & ~update_free;
    end
  end

endmodule

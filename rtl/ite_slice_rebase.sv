// Rebase walker that sends REBASE to every child not yet rewritten after an inner-node overflow.
module ite_slice_rebase (
  input  logic              clk,
  input  logic              rst_n,

  // start from the update stage
  input  logic              capture,      // a parent update is in the update stage
  input  logic              start_valid,
  input  logic [25:0]       start_node,
  input  logic [6:0][63:0]  start_words,  // counters before the overflow
  input  logic [5:0]        start_slot,

  output logic              active,
  output logic [25:0]       parent_node,

  // old counter of one slot
  input  logic [5:0]        query_slot,
  output logic [57:0]       old_major,
  output logic [5:0]        old_minor,
  output logic              slot_done,

  // child updated by its own PUPD
  input  logic              mark_valid,
  input  logic [5:0]        mark_slot,

  // REBASE requests
  output logic              rebase_valid,
  output logic [25:0]       rebase_node,
  output logic [2:0]        rebase_dst,
  input  logic              rebase_sent,
  input  logic              xi_answer_valid,
  input  logic [4:0]        xi_answer_tag,
  input  logic [1:0]        xi_answer_status,
  input  logic [63:0]       xi_answer_ctr
);

  localparam logic [4:0] TAG_REBASE = 5'd27;
  localparam logic [2:0] IN_FLIGHT  = 3'd4;

  logic [383:0] minors;
  logic [63:0]  done;
  logic [63:0]  asked;        // slots sent in this pass
  logic [2:0]   outstanding;
  logic [2:0]   backoff;
  logic         settled;      // next_slot has been computed from this walk's masks
  logic         sent_last;

  // OLD COUNTERS
  always_comb begin
    old_minor = 6'd0;
    for (int s = 0; s < 64; s++) begin
      old_minor = old_minor | (minors[6*s +: 6] & {6{query_slot == s[5:0]}});
    end
  end

  assign slot_done = done[query_slot];

  // NEXT SLOT
  // The lowest open slot not yet asked in this pass, found by a tree of pairs and registered. A
  // send blocks the next cycle, whose pick does not see it yet. A slot that completes in the
  // meantime only gets a harmless extra REBASE.
  function automatic logic [6:0] lowest64(input logic [63:0] bits);
    logic [63:0]      any_now;
    logic [63:0][5:0] idx_now;
    logic [63:0]      any_next;
    logic [63:0][5:0] idx_next;
    any_now = bits;
    idx_now = '0;
    for (int l = 0; l < 6; l++) begin
      any_next = '0;
      idx_next = '0;
      for (int j = 0; j < 32; j++) begin
        any_next[j] = any_now[2*j] | any_now[2*j+1];
        idx_next[j] = any_now[2*j] ? idx_now[2*j] : (idx_now[2*j+1] | (6'd1 << l));
      end
      any_now = any_next;
      idx_now = idx_next;
    end
    lowest64 = {any_now[0], idx_now[0]};
  endfunction

  logic [6:0]   first_open;
  logic         next_found;
  logic [5:0]   next_slot;
  logic         any_left;
  logic         pass_over;
  logic [23:0]  child_index;

  assign first_open = lowest64(~done & ~asked);
  assign any_left   = ~&done;

  always_ff @(posedge clk) begin
    next_found <= first_open[6];
    next_slot  <= first_open[5:0];
  end

  assign child_index  = {parent_node[17:0], next_slot};
  assign rebase_valid = active & settled & next_found & ~sent_last & (outstanding != IN_FLIGHT)
                      & (backoff == 3'd0);
  assign rebase_node  = {parent_node[25:24] - 2'd1, child_index};
  assign rebase_dst   = (parent_node[25:24] == 2'd1) ? {1'b0, child_index[23:22]} : {1'b0, child_index[1:0]};

  // Every open slot has been asked once and answered, so the next pass starts after the retry
  // spacing.
  assign pass_over = active & settled & ~next_found & ~sent_last & (outstanding == 3'd0) & any_left;

  // WALK STATE
  // Up to IN_FLIGHT requests share tag 27. The child's home names the child in the answer's
  // counter field, so an answer marks its own slot.
  logic reply;
  logic reply_done;

  assign reply      = xi_answer_valid & (xi_answer_tag == TAG_REBASE) & (outstanding != 3'd0);
  assign reply_done = reply & (xi_answer_status != 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      outstanding <= 3'd0;
      backoff     <= 3'd0;
      settled     <= 1'b0;
      sent_last   <= 1'b0;
    end else begin
      settled   <= active;
      sent_last <= rebase_sent;
      outstanding <= outstanding + {2'd0, rebase_sent} - {2'd0, reply};
      if (backoff != 3'd0) begin
        backoff <= backoff - 3'd1;
      end
      if (rebase_sent) begin
        asked[next_slot] <= 1'b1;
      end
      if (reply_done) begin
        done[xi_answer_ctr[5:0]] <= 1'b1;
      end
      if (mark_valid && active) begin
        done[mark_slot] <= 1'b1;
      end
      if (pass_over) begin
        asked   <= '0;
        backoff <= 3'd4;
      end
      // The walk ends when every slot is done. The parent is an ordinary victim meanwhile, and the
      // old counters are found by its id.
      if (active && settled && !any_left && outstanding == 3'd0) begin
        active <= 1'b0;
      end
      if (start_valid) begin
        active  <= 1'b1;
        settled <= 1'b0;
        asked   <= '0;
      end
      if (capture) begin
        done             <= '0;
        done[start_slot] <= 1'b1;
      end
    end
  end

  // Old counters are copied for every parent update while no walk runs, so that the late overflow
  // decision only has to set active.
  always_ff @(posedge clk) begin
    if (capture) begin
      parent_node <= start_node;
      old_major   <= start_words[0][57:0];
      minors      <= {start_words[6], start_words[5], start_words[4], start_words[3], start_words[2], start_words[1]};
    end
  end

endmodule

// Rebase walk of one pinned node over its 64 level-2 children.
module ite_top_rebase_walk (
  input  logic        clk,
  input  logic        reset_n,

  // pinned store operation under way
  input  logic [5:0]  op_node,
  input  logic [5:0]  op_slot,
  input  logic        start,          // op_slot of op_node overflowed
  input  logic [57:0] start_major,    // major before the overflow
  input  logic        mark,           // op_slot of op_node was updated
  input  logic        cleanup_done,   // the walked node's stale minors are cleared
  output logic        active,
  output logic [5:0]  node_index,
  output logic        old_slot,       // op_slot of op_node still reads the old counter
  output logic        stale_slot,     // the macro holds the old minor of op_slot of op_node
  output logic [57:0] old_major,
  output logic [63:0] stale,
  output logic        cleanup_request,

  // REBASE requests as crossbar source 4
  output logic        req_valid,
  output logic [2:0]  req_dst,
  output logic [25:0] req_node,
  output logic [4:0]  req_tag,
  input  logic        rsp_valid,
  input  logic [2:0]  rsp_tag,        // the walk numbers its requests 0 to 7
  input  logic [1:0]  rsp_status
);

  localparam logic [1:0] STATUS_RETRY = 2'd1;

  logic [63:0]     done;
  logic [63:0]     in_flight;
  logic [7:0][5:0] entry_slot;        // slot of each outstanding request, by tag
  logic [7:0]      entry_used;
  logic [5:0]      pointer;
  logic [11:0]     req_index;      // the registered index bits of req_node
  logic            send;
  logic [2:0]      free_entry;
  logic [5:0]      answered_slot;
  logic            walked_node;
  logic            answer_valid;
  logic [2:0]      answer_tag;
  logic [1:0]      answer_status;
  logic            answer_done;       // the answer marks op_slot done
  logic            slot_change;       // this cycle's walk update clears both lookups

  // LOOKUP
  // The overflow leaves the old minors in the macro. Until a slot is done its old minor is read
  // from there, and once done a stale minor reads as zero. Both lookups are registered with the
  // walk state of the next cycle, since the pinned store holds op_node and op_slot for two cycles
  // and reads them only in the second.
  assign walked_node = active & (node_index == op_node);
  assign answer_done = answer_valid & (answer_status != STATUS_RETRY) & (answered_slot == op_slot);
  assign slot_change = start | mark | cleanup_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      old_slot <= 1'b0;
      stale_slot <= 1'b0;
    end else begin
      old_slot <= walked_node & ~done[op_slot] & ~answer_done & ~slot_change;
      stale_slot <= walked_node & stale[op_slot] & ~slot_change;
    end
  end

  // The cleanup request is registered for the pinned store's choice of operation. It falls with
  // the cleanup's own commit, which is the only change to the walk while it is raised.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cleanup_request <= 1'b0;
    end else begin
      cleanup_request <= active & (done == '1) & (entry_used == '0) & ~cleanup_done;
    end
  end

  // REQUEST SEND
  // The pointer visits one slot per cycle, so a slot answered RETRY is asked again 64 cycles later.
  always_comb begin
    free_entry = '0;
    for (int t = 7; t >= 0; t--) begin
      if (!entry_used[t]) begin
        free_entry = 3'(t);
      end
    end
  end

  assign send = active & ~done[pointer] & ~in_flight[pointer] & (entry_used != 8'hff);
  assign answered_slot = entry_slot[answer_tag];

  // ANSWER REGISTER
  // Answers from the crossbar are registered before they reach the 64 done bits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_tag <= rsp_tag;
    answer_status <= rsp_status;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= send;
    end
  end

  // The child's home is its index modulo 4, which is the slot modulo 4. The level code and the
  // zero bits of the request node are constants, so only its index is registered.
  assign req_node = {2'd2, 12'd0, req_index};

  always_ff @(posedge clk) begin
    if (send) begin
      req_dst <= {1'b0, pointer[1:0]};
      req_index <= {node_index, pointer};
      req_tag <= {2'd0, free_entry};
      entry_slot[free_entry] <= pointer;
    end
  end

  // WALK STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      done <= '0;
      stale <= '0;
      in_flight <= '0;
      entry_used <= '0;
      pointer <= '0;
    end else if (start) begin
      active <= 1'b1;
      done <= 64'd1 << op_slot;
      stale <= ~(64'd1 << op_slot);
      in_flight <= '0;
      pointer <= op_slot + 6'd1;
    end else begin
      if (active) begin
        pointer <= pointer + 6'd1;
      end
      if (send) begin
        in_flight[pointer] <= 1'b1;
        entry_used[free_entry] <= 1'b1;
      end
      if (answer_valid) begin
        in_flight[answered_slot] <= 1'b0;
        entry_used[answer_tag] <= 1'b0;
        if (answer_status != STATUS_RETRY) begin
          done[answered_slot] <= 1'b1;
        end
      end
      if (mark && walked_node) begin
        done[op_slot] <= 1'b1;
        stale[op_slot] <= 1'b0;
      end
      if (cleanup_done) begin
        active <= 1'b0;
        stale <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      node_index <= op_node;
      old_major <= start_major;
    end
  end

endmodule

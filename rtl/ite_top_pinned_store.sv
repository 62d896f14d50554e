// Pinned level-3 nodes, serving parent reads and updates for the level-2 children.
module ite_top_pinned_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  output logic         clear_done,

  // crossbar request
  input  logic         req_valid,
  input  logic [1:0]   req_type,
  input  logic [2:0]   req_src,
  input  logic [25:0]  req_node,
  input  logic [4:0]   req_tag,
  output logic         req_taken,

  // crossbar response
  output logic         rsp_next,       // an answer is registered at this edge
  output logic         rsp_valid,
  output logic [2:0]   rsp_dst,
  output logic [4:0]   rsp_tag,
  output logic [1:0]   rsp_status,
  output logic [63:0]  rsp_ctr,

  // rebase walk and root-update log
  output logic [5:0]   op_node,
  output logic [5:0]   op_slot,
  output logic         walk_start,
  output logic [57:0]  walk_major,
  output logic         walk_mark,
  output logic         walk_cleanup_done,
  input  logic         walk_active,
  input  logic [5:0]   walk_node,
  input  logic         walk_old_slot,
  input  logic         walk_stale_slot,
  input  logic [57:0]  walk_old_major,
  input  logic [63:0]  walk_stale,
  input  logic         walk_cleanup_request,
  input  logic         log_full,
  output logic         log_push,

  // root refresh
  input  logic         fetch_valid,
  input  logic [5:0]   fetch_node,
  output logic         fetch_ready,    // node_words hold the node until fetch_release
  input  logic         fetch_release,
  output logic [447:0] node_words,
  output logic [55:0]  node_parity,
  input  logic         mac_valid,
  input  logic [5:0]   mac_node,
  input  logic [63:0]  mac_value,
  output logic         mac_done,

  input  logic         inject,
  output logic         parity_error
);

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  typedef enum logic [2:0] {
    S_CLEAR,
    S_IDLE,
    S_LOAD,
    S_EXEC,
    S_UPDATE,
    S_HOLD
  } state_t;

  typedef enum logic [2:0] {
    K_READ,
    K_UPDATE,
    K_REJECT,
    K_FETCH,
    K_MAC,
    K_CLEANUP
  } kind_t;

  function automatic logic [63:0] byte_parity(input logic [511:0] data);
    for (int b = 0; b < 64; b++) begin
      byte_parity[b] = ^data[8*b +: 8];
    end
  endfunction

  state_t       state;
  kind_t        kind;
  kind_t        request_kind;
  logic [5:0]   clear_row;
  logic [2:0]   op_src;
  logic [4:0]   op_tag;
  logic         internal_valid;
  logic         internal_turn;
  logic         take_request;
  logic         take_internal;
  logic         inject_armed;
  logic         inject_flip;

  logic         low_ce;
  logic         high_ce;
  logic         write;
  logic [5:0]   row;
  logic [255:0] low_wdata;
  logic [255:0] high_wdata;
  logic [255:0] low_rdata;
  logic [255:0] high_rdata;

  logic [511:0] node;             // node register, words 0 to 7
  logic [63:0]  node_byte_parity; // made from the macro outputs
  logic         mismatch;
  logic [63:0]  major;
  logic [383:0] minors;
  logic [5:0]   minor;
  logic [5:0]   current_minor;
  logic [383:0] stale_mask;
  logic [63:0]  major_next;
  logic [7:1]   major_carry;      // the bytes below byte g of the major are all ones
  logic [7:0]   carry_in;         // the same for every byte, byte 0 (nothing below) included
  logic [383:0] minors_next;

  logic [5:0]   update_minor;
  logic         update_overflow;
  logic         update_hold;      // RETRY for a parent update, try again for a cleanup
  logic         update_error;
  logic         commit;

  // OPERATION CHOICE
  // Crossbar requests and the store's own work (refresh reads, MAC writes, rebase cleanup)
  // alternate when both wait.
  assign internal_valid = fetch_valid | mac_valid | walk_cleanup_request;
  assign take_request = (state == S_IDLE) & req_valid & ~(internal_valid & internal_turn);
  assign take_internal = (state == S_IDLE) & internal_valid & ~take_request;
  assign req_taken = take_request;

  always_comb begin
    if (req_node[25:24] != 2'd2 || req_node[23:12] != 12'd0 || req_type[1]) begin
      request_kind = K_REJECT;
    end else if (req_type[0]) begin
      request_kind = K_UPDATE;
    end else begin
      request_kind = K_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      internal_turn <= 1'b0;
    end else if (take_request) begin
      internal_turn <= 1'b1;
    end else if (take_internal) begin
      internal_turn <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_request) begin
      kind <= request_kind;
      op_node <= req_node[11:6];
      op_slot <= req_node[5:0];
      op_src <= req_src;
      op_tag <= req_tag;
    end else if (take_internal && mac_valid) begin
      kind <= K_MAC;
      op_node <= mac_node;
    end else if (take_internal && walk_cleanup_request) begin
      kind <= K_CLEANUP;
      op_node <= walk_node;
    end else if (take_internal) begin
      kind <= K_FETCH;
      op_node <= fetch_node;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= S_CLEAR;
      clear_row <= '0;
      clear_done <= 1'b0;
    end else begin
      case (state)
        S_CLEAR: begin
          clear_row <= clear_row + 6'd1;
          if (clear_row == 6'd63) begin
            state <= S_IDLE;
            clear_done <= 1'b1;
          end
        end
        S_IDLE: begin
          if (take_request || take_internal) begin
            state <= S_LOAD;
          end
        end
        S_LOAD: begin
          state <= S_EXEC;
        end
        S_EXEC: begin
          if (kind == K_UPDATE || kind == K_CLEANUP) begin
            state <= S_UPDATE;
          end else if (kind == K_FETCH) begin
            state <= S_HOLD;
          end else begin
            state <= S_IDLE;
          end
        end
        S_UPDATE: begin
          state <= S_IDLE;
        end
        S_HOLD: begin
          if (fetch_release) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // MACRO ACCESS
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      stale_mask[6*s +: 6] = {6{walk_stale[s]}};
    end
  end

  always_comb begin
    minors_next = minors;
    if (kind == K_CLEANUP) begin
      minors_next = minors & ~stale_mask;
    end else begin
      // A constant part-select per slot, since Verilator mis-simulates the variable one as
      // Yosys writes it out and loses every update above slot 0.
      for (int s = 0; s < 64; s++) begin
        if (op_slot == 6'(s)) begin
          minors_next[6*s +: 6] = update_overflow ? 6'd0 : update_minor;
        end
      end
    end
  end

  always_comb begin
    low_ce = 1'b0;
    high_ce = 1'b0;
    write = 1'b0;
    row = op_node;
    low_wdata = '0;
    high_wdata = '0;
    case (state)
      S_CLEAR: begin
        low_ce = 1'b1;
        high_ce = 1'b1;
        write = 1'b1;
        row = clear_row;
      end
      S_IDLE: begin
        low_ce = take_request | take_internal;
        high_ce = take_request | take_internal;
        if (take_request) begin
          row = req_node[11:6];
        end else if (mac_valid) begin
          row = mac_node;
        end else if (walk_cleanup_request) begin
          row = walk_node;
        end else begin
          row = fetch_node;
        end
      end
      S_EXEC: begin
        high_ce = (kind == K_MAC) & ~mismatch;
        write = 1'b1;
        high_wdata = {mac_value, node[447:256]};
      end
      S_UPDATE: begin
        low_ce = commit;
        high_ce = commit;
        write = 1'b1;
        {high_wdata, low_wdata} = {node[511:448], minors_next, major_next};
      end
      default: begin
      end
    endcase
  end

  ite_sram_64x256 u_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (low_ce),
    .we      (write),
    .addr    (row),
    .wdata   (low_wdata),
    .rdata   (low_rdata)
  );

  ite_sram_64x256 u_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (high_ce),
    .we      (write),
    .addr    (row),
    .wdata   (high_wdata),
    .rdata   (high_rdata)
  );

  // NODE REGISTER
  // The macro outputs hold from one read to the next, so the register follows them in every cycle
  // and needs no load enable. Parity is made from the macro outputs, so a flip in the register is
  // caught. An armed injection flips bit 0 of word 0 for the whole operation after the next read.
  always_ff @(posedge clk) begin
    node <= {high_rdata, low_rdata} ^ {511'd0, (state == S_LOAD) ? inject_armed : inject_flip};
    node_byte_parity <= byte_parity({high_rdata, low_rdata});
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
      inject_flip <= 1'b0;
    end else if (state == S_LOAD) begin
      inject_armed <= inject;
      inject_flip <= inject_armed;
    end else if (inject) begin
      inject_armed <= 1'b1;
    end
  end

  assign mismatch = byte_parity(node) != node_byte_parity;
  assign major = node[63:0];
  assign minors = node[447:64];
  assign minor = minors[6*op_slot +: 6];
  assign current_minor = walk_stale_slot ? 6'd0 : minor;
  assign node_words = node[447:0];
  assign node_parity = node_byte_parity[55:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= (state == S_EXEC) & mismatch;
    end
  end

  // PARENT UPDATE AND CLEANUP
  // A second overflow waits for the running rebase, because the walk keeps one set of old counters.
  always_ff @(posedge clk) begin
    if (state == S_EXEC) begin
      update_minor <= current_minor + 6'd1;
      update_overflow <= (kind == K_UPDATE) & (current_minor == 6'd63);
      update_hold <= log_full | ((kind == K_UPDATE) & (current_minor == 6'd63) & walk_active);
      update_error <= mismatch;
      for (int g = 1; g < 8; g++) begin
        major_carry[g] <= (major | ~((64'd1 << (8 * g)) - 64'd1)) == '1;
      end
    end
  end

  // The carries into the bytes of the major are registered in S_EXEC, so the increment that is
  // written in S_UPDATE has no 64-bit carry chain. The node register holds in between. Byte 0
  // has no bytes below it, so its carry is a constant and not a register.
  assign carry_in = {major_carry, 1'b1};
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      major_next[8*g +: 8] = major[8*g +: 8] + 8'(update_overflow & carry_in[g]);
    end
  end

  assign commit = (state == S_UPDATE) & ~update_hold & ~update_error;
  assign log_push = commit;
  assign walk_start = commit & update_overflow;
  assign walk_mark = commit & (kind == K_UPDATE) & ~update_overflow;
  assign walk_cleanup_done = commit & (kind == K_CLEANUP);
  assign walk_major = major[57:0];

  // REFRESH HANDSHAKE
  assign fetch_ready = state == S_HOLD;
  assign mac_done = (state == S_EXEC) & (kind == K_MAC);

  // RESPONSE REGISTER
  // The crossbar sees an answer one cycle ahead, so that it can keep the requester's port free.
  assign rsp_next = ((state == S_EXEC) & (kind == K_READ || kind == K_REJECT))
                  | ((state == S_UPDATE) & (kind == K_UPDATE));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_EXEC) begin
      rsp_status <= (mismatch || kind == K_REJECT) ? STATUS_ERROR : STATUS_OK;
      rsp_ctr <= walk_old_slot ? {walk_old_major, minor} : {major[57:0], current_minor};
    end else begin
      rsp_status <= update_error ? STATUS_ERROR : (update_hold ? STATUS_RETRY : STATUS_OK);
      rsp_ctr <= update_overflow ? {major_next[57:0], 6'd0} : {major[57:0], update_minor};
    end
  end

  assign rsp_dst = op_src;
  assign rsp_tag = op_tag;

endmodule

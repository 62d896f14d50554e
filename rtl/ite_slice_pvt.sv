// Pending-verification table with one entry per node between allocation and verification.
module ite_slice_pvt #(
  parameter int PVT_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // compare and allocation for the decide stage
  input  logic [25:0]  compare_node,        // compare stage
  input  logic [1:0]   free_level,          // decide stage
  input  logic         compare_mask_valid,  // entry freed by the update stage this cycle
  input  logic [4:0]   compare_mask_idx,
  output logic         compare_hit,
  output logic [4:0]   compare_idx,
  output logic         free_ok,
  output logic [4:0]   free_idx,
  input  logic         alloc_early,         // a lookup is in the decide stage
  input  logic         alloc_valid,
  input  logic [4:0]   alloc_idx,
  input  logic [25:0]  alloc_node,
  input  logic [1:0]   alloc_way,
  input  logic         release_valid,
  input  logic [4:0]   release_idx,

  // FILL beats
  input  logic [4:0]   fill_lookup_idx,
  output logic         fill_lookup_ok,
  output logic [7:0]   fill_lookup_row,
  input  logic         fill_write_valid,
  input  logic [4:0]   fill_write_idx,
  input  logic [2:0]   fill_write_beat,
  input  logic         fill_end_valid,      // last beat of a FILL on the link
  input  logic [4:0]   fill_end_idx,

  // FETCH
  output logic         fetch_valid,
  output logic [4:0]   fetch_idx,
  output logic [25:0]  fetch_node,
  input  logic         fetch_sent,
  input  logic         fetch_moved,         // FETCH transferred on the response link
  input  logic [4:0]   fetch_moved_idx,
  output logic         fetch_freed,         // an id came free with its FILL

  // parent read
  output logic         pread_valid,
  output logic [4:0]   pread_idx,
  output logic [25:0]  pread_node,
  input  logic         pread_sent,
  input  logic         xi_answer_valid,
  input  logic [4:0]   xi_answer_tag,
  input  logic [1:0]   xi_answer_status,
  input  logic [63:0]  xi_answer_ctr,

  // pad
  output logic         table_pad_valid,
  output logic [4:0]   table_pad_idx,
  output logic [25:0]  table_pad_node,
  output logic [63:0]  table_pad_ctr,
  input  logic         table_pad_sent,
  input  logic         pad_return_valid,
  input  logic [4:0]   pad_return_tag,
  input  logic [63:0]  pad_return_data,

  // hash jobs
  output logic         verify_job_valid,
  output logic [4:0]   verify_job_idx,
  output logic [7:0]   verify_job_row,
  input  logic         verify_job_take,
  input  logic [4:0]   written_idx,
  output logic [3:0]   written_count,       // fill words written for entry written_idx
  input  logic [4:0]   ctr_read_idx,
  output logic [63:0]  ctr_read_value,
  input  logic         verify_result_valid,
  input  logic [4:0]   verify_result_idx,
  input  logic [63:0]  verify_result_diff,  // hash result XOR stored MAC

  // verified or failed entries
  output logic         resolved_valid,
  output logic [4:0]   resolved_idx,
  output logic         resolved_ok,
  output logic [25:0]  resolved_node,
  output logic [1:0]   resolved_way,
  input  logic         resolved_take,

  // ordering compare
  input  logic [3:0]        query_in_valid,
  input  logic [3:0][25:0]  query_in_node,
  output logic [3:0]        ohit,

  output logic         alarm_mac
);

  localparam int N = PVT_DEPTH;

  localparam logic [1:0] ST_OK    = 2'd0;
  localparam logic [1:0] ST_RETRY = 2'd1;

  function automatic logic [25:0] parent_of(input logic [25:0] node);
    parent_of = {node[25:24] + 2'd1, 6'd0, node[23:6]};
  endfunction

  function automatic logic [5:0] set_of(input logic [25:0] node);
    set_of = (node[25:24] == 2'd0) ? node[5:0] : node[7:2];
  endfunction

  logic [N-1:0]        valid;
  logic [N-1:0][25:0]  node;
  logic [N-1:0][1:0]   way;
  logic [N-1:0]        fetch_req;
  logic [N-1:0]        fill_owed;   // FETCH left the table, its FILL has not ended
  logic [N-1:0]        fill_due;    // FETCH transferred, its FILL has not ended
  logic [N-1:0]        pread_req;
  logic [N-1:0]        pread_out;
  logic [N-1:0][2:0]   backoff;
  logic [N-1:0]        ctr_valid;
  logic [N-1:0][63:0]  ctr;
  logic [N-1:0]        pad_req;
  logic [N-1:0]        pad_out;
  logic [N-1:0]        pad_valid;
  logic [N-1:0][63:0]  pad;  // pad, or hash result XOR MAC while the pad is out
  logic [N-1:0][3:0]   fill_count;
  logic [N-1:0]        hash_busy;
  logic [N-1:0]        hashed;
  logic [N-1:0]        res_ok;
  logic [N-1:0]        res_fail;
  logic [N-1:0]        res_taken;

  // TREE PICKER
  // Lowest set bit by a balanced tree of pairs, so that the depth grows with log2 of the table.
  function automatic logic [5:0] lowest32(input logic [31:0] bits);
    logic [31:0]      any_now;
    logic [31:0][4:0] idx_now;
    logic [31:0]      any_next;
    logic [31:0][4:0] idx_next;
    any_now = bits;
    idx_now = '0;
    for (int l = 0; l < 5; l++) begin
      any_next = '0;
      idx_next = '0;
      for (int j = 0; j < 16; j++) begin
        any_next[j] = any_now[2*j] | any_now[2*j+1];
        idx_next[j] = any_now[2*j] ? idx_now[2*j] : (idx_now[2*j+1] | (5'd1 << l));
      end
      any_now = any_next;
      idx_now = idx_next;
    end
    lowest32 = {any_now[0], idx_now[0]};
  endfunction

  function automatic logic [31:0] widen(input logic [N-1:0] bits);
    widen = {{(32 - N){1'b0}}, bits};
  endfunction

  // ENTRY READ
  // Entry fields are read by AND-OR over a decoded index, which maps to a flat mux.
  function automatic logic [N-1:0] decode(input logic [4:0] idx);
    for (int e = 0; e < N; e++) begin
      decode[e] = (idx == e[4:0]);
    end
  endfunction

  function automatic logic [63:0] read64(input logic [N-1:0][63:0] values, input logic [4:0] idx);
    logic [N-1:0] hot;
    hot    = decode(idx);
    read64 = 64'd0;
    for (int e = 0; e < N; e++) begin
      read64 = read64 | (values[e] & {64{hot[e]}});
    end
  endfunction

  function automatic logic [25:0] read_node(input logic [N-1:0][25:0] values, input logic [4:0] idx);
    logic [N-1:0] hot;
    hot       = decode(idx);
    read_node = 26'd0;
    for (int e = 0; e < N; e++) begin
      read_node = read_node | (values[e] & {26{hot[e]}});
    end
  endfunction

  function automatic logic [1:0] read_way(input logic [N-1:0][1:0] values, input logic [4:0] idx);
    logic [N-1:0] hot;
    hot      = decode(idx);
    read_way = 2'd0;
    for (int e = 0; e < N; e++) begin
      read_way = read_way | (values[e] & {2{hot[e]}});
    end
  endfunction

  function automatic logic read_bit(input logic [N-1:0] values, input logic [4:0] idx);
    read_bit = |(values & decode(idx));
  endfunction

  // ONE-CYCLE COMPARE
  logic [N-1:0] compare_match;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      compare_match[e] = valid[e] && node[e] == compare_node && !(compare_mask_valid && compare_mask_idx == e[4:0]);
    end
  end

  assign {compare_hit, compare_idx} = lowest32(widen(compare_match));

  // FREE ENTRY BY LEVEL
  // The last three entries are kept for upper levels so that leaf misses cannot starve
  // the parent fetches they depend on.
  logic [N-1:0] free_class;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      free_class[e] = !valid[e] && !fill_owed[e] && (e < N - 3 || (e < N - 1 && free_level != 2'd0) || free_level == 2'd2);
    end
  end

  assign {free_ok, free_idx} = lowest32(widen(free_class));

  // FILL ROW
  // Beats are taken only for a FETCH that has transferred on the link, so a FILL under an id that
  // is not pending there is dropped.
  logic [N-1:0] fill_open;
  logic [25:0] fill_node;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      fill_open[e] = valid[e] && fill_due[e] && fill_count[e] != 4'd8;
    end
  end

  assign fill_node       = read_node(node, fill_lookup_idx);
  assign fill_lookup_ok  = read_bit(fill_open, fill_lookup_idx);
  assign fill_lookup_row = {set_of(fill_node), read_way(way, fill_lookup_idx)};

  // REQUEST PICKERS
  // Each picker registers its choice together with the entry's fields. The choice is used the
  // next cycle only while the entry still asks, so a request taken in one cycle is not offered twice.
  logic [31:0] fetch_cand;
  logic [31:0] pread_cand;
  logic [31:0] table_pad_cand;
  logic [31:0] verify_job_cand;
  logic [31:0] resolved_cand;
  logic [5:0]  fetch_pick;
  logic [5:0]  pread_pick;
  logic [5:0]  table_pad_pick;
  logic [5:0]  verify_job_pick;
  logic [5:0]  resolved_pick;
  logic        fetch_q;
  logic        pread_q;
  logic        table_pad_q;
  logic        verify_job_q;
  logic        resolved_q;


  always_comb begin
    fetch_cand = '0;
    pread_cand = '0;
    table_pad_cand = '0;
    verify_job_cand = '0;
    resolved_cand = '0;
    for (int e = 0; e < N; e++) begin
      fetch_cand[e] = valid[e] && fetch_req[e];
      pread_cand[e] = valid[e] && pread_req[e] && backoff[e] == 3'd0;
      table_pad_cand[e] = valid[e] && pad_req[e];
      verify_job_cand[e] = valid[e] && ctr_valid[e] && !pad_req[e] && !hash_busy[e] && !hashed[e] && !res_ok[e]
                   && !res_fail[e] && fill_count[e] != 4'd0;
      resolved_cand[e] = valid[e] && (res_ok[e] || res_fail[e]) && !res_taken[e];
    end
  end

  assign fetch_pick      = lowest32(fetch_cand);
  assign table_pad_pick  = lowest32(table_pad_cand);
  assign verify_job_pick = lowest32(verify_job_cand);
  assign resolved_pick   = lowest32(resolved_cand);

  // Parent reads repeat after every RETRY, so their picker rotates. A fixed order would let the
  // leaves starve the upper-level entry that the whole chain waits on.
  logic [4:0]  pread_last;
  logic [31:0] pread_after;
  logic [5:0]  pread_after_pick;
  logic [5:0]  pread_any_pick;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      pread_after[e] = pread_cand[e] && e > int'(pread_last);
    end
  end

  assign pread_after_pick = lowest32(pread_after);
  assign pread_any_pick   = lowest32(pread_cand);
  assign pread_pick       = pread_after_pick[5] ? pread_after_pick : pread_any_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pread_last <= 5'd0;
    end else if (pread_sent) begin
      pread_last <= pread_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q <= 1'b0;
      pread_q <= 1'b0;
      table_pad_q <= 1'b0;
      verify_job_q <= 1'b0;
      resolved_q <= 1'b0;
    end else begin
      fetch_q <= fetch_pick[5];
      pread_q <= pread_pick[5];
      table_pad_q <= table_pad_pick[5];
      verify_job_q <= verify_job_pick[5];
      resolved_q <= resolved_pick[5];
    end
  end

  always_ff @(posedge clk) begin
    fetch_idx  <= fetch_pick[4:0];
    fetch_node <= read_node(node, fetch_pick[4:0]);
    pread_idx  <= pread_pick[4:0];
    pread_node <= read_node(node, pread_pick[4:0]);
    table_pad_idx  <= table_pad_pick[4:0];
    table_pad_node <= read_node(node, table_pad_pick[4:0]);
    table_pad_ctr  <= read64(ctr, table_pad_pick[4:0]);
    verify_job_idx  <= verify_job_pick[4:0];
    verify_job_row  <= {set_of(read_node(node, verify_job_pick[4:0])), read_way(way, verify_job_pick[4:0])};
    resolved_idx  <= resolved_pick[4:0];
    resolved_ok   <= read_bit(res_ok, resolved_pick[4:0]);
    resolved_node <= read_node(node, resolved_pick[4:0]);
    resolved_way  <= read_way(way, resolved_pick[4:0]);
  end

  assign fetch_valid      = fetch_q & read_bit(fetch_cand[N-1:0], fetch_idx);
  assign pread_valid      = pread_q & read_bit(pread_cand[N-1:0], pread_idx);
  assign table_pad_valid  = table_pad_q & read_bit(table_pad_cand[N-1:0], table_pad_idx);
  assign verify_job_valid = verify_job_q & read_bit(verify_job_cand[N-1:0], verify_job_idx);
  assign resolved_valid   = resolved_q & read_bit(resolved_cand[N-1:0], resolved_idx);

  // HASH JOB READS
  assign written_count  = fill_count[written_idx];
  assign ctr_read_value = read64(ctr, ctr_read_idx);
  // RESULT CHECKS
  // One comparator per source, on the entry that the tag selects.
  logic [N-1:0] pad_hit;
  logic [N-1:0] hash_hit;
  logic [63:0]  pad_at_pad;
  logic [63:0]  pad_at_hash;
  logic         hashed_at_pad;
  logic         padded_at_hash;
  logic         pad_match;
  logic         hash_match;
  logic         both_match;
  logic         mac_fail;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      pad_hit[e]  = pad_return_valid && pad_return_tag == e[4:0] && valid[e] && pad_out[e];
      hash_hit[e] = verify_result_valid && verify_result_idx == e[4:0] && valid[e];
    end
  end

  assign pad_at_pad     = read64(pad, pad_return_tag);
  assign pad_at_hash    = read64(pad, verify_result_idx);
  assign hashed_at_pad  = read_bit(hashed, pad_return_tag);
  assign padded_at_hash = read_bit(pad_valid, verify_result_idx);

  assign pad_match  = (pad_return_data == pad_at_pad);
  assign hash_match = (verify_result_diff == pad_at_hash);
  assign both_match = (pad_return_data == verify_result_diff);
  assign mac_fail   = (|pad_hit && hashed_at_pad && !pad_match)
                    || (|hash_hit && padded_at_hash && !hash_match)
                    || (|(pad_hit & hash_hit) && !both_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_mac <= 1'b0;
    end else begin
      alarm_mac <= mac_fail;
    end
  end

  // FETCH IDS
  // An entry that fails before its FILL has ended is released at once but keeps its fetch id, so
  // the late FILL can never be taken as the data of a later FETCH under the same id.
  logic [N-1:0] fill_ended;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      fill_ended[e] = fill_end_valid && fill_end_idx == e[4:0] && fill_due[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_owed   <= '0;
      fill_due    <= '0;
      fetch_freed <= 1'b0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (fetch_sent && fetch_idx == e[4:0]) begin
          fill_owed[e] <= 1'b1;
        end
        if (fetch_moved && fetch_moved_idx == e[4:0]) begin
          fill_due[e] <= 1'b1;
        end
        if (fill_ended[e]) begin
          fill_owed[e] <= 1'b0;
          fill_due[e]  <= 1'b0;
        end
      end
      fetch_freed <= |(fill_ended & ~valid);
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      fetch_req <= '0;
      pread_req <= '0;
      pread_out <= '0;
      ctr_valid <= '0;
      pad_req   <= '0;
      pad_out   <= '0;
      pad_valid <= '0;
      hash_busy <= '0;
      hashed    <= '0;
      res_ok    <= '0;
      res_fail  <= '0;
      res_taken <= '0;
      for (int e = 0; e < N; e++) begin
        backoff[e]    <= 3'd0;
        fill_count[e] <= 4'd0;
      end
    end else begin
      for (int e = 0; e < N; e++) begin
        if (backoff[e] != 3'd0) begin
          backoff[e] <= backoff[e] - 3'd1;
        end

        if (fetch_sent && fetch_idx == e[4:0]) begin
          fetch_req[e] <= 1'b0;
        end

        if (pread_sent && pread_idx == e[4:0]) begin
          pread_req[e] <= 1'b0;
          pread_out[e] <= 1'b1;
        end

        if (xi_answer_valid && xi_answer_tag == e[4:0] && valid[e] && pread_out[e]) begin
          pread_out[e] <= 1'b0;
          if (xi_answer_status == ST_OK) begin
            ctr_valid[e] <= 1'b1;
            pad_req[e]   <= 1'b1;
          end else if (xi_answer_status == ST_RETRY) begin
            pread_req[e] <= 1'b1;
            backoff[e]   <= 3'd4;
          end else begin
            res_fail[e] <= 1'b1;
          end
        end

        if (table_pad_sent && table_pad_idx == e[4:0]) begin
          pad_req[e] <= 1'b0;
          pad_out[e] <= 1'b1;
        end

        if (pad_hit[e]) begin
          pad_out[e] <= 1'b0;
          if (hashed[e]) begin
            res_ok[e]   <= pad_match;
            res_fail[e] <= ~pad_match;
          end else begin
            pad_valid[e] <= 1'b1;
          end
        end

        if (fill_write_valid && fill_write_idx == e[4:0]) begin
          fill_count[e] <= {1'b0, fill_write_beat} + 4'd1;
        end

        if (verify_job_take && verify_job_idx == e[4:0]) begin
          hash_busy[e] <= 1'b1;
        end

        if (hash_hit[e]) begin
          hash_busy[e] <= 1'b0;
          if (pad_hit[e]) begin
            pad_valid[e] <= 1'b0;
            res_ok[e]    <= both_match;
            res_fail[e]  <= ~both_match;
          end else if (pad_valid[e]) begin
            res_ok[e]   <= hash_match;
            res_fail[e] <= ~hash_match;
          end else begin
            hashed[e] <= 1'b1;
          end
        end

        if (resolved_take && resolved_idx == e[4:0]) begin
          res_taken[e] <= 1'b1;
        end

        if (release_valid && release_idx == e[4:0]) begin
          valid[e] <= 1'b0;
        end

        if (alloc_valid && alloc_idx == e[4:0]) begin
          valid[e]      <= 1'b1;
          fetch_req[e]  <= 1'b1;
          pread_req[e]  <= 1'b1;
          pread_out[e]  <= 1'b0;
          backoff[e]    <= 3'd0;
          ctr_valid[e]  <= 1'b0;
          pad_req[e]    <= 1'b0;
          pad_out[e]    <= 1'b0;
          pad_valid[e]  <= 1'b0;
          fill_count[e] <= 4'd0;
          hash_busy[e]  <= 1'b0;
          hashed[e]     <= 1'b0;
          res_ok[e]     <= 1'b0;
          res_fail[e]   <= 1'b0;
          res_taken[e]  <= 1'b0;
        end
      end
    end
  end

  // ENTRY DATA
  // Node and way are written into the chosen free entry for every lookup in the decide stage, so
  // that only the valid and request flags wait for the late allocation decision.
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (alloc_early && free_idx == e[4:0] && !valid[e]) begin
        node[e] <= alloc_node;
        way[e]  <= alloc_way;
      end
      if (xi_answer_valid && xi_answer_tag == e[4:0] && pread_out[e] && xi_answer_status == ST_OK) begin
        ctr[e] <= xi_answer_ctr;
      end
      if (pad_hit[e] && !hashed[e]) begin
        pad[e] <= pad_return_data;
      end
      if (hash_hit[e] && !pad_valid[e] && !pad_hit[e]) begin
        pad[e] <= verify_result_diff;
      end
    end
  end

  // ORDERING COMPARE
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      ohit[q] = 1'b0;
      for (int e = 0; e < N; e++) begin
        if (valid[e] && (node[e] == query_in_node[q] || parent_of(node[e]) == query_in_node[q])) begin
          ohit[q] = 1'b1;
        end
      end
      ohit[q] = ohit[q] & query_in_valid[q];
    end
  end

endmodule

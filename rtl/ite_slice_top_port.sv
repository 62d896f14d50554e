// Crossbar, ordering and pad traffic of one slice, registered at the slice edge.
module ite_slice_top_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_id,
  input  logic [27:0]  tree_base,

  // CROSSBAR PORTS
  output logic         xo_req_valid,
  output logic [1:0]   xo_req_type,
  output logic [2:0]   xo_req_dst,
  output logic [25:0]  xo_req_node,
  output logic [4:0]   xo_req_tag,
  output logic         xo_rsp_valid,
  output logic [2:0]   xo_rsp_dst,
  output logic [4:0]   xo_rsp_tag,
  output logic [1:0]   xo_rsp_status,
  output logic [63:0]  xo_rsp_ctr,
  input  logic         xi_req_valid,
  input  logic [1:0]   xi_req_type,
  input  logic [2:0]   xi_req_src,
  input  logic [25:0]  xi_req_node,
  input  logic [4:0]   xi_req_tag,
  input  logic         xi_rsp_valid,
  input  logic [4:0]   xi_rsp_tag,
  input  logic [1:0]   xi_rsp_status,
  input  logic [63:0]  xi_rsp_ctr,

  // ORDERING PORTS
  output logic         ord_evict_valid,
  output logic [25:0]  ord_evict_node,
  input  logic [3:0]   ord_query_valid,
  input  logic [103:0] ord_query_node,
  output logic [3:0]   ord_hit,
  input  logic         ord_grant_valid,
  input  logic         ord_grant_ok,

  // PAD PORTS
  output logic         pad_req_valid,
  output logic [4:0]   pad_req_tag,
  output logic [29:0]  pad_req_addr,
  output logic [63:0]  pad_req_ctr,
  input  logic         pad_req_credit,
  input  logic         pad_rsp_valid,
  input  logic [4:0]   pad_rsp_tag,
  input  logic [63:0]  pad_rsp_data,

  // incoming requests towards the lookup pipeline
  output logic         xi_head_valid,
  output logic [1:0]   xi_head_type,
  output logic [2:0]   xi_head_src,
  output logic [4:0]   xi_head_tag,
  output logic [25:0]  xi_head_node,
  input  logic         xi_head_pop,

  // responses from the lookup pipeline
  input  logic         xo_answer_push,
  input  logic [2:0]   xo_answer_dst,
  input  logic [4:0]   xo_answer_tag,
  input  logic [1:0]   xo_answer_status,
  input  logic [63:0]  xo_answer_ctr,
  output logic [2:0]   xo_answer_used,  // response slots taken or claimed this cycle

  // outgoing request sources
  input  logic         pread_valid,   // parent read for a pending node
  input  logic [4:0]   pread_idx,
  input  logic [25:0]  pread_node,
  output logic         pread_sent,
  input  logic         pupd_valid,    // parent update for an eviction buffer
  input  logic         pupd_read,     // parent read for the walk buffer
  input  logic [2:0]   pupd_idx,
  input  logic [25:0]  pupd_node,
  output logic         pupd_sent,
  input  logic         rebase_valid,  // rebase step
  input  logic [25:0]  rebase_node,
  input  logic [2:0]   rebase_dst,
  output logic         rebase_sent,

  // returned crossbar responses
  output logic         xi_answer_valid,
  output logic [4:0]   xi_answer_tag,
  output logic [1:0]   xi_answer_status,
  output logic [63:0]  xi_answer_ctr,

  // pad request sources
  input  logic         table_pad_valid,     // pending node
  input  logic [4:0]   table_pad_idx,
  input  logic [25:0]  table_pad_node,
  input  logic [63:0]  table_pad_ctr,
  output logic         table_pad_sent,
  input  logic         buffer_pad_valid,    // eviction buffer
  input  logic [1:0]   buffer_pad_idx,
  input  logic [27:0]  buffer_pad_line,
  input  logic [63:0]  buffer_pad_ctr,
  output logic         buffer_pad_sent,
  input  logic         init_request_valid,  // INIT entry
  input  logic [1:0]   init_request_idx,
  input  logic [27:0]  init_request_line,
  output logic         init_request_sent,

  // returned pads
  output logic         pad_return_valid,
  output logic [4:0]   pad_return_tag,
  output logic [63:0]  pad_return_data,

  // ordering query from the eviction unit and its answer
  input  logic         query_out_valid,
  input  logic [25:0]  query_out_node,
  output logic         grant_valid,
  output logic         grant_ok,

  // ordering queries from the top towards the compare units
  output logic [3:0]        query_in_valid,
  output logic [3:0][25:0]  query_in_node,
  input  logic [3:0]        pvt_ohit,
  input  logic [3:0]        buffer_ohit
);

  localparam logic [4:0] TAG_PUPD   = 5'd24;
  localparam logic [4:0] TAG_REBASE = 5'd27;
  localparam logic [4:0] TAG_WALK   = 5'd28;
  localparam logic [4:0] TAG_INIT   = 5'd28;


  // LINE ADDRESS
  // Region offsets and keys never overlap, so a node's line is the tree base plus one operand.
  // The sum is split over two registers, 14 bits each, because a 28-bit carry chain does not
  // fit behind the pickers in one cycle.
  function automatic logic [27:0] offset_of(input logic [25:0] node);
    case (node[25:24])
      2'd0:    offset_of = {6'd0, node[21:0]};
      2'd1:    offset_of = {6'd1, 6'd0, node[17:2]};
      default: offset_of = {6'd1, 6'd1, 6'd0, node[11:2]};
    endcase
  endfunction

  function automatic logic [14:0] line_low(input logic [25:0] node, input logic [27:0] base);
    logic [27:0] offset;
    offset   = offset_of(node);
    line_low = {1'b0, base[13:0]} + {1'b0, offset[13:0]};
  endfunction

  function automatic logic [13:0] line_high(input logic [13:0] offset_high, input logic [27:0] base,
                                            input logic carry);
    line_high = base[27:14] + offset_high + {13'd0, carry};
  endfunction

  function automatic logic [2:0] parent_home(input logic [25:0] node);
    parent_home = (node[25:24] == 2'd2) ? 3'd4 : {1'b0, node[7:6]};
  endfunction

  // INPUT REGISTERS
  logic        xin_valid;
  logic [1:0]  xin_type;
  logic [2:0]  xin_src;
  logic [25:0] xin_node;
  logic [4:0]  xin_tag;
  logic        credit_in;
  logic [3:0]  query_valid_q;
  logic [103:0] query_node_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xin_valid     <= 1'b0;
      xi_answer_valid      <= 1'b0;
      pad_return_valid      <= 1'b0;
      grant_valid      <= 1'b0;
      credit_in     <= 1'b0;
      query_valid_q <= 4'd0;
    end else begin
      xin_valid     <= xi_req_valid;
      xi_answer_valid      <= xi_rsp_valid;
      pad_return_valid      <= pad_rsp_valid;
      grant_valid      <= ord_grant_valid;
      credit_in     <= pad_req_credit;
      query_valid_q <= ord_query_valid;
    end
  end

  always_ff @(posedge clk) begin
    xin_type     <= xi_req_type;
    xin_src      <= xi_req_src;
    xin_node     <= xi_req_node;
    xin_tag      <= xi_req_tag;
    xi_answer_tag       <= xi_rsp_tag;
    xi_answer_status    <= xi_rsp_status;
    xi_answer_ctr       <= xi_rsp_ctr;
    pad_return_tag       <= pad_rsp_tag;
    pad_return_data      <= pad_rsp_data;
    grant_ok        <= ord_grant_ok;
    query_node_q <= ord_query_node;
  end

  // INCOMING REQUEST FIFO
  // Two entries. A request that finds both taken is answered RETRY at once, so the crossbar
  // input never stalls.
  logic [1:0][35:0] xi_fifo_data;
  logic [1:0]       xi_fifo_count;
  logic             xi_fifo_full;
  logic             xi_fifo_push;
  logic             xi_bounce;

  assign xi_fifo_full = (xi_fifo_count == 2'd2);
  assign xi_fifo_push = xin_valid & ~xi_fifo_full;
  assign xi_bounce    = xin_valid & xi_fifo_full;

  assign xi_head_valid = (xi_fifo_count != 2'd0);
  assign {xi_head_type, xi_head_src, xi_head_tag, xi_head_node} = xi_fifo_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xi_fifo_count <= 2'd0;
    end else begin
      xi_fifo_count <= xi_fifo_count + {1'b0, xi_fifo_push} - {1'b0, xi_head_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (xi_head_pop) begin
      xi_fifo_data[0] <= xi_fifo_data[1];
    end
    if (xi_fifo_push) begin
      if (xi_fifo_count == 2'd0 || (xi_fifo_count == 2'd1 && xi_head_pop)) begin
        xi_fifo_data[0] <= {xin_type, xin_src, xin_tag, xin_node};
      end else begin
        xi_fifo_data[1] <= {xin_type, xin_src, xin_tag, xin_node};
      end
    end
  end

  // CROSSBAR RESPONSE FIFO
  // Four entries with two write ports (pipeline answer and immediate RETRY), popped in every cycle
  // that holds an entry. Requests in the input FIFO and the pipeline (at most three) and answers
  // here add up to at most six, since they grow only in a cycle that pops nothing, so a cycle with
  // both writes starts with at most three entries and the FIFO never overflows.
  // An immediate RETRY names the request's node in its counter field, as a REBASE answer must.
  logic [3:0][73:0] xo_fifo_data;
  logic [1:0]       xo_fifo_rd;
  logic [1:0]       xo_fifo_wr;
  logic [2:0]       xo_fifo_count;
  logic             xo_fifo_pop;
  logic [1:0]       xo_fifo_nwr;

  assign xo_fifo_pop    = (xo_fifo_count != 3'd0);
  assign xo_fifo_nwr    = {1'b0, xo_answer_push} + {1'b0, xi_bounce};
  assign xo_answer_used = xo_fifo_count + {2'd0, xi_bounce};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_fifo_rd    <= 2'd0;
      xo_fifo_wr    <= 2'd0;
      xo_fifo_count <= 3'd0;
    end else begin
      xo_fifo_rd    <= xo_fifo_rd + {1'b0, xo_fifo_pop};
      xo_fifo_wr    <= xo_fifo_wr + xo_fifo_nwr;
      xo_fifo_count <= xo_fifo_count + {1'b0, xo_fifo_nwr} - {2'd0, xo_fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (xo_answer_push) begin
      xo_fifo_data[xo_fifo_wr] <= {xo_answer_dst, xo_answer_tag, xo_answer_status, xo_answer_ctr};
    end
    if (xi_bounce) begin
      xo_fifo_data[xo_fifo_wr + {1'b0, xo_answer_push}] <= {xin_src, xin_tag, 2'd1, 38'd0, xin_node};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_rsp_valid <= 1'b0;
    end else begin
      xo_rsp_valid <= xo_fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (xo_fifo_pop) begin
      {xo_rsp_dst, xo_rsp_tag, xo_rsp_status, xo_rsp_ctr} <= xo_fifo_data[xo_fifo_rd];
    end
  end

  // OUTGOING REQUEST ARBITER
  logic [3:0] xo_outstanding;
  logic       xo_room;
  logic       xo_send;

  assign xo_room     = (xo_outstanding < 4'd8);
  assign pupd_sent   = xo_room & pupd_valid;
  assign rebase_sent = xo_room & ~pupd_valid & rebase_valid;
  assign pread_sent  = xo_room & ~pupd_valid & ~rebase_valid & pread_valid;
  assign xo_send     = pupd_sent | rebase_sent | pread_sent;

  // Buffers 0 to 2 use tags 24 to 26, the walk buffer (3) tag 28, and the extra leaf buffers 4 to 6
  // tags 29 to 31.
  logic [4:0] pupd_tag;

  always_comb begin
    if (pupd_idx == 3'd3) begin
      pupd_tag = TAG_WALK;
    end else if (pupd_idx[2]) begin
      pupd_tag = TAG_PUPD + 5'd1 + {2'd0, pupd_idx};
    end else begin
      pupd_tag = TAG_PUPD + {2'd0, pupd_idx};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_outstanding <= 4'd0;
      xo_req_valid   <= 1'b0;
    end else begin
      xo_outstanding <= xo_outstanding + {3'd0, xo_send} - {3'd0, xi_answer_valid};
      xo_req_valid   <= xo_send;
    end
  end

  always_ff @(posedge clk) begin
    if (pupd_sent) begin
      xo_req_type <= pupd_read ? 2'd0 : 2'd1;
      xo_req_dst  <= parent_home(pupd_node);
      xo_req_node <= pupd_node;
      xo_req_tag  <= pupd_tag;
    end else if (rebase_sent) begin
      xo_req_type <= 2'd2;
      xo_req_dst  <= rebase_dst;
      xo_req_node <= rebase_node;
      xo_req_tag  <= TAG_REBASE;
    end else if (pread_sent) begin
      xo_req_type <= 2'd0;
      xo_req_dst  <= parent_home(pread_node);
      xo_req_node <= pread_node;
      xo_req_tag  <= pread_idx;
    end
  end

  // PENDING NODE PAD STAGING
  // A table entry's pad request waits here for one cycle while the low half of its line is added.
  logic        pad_stage_valid;
  logic [4:0]  pad_stage_idx;
  logic [63:0] pad_stage_ctr;
  logic [14:0] pad_stage_low;
  logic [13:0] pad_stage_high;
  logic        pad_stage_send;

  assign table_pad_sent = table_pad_valid & (~pad_stage_valid | pad_stage_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_stage_valid <= 1'b0;
    end else begin
      pad_stage_valid <= table_pad_sent | (pad_stage_valid & ~pad_stage_send);
    end
  end

  always_ff @(posedge clk) begin
    if (table_pad_sent) begin
      pad_stage_idx  <= table_pad_idx;
      pad_stage_ctr  <= table_pad_ctr;
      pad_stage_low  <= line_low(table_pad_node, tree_base);
      pad_stage_high <= 14'(offset_of(table_pad_node) >> 14);
    end
  end

  // PAD REQUEST ARBITER
  logic [1:0]  credits;
  logic        pad_send;
  logic [27:0] pad_line;

  assign buffer_pad_sent   = (credits != 2'd0) & buffer_pad_valid;
  assign pad_stage_send    = (credits != 2'd0) & ~buffer_pad_valid & pad_stage_valid;
  assign init_request_sent = (credits != 2'd0) & ~buffer_pad_valid & ~pad_stage_valid & init_request_valid;
  assign pad_send          = buffer_pad_sent | pad_stage_send | init_request_sent;

  always_comb begin
    pad_line = init_request_line;
    if (buffer_pad_valid) begin
      pad_line = buffer_pad_line;
    end else if (pad_stage_valid) begin
      pad_line = {line_high(pad_stage_high, tree_base, pad_stage_low[14]), pad_stage_low[13:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits       <= 2'd2;
      pad_req_valid <= 1'b0;
    end else begin
      credits       <= credits + {1'b0, credit_in} - {1'b0, pad_send};
      pad_req_valid <= pad_send;
    end
  end

  always_ff @(posedge clk) begin
    if (pad_send) begin
      pad_req_addr <= {slice_id, pad_line};
    end
    if (buffer_pad_sent) begin
      pad_req_tag <= TAG_PUPD + {3'd0, buffer_pad_idx};
      pad_req_ctr <= buffer_pad_ctr;
    end else if (pad_stage_send) begin
      pad_req_tag <= pad_stage_idx;
      pad_req_ctr <= pad_stage_ctr;
    end else if (init_request_sent) begin
      pad_req_tag <= TAG_INIT + {3'd0, init_request_idx};
      pad_req_ctr <= 64'd0;
    end
  end

  // ORDERING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_evict_valid <= 1'b0;
      ord_hit         <= 4'd0;
    end else begin
      ord_evict_valid <= query_out_valid;
      ord_hit         <= query_valid_q & (pvt_ohit | buffer_ohit);
    end
  end

  always_ff @(posedge clk) begin
    if (query_out_valid) begin
      ord_evict_node <= query_out_node;
    end
  end

  assign query_in_valid = query_valid_q;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      query_in_node[q] = query_node_q[26*q +: 26];
    end
  end

endmodule

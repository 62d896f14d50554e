// Pad link arbitration between the slices, the root refresh and the hash key fetch.
module ite_top_pad_port (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [7:0]       key_index,

  // slice requests
  input  logic [3:0]       slice_valid,
  input  logic [3:0][4:0]  slice_tag,
  input  logic [3:0][29:0] slice_addr,
  input  logic [3:0][63:0] slice_ctr,
  output logic [3:0]       slice_credit,

  // refresh and key fetch requests
  input  logic             refresh_valid,
  input  logic [29:0]      refresh_addr,
  input  logic [63:0]      refresh_ctr,
  output logic             refresh_taken,
  input  logic             key_valid,
  output logic             key_taken,

  // pad link
  output logic             pad_req_valid,
  input  logic             pad_req_ready,
  output logic [7:0]       pad_req_id,
  output logic [7:0]       pad_req_key,
  output logic [29:0]      pad_req_addr,
  output logic [63:0]      pad_req_ctr,
  input  logic             pad_rsp_valid,
  input  logic [7:0]       pad_rsp_id,
  input  logic [63:0]      pad_rsp_data,

  // routed responses
  output logic [3:0]       slice_rsp_valid,
  output logic [4:0]       rsp_tag,
  output logic [63:0]      rsp_data,
  output logic             refresh_rsp_valid,
  output logic             key_rsp_valid
);

  localparam int REQUEST = 99;    // tag, pad address, counter

  logic [3:0][REQUEST-1:0]      incoming;
  logic [3:0][REQUEST-1:0]      queue_head;
  logic [3:0][REQUEST-1:0]      queue_next;
  logic [3:0][1:0]              queue_count;
  logic [3:0]                   head_write;
  logic [3:0]                   head_shift;
  logic [3:0]                   head_hold;
  logic [3:0]                   next_write;
  logic [5:0]                   head_valid;
  logic [5:0][REQUEST-1:0]      head;
  logic [5:0]                   grant;
  logic [5:0]                   pop;
  logic                         load;
  logic [2:0]                   grant_source;
  logic [REQUEST-1:0]           grant_request;
  logic [1:0]                   link_valid;
  logic [1:0][109:0]            link_entry;   // id, key, pad address, counter
  logic                         link_write;   // the entry that the next grant fills
  logic                         link_read;    // the entry on the link
  logic                         link_transfer;
  logic                         response_valid;
  logic [7:0]                   response_id;
  logic                         response_pending;
  logic                         sent_valid;
  logic [7:0]                   sent_id;
  logic [127:0]                 slice_pending;  // by {slice, tag}
  logic                         refresh_pending;
  logic                         key_pending;

  // SLICE QUEUES
  // Two entries per slice match the two credits that a slice starts with. The head entry is the
  // one offered to the link, and the second entry moves into it on a pop. The second entry takes
  // every request that arrives while the queue is not empty, whatever the grant, so the
  // round-robin does not drive its 396 enables. With one entry and a pop, the copy it takes is
  // never read, and a full queue gets no request because its slice has no credit left.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      incoming[s] = {slice_tag[s], slice_addr[s], slice_ctr[s]};
      head_write[s] = slice_valid[s] & ((queue_count[s] == 2'd0) | ((queue_count[s] == 2'd1) & pop[s]));
      head_shift[s] = pop[s] & ~head_write[s];
      head_hold[s] = ~pop[s] & ~head_write[s];
      next_write[s] = slice_valid[s] & (queue_count[s] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      queue_head[s] <= ({REQUEST{head_write[s]}} & incoming[s])
                     | ({REQUEST{head_shift[s]}} & queue_next[s])
                     | ({REQUEST{head_hold[s]}} & queue_head[s]);
      queue_next[s] <= ({REQUEST{next_write[s]}} & incoming[s]) | ({REQUEST{~next_write[s]}} & queue_next[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        queue_count[s] <= queue_count[s] + 2'(slice_valid[s]) - 2'(pop[s]);
      end
    end
  end

  // SOURCE HEADS
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_valid[s] = queue_count[s] != 2'd0;
      head[s] = queue_head[s];
    end
    head_valid[4] = refresh_valid;
    head[4] = {5'd0, refresh_addr, refresh_ctr};
    head_valid[5] = key_valid;
    head[5] = {5'd0, 30'h3fff_ffff, 64'd0};
  end

  // ARBITRATION
  assign load = link_valid != 2'b11;
  assign pop = {6{load}} & grant;
  assign refresh_taken = pop[4];
  assign key_taken = pop[5];

  ite_top_arbiter #(.N(6)) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (head_valid),
    .advance (load),
    .grant   (grant)
  );

  always_comb begin
    grant_source = '0;
    grant_request = '0;
    for (int s = 0; s < 6; s++) begin
      grant_source = grant_source | ({3{pop[s]}} & 3'(s));
      grant_request = grant_request | ({REQUEST{pop[s]}} & head[s]);
    end
  end

  // LINK QUEUE
  // Two entries stand between the grant and the link, so that pad_req_ready moves only the queue's
  // valid bits, its read pointer and the credits. A grant fills the free entry while the other one
  // waits on the link, and the link keeps its entry until it transfers.
  assign link_transfer = pad_req_valid & pad_req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= '0;
      link_write <= 1'b0;
      link_read <= 1'b0;
    end else begin
      if (pop != '0) begin
        link_valid[link_write] <= 1'b1;
        link_write <= ~link_write;
      end
      if (link_transfer) begin
        link_valid[link_read] <= 1'b0;
        link_read <= ~link_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop != '0) begin
      link_entry[link_write] <= {grant_source, grant_request[98:94], key_index,
                                 grant_request[93:0]};
    end
  end

  assign pad_req_valid = link_valid[link_read];
  assign {pad_req_id, pad_req_key, pad_req_addr, pad_req_ctr} = link_entry[link_read];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_credit <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        slice_credit[s] <= link_transfer & (pad_req_id[7:5] == 3'(s));
      end
    end
  end

  // PENDING IDS
  // An id is pending from the transfer of its request until its response. The transfer is
  // registered first, so that pad_req_ready still moves only the link queue and the credits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= link_transfer;
    end
  end

  always_ff @(posedge clk) begin
    sent_id <= pad_req_id;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_pending   <= '0;
      refresh_pending <= 1'b0;
      key_pending     <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 32; t++) begin
          if (sent_valid && sent_id == {3'(s), 5'(t)}) begin
            slice_pending[32*s + t] <= 1'b1;
          end else if (slice_rsp_valid[s] && response_id[4:0] == 5'(t)) begin
            slice_pending[32*s + t] <= 1'b0;
          end
        end
      end
      if (sent_valid && sent_id == 8'h80) begin
        refresh_pending <= 1'b1;
      end else if (refresh_rsp_valid) begin
        refresh_pending <= 1'b0;
      end
      if (sent_valid && sent_id == 8'ha0) begin
        key_pending <= 1'b1;
      end else if (key_rsp_valid) begin
        key_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    response_pending = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (response_id[7:5] == 3'(s)) begin
        response_pending = slice_pending[{response_id[6:5], response_id[4:0]}];
      end
    end
    if (response_id == 8'h80) begin
      response_pending = refresh_pending;
    end
    if (response_id == 8'ha0) begin
      response_pending = key_pending;
    end
  end

  // RESPONSE ROUTING
  // A response whose id is not pending is dropped.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= pad_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_id <= pad_rsp_id;
    rsp_data <= pad_rsp_data;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_rsp_valid[s] = response_valid & response_pending & (response_id[7:5] == 3'(s));
    end
  end

  assign rsp_tag = response_id[4:0];
  assign refresh_rsp_valid = response_valid & response_pending & (response_id == 8'h80);
  assign key_rsp_valid = response_valid & response_pending & (response_id == 8'ha0);

endmodule

// Operand sequencer in front of the slice's hash unit, for verifications and evictions.
module ite_slice_hash_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cfg_hkey,
  input  logic         cfg_hkey_valid,
  input  logic         inject,

  // verification jobs
  input  logic         verify_job_valid,
  input  logic [4:0]   verify_job_idx,
  input  logic [7:0]   verify_job_row,
  output logic         verify_job_take,
  output logic [4:0]   written_idx,
  input  logic [3:0]   written_count,
  output logic [4:0]   ctr_read_idx,
  input  logic [63:0]  ctr_read_value,
  output logic         verify_result_valid,
  output logic [4:0]   verify_result_idx,
  output logic [63:0]  verify_result_diff,

  // eviction jobs
  input  logic         evict_job_valid,
  input  logic [2:0]   evict_job_idx,
  output logic         evict_job_take,
  output logic [7:0][2:0] buffer_read_idx,
  output logic [2:0]   buffer_read_k,
  input  logic [63:0]  buffer_read_data,
  input  logic [7:0]   buffer_read_par,
  input  logic [63:0]  buffer_read_ctr,
  output logic         evict_result_valid,
  output logic [2:0]   evict_result_idx,
  output logic [63:0]  evict_result_value,
  output logic [7:0]   evict_result_par,

  // node macro reads
  output logic         hash_read_req,
  output logic [2:0]   hash_read_k,
  output logic [7:0]   hash_read_row,
  input  logic         hash_read_gnt,
  input  logic [63:0]  hash_read_data,

  output logic         alarm_hash,
  output logic         alarm_buf
);

  function automatic logic [7:0] parity8(input logic [63:0] word);
    for (int b = 0; b < 8; b++) begin
      parity8[b] = ^word[8*b +: 8];
    end
  endfunction

  // HASH KEY
  // The key is copied first and announced to the hash unit one cycle later, when it is stable.
  logic [63:0] hkey;
  logic        hkey_loaded;
  logic        hkey_change;
  logic        hkey_load;
  logic        hkey_ready;

  assign hkey_change = cfg_hkey_valid & (~hkey_loaded | (cfg_hkey != hkey));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hkey_loaded <= 1'b0;
      hkey_load   <= 1'b0;
    end else begin
      hkey_load <= hkey_change;
      if (hkey_change) begin
        hkey_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hkey_change) begin
      hkey <= cfg_hkey;
    end
  end

  // JOB REGISTER
  logic       job_active;
  logic       job_evict;
  logic [4:0] job_idx;
  logic [7:0] job_row;
  logic [2:0] job_k;
  logic       step_go;
  logic       job_free;
  logic       pick_evict;
  logic       evict_turn;

  assign written_idx   = job_idx;
  assign hash_read_req = job_active & ~job_evict & (written_count > {1'b0, job_k});
  assign hash_read_k   = job_k;
  assign hash_read_row = job_row;
  assign step_go       = job_active & (job_evict | hash_read_gnt);
  assign job_free      = ~job_active | (step_go & (job_k == 3'd7));

  assign pick_evict      = evict_job_valid & (evict_turn | ~verify_job_valid);
  assign evict_job_take  = job_free & hkey_ready & pick_evict;
  assign verify_job_take = job_free & hkey_ready & verify_job_valid & ~pick_evict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      evict_turn <= 1'b0;
    end else begin
      if (step_go && job_k == 3'd7) begin
        job_active <= 1'b0;
      end
      if (evict_job_take || verify_job_take) begin
        job_active <= 1'b1;
        evict_turn <= ~evict_job_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_go) begin
      job_k <= job_k + 3'd1;
    end
    if (evict_job_take) begin
      job_evict <= 1'b1;
      job_idx   <= {2'd0, evict_job_idx};
      job_k     <= 3'd0;
    end else if (verify_job_take) begin
      job_evict <= 1'b0;
      job_idx   <= verify_job_idx;
      job_row   <= verify_job_row;
      job_k     <= 3'd0;
    end
  end

  // READ STAGE
  logic            rd_valid;
  logic            rd_evict;
  logic [4:0]      rd_idx;
  logic [2:0]      rd_k;
  logic [7:0][2:0] rd_buffer;  // buffer index, one copy per byte lane

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= step_go;
    end
  end

  always_ff @(posedge clk) begin
    if (step_go) begin
      rd_evict <= job_evict;
      rd_k     <= job_k;
    end
  end

  // The buffer index selects among about 2,000 mux inputs in the eviction unit, so it is
  // registered once per byte lane, apart from the entry index. keep holds all nine registers
  // apart, because synthesis merges equal registers.
  (* keep *) always_ff @(posedge clk) begin
    if (step_go) begin
      rd_idx <= job_idx;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rd_buffer
    (* keep *) always_ff @(posedge clk) begin
      if (step_go) begin
        rd_buffer[lane] <= job_idx[2:0];
      end
    end
  end

  assign buffer_read_idx = rd_buffer;
  assign buffer_read_k   = rd_k;
  assign ctr_read_idx    = rd_idx;

  // OPERAND REGISTER
  // Parity of a node word is made here from the macro output and travels into the hash unit.
  logic        op_valid;
  logic        op_first;
  logic        op_last;
  logic [63:0] op_data;
  logic [7:0]  op_parity;
  logic        op_evict;
  logic [4:0]  op_idx;
  logic [63:0] mac;
  logic [63:0] word;
  logic [7:0]  word_par;
  logic [63:0] parent_ctr;

  assign word       = rd_evict ? buffer_read_data : hash_read_data;
  assign word_par   = rd_evict ? buffer_read_par : parity8(hash_read_data);
  assign parent_ctr = rd_evict ? buffer_read_ctr : ctr_read_value;

  // A buffer word is checked in the operand register, a cycle after its read, so that the wide
  // buffer read mux ends at a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid  <= 1'b0;
      alarm_buf <= 1'b0;
    end else begin
      op_valid  <= rd_valid;
      alarm_buf <= op_valid & op_evict & ~op_last & (parity8(op_data) != op_parity);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      op_first  <= (rd_k == 3'd0);
      op_last   <= (rd_k == 3'd7);
      op_data   <= (rd_k == 3'd7) ? parent_ctr : word;
      op_parity <= (rd_k == 3'd7) ? parity8(parent_ctr) : word_par;
      op_evict  <= rd_evict;
      op_idx    <= rd_idx;
    end
    if (rd_valid && !rd_evict && rd_k == 3'd7) begin
      mac <= hash_read_data;
    end
  end

  // HASH UNIT
  logic        result_valid;
  logic [63:0] result;
  logic [7:0]  result_parity;
  logic        parity_error;
  logic        res_evict;
  logic [4:0]  res_idx;

  ite_hash_unit u_hash (
    .clk           (clk),
    .rst_n         (rst_n),
    .hkey          (hkey),
    .hkey_load     (hkey_load),
    .hkey_ready    (hkey_ready),
    .op_valid      (op_valid),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_data       (op_data),
    .op_parity     (op_parity),
    .inject        (inject),
    .result_valid  (result_valid),
    .result        (result),
    .result_parity (result_parity),
    .parity_error  (parity_error)
  );

  always_ff @(posedge clk) begin
    if (op_valid && op_last) begin
      res_evict <= op_evict;
      res_idx   <= op_idx;
    end
  end

  // RESULTS
  assign verify_result_valid = result_valid & ~res_evict;
  assign verify_result_idx   = res_idx;
  assign verify_result_diff  = result ^ mac;
  assign evict_result_valid  = result_valid & res_evict;
  assign evict_result_idx    = res_idx[2:0];
  assign evict_result_value  = result;
  assign evict_result_par    = result_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_hash <= 1'b0;
    end else begin
      alarm_hash <= parity_error;
    end
  end

endmodule

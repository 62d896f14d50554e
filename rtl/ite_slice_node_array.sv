// Node data in eight 256x64 macros, node register and write-back register.
module ite_slice_node_array (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // compare stage
  input  logic              lookup_reserve,    // a lookup owns every macro this cycle
  input  logic [7:0]        lookup_row,
  input  logic              fill_write_valid,  // FILL beat write
  input  logic [2:0]        fill_write_beat,
  input  logic [7:0]        fill_write_row,
  input  logic [63:0]       fill_write_data,

  // decide stage
  input  logic              p3_rd,
  input  logic [7:0]        p3_row,
  input  logic [5:0]        p3_slot,
  input  logic              inject,

  // update stage
  input  logic [7:0]        p4_row,
  input  logic [5:0]        p4_slot,
  output logic [6:0][63:0]  eff_words,
  output logic [6:0][7:0]   eff_par,
  output logic [5:0]        eff_minor,   // minor of the slot in eff_words
  output logic [63:0]       major_next,  // major plus one, for an overflow
  output logic              node_par_err,
  input  logic              wb_capture,  // the update stage may write back
  input  logic              wb_load,
  input  logic [6:0][63:0]  wb_words,
  input  logic [5:0]        wb_minor,    // new minor of the updated slot
  input  logic              wb_overflow,

  // hash reads
  input  logic              hash_read_req,
  input  logic [2:0]        hash_read_k,
  input  logic [7:0]        hash_read_row,
  output logic              hash_read_gnt,
  output logic [63:0]       hash_read_data
);

  function automatic logic [7:0] parity8(input logic [63:0] word);
    for (int b = 0; b < 8; b++) begin
      parity8[b] = ^word[8*b +: 8];
    end
  endfunction

  logic [7:0]        macro_ce;
  logic [7:0]        macro_we;
  logic [7:0][7:0]   macro_addr;
  logic [7:0][63:0]  macro_wdata;
  logic [7:0][63:0]  macro_rdata;

  logic              wb_valid;
  logic [7:0]        wb_row;
  logic [6:0][63:0]  wb_data;
  logic [6:0][7:0]   wb_par;
  logic [5:0]        wb_slot;
  logic [5:0]        wb_slot_minor;
  logic              wb_cleared;

  function automatic logic [5:0] minor_of(input logic [6:0][63:0] words, input logic [5:0] slot);
    logic [383:0] field;
    field    = {words[6], words[5], words[4], words[3], words[2], words[1]};
    minor_of = 6'd0;
    for (int s = 0; s < 64; s++) begin
      minor_of = minor_of | (field[6*s +: 6] & {6{slot == s[5:0]}});
    end
  endfunction

  // Parity of the write-back words is made where it is used, off the update stage path.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      wb_par[k] = parity8(wb_data[k]);
    end
  end

  // MACRO PORT SCHEDULE
  // The pipeline head keeps lookups, FILL writes and write-backs apart, so only the hash read
  // has to yield here.
  assign hash_read_gnt = hash_read_req & ~lookup_reserve
                       & ~(fill_write_valid && fill_write_beat == hash_read_k)
                       & ~(wb_valid && hash_read_k != 3'd7);

  // Write enable and write data come from registers only. A lookup never shares its cycle with a
  // write, so every lookup reads the macros whether or not it needs the node, and the late lookup
  // decision drives only the way bits of the address.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      macro_we[k]    = (fill_write_valid && fill_write_beat == k[2:0]) || (wb_valid && k != 7);
      macro_wdata[k] = (wb_valid && k != 7) ? wb_data[k % 7] : fill_write_data;
      macro_ce[k]    = lookup_reserve || macro_we[k] || (hash_read_gnt && hash_read_k == k[2:0]);
      if (lookup_reserve) begin
        macro_addr[k] = lookup_row;
      end else if (fill_write_valid && fill_write_beat == k[2:0]) begin
        macro_addr[k] = fill_write_row;
      end else if (wb_valid && k != 7) begin
        macro_addr[k] = wb_row;
      end else begin
        macro_addr[k] = hash_read_row;
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_macro
    ite_sram_256x64 u_word (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[k]),
      .we      (macro_we[k]),
      .addr    (macro_addr[k]),
      .wdata   (macro_wdata[k]),
      .rdata   (macro_rdata[k])
    );
  end

  // HASH READ DATA
  logic [2:0] read_word_k;

  always_ff @(posedge clk) begin
    if (hash_read_gnt) begin
      read_word_k <= hash_read_k;
    end
  end

  assign hash_read_data = macro_rdata[read_word_k];

  // NODE REGISTER
  // Parity is made from the macro output, then the injected fault is applied, so the check
  // in the next stage sees it.
  logic              inject_pending;
  logic [7:0][63:0]  node_data;
  logic [7:0][7:0]   node_par;
  logic              fwd_load;
  logic [6:0][63:0]  load_words;
  logic [5:0]        node_minor;
  logic [31:0]       node_low_next;
  logic              node_low_carry;
  logic [31:0]       node_high_next;

  // The write-back register at the node register load holds the update made in the update stage one
  // cycle earlier, so its set is compared with the lookup's set one cycle ahead, from registers, and
  // only the way bits are compared at the load.
  logic load_set_match;

  always_ff @(posedge clk) begin
    load_set_match <= (lookup_row[7:2] == p4_row[7:2]);
  end

  assign fwd_load = wb_valid & load_set_match & (wb_row[1:0] == p3_row[1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
    end else if (inject) begin
      inject_pending <= 1'b1;
    end else if (p3_rd) begin
      inject_pending <= 1'b0;
    end
  end

  // The slot's minor is picked here, in the cycle of the macro read, so the update stage starts
  // from it.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      load_words[k] = fwd_load ? wb_data[k] : macro_rdata[k];
    end
  end

  // MAJOR INCREMENT
  // Both halves are incremented apart at the macro read and the carry of the low half picks the
  // high half, so the node register drives the answer through one mux and no carry chain. When the
  // update one ahead is forwarded, it either left the major alone or cleared every minor, and then
  // this update cannot overflow, so the major loaded into the node register is the one to increment.
  always_ff @(posedge clk) begin
    if (p3_rd) begin
      node_low_next  <= load_words[0][31:0] + 32'd1;
      node_low_carry <= &load_words[0][31:0];
      node_high_next <= load_words[0][63:32] + 32'd1;
    end
  end

  assign major_next = {node_low_carry ? node_high_next : node_data[0][63:32], node_low_next};

  always_ff @(posedge clk) begin
    if (p3_rd) begin
      node_minor <= minor_of(load_words, p3_slot);
      for (int k = 0; k < 8; k++) begin
        if (fwd_load && k != 7) begin
          node_data[k] <= wb_data[k % 7];
          node_par[k]  <= wb_par[k % 7];
        end else begin
          node_data[k] <= macro_rdata[k];
          node_par[k]  <= parity8(macro_rdata[k]);
        end
      end
      if (inject_pending && !(fwd_load)) begin
        node_data[0][0] <= ~macro_rdata[0][0];
      end else if (inject_pending) begin
        node_data[0][0] <= ~wb_data[0][0];
      end
    end
  end

  // PARITY CHECK
  // Each byte is checked with its parity bit as one nine-input XOR, each word ORs its eight byte
  // checks beside its macro, and the eight word checks are ORed last. keep holds these levels,
  // because synthesis sees no wire and would otherwise chain the 64-input OR.
  (* keep *) logic [7:0][7:0] node_byte_err;
  (* keep *) logic [7:0]      node_word_err;

  for (genvar k = 0; k < 8; k++) begin : g_word_check
    for (genvar b = 0; b < 8; b++) begin : g_byte_check
      assign node_byte_err[k][b] = ^{node_data[k][8*b +: 8], node_par[k][b]};
    end
    assign node_word_err[k] = |node_byte_err[k];
  end

  assign node_par_err = |node_word_err;

  // UPDATE STAGE FORWARDING
  // The select is kept in one register per word and one for the minor, so that each copy drives
  // only its own word and parity muxes. keep stops synthesis from merging the copies back into one.
  logic [7:0] fwd_update;
  logic       fwd_update_next;
  logic       update_row_match;

  // The row of the decide stage becomes that of the update stage at the next edge, so their
  // compare is made one cycle ahead from the rows that load them, and wb_load meets it at one gate.
  always_ff @(posedge clk) begin
    update_row_match <= (lookup_row == p3_row);
  end

  assign fwd_update_next = wb_load & update_row_match;

  for (genvar c = 0; c < 8; c++) begin : g_fwd_copy
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        fwd_update[c] <= 1'b0;
      end else begin
        fwd_update[c] <= fwd_update_next;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      eff_words[k] = fwd_update[k] ? wb_data[k] : node_data[k];
      eff_par[k]   = fwd_update[k] ? wb_par[k] : node_par[k];
    end
  end

  // The update one ahead changed only its own slot, or cleared every minor, so the minor picked
  // at the decide stage stays right for any other slot.
  always_comb begin
    eff_minor = node_minor;
    if (fwd_update[7] && wb_cleared) begin
      eff_minor = 6'd0;
    end else if (fwd_update[7] && wb_slot == p4_slot) begin
      eff_minor = wb_slot_minor;
    end
  end

  // WRITE-BACK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wb_load;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_capture) begin
      wb_row        <= p4_row;
      wb_data       <= wb_words;
      wb_slot       <= p4_slot;
      wb_slot_minor <= wb_minor;
      wb_cleared    <= wb_overflow;
    end
  end

endmodule

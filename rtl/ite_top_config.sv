// Configuration packets from channel 0 and the hash key fetch.
module ite_top_config (
  input  logic        clk,
  input  logic        reset_n,

  // CFG beat registered at channel 0's port
  input  logic        beat_valid,
  input  logic [3:0]  beat_register,  // one-hot tree base, key index, batch size, error injection
  input  logic [27:0] beat_data,
  input  logic        init_taken,     // an INIT beat was registered at any channel's port
  output logic        key_hold,       // keep channel 0 closed: a key fetch starts or is awaited

  // hash key fetch on the pad link
  output logic        key_request,
  input  logic        key_request_taken,
  input  logic        key_response,
  input  logic [63:0] key_data,

  // settings
  output logic [27:0] tree_base,
  output logic [7:0]  key_index,
  output logic [7:0]  batch_size,
  output logic [63:0] hkey,
  output logic        hkey_load,
  output logic [3:0]  inject_node,
  output logic [3:0]  inject_hash,
  output logic        inject_pinned
);

  logic        init_seen;
  logic        packet_valid;
  logic        packet_open;      // taken before the first INIT
  logic [3:0]  packet_register;  // one-hot tree base, key index, batch size, error injection
  logic [27:0] packet_data;
  logic        key_wait;
  logic        key_pending;      // the hash key is still awaited in the next cycle
  logic        key_start;
  logic        reset_load;

  // PACKET REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_seen <= 1'b0;
      packet_valid <= 1'b0;
    end else begin
      init_seen <= init_seen | init_taken;
      packet_valid <= beat_valid;
    end
  end

  // The beat and the INIT beats are registered at their ports alike, so a CFG beat sees the INITs
  // of earlier cycles only.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      packet_open <= ~init_seen;
      packet_data <= beat_data;
      packet_register <= beat_register;
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tree_base <= '0;
      key_index <= '0;
      batch_size <= '0;
    end else if (packet_valid) begin
      if (packet_register[0] && packet_open) begin
        tree_base <= packet_data;
      end
      if (packet_register[1] && packet_open) begin
        key_index <= packet_data[7:0];
      end
      if (packet_register[2]) begin
        batch_size <= packet_data[7:0];
      end
    end
  end

  // ERROR INJECTION PULSES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_node <= '0;
      inject_hash <= '0;
      inject_pinned <= 1'b0;
    end else begin
      inject_node <= {4{packet_valid & packet_register[3]}} & packet_data[3:0];
      inject_hash <= {4{packet_valid & packet_register[3]}} & packet_data[7:4];
      inject_pinned <= packet_valid & packet_register[3] & packet_data[8];
    end
  end

  // HASH KEY FETCH
  assign key_start = packet_valid & packet_register[1] & packet_open;
  assign key_pending = key_start | (key_wait & ~key_response);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_request <= 1'b0;
      key_wait <= 1'b0;
    end else begin
      if (key_start) begin
        key_request <= 1'b1;
      end else if (key_request_taken) begin
        key_request <= 1'b0;
      end
      key_wait <= key_pending;
    end
  end

  // CHANNEL 0 HOLD
  // Channel 0's gate is at the far end of the die, so it takes the key wait from a register. The
  // register sees the start of a key fetch one cycle ahead, from the beat, and the key's arrival one
  // cycle late, which keeps ready low for one more cycle after H arrives.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_hold <= 1'b0;
    end else begin
      key_hold <= (beat_valid & beat_register[1] & ~init_seen) | key_pending;
    end
  end

  // The hash units are loaded once after reset with the zero key, so that their parity
  // prediction rows are valid even if no key index is ever configured.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hkey <= '0;
      hkey_load <= 1'b0;
      reset_load <= 1'b1;
    end else begin
      if (key_wait && key_response) begin
        hkey <= key_data;
      end
      hkey_load <= reset_load | (key_wait & key_response);
      reset_load <= 1'b0;
    end
  end

endmodule

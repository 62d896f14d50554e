// Ready and valid gate at one channel's port, with that channel's INIT beats registered there.
module ite_top_channel_gate (
  input  logic       clk,
  input  logic       reset_sync_n,  // core reset synchronizer output
  input  logic       links_open,    // every slice and the pinned store are out of their clear
  input  logic       stop,          // keep the link closed in the next cycle
  input  logic       req_valid,
  input  logic [2:0] req_op,
  input  logic       slice_ready,
  output logic       req_ready,
  output logic       open,          // the slice may see the port's valid
  output logic       init_beat,
  output logic       port_reset_n   // this port's copy of the core reset
);

  // PORT RESET
  // The port is 300 um from the synchronizer, so it takes the synchronizer output into a register of
  // its own. That register is in step with the top's reset register and the slices' copies.
  always_ff @(posedge clk) begin
    port_reset_n <= reset_sync_n;
  end

  // OPEN REGISTER
  // What the gate takes from the hub is made from registers there, so that it has the whole cycle to
  // cross the die, and only the port's own signals reach the gate late in the cycle.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      open <= 1'b0;
    end else begin
      open <= links_open & ~stop;
    end
  end

  assign req_ready = slice_ready & open;

  // INIT BEAT
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      init_beat <= 1'b0;
    end else begin
      init_beat <= req_valid & req_ready & (req_op == 3'd3);
    end
  end

endmodule

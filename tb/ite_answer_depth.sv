// Occupancy monitor bound into every queue of the crossbar, for depth measurements only.
module ite_answer_depth (
  input logic       clk,
  input logic       reset_n,
  input logic [7:0] filled,
  input logic       pop_late
);

  int deepest = 0;
  int shared_pops = 0;    // shifts with a second entry behind the popped head

  always @(posedge clk) begin
    if (reset_n) begin
      if ($countones(filled) > deepest) deepest = $countones(filled);
      if (pop_late && filled[1]) shared_pops++;
    end
  end

  final $display("DEPTH %m max %0d, %0d pops with a second entry", deepest, shared_pops);

endmodule

bind ite_top_response_fifo ite_answer_depth u_depth (
  .clk      (clk),
  .reset_n  (reset_n),
  .filled   (filled),
  .pop_late (pop_late)
);

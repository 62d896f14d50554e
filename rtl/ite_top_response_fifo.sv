// Eight-entry shifting queue with one writer and one reader.
module ite_top_response_fifo #(
  parameter int WIDTH = 74
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [WIDTH-1:0] taken_data   // the head popped in the last cycle
);

  logic [7:0][WIDTH-1:0] entry;
  logic                  pop_late;   // the last cycle's pop, applied at this edge
  logic [7:0]            filled;     // thermometer code of the occupied entries
  logic [7:0]            last;       // the highest occupied entry
  logic [7:0]            first_free;
  logic [7:0]            write;
  logic [7:0]            shift;
  logic [7:0]            hold;
  logic [7:0][WIDTH-1:0] above;

  // LATE POP
  // The pop comes from an arbiter across the strip, so it is registered first and the queue shifts
  // one edge later, with the head read from entry 1 meanwhile. The queue never holds more than
  // eight, because the crossbar reserves a place for every slice answer and a requester keeps at most
  // eight requests outstanding. After each edge it holds what was counted in the cycle before,
  // popped entry included, so the late pop needs no extra place.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_late <= 1'b0;
    end else begin
      pop_late <= pop;
    end
  end

  // ENTRY SELECT
  // The queue shifts towards entry 0, so the head needs no read multiplexer.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      last[e] = filled[e] & ((e == 7) ? 1'b1 : ~filled[(e + 1) % 8]);
      first_free[e] = ~filled[e] & ((e == 0) ? 1'b1 : filled[(e + 7) % 8]);
      write[e] = push & (pop_late ? last[e] : first_free[e]);
      shift[e] = pop_late & ~write[e];
      hold[e] = ~pop_late & ~write[e];
      above[e] = (e == 7) ? '0 : entry[(e + 1) % 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      entry[e] <= ({WIDTH{write[e]}} & push_data) | ({WIDTH{shift[e]}} & above[e]) | ({WIDTH{hold[e]}} & entry[e]);
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filled <= '0;
    end else if (push && !pop_late) begin
      filled <= {filled[6:0], 1'b1};
    end else if (pop_late && !push) begin
      filled <= {1'b0, filled[7:1]};
    end
  end

  assign out_valid = pop_late ? filled[1] : filled[0];
  assign out_data = pop_late ? entry[1] : entry[0];

  // A popped head is in entry 0 in the next cycle, since the queue shifts only at the end of it.
  assign taken_data = entry[0];

endmodule

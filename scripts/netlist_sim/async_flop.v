// Flop model for CELL with asynchronous set and reset.
// The model that read_liberty gives reacts only to an edge of SETN or RESETN, so a pin held
// low from time zero would leave the random start value in place. QN therefore follows the
// pins' levels, as the cell does.

module CELL (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : !state;

endmodule

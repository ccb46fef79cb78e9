// No head write enters the last slot of the forwarding buffer once reset has been asserted.

module head_slot_check
  import hilo_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [FWD_DEPTH-1:0] head_enter
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (!head_enter[FWD_DEPTH-1]);
    end
  end

endmodule

bind hilo_fwd_buffer head_slot_check u_head_slot_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .head_enter (head_enter)
);

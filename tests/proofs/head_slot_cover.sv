// A head write enters the slot below the last, out of reset and with scan_en low since reset.

module head_slot_cover
  import hilo_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic [FWD_DEPTH-1:0] head_enter
);

  logic reset_seen = 1'b0;
  logic scan_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      scan_seen <= scan_en;
    end else if (scan_en) begin
      scan_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen && rst_n && !scan_seen && !scan_en) begin
      cover (head_enter[FWD_DEPTH-2]);
    end
  end

endmodule

bind hilo_fwd_buffer head_slot_cover u_head_slot_cover (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .head_enter (head_enter)
);

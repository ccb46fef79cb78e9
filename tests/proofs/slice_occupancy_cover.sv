// The occupancy checks come close to failing: a search ends with exactly two slots free, and a node write enters slot 1 with slots 2 to 10 taken.

module slice_occupancy_cover
  import hilo_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic port_reset_n,
  input logic track_enable,
  input logic bist_start
);

  localparam logic [2:0] SEARCH = 3'd2;

  logic reset_seen = 1'b0;
  logic scan_seen = 1'b0;
  logic checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      scan_seen <= scan_en;
    end else if (scan_en) begin
      scan_seen <= 1'b1;
    end
  end

  assign checked = reset_seen && !scan_seen && !scan_en && rst_n;

  // Only to shorten the search for a trace: one reset, ENABLE from the next cycle, no memory test.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    assume (!bist_start);
    assume (port_reset_n == started);
    assume (track_enable == started);
  end

  always_comb begin
    if (checked) begin
      cover ((u_update.state == SEARCH) && u_update.search_done && u_update.search_found && (u_update.buffer_free == 2));
      cover (u_fwd_buffer.node_enter[1] && (u_fwd_buffer.valid[FWD_DEPTH-1:2] == '1));
    end
  end

endmodule

bind hilo_slice slice_occupancy_cover u_occupancy_cover (
  .clk          (clk),
  .rst_n        (reset_n),
  .scan_en      (scan_en),
  .port_reset_n (rst_n),
  .track_enable (track_enable),
  .bist_start   (bist_start)
);

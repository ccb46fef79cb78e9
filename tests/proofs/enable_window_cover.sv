// The slice takes a sync marker while it waits for the initialiser, and a fill, an evict and a probe walk once it tracks.

module enable_window_cover
  import hilo_pkg::*;
(
  input logic clk,
  input logic scan_en,
  input logic port_reset_n,
  input logic bist_start,
  input logic track_enable_input
);

  // Only to shorten the search for a trace: one reset and no scan or memory test.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    assume (!bist_start);
    assume (port_reset_n == started);
  end

  logic checked;
  logic waiting;
  logic tracked;

  assign checked = u_enable_window_check.checked;
  assign waiting = u_enable_window_check.waiting;
  assign tracked = track_enable_input && !waiting;

  always_comb begin
    if (checked) begin
      cover (waiting && u_walker.probe_pop && u_walker.probe_marker);
      cover (tracked && u_update.fill_start);
      cover (tracked && u_walker.take_search);
      cover (tracked && u_walker.take_probe && u_walker.probe_walk);
    end
  end

endmodule

bind hilo_slice enable_window_cover u_enable_window_cover (
  .clk                (clk),
  .scan_en            (scan_en),
  .port_reset_n       (rst_n),
  .bist_start         (bist_start),
  .track_enable_input (track_enable_input)
);

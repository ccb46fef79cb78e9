// From the cycle in which ENABLE reaches the slice until the initialiser has run, no fill, evict or probe is taken and the walker starts nothing.

module enable_window_check
  import hilo_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic track_enable_input,
  input logic track_previous,
  input logic init_pending,
  input logic init_active
);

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

  // initialiser run since ENABLE rose
  logic init_ran;
  logic waiting;

  always_ff @(posedge clk) begin
    if (!rst_n || !track_enable_input) begin
      init_ran <= 1'b0;
    end else if (init_active) begin
      init_ran <= 1'b1;
    end
  end

  assign waiting = track_enable_input && (!init_ran || init_active);

  // Sync markers still pass while the slice waits.
  always_comb begin
    if (checked && waiting) begin
      assert (!u_update.fill_pop);
      assert (!u_walker.start_read);
      assert (!u_walker.probe_pop || u_walker.probe_marker);
    end
  end

  // makes the check inductive
  always_comb begin
    if (checked && track_enable_input && track_previous && !init_ran) begin
      assert (init_pending || init_active);
    end
  end

endmodule

bind hilo_slice enable_window_check u_enable_window_check (
  .clk                (clk),
  .rst_n              (reset_n),
  .scan_en            (scan_en),
  .track_enable_input (track_enable_input),
  .track_previous     (track_previous),
  .init_pending       (init_pending),
  .init_active        (init_active)
);

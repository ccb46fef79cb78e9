// Forwarding buffer occupancy in a slice, checked once reset has been asserted and while scan_en stays low.

module slice_occupancy_check
  import hilo_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en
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

  assign checked = reset_seen && !scan_seen && !scan_en;

  always_comb begin
    if (checked) begin
      // search that finds its record ends with two slots free
      if ((u_update.state == SEARCH) && u_update.search_done && u_update.search_found) begin
        assert (u_update.buffer_free >= 2);
      end

      // slot 0 never holds a node write
      for (int bank = 0; bank < NODE_BANKS; bank++) begin
        assert (!u_fwd_buffer.drain_slot[bank][0]);
      end

      // no walk is tainted by a deferred free
      assert (!u_walker.running_taint);
      assert (!u_walker.next_taint);
    end
  end

endmodule

bind hilo_slice slice_occupancy_check u_occupancy_check (
  .clk     (clk),
  .rst_n   (reset_n),
  .scan_en (scan_en)
);

// Reset synchroniser: asserts at once, releases on the second clock edge.

module hilo_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  // These two flops are not scanned.
  logic reset_sync_first_n;
  logic reset_sync_second_n;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      reset_sync_first_n <= 1'b0;
      reset_sync_second_n <= 1'b0;
    end else begin
      reset_sync_first_n <= 1'b1;
      reset_sync_second_n <= reset_sync_first_n;
    end
  end

  // The tester drives the reset pin directly in test mode, so the reset of
  // every scan flop stays controllable in capture.
  assign rst_n = test_mode ? async_rst_n : reset_sync_second_n;

endmodule

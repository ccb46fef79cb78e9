// ENABLE is set once after reset and never cleared, and it does not rise while a memory test is pending or running.

module enable_rule (
  input logic track_enable_input,
  input logic track_previous,
  input logic bist_busy
);

  // A reset of the slice also clears the input, so a second reset is kept out as well. The free
  // starting state of every flop without a reset stands in for whatever came before the last one.
  always_comb begin
    assume (!(track_previous && !track_enable_input));
    assume (!(track_enable_input && !track_previous && bist_busy));
  end

endmodule

bind hilo_slice enable_rule u_enable_rule (
  .track_enable_input (track_enable_input),
  .track_previous     (track_previous),
  .bist_busy          (bist_busy)
);

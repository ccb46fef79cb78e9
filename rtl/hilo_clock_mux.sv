// Clock select between the functional clock and a scan phase.

module hilo_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static, so the select never changes while either clock runs.
  assign clk_out = test_mode ? test_clk : functional_clk;

endmodule

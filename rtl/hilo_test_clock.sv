// Scan phase generator. A two-bit counter on test_clk opens one phase gate per
// cycle in shift, and all four gates in the cycle of phase 0 in capture. The
// scan enable is retimed at the frame boundary after phase 3 has fired, and a
// change keeps every gate closed for the next frame while it settles.

module hilo_test_clock (
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,

  output logic       scan_ph0,
  output logic       scan_ph1,
  output logic       scan_ph2,
  output logic       scan_ph3,
  output logic       scan_enable
);

  // The counter, the retiming flop and the hold flop are not scanned.
  logic [1:0] phase_count;
  logic       scan_en_retimed;
  logic       phase_hold;
  logic       frame_end;

  assign frame_end = (phase_count == 2'd3);

  // phase counter
  // test_clk need not run in functional mode, so test_mode clears these
  // flops asynchronously.
  always_ff @(posedge test_clk or negedge test_mode) begin
    if (!test_mode) begin
      phase_count <= 2'd0;
    end else begin
      phase_count <= phase_count + 2'd1;
    end
  end

  // scan enable retiming and frame hold
  // The retimed enable starts high, so the first frame after test_mode rises
  // is a shift frame.
  always_ff @(posedge test_clk or negedge test_mode) begin
    if (!test_mode) begin
      scan_en_retimed <= 1'b1;
      phase_hold <= 1'b0;
    end else if (frame_end) begin
      scan_en_retimed <= scan_en;
      phase_hold <= (scan_en != scan_en_retimed);
    end
  end

  assign scan_enable = scan_en_retimed & test_mode;

  // phase gates
  logic [3:0] phase_open;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!test_mode || phase_hold) begin
        phase_open[k] = 1'b0;
      end else if (scan_en_retimed) begin
        phase_open[k] = (phase_count == 2'(k));
      end else begin
        phase_open[k] = (phase_count == 2'd0);
      end
    end
  end

  hilo_clock_gate u_phase0_gate (
    .clk         (test_clk),
    .enable      (phase_open[0]),
    .test_enable (1'b0),
    .gated_clk   (scan_ph0)
  );

  hilo_clock_gate u_phase1_gate (
    .clk         (test_clk),
    .enable      (phase_open[1]),
    .test_enable (1'b0),
    .gated_clk   (scan_ph1)
  );

  hilo_clock_gate u_phase2_gate (
    .clk         (test_clk),
    .enable      (phase_open[2]),
    .test_enable (1'b0),
    .gated_clk   (scan_ph2)
  );

  hilo_clock_gate u_phase3_gate (
    .clk         (test_clk),
    .enable      (phase_open[3]),
    .test_enable (1'b0),
    .gated_clk   (scan_ph3)
  );

endmodule

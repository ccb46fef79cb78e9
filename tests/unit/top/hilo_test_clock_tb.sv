// Unit bench of the scan phase generator.

module hilo_test_clock_tb;

  logic       test_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b1;
  logic       scan_ph0;
  logic       scan_ph1;
  logic       scan_ph2;
  logic       scan_ph3;
  logic       scan_enable;

  hilo_test_clock dut (
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_ph0    (scan_ph0),
    .scan_ph1    (scan_ph1),
    .scan_ph2    (scan_ph2),
    .scan_ph3    (scan_ph3),
    .scan_enable (scan_enable)
  );

  always #0.625 test_clk = ~test_clk;

  int errors = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("BENCH FAIL %s: seen %0h, expected %0h at %0t", what, seen, expected, $time);
      errors++;
    end
  endtask

  // Phases seen at one rising edge of test_clk, and the state just before it.
  task automatic edge_check(input string what, input logic [3:0] phases, input logic enable);
    check({what, " scan_enable"}, 32'(scan_enable), 32'(enable));
    @(posedge test_clk);
    #0.2;
    check({what, " phases"}, 32'({scan_ph3, scan_ph2, scan_ph1, scan_ph0}), 32'(phases));
    #0.5;
    check({what, " pulse end"}, 32'({scan_ph3, scan_ph2, scan_ph1, scan_ph0}), 32'(0));
  endtask

  initial begin
    // functional mode: nothing moves
    repeat (6) begin
      @(posedge test_clk);
      #0.2;
      check("functional phases", 32'({scan_ph3, scan_ph2, scan_ph1, scan_ph0}), 0);
      check("functional scan_enable", 32'(scan_enable), 0);
    end
    #0.3;
    test_mode = 1'b1;
    #0.05;

    // two shift frames, then scan_en falls in the middle of the third
    for (int frame = 0; frame < 2; frame++) begin
      for (int k = 0; k < 4; k++) begin
        edge_check("shift", 4'(1 << k), 1'b1);
      end
    end
    edge_check("shift", 4'b0001, 1'b1);
    scan_en = 1'b0;
    edge_check("shift before change", 4'b0010, 1'b1);
    edge_check("shift before change", 4'b0100, 1'b1);
    edge_check("shift before change", 4'b1000, 1'b1);

    // hold frame, then one capture frame
    for (int k = 0; k < 4; k++) begin
      edge_check("hold to capture", 4'b0000, 1'b0);
    end
    edge_check("capture", 4'b1111, 1'b0);
    scan_en = 1'b1;
    for (int k = 1; k < 4; k++) begin
      edge_check("capture", 4'b0000, 1'b0);
    end

    // hold frame, then shift again
    for (int k = 0; k < 4; k++) begin
      edge_check("hold to shift", 4'b0000, 1'b1);
    end
    for (int k = 0; k < 4; k++) begin
      edge_check("shift again", 4'(1 << k), 1'b1);
    end

    // A pulse on scan_en that ends before the frame boundary is not seen.
    edge_check("short pulse", 4'b0001, 1'b1);
    scan_en = 1'b0;
    edge_check("short pulse", 4'b0010, 1'b1);
    scan_en = 1'b1;
    edge_check("short pulse", 4'b0100, 1'b1);
    edge_check("short pulse", 4'b1000, 1'b1);
    edge_check("short pulse", 4'b0001, 1'b1);

    // leaving test mode clears the counter and the enable at once
    #0.3;
    test_mode = 1'b0;
    #0.1;
    check("test_mode low scan_enable", 32'(scan_enable), 0);
    repeat (4) begin
      @(posedge test_clk);
      #0.2;
      check("test_mode low phases", 32'({scan_ph3, scan_ph2, scan_ph1, scan_ph0}), 0);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

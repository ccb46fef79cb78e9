// Unit bench of the register file and its crossing, with the reset
// synchronisers wired as in the top.

module hilo_registers_tb;
  import hilo_pkg::*;

  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [SLICES-1:0][STATUS_W-1:0] slice_status = '0;
  logic                            track_enable;
  logic                            bist_start;

  always #0.5555 clk = ~clk;
  always #5.013 apb_pclk = ~apb_pclk;

  // design under test
  logic        core_reset_sync_n;
  logic        apb_reset_in_core_n;
  logic        apb_reset_n;
  logic        core_reset_in_apb_n;
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic [31:0] response_rdata;
  logic        response_error;

  hilo_reset_sync u_core_reset_sync (.clk(clk), .async_rst_n(rst_n), .test_mode(1'b0), .rst_n(core_reset_sync_n));
  hilo_reset_sync u_apb_reset_core_sync (.clk(clk), .async_rst_n(apb_presetn), .test_mode(1'b0), .rst_n(apb_reset_in_core_n));
  hilo_reset_sync u_apb_reset_sync (.clk(apb_pclk), .async_rst_n(apb_presetn), .test_mode(1'b0), .rst_n(apb_reset_n));
  hilo_reset_sync u_core_reset_apb_sync (.clk(apb_pclk), .async_rst_n(rst_n), .test_mode(1'b0), .rst_n(core_reset_in_apb_n));

  hilo_apb_regs u_apb_regs (
    .clk                (apb_pclk),
    .rst_n              (apb_reset_n),
    .crossing_rst_n     (core_reset_in_apb_n & apb_reset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_word       (request_word),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error)
  );

  hilo_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (core_reset_sync_n & apb_reset_in_core_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_word       (request_word),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .slice_status       (slice_status),
    .track_enable       (track_enable),
    .bist_start         (bist_start)
  );

  int errors = 0;
  int bist_pulses = 0;
  int longest = 0;

  always @(posedge clk) begin
    if (bist_start) begin
      bist_pulses++;
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("BENCH FAIL %s: seen %0h, expected %0h at %0t", what, seen, expected, $time);
      errors++;
    end
  endtask

  // One APB3 transfer. The setup phase starts at the next rising edge.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int cycles;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    cycles = 1;
    forever begin
      @(posedge apb_pclk);
      cycles++;
      if (apb_pready) begin
        break;
      end
      if (cycles > 200) begin
        $display("BENCH FAIL access to %0h never completed", address);
        errors++;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (cycles > longest) begin
      longest = cycles;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] data;
    logic        error;
    access(1'b0, address, '0, data, error);
    check($sformatf("read %0h data", address), data, value);
    check($sformatf("read %0h error", address), 32'(error), 32'(error_expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] data;
    logic        error;
    access(1'b1, address, value, data, error);
    check($sformatf("write %0h error", address), 32'(error), 32'(error_expected));
  endtask

  // status word: {errors, drops, overflow, bist_fail, bist_done, bist_busy, init_busy, tracking}
  function automatic logic [STATUS_W-1:0] status_word(input int s, input logic [5:0] flags);
    return {16'(16'h1000 + s), 11'(11'h20 + s), flags};
  endfunction

  logic [31:0] data;
  logic        error;
  int          pulses_before;

  initial begin
    #40;
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // ID and the plain registers
    expect_read(12'h000, 32'h484C_5201, 1'b0);
    expect_write(12'h000, 32'h1, 1'b1);
    expect_read(12'h004, 32'h0, 1'b0);
    expect_write(12'h004, 32'h1, 1'b0);
    check("track_enable after write", 32'(track_enable), 1);
    expect_read(12'h004, 32'h1, 1'b0);

    for (int s = 0; s < SLICES; s++) begin
      slice_status[s] = status_word(s, 6'b000001);
    end
    slice_status[5][5] = 1'b1;
    slice_status[2][4] = 1'b1;
    expect_read(12'h008, 32'h31, 1'b0);
    slice_status[3][0] = 1'b0;
    slice_status[6][1] = 1'b1;
    expect_read(12'h008, 32'h32, 1'b0);
    expect_read(12'h014, 32'h20, 1'b0);
    expect_read(12'h010, 32'h04, 1'b0);
    for (int s = 0; s < SLICES; s++) begin
      expect_read(12'(12'h020 + 4 * s), 32'h20 + s, 1'b0);
      expect_read(12'(12'h040 + 4 * s), 32'h1000 + s, 1'b0);
    end

    // errors on unmapped and read-only words
    expect_read(12'h018, 32'h0, 1'b1);
    expect_read(12'h060, 32'h0, 1'b1);
    expect_read(12'hffc, 32'h0, 1'b1);
    expect_write(12'h008, 32'h1, 1'b1);
    expect_write(12'h028, 32'h1, 1'b1);
    expect_write(12'h018, 32'h1, 1'b1);
    expect_read(12'h00c, 32'h0, 1'b0);

    // memory test start
    pulses_before = bist_pulses;
    expect_write(12'h00c, 32'h1, 1'b1);
    expect_write(12'h004, 32'h0, 1'b0);
    expect_write(12'h00c, 32'h0, 1'b0);
    check("no start on bit 0 clear", 32'(bist_pulses - pulses_before), 0);
    expect_write(12'h00c, 32'h1, 1'b0);
    check("one start", 32'(bist_pulses - pulses_before), 1);
    slice_status[4][2] = 1'b1;
    expect_write(12'h00c, 32'h1, 1'b1);
    check("no start while a test runs", 32'(bist_pulses - pulses_before), 1);
    slice_status[4][2] = 1'b0;

    // core reset alone clears ENABLE, and an access during it fails
    expect_write(12'h004, 32'h1, 1'b0);
    @(posedge apb_pclk);
    #3;
    rst_n = 1'b0;
    #0.01;
    check("track_enable at core reset", 32'(track_enable), 1);
    @(posedge clk);
    #0.1;
    check("track_enable in core reset", 32'(track_enable), 0);
    fork
      expect_read(12'h004, 32'h0, 1'b1);
      #40 rst_n = 1'b1;
    join

    // the first access after a core reset ends
    @(posedge apb_pclk);
    #2;
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    expect_read(12'h004, 32'h0, 1'b0);
    expect_read(12'h000, 32'h484C_5201, 1'b0);

    // core reset in the middle of an access
    for (int delay = 0; delay < 12; delay++) begin
      fork
        expect_read(12'h008, 32'h0, 1'b1);
        begin
          @(posedge apb_pclk);
          #(2 + 2.7 * delay);
          rst_n = 1'b0;
          #40;
          rst_n = 1'b1;
        end
      join
      #60;
    end
    expect_read(12'h014, 32'h20, 1'b0);

    // APB reset alone clears ENABLE, no start pulse follows, and the next
    // access after it succeeds
    expect_write(12'h004, 32'h1, 1'b0);
    pulses_before = bist_pulses;
    @(posedge apb_pclk);
    #2;
    apb_presetn = 1'b0;
    #40;
    apb_presetn = 1'b1;
    check("track_enable after APB reset", 32'(track_enable), 0);
    expect_read(12'h004, 32'h0, 1'b0);
    check("no start pulse from APB reset", 32'(bist_pulses - pulses_before), 0);

    // APB reset in every cycle of a write to BIST_CTRL: never more than one
    // start, and the next access still completes
    for (int delay = 0; delay < 12; delay++) begin
      pulses_before = bist_pulses;
      fork
        begin
          @(posedge apb_pclk);
          #1;
          apb_psel = 1'b1;
          apb_pwrite = 1'b1;
          apb_paddr = 12'h00c;
          apb_pwdata = 32'h1;
          @(posedge apb_pclk);
          #1;
          apb_penable = 1'b1;
        end
        begin
          @(posedge apb_pclk);
          #(3 + 2.3 * delay);
          apb_presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          #40;
          apb_presetn = 1'b1;
        end
      join
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      #50;
      if (bist_pulses - pulses_before > 1) begin
        $display("BENCH FAIL %0d start pulses after one write", bist_pulses - pulses_before);
        errors++;
      end
      expect_read(12'h004, 32'h0, 1'b0);
    end

    // both resets together
    apb_presetn = 1'b0;
    #13;
    rst_n = 1'b0;
    #40;
    apb_presetn = 1'b1;
    #7;
    rst_n = 1'b1;
    expect_read(12'h004, 32'h0, 1'b0);

    check("longest access under 64 cycles", 32'(longest <= 64), 1);
    $display("longest access %0d apb_pclk cycles", longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

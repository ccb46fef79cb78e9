// Netlist bench of the whole block: the memory test started and read through APB
// (+test=bist), and functional operation from a random start with test_clk stopped (+test=dr14).

`timescale 1ns/1ps

module netlist_tb;

  import march_pkg::*;

  // register offsets and fields
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL = 12'h00c;
  localparam logic [11:0] REG_BIST_RESULT = 12'h010;
  localparam logic [11:0] REG_OVERFLOW = 12'h014;
  localparam logic [11:0] REG_DROPS = 12'h020;
  localparam logic [11:0] REG_ERRORS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h484c5201;

  localparam int TRACKING = 0;
  localparam int INIT_BUSY = 1;
  localparam int BIST_BUSY = 2;
  localparam int BIST_DONE = 3;
  localparam int BIST_FAIL = 4;
  localparam int OVERFLOW = 5;

  localparam logic [7:0] OP_TLBI_S2_IPA = 8'h2a;
  localparam logic [7:0] OP_CMD_SYNC = 8'h46;
  localparam logic [1:0] INV_ENTRY = 2'd0;
  localparam logic [1:0] INV_VMID = 2'd1;
  localparam logic [1:0] INV_SYNC = 2'd2;

  localparam int SLICES = 8;
  localparam int MACROS = 5 * SLICES;

  // March C- needs 2,560 cycles, and a test may wait a little for the memories. The
  // register reads see the start and the end some APB cycles late, so the shortest test
  // allowed is 90% of March C-.
  localparam int BIST_LIMIT_CYCLES = 4000;
  localparam int BIST_MIN_CYCLES = 2304;
  localparam real RESET_NS = 40.0;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [71:0]  fill_data = '0;
  logic         inv_valid;
  logic         inv_ready = 1'b1;
  logic [1:0]   inv_kind;
  logic [3:0]   inv_lane_valid;
  logic [63:0]  inv_entry;
  logic [15:0]  inv_vmid;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [73:0]  scan_in = '0;
  logic [73:0]  scan_out;
  logic         scan_frame;

  hilo_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .inv_valid      (inv_valid),
    .inv_ready      (inv_ready),
    .inv_kind       (inv_kind),
    .inv_lane_valid (inv_lane_valid),
    .inv_entry      (inv_entry),
    .inv_vmid       (inv_vmid),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_frame     (scan_frame)
  );

  bind fakeram_256x64 march_monitor u_march (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

  `include "netlist_refs.svh"

  // clocks
  // test_clk stays low in both tests.
  localparam real CLK_PERIOD_NS = 1.112;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #0.37;
    forever #5.0 apb_pclk = !apb_pclk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // results
  string check = "NETLIST";
  int errors = 0;
  string first_reason = "";

  // Only the first errors are printed, since one fault can fail every later step.
  function automatic void fail(string reason);
    if (errors == 0) begin
      first_reason = reason;
    end
    errors++;
    if (errors <= 20) begin
      $display("%s ERROR %0.3f ns: %s", check, $realtime, reason);
    end
  endfunction

  // scan enables and scan ports
  // Both are watched from time zero, before any reset, since the enables are gated by
  // test_mode alone.
  int se_events = 0;
  int scan_port_events = 0;

  function automatic void check_scan_enables();
    if (!test_mode && se_net != '0) begin
      se_events++;
      if (se_events == 1) begin
        for (int i = 0; i < SE_NETS; i++) begin
          if (se_net[i]) begin
            fail($sformatf("scan enable %s high while test_mode is low", se_net_name[i]));
            break;
          end
        end
      end
    end
  endfunction

  function automatic void check_scan_ports();
    if (!test_mode && (scan_out != '0 || scan_frame)) begin
      scan_port_events++;
      if (scan_port_events == 1) begin
        fail($sformatf("scan_out %h scan_frame %b while test_mode is low", scan_out, scan_frame));
      end
    end
  endfunction

  always @(se_net or test_mode) begin
    check_scan_enables();
  end

  always @(scan_out or scan_frame or test_mode) begin
    check_scan_ports();
  end

  // APB master
  // Inputs change 1 ns after the edge. The interface bounds every access to 64 cycles.
  function automatic string access_name(bit write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    int waits;
    @(posedge apb_pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    rdata = '0;
    slverr = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waits++;
      if (waits >= 64) begin
        fail($sformatf("APB %s of 0x%03h not complete after 64 cycles", access_name(write), address));
        break;
      end
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit slverr;
    apb_access(1'b0, address, '0, rdata, slverr);
    if (slverr) begin
      fail($sformatf("read of 0x%03h completed with pslverr", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, address, wdata, rdata, slverr);
    if (slverr) begin
      fail($sformatf("write of 0x%h to 0x%03h completed with pslverr", wdata, address));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    apb_read(address, rdata);
    $display("%s read 0x%03h: 0x%08h", check, address, rdata);
    if ((rdata & mask) != (expected & mask)) begin
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, rdata, expected, mask));
    end
  endtask

  // resets
  // Both resets are held for the specified minimum with both clocks running, from a random
  // start. The readies must be low from the second clk edge in reset and high within 64
  // cycles of the release.
  bit in_reset = 1'b0;
  int reset_edges = 0;

  always @(posedge clk) begin
    if (in_reset) begin
      reset_edges++;
      if (reset_edges >= 2 && (cmd_ready || fill_ready || inv_valid)) begin
        fail($sformatf("cmd_ready %b fill_ready %b inv_valid %b in core reset", cmd_ready, fill_ready, inv_valid));
      end
    end
  end

  task automatic reset_block();
    int waited;
    repeat (10 + $urandom_range(20)) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_edges = 0;
    #2.9;
    apb_presetn = 1'b0;
    #(RESET_NS - 2.9);
    rst_n = 1'b1;
    in_reset = 1'b0;
    #2.9;
    apb_presetn = 1'b1;
    $display("%s both resets held %0.1f ns, released by %0.3f ns", check, RESET_NS, $realtime);
    waited = 0;
    while (!(cmd_ready && fill_ready) && waited <= 64) begin
      @(posedge clk);
      waited++;
    end
    if (!(cmd_ready && fill_ready)) begin
      fail($sformatf("cmd_ready %b fill_ready %b 64 cycles after the release of rst_n", cmd_ready, fill_ready));
    end
  endtask

  // start state
  task automatic print_start_state();
    string line;
    line = "";
    for (int i = 0; i < ASYNC_FLOPS; i++) begin
      line = {line, $sformatf(" %s=%0d", async_flop_name[i], async_flop_state[i])};
    end
    $display("%s start state of the top's flops with asynchronous set or reset:%s", check, line);
  endtask

  // ---------------------------------------------------------------- memory test

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] result;
    longint start_cycle;
    longint cycles;
    int macros;
    int macro_errors;
    int wrong_reads;
    bit done;

    print_start_state();
    reset_block();
    read_expect(REG_STATUS, 32'h0, 32'h0000_0005);

    // start
    window = 1'b1;
    apb_write(REG_BIST_CTRL, 32'h1);
    start_cycle = cycle;
    apb_read(REG_STATUS, status);
    if (!status[BIST_BUSY] && !status[BIST_DONE]) begin
      fail($sformatf("STATUS 0x%08h after the start shows the test neither busy nor done", status));
    end

    // wait for the end
    done = 1'b0;
    while (!done && cycle - start_cycle < BIST_LIMIT_CYCLES) begin
      apb_read(REG_STATUS, status);
      done = status[BIST_DONE] && !status[BIST_BUSY];
    end
    cycles = cycle - start_cycle;
    if (!done) begin
      fail($sformatf("BIST_DONE not set %0d cycles after the start, STATUS 0x%08h", BIST_LIMIT_CYCLES, status));
    end
    apb_read(REG_BIST_RESULT, result);
    apb_read(REG_STATUS, status);
    window = 1'b0;

    // macros seen at their pins
    macros = 0;
    macro_errors = 0;
    wrong_reads = 0;
    foreach (operations[name]) begin
      macros++;
      wrong_reads += read_errors[name];
      if (operations[name] != OPERATIONS || order_errors[name] != 0) begin
        macro_errors++;
        $display("BIST macro %s: %0d accesses, %0d out of March C- order %s", name, operations[name],
                 order_errors[name], first_error[name]);
      end
      if (read_errors[name] != 0) begin
        $display("BIST macro %s: %0d reads returned other data than written", name, read_errors[name]);
      end
    end
    $display("BIST %0d macros, %0d with the %0d accesses of March C- in order over %0d cycles, %0d reads with other data than written",
             macros, macros - macro_errors, OPERATIONS, longint'((last_access_ns - first_access_ns) / CLK_PERIOD_NS + 0.5) + 1,
             wrong_reads);
    if (macros != MACROS) begin
      fail($sformatf("%0d macro models in the netlists, expected %0d", macros, MACROS));
    end
    if (macro_errors != 0) begin
      fail($sformatf("%0d macros did not see March C- at their pins", macro_errors));
    end
    if (cycles < BIST_MIN_CYCLES) begin
      fail($sformatf("done %0d cycles after the start, earlier than %0d", cycles, BIST_MIN_CYCLES));
    end

    // result registers
    if (result[15:8] != 8'hff) begin
      fail($sformatf("done flags 0x%02h, expected 0xff", result[15:8]));
    end
    if (result[7:0] != 8'h00 || status[BIST_FAIL]) begin
      string slices;
      slices = "";
      for (int s = 0; s < SLICES; s++) begin
        if (result[s]) begin
          slices = {slices, $sformatf(" %0d", s)};
        end
      end
      fail($sformatf("fail flag of slice%s, STATUS BIST_FAIL %b", slices, status[BIST_FAIL]));
    end
    if (!status[BIST_DONE] || status[BIST_BUSY]) begin
      fail($sformatf("STATUS 0x%08h at the end", status));
    end
    if (result[7:0] == 8'h00 && wrong_reads != 0) begin
      fail("the test passed over wrong read data");
    end

    $display("BIST %s cycles %0d BIST_RESULT 0x%08h STATUS 0x%08h%s", errors == 0 ? "PASS" : "FAIL", cycles, result,
             status, errors == 0 ? "" : {": ", first_reason});
  endtask

  // ---------------------------------------------------------------- functional sequence

  localparam logic [15:0] VMID = 16'h0a5c;
  localparam logic [35:0] PAGE_BASE = 36'h0_2468_ace0;
  localparam logic [15:0] ENTRY_BASE = 16'h0310;

  // slice of a 4 KB leaf, from the hash in the plan's Formats section
  function automatic int slice_of(logic [35:0] page, logic [15:0] vmid);
    logic [31:0] hash;
    hash = page[31:0] ^ {28'd0, page[35:32]} ^ {vmid[12:0], vmid[15:0], vmid[15:13]};
    return int'(hash[2:0]);
  endfunction

  function automatic logic [71:0] fill_word(bit evict, logic [15:0] entry, logic [35:0] page);
    return {1'b0, evict, 2'd0, VMID, entry, page};
  endfunction

  function automatic logic [127:0] tlbi_ipa(logic [35:0] page);
    logic [127:0] command;
    command = '0;
    command[7:0] = OP_TLBI_S2_IPA;
    command[47:32] = VMID;
    command[111:76] = page;
    return command;
  endfunction

  function automatic logic [127:0] cmd_sync();
    logic [127:0] command;
    command = '0;
    command[7:0] = OP_CMD_SYNC;
    return command;
  endfunction

  // stream drivers, valid and data held until the transfer
  logic [71:0] fill_queue [$];
  logic [127:0] cmd_queue [$];

  always @(posedge clk) begin
    if (!fill_valid || fill_ready) begin
      if (fill_queue.size() > 0) begin
        fill_valid <= 1'b1;
        fill_data <= fill_queue.pop_front();
      end else begin
        fill_valid <= 1'b0;
      end
    end
    if (!cmd_valid || cmd_ready) begin
      if (cmd_queue.size() > 0) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_queue.pop_front();
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // beats taken after the first reset
  typedef struct {
    longint cycle;
    logic [1:0] kind;
    logic [3:0] lanes;
    logic [63:0] entries;
    logic [15:0] vmid;
  } beat_t;

  beat_t beats [$];
  bit collecting = 1'b0;

  always @(posedge clk) begin
    if (collecting && inv_valid && inv_ready) begin
      beats.push_back('{cycle, inv_kind, inv_lane_valid, inv_entry, inv_vmid});
    end
  end

  task automatic wait_streams(string label);
    int waited;
    waited = 0;
    while ((fill_queue.size() > 0 || fill_valid || cmd_queue.size() > 0 || cmd_valid) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("%s: fills or commands not taken after 2000 cycles", label));
    end
  endtask

  // Waits for one sync completion and returns the beats before it. Nothing may follow it.
  task automatic collect_round(string label, output beat_t round[$]);
    int waited;
    bit synced;
    round.delete();
    synced = 1'b0;
    waited = 0;
    while (!synced && waited < 2000) begin
      @(posedge clk);
      waited++;
      while (beats.size() > 0 && !synced) begin
        beat_t beat;
        beat = beats.pop_front();
        if (beat.kind == INV_SYNC) begin
          synced = 1'b1;
        end else begin
          round.push_back(beat);
        end
      end
    end
    if (!synced) begin
      fail($sformatf("%s: no sync completion within 2000 cycles", label));
    end
    repeat (64) @(posedge clk);
    if (beats.size() != 0) begin
      fail($sformatf("%s: %0d beats after the sync completion", label, beats.size()));
      beats.delete();
    end
  endtask

  task automatic run_dr14();
    beat_t round [$];
    logic [31:0] status;
    logic [35:0] page [SLICES];
    logic [15:0] entry [SLICES];
    bit slice_used [SLICES];
    bit named [SLICES];
    int vmid_beats;
    int polls;

    for (int s = 0; s < SLICES; s++) begin
      slice_used[s] = 1'b0;
      named[s] = 1'b0;
    end
    print_start_state();
    reset_block();
    collecting = 1'b1;

    // registers after reset
    read_expect(REG_ID, ID_VALUE, 32'hffff_ffff);
    read_expect(REG_STATUS, 32'h0, 32'h0000_003f);
    apb_write(REG_CTRL, 32'h0);
    read_expect(REG_CTRL, 32'h0, 32'h0000_0001);

    // one leaf in each slice
    for (int k = 0; k < SLICES; k++) begin
      page[k] = PAGE_BASE + 36'(k);
      entry[k] = ENTRY_BASE + 16'(k);
      slice_used[slice_of(page[k], VMID)] = 1'b1;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_used[s]) begin
        fail($sformatf("no leaf of the sequence falls in slice %0d", s));
      end
    end

    // untracked: a TLBI gives VMID-wide beats only
    cmd_queue.push_back(tlbi_ipa(page[0]));
    cmd_queue.push_back(cmd_sync());
    wait_streams("untracked TLBI");
    collect_round("untracked TLBI", round);
    vmid_beats = 0;
    foreach (round[i]) begin
      if (round[i].kind == INV_VMID && round[i].vmid == VMID) begin
        vmid_beats++;
      end else begin
        fail($sformatf("untracked TLBI: beat of kind %0d, VMID 0x%04h", round[i].kind, round[i].vmid));
      end
    end
    if (vmid_beats == 0) begin
      fail("untracked TLBI: no VMID-wide beat before the sync completion");
    end
    $display("DR14 untracked TLBI: %0d VMID-wide beats, then the sync completion", vmid_beats);

    // tracking
    apb_write(REG_CTRL, 32'h1);
    read_expect(REG_CTRL, 32'h1, 32'h0000_0001);
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (!(status[TRACKING] && !status[INIT_BUSY]) && polls < 40);
    if (!status[TRACKING] || status[INIT_BUSY]) begin
      fail($sformatf("STATUS 0x%08h after 40 reads following ENABLE", status));
    end
    $display("DR14 tracking after %0d STATUS reads (0x%08h)", polls, status);

    // fills, then a TLBI by IPA of each leaf and a sync
    for (int k = 0; k < SLICES; k++) begin
      fill_queue.push_back(fill_word(1'b0, entry[k], page[k]));
    end
    wait_streams("fills");
    for (int k = 0; k < SLICES; k++) begin
      cmd_queue.push_back(tlbi_ipa(page[k]));
    end
    cmd_queue.push_back(cmd_sync());
    wait_streams("TLBIs");
    collect_round("tracked TLBIs", round);
    foreach (round[i]) begin
      if (round[i].kind != INV_ENTRY) begin
        fail($sformatf("tracked TLBIs: beat of kind %0d, VMID 0x%04h", round[i].kind, round[i].vmid));
        continue;
      end
      if (!(round[i].lanes inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
        fail($sformatf("tracked TLBIs: lane valids %b", round[i].lanes));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (round[i].lanes[lane]) begin
          logic [15:0] index;
          index = round[i].entries[16 * lane +: 16];
          if (index >= ENTRY_BASE && index < ENTRY_BASE + SLICES) begin
            named[index - ENTRY_BASE] = 1'b1;
          end else begin
            fail($sformatf("tracked TLBIs: entry 0x%04h named, which was never filled", index));
          end
        end
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (!named[k]) begin
        fail($sformatf("tracked TLBIs: entry 0x%04h of slice %0d not named before the sync completion", entry[k],
                       slice_of(page[k], VMID)));
      end
    end
    $display("DR14 tracked TLBIs: %0d entry beats, then the sync completion", round.size());

    // evicts must find their records
    for (int k = 0; k < SLICES; k++) begin
      fill_queue.push_back(fill_word(1'b1, entry[k], page[k]));
    end
    wait_streams("evicts");
    repeat (100) @(posedge clk);
    read_expect(REG_OVERFLOW, 32'h0, 32'h0000_00ff);
    for (int s = 0; s < SLICES; s++) begin
      read_expect(REG_ERRORS + 12'(4 * s), 32'h0, 32'h0000_ffff);
    end
    for (int s = 0; s < SLICES; s++) begin
      read_expect(REG_DROPS + 12'(4 * s), 32'h0, 32'h0000_07ff);
    end

    // tracking off again
    apb_write(REG_CTRL, 32'h0);
    read_expect(REG_CTRL, 32'h0, 32'h0000_0001);
    read_expect(REG_STATUS, 32'h0, 32'h0000_003f);

    $display("DR14 %s seed %0d%s", errors == 0 ? "PASS" : "FAIL", seed, errors == 0 ? "" : {": ", first_reason});
  endtask

  // ---------------------------------------------------------------- sequence

  int seed = 0;
  string test = "";

  initial begin
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    check = test.toupper();
    #0.01;
    check_scan_enables();
    check_scan_ports();
    $display("%s seed %0d, %0d SE nets on %0d pins, %0d slices", check, seed, SE_NETS, SE_PINS, SLICE_INSTANCES);
    case (test)
      "bist": begin
        run_bist();
      end
      "dr14": begin
        run_dr14();
      end
      default: begin
        $display("NETLIST FAIL: +test=bist or +test=dr14 must be given");
      end
    endcase
    $finish;
  end

  // watchdog
  initial begin
    #50000;
    fail("watchdog at 50 us");
    $display("%s FAIL seed %0d: %s", check, seed, first_reason);
    $finish;
  end

endmodule

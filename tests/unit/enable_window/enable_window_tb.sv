// A fill or a probe that reaches the head of its slice queue in each cycle around the rise of track_enable.

module enable_window_tb;
  import hilo_pkg::*;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic                         rst_n;
  logic                         probe_valid;
  logic [PROBE_W-1:0]           probe_data;
  logic                         fill_valid;
  logic [SFILL_W-1:0]           fill_data;
  logic                         out_credit;
  logic                         track_enable;
  logic                         bist_start;
  logic                         probe_credit;
  logic                         fill_credit;
  logic                         out_valid;
  logic [1:0]                   out_kind;
  logic [15:0]                  out_entry;
  logic [15:0]                  out_vmid;
  logic [STATUS_W-1:0]          status;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  hilo_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .probe_valid  (probe_valid),
    .probe_data   (probe_data),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .out_credit   (out_credit),
    .track_enable (track_enable),
    .bist_start   (bist_start),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .probe_credit (probe_credit),
    .fill_credit  (fill_credit),
    .out_valid    (out_valid),
    .out_kind     (out_kind),
    .out_entry    (out_entry),
    .out_vmid     (out_vmid),
    .status       (status),
    .scan_out     (scan_out)
  );

  logic [ERROR_W-1:0] proto_errors;
  logic [DROP_W-1:0]  drops;
  logic               overflow;
  logic               bist_fail;
  logic               bist_done;
  logic               bist_busy;
  logic               init_busy;
  logic               tracking;

  assign {proto_errors, drops, overflow, bist_fail, bist_done, bist_busy, init_busy, tracking} = status;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // queues towards the slice, as the top keeps them
  logic [PROBE_W-1:0] probe_queue [$];
  logic [SFILL_W-1:0] fill_queue [$];
  int probe_credits = 0;
  int fill_credits = 0;
  int out_returns [$];
  int fills_sent = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      fill_valid <= 1'b0;
      out_credit <= 1'b0;
      probe_credits = 0;
      fill_credits = 0;
      out_returns.delete();
    end else begin
      probe_credits += int'(probe_credit);
      fill_credits += int'(fill_credit);
      probe_valid <= 1'b0;
      fill_valid <= 1'b0;
      if ((probe_queue.size() != 0) && (probe_credits > 0)) begin
        probe_valid <= 1'b1;
        probe_data <= probe_queue.pop_front();
        probe_credits--;
      end
      if ((fill_queue.size() != 0) && (fill_credits > 0)) begin
        fill_valid <= 1'b1;
        fill_data <= fill_queue.pop_front();
        fill_credits--;
      end
      if (out_valid) begin
        out_returns.push_back(int'(cycle) + 4);
      end
      out_credit <= 1'b0;
      if ((out_returns.size() != 0) && (out_returns[0] <= int'(cycle))) begin
        void'(out_returns.pop_front());
        out_credit <= 1'b1;
      end
    end
  end

  // beats and window events
  int entry_named;
  int vmid_beats;
  int syncs;
  int window_pops;
  int window_walks;
  bit pop_tracked;

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if ((out_kind == INV_ENTRY) && (out_entry == 16'd7)) begin
        entry_named++;
      end
      if (out_kind == INV_VMID) begin
        vmid_beats++;
      end
      if (out_kind == INV_SYNC) begin
        syncs++;
      end
    end
    if (dut.reset_n && dut.track_enable_input && !dut.track_previous) begin
      if (dut.u_update.fill_pop && !dut.fill_head[SFILL_W-1]) begin
        window_pops++;
      end
      if (dut.u_walker.take_probe && dut.u_walker.probe_walk) begin
        window_walks++;
      end
    end
    if (dut.reset_n && dut.u_update.fill_pop && !dut.fill_head[SFILL_W-1] && (dut.fill_head[SFILL_W-2 -: 16] == 16'd7)) begin
      pop_tracked = dut.track_enable_input;
      $display("  fill of entry 7 taken at cycle %0d: tracking %0d hold %0d fill_start %0d fill_drop %0d discard %0d track_enable_input %0d track_previous %0d",
               cycle, dut.tracking, dut.hold, dut.u_update.fill_start, dut.u_update.fill_drop, dut.u_update.fill_discard,
               dut.track_enable_input, dut.track_previous);
    end
  end

  // cycle trace around the rise of track_enable
  longint trace_until = -1;
  bit     init_seen = 1'b0;

  always @(negedge clk) begin
    if (dut.reset_n && dut.track_enable_input && !dut.track_previous) begin
      trace_until = cycle + 4;
    end
    if (cycle <= trace_until) begin
      $display("  cycle %0d: track_enable_input %0d track_previous %0d tracking %0d hold %0d init_pending %0d init_start %0d init_active %0d fill_head_valid %0d fill_pop %0d fill_start %0d fill_drop %0d state %0d head_write %0d node_write %0d node %0d take_probe %0d probe_walk %0d walker_busy %0d overflow %0d free_available %0d",
               cycle, dut.track_enable_input, dut.track_previous, dut.tracking, dut.hold, dut.init_pending, dut.init_start,
               dut.init_active, dut.fill_head_valid, dut.fill_pop, dut.u_update.fill_start, dut.u_update.fill_drop,
               dut.u_update.state, dut.head_write, dut.node_write, dut.node_write_node, dut.u_walker.take_probe,
               dut.u_walker.probe_walk, dut.walker_busy, dut.overflow, dut.free_available);
    end
    if (dut.init_start) begin
      $display("  cycle %0d: initialiser starts, forwarding buffer free %0d, bucket 5 head in macro %h, node 0 record %h",
               cycle, dut.buffer_free, dut.u_head.u_macro.memory[1][31:16], dut.u_node0.u_macro.memory[0]);
      init_seen = 1'b1;
    end
    if (init_seen && !dut.init_active && !dut.init_pending && dut.reset_n && cycle > 0) begin
      $display("  cycle %0d: initialiser done, bucket 5 head in macro %h", cycle, dut.u_head.u_macro.memory[1][31:16]);
      init_seen = 1'b0;
    end
  end

  task automatic step(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic settle();
    int limit = 0;
    while (((probe_queue.size() != 0) || (fill_queue.size() != 0) || dut.probe_head_valid || dut.fill_head_valid
            || !dut.u_update.idle || dut.u_walker.busy || init_busy) && (limit < 5000)) begin
      step(1);
      limit++;
    end
    step(20);
  endtask

  localparam logic [46:0] KEY = {10'd5, 19'd3, 16'd9, 2'd0};

  int errors = 0;

  task automatic wait_tracking(output bit reached);
    int limit = 0;
    while ((init_busy || !tracking) && (limit < 3000)) begin
      step(1);
      limit++;
    end
    reached = (limit < 3000);
  endtask

  task automatic send(input int mode);
    if (mode == 2) begin
      probe_queue.push_back({1'b0, 8'd0, KEY});
    end else begin
      fill_queue.push_back({1'b0, 16'd7, KEY});
    end
  endtask

  // Mode 0: first ENABLE after reset. Mode 1: ENABLE set again after an earlier
  // initialisation. Mode 2: first ENABLE after reset with a probe instead of a
  // fill, and a bucket head that leads into a loop, as power-up contents may.
  task automatic run_case(input int mode, input int offset);
    bit reached;
    rst_n <= 1'b0;
    track_enable <= 1'b0;
    bist_start <= 1'b0;
    step(6);
    rst_n <= 1'b1;
    step(20);
    if (mode == 1) begin
      track_enable <= 1'b1;
      step(4);
      wait_tracking(reached);
      step(10);
      track_enable <= 1'b0;
      step(10);
    end
    if (mode == 2) begin
      dut.u_head.u_macro.memory[1] = 64'h0000_0000_8000_0000;
      dut.u_node0.u_macro.memory[0] = {1'b1, 10'd0, 53'd0};
    end
    entry_named = 0;
    vmid_beats = 0;
    syncs = 0;
    window_pops = 0;
    window_walks = 0;
    pop_tracked = 1'b0;

    // request queued offset cycles after track_enable is driven, or before it for a negative offset
    if (offset < 0) begin
      send(mode);
      step(-offset);
      track_enable <= 1'b1;
    end else begin
      track_enable <= 1'b1;
      step(offset);
      send(mode);
    end
    step(3);
    wait_tracking(reached);
    if (mode == 2) begin
      $display("RESULT mode 2 offset %0d: probe walks started in the ENABLE cycle %0d, tracking reached %0d, init_busy %0d, walker busy %0d",
               offset, window_walks, reached, init_busy, dut.u_walker.busy);
      if (!reached) begin
        errors++;
        $display("ERROR mode 2 offset %0d: slice still initialising 3000 cycles after ENABLE", offset);
      end
      probe_queue.delete();
      return;
    end
    settle();

    // probe by the fill's key, then the evict of the entry
    probe_queue.push_back({1'b0, 8'd1, KEY});
    probe_queue.push_back({1'b1, 55'd0});
    settle();
    fill_queue.push_back({1'b1, 16'd7, KEY});
    settle();
    $display("RESULT mode %0d offset %0d: fill pops in the ENABLE cycle %0d, entry beats %0d, VMID beats %0d, syncs %0d, overflow %0d, drops %0d, protocol errors %0d",
             mode, offset, window_pops, entry_named, vmid_beats, syncs, overflow, drops, proto_errors);

    // A fill taken once track_enable is high must be named by the probe.
    if (pop_tracked && ((entry_named != 1) || (proto_errors != 0))) begin
      errors++;
      $display("ERROR mode %0d offset %0d: fill taken with track_enable high is lost", mode, offset);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    track_enable = 1'b0;
    bist_start = 1'b0;
    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = -4; offset <= 2; offset++) begin
        run_case(mode, offset);
      end
    end
    if (errors != 0) begin
      $display("ENABLE WINDOW FAIL %0d", errors);
      $fatal(1);
    end
    $display("ENABLE WINDOW PASS");
    $finish;
  end

endmodule

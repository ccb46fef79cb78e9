// Self-checking top-level testbench of Hilo-RMAP.

module hilo_tb;

  import hilo_pkg::*;
  import hilo_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL = 12'h00c;
  localparam logic [11:0] REG_BIST_RESULT = 12'h010;
  localparam logic [11:0] REG_OVERFLOW = 12'h014;
  localparam logic [11:0] REG_DROPS = 12'h020;
  localparam logic [11:0] REG_ERRORS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h484c5201;

  localparam int STATUS_TRACKING = 0;
  localparam int STATUS_INIT_BUSY = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int STATUS_OVERFLOW = 5;

  // clocks and resets
  real period_ns = 1.111;
  logic clk = 0;
  logic apb_pclk = 0;
  logic test_clk = 0;
  bit test_clock_on = 0;
  logic rst_n = 0;
  logic apb_presetn = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 apb_pclk = ~apb_pclk;

  initial forever begin
    #0.625;
    if (test_clock_on)
      test_clk = ~test_clk;
    else
      test_clk = 0;
  end

  // ports
  logic         cmd_valid = 0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         fill_valid = 0;
  logic         fill_ready;
  logic [71:0]  fill_data = '0;
  logic         inv_valid;
  logic         inv_ready = 0;
  logic [1:0]   inv_kind;
  logic [3:0]   inv_lane_valid;
  logic [63:0]  inv_entry;
  logic [15:0]  inv_vmid;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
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

  reference_model model = new();

  // TLB model state
  typedef enum int {FILLING, LIVE, EVICTING} tlb_state_e;

  typedef struct {
    bit evict;
    int index;
    leaf_key_t key;
  } fill_item_t;

  tlb_state_e tlb_state[int];
  leaf_key_t tlb_key[int];
  fill_item_t fill_queue[$];
  logic [127:0] cmd_queue[$];
  int next_index = 0;
  bit tlb_evicts = 1;

  int fill_gap_pct = 0;
  int cmd_gap_pct = 0;
  int inv_ready_pct = 100;

  // monitor state
  longint cycle = 0;
  bit record_fills = 0;
  longint fill_cycles[$];
  bit monitor_off = 0;
  longint sync_cycles[$];
  real sync_times[$];

  bit latency_armed = 0;
  longint latency_cmd_cycle = 0;
  int latency_result = 0;
  logic [3:0] latency_lanes = '0;
  logic [15:0] latency_entry = '0;

  typedef struct {
    logic [1:0] kind;
    logic [3:0] lanes;
    logic [63:0] entry;
    logic [15:0] vmid;
  } beat_t;

  bit beat_log_on = 0;
  beat_t beat_log[$];

  int edges_in_reset = 0;
  bit post_reset = 0;
  int edges_since_release = 0;
  // rst_n release to the readies: two synchroniser edges, two reset pipeline edges, the ready flops
  localparam int READY_EDGES = 5;
  bit cmd_ready_seen = 0;
  bit fill_ready_seen = 0;
  bit outputs_known = 0;
  bit held_valid = 0;
  logic [1:0] held_kind = '0;
  logic [3:0] held_lanes = '0;
  logic [63:0] held_entry = '0;
  logic [15:0] held_vmid = '0;

  string test_name;
  int seed = 0;

  function automatic void fail(string text);
    model.error(text);
  endfunction

  // drivers

  always @(posedge clk) begin
    fill_item_t item;
    if (!fill_valid || fill_ready) begin
      if (fill_queue.size() > 0 && $urandom_range(99) >= fill_gap_pct) begin
        item = fill_queue.pop_front();
        fill_valid <= 1;
        fill_data <= fill_word(item.evict, item.index, item.key);
      end else begin
        fill_valid <= 0;
      end
    end
  end

  always @(posedge clk) begin
    if (!cmd_valid || cmd_ready) begin
      if (cmd_queue.size() > 0 && $urandom_range(99) >= cmd_gap_pct) begin
        cmd_valid <= 1;
        cmd_data <= cmd_queue.pop_front();
      end else begin
        cmd_valid <= 0;
      end
    end
  end

  // The TLB's readiness never looks at fill_ready, as the interface's rule 3 demands.
  always @(posedge clk)
    inv_ready <= $urandom_range(99) < inv_ready_pct;

  // TLB model

  function automatic int tlb_fill(leaf_key_t key);
    fill_item_t item;
    int index;
    for (int tries = 0; tries < 65536; tries++) begin
      index = next_index;
      next_index = (next_index + 1) % 65536;
      if (!tlb_state.exists(index))
        break;
    end
    tlb_state[index] = FILLING;
    tlb_key[index] = key;
    item.evict = 0;
    item.index = index;
    item.key = key;
    fill_queue.push_back(item);
    return index;
  endfunction

  function automatic void tlb_evict(int index);
    fill_item_t item;
    if (!tlb_state.exists(index) || tlb_state[index] == EVICTING)
      return;
    tlb_state[index] = EVICTING;
    item.evict = 1;
    item.index = index;
    item.key = tlb_key[index];
    fill_queue.push_back(item);
  endfunction

  function automatic void tlb_invalidate_vmid(logic [15:0] vmid);
    foreach (tlb_state[index])
      if (tlb_state[index] != EVICTING && tlb_key[index].vmid == vmid)
        tlb_evict(index);
  endfunction

  // Fills not yet offered are withdrawn as if the walks were discarded.
  function automatic void cancel_queued_fills();
    fill_item_t kept[$];
    foreach (fill_queue[position]) begin
      if (fill_queue[position].evict)
        kept.push_back(fill_queue[position]);
      else
        tlb_state.delete(fill_queue[position].index);
    end
    fill_queue = kept;
  endfunction

  function automatic int tlb_count(logic [15:0] vmid);
    tlb_count = 0;
    foreach (tlb_state[index])
      if (tlb_key[index].vmid == vmid)
        tlb_count++;
  endfunction

  // monitor

  always @(posedge clk) begin
    bit lost;
    bit watching;
    cycle++;
    watching = !test_mode && !monitor_off;

    // core reset
    if (!rst_n) begin
      edges_in_reset++;
      post_reset = 1;
      edges_since_release = 0;
      cmd_ready_seen = 0;
      fill_ready_seen = 0;
      held_valid = 0;
      if (edges_in_reset >= 2 && watching) begin
        if (cmd_ready || fill_ready)
          fail($sformatf("cycle %0d: ready high during core reset", cycle));
        if (inv_valid)
          fail($sformatf("cycle %0d: inv_valid high during core reset", cycle));
      end
    end else if (post_reset && watching) begin
      edges_in_reset = 0;
      edges_since_release++;
      if ((cmd_ready || fill_ready) && edges_since_release - 1 < READY_EDGES)
        fail($sformatf("cycle %0d: ready high %0d clk edges after the release of rst_n", cycle, edges_since_release - 1));
      if (cmd_ready)
        cmd_ready_seen = 1;
      if (fill_ready)
        fill_ready_seen = 1;
      if (cmd_ready_seen && fill_ready_seen) begin
        post_reset = 0;
        outputs_known = 1;
      end else begin
        if (inv_valid)
          fail($sformatf("cycle %0d: inv_valid high before the block is ready after reset", cycle));
        if (edges_since_release > 65) begin
          fail($sformatf("cycle %0d: readies still low 64 cycles after core reset", cycle));
          post_reset = 0;
        end
      end
    end
    lost = !rst_n && edges_in_reset <= 1;

    if (watching && outputs_known) begin
      if (scan_out != '0 || scan_frame != 1'b0)
        fail($sformatf("cycle %0d: scan_out or scan_frame not low in functional mode", cycle));
      if (rst_n && $isunknown({cmd_ready, fill_ready, inv_valid, apb_pready}))
        fail($sformatf("cycle %0d: unknown control output", cycle));
    end

    // fill stream first: a fill and a command of one cycle count fill first
    if (fill_valid && fill_ready) begin
      int index;
      leaf_key_t key;
      index = int'(fill_data[FILL_ENTRY_LSB +: 16]);
      key.ipa = fill_data[FILL_IPA_LSB +: 36];
      key.vmid = fill_data[FILL_VMID_LSB +: 16];
      key.size = fill_data[FILL_SIZE_LSB +: 2];
      if (fill_data[FILL_OP_BIT]) begin
        model.evict(cycle, index);
        tlb_state.delete(index);
        tlb_key.delete(index);
      end else begin
        model.fill(cycle, index, key);
        if (tlb_state.exists(index) && tlb_state[index] == FILLING)
          tlb_state[index] = LIVE;
        if (record_fills)
          fill_cycles.push_back(cycle);
      end
    end

    if (cmd_valid && cmd_ready && !lost) begin
      void'(model.command(cycle, cmd_data));
      if (latency_armed && cmd_data[7:0] == OP_TLBI_S2_IPA)
        latency_cmd_cycle = cycle;
    end

    if (latency_armed && latency_cmd_cycle >= 0 && latency_cmd_cycle < cycle && inv_valid && inv_kind == INV_ENTRY) begin
      latency_result = int'(cycle - latency_cmd_cycle);
      latency_lanes = inv_lane_valid;
      latency_entry = inv_entry[15:0];
      latency_armed = 0;
    end

    // invalidation stream
    if (held_valid && watching) begin
      if (!inv_valid || inv_kind != held_kind
          || (held_kind == INV_ENTRY && (inv_lane_valid != held_lanes || inv_entry != held_entry))
          || (held_kind == INV_VMID && inv_vmid != held_vmid))
        fail($sformatf("cycle %0d: invalidation beat changed before it was taken", cycle));
    end
    held_valid = rst_n && inv_valid && !inv_ready;
    held_kind = inv_kind;
    held_lanes = inv_lane_valid;
    held_entry = inv_entry;
    held_vmid = inv_vmid;

    if (inv_valid && inv_ready && watching) begin
      if (rst_n && $isunknown({inv_kind, inv_lane_valid, inv_entry, inv_vmid}))
        fail($sformatf("cycle %0d: unknown bits in an invalidation beat", cycle));
      if (beat_log_on)
        beat_log.push_back('{inv_kind, inv_lane_valid, inv_entry, inv_vmid});
      case (inv_kind)
        INV_ENTRY: begin
          if (!(inv_lane_valid inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
            fail($sformatf("cycle %0d: entry beat with lane valids %b", cycle, inv_lane_valid));
          for (int lane = 0; lane < 4; lane++) begin
            if (inv_lane_valid[lane]) begin
              int index;
              index = int'(inv_entry[16 * lane +: 16]);
              if (!lost)
                model.entry_beat(cycle, index);
              if (tlb_evicts && tlb_state.exists(index) && tlb_state[index] == LIVE)
                tlb_evict(index);
            end
          end
        end
        INV_VMID: begin
          if (!lost)
            model.vmid_beat(cycle, inv_vmid);
          if (tlb_evicts)
            tlb_invalidate_vmid(inv_vmid);
        end
        INV_SYNC: begin
          if (!lost) begin
            model.sync_beat(cycle);
            sync_cycles.push_back(cycle);
            sync_times.push_back($realtime);
          end
        end
        default: fail($sformatf("cycle %0d: invalidation kind %0d", cycle, inv_kind));
      endcase
    end
  end

  // commands inside the block are lost
  always @(negedge rst_n)
    model.core_reset();

  // waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_fills(int limit, string label = "fills");
    int waited;
    waited = 0;
    while (fill_queue.size() > 0 || fill_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: fill stream not drained after %0d cycles", label, limit));
        return;
      end
    end
  endtask

  // Waits until every command is accepted, every sync completed and every fill and evict taken.
  task automatic drain(int limit, string label = "drain");
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk);
      waited++;
      if (fill_queue.size() > 0 || fill_valid || cmd_queue.size() > 0 || cmd_valid || model.open_syncs() > 0)
        quiet = 0;
      else
        quiet++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (fills %0d, commands %0d, syncs %0d, ready %b%b, inv_valid %b)",
                       label, limit, fill_queue.size(), cmd_queue.size(), model.open_syncs(), cmd_ready, fill_ready, inv_valid));
        return;
      end
    end
  endtask

  task automatic sync_and_drain(int limit, string label = "sync");
    cmd_queue.push_back(cmd_sync());
    drain(limit, label);
  endtask

  task automatic wait_commands(int limit = 2000);
    for (int waited = 0; cmd_queue.size() > 0 || cmd_valid; waited++) begin
      @(posedge clk);
      if (waited > limit) begin
        fail("commands not accepted");
        return;
      end
    end
  endtask

  task automatic tlbi(leaf_key_t key);
    cmd_queue.push_back(tlbi_ipa(key.vmid, key.ipa, 2'd0, 0, 0));
  endtask

  // keys

  function automatic logic [63:0] random64();
    random64 = {$urandom, $urandom};
  endfunction

  function automatic leaf_key_t key_in(logic [1:0] size, logic [15:0] vmid, int slice, int bucket);
    key_in = steer_key(size, vmid, slice, bucket, random64());
  endfunction

  // the leaf of another size that contains the same address
  function automatic leaf_key_t key_with_size(leaf_key_t key, logic [1:0] size);
    key_with_size = key;
    key_with_size.size = size;
  endfunction

  function automatic leaf_key_t random_key(logic [1:0] size, logic [15:0] vmid);
    leaf_key_t key;
    key.size = size;
    key.vmid = vmid;
    key.ipa = random64();
    random_key = key;
  endfunction

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit completed);
    int waits;
    completed = 0;
    slverr = 0;
    rdata = '0;
    // Inputs change 1 ns after the edge, since a task started from an initial block
    // drives them with blocking assignments.
    @(posedge apb_pclk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn)
        break;
      if (apb_pready) begin
        completed = 1;
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %h not complete after 64 cycles", address));
        break;
      end
    end
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata);
    bit slverr;
    bit completed;
    apb_access(0, address, '0, rdata, slverr, completed);
    if (completed && slverr)
      fail($sformatf("APB read of %h failed with pslverr", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_access(1, address, wdata, rdata, slverr, completed);
    if (completed && slverr)
      fail($sformatf("APB write of %h to %h failed with pslverr", wdata, address));
  endtask

  task automatic apb_expect(bit write, logic [11:0] address, logic [31:0] wdata, bit want_error, logic [31:0] want_data, logic [31:0] mask);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_access(write, address, wdata, rdata, slverr, completed);
    if (!completed)
      fail($sformatf("APB %s of %h abandoned", write ? "write" : "read", address));
    else if (slverr != want_error)
      fail($sformatf("APB %s of %h: pslverr %0d, expected %0d", write ? "write" : "read", address, slverr, want_error));
    else if (!write && ((rdata & mask) != (want_data & mask)))
      fail($sformatf("APB read of %h: %h, expected %h under mask %h", address, rdata, want_data, mask));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] want_data, logic [31:0] mask = '1);
    apb_expect(0, address, '0, 0, want_data, mask);
  endtask

  // Sets ENABLE and waits for every slice to track.
  task automatic start_tracking();
    logic [31:0] status;
    apb_write(REG_CTRL, 32'd1);
    for (int poll = 0; poll < 40; poll++) begin
      apb_read(REG_STATUS, status);
      if (status[STATUS_TRACKING] && !status[STATUS_INIT_BUSY])
        return;
    end
    fail("tracking did not start within 40 status reads after ENABLE");
  endtask

  task automatic check_slice_counts(int slice, int drops, int errors);
    read_expect(REG_DROPS + 12'(4 * slice), drops, 32'h7ff);
    read_expect(REG_ERRORS + 12'(4 * slice), errors, 32'hffff);
  endtask

  task automatic check_all_counts_zero();
    for (int slice = 0; slice < SLICES; slice++)
      check_slice_counts(slice, 0, 0);
    read_expect(REG_OVERFLOW, 0, 32'hff);
  endtask

  // Invalidates every entry the TLB holds with VMID-wide commands, as software does before
  // it sets ENABLE, and waits until the TLB has sent every evict.
  task automatic flush_tlb(int limit);
    bit vmids[int];
    int waited;
    foreach (tlb_key[index])
      vmids[int'(tlb_key[index].vmid)] = 1;
    foreach (vmids[vmid])
      cmd_queue.push_back(tlbi_vmall(16'(vmid)));
    sync_and_drain(limit, "flush");
    waited = 0;
    while (tlb_state.size() > 0 || fill_queue.size() > 0 || fill_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("flush: TLB still holds %0d entries", tlb_state.size()));
        return;
      end
    end
  endtask

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.1f", name, value);
  endfunction

  // background traffic for the reset runs

  bit traffic_on = 0;
  leaf_key_t traffic_keys[$];

  task automatic traffic();
    while (traffic_on) begin
      int choice;
      @(posedge clk);
      if (fill_queue.size() > 6 || cmd_queue.size() > 3)
        continue;
      choice = $urandom_range(99);
      if (choice < 45) begin
        void'(tlb_fill(traffic_keys[$urandom_range(traffic_keys.size() - 1)]));
      end else if (choice < 65) begin
        int live[$];
        foreach (tlb_state[index])
          if (tlb_state[index] == LIVE)
            live.push_back(index);
        if (live.size() > 0)
          tlb_evict(live[$urandom_range(live.size() - 1)]);
      end else if (choice < 85) begin
        tlbi(traffic_keys[$urandom_range(traffic_keys.size() - 1)]);
      end else if (choice < 95) begin
        cmd_queue.push_back(cmd_sync());
      end
    end
  endtask

  function automatic void make_traffic_keys(int count, logic [15:0] vmid);
    traffic_keys.delete();
    for (int k = 0; k < count; k++)
      traffic_keys.push_back(random_key(2'($urandom_range(2)), vmid + 16'($urandom_range(1))));
  endfunction

  // runs

  // Every slice walks a long chain of colliding records in one bucket while fills stream
  // in. Chain records use another VMID, so only the target entries at the head of each
  // chain match, and every probe walks the whole chain. The window runs between a sync
  // after the first round and one after the last, so the pipeline latency at both ends
  // cancels. It is 0 when the syncs do not complete.
  task automatic walk_chains(input int chain, input int rounds, input string label, output longint window);
    localparam logic [15:0] TARGET_VMID = 16'h0100;
    localparam logic [15:0] CHAIN_VMID = 16'h0200;
    localparam logic [15:0] STREAM_VMID = 16'h0300;
    int bucket[SLICES];
    leaf_key_t target[SLICES];
    int first_sync;

    window = 0;
    for (int slice = 0; slice < SLICES; slice++)
      bucket[slice] = $urandom_range(BUCKETS - 1);

    // The 2 MB and 1 GB probes of each target must miss every chain, or they would walk one too.
    // They still cost each slice two short probes a round, as they would in use.
    for (int slice = 0; slice < SLICES; slice++) begin
      bit clash;
      do begin
        target[slice] = key_in(SIZE_4K, TARGET_VMID, slice, bucket[slice]);
        clash = 0;
        for (int size = 1; size < 3; size++) begin
          leaf_key_t probe;
          probe = target[slice];
          probe.size = size[1:0];
          if (key_bucket(probe) == bucket[key_slice(probe)])
            clash = 1;
        end
      end while (clash);
    end

    // chains, then two target entries at each head
    for (int node = 0; node < chain; node++)
      for (int slice = 0; slice < SLICES; slice++)
        void'(tlb_fill(key_in(SIZE_4K, CHAIN_VMID, slice, bucket[slice])));
    for (int copy = 0; copy < 2; copy++)
      for (int slice = 0; slice < SLICES; slice++)
        void'(tlb_fill(target[slice]));
    wait_fills(4 * chain * SLICES, label);
    wait_cycles(50);

    // fill stream, kept out of the chain buckets
    for (int count = 0; count < rounds * chain + 400; count++) begin
      leaf_key_t key;
      do
        key = random_key(SIZE_4K, STREAM_VMID);
      while (key_bucket(key) == bucket[key_slice(key)]);
      void'(tlb_fill(key));
    end

    // walks
    first_sync = model.syncs_done;
    for (int round = 0; round < rounds; round++) begin
      for (int slice = 0; slice < SLICES; slice++)
        tlbi(target[slice]);
      if (round == 0)
        cmd_queue.push_back(cmd_sync());
    end
    cmd_queue.push_back(cmd_sync());
    for (int waited = 0; model.syncs_done < first_sync + 2; waited++) begin
      @(posedge clk);
      if (waited > 4 * rounds * chain) begin
        fail($sformatf("%s: %0d of 2 syncs completed, %0d commands waiting", label, model.syncs_done - first_sync, cmd_queue.size()));
        break;
      end
    end
    cancel_queued_fills();
    if (model.syncs_done >= first_sync + 2)
      window = sync_cycles[$] - sync_cycles[$ - 1];
  endtask

  task automatic run_workload();
    localparam int CHAIN = 448;
    localparam int ROUNDS = 8;
    longint window;

    start_tracking();
    model.exact = 1;
    fill_gap_pct = 0;
    cmd_gap_pct = 0;
    inv_ready_pct = 100;
    walk_chains(CHAIN, ROUNDS, "workload", window);
    if (window > 0) begin
      $display("workload: %0d rounds over chains of %0d records in %0d cycles", ROUNDS - 1, CHAIN, window);
      figure("walk_nodes_per_100_cycles", 100.0 * (ROUNDS - 1) * CHAIN / window);
      figure("workload_from_ns", sync_times[$ - 1]);
      figure("workload_to_ns", sync_times[$]);
    end
  endtask

  // Fill rate of one saturated slice, fills alone and then fills paired with evicts
  // as a full TLB sends them.
  task automatic run_fill_rate();
    localparam int FILLS = 900;
    localparam int SKIP = 100;
    localparam int PAIRS = 300;
    localparam logic [15:0] VMID = 16'h0040;
    int oldest[$];
    real fill_rate;
    real pair_rate;
    leaf_key_t keys[$];

    start_tracking();
    model.exact = 1;
    fill_gap_pct = 0;

    // fills alone
    fill_cycles.delete();
    record_fills = 1;
    for (int count = 0; count < FILLS; count++) begin
      leaf_key_t key;
      key = key_in(SIZE_4K, VMID, 0, $urandom_range(BUCKETS - 1));
      keys.push_back(key);
      oldest.push_back(tlb_fill(key));
    end
    wait_fills(6 * FILLS, "fill rate");
    if (fill_cycles.size() == FILLS) begin
      fill_rate = 1000.0 * (FILLS - 1 - SKIP) / (fill_cycles[FILLS - 1] - fill_cycles[SKIP]);
      figure("slice_fills_per_1000_cycles", fill_rate);
    end else begin
      fail($sformatf("fill rate: %0d fills seen, %0d sent", fill_cycles.size(), FILLS));
    end

    // pairs: evict the oldest entry, fill a new one
    fill_cycles.delete();
    for (int count = 0; count < PAIRS; count++) begin
      leaf_key_t key;
      tlb_evict(oldest.pop_front());
      key = key_in(SIZE_4K, VMID, 0, $urandom_range(BUCKETS - 1));
      keys.push_back(key);
      oldest.push_back(tlb_fill(key));
    end
    wait_fills(20 * PAIRS, "pair rate");
    record_fills = 0;
    if (fill_cycles.size() == PAIRS) begin
      pair_rate = 1000.0 * (PAIRS - 1 - SKIP) / (fill_cycles[PAIRS - 1] - fill_cycles[SKIP]);
      figure("slice_pairs_per_1000_cycles", pair_rate);
    end else begin
      fail($sformatf("pair rate: %0d fills seen, %0d sent", fill_cycles.size(), PAIRS));
    end

    // the map still holds exactly the live entries
    for (int count = keys.size() - 64; count < keys.size(); count++)
      tlbi(keys[count]);
    sync_and_drain(20000, "fill rate check");
    check_slice_counts(0, 0, 0);
    read_expect(REG_OVERFLOW, 0, 32'hff);

    pair_periods();
  endtask

  // Evict and fill pairs into one slice at a time, with every victim at place k of its
  // chain and every fill into an empty bucket. While free records are available the
  // evict path takes k + 4 cycles a pair, so a fill that misses the cycle in which it
  // may start, or a freed record released late, shows as a longer period.
  task automatic pair_periods();
    localparam int PAIRS = 32;
    localparam int SKIP = 6;
    localparam logic [15:0] VMID = 16'h0042;
    int victims[SLICES][2][$];
    leaf_key_t fresh[SLICES][2][$];

    flush_tlb(20000);
    fill_gap_pct = 0;

    // the first record filled into a bucket ends up last in its chain
    for (int slice = 0; slice < SLICES; slice++) begin
      int buckets[$];
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        buckets.push_back(bucket);
      buckets.shuffle();
      for (int place = 1; place <= 2; place++) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          int bucket;
          bucket = buckets.pop_front();
          for (int node = 0; node < place; node++) begin
            int index;
            index = tlb_fill(key_in(SIZE_4K, VMID, slice, bucket));
            if (node == 0)
              victims[slice][place - 1].push_back(index);
          end
          fresh[slice][place - 1].push_back(key_in(SIZE_4K, VMID, slice, buckets.pop_front()));
        end
      end
    end
    drain(8000, "pair period setup");

    for (int slice = 0; slice < SLICES; slice++) begin
      for (int place = 1; place <= 2; place++) begin
        real period;
        wait_cycles(20);
        fill_cycles.delete();
        record_fills = 1;
        for (int pair = 0; pair < PAIRS; pair++) begin
          tlb_evict(victims[slice][place - 1][pair]);
          void'(tlb_fill(fresh[slice][place - 1][pair]));
        end
        wait_fills(20 * PAIRS, "pair period");
        record_fills = 0;
        if (fill_cycles.size() != PAIRS) begin
          fail($sformatf("pair period: %0d fills seen, %0d sent", fill_cycles.size(), PAIRS));
        end else begin
          period = real'(fill_cycles[PAIRS - 1] - fill_cycles[SKIP]) / (PAIRS - 1 - SKIP);
          $display("pair period: slice %0d, victims at place %0d: %0.2f cycles a pair", slice, place, period);
          if (period > place + 4)
            fail($sformatf("pair period: slice %0d took %0.2f cycles a pair with victims at place %0d, expected %0d",
                           slice, period, place, place + 4));
        end
      end
    end

    foreach (fresh[slice, place, k])
      tlbi(fresh[slice][place][k]);
    sync_and_drain(8000, "pair period check");
    flush_tlb(8000);
    check_all_counts_zero();
  endtask

  // The hash as the plan gives it, for a leaf of the given size that contains the page
  function automatic logic [31:0] plan_hash(logic [1:0] size, logic [15:0] vmid, logic [35:0] address_page);
    logic [35:0] page;
    page = address_page >> page_shift(size);
    plan_hash = page[31:0]
              ^ {28'd0, page[35:32]}
              ^ {vmid[12:0], vmid[15:0], vmid[15:13]}
              ^ {14'd0, size, 13'd0, size, 1'b0};
  endfunction

  // Where the two other probes of a TLBI go, seen from the slice of the matching leaf
  localparam int PLACEMENTS = 5;
  localparam string PLACEMENT_NAME[PLACEMENTS] = '{"others apart", "others together elsewhere",
                                                   "smaller other shares", "larger other shares", "both others share"};

  // A leaf of the given size in the slice, at an address whose other two probes are
  // placed as asked. A probe that shares the slice reads another bucket, so with the
  // map holding only this leaf's record it finds an empty one.
  function automatic bit placed_key(logic [1:0] size, logic [15:0] vmid, int slice, int placement, output leaf_key_t key);
    for (int tries = 0; tries < 100000; tries++) begin
      logic [31:0] hash;
      logic [31:0] other_hash[2];
      bit shares[2];
      int count;
      bit good;

      key.size = size;
      key.vmid = vmid;
      key.ipa = random64();
      hash = plan_hash(size, vmid, key.ipa);
      if (int'(hash[2:0]) != slice)
        continue;
      count = 0;
      good = 1;
      for (int other = 0; other < 3; other++) begin
        if (other == int'(size))
          continue;
        other_hash[count] = plan_hash(other[1:0], vmid, key.ipa);
        shares[count] = other_hash[count][2:0] == hash[2:0];
        if (shares[count] && other_hash[count][12:3] == hash[12:3])
          good = 0;
        count++;
      end
      case (placement)
        0: good &= !shares[0] && !shares[1] && other_hash[0][2:0] != other_hash[1][2:0];
        1: good &= !shares[0] && !shares[1] && other_hash[0][2:0] == other_hash[1][2:0];
        2: good &= shares[0] && !shares[1];
        3: good &= !shares[0] && shares[1];
        default: good &= shares[0] && shares[1];
      endcase
      if (good)
        return 1;
    end
    return 0;
  endfunction

  // First invalidation latency for a TLBI whose first probed record matches, with
  // nothing else in flight, in every slice, for each leaf size and each placement of
  // the other two probes. The path has ten register stages, so the 4 KB probe gives
  // inv_valid in the tenth cycle, and the 2 MB and 1 GB probes, which leave the
  // decoder second and third, one and two later, whichever slices the others reach.
  task automatic run_latency();
    localparam logic [15:0] VMID = 16'h0077;
    localparam int STAGES = 10;
    int worst;

    start_tracking();
    model.exact = 1;
    inv_ready_pct = 100;
    worst = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int size = 0; size < 3; size++) begin
        for (int placement = 0; placement < PLACEMENTS; placement++) begin
          leaf_key_t key;
          int index;
          string label;

          label = $sformatf("slice %0d size %0d, %s", slice, size, PLACEMENT_NAME[placement]);
          if (!placed_key(size[1:0], VMID, slice, placement, key)) begin
            fail($sformatf("latency: no address found for %s", label));
            continue;
          end

          // the bench places probes by the plan's hash, so the block must hash the same way
          for (int other = 0; other < 3; other++)
            if (plan_hash(other[1:0], VMID, key.ipa) != key_hash(key_with_size(key, other[1:0])))
              fail($sformatf("latency: the package's hash differs from the plan's for %s", label));

          index = tlb_fill(key);
          drain(2000, "latency fill");
          wait_cycles(40);
          latency_result = -1;
          latency_cmd_cycle = -1;
          latency_armed = 1;
          tlbi(key);
          for (int waited = 0; latency_armed && waited < 200; waited++)
            @(posedge clk);
          latency_armed = 0;
          sync_and_drain(2000, "latency sync");
          if (latency_result < 0) begin
            fail($sformatf("latency: no entry beat for %s", label));
          end else begin
            $display("latency: %s: %0d cycles", label, latency_result);
            if (latency_result != STAGES + size)
              fail($sformatf("latency: %s took %0d cycles, the path has %0d stages", label, latency_result, STAGES + size));
            if (latency_lanes != 4'b0001 || int'(latency_entry) != index)
              fail($sformatf("latency: %s gave lanes %b entry %0d first, expected entry %0d alone", label,
                             latency_lanes, latency_entry, index));
            if (latency_result > worst)
              worst = latency_result;
          end
        end
      end
      size3_ahead(slice, VMID);
    end
    $display("FIGURE first_inv_cycles %0d", worst);
  endtask

  // A fill word of size 3 is consumed without effect, so the evict of such a leaf,
  // offered one or two cycles ahead of a TLBI, must not delay the TLBI's first beat,
  // even when the leaf's bucket holds a chain that a search would walk.
  task automatic size3_ahead(int slice, logic [15:0] vmid);
    localparam logic [15:0] CHAIN_VMID = 16'h0079;
    localparam int STAGES = 10;
    leaf_key_t key;
    int chain_bucket;

    do begin
      key = key_in(SIZE_4K, vmid, slice, $urandom_range(BUCKETS - 1));
      chain_bucket = $urandom_range(BUCKETS - 1);
    end while (chain_bucket == key_bucket(key) || key_slice(key_with_size(key, SIZE_2M)) == slice
               || key_slice(key_with_size(key, SIZE_1G)) == slice);
    for (int node = 0; node < 12; node++)
      void'(tlb_fill(key_in(SIZE_4K, CHAIN_VMID, slice, chain_bucket)));
    void'(tlb_fill(key));
    drain(2000, "size 3 ahead setup");

    for (int ahead = 1; ahead <= 2; ahead++) begin
      int odd_index;
      odd_index = tlb_fill(key_in(2'd3, CHAIN_VMID, slice, chain_bucket));
      drain(2000, "size 3 ahead fill");
      wait_cycles(40);
      tlb_evict(odd_index);
      wait_cycles(ahead);
      latency_result = -1;
      latency_cmd_cycle = -1;
      latency_armed = 1;
      tlbi(key);
      for (int waited = 0; latency_armed && waited < 200; waited++)
        @(posedge clk);
      latency_armed = 0;
      sync_and_drain(2000, "size 3 ahead sync");
      if (latency_result != STAGES)
        fail($sformatf("latency: slice %0d took %0d cycles with a size 3 evict %0d cycles ahead, the path has %0d stages",
                       slice, latency_result, ahead, STAGES));
      void'(tlb_fill(key));
    end
    flush_tlb(4000);
  endtask

  // Ordering cases: a TLBI behind a saturated slice, evicts and fills meeting on one
  // bucket, back-to-back evicts of neighbouring records, and a long chain whose evicts
  // all come back while invalidations are still leaving.
  task automatic run_ordering();
    start_tracking();
    model.exact = 1;
    inv_ready_pct = 80;
    order_saturated_slice();
    order_bucket_meetings();
    order_neighbour_evicts();
    order_long_chain(2);
    order_long_chain(6);
    check_all_counts_zero();
    for (int slice = 0; slice < SLICES; slice++)
      bank_pressure(slice, $sformatf("bank pressure in slice %0d", slice));
    for (int slice = 0; slice < SLICES; slice++)
      head_and_bank_pressure(slice, $sformatf("head and bank pressure in slice %0d", slice));
    search_turns();
    for (int slice = 0; slice < SLICES; slice++)
      stale_slot_key(slice);
    order_walks_under_fills();
  endtask

  // Four rounds over chains of 448 records with fills streaming in, the workload in short.
  task automatic order_walks_under_fills();
    longint window;
    flush_tlb(20000);
    fill_gap_pct = 0;
    cmd_gap_pct = 0;
    walk_chains(448, 4, "walks under fills", window);
    if (window > 0)
      $display("walks under fills: 3 rounds over chains of 448 records in %0d cycles", window);
  endtask

  // An evict arrives while eight probes queued ahead of it walk a long chain. Its search
  // gets the walker after the running walk and at most one more probe, so the fills
  // behind it are all taken within three walks, where a search that let every queued
  // probe go first would hold them for eight. The probe key names nothing, so every
  // TLBI walks the whole chain and causes no evict of its own.
  task automatic search_turns();
    localparam int CHAIN = 64;
    localparam int PROBES = 8;
    localparam int FILLS = 16;
    localparam logic [15:0] CHAIN_VMID = 16'h00f0;
    localparam logic [15:0] PROBE_VMID = 16'h00f1;
    localparam logic [15:0] STREAM_VMID = 16'h00f2;
    leaf_key_t probe[SLICES];
    int victim[SLICES];
    leaf_key_t stream[$];

    fill_gap_pct = 0;
    for (int slice = 0; slice < SLICES; slice++)
      do
        probe[slice] = key_in(SIZE_4K, PROBE_VMID, slice, $urandom_range(BUCKETS - 1));
      while (key_slice(key_with_size(probe[slice], SIZE_2M)) == slice || key_slice(key_with_size(probe[slice], SIZE_1G)) == slice);
    for (int node = 0; node < CHAIN; node++)
      for (int slice = 0; slice < SLICES; slice++)
        void'(tlb_fill(key_in(SIZE_4K, CHAIN_VMID, slice, key_bucket(probe[slice]))));
    for (int slice = 0; slice < SLICES; slice++)
      victim[slice] = tlb_fill(key_outside(STREAM_VMID, slice, '{key_bucket(probe[slice])}));
    drain(8000, "search turn setup");

    cmd_gap_pct = 0;
    inv_ready_pct = 100;
    for (int slice = 0; slice < SLICES; slice++) begin
      longint start;
      longint elapsed;
      wait_cycles(20);
      repeat (PROBES)
        tlbi(probe[slice]);
      wait_commands();
      start = cycle;
      tlb_evict(victim[slice]);
      repeat (FILLS) begin
        stream.push_back(key_outside(STREAM_VMID, slice, '{key_bucket(probe[slice])}));
        void'(tlb_fill(stream[$]));
      end
      wait_fills(PROBES * (CHAIN + 20), "search turn");
      elapsed = cycle - start;
      $display("search turn: slice %0d took the fills behind the evict in %0d cycles", slice, elapsed);
      if (elapsed > 3 * (CHAIN + 8) + 4 * FILLS)
        fail($sformatf("search turn: slice %0d held the evict and its fills for %0d cycles behind walks of %0d records",
                       slice, elapsed, CHAIN));
    end

    foreach (stream[k])
      tlbi(stream[k]);
    sync_and_drain(8000, "search turn");
  endtask

  // A slot keeps the word address of its last write after it drains. Here slot 4 is left
  // holding a record of bank 0 that is then given to the sixth fill of a head and bank
  // pressure burst, so that fill's head write enters slot 4 with its node write staged
  // beside it and the free slot's old address equal to the node write's. Both writes
  // must still reach their tables, so the entry is named when its TLBI comes.
  task automatic stale_slot_key(int slice);
    localparam logic [15:0] CHAIN_VMID = 16'h00b8;
    localparam logic [15:0] PAD_VMID = 16'h00b9;
    localparam logic [15:0] STREAM_VMID = 16'h00ba;
    localparam logic [15:0] PROBE_VMID = 16'h00bb;
    localparam int CHAIN_BLOCKS = 30;
    localparam int SPARES = 24;
    localparam int PILE = 14;
    int buckets[$];
    leaf_key_t chain_key;
    leaf_key_t probe;
    leaf_key_t burst_probe;
    int spares[$];
    int piled[$];
    leaf_key_t keys[$];
    int words[$];

    // fresh map, so the free list starts at record 0
    flush_tlb(20000);
    apb_write(REG_CTRL, 32'h0);
    start_tracking();
    model.exact = 1;

    // a chain walk for the pile, and a probe of three buckets for the burst
    begin
      int bucket;
      do begin
        bucket = $urandom_range(BUCKETS - 1);
        probe = key_in(SIZE_4K, PROBE_VMID, slice, bucket);
      end while (key_slice(key_with_size(probe, SIZE_2M)) == slice || key_slice(key_with_size(probe, SIZE_1G)) == slice);
      buckets.push_back(bucket);
      chain_key = key_in(SIZE_4K, CHAIN_VMID, slice, bucket);
    end
    do
      burst_probe = slice_only_key(PROBE_VMID, slice);
    while (key_bucket(burst_probe) inside {buckets} || key_bucket(key_with_size(burst_probe, SIZE_2M)) inside {buckets}
           || key_bucket(key_with_size(burst_probe, SIZE_1G)) inside {buckets});
    for (int size = 0; size < 3; size++)
      buckets.push_back(key_bucket(key_with_size(burst_probe, size[1:0])));

    // chain records in banks 0, 0 and 2, one bank 0 record under each burst bucket, then spares of bank 0
    fill_gap_pct = 0;
    for (int block = 0; block < CHAIN_BLOCKS + 3 + SPARES; block++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (block < CHAIN_BLOCKS && (bank == 0 || (bank == 2 && block % 2 == 1)))
          void'(tlb_fill(chain_key));
        else if (block >= CHAIN_BLOCKS && block < CHAIN_BLOCKS + 3 && bank == 0)
          void'(tlb_fill(key_in(SIZE_4K, CHAIN_VMID, slice, buckets[1 + block - CHAIN_BLOCKS])));
        else if (block >= CHAIN_BLOCKS + 3 && bank == 0)
          spares.push_back(tlb_fill(key_outside(PAD_VMID, slice, buckets)));
        else
          void'(tlb_fill(key_outside(PAD_VMID, slice, buckets)));
      end
    end
    drain(20000, "stale slot setup");
    foreach (spares[k])
      tlb_evict(spares[k]);
    drain(20000, "stale slot setup");

    // pile: node writes wait behind the walks and take one slot lower each
    cmd_gap_pct = 0;
    inv_ready_pct = 100;
    for (int waited = 0; waited < 40; waited++) begin
      if (cmd_queue.size() < 2)
        tlbi(probe);
      @(posedge clk);
    end
    while (piled.size() < PILE || fill_queue.size() > 0 || fill_valid) begin
      if (cmd_queue.size() < 2)
        tlbi(probe);
      if (fill_queue.size() == 0 && piled.size() < PILE) begin
        keys.push_back(key_outside(STREAM_VMID, slice, buckets));
        buckets.push_back(key_bucket(keys[$]));
        piled.push_back(tlb_fill(keys[$]));
      end
      @(posedge clk);
    end
    sync_and_drain(20000, "stale slot pile");

    // The first four pile writes still drain before the walks hold bank 0, so the
    // eleventh enters slot 4. Freed first, its record comes back sixth, after the two
    // records that the free list holds ready and three more freed after it.
    tlb_evict(piled[10]);
    for (int k = 2; k < 5; k++)
      tlb_evict(piled[k]);
    drain(2000, "stale slot evicts");
    wait_cycles(20);

    // burst: heads wait in slots 0 to 3, the first two fills sharing a head word
    while (words.size() < 5) begin
      int word;
      word = $urandom_range(BUCKETS / 4 - 1);
      if (!(word inside {words}) && !((4 * word) inside {buckets}) && !((4 * word + 1) inside {buckets})
          && !((4 * word + 2) inside {buckets}) && !((4 * word + 3) inside {buckets}))
        words.push_back(word);
    end
    repeat (4)
      tlbi(burst_probe);
    wait_commands();
    for (int count = 0; count < 6; count++) begin
      leaf_key_t key;
      do
        key = key_in(SIZE_4K, STREAM_VMID, slice, 4 * words[count == 0 ? 0 : count - 1] + $urandom_range(3));
      while (key_bucket(key) inside {buckets});
      buckets.push_back(key_bucket(key));
      keys.push_back(key);
      void'(tlb_fill(key));
    end
    wait_fills(2000, "stale slot burst");
    wait_cycles(40);

    foreach (keys[k])
      tlbi(keys[k]);
    sync_and_drain(20000, "stale slot");
    check_slice_counts(slice, 0, 0);
    flush_tlb(20000);
    check_slice_counts(slice, 0, 0);
  endtask

  task automatic order_saturated_slice();
    localparam logic [15:0] VMID = 16'h0011;
    leaf_key_t key;
    int index;
    command_record record;
    bit covered;

    fill_gap_pct = 0;
    for (int trial = 0; trial < 4; trial++) begin
      // the TLBI follows the last fill's acceptance
      for (int count = 0; count < 150; count++) begin
        key = key_in(SIZE_4K, VMID, 3, $urandom_range(BUCKETS - 1));
        index = tlb_fill(key);
      end
      while (tlb_state.exists(index) && tlb_state[index] == FILLING)
        @(posedge clk);
      tlbi(key);
      while (cmd_queue.size() > 0 || cmd_valid)
        @(posedge clk);
      record = model.pending[$];
      covered = 0;
      foreach (record.must[position])
        if (record.must[position].index == index)
          covered = 1;
      if (!covered)
        fail("ordering: the last fill was not among the entries its TLBI must name");
      sync_and_drain(5000, "saturated slice");

      // the TLBI offered together with the last fill, either may be taken first
      for (int count = 0; count < 60; count++) begin
        key = key_in(SIZE_4K, VMID, 3, $urandom_range(BUCKETS - 1));
        index = tlb_fill(key);
      end
      while (fill_queue.size() > 0)
        @(posedge clk);
      tlbi(key);
      sync_and_drain(5000, "saturated slice, same cycle");
    end
    fill_gap_pct = 0;
  endtask

  task automatic order_bucket_meetings();
    localparam logic [15:0] VMID = 16'h0022;
    for (int trial = 0; trial < 6; trial++) begin
      int slice;
      int bucket;
      leaf_key_t keys[6];
      int entry[6];

      slice = $urandom_range(SLICES - 1);
      bucket = $urandom_range(BUCKETS - 1);
      foreach (keys[k])
        keys[k] = key_in(SIZE_4K, VMID, slice, bucket);
      for (int k = 0; k < 3; k++)
        entry[k] = tlb_fill(keys[k]);
      drain(2000, "bucket setup");

      // back to back on the fill port: evict then fill, fill then evict, fill then its own evict
      fill_gap_pct = 0;
      tlb_evict(entry[0]);
      entry[3] = tlb_fill(keys[3]);
      entry[4] = tlb_fill(keys[4]);
      tlb_evict(entry[1]);
      entry[5] = tlb_fill(keys[5]);
      tlb_evict(entry[5]);
      wait_fills(2000, "bucket meetings");

      foreach (keys[k])
        tlbi(keys[k]);
      sync_and_drain(4000, "bucket meetings");
      check_slice_counts(slice, 0, 0);
    end
  endtask

  task automatic order_neighbour_evicts();
    localparam logic [15:0] VMID = 16'h0033;
    for (int trial = 0; trial < 6; trial++) begin
      int slice;
      int bucket;
      leaf_key_t keys[5];
      int entry[5];

      slice = $urandom_range(SLICES - 1);
      bucket = $urandom_range(BUCKETS - 1);
      foreach (keys[k]) begin
        keys[k] = key_in(SIZE_4K, VMID, slice, bucket);
        entry[k] = tlb_fill(keys[k]);
      end
      drain(2000, "chain setup");

      // the last two fills sit at the head of the chain
      fill_gap_pct = 0;
      tlb_evict(entry[4]);
      tlb_evict(entry[3]);
      wait_fills(2000, "neighbour evicts");
      foreach (keys[k])
        tlbi(keys[k]);
      sync_and_drain(4000, "neighbour evicts");

      // freed records come back into the same bucket and the chain must still end
      for (int k = 3; k < 5; k++)
        entry[k] = tlb_fill(keys[k]);
      void'(tlb_fill(key_in(SIZE_4K, VMID, slice, bucket)));
      drain(2000, "chain refill");
      foreach (keys[k])
        tlbi(keys[k]);
      sync_and_drain(4000, "chain refill");
      check_slice_counts(slice, 0, 0);
    end
  endtask

  task automatic order_long_chain(int slice);
    localparam int ENTRIES = 300;
    localparam logic [15:0] VMID = 16'h0044;
    leaf_key_t key;

    key = key_in(SIZE_4K, VMID, slice, $urandom_range(BUCKETS - 1));
    fill_gap_pct = 10;
    for (int count = 0; count < ENTRIES; count++)
      void'(tlb_fill(key));
    drain(4 * ENTRIES, "long chain fills");

    // The TLB takes fewer entries a cycle than the walk finds, so the slice's beat
    // queue fills and its pointers wrap while it drains.
    inv_ready_pct = 15;
    tlbi(key);
    sync_and_drain(40 * ENTRIES, "long chain");
    if (tlb_count(VMID) != 0)
      fail($sformatf("long chain: %0d entries still in the TLB", tlb_count(VMID)));
    tlbi(key);
    sync_and_drain(4000, "long chain after evicts");
    inv_ready_pct = 80;
  endtask

  // A 4 KB key of the slice outside the given buckets, whose 2 MB and 1 GB leaves miss them too.
  function automatic leaf_key_t key_outside(logic [15:0] vmid, int slice, int avoid[$]);
    leaf_key_t key;
    bit clash;
    do begin
      key = key_in(SIZE_4K, vmid, slice, $urandom_range(BUCKETS - 1));
      clash = 0;
      for (int size = 0; size < 3; size++)
        foreach (avoid[k])
          if (key_slice(key_with_size(key, size[1:0])) == slice && key_bucket(key_with_size(key, size[1:0])) == avoid[k])
            clash = 1;
    end while (clash);
    key_outside = key;
  endfunction

  // Node writes wait in the forwarding buffer only while the walker reads their bank,
  // and a fill can only take a record once the free list has read it from its bank.
  // After ENABLE a slice gives out records from banks 0, 1, 2 and 3 in turn, and an
  // evicted record is given out again first, so the order of fills places each record.
  // A chain read in banks 0, 0 and 2 by turns leaves bank 0 idle one cycle in three,
  // which the free list takes to read the next spare record of bank 0, so fills keep
  // taking bank 0 records while their writes wait behind the walk. The buffer then
  // holds nine or ten of them with a fill entering beside. Every entry is probed and
  // evicted afterwards, so a write that was lost shows as a missing name or a
  // protocol error.
  task automatic bank_pressure(int slice, string label);
    localparam logic [15:0] CHAIN_VMID = 16'h00d0;
    localparam logic [15:0] PAD_VMID = 16'h00d1;
    localparam logic [15:0] STREAM_VMID = 16'h00d2;
    localparam logic [15:0] PROBE_VMID = 16'h00d3;
    localparam int CHAIN_BLOCKS = 60;
    localparam int SPARES = 64;
    int buckets[$];
    leaf_key_t chain_key;
    leaf_key_t probe;
    int spares[$];
    leaf_key_t stream[$];

    // fresh map, so the free list starts at record 0
    flush_tlb(20000);
    apb_write(REG_CTRL, 32'h0);
    start_tracking();
    model.exact = 1;

    // the walks' 2 MB and 1 GB probes go to other slices
    begin
      int bucket;
      do begin
        bucket = $urandom_range(BUCKETS - 1);
        probe = key_in(SIZE_4K, PROBE_VMID, slice, bucket);
      end while (key_slice(key_with_size(probe, SIZE_2M)) == slice || key_slice(key_with_size(probe, SIZE_1G)) == slice);
      buckets.push_back(bucket);
      chain_key = key_in(SIZE_4K, CHAIN_VMID, slice, bucket);
    end

    // the chain takes fills 8n, 8n+4 and 8n+6, records of banks 0, 0 and 2, then a spare in bank 0 every four
    fill_gap_pct = 0;
    for (int block = 0; block < CHAIN_BLOCKS + SPARES; block++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (block < CHAIN_BLOCKS && (bank == 0 || (bank == 2 && block % 2 == 1)))
          void'(tlb_fill(chain_key));
        else if (block >= CHAIN_BLOCKS && bank == 0)
          spares.push_back(tlb_fill(key_outside(PAD_VMID, slice, buckets)));
        else
          void'(tlb_fill(key_outside(PAD_VMID, slice, buckets)));
      end
    end
    drain(20000, label);
    foreach (spares[k])
      tlb_evict(spares[k]);
    drain(20000, label);

    // walks back to back while new fills take the spares
    cmd_gap_pct = 0;
    inv_ready_pct = 100;
    while (stream.size() < SPARES || fill_queue.size() > 0 || fill_valid) begin
      if (cmd_queue.size() < 2)
        tlbi(probe);
      if (fill_queue.size() < 2 && stream.size() < SPARES) begin
        stream.push_back(key_outside(STREAM_VMID, slice, buckets));
        void'(tlb_fill(stream[$]));
      end
      @(posedge clk);
    end
    sync_and_drain(20000, label);

    foreach (stream[k])
      tlbi(stream[k]);
    tlbi(chain_key);
    sync_and_drain(20000, label);
    check_slice_counts(slice, 0, 0);
    flush_tlb(20000);
    check_slice_counts(slice, 0, 0);
  endtask

  // Head writes take the lowest free slots of the forwarding buffer and node writes
  // the highest, so the two meet near the middle. Here the walker reads a head and a
  // record of bank 0 in every other cycle, because each of the three buckets that the
  // probes of one TLBI read holds one record, and fills read their head words in the
  // cycles between. Head writes then wait for the head port, and node writes wait for bank 0,
  // which the free list also reads to hand out spare records. The TLBIs of a burst are
  // accepted before its fills, so their probes do not wait for the fills. The first two
  // fills of a burst share a head word, so their head writes share a slot. The sixth
  // fill then finds head writes in slots 0 to 3 and node writes in slots 6 to 10, and
  // its own writes take slots 4 and 5. Every entry is probed afterwards, so a write
  // that was lost shows as a missing name.
  task automatic head_and_bank_pressure(int slice, string label);
    localparam logic [15:0] CHAIN_VMID = 16'h00e0;
    localparam logic [15:0] PAD_VMID = 16'h00e1;
    localparam logic [15:0] STREAM_VMID = 16'h00e2;
    localparam logic [15:0] PROBE_VMID = 16'h00e3;
    localparam int BURSTS = 4;
    localparam int BURST_FILLS = 6;
    int buckets[$];
    leaf_key_t probe;
    int spares[$];
    leaf_key_t stream[$];

    // fresh map, so the free list starts at record 0
    flush_tlb(20000);
    apb_write(REG_CTRL, 32'h0);
    start_tracking();
    model.exact = 1;

    probe = slice_only_key(PROBE_VMID, slice);
    for (int size = 0; size < 3; size++)
      buckets.push_back(key_bucket(key_with_size(probe, size[1:0])));

    // one record of bank 0 in each probed bucket, then a spare in bank 0 every four
    fill_gap_pct = 0;
    for (int block = 0; block < 3 + BURSTS * BURST_FILLS; block++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (block < 3 && bank == 0)
          void'(tlb_fill(key_in(SIZE_4K, CHAIN_VMID, slice, buckets[block])));
        else if (block >= 3 && bank == 0)
          spares.push_back(tlb_fill(key_outside(PAD_VMID, slice, buckets)));
        else
          void'(tlb_fill(key_outside(PAD_VMID, slice, buckets)));
      end
    end
    drain(20000, label);
    foreach (spares[k])
      tlb_evict(spares[k]);
    drain(20000, label);

    // bursts
    cmd_gap_pct = 0;
    inv_ready_pct = 100;
    for (int burst = 0; burst < BURSTS; burst++) begin
      repeat (4)
        tlbi(probe);
      wait_commands();
      for (int count = 0; count < BURST_FILLS; count++) begin
        leaf_key_t key;
        if (count == 1) begin
          do
            key = key_in(SIZE_4K, STREAM_VMID, slice, (key_bucket(stream[$]) & ~3) + $urandom_range(3));
          while (key_bucket(key) inside {buckets});
        end else begin
          key = key_outside(STREAM_VMID, slice, buckets);
        end
        stream.push_back(key);
        void'(tlb_fill(key));
      end
      wait_fills(2000, label);
      wait_cycles(40);
    end
    sync_and_drain(20000, label);

    foreach (stream[k])
      tlbi(stream[k]);
    tlbi(probe);
    sync_and_drain(20000, label);
    check_slice_counts(slice, 0, 0);
    flush_tlb(20000);
    check_slice_counts(slice, 0, 0);
  endtask

  // All records of slice 0 in use, then overflow. The flag holds until the next
  // initialisation, whatever the evicts that find no record do to the drop count.
  task automatic run_overflow();
    localparam int LEAVES = 64;
    localparam int COPIES = 16;
    localparam logic [15:0] FULL_VMID = 16'h0060;
    localparam logic [15:0] MASS_VMID = 16'h0061;
    localparam logic [15:0] LATE_VMID = 16'h0062;
    localparam int DROPPED = 20;
    leaf_key_t leaves[LEAVES];
    int order[$];
    leaf_key_t mass[$];
    leaf_key_t late[$];
    logic [31:0] value;

    start_tracking();
    model.exact = 1;
    fill_gap_pct = 0;
    inv_ready_pct = 90;

    // every record in use, with record numbers shuffled by evicts and refills
    for (int leaf = 0; leaf < LEAVES; leaf++)
      leaves[leaf] = key_in(SIZE_4K, FULL_VMID, 0, $urandom_range(BUCKETS - 1));
    for (int copy = 0; copy < COPIES; copy++)
      for (int leaf = 0; leaf < LEAVES; leaf++)
        order.push_back(tlb_fill(leaves[leaf]));
    drain(4 * NODES, "full slice");
    read_expect(REG_OVERFLOW, 0, 32'hff);
    for (int k = 0; k < 4; k++) begin
      tlb_evict(order[k]);
      tlb_evict(order[NODES - 1 - k]);
    end
    for (int k = 0; k < 56; k++)
      tlb_evict(order[4 + $urandom_range(NODES - 9)]);
    wait_fills(2000, "full slice evicts");
    while (tlb_state.size() < NODES)
      void'(tlb_fill(leaves[$urandom_range(LEAVES - 1)]));
    drain(2000, "full slice refill");
    read_expect(REG_OVERFLOW, 0, 32'hff);
    check_slice_counts(0, 0, 0);
    foreach (leaves[leaf])
      tlbi(leaves[leaf]);
    sync_and_drain(8 * NODES, "full slice walks");
    drain(8 * NODES, "full slice evicts back");
    if (tlb_count(FULL_VMID) != 0)
      fail($sformatf("full slice: %0d entries not named", tlb_count(FULL_VMID)));
    check_slice_counts(0, 0, 0);

    // overflow: the last fills find no free record
    for (int count = 0; count < NODES - 24; count++) begin
      mass.push_back(key_in(SIZE_4K, MASS_VMID, 0, $urandom_range(BUCKETS - 1)));
      void'(tlb_fill(mass[$]));
    end
    for (int count = 0; count < 24 + DROPPED; count++) begin
      late.push_back(key_in(SIZE_4K, LATE_VMID, 0, $urandom_range(BUCKETS - 1)));
      void'(tlb_fill(late[$]));
    end
    drain(4 * NODES, "overflow fills");
    read_expect(REG_OVERFLOW, 32'h1, 32'hff);
    read_expect(REG_STATUS, 32'h1 << STATUS_OVERFLOW, 32'h1 << STATUS_OVERFLOW);
    check_slice_counts(0, DROPPED, 0);

    // flag and counts are read-only
    apb_expect(1, REG_OVERFLOW, 32'h0, 1, 0, 0);
    apb_expect(1, REG_DROPS, 32'h0, 1, 0, 0);
    apb_expect(1, REG_ERRORS, 32'h0, 1, 0, 0);
    read_expect(REG_OVERFLOW, 32'h1, 32'hff);
    check_slice_counts(0, DROPPED, 0);

    // a dropped leaf falls back to its VMID, and the TLB's evicts bring the count back
    // to zero while the flag holds
    model.exact = 0;
    model.fallback = 1;
    tlbi(late[$]);
    wait_commands();
    model.fallback = 0;
    sync_and_drain(8 * NODES, "dropped leaf");
    drain(8 * NODES, "dropped leaf evicts");
    if (tlb_count(LATE_VMID) != 0)
      fail("overflow: entries of the dropped leaf's VMID were not invalidated");
    wait_cycles(100);
    check_slice_counts(0, 0, 0);
    read_expect(REG_OVERFLOW, 32'h1, 32'hff);
    read_expect(REG_STATUS, 32'h1 << STATUS_OVERFLOW, 32'h1 << STATUS_OVERFLOW);

    // with the count at zero a probe of a live leaf still falls back
    model.fallback = 1;
    tlbi(mass[$urandom_range(mass.size() - 1)]);
    wait_commands();
    model.fallback = 0;
    sync_and_drain(8 * NODES, "fallback at zero");
    drain(8 * NODES, "fallback at zero evicts");
    if (tlb_count(MASS_VMID) != 0)
      fail("overflow: entries of the live leaf's VMID were not invalidated");
    wait_cycles(100);
    check_slice_counts(0, 0, 0);
    read_expect(REG_OVERFLOW, 32'h1, 32'hff);

    // the next initialisation clears the flag, and tracking is exact again
    flush_tlb(4 * NODES);
    apb_write(REG_CTRL, 32'h0);
    start_tracking();
    check_all_counts_zero();
    read_expect(REG_STATUS, 0, 32'h1 << STATUS_OVERFLOW);
    model.exact = 1;
    mass.delete();
    for (int count = 0; count < 64; count++) begin
      mass.push_back(key_in(SIZE_4K, MASS_VMID, 0, $urandom_range(BUCKETS - 1)));
      void'(tlb_fill(mass[$]));
    end
    drain(2000, "after initialisation");
    for (int k = 0; k < 16; k++)
      tlbi(mass[$urandom_range(mass.size() - 1)]);
    sync_and_drain(8 * NODES, "after initialisation");
    apb_read(REG_ERRORS, value);
    if (value[15:0] != 0)
      fail($sformatf("overflow: protocol errors %0d", value[15:0]));
    flush_tlb(4 * NODES);

    // evicts of entries filled before the last initialisation
    for (int start = 0; start < EARLY_STARTS; start++)
      early_evicts(0, start, start % PLACEMENTS);
    early_evicts($urandom_range(1, SLICES - 1), $urandom_range(EARLY_STARTS - 1), PLACEMENTS - 1);
  endtask

  // How the map is emptied while the TLB still owes the evicts of A, B and C
  localparam int EARLY_STARTS = 5;
  localparam string EARLY_START_NAME[EARLY_STARTS] = '{"ENABLE cleared, then VMALL", "VMALL, then ENABLE cleared",
                                                       "core reset", "APB reset", "memory test"};

  // Entries A, B and C of the slice are invalidated by a VMID-wide command, and the map
  // is emptied by the next initialisation before the TLB sends their evicts. The slice
  // then overflows by one fill, entry D, and only then do the evicts of A, B and C come.
  // They find no record, the first lowers the drop count to zero and the other two
  // count protocol errors, but the overflow flag must hold, so that a TLBI of D's leaf
  // still names D, here by a VMID-wide beat for each of its probes in the slice. The
  // placement says which of D's 2 MB and 1 GB probes share the slice.
  task automatic early_evicts(int slice, int start, int placement);
    localparam logic [15:0] EARLY_VMID = 16'h0063;
    localparam logic [15:0] FULL_VMID = 16'h0064;
    localparam logic [15:0] DROPPED_VMID = 16'h0065;
    string label;
    int early[$];
    leaf_key_t dropped;
    int dropped_index;
    int probes_here;
    int vmid_beats;
    bit completed;
    logic [31:0] status;

    label = $sformatf("early evicts, slice %0d, %s", slice, EARLY_START_NAME[start]);
    inv_ready_pct = 100;
    fill_gap_pct = 0;

    // A, B and C in a fresh map
    flush_tlb(4 * NODES);
    apb_write(REG_CTRL, 32'h0);
    start_tracking();
    model.exact = 1;
    read_expect(REG_STATUS, 32'h1 << STATUS_TRACKING, 32'h1 << STATUS_TRACKING | 32'h1 << STATUS_OVERFLOW);
    for (int k = 0; k < 3; k++)
      early.push_back(tlb_fill(key_in(SIZE_4K, EARLY_VMID, slice, $urandom_range(BUCKETS - 1))));
    drain(2000, label);

    // invalidated and the map emptied, with the TLB keeping their evicts back
    tlb_evicts = 0;
    case (start)
      0: begin
        apb_write(REG_CTRL, 32'h0);
        cmd_queue.push_back(tlbi_vmall(EARLY_VMID));
        sync_and_drain(2000, label);
      end
      1: begin
        cmd_queue.push_back(tlbi_vmall(EARLY_VMID));
        sync_and_drain(2000, label);
        apb_write(REG_CTRL, 32'h0);
      end
      2: begin
        pulse_resets(0);
        wait_cycles(80);
        read_expect(REG_CTRL, 0, 32'h1);
        cmd_queue.push_back(tlbi_vmall(EARLY_VMID));
        sync_and_drain(2000, label);
      end
      3: begin
        pulse_resets(1);
        wait_cycles(20);
        read_expect(REG_CTRL, 0, 32'h1);
        cmd_queue.push_back(tlbi_vmall(EARLY_VMID));
        sync_and_drain(2000, label);
      end
      default: begin
        apb_write(REG_CTRL, 32'h0);
        cmd_queue.push_back(tlbi_vmall(EARLY_VMID));
        sync_and_drain(2000, label);
        apb_write(REG_BIST_CTRL, 32'h1);
        completed = 0;
        for (int poll = 0; poll < 400 && !completed; poll++) begin
          apb_read(REG_STATUS, status);
          completed = status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY];
        end
        if (!completed)
          fail($sformatf("%s: memory test did not finish", label));
      end
    endcase
    tlb_evicts = 1;
    foreach (early[k])
      if (!tlb_state.exists(early[k]))
        fail($sformatf("%s: evict of entry %0d sent too soon", label, early[k]));

    // a new initialisation with the TLB holding no valid entry
    start_tracking();
    read_expect(REG_STATUS, 32'h1 << STATUS_TRACKING, 32'h1 << STATUS_TRACKING | 32'h1 << STATUS_INIT_BUSY);
    check_slice_counts(slice, 0, 0);
    read_expect(REG_OVERFLOW, 0, 32'hff);

    // 1,025 fills, and the last one, D, finds no free record
    for (int count = 0; count < NODES; count++)
      void'(tlb_fill(key_in(SIZE_4K, FULL_VMID, slice, $urandom_range(BUCKETS - 1))));
    if (!placed_key(SIZE_4K, DROPPED_VMID, slice, placement, dropped))
      fail($sformatf("%s: no address found for D, %s", label, PLACEMENT_NAME[placement]));
    dropped_index = tlb_fill(dropped);
    drain(4 * NODES, label);
    read_expect(REG_OVERFLOW, 32'h1 << slice, 32'hff);
    read_expect(REG_STATUS, 32'h1 << STATUS_OVERFLOW, 32'h1 << STATUS_OVERFLOW);
    check_slice_counts(slice, 1, 0);

    // the owed evicts, none of which finds a record
    foreach (early[k])
      tlb_evict(early[k]);
    wait_fills(200, label);
    wait_cycles(50);
    read_expect(REG_OVERFLOW, 32'h1 << slice, 32'hff);
    read_expect(REG_STATUS, 32'h1 << STATUS_OVERFLOW, 32'h1 << STATUS_OVERFLOW);
    check_slice_counts(slice, 0, 2);

    // TLBI of D's leaf and a sync: every probe of it in the slice gives one VMID-wide
    // beat for D's VMID, the probes elsewhere find empty buckets, and the completion is last
    probes_here = 0;
    for (int size = 0; size < 3; size++)
      if (int'(plan_hash(size[1:0], DROPPED_VMID, dropped.ipa) & 32'h7) == slice)
        probes_here++;
    model.exact = 0;
    model.fallback = 1;
    beat_log.delete();
    beat_log_on = 1;
    tlbi(dropped);
    wait_commands();
    model.fallback = 0;
    sync_and_drain(2000, label);
    beat_log_on = 0;
    vmid_beats = 0;
    foreach (beat_log[k]) begin
      if (k == beat_log.size() - 1) begin
        if (beat_log[k].kind != INV_SYNC)
          fail($sformatf("%s: last beat of kind %0d, expected the sync completion", label, beat_log[k].kind));
      end else if (beat_log[k].kind == INV_VMID && beat_log[k].vmid == DROPPED_VMID) begin
        vmid_beats++;
      end else begin
        fail($sformatf("%s: beat of kind %0d (lanes %b entry %h vmid %0d) before the completion", label,
                       beat_log[k].kind, beat_log[k].lanes, beat_log[k].entry, beat_log[k].vmid));
      end
    end
    if (vmid_beats != probes_here)
      fail($sformatf("%s: %0d VMID-wide beats for D's VMID before the completion, expected %0d", label, vmid_beats, probes_here));
    $display("%s: %0d VMID-wide beats for entry %0d before the completion", label, vmid_beats, dropped_index);

    // D's evict finds no record with the count at zero, and the flag still holds
    drain(2000, label);
    if (tlb_state.exists(dropped_index))
      fail($sformatf("%s: entry %0d still in the TLB", label, dropped_index));
    wait_cycles(50);
    check_slice_counts(slice, 0, 3);
    read_expect(REG_OVERFLOW, 32'h1 << slice, 32'hff);

    // the full slice emptied with tracking off, and a fresh map
    apb_write(REG_CTRL, 32'h0);
    flush_tlb(4 * NODES);
    start_tracking();
    check_all_counts_zero();
    model.exact = 1;
  endtask

  // Ranges, VMID-wide commands and syncs while the TLB holds back inv_ready.
  // Merge turns, seen at the inv_ ports. Every slice names a run of RUN entries of one leaf
  // at once, so the eight beat queues offer more entries than the four lanes take and every
  // queue stays full. The round-robin pointer moves one past the first slice taken in every
  // beat, so no slice with entries still to name may miss more than MAX_MISSED entry beats in
  // a row; with a pointer that stands still, the four slices after it take every lane until
  // their runs end. VMID-wide commands accepted while the runs stream must come out by turns
  // with the slices, so each one's beat must leave before any slice has named its whole run.
  task automatic merge_turns();
    localparam logic [15:0] VMID = 16'h0035;
    localparam logic [15:0] WIDE_VMID = 16'h0036;
    localparam int RUN = 40;
    localparam int WIDE = 4;
    localparam int MAX_MISSED = 8;
    int bucket[SLICES];
    leaf_key_t target[SLICES];
    int slice_of[int];
    int left[SLICES];
    int missed[SLICES];
    int worst_missed[SLICES];
    bit named[SLICES];
    int wide_seen;
    int first_done_beat;
    int entry_beats;
    int last_wide_beat;
    int wide_after[$];
    string label;

    label = "merge turns";
    for (int slice = 0; slice < SLICES; slice++)
      bucket[slice] = $urandom_range(BUCKETS - 1);
    // The 2 MB and 1 GB probes of each target miss every run's bucket, so no probe walks a run
    // that is not its own.
    for (int slice = 0; slice < SLICES; slice++) begin
      bit clash;
      do begin
        target[slice] = key_in(SIZE_4K, VMID, slice, bucket[slice]);
        clash = 0;
        for (int size = 1; size < 3; size++)
          if (key_bucket(key_with_size(target[slice], size[1:0])) == bucket[key_slice(key_with_size(target[slice], size[1:0]))])
            clash = 1;
      end while (clash);
    end

    inv_ready_pct = 100;
    fill_gap_pct = 0;
    cmd_gap_pct = 0;
    for (int node = 0; node < RUN; node++)
      for (int slice = 0; slice < SLICES; slice++)
        slice_of[tlb_fill(target[slice])] = slice;
    drain(4000, label);

    // The TLB evicts the named entries afterwards, so that no evict slows a walk.
    tlb_evicts = 0;
    beat_log.delete();
    beat_log_on = 1;
    for (int slice = 0; slice < SLICES; slice++)
      tlbi(target[slice]);
    for (int waited = 0; beat_log.size() < 8; waited++) begin
      @(posedge clk);
      if (waited > 400) begin
        fail($sformatf("%s: %0d beats in 400 cycles", label, beat_log.size()));
        break;
      end
    end
    for (int k = 0; k < WIDE; k++)
      cmd_queue.push_back(tlbi_vmall(WIDE_VMID + 16'(k)));
    cmd_queue.push_back(cmd_sync());
    drain(4000, label);
    beat_log_on = 0;
    tlb_evicts = 1;

    foreach (left[slice]) begin
      left[slice] = RUN;
      missed[slice] = 0;
      worst_missed[slice] = 0;
      named[slice] = 0;
    end
    wide_seen = 0;
    first_done_beat = -1;
    entry_beats = 0;
    last_wide_beat = -1;
    foreach (beat_log[k]) begin
      bit in_beat[SLICES];
      if (beat_log[k].kind == INV_VMID && beat_log[k].vmid >= WIDE_VMID && beat_log[k].vmid < WIDE_VMID + 16'(WIDE)) begin
        wide_seen++;
        if (first_done_beat >= 0)
          fail($sformatf("%s: VMID-wide beat %0d of %0d came out after a slice had named its whole run", label, wide_seen, WIDE));
        if (last_wide_beat == k - 1 && first_done_beat < 0)
          fail($sformatf("%s: two VMID-wide beats of the decoder back to back before any slice had named its whole run", label));
        last_wide_beat = k;
        wide_after.push_back(entry_beats);
      end
      if (beat_log[k].kind != INV_ENTRY)
        continue;
      entry_beats++;
      foreach (in_beat[slice])
        in_beat[slice] = 0;
      for (int lane = 0; lane < 4; lane++) begin
        int index;
        if (!beat_log[k].lanes[lane])
          continue;
        index = int'(beat_log[k].entry[16 * lane +: 16]);
        if (!slice_of.exists(index)) begin
          fail($sformatf("%s: entry %0d named, not one of the runs", label, index));
          continue;
        end
        in_beat[slice_of[index]] = 1;
        left[slice_of[index]]--;
      end
      foreach (in_beat[slice]) begin
        if (in_beat[slice]) begin
          named[slice] = 1;
          missed[slice] = 0;
          if (left[slice] == 0 && first_done_beat < 0)
            first_done_beat = k;
        end else if (named[slice] && left[slice] > 0) begin
          missed[slice]++;
          if (missed[slice] > worst_missed[slice])
            worst_missed[slice] = missed[slice];
        end
      end
    end
    if (wide_seen != WIDE)
      fail($sformatf("%s: %0d of %0d VMID-wide beats", label, wide_seen, WIDE));
    foreach (left[slice]) begin
      if (left[slice] != 0)
        fail($sformatf("%s: slice %0d named %0d of its %0d entries", label, slice, RUN - left[slice], RUN));
      if (worst_missed[slice] > MAX_MISSED)
        fail($sformatf("%s: slice %0d missed %0d entry beats in a row with entries still to name", label, slice, worst_missed[slice]));
    end
    begin
      string missed_text;
      string wide_text;
      missed_text = "";
      wide_text = "";
      foreach (worst_missed[slice])
        missed_text = {missed_text, $sformatf(" %0d", worst_missed[slice])};
      foreach (wide_after[k])
        wide_text = {wide_text, $sformatf(" %0d", wide_after[k])};
      $display("%s: %0d entry beats for %0d entries; most entry beats missed in a row, slices 0 to 7:%s; VMID-wide beats after entry beats%s; first run complete at beat %0d",
               label, entry_beats, RUN * SLICES, missed_text, wide_text, first_done_beat);
    end

    // The TLB now evicts what the runs named.
    foreach (slice_of[index])
      tlb_evict(index);
    drain(4000, label);
  endtask

  task automatic run_commands();
    localparam logic [15:0] VMID = 16'h0033;
    localparam logic [15:0] OTHER_VMID = 16'h0034;
    logic [35:0] base;
    leaf_key_t keys[$];

    start_tracking();
    model.exact = 1;
    inv_ready_pct = 30;
    fill_gap_pct = 20;
    cmd_gap_pct = 20;

    // 4 KB pages around a 2 MB boundary, the blocks around them, and an alias
    base = {$urandom, $urandom} & 36'hf_ffff_fe00;
    base = base + 36'h1f8;
    for (int page = -2; page < 20; page++) begin
      leaf_key_t key;
      key.size = SIZE_4K;
      key.vmid = VMID;
      key.ipa = base + 36'(page);
      keys.push_back(key);
    end
    for (int block = -1; block < 3; block++) begin
      leaf_key_t key;
      key.size = SIZE_2M;
      key.vmid = VMID;
      key.ipa = ((base >> 9) + 36'(block)) << 9;
      keys.push_back(key);
    end
    begin
      leaf_key_t key;
      key.size = SIZE_1G;
      key.vmid = VMID;
      key.ipa = base + 36'h7;
      keys.push_back(key);
      keys.push_back(alias_key(keys[2]));
    end

    for (int step = 0; step < 9; step++) begin
      // top up both VMIDs, since each step invalidates some of them
      foreach (keys[k]) begin
        leaf_key_t other;
        void'(tlb_fill(keys[k]));
        other = keys[k];
        other.vmid = OTHER_VMID;
        void'(tlb_fill(other));
      end
      drain(4000, "commands refill");
      case (step)
        0: cmd_queue.push_back(tlbi_ipa(VMID, base, 2'd1, 0, 0));
        1: cmd_queue.push_back(tlbi_ipa(VMID, base, 2'd1, 15, 0));
        2: cmd_queue.push_back(tlbi_ipa(VMID, base, 2'd1, 0, 4));
        3: cmd_queue.push_back(tlbi_ipa(VMID, base, 2'd1, 16, 0));
        4: cmd_queue.push_back(tlbi_ipa(VMID, base, 2'd2, 0, 0));
        5: cmd_queue.push_back(tlbi_vmall(VMID));
        6: cmd_queue.push_back(tlbi_ipa(VMID, base + 36'd3, 2'd0, 7, 3));
        7: begin
          logic [127:0] word;
          word = tlbi_ipa(VMID, base, 2'd0, 0, 0);
          word[7:0] = OP_PREFETCH_CONFIG;
          cmd_queue.push_back(word);
        end
        default: begin
          tlbi(keys[0]);
          cmd_queue.push_back(cmd_sync());
          cmd_queue.push_back(cmd_sync());
          tlbi(keys[1]);
        end
      endcase
      sync_and_drain(8000, $sformatf("commands step %0d", step));
    end
    if (model.syncs_done < 10)
      fail($sformatf("commands: %0d syncs completed", model.syncs_done));

    // a random mix of commands and fills, syncs among them
    inv_ready_pct = 15;
    for (int count = 0; count < 300; count++) begin
      int choice;
      while (cmd_queue.size() > 4 || fill_queue.size() > 8)
        @(posedge clk);
      choice = $urandom_range(99);
      if (choice < 30)
        void'(tlb_fill(keys[$urandom_range(keys.size() - 1)]));
      else if (choice < 55)
        tlbi(keys[$urandom_range(keys.size() - 1)]);
      else if (choice < 65)
        cmd_queue.push_back(tlbi_ipa(VMID, base + 36'($urandom_range(24)), 2'd1, $urandom_range(15), 0));
      else if (choice < 68)
        cmd_queue.push_back(tlbi_vmall($urandom_range(1) ? VMID : OTHER_VMID));
      else
        cmd_queue.push_back(cmd_sync());
    end
    inv_ready_pct = 50;
    sync_and_drain(20000, "command mix");
    check_all_counts_zero();

    merge_turns();
    check_all_counts_zero();
  endtask

  // Length of the memory test, ten accesses to each of the 256 words of a macro.
  localparam int BIST_TEST_CYCLES = 2560;

  // Register map, access errors and the memory test.
  task automatic run_registers();
    logic [31:0] status;
    logic [11:0] unmapped[7] = '{12'h018, 12'h01c, 12'h060, 12'h07c, 12'h100, 12'h800, 12'hffc};
    logic [11:0] read_only[$];
    leaf_key_t keys[$];
    leaf_key_t stray;
    int stray_index;
    int size3_index[$];
    bit done;
    real start_ns;
    logic [31:0] result;

    // map with tracking off
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_ID | 12'h3, ID_VALUE);
    read_expect(REG_CTRL, 0, 32'h1);
    read_expect(REG_STATUS, 0, 32'h3f);
    read_expect(REG_OVERFLOW, 0, 32'hff);
    for (int slice = 0; slice < SLICES; slice++)
      check_slice_counts(slice, 0, 0);

    read_only = '{REG_ID, REG_STATUS, REG_BIST_RESULT, REG_OVERFLOW};
    for (int slice = 0; slice < SLICES; slice++) begin
      read_only.push_back(REG_DROPS + 12'(4 * slice));
      read_only.push_back(REG_ERRORS + 12'(4 * slice));
    end
    foreach (read_only[k])
      apb_expect(1, read_only[k], 32'hffff_ffff, 1, 0, 0);
    read_expect(REG_ID, ID_VALUE);
    foreach (unmapped[k]) begin
      apb_expect(0, unmapped[k], 0, 1, 0, 32'hffff_ffff);
      apb_expect(1, unmapped[k], 32'h1, 1, 0, 0);
    end
    read_expect(REG_CTRL, 0, 32'h1);
    apb_write(REG_CTRL, 32'h1);
    read_expect(REG_CTRL, 32'h1, 32'h1);
    apb_write(REG_CTRL, 32'h0);
    read_expect(REG_CTRL, 0, 32'h1);

    // memory test: started, refused while it runs, done and passed
    begin
      logic [31:0] rdata;
      bit slverr;
      bit completed;
      apb_access(1, REG_BIST_CTRL, 32'h0, rdata, slverr, completed);
    end
    read_expect(REG_STATUS, 0, 32'h1c);
    start_ns = $realtime;
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_read(REG_STATUS, status);
    if (!status[STATUS_BIST_BUSY] && !status[STATUS_BIST_DONE])
      fail("memory test neither running nor done after BIST_CTRL was written");
    if (status[STATUS_BIST_BUSY])
      apb_expect(1, REG_BIST_CTRL, 32'h1, 1, 0, 0);
    // March C- visits every word ten times, so a slice whose test ends early skipped some
    done = 0;
    for (int poll = 0; poll < 400 && !done; poll++) begin
      apb_read(REG_BIST_RESULT, result);
      if (result[15:8] != 8'h00 && $realtime - start_ns < 0.9 * BIST_TEST_CYCLES * period_ns)
        fail($sformatf("memory test done flags %b after only %0.0f cycles", result[15:8], ($realtime - start_ns) / period_ns));
      apb_read(REG_STATUS, status);
      done = status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY];
    end
    if (!done)
      fail("memory test did not finish");
    read_expect(REG_STATUS, 32'h1 << STATUS_BIST_DONE, 32'h1c);
    read_expect(REG_BIST_RESULT, 32'h0000_ff00, 32'hffff);

    // ENABLE set and cleared again while a test runs, so no initialiser may follow the test
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_CTRL, 32'h0);
    done = 0;
    for (int poll = 0; poll < 400 && !done; poll++) begin
      apb_read(REG_STATUS, status);
      if (status[STATUS_INIT_BUSY])
        fail("INIT_BUSY set after ENABLE was set and cleared during a memory test");
      done = !status[STATUS_BIST_BUSY];
    end
    if (!done)
      fail("memory test with ENABLE toggled did not finish");
    for (int poll = 0; poll < 8; poll++)
      read_expect(REG_STATUS, 32'h1 << STATUS_BIST_DONE, 32'h1f);
    read_expect(REG_BIST_RESULT, 32'h0000_ff00, 32'hffff);

    // refused while tracking, and DONE stays set because no test started
    start_tracking();
    apb_expect(1, REG_BIST_CTRL, 32'h1, 1, 0, 0);
    read_expect(REG_STATUS, 32'h1 << STATUS_BIST_DONE, 32'h1c);

    // after the test the map is rebuilt by ENABLE, so tracking is exact
    model.exact = 1;
    inv_ready_pct = 70;
    fill_gap_pct = 10;
    for (int count = 0; count < 200; count++) begin
      keys.push_back(random_key(2'($urandom_range(2)), 16'h0070 + 16'($urandom_range(3))));
      repeat ($urandom_range(1, 3))
        void'(tlb_fill(keys[$]));
    end
    drain(4000, "after memory test");
    foreach (keys[k])
      tlbi(keys[k]);
    sync_and_drain(8000, "after memory test");
    check_all_counts_zero();

    // clearing ENABLE stops tracking at once
    apb_write(REG_CTRL, 32'h0);
    read_expect(REG_STATUS, 0, 32'h1);
    model.exact = 0;
    model.fallback = 1;
    for (int k = 0; k < 4; k++)
      tlbi(keys[k]);
    wait_commands();
    model.fallback = 0;
    sync_and_drain(4000, "tracking off");
    flush_tlb(8000);

    // An evict of an entry filled while tracking was off is a protocol error. The TLB
    // breaks the rule for ENABLE on purpose here, and no TLBI covers the entry. Fills
    // of size 3 in every slice go with it, and their evicts must count nothing, since
    // size 3 is consumed without effect whenever it comes.
    stray = key_in(SIZE_4K, 16'h007f, 6, $urandom_range(BUCKETS - 1));
    stray_index = tlb_fill(stray);
    for (int slice = 0; slice < SLICES; slice++)
      size3_index.push_back(tlb_fill(key_in(2'd3, 16'h007e, slice, $urandom_range(BUCKETS - 1))));
    drain(1000, "stray fill");
    start_tracking();
    tlb_evict(stray_index);
    foreach (size3_index[k])
      tlb_evict(size3_index[k]);
    drain(1000, "stray evict");
    wait_cycles(50);
    for (int slice = 0; slice < SLICES; slice++)
      check_slice_counts(slice, 0, slice == 6 ? 1 : 0);
    apb_write(REG_CTRL, 32'h0);
    start_tracking();
    check_slice_counts(6, 0, 0);

    // size 3 is consumed without effect, its evict included
    stray.size = 2'd3;
    stray_index = tlb_fill(stray);
    drain(1000, "size 3 fill");
    tlb_evict(stray_index);
    drain(1000, "size 3 evict");
    wait_cycles(50);
    check_all_counts_zero();
  endtask

  // Each reset alone and both together in mid-traffic, at the minimum length, from a
  // random start. Tracking must fall back to VMID-wide beats until ENABLE is set again.
  task automatic run_resets();
    make_traffic_keys(48, 16'h0050);
    inv_ready_pct = 70;
    fill_gap_pct = 20;
    cmd_gap_pct = 20;

    core_reset_long();
    for (int trial = 0; trial < 6; trial++)
      reset_in_traffic(trial % 3);
    reset_in_traffic($urandom_range(2));
    rebuild_after_apb_reset();
  endtask

  // An access started while the core is in reset fails, except for ID.
  task automatic core_reset_long();
    start_tracking();
    #($urandom_range(1000) / 100.0 + 0.013);
    rst_n = 0;
    #30;
    apb_expect(0, REG_CTRL, 0, 1, 0, 32'hffff_ffff);
    apb_expect(0, REG_STATUS, 0, 1, 0, 32'hffff_ffff);
    apb_expect(1, REG_CTRL, 32'h1, 1, 0, 0);
    read_expect(REG_ID, ID_VALUE);
    rst_n = 1;
    read_expect(REG_CTRL, 0, 32'h1);
    wait_cycles(80);
  endtask

  task automatic pulse_resets(int which);
    real core_start;
    real apb_start;
    core_start = $urandom_range(3000) / 100.0 + 0.013;
    apb_start = $urandom_range(3000) / 100.0 + 0.013;
    fork
      if (which != 1) begin
        #(core_start);
        rst_n = 0;
        #40;
        rst_n = 1;
      end
      if (which != 0) begin
        #(apb_start);
        apb_presetn = 0;
        #40;
        apb_presetn = 1;
      end
    join
  endtask

  task automatic reset_in_traffic(int which);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    real fall_ns;
    real done_ns;

    start_tracking();
    model.exact = 1;
    traffic_on = 1;
    fork
      traffic();
    join_none
    wait_cycles($urandom_range(50, 600));

    // reset while a register read is under way
    model.exact = 0;
    fall_ns = $realtime;
    fork
      pulse_resets(which);
      begin
        apb_access(0, REG_STATUS, 0, rdata, slverr, completed);
        done_ns = $realtime;
      end
    join
    if (which == 0 && completed && done_ns > fall_ns + 40.0 && !(slverr && rdata == 0))
      fail("core reset during a register read: no pslverr");

    // accesses in the first cycle after the reset
    read_expect(REG_CTRL, 0, 32'h1);
    wait_cycles($urandom_range(20, 200));
    traffic_on = 0;
    drain(6000, "reset traffic");

    // VMID-wide beats until ENABLE
    read_expect(REG_STATUS, 0, 32'h1);
    model.fallback = 1;
    for (int k = 0; k < 6; k++)
      tlbi(traffic_keys[$urandom_range(traffic_keys.size() - 1)]);
    wait_commands();
    model.fallback = 0;
    sync_and_drain(4000, "fallback");
    flush_tlb(8000);
  endtask

  // ENABLE cleared by the APB reset alone while slice 0 holds many records, then set
  // again: the initialiser must return every record, so a full slice does not overflow.
  task automatic rebuild_after_apb_reset();
    leaf_key_t keys[$];
    start_tracking();
    fill_gap_pct = 0;
    for (int count = 0; count < 600; count++)
      void'(tlb_fill(key_in(SIZE_4K, 16'h0058, 0, $urandom_range(BUCKETS - 1))));
    drain(3000, "before APB reset");
    pulse_resets(1);
    read_expect(REG_CTRL, 0, 32'h1);
    flush_tlb(8000);
    start_tracking();
    model.exact = 1;
    for (int count = 0; count < NODES; count++) begin
      keys.push_back(key_in(SIZE_4K, 16'h0059, 0, $urandom_range(BUCKETS - 1)));
      void'(tlb_fill(keys[$]));
    end
    drain(4 * NODES, "full slice after rebuild");
    read_expect(REG_OVERFLOW, 0, 32'hff);
    check_slice_counts(0, 0, 0);
    for (int k = 0; k < 64; k++)
      tlbi(keys[$urandom_range(keys.size() - 1)]);
    sync_and_drain(8000, "after rebuild");
  endtask

  // A memory test takes about this many core cycles.
  localparam int BIST_CYCLES = 2600;

  // After the APB reset alone a memory test goes on to its end. BIST_BUSY must clear
  // within the test's length from the write that started it (10% margin), and a test
  // known to have run must then read as finished and passed. A test that is still
  // busy at the first read has run, whether or not its write completed.
  task automatic expect_test_runs_out(real start_ns, bit started, string label);
    logic [31:0] status;
    real deadline_ns;
    real read_ns;
    deadline_ns = start_ns + 1.1 * BIST_CYCLES * period_ns;
    read_ns = $realtime;
    apb_read(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY])
      started = 1;
    while (status[STATUS_BIST_BUSY]) begin
      read_ns = $realtime;
      apb_read(REG_STATUS, status);
      if (status[STATUS_BIST_BUSY] && read_ns > deadline_ns) begin
        fail($sformatf("crossing %s: BIST_BUSY still set %0.0f ns after the memory test was started", label, read_ns - start_ns));
        return;
      end
    end
    if (started) begin
      $display("crossing %s: BIST_BUSY read clear %0.0f cycles after the memory test was started", label, (read_ns - start_ns) / period_ns);
      read_expect(REG_STATUS, 32'h1 << STATUS_BIST_DONE, 32'h1 << STATUS_BIST_BUSY | 32'h1 << STATUS_BIST_DONE | 32'h1 << STATUS_BIST_FAIL);
      read_expect(REG_BIST_RESULT, 32'h0000_ff00, 32'hffff);
    end
  endtask

  // A reset of either domain in each cycle of a register transfer between the clocks.
  task automatic run_crossing();
    real start_ns;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    real fall_ns;
    real done_ns;
    logic [31:0] status;

    for (int which = 0; which < 2; which++) begin
      for (int access = 0; access < 3; access++) begin
        for (int step = 0; step < 16; step++) begin
          int errors_before;
          errors_before = model.errors;
          apb_write(REG_CTRL, 32'h0);
          read_expect(REG_STATUS, 0, 32'h1 << STATUS_BIST_BUSY);
          start_ns = $realtime;
          fork
            begin
              case (access)
                0: apb_access(1, REG_CTRL, 32'h1, rdata, slverr, completed);
                1: apb_access(0, REG_STATUS, 0, rdata, slverr, completed);
                default: apb_access(1, REG_BIST_CTRL, 32'h1, rdata, slverr, completed);
              endcase
              done_ns = $realtime;
            end
            begin
              #(5.0 * step + $urandom_range(400) / 100.0 + 0.013);
              fall_ns = $realtime;
              if (which == 0)
                rst_n = 0;
              else
                apb_presetn = 0;
              #40;
              rst_n = 1;
              apb_presetn = 1;
            end
          join
          if (which == 0 && completed && done_ns > fall_ns + 20.0 && !slverr)
            fail($sformatf("crossing: access %0d completed without pslverr after the core reset began", access));
          wait_cycles(60);
          if (which == 1 && access == 2)
            expect_test_runs_out(start_ns, completed && !slverr, $sformatf("step %0d", step));

          // nothing replayed: ENABLE clear and no memory test running
          read_expect(REG_CTRL, 0, 32'h1);
          for (int poll = 0; poll < 3; poll++)
            read_expect(REG_STATUS, 0, 32'h1 << STATUS_BIST_BUSY | 32'h1 << STATUS_TRACKING);
          if (model.errors > errors_before)
            $display("crossing: the failures above are from %s during access %0d, reset %0.1f ns after it began, access %s at %0.1f ns",
                     which == 0 ? "rst_n" : "apb_presetn", access, fall_ns - start_ns,
                     completed ? (slverr ? "failed" : "completed") : "abandoned", done_ns - start_ns);
        end
        start_tracking();
        apb_write(REG_CTRL, 32'h0);
      end
    end

    // the APB reset alone halfway through a memory test
    start_ns = $realtime;
    apb_write(REG_BIST_CTRL, 32'h1);
    wait_cycles(BIST_CYCLES / 2);
    pulse_resets(1);
    expect_test_runs_out(start_ns, 1, "halfway");

    // a finished memory test must not start again when the APB side alone is reset,
    // and its result stays readable
    apb_write(REG_BIST_CTRL, 32'h1);
    for (int poll = 0; poll < 400; poll++) begin
      apb_read(REG_STATUS, status);
      if (status[STATUS_BIST_DONE])
        break;
    end
    pulse_resets(1);
    for (int poll = 0; poll < 6; poll++)
      read_expect(REG_STATUS, 32'h1 << STATUS_BIST_DONE, 32'h1 << STATUS_BIST_BUSY | 32'h1 << STATUS_BIST_DONE | 32'h1 << STATUS_BIST_FAIL);
    read_expect(REG_BIST_RESULT, 32'h0000_ff00, 32'hffff);
    pulse_resets(0);
    wait_cycles(80);
    for (int poll = 0; poll < 6; poll++)
      read_expect(REG_STATUS, 0, 32'h1 << STATUS_BIST_BUSY);

    // and the block still tracks exactly afterwards
    start_tracking();
    model.exact = 1;
    make_traffic_keys(24, 16'h005a);
    foreach (traffic_keys[k])
      void'(tlb_fill(traffic_keys[k]));
    drain(2000, "after crossing");
    foreach (traffic_keys[k])
      tlbi(traffic_keys[k]);
    sync_and_drain(4000, "after crossing");
  endtask

  // Steps over the test_clk edges after test_mode rises, numbered from 1, and checks
  // that scan_frame toggles at exactly the phase-0 edges. scan_en is changed just before
  // the edges given (0 for none), so the frame after the next frame boundary stays closed
  // and its phase-0 toggle is missing.
  task automatic scan_frame_edges(int edges, int capture_at, int shift_at, string label);
    logic previous;
    int closed_edge[$];
    previous = scan_frame;
    if (previous !== 1'b0)
      fail($sformatf("scan %s: scan_frame %b as test_mode rises", label, previous));
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      bit expected;
      if (edge_number == capture_at || edge_number == shift_at) begin
        scan_en = edge_number == shift_at;
        closed_edge.push_back(4 * ((edge_number + 3) / 4) + 1);
      end
      scan_in = {$urandom, $urandom};
      @(negedge test_clk);
      expected = edge_number % 4 == 1;
      foreach (closed_edge[k])
        if (closed_edge[k] == edge_number)
          expected = 0;
      if ((scan_frame !== previous) && !expected)
        fail($sformatf("scan %s: scan_frame toggled at test_clk edge %0d with scan_en %b", label, edge_number, scan_en));
      if ((scan_frame === previous) && expected)
        fail($sformatf("scan %s: scan_frame did not toggle at test_clk edge %0d with scan_en %b", label, edge_number, scan_en));
      previous = scan_frame;
    end
  endtask

  // Scan frame output and the functional-mode hold of the scan ports.
  task automatic run_scan();
    monitor_off = 1;
    test_clock_on = 1;
    for (int edge_count = 0; edge_count < 24; edge_count++) begin
      @(negedge test_clk);
      if (scan_frame != 0 || scan_out != '0)
        fail("scan: scan_frame or scan_out not low with test_mode low");
      scan_en = $urandom_range(1);
      scan_in = {$urandom, $urandom};
    end

    // shift, then capture from edge 13 and shift again from edge 29
    scan_en = 1;
    @(negedge test_clk);
    test_mode = 1;
    scan_frame_edges(38, 11, 27, "entry");

    // scan_en changed at each of the four edges of a frame: whichever edge first sees the
    // change, it is taken at the frame's last edge, so the same phase 0 is missing
    for (int offset = 0; offset < 4; offset++) begin
      test_mode = 0;
      scan_en = 1;
      repeat (2)
        @(negedge test_clk);
      test_mode = 1;
      scan_frame_edges(38, 9 + offset, 25 + offset, $sformatf("scan_en changed at edge %0d of a frame", offset + 1));
    end

    // leave test mode inside a frame, so phase 0 must come first again
    test_mode = 0;
    repeat (3) begin
      @(negedge test_clk);
      if (scan_frame != 0 || scan_out != '0)
        fail("scan: scan_frame or scan_out not low after test_mode fell");
    end
    test_mode = 1;
    scan_frame_edges(12, 0, 0, "second entry");

    // Enter again while test_clk is high and clk is low. The phase gates are closed
    // while test_mode is low, so the switch of the clock muxes gives no clock edge,
    // and scan_frame must wait for the first test_clk edge after test_mode rises.
    test_mode = 0;
    repeat (3)
      @(negedge test_clk);
    do begin
      @(posedge test_clk);
      #0.05;
    end while (clk);
    test_mode = 1;
    #0.01;
    if (scan_frame !== 1'b0)
      fail("scan: scan_frame toggled as test_mode rose, before any test_clk edge");
    @(negedge test_clk);
    scan_frame_edges(12, 0, 0, "entry with test_clk high");

    test_mode = 0;
    rst_n = 0;
    apb_presetn = 0;
    monitor_off = 0;
    repeat (2)
      @(negedge test_clk);
    if (scan_frame != 0 || scan_out != '0)
      fail("scan: scan_frame or scan_out not cleared after test_mode fell");

    // functional traffic with test_clk and scan_en still moving
    power_on();
    fork
      while (!monitor_off && test_clock_on) begin
        @(posedge test_clk);
        scan_en = $urandom_range(1);
        scan_in = {$urandom, $urandom};
      end
    join_none
    start_tracking();
    model.exact = 1;
    make_traffic_keys(32, 16'h005c);
    foreach (traffic_keys[k])
      void'(tlb_fill(traffic_keys[k]));
    drain(2000, "after scan");
    foreach (traffic_keys[k])
      tlbi(traffic_keys[k]);
    sync_and_drain(4000, "after scan");
    test_clock_on = 0;
  endtask

  // Random mix of every kind of request on a small pool of colliding leaves.
  task automatic run_random();
    localparam int STEPS = 2500;
    leaf_key_t pool[$];
    int slice;
    int bucket;

    start_tracking();
    model.exact = 1;
    for (int k = 0; k < 12; k++) begin
      slice = $urandom_range(SLICES - 1);
      bucket = $urandom_range(BUCKETS - 1);
      repeat (3)
        pool.push_back(key_in(2'($urandom_range(2)), 16'h0090 + 16'($urandom_range(1)), slice, bucket));
    end
    for (int k = 0; k < 6; k++)
      pool.push_back(alias_key(key_in(SIZE_4K, 16'h0090, $urandom_range(SLICES - 1), $urandom_range(BUCKETS - 1))));
    for (int k = 0; k < 6; k++)
      if (pool[k].size == SIZE_4K)
        pool.push_back(alias_key(pool[k]));

    for (int step = 0; step < STEPS; step++) begin
      int choice;
      if (step % 500 == 0) begin
        inv_ready_pct = $urandom_range(20, 100);
        fill_gap_pct = $urandom_range(0, 60);
        cmd_gap_pct = $urandom_range(0, 60);
      end
      while (cmd_queue.size() > 4 || fill_queue.size() > 8)
        @(posedge clk);
      if ($urandom_range(3) == 0)
        @(posedge clk);
      choice = $urandom_range(99);
      if (choice < 40 && tlb_state.size() < 800) begin
        void'(tlb_fill(pool[$urandom_range(pool.size() - 1)]));
      end else if (choice < 60) begin
        int live[$];
        foreach (tlb_state[index])
          if (tlb_state[index] == LIVE)
            live.push_back(index);
        if (live.size() > 0)
          tlb_evict(live[$urandom_range(live.size() - 1)]);
      end else if (choice < 78) begin
        tlbi(pool[$urandom_range(pool.size() - 1)]);
      end else if (choice < 83) begin
        leaf_key_t key;
        key = pool[$urandom_range(pool.size() - 1)];
        cmd_queue.push_back(tlbi_ipa(key.vmid, key.ipa, 2'd1, $urandom_range(3), $urandom_range(2)));
      end else if (choice < 85) begin
        cmd_queue.push_back(tlbi_vmall(16'h0090 + 16'($urandom_range(1))));
      end else if (choice < 87) begin
        cmd_queue.push_back(128'($urandom_range(255)));
      end else begin
        cmd_queue.push_back(cmd_sync());
      end
    end
    inv_ready_pct = 60;
    sync_and_drain(20000, "random");
    check_all_counts_zero();

    for (int slice = 0; slice < SLICES; slice++)
      hot_head_words(slice, 700, $sformatf("hot words in slice %0d", slice));
    for (int slice = 0; slice < SLICES; slice++)
      probe_pressure(slice, 1500, $sformatf("probe pressure in slice %0d", slice));
    for (int slice = 0; slice < SLICES; slice++)
      buffer_pressure(slice, 2500, $sformatf("buffer pressure in slice %0d", slice));
    check_all_counts_zero();
  endtask

  // A 4 KB leaf of the slice whose 2 MB and 1 GB leaves fall in the same slice, so
  // every probe of its TLBI reads that slice's head table.
  function automatic leaf_key_t slice_only_key(logic [15:0] vmid, int slice);
    leaf_key_t key;
    bit others;
    do begin
      key = key_in(SIZE_4K, vmid, slice, $urandom_range(BUCKETS - 1));
      others = 1;
      for (int size = 1; size < 3; size++) begin
        leaf_key_t probe;
        probe = key;
        probe.size = size[1:0];
        if (key_slice(probe) != slice)
          others = 0;
      end
    end while (!others);
    slice_only_key = key;
  endfunction

  // TLBIs whose three probes all go to one slice take its head port in most of the
  // cycles that the fills leave free, while fills to new head words arrive at full
  // rate, so head writes wait in the forwarding buffer until nearly every slot is
  // taken. Every entry still held is then probed, so a lost or misplaced write
  // shows as a missing name, a stray name or a protocol error.
  task automatic buffer_pressure(int slice, int cycles, string label);
    localparam logic [15:0] VMID = 16'h00c0;
    leaf_key_t targets[$];
    int recent[$];

    for (int k = 0; k < 16; k++) begin
      targets.push_back(slice_only_key(VMID, slice));
      void'(tlb_fill(targets[$]));
    end
    drain(2000, label);
    fill_gap_pct = 0;
    cmd_gap_pct = 0;
    inv_ready_pct = 100;
    for (int waited = 0; waited < cycles; waited++) begin
      if (cmd_queue.size() < 4) begin
        if ($urandom_range(19) == 0)
          cmd_queue.push_back(cmd_sync());
        else
          tlbi(targets[$urandom_range(targets.size() - 1)]);
      end
      if (fill_queue.size() < 4) begin
        if (recent.size() > 0 && ($urandom_range(9) == 0 || recent.size() > 700)) begin
          int position;
          position = $urandom_range(recent.size() - 1);
          tlb_evict(recent[position]);
          recent.delete(position);
        end else begin
          recent.push_back(tlb_fill(key_in(SIZE_4K, VMID, slice, $urandom_range(BUCKETS - 1))));
        end
      end
      @(posedge clk);
    end
    sync_and_drain(20000, label);

    foreach (recent[k])
      if (tlb_state.exists(recent[k]))
        tlbi(tlb_key[recent[k]]);
    foreach (targets[k])
      tlbi(targets[k]);
    sync_and_drain(20000, label);
    cmd_queue.push_back(tlbi_vmall(VMID));
    sync_and_drain(20000, label);
    drain(20000, label);
    check_slice_counts(slice, 0, 0);
  endtask

  // A TLBI offered in every cycle keeps one slice's head table busy with probe reads
  // while fills and evicts to many head words of that slice arrive at full rate, so
  // their head and node writes pile up in the slice before they reach the tables.
  task automatic probe_pressure(int slice, int cycles, string label);
    localparam logic [15:0] VMID = 16'h00b0;
    leaf_key_t targets[$];
    int recent[$];

    for (int k = 0; k < 64; k++)
      targets.push_back(key_in(SIZE_4K, VMID, slice, $urandom_range(BUCKETS - 1)));
    fill_gap_pct = 0;
    cmd_gap_pct = 0;
    inv_ready_pct = 100;
    for (int waited = 0; waited < cycles; waited++) begin
      if (cmd_queue.size() < 3) begin
        if ($urandom_range(19) == 0)
          cmd_queue.push_back(cmd_sync());
        else
          tlbi(targets[$urandom_range(targets.size() - 1)]);
      end
      if (fill_queue.size() < 3) begin
        if (recent.size() > 0 && ($urandom_range(2) == 0 || recent.size() > 300)) begin
          int position;
          position = $urandom_range(recent.size() - 1);
          tlb_evict(recent[position]);
          recent.delete(position);
        end else if ($urandom_range(3) == 0)
          recent.push_back(tlb_fill(targets[$urandom_range(targets.size() - 1)]));
        else
          recent.push_back(tlb_fill(key_in(SIZE_4K, VMID, slice, $urandom_range(BUCKETS - 1))));
      end
      @(posedge clk);
    end
    sync_and_drain(20000, label);
    cmd_queue.push_back(tlbi_vmall(VMID));
    sync_and_drain(20000, label);
    check_slice_counts(slice, 0, 0);
  endtask

  // Fills, evicts and probes at full rate on two head words of one slice. Buckets
  // 4w to 4w+3 share head word w, and an evict followed by a fill reuses the record
  // just freed, so head and node writes to one word follow each other closely.
  // A chain of another VMID under bucket 4w keeps the walks long, so the node banks
  // are busy and writes wait in the slice longer.
  task automatic hot_head_words(int slice, int steps, string label);
    localparam logic [15:0] CHAIN_VMID = 16'h00a2;
    leaf_key_t pool[$];
    leaf_key_t chain_key;
    int recent[$];
    int word;

    word = $urandom_range(BUCKETS / 4 - 2);
    for (int k = 0; k < 24; k++)
      pool.push_back(key_in(SIZE_4K, 16'h00a0 + 16'($urandom_range(1)), slice, 4 * word + $urandom_range(7)));
    pool.push_back(alias_key(pool[0]));
    chain_key = key_in(SIZE_4K, CHAIN_VMID, slice, 4 * word);
    for (int k = 0; k < 120; k++)
      void'(tlb_fill(chain_key));
    pool.push_back(key_in(SIZE_4K, 16'h00a0, slice, 4 * word));

    fill_gap_pct = 0;
    cmd_gap_pct = 0;
    inv_ready_pct = 100;
    for (int step = 0; step < steps; step++) begin
      int choice;
      while (cmd_queue.size() > 2 || fill_queue.size() > 4)
        @(posedge clk);
      choice = $urandom_range(99);
      if (choice < 45 && tlb_count(16'h00a0) + tlb_count(16'h00a1) < 200) begin
        recent.push_back(tlb_fill(pool[$urandom_range(pool.size() - 1)]));
      end else if (choice < 60 && recent.size() > 0) begin
        tlb_evict(recent.pop_back());
      end else if (choice < 75) begin
        int live[$];
        foreach (tlb_state[index])
          if (tlb_state[index] == LIVE)
            live.push_back(index);
        if (live.size() > 0)
          tlb_evict(live[$urandom_range(live.size() - 1)]);
      end else if (choice < 95) begin
        tlbi(pool[$urandom_range(pool.size() - 1)]);
      end else begin
        cmd_queue.push_back(cmd_sync());
      end
    end
    tlbi(chain_key);
    sync_and_drain(20000, label);
    check_slice_counts(slice, 0, 0);
  endtask

  // top sequence

  int watchdog_ns = 0;
  int errors_before_drain = 0;

  // register state for a run that did not drain
  task automatic show_registers();
    logic [31:0] status;
    logic [31:0] overflow;
    logic [31:0] drops[SLICES];
    apb_read(REG_STATUS, status);
    apb_read(REG_OVERFLOW, overflow);
    for (int slice = 0; slice < SLICES; slice++)
      apb_read(REG_DROPS + 12'(4 * slice), drops[slice]);
    $display("registers: STATUS %h OVERFLOW %h DROPS %p", status, overflow, drops);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    next_index = $urandom_range(4095);
    latency_cmd_cycle = -1;

    case (test_name)
      "workload": watchdog_ns = 60000;
      "ordering": watchdog_ns = 200000;
      "resets": watchdog_ns = 80000;
    "overflow": watchdog_ns = 160000;
      "crossing": watchdog_ns = 160000;
      "random": watchdog_ns = 240000;
      default: watchdog_ns = 40000;
    endcase

    power_on();

    case (test_name)
      "workload": run_workload();
      "fill_rate": run_fill_rate();
      "latency": run_latency();
      "ordering": run_ordering();
      "overflow": run_overflow();
      "commands": run_commands();
      "registers": run_registers();
      "resets": run_resets();
      "crossing": run_crossing();
      "scan": run_scan();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    errors_before_drain = model.errors;
    drain(20000, "end of run");
    if (model.errors > errors_before_drain)
      show_registers();
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: run %s still going at %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    $display("checked %0d commands, %0d syncs, %0d entry names, %0d VMID beats, %0d required entries (%0d evicted before the sync instead)",
             model.commands, model.syncs_done, model.entry_names, model.vmid_beats, model.must_checked, model.must_evicted);
    if (model.errors > 0)
      $display("BENCH FAIL %0d errors", model.errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic power_on();
    rst_n = 0;
    apb_presetn = 0;
    #(40.0 + $urandom_range(2000) / 100.0);
    fork
      begin
        #($urandom_range(700) / 100.0 + 0.013);
        rst_n = 1;
      end
      begin
        #($urandom_range(700) / 100.0 + 0.013);
        apb_presetn = 1;
      end
    join
    wait_cycles(80);
  endtask

endmodule

// Unit bench of the command decoder with distribution: probe expansion,
// stamps, fill routing and the decoder's own queue.

module hilo_cmd_decode_tb;
  import hilo_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [71:0]  fill_data = '0;

  always #0.5555 clk = ~clk;

  // design under test
  logic [SLICES-1:0][STAMP_W-1:0] fill_counts;
  logic                           probe_valid;
  logic                           probe_marker;
  logic [2:0]                     probe_slice;
  logic [SLICES-1:0][STAMP_W-1:0] probe_stamps;
  logic [BUCKET_W-1:0]            probe_bucket;
  logic [TAG_W-1:0]               probe_tag;
  logic [15:0]                    probe_vmid;
  logic [1:0]                     probe_size;
  logic                           probe_ready;
  logic                           beat_valid;
  logic                           beat_sync;
  logic [15:0]                    beat_vmid;
  logic                           beat_pop;
  logic [SLICES-1:0]              slice_probe_valid;
  logic [PROBE_W-1:0]             slice_probe_data;
  logic [SLICES-1:0]              slice_probe_credit;
  logic [SLICES-1:0]              slice_fill_valid;
  logic [SLICES-1:0][SFILL_W-1:0] slice_fill_data;
  logic [SLICES-1:0]              slice_fill_credit;

  hilo_cmd_decode u_cmd_decode (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .fill_counts  (fill_counts),
    .probe_valid  (probe_valid),
    .probe_marker (probe_marker),
    .probe_slice  (probe_slice),
    .probe_stamps (probe_stamps),
    .probe_bucket (probe_bucket),
    .probe_tag    (probe_tag),
    .probe_vmid   (probe_vmid),
    .probe_size   (probe_size),
    .probe_ready  (probe_ready),
    .beat_valid   (beat_valid),
    .beat_sync    (beat_sync),
    .beat_vmid    (beat_vmid),
    .beat_pop     (beat_pop)
  );

  hilo_distribute u_distribute (
    .clk                (clk),
    .rst_n              (rst_n),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_data          (fill_data),
    .fill_counts        (fill_counts),
    .probe_valid        (probe_valid),
    .probe_marker       (probe_marker),
    .probe_slice        (probe_slice),
    .probe_stamps       (probe_stamps),
    .probe_bucket       (probe_bucket),
    .probe_tag          (probe_tag),
    .probe_vmid         (probe_vmid),
    .probe_size         (probe_size),
    .probe_ready        (probe_ready),
    .slice_probe_valid  (slice_probe_valid),
    .slice_probe_data   (slice_probe_data),
    .slice_probe_credit (slice_probe_credit),
    .slice_fill_valid   (slice_fill_valid),
    .slice_fill_data    (slice_fill_data),
    .slice_fill_credit  (slice_fill_credit)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("BENCH FAIL %s at %0t", what, $time);
    errors++;
  endtask

  // reference model
  typedef struct {
    logic                       marker;
    logic [2:0]                 slice;
    logic [PROBE_W-1:0]         data;
  } probe_t;

  probe_t                 expected_probes[$];
  logic [16:0]            expected_beats[$];
  logic [SFILL_W-1:0]     expected_fills[SLICES][$];
  logic [STAMP_W-1:0]     counts[SLICES];
  int                     probes_seen;
  int                     beats_seen;
  int                     accept_cycle;
  int                     first_probe_cycle;
  int                     cycle;

  function automatic probe_t make_probe(input logic [1:0] size, input logic [15:0] vmid, input logic [35:0] page,
                                        input logic [STAMP_W-1:0] stamps[SLICES]);
    probe_t      probe;
    logic [31:0] hash;
    hash = leaf_hash(size, vmid, page);
    probe.marker = 1'b0;
    probe.slice = hash_slice(hash);
    probe.data = {1'b0, stamps[probe.slice], hash_bucket(hash), hash_tag(hash), vmid, size};
    return probe;
  endfunction

  // Expected outcome of one command, stamped with the counts at its acceptance.
  task automatic expand(input logic [127:0] command, input logic [STAMP_W-1:0] stamps[SLICES]);
    logic [7:0]  opcode;
    logic [15:0] vmid;
    logic [1:0]  granule;
    logic [35:0] page;
    int          pages;
    probe_t      marker;
    opcode = command[7:0];
    vmid = command[47:32];
    granule = command[75:74];
    page = command[111:76];
    pages = (command[16:12] + 1) << command[24:20];
    if (opcode == OP_CMD_SYNC) begin
      marker.marker = 1'b1;
      marker.slice = '0;
      marker.data = '0;
      expected_probes.push_back(marker);
      expected_beats.push_back({1'b1, 16'd0});
    end else if (opcode == OP_TLBI_S12_VMALL) begin
      expected_beats.push_back({1'b0, vmid});
    end else if (opcode == OP_TLBI_S2_IPA) begin
      if (granule == 2'd0) begin
        pages = 1;
      end
      if ((granule > 2'd1) || ((granule == 2'd1) && ((command[24:20] > 4) || (pages > 16)))) begin
        expected_beats.push_back({1'b0, vmid});
      end else begin
        logic [35:0] last;
        last = page + 36'(pages - 1);
        expected_probes.push_back(make_probe(SIZE_4K, vmid, page, stamps));
        expected_probes.push_back(make_probe(SIZE_2M, vmid, page, stamps));
        expected_probes.push_back(make_probe(SIZE_1G, vmid, page, stamps));
        for (int i = 1; i < pages; i++) begin
          expected_probes.push_back(make_probe(SIZE_4K, vmid, page + 36'(i), stamps));
        end
        if (last[35:9] != page[35:9]) begin
          expected_probes.push_back(make_probe(SIZE_2M, vmid, last, stamps));
        end
        if (last[35:18] != page[35:18]) begin
          expected_probes.push_back(make_probe(SIZE_1G, vmid, last, stamps));
        end
      end
    end
  endtask

  // acceptance: a fill of the same edge counts first
  always @(posedge clk) begin
    cycle++;
    if (rst_n && fill_valid && fill_ready) begin
      logic [31:0] hash;
      logic [2:0]  slice;
      hash = leaf_hash(fill_data[69:68], fill_data[67:52], fill_data[35:0]);
      slice = hash_slice(hash);
      expected_fills[slice].push_back({fill_data[70], fill_data[51:36], hash_bucket(hash), hash_tag(hash),
                                       fill_data[67:52], fill_data[69:68]});
      if (!fill_data[70]) begin
        counts[slice]++;
      end
    end
    if (rst_n && cmd_valid && cmd_ready) begin
      expand(cmd_data, counts);
      accept_cycle = cycle;
    end
  end

  // slice models: credits come back after a random delay
  int probe_owed[SLICES];
  int fill_owed[SLICES];
  int credit_chance = 100;

  always @(posedge clk) begin
    if (!rst_n) begin
      slice_probe_credit <= '0;
      slice_fill_credit <= '0;
      for (int s = 0; s < SLICES; s++) begin
        probe_owed[s] = SLICE_PROBE_DEPTH;
        fill_owed[s] = SLICE_FILL_DEPTH;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (slice_probe_valid[s]) begin
          probe_owed[s]++;
        end
        if (slice_fill_valid[s]) begin
          fill_owed[s]++;
        end
        if ((probe_owed[s] > 0) && ($urandom_range(99) < credit_chance)) begin
          slice_probe_credit[s] <= 1'b1;
          probe_owed[s]--;
        end else begin
          slice_probe_credit[s] <= 1'b0;
        end
        if ((fill_owed[s] > 0) && ($urandom_range(99) < credit_chance)) begin
          slice_fill_credit[s] <= 1'b1;
          fill_owed[s]--;
        end else begin
          slice_fill_credit[s] <= 1'b0;
        end
      end
    end
  end

  // received probes and fills
  int in_queue[SLICES];

  always @(posedge clk) begin
    if (rst_n && (slice_probe_valid != '0)) begin
      probe_t expected;
      if (expected_probes.size() == 0) begin
        fail("probe with none expected");
      end else begin
        expected = expected_probes.pop_front();
        if (first_probe_cycle < 0) begin
          first_probe_cycle = cycle;
        end
        if (expected.marker) begin
          if ((slice_probe_valid != '1) || !slice_probe_data[PROBE_W-1]) begin
            fail("marker not sent to every slice at once");
          end
        end else if ((slice_probe_valid != (8'd1 << expected.slice)) || (slice_probe_data != expected.data)) begin
          fail($sformatf("probe to %b data %h, expected slice %0d data %h",
                         slice_probe_valid, slice_probe_data, expected.slice, expected.data));
        end
        probes_seen++;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (rst_n && slice_fill_valid[s]) begin
        if (expected_fills[s].size() == 0) begin
          fail($sformatf("fill to slice %0d with none expected", s));
        end else if (expected_fills[s].pop_front() != slice_fill_data[s]) begin
          fail($sformatf("fill to slice %0d out of order or wrong", s));
        end
      end
    end
    if (rst_n && beat_valid && beat_pop) begin
      if (expected_beats.size() == 0) begin
        fail("decoder beat with none expected");
      end else if (expected_beats.pop_front() != {beat_sync, beat_sync ? 16'd0 : beat_vmid}) begin
        fail("decoder beat wrong");
      end
      beats_seen++;
    end
  end

  always @(negedge clk) begin
    beat_pop <= beat_valid && ($urandom_range(3) != 0);
  end

  // drivers
  task automatic command(input logic [7:0] opcode, input logic [15:0] vmid, input logic [1:0] granule,
                         input logic [4:0] num, input logic [4:0] scale, input logic [35:0] page);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = {$urandom, $urandom, $urandom, $urandom};
    cmd_data[7:0] = opcode;
    cmd_data[16:12] = num;
    cmd_data[24:20] = scale;
    cmd_data[47:32] = vmid;
    cmd_data[75:74] = granule;
    cmd_data[111:76] = page;
    do begin
      @(posedge clk);
    end while (!cmd_ready);
    #0.1;
    cmd_valid = 1'b0;
  endtask

  task automatic drain;
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = ((expected_probes.size() == 0) && (expected_beats.size() == 0)) ? quiet + 1 : 0;
      if (cycle > 400000) begin
        fail("drain never ended");
        break;
      end
    end
  endtask

  // Probes of one command, counted in isolation.
  task automatic count_probes(input string name, input logic [1:0] granule, input logic [4:0] num,
                              input logic [4:0] scale, input logic [35:0] page, input int probes, input int beats);
    int probes_before;
    int beats_before;
    probes_before = probes_seen;
    beats_before = beats_seen;
    command(OP_TLBI_S2_IPA, 16'h0123, granule, num, scale, page);
    drain();
    if ((probes_seen - probes_before != probes) || (beats_seen - beats_before != beats)) begin
      fail($sformatf("%s: %0d probes and %0d beats, expected %0d and %0d", name,
                     probes_seen - probes_before, beats_seen - beats_before, probes, beats));
    end
  endtask

  logic fills_on = 1'b0;
  logic [35:0] fill_pages[4] = '{36'h1_2345_6789, 36'h0_0000_01ff, 36'h7_ffff_fffe, 36'h0_3fff_fe00};

  always @(negedge clk) begin
    if (fill_valid && !fill_ready) begin
    end else if (fills_on && ($urandom_range(3) != 0)) begin
      fill_valid <= 1'b1;
      fill_data <= {1'b0, 1'($urandom_range(4) == 0), 2'($urandom_range(3)), 16'($urandom_range(3)),
                    16'($urandom), fill_pages[$urandom_range(3)] + 36'($urandom_range(40))};
    end else begin
      fill_valid <= 1'b0;
    end
  end

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      counts[s] = '0;
    end
    first_probe_cycle = -1;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // First probe latency from an idle decoder. The monitor sees a register
    // one edge after it is loaded, so the spine register loaded two edges
    // after acceptance is seen at three.
    command(OP_TLBI_S2_IPA, 16'h0042, 2'd0, 5'd0, 5'd0, 36'h0_0001_2345);
    drain();
    if (first_probe_cycle - accept_cycle != 3) begin
      fail($sformatf("first probe seen %0d edges after acceptance, expected 3", first_probe_cycle - accept_cycle));
    end

    // expansion counts
    count_probes("single address", 2'd0, 5'd7, 5'd3, 36'h0_0000_0100, 3, 0);
    count_probes("range of 1", 2'd1, 5'd0, 5'd0, 36'h0_0000_0100, 3, 0);
    count_probes("range of 16", 2'd1, 5'd15, 5'd0, 36'h0_0000_0100, 18, 0);
    count_probes("range of 16 by scale", 2'd1, 5'd3, 5'd2, 36'h0_0000_0100, 18, 0);
    count_probes("range of 16 over 2M", 2'd1, 5'd15, 5'd0, 36'h0_0000_01f8, 19, 0);
    count_probes("range of 16 over 1G", 2'd1, 5'd15, 5'd0, 36'h0_0003_fff8, 20, 0);
    count_probes("range of 17", 2'd1, 5'd16, 5'd0, 36'h0_0000_0100, 0, 1);
    count_probes("range of 32 by scale", 2'd1, 5'd0, 5'd5, 36'h0_0000_0100, 0, 1);
    count_probes("granule 2", 2'd2, 5'd0, 5'd0, 36'h0_0000_0100, 0, 1);
    count_probes("granule 3", 2'd3, 5'd0, 5'd0, 36'h0_0000_0100, 0, 1);
    begin
      int probes_before;
      int beats_before;
      probes_before = probes_seen;
      beats_before = beats_seen;
      command(OP_TLBI_S12_VMALL, 16'h0777, 2'd0, 5'd0, 5'd0, '0);
      command(OP_CMD_SYNC, 16'h0, 2'd0, 5'd0, 5'd0, '0);
      command(8'h01, 16'h0, 2'd0, 5'd0, 5'd0, '0);
      command(8'h2c, 16'h0, 2'd0, 5'd0, 5'd0, '0);
      drain();
      if ((probes_seen - probes_before != 1) || (beats_seen - beats_before != 2)) begin
        fail("VMALL, SYNC and other opcodes");
      end
    end

    // mixed traffic with fills, stamps and slow credits
    fills_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      credit_chance = (round == 0) ? 100 : ((round == 1) ? 30 : 8);
      for (int i = 0; i < 150; i++) begin
        case ($urandom_range(9))
          0: command(OP_CMD_SYNC, 16'h0, 2'd0, 5'd0, 5'd0, '0);
          1: command(OP_TLBI_S12_VMALL, 16'($urandom_range(3)), 2'd0, 5'd0, 5'd0, '0);
          2: command(8'($urandom), 16'h0, 2'd0, 5'd0, 5'd0, '0);
          3, 4: command(OP_TLBI_S2_IPA, 16'($urandom_range(3)), 2'($urandom_range(3)), 5'($urandom_range(20)),
                        5'($urandom_range(5)), fill_pages[$urandom_range(3)] + 36'($urandom_range(40)));
          default: command(OP_TLBI_S2_IPA, 16'($urandom_range(3)), 2'd0, 5'd0, 5'd0,
                           fill_pages[$urandom_range(3)] + 36'($urandom_range(40)));
        endcase
        repeat ($urandom_range(2)) @(posedge clk);
      end
    end
    fills_on = 1'b0;
    credit_chance = 100;
    drain();
    for (int s = 0; s < SLICES; s++) begin
      if (expected_fills[s].size() != 0) begin
        fail($sformatf("%0d fills never reached slice %0d", expected_fills[s].size(), s));
      end
    end

    $display("probes %0d, decoder beats %0d", probes_seen, beats_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// Unit bench of the command decoder with distribution: probe expansion,
// stamps at send, fill routing and the decoder's own queue.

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
  logic                           probe_valid;
  logic                           probe_marker;
  logic [2:0]                     probe_slice;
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
    .probe_valid  (probe_valid),
    .probe_marker (probe_marker),
    .probe_slice  (probe_slice),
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
    .probe_valid        (probe_valid),
    .probe_marker       (probe_marker),
    .probe_slice        (probe_slice),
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
  // Fill counts are kept as whole numbers, so a stamp can be placed against
  // them beyond the 8-bit wrap. The stamp field of an expected probe is zero
  // and is filled in from the count at send.
  localparam int STAMP_LSB = PROBE_W - 1 - STAMP_W;
  localparam int TOP_FILL_DEPTH = 3;

  typedef struct {
    logic                       marker;
    logic [2:0]                 slice;
    logic [PROBE_W-1:0]         data;
    int                         covered;
  } probe_t;

  probe_t                 expected_probes[$];
  logic [16:0]            expected_beats[$];
  logic [SFILL_W-1:0]     expected_fills[SLICES][$];
  int                     counts[SLICES];
  int                     counts_edge[SLICES];
  int                     counts_sent[SLICES];
  int                     delivered[SLICES];
  int                     probes_seen;
  int                     beats_seen;
  int                     accept_cycle;
  int                     fill_accept_cycle;
  int                     first_probe_cycle;
  int                     cycle = 0;

  function automatic probe_t make_probe(input logic [1:0] size, input logic [15:0] vmid, input logic [35:0] page);
    probe_t      probe;
    logic [31:0] hash;
    hash = leaf_hash(size, vmid, page);
    probe.marker = 1'b0;
    probe.slice = hash_slice(hash);
    probe.data = {1'b0, STAMP_W'(0), hash_bucket(hash), hash_tag(hash), vmid, size};
    probe.covered = counts[probe.slice];
    return probe;
  endfunction

  // Expected outcome of one command. Each probe notes the fills that its stamp
  // must cover, which are those accepted up to and with the command.
  task automatic expand(input logic [127:0] command);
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
      marker.covered = 0;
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
        expected_probes.push_back(make_probe(SIZE_4K, vmid, page));
        expected_probes.push_back(make_probe(SIZE_2M, vmid, page));
        expected_probes.push_back(make_probe(SIZE_1G, vmid, page));
        for (int i = 1; i < pages; i++) begin
          expected_probes.push_back(make_probe(SIZE_4K, vmid, page + 36'(i)));
        end
        if (last[35:9] != page[35:9]) begin
          expected_probes.push_back(make_probe(SIZE_2M, vmid, last));
        end
        if (last[35:18] != page[35:18]) begin
          expected_probes.push_back(make_probe(SIZE_1G, vmid, last));
        end
      end
    end
  endtask

  // The cycle number and counts_sent change by nonblocking assignment, so every
  // block reads them alike.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // acceptance: a fill of the same edge counts first
  // counts_sent holds the counts two edges back, which are the stamps of the
  // probes that the monitor sees at this edge.
  always @(posedge clk) begin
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
      fill_accept_cycle = cycle;
    end
    if (rst_n && cmd_valid && cmd_ready) begin
      expand(cmd_data);
      accept_cycle = cycle;
    end
    counts_sent <= counts_edge;
    counts_edge <= counts;
  end

  // slice models: credits come back after a random delay
  int probe_owed[SLICES];
  int fill_owed[SLICES];
  int credit_chance = 100;
  logic probe_hold = 1'b0;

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
        if ((probe_owed[s] > 0) && !probe_hold && ($urandom_range(99) < credit_chance)) begin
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
  // A probe seen at this edge was sent at the edge before, so its stamp must
  // equal counts_sent. Fills delivered at this edge are counted after the
  // check.
  task automatic check_stamp(input probe_t expected);
    logic [STAMP_W-1:0] stamp;
    logic [STAMP_W-1:0] count;
    logic [STAMP_W-1:0] difference;
    logic [STAMP_W-1:0] ahead;
    int                 implied;
    stamp = slice_probe_data[STAMP_LSB +: STAMP_W];
    count = STAMP_W'(counts_sent[expected.slice]);
    difference = stamp - count;
    implied = counts_sent[expected.slice] + int'($signed(difference));
    if (implied < expected.covered) begin
      fail($sformatf("stamp %0d to slice %0d misses %0d fills accepted up to its command", stamp, expected.slice,
                     expected.covered - implied));
    end else if (difference != '0) begin
      fail($sformatf("stamp %0d to slice %0d, count at send %0d", stamp, expected.slice, count));
    end
    ahead = stamp - STAMP_W'(delivered[expected.slice]);
    if ($signed(ahead) > $signed(STAMP_W'(TOP_FILL_DEPTH))) begin
      fail($sformatf("stamp %0d to slice %0d is %0d fills ahead of those delivered", stamp, expected.slice, ahead));
    end
  endtask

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
        end else begin
          expected.data[STAMP_LSB +: STAMP_W] = STAMP_W'(counts_sent[expected.slice]);
          if ((slice_probe_valid != (8'd1 << expected.slice)) || (slice_probe_data != expected.data)) begin
            fail($sformatf("probe to %b data %h, expected slice %0d data %h",
                           slice_probe_valid, slice_probe_data, expected.slice, expected.data));
          end
          check_stamp(expected);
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
        if (!slice_fill_data[s][SFILL_W-1]) begin
          delivered[s]++;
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

  // One address, withdrawn if not taken within 30 cycles.
  task automatic offer_address(input logic [15:0] vmid, input logic [35:0] page, output logic taken);
    int waited;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = '0;
    cmd_data[7:0] = OP_TLBI_S2_IPA;
    cmd_data[47:32] = vmid;
    cmd_data[111:76] = page;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!cmd_ready && (waited < 30));
    taken = cmd_ready;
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

  logic        fills_on = 1'b0;
  logic        fill_one = 1'b0;
  logic [71:0] fill_one_data;
  logic [35:0] fill_pages[4] = '{36'h1_2345_6789, 36'h0_0000_01ff, 36'h7_ffff_fffe, 36'h0_3fff_fe00};

  always @(negedge clk) begin
    if (fill_valid && !fill_ready) begin
    end else if (fills_on && ($urandom_range(3) != 0)) begin
      fill_valid <= 1'b1;
      fill_data <= {1'b0, 1'($urandom_range(4) == 0), 2'($urandom_range(3)), 16'($urandom_range(3)),
                    16'($urandom), fill_pages[$urandom_range(3)] + 36'($urandom_range(40))};
    end else if (fill_one) begin
      fill_valid <= 1'b1;
      fill_data <= fill_one_data;
      fill_one = 1'b0;
    end else begin
      fill_valid <= 1'b0;
    end
  end

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      counts[s] = 0;
      counts_edge[s] = 0;
      counts_sent[s] = 0;
      delivered[s] = 0;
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

    // A fill accepted with the command, to the slice of its first probe, which
    // is sent at the earliest edge. The stamp must cover the fill.
    for (int i = 0; i < 8; i++) begin
      logic [35:0] page;
      page = 36'h0_0002_0000 + 36'(i * 77);
      fill_one_data = {1'b0, 1'b0, SIZE_4K, 16'h0042, 16'($urandom), page};
      fill_one = 1'b1;
      command(OP_TLBI_S2_IPA, 16'h0042, 2'd0, 5'd0, 5'd0, page);
      if (fill_accept_cycle != accept_cycle) begin
        fail("fill and command not accepted together");
      end
      drain();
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

    // Probes held by credit while 128 or more fills of their slices are
    // accepted. Each stamp must be the count at send.
    begin
      logic taken;
      int   held_slice;
      int   held_count;
      probe_hold = 1'b1;
      taken = 1'b1;
      for (int i = 0; (i < 200) && taken; i++) begin
        offer_address(16'($urandom_range(3)), fill_pages[$urandom_range(3)] + 36'($urandom_range(40)), taken);
      end
      held_slice = probe_slice;
      held_count = counts[held_slice];
      if (!probe_valid || probe_ready) begin
        fail("no probe held by credit");
      end
      fills_on = 1'b1;
      repeat (4000) @(posedge clk);
      fills_on = 1'b0;
      $display("%0d fills to slice %0d while its probe was held", counts[held_slice] - held_count, held_slice);
      if (counts[held_slice] - held_count < 128) begin
        fail($sformatf("only %0d fills to slice %0d while its probe was held", counts[held_slice] - held_count,
                       held_slice));
      end
      probe_hold = 1'b0;
      drain();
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

// Unit bench of the merge: packing, fairness, sync ordering and output stalls.

module hilo_merge_tb;
  import hilo_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5555 clk = ~clk;

  logic [SLICES-1:0]       slice_out_valid;
  logic [SLICES-1:0][1:0]  slice_out_kind;
  logic [SLICES-1:0][15:0] slice_out_entry;
  logic [SLICES-1:0][15:0] slice_out_vmid;
  logic [SLICES-1:0]       slice_out_credit;
  logic                    decoder_beat_valid;
  logic                    decoder_beat_sync;
  logic [15:0]             decoder_beat_vmid;
  logic                    decoder_beat_pop;
  logic                    inv_valid;
  logic                    inv_ready = 1'b1;
  logic [1:0]              inv_kind;
  logic [3:0]              inv_lane_valid;
  logic [63:0]             inv_entry;
  logic [15:0]             inv_vmid;

  hilo_merge dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .slice_out_valid    (slice_out_valid),
    .slice_out_kind     (slice_out_kind),
    .slice_out_entry    (slice_out_entry),
    .slice_out_vmid     (slice_out_vmid),
    .slice_out_credit   (slice_out_credit),
    .decoder_beat_valid (decoder_beat_valid),
    .decoder_beat_sync  (decoder_beat_sync),
    .decoder_beat_vmid  (decoder_beat_vmid),
    .decoder_beat_pop   (decoder_beat_pop),
    .inv_valid          (inv_valid),
    .inv_ready          (inv_ready),
    .inv_kind           (inv_kind),
    .inv_lane_valid     (inv_lane_valid),
    .inv_entry          (inv_entry),
    .inv_vmid           (inv_vmid)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("BENCH FAIL %s at %0t", what, $time);
    errors++;
  endtask

  // Each scripted beat is {kind, payload}. Entry indexes are {slice, sequence}
  // and VMIDs {1, source, sequence}, so every beat names its source.
  logic [17:0] slice_script[SLICES][$];
  logic [16:0] decoder_script[$];
  int          epoch_of[int];
  int          outstanding[int];
  int          epochs;
  int          epoch;
  int          send_chance = 100;
  int          ready_chance = 100;
  int          sequence_number[SLICES + 1];

  function automatic int key(input logic [1:0] kind, input logic [15:0] payload);
    return {14'd0, kind, payload};
  endfunction

  task automatic add_epoch(input int most);
    for (int s = 0; s < SLICES; s++) begin
      int count;
      count = $urandom_range(most);
      for (int i = 0; i < count; i++) begin
        logic [17:0] beat;
        if ($urandom_range(6) == 0) begin
          beat = {INV_VMID, 1'b1, 3'(s), 12'(sequence_number[s])};
        end else begin
          beat = {INV_ENTRY, 3'(s), 13'(sequence_number[s])};
        end
        sequence_number[s]++;
        slice_script[s].push_back(beat);
        epoch_of[key(beat[17:16], beat[15:0])] = epochs;
        outstanding[key(beat[17:16], beat[15:0])] = 1;
      end
      slice_script[s].push_back({INV_SYNC, 16'd0});
    end
    for (int i = 0; i < $urandom_range(2); i++) begin
      logic [15:0] vmid;
      vmid = {1'b1, 3'd0, 12'(sequence_number[SLICES] + 2048)};
      sequence_number[SLICES]++;
      decoder_script.push_back({1'b0, vmid});
      epoch_of[key(INV_VMID, vmid)] = epochs;
      outstanding[key(INV_VMID, vmid)] = 1;
    end
    decoder_script.push_back({1'b1, 16'd0});
    epochs++;
  endtask

  // slice models, each with MERGE_DEPTH credits
  int credits[SLICES];
  logic hold_slices = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      slice_out_valid <= '0;
      for (int s = 0; s < SLICES; s++) begin
        credits[s] = MERGE_DEPTH;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credits[s] += int'(slice_out_credit[s]);
        if (!hold_slices && (credits[s] > 0) && (slice_script[s].size() != 0) && ($urandom_range(99) < send_chance)) begin
          logic [17:0] beat;
          beat = slice_script[s].pop_front();
          slice_out_valid[s] <= 1'b1;
          slice_out_kind[s] <= beat[17:16];
          slice_out_entry[s] <= (beat[17:16] == INV_VMID) ? 16'($urandom) : beat[15:0];
          slice_out_vmid[s] <= (beat[17:16] == INV_VMID) ? beat[15:0] : 16'($urandom);
          credits[s]--;
        end else begin
          slice_out_valid[s] <= 1'b0;
          slice_out_kind[s] <= 2'($urandom);
        end
        if (credits[s] > MERGE_DEPTH) begin
          fail($sformatf("slice %0d has %0d credits", s, credits[s]));
        end
      end
    end
  end

  // decoder queue model: scripted beats become visible one at a time
  int decoder_visible;
  int decoder_chance = 100;

  assign decoder_beat_valid = (decoder_visible != 0) && !hold_slices;
  assign decoder_beat_sync = decoder_beat_valid && decoder_script[0][16];
  assign decoder_beat_vmid = decoder_beat_valid ? decoder_script[0][15:0] : '0;

  always @(posedge clk) begin
    if (rst_n && decoder_beat_pop) begin
      if (!decoder_beat_valid) begin
        fail("decoder queue popped while empty");
      end else begin
        void'(decoder_script.pop_front());
        decoder_visible--;
      end
    end
    if ((decoder_visible < decoder_script.size()) && ($urandom_range(99) < decoder_chance)) begin
      decoder_visible++;
    end
  end

  // output checks
  int entry_beats;
  int entries;
  int last_sequence[SLICES];
  int first_beat_cycle;
  int first_send_cycle;
  int cycle;

  always @(negedge clk) begin
    inv_ready <= ($urandom_range(99) < ready_chance);
  end

  task automatic take(input logic [1:0] kind, input logic [15:0] payload);
    int k;
    k = key(kind, payload);
    if (!outstanding.exists(k)) begin
      fail($sformatf("beat %0d %h unknown or repeated", kind, payload));
    end else begin
      if (epoch_of[k] != epoch) begin
        fail($sformatf("beat %0d %h of epoch %0d left in epoch %0d", kind, payload, epoch_of[k], epoch));
      end
      outstanding.delete(k);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n && (first_send_cycle < 0) && (slice_out_valid != '0)) begin
      first_send_cycle = cycle;
    end
    if (rst_n && inv_valid && inv_ready) begin
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      case (inv_kind)
        INV_ENTRY: begin
          if (!(inv_lane_valid inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
            fail($sformatf("lanes %b not packed from lane 0", inv_lane_valid));
          end
          entry_beats++;
          for (int lane = 0; lane < 4; lane++) begin
            if (inv_lane_valid[lane]) begin
              logic [15:0] index;
              index = inv_entry[16 * lane +: 16];
              take(INV_ENTRY, index);
              if (int'(index[12:0]) <= last_sequence[index[15:13]]) begin
                fail($sformatf("slice %0d beats out of order", index[15:13]));
              end
              last_sequence[index[15:13]] = int'(index[12:0]);
              entries++;
            end
          end
        end
        INV_VMID: begin
          take(INV_VMID, inv_vmid);
        end
        INV_SYNC: begin
          foreach (outstanding[k]) begin
            if (epoch_of[k] == epoch) begin
              fail($sformatf("sync completion %0d before beat %h", epoch, k));
              outstanding.delete(k);
            end
          end
          epoch++;
        end
        default: fail("unknown inv_kind");
      endcase
    end
  end

  task automatic wait_done;
    int quiet;
    quiet = 0;
    while (quiet < 30) begin
      @(posedge clk);
      quiet = (epoch == epochs) ? quiet + 1 : 0;
      if (cycle > 200000) begin
        fail("traffic never drained");
        break;
      end
    end
  endtask

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      last_sequence[s] = -1;
    end
    first_beat_cycle = -1;
    first_send_cycle = -1;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // One entry from every slice in the same cycle leaves as two full beats.
    // The output register is loaded two edges after the slices' output
    // registers: the queue write, then the merge.
    hold_slices = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      logic [17:0] beat;
      beat = {INV_ENTRY, 3'(s), 13'(sequence_number[s])};
      sequence_number[s]++;
      slice_script[s].push_back(beat);
      epoch_of[key(beat[17:16], beat[15:0])] = 0;
      outstanding[key(beat[17:16], beat[15:0])] = 1;
      slice_script[s].push_back({INV_SYNC, 16'd0});
    end
    decoder_script.push_back({1'b1, 16'd0});
    epochs = 1;
    @(negedge clk);
    hold_slices = 1'b0;
    @(posedge clk);
    begin
      wait_done();
      if (first_beat_cycle - first_send_cycle != 2) begin
        fail($sformatf("first beat %0d edges after the slice output, expected 2", first_beat_cycle - first_send_cycle));
      end
      if ((entry_beats != 2) || (entries != 8)) begin
        fail($sformatf("%0d entries in %0d beats, expected 8 in 2", entries, entry_beats));
      end
    end

    // random traffic in epochs, with stalls on either side
    for (int round = 0; round < 4; round++) begin
      send_chance = (round % 2 == 0) ? 100 : 40;
      ready_chance = (round < 2) ? 100 : 35;
      decoder_chance = (round == 1) ? 3 : 100;
      for (int i = 0; i < 40; i++) begin
        add_epoch((i % 5 == 0) ? 20 : 6);
      end
      wait_done();
    end
    if (outstanding.size() != 0) begin
      fail($sformatf("%0d beats never left", outstanding.size()));
    end

    $display("epochs %0d, entries %0d in %0d entry beats", epochs, entries, entry_beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

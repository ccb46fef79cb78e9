// Eight-to-four merge in the east spine. Each slice's beats enter a queue of
// MERGE_DEPTH places, and every pop returns a credit. Each cycle the merge takes
// up to four entry beats round-robin and packs them from lane 0, or one
// VMID-wide beat, or the sync completion once all nine queues show a marker.

module hilo_merge
  import hilo_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [SLICES-1:0]            slice_out_valid,
  input  logic [SLICES-1:0][1:0]       slice_out_kind,
  input  logic [SLICES-1:0][15:0]      slice_out_entry,
  input  logic [SLICES-1:0][15:0]      slice_out_vmid,
  output logic [SLICES-1:0]            slice_out_credit,

  input  logic                         decoder_beat_valid,
  input  logic                         decoder_beat_sync,
  input  logic [15:0]                  decoder_beat_vmid,
  output logic                         decoder_beat_pop,

  output logic                         inv_valid,
  input  logic                         inv_ready,
  output logic [1:0]                   inv_kind,
  output logic [3:0]                   inv_lane_valid,
  output logic [63:0]                  inv_entry,
  output logic [15:0]                  inv_vmid
);

  localparam int PTR_W = $clog2(MERGE_DEPTH);
  localparam int COUNT_W = $clog2(MERGE_DEPTH + 1);
  localparam int LANES = 4;

  // slice queues
  logic [17:0]                    queue_entries [SLICES][MERGE_DEPTH];
  logic [SLICES-1:0][PTR_W-1:0]   read_pointer;
  logic [SLICES-1:0][PTR_W-1:0]   write_pointer;
  logic [SLICES-1:0][COUNT_W-1:0] queue_count;
  logic [SLICES-1:0]              head_valid;
  logic [SLICES-1:0][1:0]         head_kind;
  logic [SLICES-1:0][15:0]        head_payload;
  logic [SLICES-1:0]              queue_pop;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      head_valid[s] = (queue_count[s] != '0);
      {head_kind[s], head_payload[s]} = queue_entries[s][read_pointer[s]];
    end
  end

  // No room check: a slice sends only against a credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        write_pointer[s] <= write_pointer[s] + PTR_W'(slice_out_valid[s]);
        read_pointer[s] <= read_pointer[s] + PTR_W'(queue_pop[s]);
        queue_count[s] <= queue_count[s] + COUNT_W'(slice_out_valid[s]) - COUNT_W'(queue_pop[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_out_valid[s]) begin
        queue_entries[s][write_pointer[s]] <= {slice_out_kind[s],
                                               (slice_out_kind[s] == INV_VMID) ? slice_out_vmid[s] : slice_out_entry[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_out_credit <= '0;
    end else begin
      slice_out_credit <= queue_pop;
    end
  end

  // sync tracking
  logic [SLICES-1:0] slice_drain;
  logic              decoder_drain;
  logic              sync_complete;

  hilo_sync_track u_sync_track (
    .slice_head_valid   (head_valid),
    .slice_head_kind    (head_kind),
    .decoder_head_valid (decoder_beat_valid),
    .decoder_head_sync  (decoder_beat_sync),
    .slice_drain        (slice_drain),
    .decoder_drain      (decoder_drain),
    .sync_complete      (sync_complete)
  );

  // beat selection
  // The pointer moves to one past the first slice taken, not the last, so a
  // slice with a VMID-wide beat that entry beats pass by becomes the first
  // within eight beats.
  logic [2:0]              pointer;
  logic                    decoder_turn;
  logic                    merge_ready;
  logic                    beat_fire;
  logic [1:0]              beat_kind;
  logic [LANES-1:0]        beat_lanes;
  logic [LANES-1:0][15:0]  beat_entry;
  logic [15:0]             beat_vmid;
  logic                    take_decoder;
  logic                    first_found;
  logic [2:0]              first_slice;
  logic [2:0]              search_index;
  logic [2:0]              pack_index;
  logic [SLICES-1:0]       entry_waiting;
  logic [SLICES-1:0]       entry_taken;
  logic [LANES-1:0]        lane_taken;
  logic [LANES-1:0][15:0]  lane_entry;
  logic [3:0]              rank;

  assign take_decoder = !sync_complete && decoder_drain && (decoder_turn || (slice_drain == '0));

  always_comb begin
    first_found = 1'b0;
    first_slice = pointer;
    for (int i = 0; i < SLICES; i++) begin
      search_index = pointer + 3'(i);
      if (!first_found && slice_drain[search_index]) begin
        first_found = 1'b1;
        first_slice = search_index;
      end
    end
  end

  // lane packing
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      entry_waiting[s] = slice_drain[s] && (head_kind[s] == INV_ENTRY);
    end
  end

  always_comb begin
    entry_taken = '0;
    lane_taken = '0;
    lane_entry = '0;
    rank = '0;
    for (int i = 0; i < SLICES; i++) begin
      pack_index = pointer + 3'(i);
      if (entry_waiting[pack_index] && (rank < 4'(LANES))) begin
        entry_taken[pack_index] = 1'b1;
        lane_taken[rank[1:0]] = 1'b1;
        lane_entry[rank[1:0]] = head_payload[pack_index];
      end
      rank = rank + 4'(entry_waiting[pack_index]);
    end
  end

  always_comb begin
    queue_pop = '0;
    decoder_beat_pop = 1'b0;
    beat_kind = INV_ENTRY;
    beat_lanes = '0;
    beat_entry = '0;
    beat_vmid = '0;
    if (sync_complete) begin
      beat_kind = INV_SYNC;
      queue_pop = '1;
      decoder_beat_pop = 1'b1;
    end else if (take_decoder) begin
      beat_kind = INV_VMID;
      beat_vmid = decoder_beat_vmid;
      decoder_beat_pop = 1'b1;
    end else if (first_found && (head_kind[first_slice] == INV_VMID)) begin
      beat_kind = INV_VMID;
      beat_vmid = head_payload[first_slice];
      queue_pop[first_slice] = 1'b1;
    end else if (first_found) begin
      beat_lanes = lane_taken;
      beat_entry = lane_entry;
      queue_pop = entry_taken;
    end
    if (!merge_ready) begin
      queue_pop = '0;
      decoder_beat_pop = 1'b0;
    end
  end

  assign beat_fire = merge_ready && (sync_complete || take_decoder || first_found);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      decoder_turn <= 1'b0;
    end else if (beat_fire && !sync_complete) begin
      if (take_decoder) begin
        decoder_turn <= 1'b0;
      end else begin
        pointer <= first_slice + 3'd1;
        decoder_turn <= decoder_drain;
      end
    end
  end

  // output register and skid
  // inv_ready has the whole input budget, so it only enables these registers
  // and the merge looks at the registered skid state alone.
  logic                   skid_valid;
  logic [1:0]             skid_kind;
  logic [LANES-1:0]       skid_lanes;
  logic [LANES-1:0][15:0] skid_entry;
  logic [15:0]            skid_vmid;
  logic                   output_load;

  assign merge_ready = !skid_valid;
  assign output_load = !inv_valid || inv_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
      inv_kind <= INV_ENTRY;
      inv_lane_valid <= '0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      inv_valid <= skid_valid || beat_fire;
      inv_kind <= skid_valid ? skid_kind : beat_kind;
      inv_lane_valid <= skid_valid ? skid_lanes : beat_lanes;
      skid_valid <= 1'b0;
    end else if (beat_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      inv_entry <= skid_valid ? skid_entry : beat_entry;
      inv_vmid <= skid_valid ? skid_vmid : beat_vmid;
    end
    if (!output_load && beat_fire) begin
      skid_kind <= beat_kind;
      skid_lanes <= beat_lanes;
      skid_entry <= beat_entry;
      skid_vmid <= beat_vmid;
    end
  end

endmodule

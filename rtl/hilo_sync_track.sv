// Sync completion: every slice queue and the decoder's queue show a marker.

module hilo_sync_track
  import hilo_pkg::*;
(
  input  logic [SLICES-1:0]                    slice_head_valid,
  input  logic [SLICES-1:0][1:0]               slice_head_kind,
  input  logic                                 decoder_head_valid,
  input  logic                                 decoder_head_sync,

  output logic [SLICES-1:0]                    slice_drain,
  output logic                                 decoder_drain,
  output logic                                 sync_complete
);

  logic [SLICES-1:0] slice_marker;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_marker[s] = slice_head_valid[s] && (slice_head_kind[s] == INV_SYNC);
      slice_drain[s] = slice_head_valid[s] && (slice_head_kind[s] != INV_SYNC);
    end
  end

  // A queue with a marker at its head waits for the others. Queues without
  // one keep draining.
  assign decoder_drain = decoder_head_valid && !decoder_head_sync;
  assign sync_complete = (&slice_marker) && decoder_head_valid && decoder_head_sync;

endmodule

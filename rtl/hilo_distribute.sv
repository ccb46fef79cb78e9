// Distribution in the west spine. Each accepted fill is hashed in the register
// after the port and enters a queue for its slice, so a slice without credit
// never holds back another. Probes and sync markers pass through one spine
// register with a valid for each slice, and per-slice credit counters stand
// for the free places in both of each slice's input queues. A probe is stamped
// with its slice's count of accepted fills as it enters the spine register.

module hilo_distribute
  import hilo_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             fill_valid,
  output logic                             fill_ready,
  input  logic [71:0]                      fill_data,

  input  logic                             probe_valid,
  input  logic                             probe_marker,
  input  logic [2:0]                       probe_slice,
  input  logic [BUCKET_W-1:0]              probe_bucket,
  input  logic [TAG_W-1:0]                 probe_tag,
  input  logic [15:0]                      probe_vmid,
  input  logic [1:0]                       probe_size,
  output logic                             probe_ready,

  output logic [SLICES-1:0]                slice_probe_valid,
  output logic [PROBE_W-1:0]               slice_probe_data,
  input  logic [SLICES-1:0]                slice_probe_credit,
  output logic [SLICES-1:0]                slice_fill_valid,
  output logic [SLICES-1:0][SFILL_W-1:0]   slice_fill_data,
  input  logic [SLICES-1:0]                slice_fill_credit
);

  localparam int FILL_DEPTH = 3;
  localparam int FILL_COUNT_W = $clog2(FILL_DEPTH + 1);
  localparam int PROBE_CREDIT_W = $clog2(SLICE_PROBE_DEPTH + 1);
  localparam int FILL_CREDIT_W = $clog2(SLICE_FILL_DEPTH + 1);

  // fill input register
  logic        fill_input_valid;
  logic [70:0] fill_input;
  logic        fill_accept;

  assign fill_accept = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_input_valid <= 1'b0;
    end else begin
      fill_input_valid <= fill_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_input <= fill_data[70:0];
    end
  end

  // fill hash
  logic                fill_evict;
  logic [1:0]          fill_size;
  logic [15:0]         fill_vmid;
  logic [15:0]         fill_entry;
  logic [35:0]         fill_page;
  logic [31:0]         fill_hash;
  logic [2:0]          fill_slice;
  logic [SFILL_W-1:0]  fill_word;

  assign fill_evict = fill_input[FILL_OP_BIT];
  assign fill_size = fill_input[FILL_SIZE_LSB +: 2];
  assign fill_vmid = fill_input[FILL_VMID_LSB +: 16];
  assign fill_entry = fill_input[FILL_ENTRY_LSB +: 16];
  assign fill_page = fill_input[FILL_IPA_LSB +: 36];

  assign fill_hash = leaf_hash(fill_size, fill_vmid, fill_page);
  assign fill_slice = hash_slice(fill_hash);
  assign fill_word = {fill_evict, fill_entry, hash_bucket(fill_hash), hash_tag(fill_hash), fill_vmid, fill_size};

  // fill counts for the stamps
  // Evicts are not counted. fill_counts is the count after this edge and
  // includes the fill in the input register. A probe is sent two or more edges
  // after its command is accepted, so its stamp covers every fill accepted up
  // to and with the command.
  logic [SLICES-1:0][STAMP_W-1:0] fill_counts;
  logic [SLICES-1:0][STAMP_W-1:0] fill_counts_now;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      fill_counts[s] = fill_counts_now[s] + STAMP_W'(fill_input_valid && !fill_evict && (fill_slice == 3'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_counts_now <= '0;
    end else begin
      fill_counts_now <= fill_counts;
    end
  end

  // per-slice fill queues
  // Entry 0 is the head and drives the slice directly.
  logic [SLICES-1:0][FILL_COUNT_W-1:0]  queue_count;
  logic [SLICES-1:0][FILL_COUNT_W-1:0]  queue_count_next;
  logic [SFILL_W-1:0]                   queue_entries [SLICES][FILL_DEPTH];
  logic [SLICES-1:0][FILL_CREDIT_W-1:0] fill_credits;
  logic [SLICES-1:0]                    queue_push;
  logic [SLICES-1:0]                    queue_pop;
  logic [SLICES-1:0]                    queue_room;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      queue_push[s] = fill_input_valid && (fill_slice == 3'(s));
      queue_pop[s] = (queue_count[s] != '0) && (fill_credits[s] != '0);
      queue_count_next[s] = queue_count[s] + FILL_COUNT_W'(queue_push[s]) - FILL_COUNT_W'(queue_pop[s]);
      queue_room[s] = (int'(queue_count_next[s]) + int'(fill_accept)) < FILL_DEPTH;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      fill_credits <= '0;
    end else begin
      queue_count <= queue_count_next;
      for (int s = 0; s < SLICES; s++) begin
        fill_credits[s] <= fill_credits[s] - FILL_CREDIT_W'(queue_pop[s]) + FILL_CREDIT_W'(slice_fill_credit[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < FILL_DEPTH; e++) begin
        if (queue_push[s] && (queue_count[s] - FILL_COUNT_W'(queue_pop[s]) == FILL_COUNT_W'(e))) begin
          queue_entries[s][e] <= fill_word;
        end else if (queue_pop[s] && (e < FILL_DEPTH - 1)) begin
          queue_entries[s][e] <= queue_entries[s][(e + 1) % FILL_DEPTH];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_fill_valid[s] = queue_pop[s];
      slice_fill_data[s] = queue_entries[s][0];
    end
  end

  // The ready comes from a flop because the port budgets leave no time for
  // logic between fill_valid and fill_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= &queue_room;
    end
  end

  // probe credits
  logic [SLICES-1:0][PROBE_CREDIT_W-1:0] probe_credits;
  logic [SLICES-1:0]                     probe_room;
  logic [SLICES-1:0]                     probe_send;
  logic                                  probe_fire;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      probe_room[s] = (probe_credits[s] != '0);
    end
  end

  assign probe_ready = probe_marker ? (&probe_room) : probe_room[probe_slice];
  assign probe_fire = probe_valid && probe_ready;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      probe_send[s] = probe_fire && (probe_marker || (probe_slice == 3'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_credits <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        probe_credits[s] <= probe_credits[s] - PROBE_CREDIT_W'(probe_send[s]) + PROBE_CREDIT_W'(slice_probe_credit[s]);
      end
    end
  end

  // west spine register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_probe_valid <= '0;
    end else begin
      slice_probe_valid <= probe_send;
    end
  end

  // The stamp is taken here and not at acceptance, because an 8-bit stamp
  // taken at acceptance can fall 128 fills behind while its probe waits in
  // the decoder or for credit, and the slice would then never start it.
  // Fills accepted after the command may be covered too, which only delays
  // the probe, since fills never wait for probes.
  always_ff @(posedge clk) begin
    if (probe_fire) begin
      slice_probe_data <= {probe_marker, fill_counts[probe_slice], probe_bucket, probe_tag, probe_vmid, probe_size};
    end
  end

endmodule

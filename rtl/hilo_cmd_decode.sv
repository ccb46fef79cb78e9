// Command decoder. Commands are taken into an input register and on the next
// edge either go straight to decode or wait in a two-entry queue. A TLBI by IPA
// expands into one hashed probe a cycle, the first being the 4 KB leaf of the
// address, and VMID-wide beats and sync markers enter the decoder's own queue
// towards the merge. Stamps are added by the distribution as probes are sent.

module hilo_cmd_decode
  import hilo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [127:0]         cmd_data,

  output logic                 probe_valid,
  output logic                 probe_marker,
  output logic [2:0]           probe_slice,
  output logic [BUCKET_W-1:0]  probe_bucket,
  output logic [TAG_W-1:0]     probe_tag,
  output logic [15:0]          probe_vmid,
  output logic [1:0]           probe_size,
  input  logic                 probe_ready,

  output logic                 beat_valid,
  output logic                 beat_sync,
  output logic [15:0]          beat_vmid,
  input  logic                 beat_pop
);

  localparam int PENDING_DEPTH = 2;
  localparam int BEAT_DEPTH = 4;

  typedef struct packed {
    logic [7:0]  opcode;
    logic [4:0]  num;
    logic [4:0]  scale;
    logic [15:0] vmid;
    logic [1:0]  granule;
    logic [35:0] page;
  } command_t;

  typedef enum logic [1:0] {
    OUT_PROBE,
    OUT_MARKER,
    OUT_VMID
  } out_kind_t;

  typedef enum logic [2:0] {
    STAGE_2M_FIRST,
    STAGE_1G_FIRST,
    STAGE_4K,
    STAGE_2M_LAST,
    STAGE_1G_LAST
  } stage_t;

  // command input register
  logic     input_valid;
  command_t input_command;
  logic     accept;

  assign accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_command.opcode <= cmd_data[7:0];
      input_command.num <= cmd_data[16:12];
      input_command.scale <= cmd_data[24:20];
      input_command.vmid <= cmd_data[47:32];
      input_command.granule <= cmd_data[75:74];
      input_command.page <= cmd_data[111:76];
    end
  end

  // pending queue
  command_t   pending_command [PENDING_DEPTH];
  logic [1:0] pending_count;
  logic [1:0] pending_count_next;
  logic       pending_push;
  logic       pending_pop;
  logic [1:0] pending_slot;

  // source of the next command
  logic       source_valid;
  logic       source_direct;
  command_t   source_command;
  logic       take_source;

  assign source_direct = (pending_count == 2'd0);
  assign source_valid = source_direct ? input_valid : 1'b1;
  assign source_command = source_direct ? input_command : pending_command[0];

  assign pending_pop = take_source && !source_direct;
  assign pending_push = input_valid && !(take_source && source_direct);
  assign pending_slot = pending_count - 2'(pending_pop);
  assign pending_count_next = pending_count + 2'(pending_push) - 2'(pending_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_pop) begin
      pending_command[0] <= pending_command[1];
    end
    if (pending_push) begin
      pending_command[pending_slot[0]] <= input_command;
    end
  end

  // Ready covers the command in the input register and the one that may be
  // taken in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= (pending_count_next + 2'(accept)) < 2'(PENDING_DEPTH);
    end
  end

  // source decode
  logic       source_ipa;
  logic       source_vmall;
  logic       source_sync;
  logic [5:0] range_pages;
  logic [9:0] range_scaled;
  logic       range_small;
  logic       source_expand;
  logic       source_vmid_beat;
  logic [3:0] source_pages_left;
  logic [9:0] low_page_sum;
  logic       source_cross_2m;
  logic       source_cross_1g;

  assign source_ipa = (source_command.opcode == OP_TLBI_S2_IPA);
  assign source_vmall = (source_command.opcode == OP_TLBI_S12_VMALL);
  assign source_sync = (source_command.opcode == OP_CMD_SYNC);

  assign range_pages = {1'b0, source_command.num} + 6'd1;
  assign range_scaled = {4'd0, range_pages} << source_command.scale[2:0];
  assign range_small = (source_command.scale <= 5'd4) && (range_scaled <= 10'd16);

  always_comb begin
    source_expand = 1'b0;
    source_pages_left = 4'd0;
    if (source_ipa && (source_command.granule == 2'd0)) begin
      source_expand = 1'b1;
    end else if (source_ipa && (source_command.granule == 2'd1) && range_small) begin
      source_expand = 1'b1;
      source_pages_left = 4'(range_scaled - 10'd1);
    end
  end

  assign source_vmid_beat = source_vmall || (source_ipa && !source_expand);

  // A range of at most 16 pages touches at most two 2 MB and two 1 GB blocks.
  assign low_page_sum = {1'b0, source_command.page[8:0]} + {6'd0, source_pages_left};
  assign source_cross_2m = low_page_sum[9];
  assign source_cross_1g = source_cross_2m && (&source_command.page[17:9]);

  // expansion state
  logic        busy;
  stage_t      stage;
  logic [35:0] page;
  logic [3:0]  pages_left;
  logic        cross_2m;
  logic        cross_1g;
  logic [15:0] vmid;

  // output register stage
  logic      out_valid;
  out_kind_t out_kind;
  logic      out_load;
  logic      out_fire;
  logic      beat_room;

  assign out_load = !out_valid || out_fire;
  assign take_source = !busy && source_valid && out_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (take_source) begin
      busy <= source_expand;
    end else if (busy && out_load) begin
      case (stage)
        STAGE_1G_FIRST: busy <= (pages_left != 4'd0);
        STAGE_4K: busy <= (pages_left != 4'd1) || cross_2m;
        STAGE_2M_LAST: busy <= cross_1g;
        STAGE_1G_LAST: busy <= 1'b0;
        default: busy <= 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_source) begin
      stage <= STAGE_2M_FIRST;
      page <= source_command.page;
      pages_left <= source_pages_left;
      cross_2m <= source_cross_2m;
      cross_1g <= source_cross_1g;
      vmid <= source_command.vmid;
    end else if (busy && out_load) begin
      case (stage)
        STAGE_2M_FIRST: begin
          stage <= STAGE_1G_FIRST;
        end
        STAGE_1G_FIRST: begin
          stage <= STAGE_4K;
          page <= page + 36'd1;
        end
        STAGE_4K: begin
          pages_left <= pages_left - 4'd1;
          if (pages_left == 4'd1) begin
            stage <= STAGE_2M_LAST;
          end else begin
            page <= page + 36'd1;
          end
        end
        STAGE_2M_LAST: begin
          stage <= STAGE_1G_LAST;
        end
        default: begin
        end
      endcase
    end
  end

  // next output
  logic        next_valid;
  out_kind_t   next_kind;
  logic [1:0]  next_size;
  logic [35:0] next_page;
  logic [15:0] next_vmid;
  logic [31:0] next_hash;

  always_comb begin
    next_valid = 1'b0;
    next_kind = OUT_PROBE;
    next_size = SIZE_4K;
    next_page = page;
    next_vmid = vmid;
    if (busy) begin
      next_valid = 1'b1;
      case (stage)
        STAGE_2M_FIRST, STAGE_2M_LAST: next_size = SIZE_2M;
        STAGE_1G_FIRST, STAGE_1G_LAST: next_size = SIZE_1G;
        default: next_size = SIZE_4K;
      endcase
    end else begin
      next_valid = source_valid && (source_expand || source_vmid_beat || source_sync);
      next_page = source_command.page;
      next_vmid = source_command.vmid;
      if (source_sync) begin
        next_kind = OUT_MARKER;
      end else if (source_vmid_beat) begin
        next_kind = OUT_VMID;
      end
    end
  end

  assign next_hash = leaf_hash(next_size, next_vmid, next_page);

  // decode and hash register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_kind <= next_kind;
      probe_slice <= hash_slice(next_hash);
      probe_bucket <= hash_bucket(next_hash);
      probe_tag <= hash_tag(next_hash);
      probe_vmid <= next_vmid;
      probe_size <= next_size;
    end
  end

  assign probe_marker = (out_kind == OUT_MARKER);
  assign probe_valid = out_valid && ((out_kind == OUT_PROBE) || ((out_kind == OUT_MARKER) && beat_room));
  assign out_fire = out_valid && ((out_kind == OUT_VMID) ? beat_room : (probe_valid && probe_ready));

  // queue of VMID-wide beats and sync markers
  logic [16:0]                     beat_entries [BEAT_DEPTH];
  logic [$clog2(BEAT_DEPTH)-1:0]   beat_read;
  logic [$clog2(BEAT_DEPTH)-1:0]   beat_write;
  logic [$clog2(BEAT_DEPTH+1)-1:0] beat_count;
  logic                            beat_push;

  assign beat_room = (beat_count != $clog2(BEAT_DEPTH+1)'(BEAT_DEPTH));
  assign beat_push = out_fire && (out_kind != OUT_PROBE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_read <= '0;
      beat_write <= '0;
      beat_count <= '0;
    end else begin
      beat_write <= beat_write + $clog2(BEAT_DEPTH)'(beat_push);
      beat_read <= beat_read + $clog2(BEAT_DEPTH)'(beat_pop);
      beat_count <= beat_count + $clog2(BEAT_DEPTH+1)'(beat_push) - $clog2(BEAT_DEPTH+1)'(beat_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_entries[beat_write] <= {probe_marker, probe_vmid};
    end
  end

  assign beat_valid = (beat_count != '0);
  assign {beat_sync, beat_vmid} = beat_entries[beat_read];

endmodule

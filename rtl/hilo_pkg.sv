// Shared sizes, record formats and hash functions of Hilo-RMAP.

package hilo_pkg;

  // sizing
  localparam int SLICES = 8;
  localparam int FWD_DEPTH = 11;
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 10;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // slice tables
  localparam int BUCKETS = 1024;
  localparam int NODES = 1024;
  localparam int NODE_BANKS = 4;
  localparam int WORDS = 256;
  localparam int NODE_W = 10;
  localparam int BUCKET_W = 10;
  localparam int TAG_W = 19;
  localparam int STAMP_W = 8;
  localparam int DROP_W = 11;
  localparam int ERROR_W = 16;

  // queue depths seen by the top's credit counters
  localparam int SLICE_PROBE_DEPTH = 8;
  localparam int SLICE_FILL_DEPTH = 8;
  localparam int MERGE_DEPTH = 8;

  // leaf sizes
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_2M = 2'd1;
  localparam logic [1:0] SIZE_1G = 2'd2;

  // SMMUv3 opcodes
  localparam logic [7:0] OP_TLBI_S12_VMALL = 8'h28;
  localparam logic [7:0] OP_TLBI_S2_IPA = 8'h2a;
  localparam logic [7:0] OP_CMD_SYNC = 8'h46;

  // inv_kind codes
  localparam logic [1:0] INV_ENTRY = 2'd0;
  localparam logic [1:0] INV_VMID = 2'd1;
  localparam logic [1:0] INV_SYNC = 2'd2;

  // fill_data fields
  localparam int FILL_IPA_LSB = 0;
  localparam int FILL_ENTRY_LSB = 36;
  localparam int FILL_VMID_LSB = 52;
  localparam int FILL_SIZE_LSB = 68;
  localparam int FILL_OP_BIT = 70;

  // node record: {next_valid, next, entry, vmid, size, tag}
  localparam int REC_TAG_LSB = 0;
  localparam int REC_SIZE_LSB = 19;
  localparam int REC_VMID_LSB = 21;
  localparam int REC_ENTRY_LSB = 37;
  localparam int REC_NEXT_LSB = 53;
  localparam int REC_NEXT_VALID_BIT = 63;

  // bucket head: four per word, {valid, 5'b0, node}
  localparam int HEAD_VALID_BIT = 15;

  // probe word from the top to a slice: {marker, stamp, bucket, tag, vmid, size}
  localparam int PROBE_W = 1 + STAMP_W + BUCKET_W + TAG_W + 16 + 2;

  // fill word from the top to a slice: {evict, entry, bucket, tag, vmid, size}
  localparam int SFILL_W = 1 + 16 + BUCKET_W + TAG_W + 16 + 2;

  // slice status word: {proto_errors, drops, overflow, bist_fail, bist_done, bist_busy, init_busy, tracking}
  localparam int STATUS_W = ERROR_W + DROP_W + 6;

  // Page number of a leaf: the IPA aligned to the leaf size, shifted down.
  function automatic logic [35:0] leaf_page(input logic [1:0] size, input logic [35:0] ipa_page);
    case (size)
      SIZE_2M: leaf_page = {9'd0, ipa_page[35:9]};
      SIZE_1G: leaf_page = {18'd0, ipa_page[35:18]};
      default: leaf_page = ipa_page;
    endcase
  endfunction

  // Mixed key. Slice, bucket and tag are fixed fields of it.
  function automatic logic [31:0] leaf_hash(input logic [1:0] size, input logic [15:0] vmid, input logic [35:0] ipa_page);
    logic [35:0] page;
    page = leaf_page(size, ipa_page);
    leaf_hash = page[31:0]
              ^ {28'd0, page[35:32]}
              ^ {vmid[12:0], vmid[15:0], vmid[15:13]}
              ^ {14'd0, size, 13'd0, size, 1'b0};
  endfunction

  function automatic logic [2:0] hash_slice(input logic [31:0] hash);
    hash_slice = hash[2:0];
  endfunction

  function automatic logic [BUCKET_W-1:0] hash_bucket(input logic [31:0] hash);
    hash_bucket = hash[12:3];
  endfunction

  function automatic logic [TAG_W-1:0] hash_tag(input logic [31:0] hash);
    hash_tag = hash[31:13];
  endfunction

endpackage

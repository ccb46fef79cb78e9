// Port selection of the head macro and the four node banks, and forwarded read data.
// The walker has every port that it asks for. The update pipeline's head read,
// the free-list read and the buffer drains share what is left, and the
// initialiser or the memory test own every port while they run. Read data
// returns the cycle after the read, with a forwarding buffer hit taking the
// place of the macro word.

module hilo_mem_arb
  import hilo_pkg::*;
(
  input  logic                      clk,

  // initialiser or memory test
  input  logic                      test_active,
  input  logic                      test_enable,
  input  logic                      test_write,
  input  logic [7:0]                test_word,
  input  logic [63:0]               test_head_data,
  input  logic [3:0][63:0]          test_node_data,

  // walker
  input  logic                      walker_head_read,
  input  logic                      walker_probe_read,
  input  logic [7:0]                walker_head_word,
  input  logic                      walker_probe_head,
  input  logic [7:0]                walker_probe_word,
  input  logic                      walker_node_read,
  input  logic [NODE_W-1:0]         walker_node,

  // update pipeline and free list
  input  logic                      update_head_read,
  input  logic [7:0]                update_head_word,
  output logic                      update_head_grant,
  input  logic                      refill_read,
  input  logic [NODE_W-1:0]         refill_node,
  output logic                      refill_grant,

  // forwarding buffer
  input  logic [4:0]                drain_valid,
  input  logic [4:0][7:0]           drain_word,
  input  logic [4:0][63:0]          drain_data,
  output logic [4:0]                drain_grant,
  output logic [2:0][10:0]          lookup_key,
  output logic [10:0]               probe_key,
  output logic                      probe_pick,
  input  logic [2:0]                lookup_hit,
  input  logic [2:0][63:0]          lookup_data,

  // read data, forwarded
  output logic [63:0]               head_data,
  output logic [63:0]               walker_node_data,
  output logic [63:0]               refill_node_data,

  // macros
  output logic [4:0]                macro_enable,
  output logic [4:0]                macro_write,
  output logic [4:0][7:0]           macro_word,
  output logic [4:0][63:0]          macro_write_data,
  input  logic [4:0][63:0]          macro_read_data
);

  localparam int HEAD = 4;

  // head table
  logic        head_drain;
  logic        head_enable;
  logic        head_write;
  logic [7:0]  head_word;
  logic [63:0] head_write_data;

  assign update_head_grant = update_head_read && !walker_probe_read && !test_active;
  assign head_drain = drain_valid[HEAD] && !walker_head_read && !update_head_read && !test_active;

  always_comb begin
    head_write_data = drain_data[HEAD];
    if (test_active) begin
      head_enable = test_enable;
      head_write = test_write;
      head_word = test_word;
      head_write_data = test_head_data;
    end else if (walker_head_read) begin
      head_enable = 1'b1;
      head_write = 1'b0;
      head_word = walker_head_word;
    end else if (update_head_read) begin
      head_enable = 1'b1;
      head_write = 1'b0;
      head_word = update_head_word;
    end else begin
      head_enable = head_drain;
      head_write = head_drain;
      head_word = drain_word[HEAD];
    end
  end

  // node banks
  // The walker's bank comes from node data read in this same cycle, so it
  // only steers the last select in front of each bank. Everything else is
  // settled from registers.
  logic [3:0]       walker_bank;
  logic [3:0]       bank_drain;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_word;
  logic [3:0][63:0] bank_write_data;
  logic [3:0]       refill_bank;
  logic [3:0]       other_enable;
  logic [3:0]       other_write;
  logic [3:0][7:0]  other_word;
  logic [1:0]       walker_bank_index;

  assign walker_bank_index = walker_node[9:8];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      walker_bank[b] = walker_node_read && (walker_bank_index == 2'(b));
      refill_bank[b] = refill_read && (refill_node[9:8] == 2'(b)) && !test_active;
    end
  end

  assign refill_grant = refill_read && ((refill_bank & ~walker_bank) != '0);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (test_active) begin
        other_enable[b] = test_enable;
        other_write[b] = test_write;
        other_word[b] = test_word;
      end else if (refill_bank[b]) begin
        other_enable[b] = 1'b1;
        other_write[b] = 1'b0;
        other_word[b] = refill_node[7:0];
      end else begin
        other_enable[b] = drain_valid[b];
        other_write[b] = drain_valid[b];
        other_word[b] = drain_word[b];
      end
      bank_drain[b] = drain_valid[b] && !refill_bank[b] && !walker_bank[b] && !test_active;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = walker_bank[b] || other_enable[b];
      bank_write[b] = !walker_bank[b] && other_write[b];
      bank_word[b] = walker_bank[b] ? walker_node[7:0] : other_word[b];
      bank_write_data[b] = test_active ? test_node_data[b] : drain_data[b];
    end
  end

  assign macro_enable = {head_enable, bank_enable};
  assign macro_write = {head_write, bank_write};
  assign macro_word = {head_word, bank_word};
  assign macro_write_data = {head_write_data, bank_write_data};
  assign drain_grant = {head_drain, bank_drain};

  // read return
  // Lookups take the address read in this cycle, and the buffer answers with
  // the read data in the next.
  logic [1:0] walker_bank_read;
  logic [1:0] refill_bank_read;

  always_ff @(posedge clk) begin
    if (walker_node_read) begin
      walker_bank_read <= walker_bank_index;
    end
    if (refill_grant) begin
      refill_bank_read <= refill_node[9:8];
    end
  end

  // A search reads the bucket of the fill word at the update pipeline's
  // queue head, which is also the update's head word in every state where a
  // search can start, so only a probe's head read needs a key of its own.
  assign lookup_key[0] = {3'd4, update_head_word};
  assign probe_key = {3'd4, walker_probe_word};
  assign probe_pick = walker_probe_head;
  assign lookup_key[1] = {1'b0, walker_node};
  assign lookup_key[2] = {1'b0, refill_node};

  assign head_data = lookup_hit[0] ? lookup_data[0] : macro_read_data[HEAD];
  assign walker_node_data = lookup_hit[1] ? lookup_data[1] : macro_read_data[walker_bank_read];
  assign refill_node_data = lookup_hit[2] ? lookup_data[2] : macro_read_data[refill_bank_read];

endmodule

// Forwarding buffer of head and node writes that have not reached their macro yet.
// Every write lands here first and drains to its macro in a cycle that no read
// needs. Each address has at most one entry, because a later write to the same
// word overwrites the waiting entry, so a lookup hits at most once and entries
// of different words can drain in any order. Lookups take registered read
// addresses and finish in parallel with the macro access.

module hilo_fwd_buffer
  import hilo_pkg::*;
#(
  parameter int DEPTH = FWD_DEPTH
) (
  input  logic                clk,
  input  logic                rst_n,

  // head write from the update pipeline
  input  logic                head_write,
  input  logic [7:0]          head_word,
  input  logic [63:0]         head_data,

  // node write from the update pipeline
  input  logic                node_write,
  input  logic [NODE_W-1:0]   node,
  input  logic [63:0]         node_data,

  output logic [$clog2(DEPTH+1)-1:0] free_count,

  // lookups, target 4 is the head table and 0 to 3 the node banks
  input  logic [2:0][10:0]    lookup_key,
  output logic [2:0]          lookup_hit,
  output logic [2:0][63:0]    lookup_data,

  // drains
  output logic [4:0]          drain_valid,
  output logic [4:0][7:0]     drain_word,
  output logic [4:0][63:0]    drain_data,
  input  logic [4:0]          drain_grant
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0][10:0] key;
  logic [DEPTH-1:0][63:0] data;

  logic [10:0] head_key;
  logic [10:0] node_key;

  assign head_key = {3'd4, head_word};
  assign node_key = {1'b0, node};

  // free slots
  always_comb begin
    free_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      free_count = free_count + COUNT_W'(!valid[i]);
    end
  end

  // slot choice
  // A head write takes the lowest free slot and a node write the highest, so
  // two new writes in one cycle never collide.
  logic [DEPTH-1:0] head_match;
  logic [DEPTH-1:0] node_match;
  logic [DEPTH-1:0] head_slot;
  logic [DEPTH-1:0] node_slot;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_match[i] = valid[i] && (key[i] == head_key);
      node_match[i] = valid[i] && (key[i] == node_key);
    end
  end

  always_comb begin
    head_slot = '0;
    if (head_match != '0) begin
      head_slot = head_match;
    end else begin
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (!valid[i]) begin
          head_slot = '0;
          head_slot[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    node_slot = '0;
    if (node_match != '0) begin
      node_slot = node_match;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (!valid[i]) begin
          node_slot = '0;
          node_slot[i] = 1'b1;
        end
      end
    end
  end

  // drain choice, lowest slot of each target
  logic [4:0][DEPTH-1:0] drain_slot;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      drain_slot[t] = '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (valid[i] && (key[i][10:8] == 3'(t))) begin
          drain_slot[t] = '0;
          drain_slot[t][i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      drain_valid[t] = (drain_slot[t] != '0);
      drain_word[t] = '0;
      drain_data[t] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        drain_word[t] = drain_word[t] | ({8{drain_slot[t][i]}} & key[i][7:0]);
        drain_data[t] = drain_data[t] | ({64{drain_slot[t][i]}} & data[i]);
      end
    end
  end

  // slot update
  // A slot written in the cycle that it drains stays valid with the new data,
  // because the macro took the old word.
  logic [DEPTH-1:0] drained;

  always_comb begin
    drained = '0;
    for (int t = 0; t < 5; t++) begin
      if (drain_grant[t]) begin
        drained = drained | drain_slot[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if ((head_write && head_slot[i]) || (node_write && node_slot[i])) begin
          valid[i] <= 1'b1;
        end else if (drained[i]) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (head_write && head_slot[i]) begin
        key[i] <= head_key;
        data[i] <= head_data;
      end else if (node_write && node_slot[i]) begin
        key[i] <= node_key;
        data[i] <= node_data;
      end
    end
  end

  // lookups
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      lookup_hit[p] = 1'b0;
      lookup_data[p] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (valid[i] && (key[i] == lookup_key[p])) begin
          lookup_hit[p] = 1'b1;
        end
        lookup_data[p] = lookup_data[p] | ({64{valid[i] && (key[i] == lookup_key[p])}} & data[i]);
      end
    end
  end

endmodule

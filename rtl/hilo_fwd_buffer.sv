// Forwarding buffer of head and node writes that have not reached their macro yet.
// Every write is held for one cycle in a staging register of its kind and then
// enters a slot. A later write to the same word overwrites the waiting slot, so
// a lookup hits at most one slot, and slots of different words drain in any
// order. Each read compares its address against the slots in its own cycle, and
// the registered one-hot result selects the data in the next cycle while the
// macro access runs.

module hilo_fwd_buffer
  import hilo_pkg::*;
#(
  parameter int DEPTH = FWD_DEPTH
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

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
  // The key is the address read in this cycle, and the result follows one cycle later.
  input  logic [2:0][10:0]    lookup_key,
  output logic [2:0]          lookup_hit,
  output logic [2:0][63:0]    lookup_data,
  // second head key, whose result replaces lookup 0 when picked in the read's cycle
  input  logic [10:0]         probe_key,
  input  logic                probe_pick,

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

  // staging
  logic        head_staged;
  logic [10:0] head_stage_key;
  logic [63:0] head_stage_data;
  logic        node_staged;
  logic [10:0] node_stage_key;
  logic [63:0] node_stage_data;
  logic        head_stage_clk;
  logic        node_stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_staged <= 1'b0;
      node_staged <= 1'b0;
    end else begin
      head_staged <= head_write;
      node_staged <= node_write;
    end
  end

  hilo_clock_gate u_head_stage_gate (
    .clk         (clk),
    .enable      (head_write),
    .test_enable (scan_en),
    .gated_clk   (head_stage_clk)
  );

  hilo_clock_gate u_node_stage_gate (
    .clk         (clk),
    .enable      (node_write),
    .test_enable (scan_en),
    .gated_clk   (node_stage_clk)
  );

  always_ff @(posedge head_stage_clk) begin
    head_stage_key <= {3'd4, head_word};
    head_stage_data <= head_data;
  end

  always_ff @(posedge node_stage_clk) begin
    node_stage_key <= {1'b0, node};
    node_stage_data <= node_data;
  end

  // free slots
  // Staged writes are counted as taken, although one that overwrites its
  // word's slot frees it again a cycle later.
  always_comb begin
    free_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      free_count = free_count + COUNT_W'(!valid[i]);
    end
    free_count = free_count - COUNT_W'(head_staged) - COUNT_W'(node_staged);
  end

  // slot choice
  // A staged head write takes the lowest free slot and a staged node write the
  // highest, so two writes entering together never collide.
  logic [DEPTH-1:0] head_match;
  logic [DEPTH-1:0] node_match;
  logic [DEPTH-1:0] head_slot;
  logic [DEPTH-1:0] node_slot;
  logic [DEPTH-1:0] head_enter;
  logic [DEPTH-1:0] node_enter;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_match[i] = valid[i] && (key[i] == head_stage_key);
      node_match[i] = valid[i] && (key[i] == node_stage_key);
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

  assign head_enter = head_staged ? head_slot : '0;
  assign node_enter = node_staged ? node_slot : '0;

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
  // A slot entered in the cycle that it drains stays valid with the new data,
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
        if (head_enter[i] || node_enter[i]) begin
          valid[i] <= 1'b1;
        end else if (drained[i]) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        slot_clk;
    logic [10:0] slot_key;
    logic [63:0] slot_data;

    hilo_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_enter[i] || node_enter[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_key <= head_enter[i] ? head_stage_key : node_stage_key;
      slot_data <= head_enter[i] ? head_stage_data : node_stage_data;
    end

    assign key[i] = slot_key;
    assign data[i] = slot_data;
  end

  // lookups
  // A slot that holds the read word in the cycle after the read either holds
  // it now or receives it now from staging. It can not drain in the read's
  // cycle, because the read holds that macro's port. A write made in the
  // read's own cycle is still staged when the result is used, and it is newer
  // than any slot, so its hit masks the slot hits. Every select is registered
  // one-hot, so the data is a plain AND-OR in the cycle after the read.
  //
  // The head table has two keys, because the choice between a probe's head
  // read and the update pipeline's comes late in the cycle. Both are compared
  // early, and the late pick only selects between the two results in front of
  // the hit registers.
  logic [3:0][10:0]      keys;
  logic [3:0][DEPTH-1:0] slot_next;
  logic [3:0]            head_next;
  logic [3:0]            node_next;
  logic [2:0][DEPTH-1:0] slot_hit;
  logic [2:0]            head_stage_hit;
  logic [2:0]            node_stage_hit;
  logic [2:0][63:0]      hit_data;

  assign keys = {probe_key, lookup_key};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_next[p] = head_write && ({3'd4, head_word} == keys[p]);
      node_next[p] = node_write && ({1'b0, node} == keys[p]);
      for (int i = 0; i < DEPTH; i++) begin
        slot_next[p][i] = !head_next[p] && !node_next[p]
                          && ((valid[i] && (key[i] == keys[p]))
                              || (head_enter[i] && (head_stage_key == keys[p]))
                              || (node_enter[i] && (node_stage_key == keys[p])));
      end
    end
  end

  always_ff @(posedge clk) begin
    head_stage_hit[0] <= probe_pick ? head_next[3] : head_next[0];
    node_stage_hit[0] <= probe_pick ? node_next[3] : node_next[0];
    slot_hit[0] <= probe_pick ? slot_next[3] : slot_next[0];
    for (int p = 1; p < 3; p++) begin
      head_stage_hit[p] <= head_next[p];
      node_stage_hit[p] <= node_next[p];
      slot_hit[p] <= slot_next[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      hit_data[p] = ({64{head_stage_hit[p]}} & head_stage_data) | ({64{node_stage_hit[p]}} & node_stage_data);
      for (int i = 0; i < DEPTH; i++) begin
        hit_data[p] = hit_data[p] | ({64{slot_hit[p][i]}} & data[i]);
      end
      lookup_hit[p] = head_stage_hit[p] || node_stage_hit[p] || (slot_hit[p] != '0);
      lookup_data[p] = hit_data[p];
    end
  end

endmodule

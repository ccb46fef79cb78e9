// Occupancy of each slice's forwarding buffer, bound into hilo_fwd_buffer for tests/cover/run.sh.

module fwd_buffer_cover
  import hilo_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [FWD_DEPTH-1:0] valid,
  input logic                 head_staged,
  input logic [FWD_DEPTH-1:0] head_match,
  input logic                 node_staged,
  input logic [FWD_DEPTH-1:0] node_match,
  input logic [10:0]          slot_4_key,
  input logic [10:0]          node_stage_key
);

  int cycles_at[FWD_DEPTH + 1];
  int node_beside_full;
  int head_node_meet;
  int stale_key_meet;
  logic head_to_4;
  logic node_to_5;

  // The slots are worked out from valid and the matches rather than taken from the
  // buffer's own slot choice, so a fault in that choice does not move the count. A node
  // write that overwrites its word in slot 5 counts as well, since slot 5 then holds the
  // only copy of it.
  assign head_to_4 = head_staged && (head_match == '0) && (&valid[3:0]) && !valid[4];
  assign node_to_5 = node_staged
                     && (node_match[5]
                         || ((node_match == '0) && (&valid[FWD_DEPTH-1:6]) && !valid[5]));

  always @(posedge clk) begin
    if (rst_n) begin
      cycles_at[$countones(valid)]++;

      // node write into slot 1 beside slots 2 to 10
      if (node_staged && (node_match == '0) && (&valid[FWD_DEPTH-1:2]) && !valid[1])
        node_beside_full++;

      // new head write into slot 4 beside a node write into slot 5
      if (head_to_4 && node_to_5)
        head_node_meet++;

      // new head write into slot 4 beside a node write to the record that last left it
      if (head_to_4 && node_staged && (node_match == '0) && (slot_4_key == node_stage_key))
        stale_key_meet++;
    end
  end

  final begin
    $display("COVER %m node_beside_full %0d head_node_meet %0d stale_key_meet %0d cycles_at_9 %0d cycles_at_10 %0d cycles_at_11 %0d",
             node_beside_full, head_node_meet, stale_key_meet, cycles_at[9], cycles_at[10], cycles_at[11]);
  end

endmodule

bind hilo_fwd_buffer fwd_buffer_cover u_cover (
  .clk            (clk),
  .rst_n          (rst_n),
  .valid          (valid),
  .head_staged    (head_staged),
  .head_match     (head_match),
  .node_staged    (node_staged),
  .node_match     (node_match),
  .slot_4_key     (key[4]),
  .node_stage_key (node_stage_key)
);

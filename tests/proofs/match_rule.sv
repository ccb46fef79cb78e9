// With the buffer's word compares cut, a staged write still matches only a valid slot of its own target.

module match_rule
  import hilo_pkg::*;
(
  input logic [FWD_DEPTH-1:0]       valid,
  input logic [FWD_DEPTH-1:0][10:0] key,
  input logic [10:0]                head_stage_key,
  input logic [10:0]                node_stage_key,
  input logic [FWD_DEPTH-1:0]       head_match,
  input logic [FWD_DEPTH-1:0]       node_match
);

  always_comb begin
    for (int i = 0; i < FWD_DEPTH; i++) begin
      assume (!head_match[i] || (valid[i] && (key[i][10:8] == head_stage_key[10:8])));
      assume (!node_match[i] || (valid[i] && (key[i][10:8] == node_stage_key[10:8])));
    end
  end

endmodule

bind hilo_fwd_buffer match_rule u_match_rule (
  .valid          (valid),
  .key            (key),
  .head_stage_key (head_stage_key),
  .node_stage_key (node_stage_key),
  .head_match     (head_match),
  .node_match     (node_match)
);

// The slice's arbiter grants the head port to the update pipeline only in a cycle of its read.

module head_grant_rule (
  input logic head_read,
  input logic head_grant
);

  always_comb begin
    assume (!head_grant || head_read);
  end

endmodule

bind hilo_update head_grant_rule u_head_grant_rule (
  .head_read  (head_read),
  .head_grant (head_grant)
);

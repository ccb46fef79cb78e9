// Occupancy of each slice's forwarding buffer, bound into hilo_fwd_buffer for tests/cover/run.sh.

module fwd_buffer_cover
  import hilo_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [FWD_DEPTH-1:0] valid,
  input logic                 node_staged,
  input logic [FWD_DEPTH-1:0] node_match
);

  int cycles_at[FWD_DEPTH + 1];
  int node_beside_full;

  // A node write enters while slots 2 to 10 are taken, so it takes slot 1.
  always @(posedge clk) begin
    if (rst_n) begin
      cycles_at[$countones(valid)]++;
      if (node_staged && (node_match == '0) && (&valid[FWD_DEPTH-1:2]) && !valid[1])
        node_beside_full++;
    end
  end

  final begin
    $display("COVER %m node_beside_full %0d cycles_at_9 %0d cycles_at_10 %0d cycles_at_11 %0d",
             node_beside_full, cycles_at[9], cycles_at[10], cycles_at[11]);
  end

endmodule

bind hilo_fwd_buffer fwd_buffer_cover u_cover (
  .clk         (clk),
  .rst_n       (rst_n),
  .valid       (valid),
  .node_staged (node_staged),
  .node_match  (node_match)
);

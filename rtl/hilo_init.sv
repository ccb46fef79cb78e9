// Initialiser: nulls every bucket head and threads all nodes onto the free list.

module hilo_init
  import hilo_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  output logic             active,

  output logic [7:0]       word,
  output logic [63:0]      head_data,
  output logic [3:0][63:0] node_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= '0;
    end else if (start) begin
      active <= 1'b1;
      word <= '0;
    end else if (active) begin
      word <= word + 1'b1;
      if (word == 8'd255) begin
        active <= 1'b0;
      end
    end
  end

  assign head_data = '0;

  // free list order
  // Node {bank, word} links to the same word of the next bank, and bank 3 to
  // the next word of bank 0, so consecutive fills alternate banks.
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      node_data[b] = '0;
      node_data[b][REC_NEXT_VALID_BIT] = 1'b1;
      node_data[b][REC_NEXT_LSB +: NODE_W] = {2'(b + 1), word};
    end
    node_data[3] = '0;
    node_data[3][REC_NEXT_VALID_BIT] = (word != 8'd255);
    node_data[3][REC_NEXT_LSB +: NODE_W] = {2'd0, word + 8'd1};
  end

endmodule

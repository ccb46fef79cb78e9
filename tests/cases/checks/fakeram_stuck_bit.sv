// The 256x64 macro model with bit 37 of word 90 stuck at 0 in u_slice5.u_node2, for the
// bad case of the netlist memory test. Every other instance behaves as the normal model.

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam string FAULTY = "u_slice5.u_node2/u_macro";
  localparam logic [7:0] STUCK_WORD = 8'd90;
  localparam logic [63:0] STUCK_MASK = 64'd1 << 37;

  logic [63:0] memory [256];
  bit faulty = 1'b0;
  string path;

  initial begin
    path = $sformatf("%m");
    faulty = path.len() >= FAULTY.len() && path.substr(path.len() - FAULTY.len(), path.len() - 1) == FAULTY;
    if (faulty) begin
      $display("stuck-at-0 model: bit 37 of word %0d in %s", STUCK_WORD, path);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= (faulty && addr_in == STUCK_WORD) ? wd_in & ~STUCK_MASK : wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

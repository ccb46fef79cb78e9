// Slice input queue: boundary register, FIFO with bypass, and credit return.

module hilo_slice_ingress #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             credit,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // boundary register
  logic             input_valid;
  logic [WIDTH-1:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_data <= in_data;
    end
  end

  // storage
  logic [WIDTH-1:0]   entries [DEPTH];
  logic [PTR_W-1:0]   read_pointer;
  logic [PTR_W-1:0]   write_pointer;
  logic [COUNT_W-1:0] count;
  logic               empty;
  logic               push;
  logic               pop_stored;

  assign empty = (count == '0);

  // An empty queue hands the boundary register straight to its reader, so an
  // idle slice starts a probe in the cycle it arrives.
  assign head_valid = empty ? input_valid : 1'b1;
  assign head_data = empty ? input_data : entries[read_pointer];

  assign pop_stored = pop && !empty;
  assign push = input_valid && !(pop && empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PTR_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop_stored) begin
        read_pointer <= (read_pointer == PTR_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop_stored);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= input_data;
    end
  end

  // credit return
  // After reset the queue owes its whole depth, paid one pulse a cycle.
  logic [COUNT_W-1:0] owed;
  logic               pay;

  assign pay = (owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= COUNT_W'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed <= owed - COUNT_W'(pay) + COUNT_W'(pop && head_valid);
      credit <= pay;
    end
  end

endmodule

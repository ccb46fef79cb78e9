// Slice input queue: boundary register, FIFO with bypass, and credit return.

module hilo_slice_ingress #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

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

  // The data register loads in every cycle. Its enable would be the port's
  // valid, which arrives too late in the cycle for a clock gate.
  always_ff @(posedge clk) begin
    input_data <= in_data;
  end

  // queue state
  logic [PTR_W-1:0]   read_pointer;
  logic [PTR_W-1:0]   write_pointer;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic               empty;
  logic               push;
  logic               pop_stored;

  // An empty queue hands the boundary register straight to its reader, so an
  // idle slice starts a probe in the cycle it arrives. The choice between the
  // two sources is a registered flag, because the head fans out to every
  // decision of the reader.
  logic [WIDTH-1:0] stored_head;

  assign head_valid = empty ? input_valid : 1'b1;
  assign head_data = empty ? input_data : stored_head;

  assign pop_stored = pop && !empty;
  assign push = input_valid && !(pop && empty);
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop_stored);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PTR_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop_stored) begin
        read_pointer <= (read_pointer == PTR_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      empty <= (count_next == '0);
    end
  end

  // storage
  // A valid boundary word is written at the write pointer even when the
  // reader takes it through the bypass. The pointer then stays, so the word
  // is overwritten later, and the write enable needs no pop.
  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    hilo_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_valid && (write_pointer == PTR_W'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= input_data;
    end

    assign entries[k] = word;
  end

  // stored head
  // The word at the read pointer is kept in a register of its own. It takes
  // the boundary word when that word becomes the oldest stored one.
  logic [PTR_W-1:0] after_pointer;
  logic             take_input;

  assign after_pointer = (read_pointer == PTR_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign take_input = empty || ((count == COUNT_W'(1)) && pop);

  always_ff @(posedge clk) begin
    if (take_input) begin
      stored_head <= input_data;
    end else if (pop) begin
      stored_head <= entries[after_pointer];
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

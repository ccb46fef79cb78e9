// March C- memory test of the slice's five macros, run in parallel.
// The elements are: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
// Every read is compared in the following cycle against the value that the
// element expects, and any mismatch in any macro sets the fail flag. The test
// leaves every word zero.

module hilo_bist (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request,
  input  logic             memory_free,
  output logic             busy,
  output logic             active,
  output logic             done,

  output logic             enable,
  output logic             write,
  output logic [7:0]       word,
  output logic [63:0]      write_data,
  input  logic [4:0][63:0] read_data,
  output logic             fail
);

  logic [2:0] element;
  logic       second;
  logic [7:0] address;

  // element shape
  logic       descending;
  logic       has_read;
  logic       has_write;
  logic       read_value;
  logic       write_value;

  always_comb begin
    descending = 1'b0;
    has_read = 1'b1;
    has_write = 1'b1;
    read_value = 1'b0;
    write_value = 1'b1;
    case (element)
      3'd0: begin
        has_read = 1'b0;
        write_value = 1'b0;
      end
      3'd1: begin
      end
      3'd2: begin
        read_value = 1'b1;
        write_value = 1'b0;
      end
      3'd3: begin
        descending = 1'b1;
      end
      3'd4: begin
        descending = 1'b1;
        read_value = 1'b1;
        write_value = 1'b0;
      end
      default: begin
        has_write = 1'b0;
      end
    endcase
  end

  // sequence
  logic reading;
  logic last_operation;
  logic last_address;

  assign reading = has_read && !second;
  assign last_operation = !has_read || !has_write || second;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  // The test waits until no walk, update or buffered write still uses a macro.
  logic pending;
  logic start;
  logic ending;

  assign start = pending && memory_free;
  assign busy = pending || active || ending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (request) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  assign enable = active;
  assign write = !reading;
  assign word = address;
  assign write_data = {64{write_value}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (start) begin
      active <= 1'b1;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (active) begin
      if (!last_operation) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else begin
          element <= element + 1'b1;
          address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
          if (element == 3'd5) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // compare
  logic check;
  logic expect_one;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      ending <= 1'b0;
    end else begin
      check <= active && reading;
      ending <= active && last_operation && last_address && (element == 3'd5);
    end
    expect_one <= read_value;
  end

  always_comb begin
    mismatch = 1'b0;
    for (int m = 0; m < 5; m++) begin
      mismatch = mismatch || (read_data[m] != {64{expect_one}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else if (request) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      if (check && mismatch) begin
        fail <= 1'b1;
      end
      if (ending) begin
        done <= 1'b1;
      end
    end
  end

endmodule

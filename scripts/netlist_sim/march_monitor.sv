// March C- access order of one 256x64 macro, checked at its pins.

package march_pkg;

  localparam int WORDS = 256;
  localparam int OPERATIONS = 10 * WORDS;

  // set by the bench from the write that starts the test
  bit window = 1'b0;
  realtime first_access_ns = 0.0;
  realtime last_access_ns = 0.0;

  // per macro, by instance path below dut
  int operations [string];
  int order_errors [string];
  int read_errors [string];
  string first_error [string];

  // Operation k of the test: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  function automatic void step(input int k, output logic [7:0] address, output bit is_read, output bit value);
    int j;
    if (k < WORDS) begin
      address = 8'(k);
      is_read = 1'b0;
      value = 1'b0;
    end else if (k < 9 * WORDS) begin
      j = (k - WORDS) % (2 * WORDS);
      case ((k - WORDS) / (2 * WORDS))
        0: address = 8'(j / 2);
        1: address = 8'(j / 2);
        default: address = 8'(WORDS - 1 - j / 2);
      endcase
      is_read = (j % 2 == 0);
      // elements 1 and 3 read 0 and write 1, elements 2 and 4 the reverse
      value = ((k - WORDS) / (2 * WORDS)) % 2 == 0 ? !is_read : is_read;
    end else begin
      address = 8'(k - 9 * WORDS);
      is_read = 1'b1;
      value = 1'b0;
    end
  endfunction

endpackage

module march_monitor (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in,
  input logic [63:0] rd_out
);

  import march_pkg::*;

  string name;
  string path;
  int first;
  int last;
  int count = 0;
  bit read_pending = 1'b0;
  bit read_value = 1'b0;

  // instance path of the macro below dut
  // The variables stay outside the block, which would otherwise add its own name to %m.
  initial begin
    path = $sformatf("%m");
    first = 0;
    last = path.len() - 1;
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut." && first == 0) begin
        first = i + 4;
      end
      if (path[i] == ".") begin
        last = i - 1;
      end
    end
    name = path.substr(first, last);
    operations[name] = 0;
    order_errors[name] = 0;
    read_errors[name] = 0;
    first_error[name] = "";
  end

  function automatic string operation(bit write);
    string text;
    text = write ? "write" : "read";
    return text;
  endfunction

  function automatic void order_error(string text);
    if (order_errors[name] == 0) begin
      first_error[name] = {"(first: ", text, ")"};
    end
    order_errors[name]++;
  endfunction

  always @(posedge clk) begin
    logic [7:0] address;
    bit is_read;
    bit value;

    // read data of the access one cycle back
    if (read_pending && rd_out != {64{read_value}}) begin
      read_errors[name]++;
    end
    read_pending = 1'b0;

    if (window && ce_in) begin
      if (count >= OPERATIONS) begin
        order_error($sformatf("access %0d after the test's %0d", count, OPERATIONS));
      end else begin
        step(count, address, is_read, value);
        if (addr_in != address || we_in == is_read || (we_in && wd_in != {64{value}})) begin
          order_error($sformatf("access %0d: %s word %0d data %h, expected %s word %0d of %0d", count, operation(we_in),
                                addr_in, wd_in, operation(!is_read), address, value));
        end
        if (!we_in) begin
          read_pending = 1'b1;
          read_value = value;
        end
      end
      if (first_access_ns == 0.0 || $realtime < first_access_ns) begin
        first_access_ns = $realtime;
      end
      if ($realtime > last_access_ns) begin
        last_access_ns = $realtime;
      end
      count++;
      operations[name] = count;
    end
  end

endmodule

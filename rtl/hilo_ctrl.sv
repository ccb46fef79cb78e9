// Core side of the register file. A change of the request toggle takes the
// held address and data from the APB side, the access is performed a cycle
// later, and the answer is held while the acknowledge toggle returns.

module hilo_ctrl
  import hilo_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              request_toggle,
  input  logic                              request_write,
  input  logic [9:0]                        request_word,
  input  logic [31:0]                       request_wdata,
  output logic                              acknowledge_toggle,
  output logic [31:0]                       response_rdata,
  output logic                              response_error,

  input  logic [SLICES-1:0][STATUS_W-1:0]   slice_status,
  output logic                              track_enable,
  output logic                              bist_start
);

  // register words
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_BIST_CTRL = 10'h003;
  localparam logic [9:0] WORD_BIST_RESULT = 10'h004;
  localparam logic [9:0] WORD_OVERFLOW = 10'h005;
  localparam logic [9:0] WORD_DROPS = 10'h008;
  localparam logic [9:0] WORD_ERRORS = 10'h010;

  // status word fields
  localparam int BIT_TRACKING = 0;
  localparam int BIT_INIT_BUSY = 1;
  localparam int BIT_BIST_BUSY = 2;
  localparam int BIT_BIST_DONE = 3;
  localparam int BIT_BIST_FAIL = 4;
  localparam int BIT_OVERFLOW = 5;
  localparam int DROPS_LSB = 6;
  localparam int ERRORS_LSB = DROPS_LSB + DROP_W;

  // request detection
  logic request_sync;
  logic request_seen;
  logic request_new;

  hilo_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_new = (request_sync != request_seen);

  // The APB side holds these fields from its toggle until the acknowledge,
  // so they are stable whenever request_new enables their capture.
  logic        access_pending;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_pending <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_pending <= request_new;
    end
  end

  always_ff @(posedge clk) begin
    if (request_new) begin
      access_write <= request_write;
      access_word <= request_word;
      access_wdata <= request_wdata;
    end
  end

  // status summary
  logic [SLICES-1:0] tracking;
  logic [SLICES-1:0] init_busy;
  logic [SLICES-1:0] bist_busy;
  logic [SLICES-1:0] bist_done;
  logic [SLICES-1:0] bist_fail;
  logic [SLICES-1:0] overflow;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      tracking[s] = slice_status[s][BIT_TRACKING];
      init_busy[s] = slice_status[s][BIT_INIT_BUSY];
      bist_busy[s] = slice_status[s][BIT_BIST_BUSY];
      bist_done[s] = slice_status[s][BIT_BIST_DONE];
      bist_fail[s] = slice_status[s][BIT_BIST_FAIL];
      overflow[s] = slice_status[s][BIT_OVERFLOW];
    end
  end

  // access decode
  logic [2:0]  slice_index;
  logic [31:0] read_data;
  logic        read_error;
  logic        write_error;
  logic        bist_refused;

  assign slice_index = access_word[2:0];
  assign bist_refused = track_enable || (bist_busy != '0);

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    write_error = 1'b1;
    case (access_word)
      WORD_CTRL: begin
        read_data[0] = track_enable;
        write_error = 1'b0;
      end
      WORD_STATUS: begin
        read_data[0] = &tracking;
        read_data[1] = |init_busy;
        read_data[2] = |bist_busy;
        read_data[3] = &bist_done;
        read_data[4] = |bist_fail;
        read_data[5] = |overflow;
      end
      WORD_BIST_CTRL: begin
        write_error = access_wdata[0] && bist_refused;
      end
      WORD_BIST_RESULT: begin
        read_data[7:0] = bist_fail;
        read_data[15:8] = bist_done;
      end
      WORD_OVERFLOW: begin
        read_data[7:0] = overflow;
      end
      default: begin
        if (access_word[9:3] == WORD_DROPS[9:3]) begin
          read_data[DROP_W-1:0] = slice_status[slice_index][DROPS_LSB +: DROP_W];
        end else if (access_word[9:3] == WORD_ERRORS[9:3]) begin
          read_data[ERROR_W-1:0] = slice_status[slice_index][ERRORS_LSB +: ERROR_W];
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  // access and answer
  logic write_done;

  assign write_done = access_pending && access_write && !write_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_enable <= 1'b0;
      bist_start <= 1'b0;
      acknowledge_toggle <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      bist_start <= write_done && (access_word == WORD_BIST_CTRL) && access_wdata[0];
      if (write_done && (access_word == WORD_CTRL)) begin
        track_enable <= access_wdata[0];
      end
      if (access_pending) begin
        acknowledge_toggle <= request_seen;
        response_rdata <= access_write ? '0 : read_data;
        response_error <= access_write ? write_error : read_error;
      end
    end
  end

endmodule

// APB3 slave. ID is answered here, and every other access is passed to the
// core side by a toggle request around held address and data. It completes
// when the toggle acknowledge returns. An access finding the core in reset
// waits a few cycles for the reset to end and otherwise completes with an
// error.

module hilo_apb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        crossing_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_word,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [31:0] ID_VALUE = 32'h484C_5201;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RESET,
    STATE_WAIT,
    STATE_DONE
  } state_t;

  state_t     state;
  logic       start;
  logic       local_access;
  logic       acknowledge_sync;
  logic       acknowledged;
  logic [1:0] reset_wait;
  logic       send;

  // An access may begin while this side is still leaving its own reset, so
  // its access phase is taken as a start as well as its setup phase.
  assign start = (state == STATE_IDLE) && apb_psel;
  assign local_access = (apb_paddr[11:2] == 10'd0);

  // A core reset that has just ended is still in the crossing's synchroniser
  // for two cycles, so an access that begins then is held until it clears.
  assign send = crossing_rst_n && ((start && !local_access) || (state == STATE_RESET));

  // acknowledge synchroniser
  hilo_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign acknowledged = (acknowledge_sync == request_toggle);

  // request toggle
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      request_toggle <= 1'b0;
    end else if (send) begin
      request_toggle <= !request_toggle;
    end
  end

  // held request
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_word <= apb_paddr[11:2];
      request_wdata <= apb_pwdata;
    end
  end

  // access state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      reset_wait <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          reset_wait <= '0;
          if (start && local_access) begin
            state <= STATE_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= apb_pwrite;
            apb_prdata <= apb_pwrite ? '0 : ID_VALUE;
          end else if (send) begin
            state <= STATE_WAIT;
          end else if (start) begin
            state <= STATE_RESET;
          end
        end

        STATE_RESET: begin
          reset_wait <= reset_wait + 2'd1;
          if (send) begin
            state <= STATE_WAIT;
          end else if (reset_wait == 2'd2) begin
            state <= STATE_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end
        end

        STATE_WAIT: begin
          if (!crossing_rst_n) begin
            state <= STATE_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (acknowledged) begin
            state <= STATE_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_rdata;
          end
        end

        default: begin
          state <= STATE_IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= '0;
        end
      endcase
    end
  end

endmodule

// Output queue of invalidation beats, with the slice's output register and merge credits.

module hilo_out_queue
  import hilo_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [1:0]  beat_kind,
  input  logic [15:0] beat_payload,
  output logic        room,

  input  logic        credit,

  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [15:0] out_entry,
  output logic [15:0] out_vmid
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(MERGE_DEPTH + 1);

  logic [17:0]        entries [DEPTH];
  logic [PTR_W-1:0]   read_pointer;
  logic [PTR_W-1:0]   write_pointer;
  logic [COUNT_W-1:0] count;
  logic               empty;

  logic [CREDIT_W-1:0] credits;
  logic                send;
  logic                bypass;
  logic                push;
  logic                pop;
  logic [17:0]         send_beat;

  assign empty = (count == '0);

  // The walker checks room before every node read, and up to three beats can
  // follow a read already issued.
  assign room = (count <= COUNT_W'(DEPTH - 3));

  // send selection
  assign send = (credits != '0) && (!empty || beat_valid);
  assign bypass = send && empty;
  assign pop = send && !empty;
  assign push = beat_valid && !bypass;
  assign send_beat = empty ? {beat_kind, beat_payload} : entries[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PTR_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == PTR_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // storage
  // Every beat is written at the write pointer, and one that goes straight to
  // the output register leaves the pointer where it was. The walker's room
  // rule keeps the queue from being full when a beat arrives, so that entry
  // is free.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [17:0] beat;

    hilo_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && (write_pointer == PTR_W'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {beat_kind, beat_payload};
    end

    assign entries[k] = beat;
  end

  // merge credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(MERGE_DEPTH);
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit);
    end
  end

  // output register
  // One payload register drives both out_entry and out_vmid. The field that
  // out_kind does not select carries the same value and has no meaning.
  logic [15:0] payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_kind <= INV_ENTRY;
    end else begin
      out_valid <= send;
      if (send) begin
        out_kind <= send_beat[17:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      payload <= send_beat[15:0];
    end
  end

  assign out_entry = payload;
  assign out_vmid = payload;

endmodule

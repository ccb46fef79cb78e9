// Invariants that make the occupancy checks inductive. Each is proved with them.

module slice_invariants
  import hilo_pkg::*;
(
  input logic test_active,
  input logic bist_busy,
  input logic init_active,
  input logic track_enable_input,
  input logic track_previous,
  input logic init_pending,
  input logic tracking
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] FILL_DATA = 3'd1;
  localparam logic [2:0] SEARCH = 3'd2;
  localparam logic [2:0] UNLINK_NODE = 3'd3;
  localparam logic [2:0] UNLINK_READ = 3'd4;
  localparam logic [2:0] UNLINK_DATA = 3'd5;
  localparam logic [1:0] STAGE_HEAD = 2'd0;
  localparam logic [1:0] STAGE_NODE = 2'd1;

  logic       checked;
  logic [2:0] state;
  logic [3:0] free;
  logic [3:0] used;
  logic [3:0] heads;
  logic [1:0] head_drains;

  assign checked = u_occupancy_check.checked;
  assign state = u_update.state;
  assign free = u_fwd_buffer.free_count;

  // slots taken and head writes waiting
  always_comb begin
    used = 4'(u_fwd_buffer.head_staged) + 4'(u_fwd_buffer.node_staged);
    heads = '0;
    for (int i = 0; i < FWD_DEPTH; i++) begin
      used = used + 4'(u_fwd_buffer.valid[i]);
      heads = heads + 4'(u_fwd_buffer.valid[i] && (u_fwd_buffer.key[i][10:8] == 3'd4));
    end
    head_drains = ((heads + 4'(u_fwd_buffer.head_staged)) >= 4'd2) ? 2'd2 : 2'(heads + 4'(u_fwd_buffer.head_staged));
  end

  always_comb begin
    if (checked) begin
      // buffer contents
      assert (used <= 4'(FWD_DEPTH));
      for (int i = 0; i < FWD_DEPTH; i++) begin
        assert (!u_fwd_buffer.valid[i] || (u_fwd_buffer.key[i][10:8] <= 3'd4));
      end
      assert (!u_fwd_buffer.head_staged || (u_fwd_buffer.head_stage_key[10:8] == 3'd4));
      assert (!u_fwd_buffer.node_staged || !u_fwd_buffer.node_stage_key[10]);
      assert ((free != '0) || u_fwd_buffer.head_staged || (heads != '0));

      // walker and update pipeline
      assert ((state == SEARCH) == (u_walker.active && u_walker.searching));
      assert (u_walker.active || (!u_walker.next_valid && !u_walker.next_pending));
      assert (!(u_walker.active && u_walker.searching) || !u_walker.next_valid);
      assert (!u_walker.next_pending || u_walker.next_valid);
      assert (state <= UNLINK_DATA);
      assert (u_free_list.prefetch_count <= 2'd2);

      // unlinks never wait
      assert (state != UNLINK_NODE);
      assert (state != UNLINK_READ);
      assert ((state != UNLINK_DATA) || !u_walker.active);
      assert ((state != UNLINK_DATA) || (free >= 4'd2));
      assert ((state != FILL_DATA) || (free >= 4'd2));

      // free slots while a search runs
      if ((state == SEARCH) && (u_walker.stage == STAGE_HEAD)) begin
        assert (5'(free) + 5'(head_drains) >= 5'd2);
      end
      if ((state == SEARCH) && (u_walker.stage == STAGE_NODE) && !u_walker.seen_one) begin
        assert (5'(free) + 5'(heads != '0) >= 5'd2);
      end
      if ((state == SEARCH) && u_walker.seen_one) begin
        assert (free >= 4'd2);
      end

      // mode
      assert (!(bist_busy && track_enable_input) || init_pending || !track_previous);
      assert (!init_active || !u_update.deferred_valid);
      assert (!test_active || ((state == IDLE) && !u_walker.active && (used == '0)));

      // deferred free
      assert (!(u_update.deferred_valid && tracking) || (state <= FILL_DATA));
      assert (!(u_update.deferred_valid && tracking && (state == IDLE)) || (u_update.push_ready && (free != '0)));
    end
  end

endmodule

bind hilo_slice slice_invariants u_invariants (
  .test_active        (test_active),
  .bist_busy          (bist_busy),
  .init_active        (init_active),
  .track_enable_input (track_enable_input),
  .track_previous     (track_previous),
  .init_pending       (init_pending),
  .tracking           (tracking)
);

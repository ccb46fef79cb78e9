// Free list of node records, threaded through the node banks by next pointer.
// The list head sits in a register and the next two free nodes are read ahead
// into a small prefetch queue, so a fill finds its node without a read of its
// own. A freed node joins the prefetch queue when it has room, and otherwise is
// pushed at the head of the list by a node write that the update pipeline
// makes. A push and a read ahead never overlap, because the read would return
// the pointer that the push has just replaced.

module hilo_free_list
  import hilo_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // the initialiser leaves every node on the list, starting at node 0
  input  logic              restart,
  input  logic              enable,

  // fills
  output logic              available,
  output logic [NODE_W-1:0] node,
  input  logic              take,
  output logic              empty,

  // push of a freed node
  output logic              push_ready,
  output logic              push_direct,
  output logic              list_valid,
  output logic [NODE_W-1:0] list_head,
  input  logic              push,
  input  logic [NODE_W-1:0] push_node,

  // read ahead
  output logic              refill_read,
  output logic [NODE_W-1:0] refill_node,
  input  logic              refill_grant,
  input  logic [63:0]       refill_data
);

  logic [1:0][NODE_W-1:0] prefetch;
  logic [1:0]             prefetch_count;
  logic                   in_flight;
  logic                   arrive;

  assign available = (prefetch_count != '0);
  assign node = prefetch[0];
  assign empty = (prefetch_count == '0) && !in_flight && !list_valid;
  assign push_ready = !in_flight;
  assign push_direct = (prefetch_count != 2'd2);
  assign list_head = refill_node;

  assign refill_read = enable && list_valid && !push && !in_flight && (prefetch_count != 2'd2);
  assign arrive = in_flight;

  // list head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      refill_node <= '0;
      in_flight <= 1'b0;
    end else if (restart) begin
      list_valid <= 1'b1;
      refill_node <= '0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= refill_read && refill_grant;
      if (push && !push_direct) begin
        list_valid <= 1'b1;
        refill_node <= push_node;
      end else if (arrive) begin
        list_valid <= refill_data[REC_NEXT_VALID_BIT];
        refill_node <= refill_data[REC_NEXT_LSB +: NODE_W];
      end
    end
  end

  // prefetch queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else if (restart) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= prefetch_count + 2'(arrive) + 2'(push && push_direct) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      prefetch[0] <= prefetch[1];
    end
    if (push && push_direct) begin
      prefetch[prefetch_count[0]] <= push_node;
    end
    if (arrive) begin
      if (take) begin
        prefetch[prefetch_count == 2'd2 ? 1 : 0] <= refill_node;
      end else begin
        prefetch[prefetch_count[0]] <= refill_node;
      end
    end
  end

endmodule

// hilo_update and hilo_fwd_buffer joined as hilo_slice joins them, every other input free

module proof_top
  import hilo_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic                  tracking,
  input logic                  hold,
  input logic                  restart,
  input logic                  fill_valid,
  input logic [SFILL_W-1:0]    fill_data,
  input logic                  search_accept,
  input logic                  search_done,
  input logic                  search_found,
  input logic                  search_first,
  input logic [NODE_W-1:0]     search_victim,
  input logic [NODE_W:0]       search_victim_next,
  input logic [NODE_W-1:0]     search_previous,
  input logic [52:0]           search_previous_record,
  input logic                  walker_busy,
  input logic                  walker_tainted,
  input logic                  head_grant,
  input logic [63:0]           head_data,
  input logic                  free_available,
  input logic [NODE_W-1:0]     free_node,
  input logic                  free_empty,
  input logic                  push_ready,
  input logic                  push_direct,
  input logic                  list_valid,
  input logic [NODE_W-1:0]     list_head,
  input logic [2:0][10:0]      lookup_key,
  input logic [10:0]           probe_key,
  input logic                  probe_pick,
  input logic [4:0]            drain_grant
);

  logic [$clog2(FWD_DEPTH+1)-1:0] buffer_free;
  logic                           head_write;
  logic [7:0]                     head_write_word;
  logic [63:0]                    head_write_data;
  logic                           node_write;
  logic [NODE_W-1:0]              node_write_node;
  logic [63:0]                    node_write_data;

  hilo_update u_update (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .tracking               (tracking),
    .hold                   (hold),
    .restart                (restart),
    .fill_valid             (fill_valid),
    .fill_data              (fill_data),
    .fill_pop               (),
    .search_request         (),
    .search_bucket          (),
    .search_key             (),
    .search_accept          (search_accept),
    .search_done            (search_done),
    .search_found           (search_found),
    .search_first           (search_first),
    .search_victim          (search_victim),
    .search_victim_next     (search_victim_next),
    .search_previous        (search_previous),
    .search_previous_record (search_previous_record),
    .walker_busy            (walker_busy),
    .walker_tainted         (walker_tainted),
    .defer                  (),
    .head_read              (),
    .head_word              (),
    .head_grant             (head_grant),
    .head_data              (head_data),
    .buffer_free            (buffer_free),
    .head_write             (head_write),
    .head_write_word        (head_write_word),
    .head_write_data        (head_write_data),
    .node_write             (node_write),
    .node_write_node        (node_write_node),
    .node_write_data        (node_write_data),
    .free_available         (free_available),
    .free_node              (free_node),
    .free_empty             (free_empty),
    .free_take              (),
    .push_ready             (push_ready),
    .push_direct            (push_direct),
    .list_valid             (list_valid),
    .list_head              (list_head),
    .push                   (),
    .push_node              (),
    .fills_done             (),
    .overflow               (),
    .drops                  (),
    .proto_errors           (),
    .idle                   ()
  );

  hilo_fwd_buffer u_fwd_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_write  (head_write),
    .head_word   (head_write_word),
    .head_data   (head_write_data),
    .node_write  (node_write),
    .node        (node_write_node),
    .node_data   (node_write_data),
    .free_count  (buffer_free),
    .lookup_key  (lookup_key),
    .lookup_hit  (),
    .lookup_data (),
    .probe_key   (probe_key),
    .probe_pick  (probe_pick),
    .drain_valid (),
    .drain_word  (),
    .drain_data  (),
    .drain_grant (drain_grant)
  );

endmodule

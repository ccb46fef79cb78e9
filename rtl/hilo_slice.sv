// One slice of the reverse map: bucket heads, node banks, update pipeline, walker and memory test.

module hilo_slice
  import hilo_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // west edge
  input  logic                          probe_valid,
  input  logic [PROBE_W-1:0]            probe_data,
  input  logic                          fill_valid,
  input  logic [SFILL_W-1:0]            fill_data,
  input  logic                          out_credit,
  input  logic                          track_enable,
  input  logic                          bist_start,
  input  logic                          scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,

  // east edge
  output logic                          probe_credit,
  output logic                          fill_credit,
  output logic                          out_valid,
  output logic [1:0]                    out_kind,
  output logic [15:0]                   out_entry,
  output logic [15:0]                   out_vmid,
  output logic [STATUS_W-1:0]           status,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out
);

endmodule

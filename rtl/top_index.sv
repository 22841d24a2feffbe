// Table descriptors, top-level separator search, index loads and command ordering.
module top_index
  import sst_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // decoded commands
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  command_t              cmd,

  // table descriptors from the fabric side
  input  table_desc_t [TABLES-1:0] desc,
  input  logic [TABLES-1:0]     desc_changed,  // one-cycle pulse: clears that table's loaded bit

  // searched lookups to the dispatcher
  output logic                  disp_valid,
  input  logic                  disp_ready,
  output lane_cmd_t             disp_cmd,

  // lookups leaving the lanes, for LOAD_INDEX ordering
  input  logic [LANES-1:0]      lane_done,
  output logic                  invalidate,    // one-cycle pulse: every lane drops its resident blocks

  // single-beat results that no lane produces
  output logic                  ctl_valid,
  input  logic                  ctl_ready,
  output logic [15:0]           ctl_tag,
  output logic [3:0]            ctl_status,

  // top-level index block fetch
  output logic                  fetch_valid,
  input  logic                  fetch_ready,
  output logic [63:0]           fetch_data,
  output logic                  wait_valid,
  output logic [7:0]            wait_id,

  // top-level index block beats
  input  logic                  blk_valid,
  output logic                  blk_ready,
  input  logic [255:0]          blk_data,
  input  logic                  blk_last,
  input  logic                  blk_user,

  output logic [STICKY_BITS-1:0] sticky_event
);
endmodule

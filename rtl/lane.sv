// One search lane: residency, fetches, its five memories, filter test, searches and value read.
module lane
  import sst_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_en,

  // lookups from the dispatcher
  input  logic           cmd_valid,
  output logic           cmd_ready,        // next-command register empty
  input  lane_cmd_t      cmd,

  // residency, for the dispatcher
  output logic           part_valid,
  output logic [24:0]    part_id,          // {table, index page}, claimed when a missing lookup is accepted
  output logic           idle,

  input  logic           invalidate,

  // block fetches
  output logic           fetch_valid,
  input  logic           fetch_ready,
  output logic [63:0]    fetch_data,
  output logic [3:0]     wait_valid,       // per buffer: a block with wait_id is awaited
  output logic [3:0][7:0] wait_id,

  // block beats from the router
  input  logic           blk_valid,
  output logic           blk_ready,
  input  logic [1:0]     blk_buf,
  input  logic [255:0]   blk_data,
  input  logic           blk_last,
  input  logic           blk_user,

  // result packets
  output logic           res_valid,
  input  logic           res_ready,
  output logic [255:0]   res_data,
  output logic [31:0]    res_keep,
  output logic           res_last,

  output logic [STICKY_BITS-1:0] sticky_event
);
endmodule

// Block stream register, request id match and fan-out to the lanes' and the top index's write ports.
module block_router
  import sst_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        blk_tvalid,
  output logic                        blk_tready,
  input  logic [255:0]                blk_tdata,
  input  logic [7:0]                  blk_tdest,
  input  logic                        blk_tuser,
  input  logic                        blk_tlast,

  input  logic [LANES-1:0][3:0]       lane_wait_valid,
  input  logic [LANES-1:0][3:0][7:0]  lane_wait_id,
  input  logic                        idx_wait_valid,
  input  logic [7:0]                  idx_wait_id,

  output logic [LANES-1:0]            lane_blk_valid,
  input  logic [LANES-1:0]            lane_blk_ready,
  output logic                        idx_blk_valid,
  input  logic                        idx_blk_ready,
  output logic [1:0]                  blk_buf,
  output logic [255:0]                blk_data,
  output logic                        blk_last,
  output logic                        blk_user
);
endmodule

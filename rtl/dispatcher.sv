// Holds up to four searched lookups and hands each to a lane by residency, then least recently used.
module dispatcher
  import sst_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  lane_cmd_t              in_cmd,

  output logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0]       lane_ready,     // next-command register empty
  output lane_cmd_t              lane_cmd,

  input  logic [LANES-1:0]       lane_part_valid,
  input  logic [LANES-1:0][24:0] lane_part_id,   // {table, index page}
  input  logic [LANES-1:0]       lane_idle       // no lookup running and next-command register empty
);
endmodule

// Round robin over whole result packets from the lanes and the control path.
module result_arbiter #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,

  input  logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0]        lane_ready,
  input  logic [LANES-1:0][255:0] lane_data,
  input  logic [LANES-1:0][31:0]  lane_keep,
  input  logic [LANES-1:0]        lane_last,

  input  logic                    ctl_valid,
  output logic                    ctl_ready,
  input  logic [15:0]             ctl_tag,
  input  logic [3:0]              ctl_status,

  output logic                    res_tvalid,
  input  logic                    res_tready,
  output logic [255:0]            res_tdata,
  output logic [31:0]             res_tkeep,
  output logic                    res_tlast,

  output logic [LANES-1:0]        lane_done,     // last beat of a lane's packet taken
  output logic                    done_valid,    // a packet left the block
  output logic [3:0]              done_status
);
endmodule

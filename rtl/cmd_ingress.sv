// Command register, reserved-field check and opcode decode.
module cmd_ingress
  import sst_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           config_ready,   // first configuration transfer received since reset

  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [191:0]   cmd_data,

  output logic           out_valid,
  input  logic           out_ready,
  output command_t       out_cmd
);
endmodule

// Round robin of the lanes' and the index loader's requests onto the fetch port.
module fetch_arbiter #(
  parameter int PORTS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [PORTS-1:0]       req_valid,
  output logic [PORTS-1:0]       req_ready,
  input  logic [PORTS-1:0][63:0] req_data,

  output logic                   fetch_valid,
  input  logic                   fetch_ready,
  output logic [63:0]            fetch_data
);
endmodule

// AHB-Lite slave with the configuration and status registers.
module ahb_regs
  import sst_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                  hclk,
  input  logic                  hresetn,

  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  // configuration crossing
  output table_desc_t [TABLES-1:0] desc,
  output logic                  config_send,     // one-cycle pulse: send desc
  input  logic                  config_busy,     // a transfer is pending
  input  logic                  config_seen,     // the core holds a configuration

  // status crossing
  input  logic                  status_valid,    // one-cycle pulse with a new snapshot
  input  logic [STICKY_BITS-1:0] status_sticky,
  input  logic [31:0]           status_lookups,
  input  logic [31:0]           status_found
);
endmodule

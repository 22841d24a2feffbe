// Request and acknowledge crossing of the table descriptors from the fabric clock to the core clock.
module config_sync
  import sst_pkg::*;
(
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     clk,
  input  logic                     rst_n,

  // fabric side
  input  table_desc_t [TABLES-1:0] fab_desc,
  input  logic                     fab_send,
  output logic                     fab_busy,
  output logic                     fab_seen,

  // core side
  output table_desc_t [TABLES-1:0] core_desc,
  output logic [TABLES-1:0]        core_changed,
  output logic                     core_ready      // a transfer has arrived since the core left reset
);
endmodule

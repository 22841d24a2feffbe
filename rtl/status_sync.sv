// Request and acknowledge crossing of sticky flags and counters from the core clock to the fabric clock.
module status_sync
  import sst_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // core side
  input  logic [STICKY_BITS-1:0] core_sticky_event,
  input  logic                   core_done_valid,
  input  logic [3:0]             core_done_status,

  // fabric side
  output logic                   fab_valid,
  output logic [STICKY_BITS-1:0] fab_sticky,
  output logic [31:0]            fab_lookups,
  output logic [31:0]            fab_found
);
endmodule

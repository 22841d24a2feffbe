// Reset synchroniser for the core clock, bypassed in scan mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);
endmodule

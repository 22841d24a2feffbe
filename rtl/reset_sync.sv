// Reset synchroniser for the core clock, bypassed in scan mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  // Assertion passes through both flops as well, since no scan flop has an
  // asynchronous reset, so the core enters reset two edges after the pin falls.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst_n_out = scan_mode ? rst_n_in : stage2_q;

endmodule

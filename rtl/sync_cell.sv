// Two-flop synchroniser for one level signal.
module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);
endmodule

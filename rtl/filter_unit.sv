// Key hash, filter line read and the six probe bits tested in one cycle.
module filter_unit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [127:0] key,
  input  logic [4:0]   key_len,

  // read of the filter line, both halves at one address
  output logic         line_rd,
  output logic [5:0]   line_addr,
  input  logic [511:0] line_data,      // in the cycle after line_rd

  output logic         done,           // one-cycle pulse
  output logic         may_contain
);
endmodule

// Integrated clock gate with a test enable for scan.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);
endmodule

// Kit clock gate for simulation of the RTL outside sign-off.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  integrated_clock_gate u_gate (
    .clk         (CLK),
    .enable      (ENA),
    .test_enable (SE),
    .gated_clock (GCLK)
  );

endmodule

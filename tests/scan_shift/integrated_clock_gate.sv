// Latch-based clock gate with a test enable, as the ASAP7 ICG cells behave.
module integrated_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_q;

  always_latch begin
    if (!clk) begin
      enable_q <= enable | test_enable;
    end
  end

  assign gated_clock = clk & enable_q;

endmodule

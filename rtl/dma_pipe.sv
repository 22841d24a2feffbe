// The DMA engine's write bus, passed through exactly three register stages.
module dma_pipe #(
  parameter int WIDTH = 288
) (
  input  logic             dma_clk,
  input  logic [WIDTH-1:0] dma_in,
  output logic [WIDTH-1:0] dma_out
);
endmodule

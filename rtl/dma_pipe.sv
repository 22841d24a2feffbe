// The DMA engine's write bus, passed through exactly three register stages.
module dma_pipe #(
  parameter int WIDTH = 288
) (
  input  logic             dma_clk,
  input  logic [WIDTH-1:0] dma_in,
  output logic [WIDTH-1:0] dma_out
);

  logic [WIDTH-1:0] stage1_q;    // west edge
  logic [WIDTH-1:0] stage2_q;    // shared channel
  logic [WIDTH-1:0] stage3_q;    // east edge

  always_ff @(posedge dma_clk) begin
    stage1_q <= dma_in;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign dma_out = stage3_q;

endmodule

// Four-state check that no control output of sst_lookup is unknown once its reset has acted.
`timescale 1ps/1ps
module reset_x_tb;

  logic           clk = 1'b0;
  logic           dma_clk = 1'b0;
  logic           hclk = 1'b0;
  logic           rst_n = 1'b0;
  logic           hresetn = 1'b0;
  logic           cmd_ready;
  logic           res_tvalid;
  logic [255:0]   res_tdata;
  logic [31:0]    res_tkeep;
  logic           res_tlast;
  logic           blk_tready;
  logic           fetch_valid;
  logic [63:0]    fetch_data;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic [287:0]   dma_out;
  logic [15:0]    scan_out;
  int             checked = 0;
  int             unknown = 0;

  always #588 clk = ~clk;
  always #500 dma_clk = ~dma_clk;
  always #1250 hclk = ~hclk;

  sst_lookup dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      (192'd0),
    .res_tvalid    (res_tvalid),
    .res_tready    (1'b0),
    .res_tdata     (res_tdata),
    .res_tkeep     (res_tkeep),
    .res_tlast     (res_tlast),
    .blk_tvalid    (1'b0),
    .blk_tready    (blk_tready),
    .blk_tdata     (256'd0),
    .blk_tdest     (8'd0),
    .blk_tuser     (1'b0),
    .blk_tlast     (1'b0),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (1'b0),
    .fetch_data    (fetch_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .dma_clk       (dma_clk),
    .dma_in        (288'd0),
    .dma_out       (dma_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CORE OUTPUTS
  // The ready inputs stay low, so that no register is cleared by a transfer in place of its reset.
  // res_tlast and res_tkeep are qualified by res_tvalid, as AXI4-Stream defines them.
  always @(negedge clk) begin
    if (rst_n) begin
      checked = checked + 1;
      if ($isunknown({cmd_ready, res_tvalid, blk_tready, fetch_valid, scan_out}) ||
          (res_tvalid && $isunknown({res_tlast, res_tkeep}))) begin
        unknown = unknown + 1;
        $display("unknown core control output at %0t ps: cmd_ready %b res_tvalid %b res_tlast %b blk_tready %b fetch_valid %b",
                 $time, cmd_ready, res_tvalid, res_tlast, blk_tready, fetch_valid);
      end
    end
  end

  // FABRIC OUTPUTS
  always @(negedge hclk) begin
    if (hresetn) begin
      checked = checked + 1;
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        unknown = unknown + 1;
        $display("unknown fabric control output at %0t ps: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // RESETS AT THEIR MINIMUM LENGTHS
  initial begin
    #10000;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    #30000;
    rst_n = 1'b1;
    #2000000;
    if (checked == 0) begin
      $display("RESET_X FAIL: nothing was checked");
    end else if (unknown != 0) begin
      $display("RESET_X FAIL: %0d unknown samples of %0d", unknown, checked);
    end else begin
      $display("RESET_X PASS: %0d samples", checked);
    end
    $finish;
  end

endmodule

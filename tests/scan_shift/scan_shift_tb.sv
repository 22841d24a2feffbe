// Scan shift check of the gate-level sst_lookup through every chain on its own clock.
`timescale 1ps/1ps
module scan_shift_tb;

  logic           clk = 1'b0;
  logic           dma_clk = 1'b0;
  logic           hclk = 1'b0;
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
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;

  sst_lookup dut (
    .clk           (clk),
    .rst_n         (1'b1),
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
    .hresetn       (1'b1),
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
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN TABLE AND FLOP PROBES
  `include "scan_chains.svh"

  bit fed [16][$];          // bits driven on each scan_in, one per shift edge
  bit wanted [FLOP_COUNT];  // flop states that the current load must leave
  int mismatches = 0;
  int reported [16];
  int shifts = 0;

  task automatic report(int chain, string message);
    mismatches++;
    if (reported[chain] < 5) begin
      $display("SCAN_SHIFT FAIL chain %0d %s", chain, message);
    end
    reported[chain]++;
  endtask

  // LOAD PATTERNS
  // Loads below position_bits set each flop to one bit of its own position, so that any two flops differ in at
  // least one load. The first of them is the alternating pattern. A random load and its complement follow.
  task automatic plan_load(int clock, int load, int position_bits);
    for (int chain = 0; chain < 16; chain++) begin
      if (CHAIN_CLOCK[chain] != clock) begin
        continue;
      end
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int flop = CHAIN_OFFSET[chain] + position;
        if (load < position_bits) begin
          wanted[flop] = position[load];
        end else if (load == position_bits) begin
          wanted[flop] = 1'($urandom);
        end else begin
          wanted[flop] = !wanted[flop];
        end
      end
    end
  endtask

  // SCAN OUTPUT
  // The bit seen now entered exactly CHAIN_LENGTH edges ago, inverted once for every QN stage.
  task automatic check_outputs(int clock, int longest);
    for (int chain = 0; chain < 16; chain++) begin
      int length = CHAIN_LENGTH[chain];
      int entered = fed[chain].size() - length;
      int position = longest - 1 - entered % longest;
      if (CHAIN_CLOCK[chain] != clock || entered < 0) begin
        continue;
      end
      if (scan_out[chain] !== (fed[chain][entered] ^ FLOP_INVERTED[CHAIN_OFFSET[chain] + length - 1])) begin
        report(chain, $sformatf("%s of load %0d at scan_out reads %b after %0d edges",
          position < length ? $sformatf("bit %0d", position) : "filler", entered / longest, scan_out[chain],
          fed[chain].size()));
      end
    end
  endtask

  // FLOP STATES
  task automatic check_flops(int clock, int load);
    for (int chain = 0; chain < 16; chain++) begin
      if (CHAIN_CLOCK[chain] != clock) begin
        continue;
      end
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int flop = CHAIN_OFFSET[chain] + position;
        if (flop_state[flop] !== wanted[flop]) begin
          report(chain, $sformatf("bit %0d holds %b after load %0d, expected %b", position, flop_state[flop],
            load, wanted[flop]));
        end
      end
    end
  endtask

  task automatic pulse(int clock);
    #4000;
    case (clock)
      0: clk = 1'b1;
      1: dma_clk = 1'b1;
      default: hclk = 1'b1;
    endcase
    #5000;
    clk = 1'b0;
    dma_clk = 1'b0;
    hclk = 1'b0;
    #1000;
  endtask

  // SHIFT ONE CLOCK'S CHAINS
  // Each load takes as many edges as the clock's longest chain, and bits for shorter chains begin with random
  // filler. One more load of filler brings the last pattern out.
  task automatic shift_clock(int clock);
    int longest = 0;
    int position_bits;
    int loads;
    for (int chain = 0; chain < 16; chain++) begin
      if (CHAIN_CLOCK[chain] == clock && CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    position_bits = $clog2(longest);
    loads = position_bits + 2;

    for (int load = 0; load <= loads; load++) begin
      if (load < loads) begin
        plan_load(clock, load, position_bits);
      end
      for (int step = 0; step < longest; step++) begin
        int position = longest - 1 - step;
        for (int chain = 0; chain < 16; chain++) begin
          bit value = 1'($urandom);
          if (CHAIN_CLOCK[chain] != clock) begin
            continue;
          end
          if (load < loads && position < CHAIN_LENGTH[chain]) begin
            int flop = CHAIN_OFFSET[chain] + position;
            value = wanted[flop] ^ FLOP_INVERTED[flop];
          end
          scan_in[chain] = value;
        end
        #1000;
        check_outputs(clock, longest);
        for (int chain = 0; chain < 16; chain++) begin
          if (CHAIN_CLOCK[chain] == clock) begin
            fed[chain].push_back(scan_in[chain]);
          end
        end
        pulse(clock);
        shifts++;
      end
      if (load < loads) begin
        check_flops(clock, load);
      end
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Clocks stay low while the clock gates' latches open under scan_mode.
    #20000;
    for (int clock = 0; clock < 3; clock++) begin
      shift_clock(clock);
    end

    $display("SHIFT seed %0d: %0d flops in 16 chains, %0d shift edges, %0d mismatches", seed, FLOP_COUNT, shifts,
      mismatches);
    $finish;
  end

endmodule

// SSTable lookup engine: top-level index, dispatcher, search lanes and the through bus.
module sst_lookup
  import sst_pkg::*;
#(
  parameter int LANES = 3
) (
  // CORE CLOCK
  input  logic           clk,
  input  logic           rst_n,

  // COMMANDS
  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [191:0]   cmd_data,

  // RESULTS
  output logic           res_tvalid,
  input  logic           res_tready,
  output logic [255:0]   res_tdata,
  output logic [31:0]    res_tkeep,
  output logic           res_tlast,

  // BLOCK STREAM
  input  logic           blk_tvalid,
  output logic           blk_tready,
  input  logic [255:0]   blk_tdata,
  input  logic [7:0]     blk_tdest,
  input  logic           blk_tuser,
  input  logic           blk_tlast,

  // FETCH REQUESTS
  output logic           fetch_valid,
  input  logic           fetch_ready,
  output logic [63:0]    fetch_data,

  // AHB-LITE
  input  logic           hclk,
  input  logic           hresetn,
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,

  // THROUGH BUS
  input  logic           dma_clk,
  input  logic [287:0]   dma_in,
  output logic [287:0]   dma_out,

  // SCAN
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  logic core_rst_n;
  logic test_en;

  // chains are stitched after placement
  assign scan_out = '0;
  assign test_en  = scan_en | scan_mode;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // CONFIGURATION AND STATUS
  table_desc_t [TABLES-1:0] fab_desc;
  table_desc_t [TABLES-1:0] core_desc;
  logic [TABLES-1:0]        desc_changed;
  logic                     config_send;
  logic                     config_busy;
  logic                     config_seen;
  logic                     config_ready;
  logic                     status_valid;
  logic [STICKY_BITS-1:0]   status_sticky;
  logic [31:0]              status_lookups;
  logic [31:0]              status_found;
  logic [STICKY_BITS-1:0]   sticky_event;
  logic                     done_valid;
  logic [3:0]               done_status;

  ahb_regs #(.LANES(LANES)) u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .desc           (fab_desc),
    .config_send    (config_send),
    .config_busy    (config_busy),
    .config_seen    (config_seen),
    .status_valid   (status_valid),
    .status_sticky  (status_sticky),
    .status_lookups (status_lookups),
    .status_found   (status_found)
  );

  config_sync u_config_sync (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fab_desc     (fab_desc),
    .fab_send     (config_send),
    .fab_busy     (config_busy),
    .fab_seen     (config_seen),
    .core_desc    (core_desc),
    .core_changed (desc_changed),
    .core_ready   (config_ready)
  );

  status_sync u_status_sync (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_sticky_event (sticky_event),
    .core_done_valid   (done_valid),
    .core_done_status  (done_status),
    .fab_valid         (status_valid),
    .fab_sticky        (status_sticky),
    .fab_lookups       (status_lookups),
    .fab_found         (status_found)
  );

  // COMMAND PATH
  logic      ing_valid;
  logic      ing_ready;
  command_t  ing_cmd;

  cmd_ingress u_cmd_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (test_en),
    .config_ready (config_ready),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .out_valid    (ing_valid),
    .out_ready    (ing_ready),
    .out_cmd      (ing_cmd)
  );

  logic                  disp_valid;
  logic                  disp_ready;
  lane_cmd_t             disp_cmd;
  logic [LANES-1:0]      lane_done;
  logic                  invalidate;
  logic                  ctl_valid;
  logic                  ctl_ready;
  logic [15:0]           ctl_tag;
  logic [3:0]            ctl_status;
  logic                  idx_fetch_valid;
  logic                  idx_fetch_ready;
  logic [63:0]           idx_fetch_data;
  logic                  idx_wait_valid;
  logic [7:0]            idx_wait_id;
  logic                  idx_blk_valid;
  logic                  idx_blk_ready;
  logic [1:0]            rtr_buf;
  logic [255:0]          rtr_data;
  logic                  rtr_last;
  logic                  rtr_user;
  logic [STICKY_BITS-1:0] idx_sticky;

  top_index #(.LANES(LANES)) u_top_index (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (test_en),
    .cmd_valid    (ing_valid),
    .cmd_ready    (ing_ready),
    .cmd          (ing_cmd),
    .desc         (core_desc),
    .desc_changed (desc_changed),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_cmd     (disp_cmd),
    .lane_done    (lane_done),
    .invalidate   (invalidate),
    .ctl_valid    (ctl_valid),
    .ctl_ready    (ctl_ready),
    .ctl_tag      (ctl_tag),
    .ctl_status   (ctl_status),
    .fetch_valid  (idx_fetch_valid),
    .fetch_ready  (idx_fetch_ready),
    .fetch_data   (idx_fetch_data),
    .wait_valid   (idx_wait_valid),
    .wait_id      (idx_wait_id),
    .blk_valid    (idx_blk_valid),
    .blk_ready    (idx_blk_ready),
    .blk_data     (rtr_data),
    .blk_last     (rtr_last),
    .blk_user     (rtr_user),
    .sticky_event (idx_sticky)
  );

  logic [LANES-1:0]       lane_cmd_valid;
  logic [LANES-1:0]       lane_cmd_ready;
  lane_cmd_t              lane_cmd;
  logic [LANES-1:0]       lane_part_valid;
  logic [LANES-1:0][24:0] lane_part_id;
  logic [LANES-1:0]       lane_idle;

  dispatcher #(.LANES(LANES)) u_dispatcher (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (test_en),
    .in_valid        (disp_valid),
    .in_ready        (disp_ready),
    .in_cmd          (disp_cmd),
    .lane_valid      (lane_cmd_valid),
    .lane_ready      (lane_cmd_ready),
    .lane_cmd        (lane_cmd),
    .lane_part_valid (lane_part_valid),
    .lane_part_id    (lane_part_id),
    .lane_idle       (lane_idle)
  );

  // LANES
  logic [LANES:0]                 fetch_req_valid;
  logic [LANES:0]                 fetch_req_ready;
  logic [LANES:0][63:0]           fetch_req_data;
  logic [LANES-1:0][3:0]          lane_wait_valid;
  logic [LANES-1:0][3:0][7:0]     lane_wait_id;
  logic [LANES-1:0]               lane_blk_valid;
  logic [LANES-1:0]               lane_blk_ready;
  logic [LANES-1:0]               lane_res_valid;
  logic [LANES-1:0]               lane_res_ready;
  logic [LANES-1:0][255:0]        lane_res_data;
  logic [LANES-1:0][31:0]         lane_res_keep;
  logic [LANES-1:0]               lane_res_last;
  logic [LANES-1:0][STICKY_BITS-1:0] lane_sticky;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic lane_rst_n;

    // Each lane takes the reset one cycle late from a register of its own, which is placed in its channel, so
    // that the reset tree does not cross the die within one cycle.
    always_ff @(posedge clk) begin
      lane_rst_n <= core_rst_n;
    end

    lane #(.LANE_ID(l)) u_lane (
      .clk          (clk),
      .rst_n        (lane_rst_n),
      .test_en      (test_en),
      .cmd_valid    (lane_cmd_valid[l]),
      .cmd_ready    (lane_cmd_ready[l]),
      .cmd          (lane_cmd),
      .part_valid   (lane_part_valid[l]),
      .part_id      (lane_part_id[l]),
      .idle         (lane_idle[l]),
      .invalidate   (invalidate),
      .fetch_valid  (fetch_req_valid[l]),
      .fetch_ready  (fetch_req_ready[l]),
      .fetch_data   (fetch_req_data[l]),
      .wait_valid   (lane_wait_valid[l]),
      .wait_id      (lane_wait_id[l]),
      .blk_valid    (lane_blk_valid[l]),
      .blk_ready    (lane_blk_ready[l]),
      .blk_buf      (rtr_buf),
      .blk_data     (rtr_data),
      .blk_last     (rtr_last),
      .blk_user     (rtr_user),
      .res_valid    (lane_res_valid[l]),
      .res_ready    (lane_res_ready[l]),
      .res_data     (lane_res_data[l]),
      .res_keep     (lane_res_keep[l]),
      .res_last     (lane_res_last[l]),
      .sticky_event (lane_sticky[l])
    );
  end

  assign fetch_req_valid[LANES] = idx_fetch_valid;
  assign fetch_req_data[LANES]  = idx_fetch_data;
  assign idx_fetch_ready        = fetch_req_ready[LANES];

  always_comb begin
    sticky_event = idx_sticky;
    for (int l = 0; l < LANES; l++) begin
      sticky_event = sticky_event | lane_sticky[l];
    end
  end

  // BLOCK STREAM AND FETCH PORT
  block_router #(.LANES(LANES)) u_block_router (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (test_en),
    .blk_tvalid      (blk_tvalid),
    .blk_tready      (blk_tready),
    .blk_tdata       (blk_tdata),
    .blk_tdest       (blk_tdest),
    .blk_tuser       (blk_tuser),
    .blk_tlast       (blk_tlast),
    .lane_wait_valid (lane_wait_valid),
    .lane_wait_id    (lane_wait_id),
    .idx_wait_valid  (idx_wait_valid),
    .idx_wait_id     (idx_wait_id),
    .lane_blk_valid  (lane_blk_valid),
    .lane_blk_ready  (lane_blk_ready),
    .idx_blk_valid   (idx_blk_valid),
    .idx_blk_ready   (idx_blk_ready),
    .blk_buf         (rtr_buf),
    .blk_data        (rtr_data),
    .blk_last        (rtr_last),
    .blk_user        (rtr_user)
  );

  fetch_arbiter #(.PORTS(LANES + 1)) u_fetch_arbiter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (test_en),
    .req_valid   (fetch_req_valid),
    .req_ready   (fetch_req_ready),
    .req_data    (fetch_req_data),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_data  (fetch_data)
  );

  // RESULTS
  result_arbiter #(.LANES(LANES)) u_result_arbiter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (test_en),
    .lane_valid  (lane_res_valid),
    .lane_ready  (lane_res_ready),
    .lane_data   (lane_res_data),
    .lane_keep   (lane_res_keep),
    .lane_last   (lane_res_last),
    .ctl_valid   (ctl_valid),
    .ctl_ready   (ctl_ready),
    .ctl_tag     (ctl_tag),
    .ctl_status  (ctl_status),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tkeep   (res_tkeep),
    .res_tlast   (res_tlast),
    .lane_done   (lane_done),
    .done_valid  (done_valid),
    .done_status (done_status)
  );

  // THROUGH BUS
  dma_pipe #(.WIDTH(288)) u_dma_pipe (
    .dma_clk (dma_clk),
    .dma_in  (dma_in),
    .dma_out (dma_out)
  );

endmodule

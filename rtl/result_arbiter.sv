// Round robin over whole result packets from the lanes and the control path.
module result_arbiter #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,

  input  logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0]        lane_ready,
  input  logic [LANES-1:0][255:0] lane_data,
  input  logic [LANES-1:0][31:0]  lane_keep,
  input  logic [LANES-1:0]        lane_last,

  input  logic                    ctl_valid,
  output logic                    ctl_ready,
  input  logic [15:0]             ctl_tag,
  input  logic [3:0]              ctl_status,

  output logic                    res_tvalid,
  input  logic                    res_tready,
  output logic [255:0]            res_tdata,
  output logic [31:0]             res_tkeep,
  output logic                    res_tlast,

  output logic [LANES-1:0]        lane_done,     // last beat of a lane's packet taken
  output logic                    done_valid,    // a packet left the block
  output logic [3:0]              done_status
);

  localparam int SOURCES = LANES + 1;           // the control path is the last source

  // CONTROL HEADER
  logic [255:0] ctl_data;

  always_comb begin
    ctl_data         = '0;
    ctl_data[15:0]   = ctl_tag;
    ctl_data[19:16]  = ctl_status;
    ctl_data[39:32]  = 8'hff;
  end

  // PACKET GRANT
  // A source is granted for a whole packet, chosen a cycle ahead of its first beat so that
  // a source's valid never loops back to its own ready within a cycle.
  logic [SOURCES-1:0] src_valid;
  logic [SOURCES-1:0] grant_q;
  logic [SOURCES-1:0] last_q;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] late_req;
  logic [SOURCES-1:0] pick;

  assign src_valid  = {ctl_valid, lane_valid};
  assign after_last = ~(last_q | (last_q - SOURCES'(1)));
  assign late_req   = src_valid & after_last;
  assign pick       = (|late_req) ? (late_req & (~late_req + SOURCES'(1))) : (src_valid & (~src_valid + SOURCES'(1)));

  // BEAT SELECT
  logic         load_en;
  logic         take;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic         beat_valid;
  logic         tvalid_q;
  logic         skid_valid_q;

  always_comb begin
    beat_data  = grant_q[LANES] ? ctl_data : '0;
    beat_keep  = grant_q[LANES] ? 32'h0000_00ff : '0;
    beat_last  = grant_q[LANES];
    beat_valid = grant_q[LANES] & ctl_valid;
    for (int l = 0; l < LANES; l++) begin
      if (grant_q[l]) begin
        beat_data  = beat_data | lane_data[l];
        beat_keep  = beat_keep | lane_keep[l];
        beat_last  = beat_last | lane_last[l];
        beat_valid = beat_valid | lane_valid[l];
      end
    end
  end

  // The lanes are stalled from the skid flag alone, so res_tready reaches only flops. A
  // beat taken while the output register is held goes to the skid register.
  assign load_en    = ~skid_valid_q;
  assign take       = beat_valid & load_en;
  assign lane_ready = grant_q[LANES-1:0] & {LANES{load_en}};
  assign ctl_ready  = grant_q[LANES] & load_en;

  // Header beats are marked so that the packet's status can be counted when it leaves.
  logic started_q;
  logic first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q   <= '0;
      last_q    <= '0;
      started_q <= 1'b0;
    end else if (~|grant_q) begin
      if (|src_valid) begin
        grant_q <= pick;
        last_q  <= pick;
      end
    end else if (take) begin
      started_q <= ~beat_last;
      if (beat_last) begin
        grant_q <= '0;
      end
    end
  end

  // OUTPUT AND SKID REGISTERS
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         out_gclk;
  logic         skid_gclk;
  logic [255:0] tdata_q;
  logic [31:0]  tkeep_q;
  logic         tlast_q;
  logic [255:0] skid_data_q;
  logic [31:0]  skid_keep_q;
  logic         skid_last_q;
  logic         skid_first_q;

  assign out_free  = ~tvalid_q | res_tready;
  assign out_load  = out_free & (skid_valid_q | take);
  assign skid_load = take & ~out_free;

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .test_en (test_en),
    .gclk    (out_gclk)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .test_en (test_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data_q  <= beat_data;
    skid_keep_q  <= beat_keep;
    skid_last_q  <= beat_last;
    skid_first_q <= ~started_q;
  end

  always_ff @(posedge out_gclk) begin
    tdata_q <= skid_valid_q ? skid_data_q : beat_data;
    tkeep_q <= skid_valid_q ? skid_keep_q : beat_keep;
    tlast_q <= skid_valid_q ? skid_last_q : beat_last;
    first_q <= skid_valid_q ? skid_first_q : ~started_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid_q     <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      tvalid_q     <= skid_valid_q | take;
      skid_valid_q <= 1'b0;
    end else if (take) begin
      skid_valid_q <= 1'b1;
    end
  end

  assign res_tvalid = tvalid_q;
  assign res_tdata  = tdata_q;
  assign res_tkeep  = tkeep_q;
  assign res_tlast  = tlast_q;

  // COMPLETIONS
  logic             sent;
  logic [3:0]       status_hold_q;
  logic [LANES-1:0] lane_done_q;
  logic             done_valid_q;
  logic [3:0]       done_status_q;

  assign sent = tvalid_q & res_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done_q   <= '0;
      done_valid_q  <= 1'b0;
      done_status_q <= 4'd0;
      status_hold_q <= 4'd0;
    end else begin
      lane_done_q  <= grant_q[LANES-1:0] & lane_valid & lane_last & {LANES{load_en}};
      done_valid_q <= sent & tlast_q;
      if (sent & first_q) begin
        status_hold_q <= tdata_q[19:16];
      end
      if (sent & tlast_q) begin
        done_status_q <= first_q ? tdata_q[19:16] : status_hold_q;
      end
    end
  end

  assign lane_done   = lane_done_q;
  assign done_valid  = done_valid_q;
  assign done_status = done_status_q;

endmodule

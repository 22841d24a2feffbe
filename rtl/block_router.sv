// Block stream registers at the pins, request id match and fan-out to the lanes' and the top index's write ports.
module block_router
  import sst_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,

  input  logic                        blk_tvalid,
  output logic                        blk_tready,
  input  logic [255:0]                blk_tdata,
  input  logic [7:0]                  blk_tdest,
  input  logic                        blk_tuser,
  input  logic                        blk_tlast,

  input  logic [LANES-1:0][3:0]       lane_wait_valid,
  input  logic [LANES-1:0][3:0][7:0]  lane_wait_id,
  input  logic                        idx_wait_valid,
  input  logic [7:0]                  idx_wait_id,

  output logic [LANES-1:0]            lane_blk_valid,
  input  logic [LANES-1:0]            lane_blk_ready,
  output logic                        idx_blk_valid,
  input  logic                        idx_blk_ready,
  output logic [1:0]                  blk_buf,
  output logic [255:0]                blk_data,
  output logic                        blk_last,
  output logic                        blk_user
);

  // PIN REGISTERS
  // The stream's inputs go straight into flops with no reset and no logic in front, and
  // every decision on a beat, the id match among them, is taken a cycle later from these
  // flops. They hold their beat while it cannot move on.
  logic         ready_q;
  logic         pin_load;
  logic         pin_clk;
  logic         pin_valid_q;
  logic         pin_ready_q;      // blk_tready in the cycle the flops were loaded
  logic [255:0] pin_data_q;
  logic [7:0]   pin_dest_q;
  logic         pin_user_q;
  logic         pin_last_q;
  logic         pin_full;
  logic         pin_move;

  clock_gate u_pin_gate (
    .clk     (clk),
    .enable  (pin_load),
    .test_en (test_en),
    .gclk    (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_valid_q <= blk_tvalid;
    pin_data_q  <= blk_tdata;
    pin_dest_q  <= blk_tdest;
    pin_user_q  <= blk_tuser;
    pin_last_q  <= blk_tlast;
  end

  assign pin_full = pin_valid_q & pin_ready_q;
  assign pin_load = ready_q | pin_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready_q <= 1'b0;
    end else if (pin_load) begin
      pin_ready_q <= ready_q;
    end
  end

  // BLOCK ID
  // Every beat carries the id of its block's first beat.
  logic       first_q;          // next beat starts a block
  logic [7:0] block_id_q;
  logic [7:0] in_id;
  logic       skid_valid_q;
  logic [7:0] skid_id_q;

  assign in_id = first_q ? pin_dest_q : block_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q    <= 1'b1;
      block_id_q <= 8'd0;
    end else if (pin_move) begin
      first_q <= pin_last_q;
      if (first_q) begin
        block_id_q <= pin_dest_q;
      end
    end
  end

  // DESTINATION MATCH
  // The id is matched as a beat enters the output register, so the valid outputs leave
  // flops. A lane drops a beat whose wait has ended since then, and the top index takes
  // beats only while it waits. Beats that nobody waits for are dropped here.
  logic             out_valid_q;
  logic [1:0]       out_buf_q;
  logic [LANES-1:0] out_lane_q;     // one-hot destination
  logic             out_idx_q;
  logic [7:0]       load_id;
  logic [LANES-1:0] lane_match;
  logic             idx_match;
  logic             out_taken;
  logic             out_free;

  assign load_id = skid_valid_q ? skid_id_q : in_id;

  for (genvar l = 0; l < LANES; l++) begin : gen_match
    assign lane_match[l]     = (load_id[4:2] == 3'(l)) & lane_wait_valid[l][load_id[1:0]] & (lane_wait_id[l][load_id[1:0]] == load_id);
    assign lane_blk_valid[l] = out_valid_q & out_lane_q[l];
  end

  assign idx_match      = idx_wait_valid & (idx_wait_id == load_id);
  assign idx_blk_valid  = out_valid_q & out_idx_q & idx_wait_valid;
  assign out_taken      = |(lane_blk_valid & lane_blk_ready) | (idx_blk_valid & idx_blk_ready);
  assign out_free       = ~out_valid_q | out_taken | ~(|lane_blk_valid | idx_blk_valid);

  // SKID CONTROL
  // The pin flops' beat goes to the output register, or to the skid register when the
  // output is held. blk_tready rises only when the pin flops will be able to pass their
  // next beat on, counting a beat as arriving whenever blk_tready is high.
  logic out_load;
  logic skid_load;
  logic skid_valid_next;
  logic pin_full_next;

  assign pin_move        = pin_full & (~skid_valid_q | out_free);
  assign out_load        = out_free & (skid_valid_q | pin_full);
  assign skid_load       = pin_full & (skid_valid_q ? out_free : ~out_free);
  assign skid_valid_next = skid_valid_q ? (~out_free | pin_full) : (pin_full & ~out_free);
  assign pin_full_next   = pin_load ? ready_q : pin_full;
  assign blk_tready      = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      skid_valid_q <= 1'b0;
      out_valid_q  <= 1'b0;
    end else begin
      ready_q      <= ~(skid_valid_next & pin_full_next);
      skid_valid_q <= skid_valid_next;
      if (out_free) begin
        out_valid_q <= skid_valid_q | pin_full;
      end
    end
  end

  // BEAT REGISTERS
  // The output data register drives each lane's write register and the top index's write
  // ports and has no other load here, so that its fan-out tree can be built from the
  // register alone.
  logic [255:0] skid_data_q;
  logic         skid_last_q;
  logic         skid_user_q;
  logic [255:0] out_data_q;
  logic         out_last_q;
  logic         out_user_q;
  logic         skid_clk;
  logic         out_clk;

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= pin_data_q;
    skid_id_q   <= in_id;
    skid_last_q <= pin_last_q;
    skid_user_q <= pin_user_q;
  end

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid_q ? skid_data_q : pin_data_q;
    out_buf_q  <= load_id[1:0];
    out_lane_q <= lane_match;
    out_idx_q  <= idx_match;
    out_last_q <= skid_valid_q ? skid_last_q : pin_last_q;
    out_user_q <= skid_valid_q ? skid_user_q : pin_user_q;
  end

  assign blk_buf  = out_buf_q;
  assign blk_data = out_data_q;
  assign blk_last = out_last_q;
  assign blk_user = out_user_q;

endmodule

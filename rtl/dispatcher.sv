// Holds up to four searched lookups and hands each to a lane by residency, then least recently used.
module dispatcher
  import sst_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  lane_cmd_t              in_cmd,

  output logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0]       lane_ready,     // next-command register empty
  output lane_cmd_t              lane_cmd,

  input  logic [LANES-1:0]       lane_part_valid,
  input  logic [LANES-1:0][24:0] lane_part_id,   // {table, index page}
  input  logic [LANES-1:0]       lane_idle       // no lookup running and next-command register empty
);

  localparam int SLOTS = 4;

  // Ranks are 2 bits wide, which holds for four slots and at most four lanes.
  function automatic logic [LANES-1:0] least_recent(input logic [LANES-1:0] lanes, input logic [LANES-1:0][1:0] rank);
    for (int l = 0; l < LANES; l++) begin
      least_recent[l] = lanes[l];
      for (int j = 0; j < LANES; j++) begin
        if ((j != l) && lanes[j] && (rank[j] < rank[l])) begin
          least_recent[l] = 1'b0;
        end
      end
    end
  endfunction

  function automatic logic [SLOTS-1:0] oldest(input logic [SLOTS-1:0] slots, input logic [SLOTS-1:0][1:0] age);
    for (int i = 0; i < SLOTS; i++) begin
      oldest[i] = slots[i];
      for (int j = 0; j < SLOTS; j++) begin
        if ((j != i) && slots[j] && (age[j] < age[i])) begin
          oldest[i] = 1'b0;
        end
      end
    end
  endfunction

  // HELD LOOKUPS
  logic [SLOTS-1:0]            valid_q;
  logic [SLOTS-1:0][1:0]       age_q;          // 0 is the oldest held lookup
  lane_cmd_t [SLOTS-1:0]       entry;
  logic [SLOTS-1:0]            entry_gclk;
  logic [SLOTS-1:0][24:0]      entry_part;
  logic [SLOTS-1:0]            free_slot;
  logic                        insert;

  always_comb begin
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_slot    = '0;
        free_slot[i] = 1'b1;
      end
    end
  end

  assign in_ready = ~&valid_q;
  assign insert   = in_valid & in_ready;

  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    lane_cmd_t entry_q;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (insert & free_slot[i]),
      .test_en (test_en),
      .gclk    (entry_gclk[i])
    );

    always_ff @(posedge entry_gclk[i]) begin
      entry_q <= in_cmd;
    end

    assign entry[i]      = entry_q;
    assign entry_part[i] = {entry_q.lookup.table_id, entry_q.part.index_page};
  end

  // PRESENTED LOOKUP
  // The chosen slot stays held while it is on lane_cmd and leaves when its lane takes it.
  logic [LANES-1:0] send_q;
  logic [SLOTS-1:0] sel_q;
  logic             leave;
  logic             out_free;
  logic [24:0]      sel_part_q;       // partition of the presented lookup

  assign leave    = |(send_q & lane_ready);
  assign out_free = ~|send_q | leave;

  always_comb begin
    lane_cmd = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (sel_q[i]) begin
        lane_cmd = lane_cmd | entry[i];
      end
    end
  end

  assign lane_valid = send_q;

  // LANE STATE SEEN BY THE CHOICE
  // A lane shows a claimed partition, a full next-command register and no longer idle only
  // the cycle after it takes a lookup, so the lane being sent to takes the presented
  // lookup's partition here and counts as neither ready nor idle.
  logic [LANES-1:0]       seen_part_valid;
  logic [LANES-1:0][24:0] seen_part_id;
  logic [LANES-1:0]       seen_ready;
  logic [LANES-1:0]       seen_idle;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane_state
    assign seen_part_valid[l] = lane_part_valid[l] | send_q[l];
    assign seen_part_id[l]    = send_q[l] ? sel_part_q : lane_part_id[l];
    assign seen_ready[l]      = lane_ready[l] & ~send_q[l];
    assign seen_idle[l]       = lane_idle[l] & ~send_q[l];
  end

  // CHOICE
  logic [LANES-1:0][1:0]       use_q;          // 0 is the least recently used lane
  logic                        reserve_valid_q;
  logic [LANES-1:0]            reserve_lane_q;
  logic [SLOTS-1:0]            reserve_slot_q;
  logic [SLOTS-1:0]            candidate;
  logic [SLOTS-1:0]            hit;
  logic [SLOTS-1:0]            eligible;
  logic [SLOTS-1:0][LANES-1:0] target;
  logic [SLOTS-1:0]            pick;
  logic [SLOTS-1:0]            head;
  logic [LANES-1:0]            pick_lane;
  logic                        send;
  logic                        reserve;
  logic                        release_reserve;

  assign candidate = valid_q & ~sel_q;

  for (genvar i = 0; i < SLOTS; i++) begin : gen_choice
    logic [LANES-1:0] match;
    logic [LANES-1:0] allowed;
    logic [LANES-1:0] hit_lanes;
    logic [LANES-1:0] idle_lanes;

    for (genvar l = 0; l < LANES; l++) begin : gen_match
      assign match[l] = seen_part_valid[l] & (seen_part_id[l] == entry_part[i]);
    end

    assign allowed     = (reserve_valid_q & ~reserve_slot_q[i]) ? ~reserve_lane_q : '1;
    assign hit_lanes   = match & seen_ready & allowed;
    assign idle_lanes  = seen_idle & allowed;
    assign hit[i]      = |match;
    assign eligible[i] = candidate[i] & (hit[i] ? |hit_lanes : |idle_lanes);
    assign target[i]   = least_recent(hit[i] ? hit_lanes : idle_lanes, use_q);
  end

  assign pick = oldest(eligible, age_q);
  assign head = oldest(candidate, age_q);
  assign send = out_free & (|pick);

  logic [24:0] pick_part;

  always_comb begin
    pick_lane = '0;
    pick_part = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (pick[i]) begin
        pick_lane = pick_lane | target[i];
        pick_part = pick_part | entry_part[i];
      end
    end
  end

  // A miss at the head with no idle lane reserves the least recently used lane, which is
  // then sent nothing else until it has taken that lookup.
  assign release_reserve = reserve_valid_q & send & (|(pick & reserve_slot_q));
  assign reserve         = ~reserve_valid_q & (|(head & ~hit)) & ~|seen_idle;

  // SEND AND LANE ORDER
  logic [1:0] pick_use;

  always_comb begin
    pick_use = 2'd0;
    for (int l = 0; l < LANES; l++) begin
      if (pick_lane[l]) begin
        pick_use = use_q[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_q          <= '0;
      sel_q           <= '0;
      sel_part_q      <= '0;
      reserve_valid_q <= 1'b0;
      reserve_lane_q  <= '0;
      reserve_slot_q  <= '0;
      for (int l = 0; l < LANES; l++) begin
        use_q[l] <= 2'(l);
      end
    end else begin
      if (send) begin
        send_q     <= pick_lane;
        sel_q      <= pick;
        sel_part_q <= pick_part;
        for (int l = 0; l < LANES; l++) begin
          if (pick_lane[l]) begin
            use_q[l] <= 2'(LANES - 1);
          end else if (use_q[l] > pick_use) begin
            use_q[l] <= use_q[l] - 2'd1;
          end
        end
      end else if (leave) begin
        send_q <= '0;
        sel_q  <= '0;
      end

      if (release_reserve) begin
        reserve_valid_q <= 1'b0;
      end else if (reserve) begin
        reserve_valid_q <= 1'b1;
        reserve_lane_q  <= least_recent('1, use_q);
        reserve_slot_q  <= head;
      end
    end
  end

  // AGES
  logic [SLOTS-1:0] removed;
  logic [1:0]       removed_age;
  logic [2:0]       remaining;

  assign removed = leave ? sel_q : '0;

  always_comb begin
    removed_age = 2'd0;
    remaining   = 3'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (removed[i]) begin
        removed_age = age_q[i];
      end
      remaining = remaining + {2'b00, valid_q[i] & ~removed[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      age_q   <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (removed[i]) begin
          valid_q[i] <= 1'b0;
        end else if (leave && valid_q[i] && (age_q[i] > removed_age)) begin
          age_q[i] <= age_q[i] - 2'd1;
        end
        if (insert && free_slot[i]) begin
          valid_q[i] <= 1'b1;
          age_q[i]   <= remaining[1:0];
        end
      end
    end
  end

endmodule

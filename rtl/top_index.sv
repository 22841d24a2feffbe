// Table descriptors, top-level separator search, index loads and command ordering.
module top_index
  import sst_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // decoded commands
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  command_t              cmd,

  // table descriptors from the fabric side
  input  table_desc_t [TABLES-1:0] desc,
  input  logic [TABLES-1:0]     desc_changed,  // one-cycle pulse: clears that table's loaded bit

  // searched lookups to the dispatcher
  output logic                  disp_valid,
  input  logic                  disp_ready,
  output lane_cmd_t             disp_cmd,

  // lookups leaving the lanes, for LOAD_INDEX ordering
  input  logic [LANES-1:0]      lane_done,
  output logic                  invalidate,    // one-cycle pulse: every lane drops its resident blocks

  // single-beat results that no lane produces
  output logic                  ctl_valid,
  input  logic                  ctl_ready,
  output logic [15:0]           ctl_tag,
  output logic [3:0]            ctl_status,

  // top-level index block fetch
  output logic                  fetch_valid,
  input  logic                  fetch_ready,
  output logic [63:0]           fetch_data,
  output logic                  wait_valid,
  output logic [7:0]            wait_id,

  // top-level index block beats
  input  logic                  blk_valid,
  output logic                  blk_ready,
  input  logic [255:0]          blk_data,
  input  logic                  blk_last,
  input  logic                  blk_user,

  output logic [STICKY_BITS-1:0] sticky_event
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_SEARCH,
    S_SEND,
    S_REPLY,
    S_DRAIN,
    S_LOAD
  } state_t;

  // Keys compare as byte strings with byte 0 first, so the bytes are reversed into a number.
  function automatic logic [127:0] key_order(input logic [127:0] key);
    for (int i = 0; i < 16; i++) begin
      key_order[127 - 8*i -: 8] = key[8*i +: 8];
    end
  endfunction

  function automatic logic [127:0] length_mask(input logic [4:0] length);
    for (int i = 0; i < 16; i++) begin
      length_mask[8*i +: 8] = (i < length) ? 8'hff : 8'h00;
    end
  endfunction

  state_t              state_q;
  logic [1:0]          phase_q;        // search step: read, compare, update
  logic                first_q;        // first cycle of the command
  logic [TABLES-1:0]   loaded_q;
  logic                moved_q;        // the command's descriptor changed after it was taken
  logic [3:0]          status_q;
  logic [5:0]          outstanding_q;  // lookups sent to the dispatcher and not yet finished by a lane

  // COMMAND REGISTER
  logic     accept;
  logic     cmd_gclk;
  command_t cmd_q;

  assign accept = cmd_valid & cmd_ready;

  clock_gate u_cmd_gate (
    .clk     (clk),
    .enable  (accept),
    .test_en (test_en),
    .gclk    (cmd_gclk)
  );

  always_ff @(posedge cmd_gclk) begin
    cmd_q <= cmd;
  end

  // SEARCH BOUNDS
  // lo and hi are relative to the table's base, and hi equal to count means no separator
  // at or above the key. slot is base plus mid, and also the write slot of an index load.
  table_desc_t new_desc;
  logic [8:0]  base_q;
  logic [9:0]  count_q;
  logic [9:0]  lo_q;
  logic [9:0]  hi_q;
  logic [9:0]  mid_q;
  logic [8:0]  slot_q;
  logic [9:0]  beat_q;

  assign new_desc = desc[cmd.lookup.table_id];

  // SEPARATOR MEMORIES
  logic         read_en;
  logic         write_en;
  logic         start_ok;
  logic [127:0] sep_wdata;
  logic [127:0] sep_rdata0;
  logic [127:0] sep_rdata1;
  logic [63:0]  handle_rdata0;
  logic [63:0]  handle_rdata1;
  logic         ce0;
  logic         ce1;

  assign start_ok  = ~cmd_q.bad & (cmd_q.opcode == OP_LOOKUP) & loaded_q[cmd_q.lookup.table_id] & (count_q != 10'd0);
  assign read_en   = (state_q == S_SEARCH) & (phase_q == 2'd0) & (~first_q | start_ok);
  assign write_en  = blk_valid & blk_ready;
  assign ce0       = (read_en | write_en) & ~slot_q[8];
  assign ce1       = (read_en | write_en) & slot_q[8];
  assign sep_wdata = blk_data[127:0] & length_mask(blk_data[132:128]);

  sram_256x128 u_sep_ram0 (
    .clk   (clk),
    .ce    (ce0),
    .we    (write_en),
    .addr  (slot_q[7:0]),
    .wdata (sep_wdata),
    .rdata (sep_rdata0)
  );

  sram_256x128 u_sep_ram1 (
    .clk   (clk),
    .ce    (ce1),
    .we    (write_en),
    .addr  (slot_q[7:0]),
    .wdata (sep_wdata),
    .rdata (sep_rdata1)
  );

  sram_256x64 u_handle_ram0 (
    .clk   (clk),
    .ce    (ce0),
    .we    (write_en),
    .addr  (slot_q[7:0]),
    .wdata (blk_data[191:128]),
    .rdata (handle_rdata0)
  );

  sram_256x64 u_handle_ram1 (
    .clk   (clk),
    .ce    (ce1),
    .we    (write_en),
    .addr  (slot_q[7:0]),
    .wdata (blk_data[191:128]),
    .rdata (handle_rdata1)
  );

  // COMPARE
  // Separators are stored zeroed beyond their length and lookup keys arrive zeroed beyond
  // theirs, so the padded keys decide unless they are equal, and then the longer is above.
  localparam int GROUPS = 5;           // four 32-bit groups of the key word, then the handle word

  logic [GROUPS-1:0][1:0] bank_q;      // one-hot memory pair of the word read
  logic [127:0] sep_word;
  logic [63:0]  handle_word;
  logic [127:0] sep_number;
  logic [127:0] key_number;
  logic         sep_at_or_above;
  logic         ge_q;

  // The read words arrive late, so the pair select is a one-hot register with a copy for
  // each group of loads. Synthesis would merge the equal copies, so the block is marked
  // to keep them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (read_en) begin
      bank_q <= {GROUPS{slot_q[8], ~slot_q[8]}};
    end
  end

  for (genvar g = 0; g < 4; g++) begin : gen_sep_word
    assign sep_word[32*g +: 32] = (bank_q[g][0] ? sep_rdata0[32*g +: 32] : 32'd0) |
                                  (bank_q[g][1] ? sep_rdata1[32*g +: 32] : 32'd0);
  end

  assign handle_word = ({64{bank_q[4][0]}} & handle_rdata0) |
                       ({64{bank_q[4][1]}} & handle_rdata1);


  assign sep_number      = key_order(sep_word);
  assign key_number      = key_order(cmd_q.lookup.key);
  assign sep_at_or_above = (sep_number > key_number) | ((sep_number == key_number) & (handle_word[4:0] >= cmd_q.lookup.key_len));

  // PARTITION HANDLE
  // The handle is kept at every step whose separator is at or above the key, so the last
  // one kept belongs to the slot that the search ends on. It is taken in the update cycle
  // from the registered outcome, while the memory still holds the word read for the step.
  logic  part_load;
  logic  part_gclk;
  part_t part_q;

  assign part_load = (state_q == S_SEARCH) & (phase_q == 2'd2) & ge_q;

  clock_gate u_part_gate (
    .clk     (clk),
    .enable  (part_load),
    .test_en (test_en),
    .gclk    (part_gclk)
  );

  always_ff @(posedge part_gclk) begin
    part_q <= handle_word[63:8];
  end

  // STEP UPDATE
  logic [9:0]  lo_next;
  logic [9:0]  hi_next;
  logic [9:0]  mid_next;
  logic        search_done;

  assign lo_next     = ge_q ? lo_q : mid_q + 10'd1;
  assign hi_next     = ge_q ? mid_q : hi_q;
  assign mid_next    = 10'(({1'b0, lo_next} + {1'b0, hi_next}) >> 1);
  assign search_done = lo_next == hi_next;

  // INDEX BLOCK BEATS
  logic       block_error_q;
  logic       beat_at_end;
  logic       beat_fail;
  logic       block_end;
  logic [2:0] sequence_q;
  logic       fetch_valid_q;
  logic       wait_valid_q;

  assign beat_at_end = beat_q == (count_q - 10'd1);
  assign beat_fail   = blk_user | (blk_last ^ beat_at_end);
  assign block_end   = blk_last | beat_at_end;
  assign blk_ready   = wait_valid_q;

  // RESULT OUTPUTS
  logic                   ctl_valid_q;
  logic [15:0]            ctl_tag_q;
  logic [3:0]             ctl_status_q;
  logic                   reply_load;
  logic                   invalidate_q;
  logic                   load_start;
  logic [STICKY_BITS-1:0] sticky_q;

  // The control register must be empty before a reply loads it, which keeps res_tready
  // out of the path to cmd_ready.
  assign reply_load = (state_q == S_REPLY) & ~ctl_valid_q;
  assign load_start = (state_q == S_DRAIN) & (outstanding_q == 6'd0) & ~ctl_valid_q;

  always_comb begin
    cmd_ready = 1'b0;
    case (state_q)
      S_IDLE:  cmd_ready = 1'b1;
      S_SEND:  cmd_ready = disp_ready;
      S_REPLY: cmd_ready = ~ctl_valid_q;
      default: cmd_ready = 1'b0;
    endcase
  end

  // COMMAND SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= S_IDLE;
      phase_q       <= 2'd0;
      first_q       <= 1'b0;
      ge_q          <= 1'b0;
      status_q      <= ST_NOT_FOUND;
      block_error_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      wait_valid_q  <= 1'b0;
      sequence_q    <= 3'd0;
      invalidate_q  <= 1'b0;
      base_q        <= 9'd0;
      count_q       <= 10'd0;
      lo_q          <= 10'd0;
      hi_q          <= 10'd0;
      mid_q         <= 10'd0;
      slot_q        <= 9'd0;
      beat_q        <= 10'd0;
    end else begin
      invalidate_q <= 1'b0;

      if (fetch_ready) begin
        fetch_valid_q <= 1'b0;
      end

      case (state_q)
        S_SEARCH: begin
          case (phase_q)
            2'd0: begin
              first_q <= 1'b0;
              phase_q <= 2'd1;
              if (first_q & ~start_ok) begin
                phase_q  <= 2'd0;
                state_q  <= S_REPLY;
                status_q <= ST_NOT_FOUND;
                if (cmd_q.bad | ((cmd_q.opcode == OP_LOAD_INDEX) & (count_q == 10'd0))) begin
                  status_q <= ST_BAD_COMMAND;
                end else if (cmd_q.opcode == OP_LOAD_INDEX) begin
                  state_q <= S_DRAIN;
                end else if (!loaded_q[cmd_q.lookup.table_id]) begin
                  status_q <= ST_NOT_LOADED;
                end
              end
            end
            2'd1: begin
              ge_q    <= sep_at_or_above;
              phase_q <= 2'd2;
            end
            default: begin
              lo_q    <= lo_next;
              hi_q    <= hi_next;
              mid_q   <= mid_next;
              slot_q  <= base_q + mid_next[8:0];
              phase_q <= 2'd0;
              if (search_done) begin
                if (hi_next == count_q) begin
                  status_q <= ST_NOT_FOUND;
                  state_q  <= S_REPLY;
                end else begin
                  state_q <= S_SEND;
                end
              end
            end
          endcase
        end

        S_SEND: begin
          if (disp_ready) begin
            state_q <= S_IDLE;
          end
        end

        S_REPLY: begin
          if (reply_load) begin
            state_q <= S_IDLE;
          end
        end

        S_DRAIN: begin
          if (load_start) begin
            invalidate_q  <= 1'b1;
            fetch_valid_q <= 1'b1;
            wait_valid_q  <= 1'b1;
            sequence_q    <= sequence_q + 3'd1;
            slot_q        <= base_q;
            beat_q        <= 10'd0;
            block_error_q <= 1'b0;
            state_q       <= S_LOAD;
          end
        end

        S_LOAD: begin
          if (write_en) begin
            slot_q        <= slot_q + 9'd1;
            beat_q        <= beat_q + 10'd1;
            block_error_q <= block_error_q | beat_fail;
            if (block_end) begin
              wait_valid_q <= 1'b0;
              state_q      <= S_REPLY;
              status_q     <= (block_error_q | beat_fail) ? ST_BLOCK_ERROR : ST_INDEX_LOADED;
            end
          end
        end

        default: begin
        end
      endcase

      if (accept) begin
        state_q <= S_SEARCH;
        phase_q <= 2'd0;
        first_q <= 1'b1;
        base_q  <= new_desc.base;
        count_q <= new_desc.count;
        lo_q    <= 10'd0;
        hi_q    <= new_desc.count;
        mid_q   <= {1'b0, new_desc.count[9:1]};
        slot_q  <= new_desc.base + new_desc.count[9:1];
      end
    end
  end

  // LOADED BITS
  // A descriptor change during an index load leaves the table not loaded, because the
  // separators were written for the old base and count.
  logic [TABLES-1:0] table_bit;
  logic [TABLES-1:0] loaded_next;
  logic              index_done;

  assign table_bit  = TABLES'(1) << cmd_q.lookup.table_id;
  assign index_done = reply_load & (status_q == ST_INDEX_LOADED) & ~moved_q;

  always_comb begin
    loaded_next = loaded_q;
    if (load_start) begin
      loaded_next = loaded_next & ~table_bit;
    end
    if (index_done) begin
      loaded_next = loaded_next | table_bit;
    end
    loaded_next = loaded_next & ~desc_changed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_q <= '0;
      moved_q  <= 1'b0;
    end else begin
      loaded_q <= loaded_next;
      if (accept) begin
        moved_q <= 1'b0;
      end else if (|(desc_changed & table_bit)) begin
        moved_q <= 1'b1;
      end
    end
  end

  // OUTSTANDING LOOKUPS
  logic [5:0] finished;

  always_comb begin
    finished = 6'd0;
    for (int l = 0; l < LANES; l++) begin
      finished = finished + 6'(lane_done[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 6'd0;
    end else begin
      outstanding_q <= outstanding_q + 6'(disp_valid & disp_ready) - finished;
    end
  end

  // CONTROL RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid_q  <= 1'b0;
      ctl_tag_q    <= 16'd0;
      ctl_status_q <= 4'd0;
      sticky_q     <= '0;
    end else begin
      sticky_q <= '0;
      if (ctl_ready) begin
        ctl_valid_q <= 1'b0;
      end
      if (reply_load) begin
        ctl_valid_q                  <= 1'b1;
        ctl_tag_q                    <= cmd_q.lookup.tag;
        ctl_status_q                 <= status_q;
        sticky_q[STICKY_BAD_COMMAND] <= status_q == ST_BAD_COMMAND;
        sticky_q[STICKY_INDEX_ERROR] <= status_q == ST_BLOCK_ERROR;
      end
    end
  end

  // OUTPUTS
  assign disp_valid      = state_q == S_SEND;
  assign disp_cmd.lookup = cmd_q.lookup;
  assign disp_cmd.part   = part_q;

  assign invalidate   = invalidate_q;
  assign ctl_valid    = ctl_valid_q;
  assign ctl_tag      = ctl_tag_q;
  assign ctl_status   = ctl_status_q;
  assign sticky_event = sticky_q;

  assign fetch_valid = fetch_valid_q;
  assign fetch_data  = {cmd_q.lookup.key[39:0], 2'b00, count_q - 10'd1, 1'b1, cmd_q.lookup.table_id, sequence_q, DEST_TOP_INDEX};
  assign wait_valid  = wait_valid_q;
  assign wait_id     = {sequence_q, DEST_TOP_INDEX};

endmodule

// One search lane: residency, fetches, its five memories, filter test, searches and value read.
module lane
  import sst_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_en,

  // lookups from the dispatcher
  input  logic           cmd_valid,
  output logic           cmd_ready,        // next-command register empty
  input  lane_cmd_t      cmd,

  // residency, for the dispatcher
  output logic           part_valid,
  output logic [24:0]    part_id,          // {table, index page}, claimed when a missing lookup is accepted
  output logic           idle,

  input  logic           invalidate,

  // block fetches
  output logic           fetch_valid,
  input  logic           fetch_ready,
  output logic [63:0]    fetch_data,
  output logic [3:0]     wait_valid,       // per buffer: a block with wait_id is awaited
  output logic [3:0][7:0] wait_id,

  // block beats from the router
  input  logic           blk_valid,
  output logic           blk_ready,
  input  logic [1:0]     blk_buf,
  input  logic [255:0]   blk_data,
  input  logic           blk_last,
  input  logic           blk_user,

  // result packets
  output logic           res_valid,
  input  logic           res_ready,
  output logic [255:0]   res_data,
  output logic [31:0]    res_keep,
  output logic           res_last,

  output logic [STICKY_BITS-1:0] sticky_event
);

  typedef enum logic [3:0] {
    PH_IDLE,
    PH_ACQUIRE,                    // partition blocks fetched, index cache built
    PH_FILL_INDEX,
    PH_INDEX,                      // filter test and index search
    PH_DATA_FETCH,
    PH_FILL_DATA,
    PH_DATA,                       // restart search, scan and value read
    PH_RESULT,
    PH_STREAM                      // header written, later words of a long value still read
  } phase_t;

  typedef enum logic [1:0] {
    BS_INVALID,
    BS_WAIT,
    BS_LOADED,                     // written, restart cache not built
    BS_VALID
  } buf_state_t;

  // NEXT COMMAND
  logic        next_valid;
  lane_cmd_t   next_cmd;
  logic        next_clk;
  logic        accept;
  logic [24:0] cmd_part;
  logic        claim;
  logic        claim_q;

  // CURRENT LOOKUP
  phase_t      phase;
  lane_cmd_t   cur_cmd;
  logic        cur_clk;
  logic        start;
  logic [15:0] hold;
  logic        block_failed;       // a block this lookup waits for failed
  logic        filter_started;
  logic        filter_done_q;
  logic        filter_pass_q;
  logic        filter_reject;
  logic        filter_ok;
  logic        data_buf;           // data buffer of this lookup
  logic [3:0]  result_status;

  // BUFFERS
  buf_state_t [3:0] state;
  logic [1:0][39:0] data_tag;      // block offset in the table file
  logic [1:0][11:0] data_size;     // size less one
  logic             lru;           // data buffer used less recently
  logic [3:0][2:0]  sequence_q;
  logic [1:0]       hit;
  logic             choice;

  // FETCH
  logic        fetch_issue;
  logic [1:0]  fetch_buf;
  logic [39:0] fetch_offset;
  logic [11:0] fetch_size;

  // BLOCK WRITES
  logic         beat_valid;
  logic [1:0]   beat_buf;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_user;
  logic         beat_high;         // high half of a beat into a 128-bit buffer
  logic         beat_clk;
  logic         beat_load;
  logic         beat_live;
  logic [6:0]   blk_beat;
  logic         blk_write;
  logic         blk_take;
  logic [6:0]   blk_expected;
  logic         blk_fail;
  logic         blk_good;
  logic [7:0]   word_addr;
  logic [127:0] half;
  logic         filter_lo_we;
  logic         filter_hi_we;
  logic         index_we;
  logic [1:0]   data_we;

  // MEMORIES
  logic         line_rd;
  logic [5:0]   line_addr;
  logic [255:0] filter_lo_rdata;
  logic [255:0] filter_hi_rdata;
  logic [127:0] index_rdata;
  logic [127:0] data0_rdata;
  logic [127:0] data1_rdata;

  // SEARCHER
  logic         op_fill;
  logic         op_search;
  logic         op_abort;
  logic [1:0]   op_buf;
  logic [12:0]  op_size;
  logic         search_busy;
  logic         search_done;
  logic [3:0]   search_status;
  logic [55:0]  search_handle;
  logic [11:0]  search_value_len;
  logic [3:0]   search_value_align;
  logic         search_streaming;
  logic         rd_en;
  logic [1:0]   rd_buf;
  logic [7:0]   rd_addr;
  logic         val_read;
  logic         val_valid;
  logic         val_last;
  logic [15:0]  val_wrap;
  logic [127:0] val_data;

  // RESULT
  logic         finish;
  logic [3:0]   finish_status;
  logic [3:0]   final_status;
  logic         header_write;
  logic         result_free;
  logic         result_room;
  logic         filter_done;
  logic         may_contain;

  // ------------------------------------------------------------------
  // NEXT-COMMAND REGISTER
  // ------------------------------------------------------------------

  assign cmd_ready = !next_valid;
  assign accept    = cmd_valid && !next_valid;
  assign cmd_part  = {cmd.lookup.table_id, cmd.part.index_page};

  // A lookup for another partition is only sent to a free lane, which claims it. The
  // partition is taken at once, but the buffers are dropped a cycle later, as the lookup
  // starts, so that the compare does not steer the buffer state.
  assign claim = accept && !(part_valid && part_id == cmd_part);

  clock_gate u_next_gate (
    .clk     (clk),
    .enable  (accept),
    .test_en (test_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_cmd <= cmd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      part_valid <= 1'b0;
      part_id    <= '0;
      claim_q    <= 1'b0;
    end else begin
      claim_q <= claim;

      if (accept) begin
        next_valid <= 1'b1;
      end else if (start) begin
        next_valid <= 1'b0;
      end

      if (invalidate) begin
        part_valid <= 1'b0;
      end else if (accept) begin
        part_valid <= 1'b1;
        part_id    <= cmd_part;
      end
    end
  end

  assign idle = phase == PH_IDLE && !next_valid;

  // ------------------------------------------------------------------
  // LOOKUP CONTROL
  // ------------------------------------------------------------------

  // The next lookup starts in the cycle the result of this one is written, or,
  // after a long value, once the searcher has read its last word.
  assign start = next_valid && !search_streaming && (phase == PH_IDLE || phase == PH_STREAM || header_write);

  clock_gate u_cur_gate (
    .clk     (clk),
    .enable  (start),
    .test_en (test_en),
    .gclk    (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_cmd <= next_cmd;
  end

  assign filter_reject = filter_done_q && !filter_pass_q;
  assign filter_ok     = !filter_started || filter_done_q;
  assign choice        = (state[BUF_DATA0] == BS_INVALID) ? 1'b0 :
                         (state[BUF_DATA1] == BS_INVALID) ? 1'b1 : lru;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      hit[b] = state[2+b] == BS_VALID && data_tag[b] == search_handle[39:0];
    end
  end

  always_comb begin
    op_fill       = 1'b0;
    op_search     = 1'b0;
    op_abort      = 1'b0;
    op_buf        = {1'b1, data_buf};
    op_size       = 13'(data_size[data_buf]) + 13'd1;
    fetch_issue   = 1'b0;
    fetch_buf     = {1'b1, data_buf};
    fetch_offset  = search_handle[39:0];
    fetch_size    = search_handle[51:40];
    finish        = 1'b0;
    finish_status = result_status;

    case (phase)
      PH_ACQUIRE: begin
        op_buf  = BUF_INDEX;
        op_size = 13'(cur_cmd.part.index_size_m1) + 13'd1;
        if (state[BUF_FILTER] == BS_VALID && state[BUF_INDEX] == BS_VALID && !block_failed) begin
          op_search = 1'b1;
        end else if (block_failed) begin
          finish        = state[BUF_FILTER] != BS_WAIT && state[BUF_INDEX] != BS_WAIT;
          finish_status = ST_BLOCK_ERROR;
        end else begin
          if (state[BUF_INDEX] == BS_LOADED && !search_busy) begin
            op_fill = 1'b1;
          end
          if (!fetch_valid && state[BUF_FILTER] == BS_INVALID) begin
            fetch_issue  = 1'b1;
            fetch_buf    = BUF_FILTER;
            fetch_offset = {6'd0, cur_cmd.part.filter_page, 12'd0};
            fetch_size   = 12'hfff;
          end else if (!fetch_valid && state[BUF_INDEX] == BS_INVALID) begin
            fetch_issue  = 1'b1;
            fetch_buf    = BUF_INDEX;
            fetch_offset = {6'd0, cur_cmd.part.index_page, 12'd0};
            fetch_size   = cur_cmd.part.index_size_m1;
          end
        end
      end

      PH_FILL_INDEX: begin
        op_buf  = BUF_INDEX;
        op_size = 13'(cur_cmd.part.index_size_m1) + 13'd1;
      end

      PH_INDEX: begin
        if (filter_reject) begin
          op_abort      = 1'b1;
          finish        = 1'b1;
          finish_status = ST_NOT_FOUND;
        end else if (search_done && search_status != ST_FOUND) begin
          finish        = 1'b1;
          finish_status = search_status;
        end else if (search_done && search_handle[55:52] != 4'd0) begin
          // a block of 4 KB or more cannot be fetched
          finish        = 1'b1;
          finish_status = ST_CORRUPT_BLOCK;
        end else if (search_done && hit != 2'b00) begin
          op_search = 1'b1;
          op_buf    = {1'b1, hit[1]};
        end
      end

      PH_DATA_FETCH: begin
        if (filter_reject) begin
          finish        = 1'b1;
          finish_status = ST_NOT_FOUND;
        end else if (block_failed) begin
          finish        = state[{1'b1, data_buf}] != BS_WAIT;
          finish_status = ST_BLOCK_ERROR;
        end else if (state[{1'b1, data_buf}] == BS_LOADED && !search_busy) begin
          op_fill = 1'b1;
        end else if (filter_done_q && !fetch_valid && (state[{1'b1, data_buf}] == BS_INVALID ||
                                                       state[{1'b1, data_buf}] == BS_VALID)) begin
          // the buffer chosen may hold another block, which this fetch replaces
          fetch_issue = 1'b1;
        end
      end

      PH_FILL_DATA: begin
        op_search = search_done;
      end

      PH_DATA: begin
        if (filter_reject) begin
          op_abort      = 1'b1;
          finish        = 1'b1;
          finish_status = ST_NOT_FOUND;
        end else if (search_done) begin
          finish        = 1'b1;
          finish_status = search_status;
        end
      end

      PH_RESULT: begin
        finish = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // The filter decides first: a lookup it rejects is not found, whatever the
  // search met. The header waits for the filter's answer.
  assign final_status = filter_reject ? ST_NOT_FOUND : finish_status;
  assign header_write = finish && result_free && filter_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase          <= PH_IDLE;
      block_failed        <= 1'b0;
      filter_started <= 1'b0;
      filter_done_q  <= 1'b0;
      filter_pass_q  <= 1'b0;
      lru            <= 1'b0;
      hold           <= 16'd0;
    end else begin
      if (hold != 16'hffff) begin
        hold <= hold + 16'd1;
      end

      if (filter_done) begin
        filter_done_q <= 1'b1;
        filter_pass_q <= may_contain;
      end

      if (blk_fail) begin
        block_failed <= 1'b1;
      end

      if (finish && !header_write) begin
        phase <= PH_RESULT;
      end

      case (phase)
        PH_ACQUIRE: begin
          if (op_search) begin
            phase          <= PH_INDEX;
            filter_started <= 1'b1;
          end else if (op_fill) begin
            phase <= PH_FILL_INDEX;
          end
        end

        PH_FILL_INDEX: begin
          if (search_done) begin
            phase <= PH_ACQUIRE;
          end
        end

        PH_INDEX: begin
          if (op_search) begin
            phase <= PH_DATA;
            lru   <= !hit[1];
          end else if (search_done && !finish) begin
            phase <= PH_DATA_FETCH;
          end
        end

        PH_DATA_FETCH: begin
          if (op_fill) begin
            phase <= PH_FILL_DATA;
          end
        end

        PH_FILL_DATA: begin
          if (search_done) begin
            phase <= PH_DATA;
            lru   <= !data_buf;
          end
        end

        default: begin
        end
      endcase

      if (phase == PH_STREAM && !search_streaming) begin
        phase <= PH_IDLE;
      end

      if (header_write && search_streaming) begin
        phase <= PH_STREAM;
      end else if (header_write) begin
        phase <= PH_IDLE;
      end

      if (start) begin
        phase          <= PH_ACQUIRE;
        hold           <= 16'd1;
        block_failed        <= 1'b0;
        filter_started <= 1'b0;
        filter_done_q  <= 1'b0;
        filter_pass_q  <= 1'b0;
      end
    end
  end

  // lookup fields, kept out of the reset so that it does not gate their enables
  always_ff @(posedge clk) begin
    if (finish && !header_write) begin
      result_status <= finish_status;
    end

    if (phase == PH_INDEX && op_search) begin
      data_buf <= hit[1];
    end else if (phase == PH_INDEX && search_done && !finish) begin
      data_buf <= choice;
    end
  end

  // ------------------------------------------------------------------
  // RESIDENCY AND FETCHES
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= {4{BS_INVALID}};
      wait_valid  <= 4'd0;
      sequence_q  <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (fetch_valid && fetch_ready) begin
        fetch_valid <= 1'b0;
      end

      if (fetch_issue) begin
        fetch_valid           <= 1'b1;
        wait_valid[fetch_buf] <= 1'b1;
        sequence_q[fetch_buf] <= sequence_q[fetch_buf] + 3'd1;
        state[fetch_buf]      <= BS_WAIT;
      end

      if (blk_fail) begin
        wait_valid[beat_buf] <= 1'b0;
        state[beat_buf]      <= BS_INVALID;
      end else if (blk_good) begin
        wait_valid[beat_buf] <= 1'b0;
        state[beat_buf]      <= (beat_buf == BUF_FILTER) ? BS_VALID : BS_LOADED;
      end

      if (search_done && (phase == PH_FILL_INDEX || phase == PH_FILL_DATA)) begin
        state[op_buf] <= BS_VALID;
      end

      if (invalidate || claim_q) begin
        state      <= {4{BS_INVALID}};
        wait_valid <= 4'd0;
      end
    end
  end

  // request fields, kept out of the reset so that it does not gate their enables
  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      fetch_data         <= {fetch_offset, fetch_size, 1'b0, cur_cmd.lookup.table_id,
                             sequence_q[fetch_buf], 5'(4 * LANE_ID) + 5'(fetch_buf)};
      wait_id[fetch_buf] <= {sequence_q[fetch_buf], 5'(4 * LANE_ID) + 5'(fetch_buf)};
      if (fetch_buf[1]) begin
        data_tag[fetch_buf[0]]  <= fetch_offset;
        data_size[fetch_buf[0]] <= fetch_size;
      end
    end
  end

  // ------------------------------------------------------------------
  // BLOCK WRITES
  // ------------------------------------------------------------------

  // The beat is taken into the lane's own register, and the memories and the block checks
  // see registered state only. A 128-bit buffer writes the low half of a beat, then the
  // high half. A beat whose wait has ended since the router matched it is dropped, as it
  // arrives or in the register, which includes the cycle in which a claim drops the buffers.
  assign blk_ready = !beat_valid || beat_buf == BUF_FILTER || beat_high || !beat_live;
  assign beat_load = blk_valid && blk_ready && wait_valid[blk_buf] && !claim_q;
  assign beat_live = wait_valid[beat_buf] && !claim_q;
  assign blk_write = beat_valid && beat_live;
  assign blk_take  = blk_write && (beat_buf == BUF_FILTER || beat_high);

  clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (beat_load),
    .test_en (test_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_buf  <= blk_buf;
    beat_data <= blk_data;
    beat_last <= blk_last;
    beat_user <= blk_user;
  end

  always_comb begin
    case (beat_buf)
      BUF_FILTER: blk_expected = 7'd127;
      BUF_INDEX:  blk_expected = cur_cmd.part.index_size_m1[11:5];
      BUF_DATA0:  blk_expected = data_size[0][11:5];
      default:    blk_expected = data_size[1][11:5];
    endcase
  end

  assign blk_fail = blk_take && (beat_user || beat_last != (blk_beat == blk_expected));
  assign blk_good = blk_take && !beat_user && beat_last && blk_beat == blk_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_high  <= 1'b0;
      blk_beat   <= 7'd0;
    end else begin
      beat_valid <= beat_load || (beat_valid && !blk_ready);
      beat_high  <= blk_write && beat_buf != BUF_FILTER && !beat_high;
      if (blk_take) begin
        blk_beat <= (blk_fail || beat_last) ? 7'd0 : blk_beat + 7'd1;
      end
    end
  end

  assign word_addr    = {blk_beat, beat_high};
  assign half         = beat_high ? beat_data[255:128] : beat_data[127:0];
  assign filter_lo_we = blk_write && beat_buf == BUF_FILTER && !blk_beat[0];
  assign filter_hi_we = blk_write && beat_buf == BUF_FILTER && blk_beat[0];
  assign index_we     = blk_write && beat_buf == BUF_INDEX;
  assign data_we[0]   = blk_write && beat_buf == BUF_DATA0;
  assign data_we[1]   = blk_write && beat_buf == BUF_DATA1;

  // ------------------------------------------------------------------
  // MEMORIES
  // ------------------------------------------------------------------

  sram_64x256 u_filter_lo (
    .clk   (clk),
    .ce    (filter_lo_we || line_rd),
    .we    (filter_lo_we),
    .addr  (filter_lo_we ? blk_beat[6:1] : line_addr),
    .wdata (beat_data),
    .rdata (filter_lo_rdata)
  );

  sram_64x256 u_filter_hi (
    .clk   (clk),
    .ce    (filter_hi_we || line_rd),
    .we    (filter_hi_we),
    .addr  (filter_hi_we ? blk_beat[6:1] : line_addr),
    .wdata (beat_data),
    .rdata (filter_hi_rdata)
  );

  sram_256x128 u_index_ram (
    .clk   (clk),
    .ce    (index_we || (rd_en && rd_buf == BUF_INDEX)),
    .we    (index_we),
    .addr  (index_we ? word_addr : rd_addr),
    .wdata (half),
    .rdata (index_rdata)
  );

  sram_256x128 u_data_ram0 (
    .clk   (clk),
    .ce    (data_we[0] || (rd_en && rd_buf == BUF_DATA0)),
    .we    (data_we[0]),
    .addr  (data_we[0] ? word_addr : rd_addr),
    .wdata (half),
    .rdata (data0_rdata)
  );

  sram_256x128 u_data_ram1 (
    .clk   (clk),
    .ce    (data_we[1] || (rd_en && rd_buf == BUF_DATA1)),
    .we    (data_we[1]),
    .addr  (data_we[1] ? word_addr : rd_addr),
    .wdata (half),
    .rdata (data1_rdata)
  );

  // ------------------------------------------------------------------
  // FILTER, SEARCHER AND RESULT BUFFER
  // ------------------------------------------------------------------

  filter_unit u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (phase == PH_ACQUIRE && op_search),
    .key         (cur_cmd.lookup.key),
    .key_len     (cur_cmd.lookup.key_len),
    .line_rd     (line_rd),
    .line_addr   (line_addr),
    .line_data   ({filter_hi_rdata, filter_lo_rdata}),
    .done        (filter_done),
    .may_contain (may_contain)
  );

  block_searcher u_searcher (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .op_fill     (op_fill),
    .op_search   (op_search),
    .op_abort    (op_abort),
    .op_buf      (op_buf),
    .op_size     (op_size),
    .target_key  (cur_cmd.lookup.key),
    .target_len  (cur_cmd.lookup.key_len),
    .value_go    (result_free),
    .value_room  (result_room),
    .busy        (search_busy),
    .done        (search_done),
    .status      (search_status),
    .handle      (search_handle),
    .value_len   (search_value_len),
    .value_align (search_value_align),
    .value_busy  (search_streaming),
    .rd_en       (rd_en),
    .rd_buf      (rd_buf),
    .rd_addr     (rd_addr),
    .index_rdata (index_rdata),
    .data0_rdata (data0_rdata),
    .data1_rdata (data1_rdata),
    .val_read    (val_read),
    .val_valid   (val_valid),
    .val_last    (val_last),
    .val_wrap    (val_wrap),
    .val_data    (val_data)
  );

  value_reader #(.LANE_ID(LANE_ID)) u_value_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .word_read     (val_read),
    .word_valid    (val_valid),
    .word_last     (val_last),
    .word_wrap     (val_wrap),
    .word_data     (val_data),
    .word_len      (search_value_len),
    .word_align    (search_value_align),
    .word_room     (result_room),
    .header_load   (header_write),
    .header_tag    (cur_cmd.lookup.tag),
    .header_status (final_status),
    .header_len    ((final_status == ST_FOUND) ? search_value_len : 12'd0),
    .header_hold   (hold),
    .free          (result_free),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_keep      (res_keep),
    .res_last      (res_last)
  );

  // STICKY EVENTS
  always_comb begin
    sticky_event                     = '0;
    sticky_event[STICKY_BLOCK_ERROR] = blk_fail;
    sticky_event[STICKY_CORRUPT]     = header_write && final_status == ST_CORRUPT_BLOCK;
  end

endmodule

// Restart cache fill, restart search, entry scan and value reads over one lane's buffers.
module block_searcher
  import sst_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // operations, taken while busy is low
  input  logic         op_fill,          // build the restart cache of a written buffer
  input  logic         op_search,        // index: entry at or above the key; data: search, scan and value
  input  logic         op_abort,
  input  logic [1:0]   op_buf,           // BUF_INDEX, BUF_DATA0 or BUF_DATA1
  input  logic [12:0]  op_size,          // block size in bytes, held through a fill
  input  logic [127:0] target_key,       // zero beyond target_len, held through a search
  input  logic [4:0]   target_len,
  input  logic         value_go,         // result buffer empty
  input  logic         value_room,       // result buffer takes the next word of a long value

  output logic         busy,
  output logic         done,             // one-cycle pulse
  output logic [3:0]   status,           // ST_FOUND, ST_NOT_FOUND or ST_CORRUPT_BLOCK
  output logic [55:0]  handle,           // value of the index entry found
  output logic [11:0]  value_len,
  output logic [3:0]   value_align,      // value offset within its first word
  output logic         value_busy,       // value words still to read after done

  // buffer reads
  output logic         rd_en,
  output logic [1:0]   rd_buf,
  output logic [7:0]   rd_addr,
  input  logic [127:0] index_rdata,
  input  logic [127:0] data0_rdata,
  input  logic [127:0] data1_rdata,

  // value words, rotated right by the value's alignment
  output logic         val_read,         // a value word is read, to arrive in the next cycle
  output logic         val_valid,
  output logic         val_last,
  output logic [15:0]  val_wrap,         // bit k: k plus the value's alignment reaches 16
  output logic [127:0] val_data
);

  localparam int INDEX_SLOTS = 40;       // a legal index partition has at most 314 restarts
  localparam int DATA_SLOTS  = 8;
  localparam int GROUPS      = 4;        // 4-byte groups of a word, each with its own selects

  typedef enum logic [3:0] {
    MODE_IDLE,
    MODE_TRAILER,
    MODE_CHECK,
    MODE_CACHE,
    MODE_FIRST,                          // first tested offset of the filled buffer
    MODE_SEARCH,
    MODE_SCAN,
    MODE_STOP,                           // scan outcome registered
    MODE_VALUE
  } mode_t;

  typedef enum logic [1:0] {
    KIND_ENTRY,
    KIND_VALUE,
    KIND_RESTART,
    KIND_CACHE
  } kind_t;

  // where a tested restart's offset comes from
  localparam logic [1:0] SRC_CACHE = 2'd0;
  localparam logic [1:0] SRC_WORD  = 2'd1;     // held restart array word
  localparam logic [1:0] SRC_READ  = 2'd2;     // restart array word read first

  function automatic logic [3:0] top_bit(input logic [10:0] value);
    top_bit = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (value[i]) begin
        top_bit = 4'(i);
      end
    end
  endfunction

  // offsets beyond 4095 are clamped, so that the end-of-entries check rejects them
  function automatic logic [11:0] clamp_offset(input logic [15:0] value);
    clamp_offset = (value[15:12] != 4'd0) ? 12'hfff : value[11:0];
  endfunction

  mode_t        mode;
  logic [1:0]   active_buf;
  logic [GROUPS-1:0][2:0] active_read;   // one-hot: index, data 0, data 1
  logic         index_search;

  // BUFFER DESCRIPTIONS
  logic [2:0][10:0] meta_count;
  logic [2:0][11:0] meta_end;
  logic [2:0][7:0]  meta_array;          // first word of the restart array
  logic [2:0]       meta_bad;
  logic [1:0]       meta_slot;
  logic [1:0]       op_slot;
  logic [10:0]      count;
  logic [11:0]      entries_end;
  logic [7:0]       array_word;
  logic [7:0]       slots;

  // READ SEQUENCER
  logic [7:0]   seq_addr;
  logic [8:0]   seq_count;
  logic [2:0]   seq_index;
  logic [3:0]   seq_align;
  logic [11:0]  seq_offset;
  kind_t        seq_kind;
  logic         seq_hold;
  logic         seq_issue;

  // a group of reads that starts in this cycle
  logic         now_start;
  logic [7:0]   now_addr;
  logic [8:0]   now_count;
  logic [3:0]   now_align;
  logic [11:0]  now_offset;
  kind_t        now_kind;

  // a group of reads that starts from the sequencer in the next cycle
  logic         queue_start;
  logic [7:0]   queue_addr;
  logic [8:0]   queue_count;
  logic [3:0]   queue_align;
  logic [11:0]  queue_offset;
  kind_t        queue_kind;

  logic         issue;
  logic [7:0]   issue_addr;
  logic [2:0]   issue_index;
  logic [3:0]   issue_align;
  logic [11:0]  issue_offset;
  kind_t        issue_kind;
  logic         issue_last;

  // ARRIVING WORD
  logic         arrive_valid;
  logic [2:0]   arrive_index;
  logic [3:0]   arrive_align;
  logic [11:0]  arrive_offset;
  kind_t        arrive_kind;
  logic         arrive_last;
  logic [GROUPS-1:0][3:0] arrive_fine;   // one-hot alignment bits 1:0
  logic [GROUPS-1:0][3:0] arrive_coarse; // one-hot alignment bits 3:2
  logic [15:0]  arrive_wrap;             // bit k: k plus the alignment reaches 16
  logic [127:0] word;
  logic [127:0] fine;
  logic [127:0] rotated;
  logic         arrive_entry;
  logic         arrive_value;
  logic         arrive_restart;
  logic         arrive_cache;

  // ENTRY REGISTER
  // Bytes 0 to 25 from the entry's offset: header, key delta and, for an index
  // entry, the handle. Each byte is written by the word that holds it.
  logic [25:0][7:0] entry_q;
  logic [25:0][7:0] entry_d;
  logic [25:0]      entry_pick;
  logic             entry_clk;
  logic [7:0]       head_unshared;
  logic             head_wide;           // value length is a two-byte varint
  logic [13:0]      head_length;         // value length
  logic [11:0]      stop_base;           // first byte after the header
  logic [11:0]      entry_stop;          // first byte after the entry
  logic             head_now;
  logic             scan_extend;         // an entry at byte 13 with a wide header needs a third word
  logic [183:0]     entry_tail;

  // REBUILD REGISTER
  logic [127:0] key_q;
  logic [4:0]   key_len_q;
  logic         key_bad_q;
  logic [11:0]  key_value_q;             // value offset
  logic [11:0]  key_vlen_q;
  logic         key_clk;
  logic         key_load;
  logic         restart_entry;
  logic [7:0]   shared_used;
  logic [8:0]   rebuild_len;
  logic         rebuild_wide;            // key delta starts at byte 4
  logic         late_header;             // search step at byte 14 or 15: value length arrives with the key
  logic [3:0]   shift;
  logic         take_next;               // restart entry with a wide header, delta moved down a byte
  logic [127:0] delta;
  logic [127:0] delta_next;
  logic [127:0] placed;
  logic [127:0] rebuild;
  logic         entry_wide;
  logic [13:0]  entry_length;
  logic         entry_bad;
  logic [14:0]  entry_end;
  logic [8:0]   entry_key_len;
  logic [15:0]  room;                    // bytes of header tail and value left before the interval ends
  logic [15:0]  room_left;               // the same after a two-byte value length

  // COMPARE
  logic [23:0]  late_bytes;
  logic         late_13;
  logic         late_14;
  logic         late_15;
  logic         key_lt;
  logic         key_eq;
  logic         test_lt;
  logic         test_eq;
  logic         search_load;

  // RESTART SEARCH
  logic         step_q;                  // a step was decided last cycle
  logic         keep_q;
  logic         bad_q;
  logic         first_q;                 // no restart tested yet
  logic         zero_q;                  // the step decided tested restart 0
  logic [2:0]   stage_q;                 // option stage 2, then stage 3 for each outcome
  logic [11:0]  tested;                  // offset of the restart under test
  logic [11:0]  low_offset;              // last restart kept
  logic [11:0]  high_offset;             // last restart rejected, or the end of entries
  logic         test_now;
  logic         sel_step;
  logic         sel_bad;
  logic         sel_index_end;
  logic [10:0]  sel_answer;              // index entry found, if below the count
  logic         sel_scan;
  logic         sel_read;
  logic         sel_test;
  logic [11:0]  scan_offset;

  logic [1:0][10:0] option_cur;
  logic [1:0][3:0]  option_bit;
  logic [1:0]       option_done;
  logic [1:0]       option_zero;         // the step tests restart 0
  logic [1:0][10:0] option_restart;
  logic [1:0][1:0] option_source;
  logic [1:0][11:0] option_offset;
  logic [1:0][7:0]  option_word;
  logic [1:0][10:0] next_cur;
  logic [1:0][3:0]  next_bit;
  logic [1:0]       next_done;
  logic [1:0]       next_zero;
  logic [1:0][10:0] next_restart;
  logic [1:0][1:0] next_source;
  logic [1:0][7:0]  next_word;

  logic [10:0]  sel_cur;
  logic [3:0]   sel_bit;
  logic         sel_done;
  logic         sel_zero;
  logic [10:0]  sel_restart;
  logic [1:0]   sel_source;
  logic [11:0]  sel_offset;
  logic [7:0]   sel_word;

  // first test of each buffer, worked out at the end of its fill
  logic [3:0]       start_bit;
  logic [10:0]      start_restart;
  logic [1:0]       start_source;
  logic [2:0][3:0]  first_bit;
  logic [2:0][1:0] first_source;
  logic [2:0][11:0] first_offset;
  logic [2:0][7:0]  first_word;
  logic [2:0]       first_single;        // a single restart, so no step
  logic [11:0]      zero_offset;

  // cache read port, shared by both outcomes and the fill
  logic [10:0]  lookup_restart;
  logic [1:0]   lookup_source;
  logic [11:0]  lookup_offset;
  logic [11:0]  index_offset;
  logic [11:0]  data0_offset;
  logic [11:0]  data1_offset;

  // held restart word, offsets of restarts 8k to 8k+7
  logic [7:0][11:0] restart_q;
  logic [7:0]       restart_k;
  logic             restart_valid;
  logic [2:0]       restart_pick;
  logic             restart_clk;
  logic [11:0]      live_offset;

  // restart caches, offsets of restarts 8k
  logic [INDEX_SLOTS-1:0][11:0] index_slots;
  logic [DATA_SLOTS-1:0][11:0]  data0_slots;
  logic [DATA_SLOTS-1:0][11:0]  data1_slots;
  logic         index_slots_clk;
  logic         data0_slots_clk;
  logic         data1_slots_clk;

  // SCAN
  logic         scan_first;              // restart entry not yet in the rebuild register
  logic         pending;                 // an entry is being read and not yet rebuilt
  logic         no_more;                 // the entry after the pending one is beyond the interval
  logic         scan_live;
  logic         scan_ready;
  logic         advance;
  logic         stop_bad;
  logic         stop_key;
  logic         stop_end;
  logic         scan_stop;
  logic [3:0]   stop_status_q;
  logic         value_start;
  logic [8:0]   value_words;
  logic         value_long;
  logic         header_pending;          // done not yet given for the value being read

  // FILL
  logic [15:0]  trailer_end;
  logic [15:0]  trailer_count;
  logic [16:0]  trailer_round;
  logic [17:0]  trailer_size;
  logic         trailer_bad;
  logic [11:0]  trailer_at;

  // RESULT
  logic         done_q;
  logic [3:0]   status_q;
  logic [55:0]  handle_q;
  logic         handle_clk;
  logic         handle_load;
  logic         finish;
  logic [3:0]   finish_status;

  // ------------------------------------------------------------------
  // BUFFER SELECT
  // ------------------------------------------------------------------

  assign meta_slot   = active_buf - 2'd1;
  assign op_slot     = op_buf - 2'd1;
  assign count       = meta_count[meta_slot];
  assign entries_end = meta_end[meta_slot];
  assign array_word  = meta_array[meta_slot];
  assign slots       = (active_buf == BUF_INDEX) ? 8'(INDEX_SLOTS) : 8'(DATA_SLOTS);

  // READ MUX AND ROTATION
  // The words arrive late from the memories, so every select here is a one-hot register,
  // set up when the read is issued, with a copy for each group of four output bytes.
  for (genvar k = 0; k < 16; k++) begin : gen_rotate
    assign word[8*k +: 8] = (active_read[k/4][0] ? index_rdata[8*k +: 8] : 8'd0) |
                            (active_read[k/4][1] ? data0_rdata[8*k +: 8] : 8'd0) |
                            (active_read[k/4][2] ? data1_rdata[8*k +: 8] : 8'd0);

    assign fine[8*k +: 8] = (arrive_fine[k/4][0] ? word[8*k +: 8] : 8'd0) |
                            (arrive_fine[k/4][1] ? word[8*((k + 1) % 16) +: 8] : 8'd0) |
                            (arrive_fine[k/4][2] ? word[8*((k + 2) % 16) +: 8] : 8'd0) |
                            (arrive_fine[k/4][3] ? word[8*((k + 3) % 16) +: 8] : 8'd0);

    assign rotated[8*k +: 8] = (arrive_coarse[k/4][0] ? fine[8*k +: 8] : 8'd0) |
                               (arrive_coarse[k/4][1] ? fine[8*((k + 4) % 16) +: 8] : 8'd0) |
                               (arrive_coarse[k/4][2] ? fine[8*((k + 8) % 16) +: 8] : 8'd0) |
                               (arrive_coarse[k/4][3] ? fine[8*((k + 12) % 16) +: 8] : 8'd0);
  end

  // Synthesis would merge the equal copies, so the block is marked to keep them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (mode == MODE_IDLE && (op_fill || op_search)) begin
      active_read <= {GROUPS{3'(4'd1 << (op_buf - 2'd1))}};
    end
    arrive_fine   <= {GROUPS{4'(4'd1 << issue_align[1:0])}};
    arrive_coarse <= {GROUPS{4'(4'd1 << issue_align[3:2])}};
  end

  assign arrive_entry   = arrive_valid && arrive_kind == KIND_ENTRY;
  assign arrive_value   = arrive_valid && arrive_kind == KIND_VALUE;
  assign arrive_restart = arrive_valid && arrive_kind == KIND_RESTART && mode == MODE_SEARCH;
  assign arrive_cache   = arrive_valid && arrive_kind == KIND_CACHE && mode == MODE_CACHE;
  assign live_offset    = clamp_offset(word[16*restart_pick +: 16]);

  // ------------------------------------------------------------------
  // ENTRY REGISTER
  // ------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < 26; j++) begin
      entry_pick[j] = arrive_entry && arrive_index == 3'(j / 16) + 3'(arrive_wrap[j % 16]);
      entry_d[j]    = entry_pick[j] ? rotated[8*(j%16) +: 8] : entry_q[j];
    end
  end

  clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (arrive_entry),
    .test_en (test_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_q <= entry_d;
  end

  // value length varint, one or two bytes
  assign head_unshared = entry_d[1];
  assign head_wide     = entry_d[2][7];
  assign head_length   = head_wide ? {entry_d[3][6:0], entry_d[2][6:0]} : {7'd0, entry_d[2][6:0]};

  // The header's own length is a late select between two early sums, so that
  // the arriving bytes meet no more adder inputs than with a one-byte length.
  assign stop_base  = head_wide ? arrive_offset + 12'd4 : arrive_offset + 12'd3;
  assign entry_stop = stop_base + 12'(head_unshared) + head_length[11:0];

  // The next entry is beyond the interval when its offset reaches the next
  // restart. Only the header's lengths are left for the cycle they arrive.
  assign room      = 16'(high_offset) - 16'(arrive_offset) - 16'd3;
  assign room_left = head_wide ? room - 16'd1 : room;

  // The header is complete with word 0 unless it starts at byte 14 or 15, or at
  // byte 13 with a two-byte value length.
  assign head_now = arrive_entry &&
                    ((arrive_index == 3'd0 && (arrive_align <= 4'd12 || (arrive_align == 4'd13 && !head_wide))) ||
                     (arrive_index == 3'd1 && (arrive_align >= 4'd14 || (arrive_align == 4'd13 && head_wide))));

  // A scan entry at byte 13 is read as two words. A two-byte value length found
  // in its first word adds a third, so that a 16-byte key delta is complete.
  assign scan_extend = mode == MODE_SCAN && arrive_entry && arrive_index == 3'd0 && arrive_align == 4'd13 && head_wide;

  // ------------------------------------------------------------------
  // KEY REBUILD
  // ------------------------------------------------------------------

  // A shared length above the previous key's length takes that key's zero
  // bytes, so its outcome is defined without a check.
  assign restart_entry = mode == MODE_SEARCH || scan_first;
  assign shared_used   = restart_entry ? 8'd0 : entry_q[0];
  assign rebuild_len   = 9'(shared_used) + 9'(head_unshared);

  // A two-byte value length moves the key delta up a byte. The shift then takes
  // one byte less, and a restart entry, which is not shifted, takes the delta
  // from byte 4 instead. Both selects come from the registered header to keep
  // them off the arriving word's path, except in a search step at byte 14 or
  // 15, whose value length arrives in the word that holds its key. Such a step
  // loads a restart entry, which is never shifted, so only the choice between
  // byte 3 and byte 4 waits for the arriving length.
  assign late_header  = mode == MODE_SEARCH && arrive_index == 3'd1 && arrive_align >= 4'd14;
  assign rebuild_wide = entry_q[2][7] && !late_header;
  assign shift        = shared_used[3:0] - 4'(rebuild_wide);
  assign take_next    = late_header ? entry_d[2][7] : (rebuild_wide && shared_used == 8'd0);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      delta[8*i +: 8]      = entry_d[3+i];
      delta_next[8*i +: 8] = entry_d[4+i];
    end
  end

  assign placed = delta << (8 * shift);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic previous_byte;
      logic new_byte;

      previous_byte     = 9'(i) < 9'(shared_used);
      new_byte          = !previous_byte && 9'(i) < rebuild_len;
      rebuild[8*i +: 8] = ({8{previous_byte}} & key_q[8*i +: 8]) |
                          ({8{new_byte && !take_next}} & placed[8*i +: 8]) |
                          ({8{new_byte && take_next}} & delta_next[8*i +: 8]);
    end
  end

  // CORRUPT ENTRY
  // The checks read the registered header only. A search acts on them a
  // cycle after its compare, and in the scan the header is always in the
  // register by the time the key is rebuilt.
  assign entry_wide    = entry_q[2][7];
  assign entry_length  = entry_wide ? {entry_q[3][6:0], entry_q[2][6:0]} : {7'd0, entry_q[2][6:0]};
  assign entry_end     = 15'(arrive_offset) + 15'd3 + 15'(entry_wide) + 15'(entry_q[1]) + 15'(entry_length);
  assign entry_key_len = 9'(shared_used) + 9'(entry_q[1]);
  assign entry_bad     = entry_key_len == 9'd0 ||
                         entry_key_len > 9'd16 ||
                         (entry_wide && entry_q[3][7]) ||
                         entry_end > 15'(entries_end) ||
                         (restart_entry && entry_q[0] != 8'd0) ||
                         (index_search && entry_q[2] != 8'd7);

  // ------------------------------------------------------------------
  // COMPARE AND ADVANCE
  // ------------------------------------------------------------------

  // A search step compares in the cycle its third word arrives. Key byte k of
  // an entry at byte a with an h-byte header lies in that word when
  // a + h + k >= 32, which is bytes 13 to 15 at most (byte 15 at byte 15 with a
  // two-byte value length). Those bytes are taken from the word directly, at
  // entry byte h + k. The header is in the register by then, so the selects
  // are registered. That order is a second output of the compare, and the
  // scan's advance never sees the arriving word.
  assign test_now = mode == MODE_SEARCH && arrive_entry && arrive_index == 3'd2;
  assign late_13  = test_now && arrive_align == 4'd15 && entry_q[2][7] && entry_q[1] >= 8'd14;
  assign late_14  = test_now && (arrive_align == 4'd15 || (arrive_align == 4'd14 && entry_q[2][7])) &&
                    entry_q[1] >= 8'd15;
  assign late_15  = test_now && (arrive_align >= 4'd14 || (arrive_align == 4'd13 && entry_q[2][7])) &&
                    entry_q[1] >= 8'd16;

  assign late_bytes[7:0]   = late_13 ? entry_d[17] : key_q[111:104];
  assign late_bytes[15:8]  = late_14 ? (entry_q[2][7] ? entry_d[18] : entry_d[17]) : key_q[119:112];
  assign late_bytes[23:16] = late_15 ? (entry_q[2][7] ? entry_d[19] : entry_d[18]) : key_q[127:120];

  key_compare u_key_compare (
    .a_key     (key_q),
    .a_len     (key_len_q),
    .a_late    (late_bytes),
    .b_key     (target_key),
    .b_len     (target_len),
    .a_lt_b    (key_lt),
    .a_eq_b    (key_eq),
    .late_lt_b (test_lt),
    .late_eq_b (test_eq),
    .byte_eq   ()
  );

  assign scan_ready = mode == MODE_SCAN && arrive_entry && arrive_last;
  assign scan_live  = mode == MODE_SCAN && !scan_first;

  // The scan loop. The compare of the rebuilt key decides in its own cycle
  // whether the next entry is rebuilt into the register.
  assign advance     = scan_ready && (scan_first || (key_lt && !key_bad_q));
  assign search_load = mode == MODE_SEARCH && arrive_entry && arrive_index == 3'd1;
  assign key_load    = advance || search_load;

  assign stop_bad  = scan_live && key_bad_q;
  assign stop_key  = scan_live && !key_bad_q && !key_lt;
  assign stop_end  = scan_live && !key_bad_q && key_lt && no_more && !pending;
  assign scan_stop = stop_bad || stop_key || stop_end;

  clock_gate u_key_gate (
    .clk     (clk),
    .enable  (key_load),
    .test_en (test_en),
    .gclk    (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_q       <= rebuild;
    key_len_q   <= rebuild_len[4:0];
    key_bad_q   <= entry_bad;
    key_value_q <= stop_base + 12'(head_unshared);
    key_vlen_q  <= head_length[11:0];
  end

  // ------------------------------------------------------------------
  // RESTART SEARCH
  // ------------------------------------------------------------------

  // With restart cur taken to be at or below the key (below, in an index
  // partition), the step for bit j tests restart cur + 2^j if it exists and
  // moves cur there if it is. An index search that moved nowhere tests
  // restart 0 last. Both outcomes of a step are worked out in three stages
  // while its words are read, so that the compare only selects one of them.
  assign sel_step = mode == MODE_SEARCH && step_q;

  always_comb begin
    sel_cur     = option_cur[keep_q];
    sel_bit     = option_bit[keep_q];
    sel_done    = option_done[keep_q];
    sel_zero    = option_zero[keep_q];
    sel_restart = option_restart[keep_q];
    sel_source  = option_source[keep_q];
    sel_offset  = option_offset[keep_q];
    sel_word    = option_word[keep_q];
  end

  assign sel_bad       = sel_step && !first_q && bad_q;
  assign sel_index_end = sel_step && !sel_bad && sel_done && index_search;
  assign sel_answer    = zero_q ? 11'(keep_q) : sel_cur + 11'd1;
  assign sel_scan      = sel_step && !sel_bad && sel_done && !index_search;
  assign sel_read      = sel_step && !sel_bad && !sel_done && sel_source == SRC_READ;
  assign sel_test      = sel_step && !sel_bad && !sel_done && sel_source != SRC_READ;
  assign scan_offset   = keep_q ? tested : low_offset;

  // stage 1, as the step starts: reject keeps cur, keep adds 2^j
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      logic [10:0] remaining;
      logic [3:0]  remaining_bit;
      logic        walk_end;

      next_cur[x]   = (x == 1) ? (sel_cur | 11'(12'd1 << sel_bit)) : sel_cur;
      remaining     = count - 11'd1 - next_cur[x];
      remaining_bit = top_bit(remaining);
      walk_end      = sel_bit == 4'd0 || remaining == 11'd0;
      next_zero[x]  = !sel_zero && walk_end && index_search && next_cur[x] == 11'd0;
      next_done[x]  = sel_zero || (walk_end && !next_zero[x]);
      next_bit[x]   = (remaining_bit < sel_bit - 4'd1) ? remaining_bit : sel_bit - 4'd1;
    end
  end

  // stage 2: the next restart to test and where its offset is
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      logic [10:0] restart;

      restart         = option_zero[x] ? 11'd0 : (option_cur[x] | 11'(12'd1 << option_bit[x]));
      next_restart[x] = restart;
      if (restart_valid && restart[10:3] == restart_k) begin
        next_source[x] = SRC_WORD;
      end else if (restart[2:0] == 3'd0 && restart[10:3] < slots) begin
        next_source[x] = SRC_CACHE;
      end else begin
        next_source[x] = SRC_READ;
      end
    end
  end

  // stage 3: the restart array word each outcome would read first, and the
  // offsets themselves, which share one cache read port over two cycles
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      logic [7:0] restart_word;

      restart_word = 8'(option_restart[x] >> 3);
      next_word[x] = array_word + restart_word;
    end
  end

  // first test of a filled buffer: restart 2^j for the top bit j of the count less one
  always_comb begin
    start_bit     = top_bit(count - 11'd1);
    start_restart = (count == 11'd1) ? 11'd0 : 11'(12'd1 << start_bit);
    if (start_restart[2:0] == 3'd0 && start_restart[10:3] < slots) begin
      start_source = SRC_CACHE;
    end else begin
      start_source = SRC_READ;
    end
  end

  always_comb begin
    if (mode == MODE_FIRST) begin
      lookup_restart = start_restart;
      lookup_source  = SRC_CACHE;
    end else begin
      lookup_restart = option_restart[stage_q[2]];
      lookup_source  = option_source[stage_q[2]];
    end

    index_offset = 12'd0;
    data0_offset = 12'd0;
    data1_offset = 12'd0;
    for (int k = 0; k < INDEX_SLOTS; k++) begin
      if (lookup_restart[10:3] == 8'(k)) begin
        index_offset = index_offset | index_slots[k];
      end
    end
    for (int k = 0; k < DATA_SLOTS; k++) begin
      if (lookup_restart[10:3] == 8'(k)) begin
        data0_offset = data0_offset | data0_slots[k];
        data1_offset = data1_offset | data1_slots[k];
      end
    end

    if (lookup_source == SRC_WORD) begin
      lookup_offset = restart_q[lookup_restart[2:0]];
    end else begin
      lookup_offset = ({12{active_read[0][0]}} & index_offset) |
                      ({12{active_read[0][1]}} & data0_offset) |
                      ({12{active_read[0][2]}} & data1_offset);
    end
  end

  // restart 0 starts the scan when no restart is kept
  always_comb begin
    case (op_buf)
      BUF_INDEX: zero_offset = index_slots[0];
      BUF_DATA0: zero_offset = data0_slots[0];
      default:   zero_offset = data1_slots[0];
    endcase
  end

  // options of the next step
  always_ff @(posedge clk) begin
    if (mode == MODE_IDLE && op_search) begin
      option_cur[0]     <= 11'd0;
      option_bit[0]     <= first_bit[op_slot];
      option_done[0]    <= first_single[op_slot] && op_buf != BUF_INDEX;
      option_zero[0]    <= first_single[op_slot] && op_buf == BUF_INDEX;
      option_restart[0] <= first_single[op_slot] ? 11'd0 : 11'(12'd1 << first_bit[op_slot]);
      option_source[0]  <= first_source[op_slot];
      option_offset[0]  <= first_offset[op_slot];
      option_word[0]    <= first_word[op_slot];
    end

    if (sel_step) begin
      option_cur  <= next_cur;
      option_bit  <= next_bit;
      option_done <= next_done;
      option_zero <= next_zero;
    end

    if (stage_q[0] && mode == MODE_SEARCH) begin
      option_restart <= next_restart;
      option_source  <= next_source;
    end

    if (stage_q[1] && mode == MODE_SEARCH) begin
      option_offset[0] <= lookup_offset;
      option_word      <= next_word;
    end

    if (stage_q[2] && mode == MODE_SEARCH) begin
      option_offset[1] <= lookup_offset;
    end
  end

  // held restart word
  clock_gate u_restart_gate (
    .clk     (clk),
    .enable  (arrive_restart),
    .test_en (test_en),
    .gclk    (restart_clk)
  );

  always_ff @(posedge restart_clk) begin
    for (int i = 0; i < 8; i++) begin
      restart_q[i] <= clamp_offset(word[16*i +: 16]);
    end
  end

  // index handle, taken from each rejected entry
  always_comb begin
    for (int i = 0; i < 23; i++) begin
      entry_tail[8*i +: 8] = entry_q[3+i];
    end
  end

  assign handle_load = sel_step && index_search && !first_q && !keep_q;

  clock_gate u_handle_gate (
    .clk     (clk),
    .enable  (handle_load),
    .test_en (test_en),
    .gclk    (handle_clk)
  );

  always_ff @(posedge handle_clk) begin
    handle_q <= 56'(entry_tail >> (8 * entry_q[1][4:0]));
  end

  // ------------------------------------------------------------------
  // FILL
  // ------------------------------------------------------------------

  // The trailer is read as a 4-byte entry through the entry register.
  assign trailer_at    = 12'(op_size - 13'd4);
  assign trailer_end   = {entry_q[1], entry_q[0]};
  assign trailer_count = {entry_q[3], entry_q[2]};
  assign trailer_round = (17'(trailer_end) + 17'd15) & 17'h1fff0;
  assign trailer_size  = 18'(trailer_round) + 18'({trailer_count, 1'b0}) + 18'd4;
  assign trailer_bad   = trailer_count == 16'd0 || trailer_size != 18'(op_size);

  clock_gate u_index_slots_gate (
    .clk     (clk),
    .enable  (arrive_cache && active_buf == BUF_INDEX),
    .test_en (test_en),
    .gclk    (index_slots_clk)
  );

  clock_gate u_data0_slots_gate (
    .clk     (clk),
    .enable  (arrive_cache && active_buf == BUF_DATA0),
    .test_en (test_en),
    .gclk    (data0_slots_clk)
  );

  clock_gate u_data1_slots_gate (
    .clk     (clk),
    .enable  (arrive_cache && active_buf == BUF_DATA1),
    .test_en (test_en),
    .gclk    (data1_slots_clk)
  );

  // the caches fill as shift registers, one restart array word a cycle
  always_ff @(posedge index_slots_clk) begin
    index_slots <= {clamp_offset(word[15:0]), index_slots[INDEX_SLOTS-1:1]};
  end

  always_ff @(posedge data0_slots_clk) begin
    data0_slots <= {clamp_offset(word[15:0]), data0_slots[DATA_SLOTS-1:1]};
  end

  always_ff @(posedge data1_slots_clk) begin
    data1_slots <= {clamp_offset(word[15:0]), data1_slots[DATA_SLOTS-1:1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_bad <= '1;
    end else if (mode == MODE_CHECK) begin
      meta_count[meta_slot] <= trailer_count[10:0];
      meta_end[meta_slot]   <= trailer_end[11:0];
      meta_array[meta_slot] <= trailer_round[11:4];
      meta_bad[meta_slot]   <= trailer_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (mode == MODE_FIRST) begin
      first_bit[meta_slot]    <= start_bit;
      first_source[meta_slot] <= start_source;
      first_offset[meta_slot] <= lookup_offset;
      first_word[meta_slot]   <= array_word + start_restart[10:3];
      first_single[meta_slot] <= count == 11'd1;
    end
  end

  // ------------------------------------------------------------------
  // READ ISSUE
  // ------------------------------------------------------------------

  assign value_words = 9'((13'(key_value_q[3:0]) + 13'(key_vlen_q) + 13'd15) >> 4);
  assign value_start = mode == MODE_STOP && stop_status_q == ST_FOUND && key_vlen_q != 12'd0;
  assign value_long  = key_vlen_q > 12'd64;

  always_comb begin
    now_start  = 1'b1;
    now_addr   = 8'd0;
    now_count  = 9'd3;
    now_align  = 4'd0;
    now_offset = 12'd0;
    now_kind   = KIND_ENTRY;

    if (sel_read) begin
      now_addr  = sel_word;
      now_count = 9'd1;
      now_kind  = KIND_RESTART;
    end else if (sel_test) begin
      now_addr   = sel_offset[11:4];
      now_align  = sel_offset[3:0];
      now_offset = sel_offset;
    end else if (sel_scan) begin
      now_addr   = scan_offset[11:4];
      now_count  = (scan_offset[3:0] >= 4'd14) ? 9'd3 : 9'd2;
      now_align  = scan_offset[3:0];
      now_offset = scan_offset;
    end else if (arrive_restart) begin
      // the restart word's offset addresses the entry in the cycle it arrives
      now_addr   = live_offset[11:4];
      now_align  = live_offset[3:0];
      now_offset = live_offset;
    end else begin
      now_start = 1'b0;
    end
  end

  always_comb begin
    queue_start  = 1'b1;
    queue_addr   = 8'd0;
    queue_count  = 9'd2;
    queue_align  = 4'd0;
    queue_offset = 12'd0;
    queue_kind   = KIND_ENTRY;

    if (mode == MODE_IDLE && op_fill) begin
      queue_addr   = trailer_at[11:4];
      queue_align  = trailer_at[3:0];
      queue_offset = trailer_at;
    end else if (mode == MODE_CHECK && !trailer_bad) begin
      queue_addr  = trailer_round[11:4];
      queue_count = 9'(slots);
      queue_kind  = KIND_CACHE;
    end else if (value_start) begin
      queue_addr  = key_value_q[11:4];
      queue_count = value_words;
      queue_align = key_value_q[3:0];
      queue_kind  = KIND_VALUE;
    end else if (mode == MODE_SCAN && head_now) begin
      queue_addr   = entry_stop[11:4];
      queue_count  = (entry_stop[3:0] >= 4'd14) ? 9'd3 : 9'd2;
      queue_align  = entry_stop[3:0];
      queue_offset = entry_stop;
    end else begin
      queue_start = 1'b0;
    end
  end

  // Value words before the header wait for an empty result buffer, and the later
  // words of a long value for room as its beats leave. An entry read of the scan
  // waits for its offset to be known inside the interval.
  assign seq_hold  = (seq_kind == KIND_VALUE && !(header_pending ? value_go : value_room)) ||
                     (mode == MODE_SCAN && seq_kind == KIND_ENTRY && seq_index == 3'd0 && no_more);
  assign seq_issue = seq_count != 9'd0 && !seq_hold && !op_abort;

  always_comb begin
    if (now_start) begin
      issue        = 1'b1;
      issue_addr   = now_addr;
      issue_index  = 3'd0;
      issue_align  = now_align;
      issue_offset = now_offset;
      issue_kind   = now_kind;
      issue_last   = now_count == 9'd1;
    end else begin
      issue        = seq_issue;
      issue_addr   = seq_addr;
      issue_index  = seq_index;
      issue_align  = seq_align;
      issue_offset = seq_offset;
      issue_kind   = seq_kind;
      issue_last   = seq_count == 9'd1 && !scan_extend;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || op_abort) begin
      seq_count    <= 9'd0;
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= issue;

      if (now_start) begin
        seq_count <= now_count - 9'd1;
      end else if (queue_start) begin
        seq_count <= queue_count;
      end else if (mode == MODE_STOP || (mode == MODE_SCAN && seq_hold)) begin
        seq_count <= 9'd0;
      end else if (seq_issue) begin
        seq_count <= seq_count - 9'(!scan_extend);
      end
    end
  end

  // read fields, kept out of the reset so that it does not gate their enables
  always_ff @(posedge clk) begin
    if (now_start) begin
      seq_addr   <= now_addr + 8'd1;
      seq_index  <= 3'd1;
      seq_align  <= now_align;
      seq_offset <= now_offset;
      seq_kind   <= now_kind;
    end else if (queue_start) begin
      seq_addr   <= queue_addr;
      seq_index  <= 3'd0;
      seq_align  <= queue_align;
      seq_offset <= queue_offset;
      seq_kind   <= queue_kind;
    end else if (seq_issue && mode != MODE_STOP) begin
      seq_addr  <= seq_addr + 8'd1;
      seq_index <= seq_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    arrive_index  <= issue_index;
    arrive_align  <= issue_align;
    arrive_offset <= issue_offset;
    arrive_kind   <= issue_kind;
    arrive_last   <= issue_last;
    for (int k = 0; k < 16; k++) begin
      arrive_wrap[k] <= 5'(k) + 5'(issue_align) >= 5'd16;
    end
  end

  assign rd_en   = issue;
  assign rd_buf  = active_buf;
  assign rd_addr = issue_addr;

  // ------------------------------------------------------------------
  // CONTROL
  // ------------------------------------------------------------------

  always_comb begin
    finish        = 1'b0;
    finish_status = ST_NOT_FOUND;

    if (mode == MODE_IDLE && op_search && meta_bad[op_slot]) begin
      finish        = 1'b1;
      finish_status = ST_CORRUPT_BLOCK;
    end else if (mode == MODE_CHECK && trailer_bad) begin
      finish = 1'b1;
    end else if (mode == MODE_FIRST) begin
      finish = 1'b1;
    end else if (sel_bad) begin
      finish        = 1'b1;
      finish_status = ST_CORRUPT_BLOCK;
    end else if (sel_index_end) begin
      finish        = 1'b1;
      finish_status = (sel_answer >= count) ? ST_NOT_FOUND : ST_FOUND;
    end else if (mode == MODE_STOP && !value_start) begin
      finish        = 1'b1;
      finish_status = stop_status_q;
    end else if (mode == MODE_VALUE && header_pending && seq_issue &&
                 (seq_count == 9'd1 || (value_long && seq_index == 3'd3))) begin
      // Done rises with the last value word, or with the fourth word of a value
      // over 64 bytes, whose header must leave before its later words fit.
      finish        = 1'b1;
      finish_status = ST_FOUND;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || op_abort) begin
      mode           <= MODE_IDLE;
      step_q         <= 1'b0;
      stage_q        <= 3'd0;
      restart_valid  <= 1'b0;
      scan_first     <= 1'b0;
      pending        <= 1'b0;
      no_more        <= 1'b0;
      done_q         <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      done_q  <= finish;
      stage_q <= (mode == MODE_IDLE) ? 3'd0 : {stage_q[1:0], sel_step};

      if (finish) begin
        status_q <= finish_status;
      end

      case (mode)
        MODE_IDLE: begin
          if (op_fill) begin
            mode       <= MODE_TRAILER;
            active_buf <= op_buf;
          end else if (op_search) begin
            active_buf   <= op_buf;
            index_search <= op_buf == BUF_INDEX;
            if (!meta_bad[op_slot]) begin
              mode          <= MODE_SEARCH;
              step_q        <= 1'b1;
              keep_q        <= 1'b0;
              first_q       <= 1'b1;
              restart_valid <= 1'b0;
              low_offset    <= zero_offset;
              high_offset   <= meta_end[op_slot];
            end
          end
        end

        MODE_TRAILER: begin
          if (arrive_entry && arrive_last) begin
            mode <= MODE_CHECK;
          end
        end

        MODE_CHECK: begin
          if (trailer_bad) begin
            mode <= MODE_IDLE;
          end else begin
            mode <= MODE_CACHE;
          end
        end

        MODE_CACHE: begin
          if (arrive_cache && arrive_last) begin
            mode <= MODE_FIRST;
          end
        end

        MODE_FIRST: begin
          mode <= MODE_IDLE;
        end

        MODE_SEARCH: begin
          if (test_now) begin
            step_q <= 1'b1;
            keep_q <= index_search ? test_lt : (test_lt || test_eq);
          end else if (sel_step) begin
            step_q <= 1'b0;
          end

          if (test_now) begin
            bad_q <= entry_bad;
          end

          if (sel_step) begin
            first_q <= 1'b0;
            zero_q  <= sel_zero;
            if (!first_q && keep_q) begin
              low_offset <= tested;
            end
            if (!first_q && !keep_q) begin
              high_offset <= tested;
            end
          end

          if (sel_read) begin
            restart_valid <= 1'b1;
            restart_k     <= sel_restart[10:3];
            restart_pick  <= sel_restart[2:0];
          end

          if (sel_test) begin
            tested <= sel_offset;
          end

          if (arrive_restart) begin
            tested <= live_offset;
          end

          if (sel_scan) begin
            mode       <= MODE_SCAN;
            scan_first <= 1'b1;
            pending    <= 1'b1;
            no_more    <= 1'b0;
          end else if (finish) begin
            mode <= MODE_IDLE;
          end
        end

        MODE_SCAN: begin
          if (advance) begin
            scan_first <= 1'b0;
          end

          pending <= (issue && issue_kind == KIND_ENTRY && issue_index == 3'd0) || (pending && !advance);

          if (head_now) begin
            no_more <= $signed(16'(head_unshared) + 16'(head_length)) >= $signed(room_left);
          end

          // The outcome is registered before it steers the sequencer, so that
          // only the advance enable waits on the compare.
          if (scan_stop) begin
            mode <= MODE_STOP;
            if (stop_bad) begin
              stop_status_q <= ST_CORRUPT_BLOCK;
            end else if (stop_key && key_eq) begin
              stop_status_q <= ST_FOUND;
            end else begin
              stop_status_q <= ST_NOT_FOUND;
            end
          end
        end

        MODE_STOP: begin
          if (value_start) begin
            mode           <= MODE_VALUE;
            header_pending <= 1'b1;
          end else begin
            mode <= MODE_IDLE;
          end
        end

        MODE_VALUE: begin
          if (finish) begin
            header_pending <= 1'b0;
          end
          if (seq_issue && seq_count == 9'd1) begin
            mode <= MODE_IDLE;
          end
        end

        default: begin
          mode <= MODE_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // OUTPUTS
  // ------------------------------------------------------------------

  assign busy        = mode != MODE_IDLE;
  assign done        = done_q;
  assign status      = status_q;
  assign handle      = handle_q;
  assign value_len   = key_vlen_q;
  assign value_align = key_value_q[3:0];
  assign value_busy  = mode == MODE_VALUE;

  assign val_read  = issue && issue_kind == KIND_VALUE;
  assign val_valid = arrive_value;
  assign val_last  = arrive_last;
  assign val_wrap  = arrive_wrap;
  assign val_data  = rotated;

endmodule

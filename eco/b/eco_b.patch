diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=reset_core +seed=6",
       "+test=reset_fabric +seed=7",
       "+test=reset_both +seed=8",
-      "+test=dma +seed=9",
+      "+test=dma +seed=9 +also=shared",
       "+test=review +seed=10",
       "+test=long_values +seed=11"
     ]
diff -ruN a/rtl/block_searcher.sv b/rtl/block_searcher.sv
--- a/rtl/block_searcher.sv
+++ b/rtl/block_searcher.sv
@@ -20,6 +20,7 @@
   output logic         busy,
   output logic         done,             // one-cycle pulse
   output logic [3:0]   status,           // ST_FOUND, ST_NOT_FOUND or ST_CORRUPT_BLOCK
+  output logic         status_shared,    // the corrupt entry's shared length is beyond the previous key
   output logic [55:0]  handle,           // value of the index entry found
   output logic [11:0]  value_len,
   output logic [3:0]   value_align,      // value offset within its first word
@@ -172,6 +173,7 @@
   logic [127:0] key_q;
   logic [4:0]   key_len_q;
   logic         key_bad_q;
+  logic         key_shared_q;
   logic [11:0]  key_value_q;             // value offset
   logic [11:0]  key_vlen_q;
   logic         key_clk;
@@ -190,6 +192,8 @@
   logic         entry_wide;
   logic [13:0]  entry_length;
   logic         entry_bad;
+  logic         shared_over;             // shared length beyond the previous key, or any at a restart
+  logic         shared_flag;             // shared_over at an offset below the end of entries
   logic [14:0]  entry_end;
   logic [8:0]   entry_key_len;
   logic [15:0]  room;                    // bytes of header tail and value left before the interval ends
@@ -210,6 +214,7 @@
   logic         step_q;                  // a step was decided last cycle
   logic         keep_q;
   logic         bad_q;
+  logic         bad_shared_q;
   logic         first_q;                 // no restart tested yet
   logic         zero_q;                  // the step decided tested restart 0
   logic [2:0]   stage_q;                 // option stage 2, then stage 3 for each outcome
@@ -314,11 +319,13 @@
   // RESULT
   logic         done_q;
   logic [3:0]   status_q;
+  logic         status_shared_q;
   logic [55:0]  handle_q;
   logic         handle_clk;
   logic         handle_load;
   logic         finish;
   logic [3:0]   finish_status;
+  logic         finish_shared;
 
   // ------------------------------------------------------------------
   // BUFFER SELECT
@@ -417,8 +424,8 @@
   // KEY REBUILD
   // ------------------------------------------------------------------
 
-  // A shared length above the previous key's length takes that key's zero
-  // bytes, so its outcome is defined without a check.
+  // A shared length above the previous key's length marks the entry corrupt.
+  // The rebuild still takes that key's zero bytes, so the register is defined.
   assign restart_entry = mode == MODE_SEARCH || scan_first;
   assign shared_used   = restart_entry ? 8'd0 : entry_q[0];
   assign rebuild_len   = 9'(shared_used) + 9'(head_unshared);
@@ -465,13 +472,18 @@
   assign entry_length  = entry_wide ? {entry_q[3][6:0], entry_q[2][6:0]} : {7'd0, entry_q[2][6:0]};
   assign entry_end     = 15'(arrive_offset) + 15'd3 + 15'(entry_wide) + 15'(entry_q[1]) + 15'(entry_length);
   assign entry_key_len = 9'(shared_used) + 9'(entry_q[1]);
+  assign shared_over   = entry_q[0] > (restart_entry ? 8'd0 : 8'(key_len_q));
   assign entry_bad     = entry_key_len == 9'd0 ||
                          entry_key_len > 9'd16 ||
                          (entry_wide && entry_q[3][7]) ||
                          entry_end > 15'(entries_end) ||
-                         (restart_entry && entry_q[0] != 8'd0) ||
+                         shared_over ||
                          (index_search && entry_q[2] != 8'd7);
 
+  // A restart offset at or beyond the end of entries is corrupt by itself and
+  // no entry starts there, so its header bytes do not set the SHARED flag.
+  assign shared_flag   = shared_over && arrive_offset < entries_end;
+
   // ------------------------------------------------------------------
   // COMPARE AND ADVANCE
   // ------------------------------------------------------------------
@@ -532,6 +544,7 @@
     key_q       <= rebuild;
     key_len_q   <= rebuild_len[4:0];
     key_bad_q   <= entry_bad;
+    key_shared_q <= shared_flag;
     key_value_q <= stop_base + 12'(head_unshared);
     key_vlen_q  <= head_length[11:0];
   end
@@ -958,6 +971,7 @@
   always_comb begin
     finish        = 1'b0;
     finish_status = ST_NOT_FOUND;
+    finish_shared = 1'b0;
 
     if (mode == MODE_IDLE && op_search && meta_bad[op_slot]) begin
       finish        = 1'b1;
@@ -969,12 +983,14 @@
     end else if (sel_bad) begin
       finish        = 1'b1;
       finish_status = ST_CORRUPT_BLOCK;
+      finish_shared = bad_shared_q;
     end else if (sel_index_end) begin
       finish        = 1'b1;
       finish_status = (sel_answer >= count) ? ST_NOT_FOUND : ST_FOUND;
     end else if (mode == MODE_STOP && !value_start) begin
       finish        = 1'b1;
       finish_status = stop_status_q;
+      finish_shared = key_shared_q;
     end else if (mode == MODE_VALUE && header_pending && seq_issue &&
                  (seq_count == 9'd1 || (value_long && seq_index == 3'd3))) begin
       // Done rises with the last value word, or with the fourth word of a value
@@ -1000,7 +1016,8 @@
       stage_q <= (mode == MODE_IDLE) ? 3'd0 : {stage_q[1:0], sel_step};
 
       if (finish) begin
-        status_q <= finish_status;
+        status_q        <= finish_status;
+        status_shared_q <= finish_shared;
       end
 
       case (mode)
@@ -1056,7 +1073,8 @@
           end
 
           if (test_now) begin
-            bad_q <= entry_bad;
+            bad_q        <= entry_bad;
+            bad_shared_q <= shared_flag;
           end
 
           if (sel_step) begin
@@ -1151,6 +1169,7 @@
   assign busy        = mode != MODE_IDLE;
   assign done        = done_q;
   assign status      = status_q;
+  assign status_shared = status_shared_q;
   assign handle      = handle_q;
   assign value_len   = key_vlen_q;
   assign value_align = key_value_q[3:0];
diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -146,6 +146,7 @@
   logic [3:0]   search_status;
   logic [55:0]  search_handle;
   logic [11:0]  search_value_len;
+  logic         search_shared;
   logic [3:0]   search_value_align;
   logic         search_streaming;
   logic         rd_en;
@@ -656,6 +657,7 @@
     .busy        (search_busy),
     .done        (search_done),
     .status      (search_status),
+    .status_shared (search_shared),
     .handle      (search_handle),
     .value_len   (search_value_len),
     .value_align (search_value_align),
@@ -703,6 +705,7 @@
     sticky_event                     = '0;
     sticky_event[STICKY_BLOCK_ERROR] = blk_fail;
     sticky_event[STICKY_CORRUPT]     = header_write && final_status == ST_CORRUPT_BLOCK;
+    sticky_event[STICKY_SHARED]      = header_write && final_status == ST_CORRUPT_BLOCK && search_shared;
   end
 
 endmodule
diff -ruN a/rtl/sst_pkg.sv b/rtl/sst_pkg.sv
--- a/rtl/sst_pkg.sv
+++ b/rtl/sst_pkg.sv
@@ -69,5 +69,6 @@
   localparam int STICKY_BLOCK_ERROR  = 1;
   localparam int STICKY_BAD_COMMAND  = 2;
   localparam int STICKY_INDEX_ERROR  = 3;
+  localparam int STICKY_SHARED       = 4;
 
 endpackage
diff -ruN a/tb/sst_lookup_tb.sv b/tb/sst_lookup_tb.sv
--- a/tb/sst_lookup_tb.sv
+++ b/tb/sst_lookup_tb.sv
@@ -330,7 +330,7 @@
           receiving = null;
           results_since_reset = 0;
           found_since_reset = 0;
-          sticky_unknown = 'hf;
+          sticky_unknown = 'h1f;
         end
         core_in_reset = 1;
         reset_edges++;
@@ -951,10 +951,10 @@
     int care;
     settle_status();
     read_register(ADDRESS_STICKY, value);
-    care = 'hf & ~sticky_unknown;
-    if (value[31:4] != 0) fail($sformatf("%s: STICKY %08x has spare bits set", what, value));
+    care = 'h1f & ~sticky_unknown;
+    if (value[31:5] != 0) fail($sformatf("%s: STICKY %08x has spare bits set", what, value));
     if ((value & care) != (sticky_expected & care))
-      fail($sformatf("%s: STICKY %08x, expected %08x (bits %01x open)", what, value, sticky_expected,
+      fail($sformatf("%s: STICKY %08x, expected %08x (bits %02x open)", what, value, sticky_expected,
                      sticky_unknown));
     if (clear) begin
       write_register(ADDRESS_STICKY, 32'hff);
@@ -1280,7 +1280,7 @@
       intended.push_back((c == 6 || c == 9) ? STATUS_FOUND : STATUS_CORRUPT_BLOCK);
     end
 
-    // shared length beyond the previous key: "ab", then shared 4 and "c" gives "ab\0\0c"
+    // shared length beyond the previous key: "ab", then shared 4 and "c", a corrupt entry in this revision
     begin
       entry_list entries;
       kv_list pairs;
@@ -1299,12 +1299,34 @@
       blocks.push_back(block);
       separators.push_back(key_of('h62));
       targets.push_back(key_of('h61, 'h62, 0, 0, 'h63));
-      intended.push_back(STATUS_FOUND);
+      intended.push_back(STATUS_CORRUPT_BLOCK);
       names.push_back("shared length beyond the previous key");
       targets.push_back(key_of('h61, 'h62, 0, 0));
-      intended.push_back(STATUS_NOT_FOUND);
+      intended.push_back(STATUS_CORRUPT_BLOCK);
       names.push_back("shared length beyond the previous key, shorter key");
     end
+
+    // a key between two entries of one interval, "c" < "cd" < "ce": the scan stops at "ce" with NOT_FOUND. In the
+    // base the shorter-key case above ends the same way; in this revision it is corrupt.
+    begin
+      entry_list entries;
+      kv_list pairs;
+      key_t keys[3];
+      block_info block;
+      keys[0] = key_of('h63);
+      keys[1] = key_of('h63, 'h65);
+      keys[2] = key_of('h64);
+      foreach (keys[i]) pairs.push_back(make_pair(keys[i], random_bytes(3 + i)));
+      entries.push_back(make_entry(0, keys[0], pairs[0].value, 1));
+      entries.push_back(make_entry(1, keys[1], pairs[1].value, 0));
+      entries.push_back(make_entry(0, keys[2], pairs[2].value, 0));
+      block = writer.add_data_layout(layout_block(entries), pairs, 16);
+      blocks.push_back(block);
+      separators.push_back(keys[2]);
+      targets.push_back(key_of('h63, 'h64));
+      intended.push_back(STATUS_NOT_FOUND);
+      names.push_back("key between two entries of an interval");
+    end
     void'(writer.add_partition(blocks, separators, separators[separators.size() - 1], 1));
 
     // index partitions: 16 separators (prefix, i), entry 7 broken, data handles that are never fetched
@@ -3253,7 +3275,7 @@
     while (last.alternative != null) last = last.alternative;
     last.alternative = new(STATUS_NOT_FOUND, 1);
     last.alternative.alternative = new(STATUS_CORRUPT_BLOCK, 1);
-    last.alternative.alternative.sticky_unknown = 'hf;
+    last.alternative.alternative.sticky_unknown = 'h1f;
     repeat (pulse) @(negedge clk);
     scan_mode = 1;
     @(negedge clk);
@@ -3315,10 +3337,337 @@
     check_counters("scan_mode");
   endtask
 
+  // SHARED-LENGTH CHECK
+
+  localparam int STICKY_BOTH = STICKY_CORRUPT | STICKY_SHARED;
+
+  // Data blocks of 12 entries with a restart every four entries. Key 9 extends key 8, so its shared length
+  // equals the previous key's length. One length byte is changed in each block. Blocks 6 to 8 write the
+  // value length of an entry in two bytes, so its key delta starts a byte later.
+  function automatic block_info shared_block(table_writer writer, int c, output kv_list pairs);
+    block_layout layout;
+    pairs = {};
+    for (int i = 0; i < 12; i++) begin
+      key_t key;
+      key = (i == 9) ? key_of(8'h60 + c, 17, 5) : key_of(8'h60 + c, 2 * i + 1);
+      pairs.push_back(make_pair(key, random_bytes(4 + i)));
+    end
+    if (c == 6 || c == 7) pairs[9].length_size = 2;
+    if (c == 7) pairs[8].value = random_bytes(200);
+    if (c == 8) pairs[8].length_size = 2;
+    layout = layout_block(data_entries(pairs, 4));
+    case (c)
+      1: layout.set_byte(layout.entry_offset[9], 3);
+      2: layout.set_byte(layout.entry_offset[10], 16);
+      3: layout.set_byte(layout.entry_offset[11], 5);
+      4: layout.set_byte(layout.entry_offset[8], 1);
+      5: layout.set_byte(layout.entry_offset[0], 1);
+      6: layout.set_byte(layout.entry_offset[9], 3);
+      8: layout.set_byte(layout.entry_offset[8], 1);
+      default: begin
+      end
+    endcase
+    return writer.add_data_layout(layout, pairs, 4);
+  endfunction
+
+  // Data blocks of 40 restarts with a restart at every entry, each with one restart offset at or beyond the end
+  // of entries. An entry takes 8 bytes, so the restart array holds restart 1's offset as 08 00, and a header
+  // read there has a shared length of 8. The last value is a byte longer, which leaves padding after the
+  // entries, and block 4 has a padding byte of 05 at the end of entries.
+  function automatic block_info offset_block(table_writer writer, int c, output kv_list pairs);
+    block_layout layout;
+    pairs = {};
+    for (int i = 0; i < 40; i++) pairs.push_back(make_pair(key_of(8'h80 + c, i), random_bytes((i == 39) ? 4 : 3)));
+    layout = layout_block(data_entries(pairs, 1));
+    case (c)
+      0: layout.set16(layout.array_start + 2 * 16, layout.array_start + 2);
+      1: layout.set16(layout.array_start + 2 * 24, layout.array_start + 2);
+      2: layout.set16(layout.array_start + 2 * 28, layout.array_start + 2);
+      3: layout.set16(layout.array_start, layout.array_start + 2);
+      default: begin
+        layout.set_byte(layout.end_of_entries, 5);
+        layout.set16(layout.array_start + 2 * 16, layout.end_of_entries);
+      end
+    endcase
+    return writer.add_data_layout(layout, pairs, 1);
+  endfunction
+
+  // A data block of exactly 4 KB with 302 restarts, so that its last byte, the high byte of the restart count,
+  // is 01. Restart 256, the first that the walk tests, has the offset 4096, which the searcher holds at 4095.
+  function automatic block_info page_block(table_writer writer, output kv_list pairs);
+    block_layout layout;
+    pairs = {};
+    for (int i = 0; i < 302; i++)
+      pairs.push_back(make_pair(key_of(8'h85, i / 16, i % 16), random_bytes((i < 160) ? 6 : 5)));
+    layout = layout_block(data_entries(pairs, 1));
+    layout.set16(layout.array_start + 2 * 256, 4096);
+    if (layout.data.size() != PAGE_BYTES) fail($sformatf("4 KB offset block has %0d bytes", layout.data.size()));
+    return writer.add_data_layout(layout, pairs, 1);
+  endfunction
+
+  // Data blocks of 12 entries with a restart every four entries, each with a header that starts one byte below
+  // the end of entries, so that only its shared length lies inside. Blocks 0 and 1 point restart 1 there, on a
+  // byte of 05 and of 00. Block 2 shortens its last value by a byte, so the scan reads a header there after
+  // key 11 of 2 bytes, with a shared length of 3.
+  function automatic block_info end_block(table_writer writer, int c, output kv_list pairs);
+    block_layout layout;
+    int last;
+    pairs = {};
+    for (int i = 0; i < 12; i++) pairs.push_back(make_pair(key_of(8'h86 + c, 2 * i + 1), random_bytes(4 + i)));
+    layout = layout_block(data_entries(pairs, 4));
+    last = layout.end_of_entries - 1;
+    case (c)
+      0: begin
+        layout.set16(layout.array_start + 2, last);
+        layout.set_byte(last, 5);
+      end
+      1: begin
+        layout.set16(layout.array_start + 2, last);
+        layout.set_byte(last, 0);
+      end
+      default: begin
+        layout.set_byte(layout.entry_offset[11] + 2, pairs[11].value.size() - 1);
+        layout.set_byte(last, 3);
+      end
+    endcase
+    return writer.add_data_layout(layout, pairs, 4);
+  endfunction
+
+  task automatic expect_sticky(logic [31:0] wanted, string what);
+    settle_status();
+    expect_register(ADDRESS_STICKY, wanted, what);
+  endtask
+
+  task automatic run_shared();
+    table_writer writer;
+    table_content content;
+    block_info blocks[$];
+    key_t separators[$];
+    kv_list block_pairs[9];
+    kv_list offset_pairs[5];
+    kv_list page_pairs;
+    kv_list end_pairs[3];
+    command items[$];
+    int intended[$];
+    int flags[$];
+    string names[$];
+    command item;
+    ahb_list first_cycle;
+
+    writer = new(model.files[3], 16);
+    for (int c = 0; c < 9; c++) begin
+      blocks.push_back(shared_block(writer, c, block_pairs[c]));
+      separators.push_back(block_pairs[c][11].key);
+    end
+    void'(writer.add_partition(blocks, separators, separators[8], 1));
+    begin
+      key_t index_keys[$];
+      bytes_t handles[$];
+      block_layout layout;
+      kv_list none;
+      for (int i = 0; i < 16; i++) begin
+        index_keys.push_back(key_of(8'h70, i));
+        handles.push_back(handle_bytes(40'hfd_0000_0000 + 4096 * i, 4096));
+      end
+      layout = layout_block(index_entries(index_keys, handles));
+      layout.set_byte(layout.entry_offset[7], 1);
+      void'(writer.add_partition_layout(layout, none, index_keys[15], 1));
+    end
+
+    // restart offsets at or beyond the end of entries, which set CORRUPT alone
+    blocks = {};
+    separators = {};
+    for (int c = 0; c < 5; c++) begin
+      blocks.push_back(offset_block(writer, c, offset_pairs[c]));
+      separators.push_back(offset_pairs[c][39].key);
+    end
+    blocks.push_back(page_block(writer, page_pairs));
+    separators.push_back(page_pairs[301].key);
+
+    // headers one byte below the end of entries
+    for (int c = 0; c < 3; c++) begin
+      blocks.push_back(end_block(writer, c, end_pairs[c]));
+      separators.push_back((c == 2) ? key_of(8'h88, 24) : end_pairs[c][11].key);
+    end
+    void'(writer.add_partition(blocks, separators, separators[8], 1));
+    begin
+      key_t index_keys[$];
+      bytes_t handles[$];
+      block_layout layout;
+      kv_list none;
+      for (int i = 0; i < 16; i++) begin
+        index_keys.push_back(key_of(8'h90, i));
+        handles.push_back(handle_bytes(40'hfd_0000_0000 + 4096 * i, 4096));
+      end
+      layout = layout_block(index_entries(index_keys, handles));
+      layout.set16(layout.array_start + 2 * 8, layout.array_start + 2);
+      void'(writer.add_partition_layout(layout, none, index_keys[15], 1));
+    end
+    void'(writer.add_top_index());
+    content = writer.content;
+    install_table(3, content, 300, 0);
+
+    items.push_back(make_lookup(3, block_pairs[0][9].key));
+    intended.push_back(STATUS_FOUND);
+    flags.push_back(0);
+    names.push_back("shared length equal to the previous key's length");
+    items.push_back(make_lookup(3, block_pairs[1][9].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_BOTH);
+    names.push_back("shared length one beyond the previous key, in the scan");
+    items.push_back(make_lookup(3, block_pairs[2][10].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_BOTH);
+    names.push_back("shared length 16 after a 3-byte key, a key length of 17 as well");
+    items.push_back(make_lookup(3, block_pairs[3][9].key));
+    intended.push_back(STATUS_FOUND);
+    flags.push_back(0);
+    names.push_back("shared length beyond the previous key after the scan's stop");
+    items.push_back(make_lookup(3, block_pairs[4][1].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_BOTH);
+    names.push_back("restart entry with a shared length, tested in the restart search");
+    items.push_back(make_lookup(3, block_pairs[5][1].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_BOTH);
+    names.push_back("restart entry with a shared length, first entry of the scan");
+    items.push_back(make_lookup(3, key_of(8'h70, 7)));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_BOTH);
+    names.push_back("index entry with a shared length, in the index search");
+    items.push_back(make_lookup(3, block_pairs[6][9].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_BOTH);
+    names.push_back("shared length one beyond the previous key, on an entry with a two-byte value length");
+    items.push_back(make_lookup(3, block_pairs[7][9].key));
+    intended.push_back(STATUS_FOUND);
+    flags.push_back(0);
+    names.push_back("shared length equal to the previous key's length, two-byte value length after a 200-byte value");
+    items.push_back(make_lookup(3, block_pairs[8][9].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_BOTH);
+    names.push_back("restart entry with a shared length and a two-byte value length, in the restart search");
+    items.push_back(make_lookup(3, offset_pairs[0][16].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_CORRUPT);
+    names.push_back("restart 16 at an offset in the restart array, from the restart cache");
+    items.push_back(make_lookup(3, offset_pairs[1][24].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_CORRUPT);
+    names.push_back("restart 24 at an offset in the restart array, from the restart cache");
+    items.push_back(make_lookup(3, offset_pairs[2][28].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_CORRUPT);
+    names.push_back("restart 28 at an offset in the restart array, from a restart array read");
+    items.push_back(make_lookup(3, offset_pairs[3][0].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_CORRUPT);
+    names.push_back("restart 0 at an offset in the restart array, first entry of the scan");
+    items.push_back(make_lookup(3, offset_pairs[4][16].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_CORRUPT);
+    names.push_back("restart 16 at the end of entries, on a padding byte of 05");
+    items.push_back(make_lookup(3, page_pairs[256].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_CORRUPT);
+    names.push_back("restart 256 at an offset above 4095, in a 4 KB block");
+    items.push_back(make_lookup(3, end_pairs[0][4].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_BOTH);
+    names.push_back("restart 1 one byte below the end of entries, on a byte of 05");
+    items.push_back(make_lookup(3, end_pairs[1][4].key));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_CORRUPT);
+    names.push_back("restart 1 one byte below the end of entries, on a byte of 00");
+    items.push_back(make_lookup(3, key_of(8'h88, 24)));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_BOTH);
+    names.push_back("scan header one byte below the end of entries, shared length 3 after a 2-byte key");
+    items.push_back(make_lookup(3, key_of(8'h90, 8)));
+    intended.push_back(STATUS_CORRUPT_BLOCK);
+    flags.push_back(STICKY_CORRUPT);
+    names.push_back("index restart 8 at an offset in the restart array");
+
+    foreach (items[i]) begin
+      expected outcome;
+      outcome = model.execute(items[i].data);
+      if (!(outcome.status == intended[i] && outcome.sticky == flags[i]))
+        fail($sformatf("reference model: %s gives %s with flags %02x", names[i], outcome.describe(),
+                       outcome.sticky));
+    end
+
+    // one at a time, each with its flags
+    foreach (items[i]) begin
+      run_command(items[i]);
+      if (!(items[i].done && items[i].status == intended[i]))
+        fail($sformatf("%s: %s", names[i], items[i].done ? status_name(items[i].status) : "no result"));
+      check_sticky(names[i]);
+    end
+
+    // all at once, in every lane
+    items = {};
+    for (int c = 0; c < 9; c++) items.push_back(make_lookup(3, block_pairs[c][(c == 2) ? 10 : 9].key));
+    items.push_back(make_lookup(3, key_of(8'h70, 7)));
+    run_all(items);
+    check_sticky("shared-length aborts together");
+
+    // the flag is read and cleared over AHB-Lite by itself
+    run_command(make_lookup(3, block_pairs[1][9].key));
+    expect_sticky(STICKY_BOTH, "STICKY after a shared-length abort");
+    write_register(ADDRESS_STICKY, 0);
+    expect_register(ADDRESS_STICKY, STICKY_BOTH, "STICKY after writing zero");
+    write_register(ADDRESS_STICKY, STICKY_SHARED);
+    expect_register(ADDRESS_STICKY, STICKY_CORRUPT, "STICKY after clearing the shared-length flag");
+    run_command(make_lookup(3, block_pairs[1][9].key));
+    expect_sticky(STICKY_BOTH, "STICKY after a second abort");
+    write_register(ADDRESS_STICKY, STICKY_CORRUPT);
+    expect_register(ADDRESS_STICKY, STICKY_SHARED, "STICKY after clearing the corrupt flag");
+    write_register(ADDRESS_STICKY, STICKY_SHARED);
+    expect_register(ADDRESS_STICKY, 0, "STICKY after clearing both");
+    sticky_expected = 0;
+    sticky_unknown = 0;
+
+    // rst_n alone leaves the flag set, and the check works again after it
+    run_command(make_lookup(3, block_pairs[2][10].key));
+    expect_sticky(STICKY_BOTH, "STICKY before a core reset");
+    pulse_core_reset();
+    wait_command_ready(2000.0, "after a core reset");
+    expect_register(ADDRESS_STICKY, STICKY_BOTH, "STICKY after a core reset");
+    write_register(ADDRESS_STICKY, 32'hff);
+    sticky_expected = 0;
+    sticky_unknown = 0;
+    load_table(3, content.top_offset, "after a core reset");
+    item = make_lookup(3, block_pairs[5][1].key);
+    run_command(item);
+    if (item.status != STATUS_CORRUPT_BLOCK) fail("shared-length abort after a core reset");
+    check_sticky("shared-length abort after a core reset");
+
+    // hresetn alone clears it, with a read in the first cycle after the reset
+    run_command(make_lookup(3, block_pairs[4][1].key));
+    expect_sticky(STICKY_BOTH, "STICKY before a fabric reset");
+    first_cycle.push_back(read_item(ADDRESS_STICKY));
+    pulse_fabric_reset(first_cycle);
+    while (!first_cycle[0].finished()) @(posedge hclk);
+    if (first_cycle[0].rdata != 0) fail($sformatf("STICKY reads %08x in the first cycle after hresetn",
+                                                  first_cycle[0].rdata));
+    wait_configuration("after a fabric reset");
+    follow_fabric_descriptors();
+    expect_sticky(0, "STICKY after a fabric reset");
+    sticky_unknown = 0;
+    write_descriptor(3, 300, content.partitions.size());
+    load_table(3, content.top_offset, "after a fabric reset");
+    item = make_lookup(3, block_pairs[1][9].key);
+    run_command(item);
+    if (item.status != STATUS_CORRUPT_BLOCK) fail("shared-length abort after a fabric reset");
+    check_sticky("shared-length abort after a fabric reset");
+    check_counters("shared");
+  endtask
+
   // MAIN
 
   initial begin : main
     int seed;
+    string also_name;
     errors = 0;
     lanes = 3;
     next_tag = 0;
@@ -3377,8 +3726,21 @@
       "dma":          run_dma();
       "review":       run_review();
       "long_values":  run_long_values();
+      "shared":       run_shared();
       default:        fail({"no run named ", test_name});
     endcase
+
+    // A bench holds at most twelve runs, so the revision's own test follows another run's test.
+    if ($value$plusargs("also=%s", also_name)) begin
+      settle_status();
+      write_register(ADDRESS_STICKY, 32'hff);
+      sticky_expected = 0;
+      sticky_unknown = 0;
+      case (also_name)
+        "shared": run_shared();
+        default: fail({"no run named ", also_name});
+      endcase
+    end
     drain();
     if (!(command_queue.size() == 0 && outstanding.size() == 0)) fail("commands left without results");
     $display("%0d results since the last core reset, %0d fetches, %0d blocks sent, %0d core and %0d fabric resets",
diff -ruN a/tb/sst_model_pkg.sv b/tb/sst_model_pkg.sv
--- a/tb/sst_model_pkg.sv
+++ b/tb/sst_model_pkg.sv
@@ -19,6 +19,7 @@
   localparam int STICKY_BLOCK_ERROR = 2;
   localparam int STICKY_BAD_COMMAND = 4;
   localparam int STICKY_INDEX_ERROR = 8;
+  localparam int STICKY_SHARED      = 16;
 
   // REGISTERS
   localparam int ADDRESS_ID            = 'h000;
@@ -781,6 +782,7 @@
     int size;
     bit is_index;
     bit corrupt;
+    bit shared_fault;     // a shared length beyond the previous key, or any at a restart entry
     int end_of_entries;
     int restarts;
     int array_start;
@@ -794,6 +796,7 @@
       this.size = size;
       this.is_index = is_index;
       corrupt = 0;
+      shared_fault = 0;
       if (size < 4) begin
         corrupt = 1;
         return;
@@ -817,11 +820,18 @@
       int header;
       byte unsigned low;
       byte unsigned high;
+
+      // The shared length is checked before the header's room, because an entry whose header runs past the end
+      // of entries still sets SHARED when its first byte lies inside.
+      shared = block.at(offset);
+      if (offset < end_of_entries && shared > (restart_entry ? 0 : previous.len)) begin
+        corrupt = 1;
+        shared_fault = 1;
+      end
       if (offset + 3 > end_of_entries) begin
         corrupt = 1;
         return;
       end
-      shared = block.at(offset);
       unshared = block.at(offset + 1);
 
       // value-length varint of one or two bytes
@@ -838,7 +848,6 @@
       if (offset + header + unshared + value_length > end_of_entries) corrupt = 1;
       if (corrupt) return;
 
-      // bytes of the previous key beyond its length are zero, so a long shared length has one outcome
       entry_key = '0;
       for (int i = 0; i < shared; i++) entry_key.data[8*i +: 8] = previous.data[8*i +: 8];
       for (int i = 0; i < unshared; i++) entry_key.data[8*(shared + i) +: 8] = block.at(offset + header + i);
@@ -1050,6 +1059,10 @@
       return lane_lookup(table_number, slot_word[found_slot], key);
     endfunction
 
+    function int corrupt_flags(block_reader reader);
+      return reader.shared_fault ? STICKY_CORRUPT | STICKY_SHARED : STICKY_CORRUPT;
+    endfunction
+
     function expected lane_lookup(int table_number, logic [63:0] word, key_t key);
       expected outcome;
       block_image filter;
@@ -1091,13 +1104,13 @@
         if (index_status == STATUS_CORRUPT_BLOCK) begin
           outcome.alternative = new(STATUS_CORRUPT_BLOCK, 1);
           outcome.alternative.partition = outcome.partition;
-          outcome.alternative.sticky = STICKY_CORRUPT;
+          outcome.alternative.sticky = corrupt_flags(index_reader);
         end
         return outcome;
       end
       if (index_status != STATUS_FOUND) begin
         outcome.status = index_status;
-        if (index_status == STATUS_CORRUPT_BLOCK) outcome.sticky = STICKY_CORRUPT;
+        if (index_status == STATUS_CORRUPT_BLOCK) outcome.sticky = corrupt_flags(index_reader);
         return outcome;
       end
 
@@ -1115,7 +1128,7 @@
       data_status = data_reader.search_data(key, value);
       outcome.status = data_status;
       if (data_status == STATUS_FOUND) outcome.value = value;
-      if (data_status == STATUS_CORRUPT_BLOCK) outcome.sticky = STICKY_CORRUPT;
+      if (data_status == STATUS_CORRUPT_BLOCK) outcome.sticky = corrupt_flags(data_reader);
       return outcome;
     endfunction
   endclass

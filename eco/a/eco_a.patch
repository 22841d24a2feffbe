diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=reset_core +seed=6",
       "+test=reset_fabric +seed=7",
       "+test=reset_both +seed=8",
-      "+test=dma +seed=9",
+      "+test=dma +seed=9 +also=prefix",
       "+test=review +seed=10",
       "+test=long_values +seed=11"
     ]
diff -ruN a/rtl/block_searcher.sv b/rtl/block_searcher.sv
--- a/rtl/block_searcher.sv
+++ b/rtl/block_searcher.sv
@@ -14,6 +14,7 @@
   input  logic [12:0]  op_size,          // block size in bytes, held through a fill
   input  logic [127:0] target_key,       // zero beyond target_len, held through a search
   input  logic [4:0]   target_len,
+  input  logic         target_prefix,    // found when the first target_len bytes are equal
   input  logic         value_go,         // result buffer empty
   input  logic         value_room,       // result buffer takes the next word of a long value
 
@@ -204,6 +205,9 @@
   logic         key_eq;
   logic         test_lt;
   logic         test_eq;
+  logic [15:0]  byte_eq;
+  logic [15:0]  prefix_mask;
+  logic         prefix_eq;
   logic         search_load;
 
   // RESTART SEARCH
@@ -504,9 +508,21 @@
     .a_eq_b    (key_eq),
     .late_lt_b (test_lt),
     .late_eq_b (test_eq),
-    .byte_eq   ()
+    .byte_eq   (byte_eq)
   );
 
+  // PREFIX MATCH
+  // A prefix lookup stops where a full lookup stops, at the first key at or
+  // above its cut key, and is found when that key begins with the cut key.
+  // The term only selects the outcome, so the advance enable is unchanged.
+  always_comb begin
+    for (int i = 0; i < 16; i++) begin
+      prefix_mask[i] = 5'(i) < target_len;
+    end
+  end
+
+  assign prefix_eq = &(byte_eq | ~prefix_mask);
+
   assign scan_ready = mode == MODE_SCAN && arrive_entry && arrive_last;
   assign scan_live  = mode == MODE_SCAN && !scan_first;
 
@@ -1065,7 +1081,9 @@
             if (!first_q && keep_q) begin
               low_offset <= tested;
             end
-            if (!first_q && !keep_q) begin
+            // A prefix lookup scans on into the next restart's entry, which the
+            // walk rejected, so that the ordering stops it there at the latest.
+            if (!first_q && !keep_q && !target_prefix) begin
               high_offset <= tested;
             end
           end
@@ -1111,7 +1129,7 @@
             mode <= MODE_STOP;
             if (stop_bad) begin
               stop_status_q <= ST_CORRUPT_BLOCK;
-            end else if (stop_key && key_eq) begin
+            end else if (stop_key && (target_prefix ? prefix_eq : key_eq)) begin
               stop_status_q <= ST_FOUND;
             end else begin
               stop_status_q <= ST_NOT_FOUND;
diff -ruN a/rtl/cmd_ingress.sv b/rtl/cmd_ingress.sv
--- a/rtl/cmd_ingress.sv
+++ b/rtl/cmd_ingress.sv
@@ -59,17 +59,29 @@
   logic [4:0]   key_len;
   logic         key_len_bad;
   logic         reserved_set;
+  logic         prefix;
+  logic [4:0]   prefix_len;
+  logic         prefix_bad;
+  logic [4:0]   lookup_len;
 
   assign opcode       = pin_data_q[153:152];
   assign key_len      = pin_data_q[132:128];
   assign key_len_bad  = (key_len == 5'd0) || (key_len > 5'd16);
-  assign reserved_set = |pin_data_q[191:154];
+  assign reserved_set = |pin_data_q[191:160];
+
+  // A prefix lookup searches for its key cut to the prefix length. Without the
+  // flag the prefix length must be zero, as in the base revision.
+  assign prefix       = pin_data_q[154];
+  assign prefix_len   = pin_data_q[159:155];
+  assign prefix_bad   = prefix ? ((opcode != OP_LOOKUP) || (prefix_len == 5'd0) || (prefix_len > key_len))
+                               : (prefix_len != 5'd0);
+  assign lookup_len   = prefix ? prefix_len : key_len;
 
   // A LOOKUP key is zeroed beyond its length here, so that every later compare and the
   // filter hash can use the padded key. A LOAD_INDEX carries its block offset in the key.
   always_comb begin
     for (int i = 0; i < 16; i++) begin
-      if ((opcode == OP_LOAD_INDEX) || (i < key_len)) begin
+      if ((opcode == OP_LOAD_INDEX) || (i < lookup_len)) begin
         in_key[8*i +: 8] = pin_data_q[8*i +: 8];
       end else begin
         in_key[8*i +: 8] = 8'd0;
@@ -79,10 +91,11 @@
 
   always_comb begin
     in_cmd.opcode          = opcode;
-    in_cmd.bad             = opcode[1] | reserved_set | ((opcode == OP_LOOKUP) & key_len_bad);
+    in_cmd.bad             = opcode[1] | reserved_set | prefix_bad | ((opcode == OP_LOOKUP) & key_len_bad);
+    in_cmd.prefix          = prefix;
     in_cmd.lookup.tag      = pin_data_q[151:136];
     in_cmd.lookup.table_id = pin_data_q[135:133];
-    in_cmd.lookup.key_len  = key_len;
+    in_cmd.lookup.key_len  = lookup_len;
     in_cmd.lookup.key      = in_key;
   end
 
diff -ruN a/rtl/dispatcher.sv b/rtl/dispatcher.sv
--- a/rtl/dispatcher.sv
+++ b/rtl/dispatcher.sv
@@ -49,7 +49,8 @@
   // HELD LOOKUPS
   logic [SLOTS-1:0]            valid_q;
   logic [SLOTS-1:0][1:0]       age_q;          // 0 is the oldest held lookup
-  lane_cmd_t [SLOTS-1:0]       entry;
+  logic [SLOTS-1:0][$bits(lane_cmd_t)-2:0] entry;  // held lookups without their prefix flags
+  logic [SLOTS-1:0]            entry_prefix;
   logic [SLOTS-1:0]            entry_gclk;
   logic [SLOTS-1:0][24:0]      entry_part;
   logic [SLOTS-1:0]            free_slot;
@@ -82,7 +83,8 @@
       entry_q <= in_cmd;
     end
 
-    assign entry[i]      = entry_q;
+    assign entry[i]        = entry_q[$bits(lane_cmd_t)-2:0];
+    assign entry_prefix[i] = entry_q.prefix;
     assign entry_part[i] = {entry_q.lookup.table_id, entry_q.part.index_page};
   end
 
@@ -101,7 +103,7 @@
     lane_cmd = '0;
     for (int i = 0; i < SLOTS; i++) begin
       if (sel_q[i]) begin
-        lane_cmd = lane_cmd | entry[i];
+        lane_cmd = lane_cmd | {entry_prefix[i], entry[i]};
       end
     end
   end
diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -371,7 +371,7 @@
 
       if (filter_done) begin
         filter_done_q <= 1'b1;
-        filter_pass_q <= may_contain;
+        filter_pass_q <= may_contain || cur_cmd.prefix;
       end
 
       if (blk_fail) begin
@@ -651,6 +651,7 @@
     .op_size     (op_size),
     .target_key  (cur_cmd.lookup.key),
     .target_len  (cur_cmd.lookup.key_len),
+    .target_prefix (cur_cmd.prefix),
     .value_go    (result_free),
     .value_room  (result_room),
     .busy        (search_busy),
diff -ruN a/rtl/sst_pkg.sv b/rtl/sst_pkg.sv
--- a/rtl/sst_pkg.sv
+++ b/rtl/sst_pkg.sv
@@ -39,7 +39,9 @@
     logic [11:0] index_size_m1;
   } part_t;
 
+  // The flag is the top field, so that the bits of the base revision's registers keep their numbers.
   typedef struct packed {
+    logic    prefix;                  // prefix lookup of the key cut to its key_len
     lookup_t lookup;
     part_t   part;
   } lane_cmd_t;
@@ -53,6 +55,7 @@
 
   // decoded command from the ingress register; a LOAD_INDEX carries the block offset in key[39:0]
   typedef struct packed {
+    logic       prefix;
     logic [1:0] opcode;
     logic       bad;
     lookup_t    lookup;
diff -ruN a/rtl/top_index.sv b/rtl/top_index.sv
--- a/rtl/top_index.sv
+++ b/rtl/top_index.sv
@@ -473,6 +473,7 @@
 
   // OUTPUTS
   assign disp_valid      = state_q == S_SEND;
+  assign disp_cmd.prefix = cmd_q.prefix;
   assign disp_cmd.lookup = cmd_q.lookup;
   assign disp_cmd.part   = part_q;
 
diff -ruN a/tb/sst_lookup_tb.sv b/tb/sst_lookup_tb.sv
--- a/tb/sst_lookup_tb.sv
+++ b/tb/sst_lookup_tb.sv
@@ -772,10 +772,13 @@
     int opcode;
     int length;
     opcode = item.data[153:152];
-    if (item.data[191:154] != 0 || opcode > OPCODE_LOAD_INDEX) return "bad command";
+    if (item.data[191:160] != 0 || opcode > OPCODE_LOAD_INDEX) return "bad command";
     if (opcode == OPCODE_LOAD_INDEX) return $sformatf("LOAD_INDEX table %0d offset %0d", item.data[135:133],
                                                       item.data[39:0]);
     length = (item.data[132:128] > 16) ? 16 : item.data[132:128];
+    if (item.data[159:154] != 0)
+      return $sformatf("LOOKUP table %0d key %s prefix flag %0b length %0d", item.data[135:133],
+                       key_text(key_from_command(item.data[127:0], length)), item.data[154], item.data[159:155]);
     return $sformatf("LOOKUP table %0d key %s", item.data[135:133],
                      key_text(key_from_command(item.data[127:0], length)));
   endfunction
@@ -3136,6 +3139,644 @@
     check_sticky("long_values");
   endtask
 
+  // PREFIX LOOKUPS
+
+  localparam int PREFIX_HOLD_LIMIT = 129;   // one entry more than a full lookup may scan
+
+  // the key goes at its full length, and the prefix length cuts it
+  function automatic command make_prefix(int table_number, key_t key, int prefix_length);
+    command item;
+    item = make_lookup(table_number, key);
+    item.data[154] = 1'b1;
+    item.data[159:155] = prefix_length;
+    return item;
+  endfunction
+
+  function automatic key_t key_cut(key_t key, int length);
+    key_t cut;
+    cut = '0;
+    cut.len = length;
+    for (int i = 0; i < length; i++) cut.data[8*i +: 8] = key.data[8*i +: 8];
+    return cut;
+  endfunction
+
+  // The first key of the table that begins with the cut key, searched over the sorted pairs. This is the
+  // model's answer for tables whose separators are their blocks' last keys.
+  function automatic kv_pair first_with_prefix(table_content content, key_t prefix);
+    foreach (content.pairs[i])
+      if (common_prefix(content.pairs[i].key, prefix) == prefix.len) return content.pairs[i];
+    return null;
+  endfunction
+
+  // Restarts of minimum entries as in the workload's worst block, except that interval 31 holds 16-byte keys
+  // at byte 14 or 15 of a word, all below the cut key prefix + 0x41, and restart 32, which the cut key is a
+  // proper prefix of, starts at byte 14 with a 64-byte value. A prefix lookup of that cut key scans the whole
+  // interval and then restart 32.
+  function automatic block_info prefix_worst_block(table_writer writer, bytes_t prefix);
+    kv_list pairs;
+    entry_list entries;
+    int offset;
+    bytes_t empty;
+    for (int r = 0; r < 40; r++) begin
+      bytes_t text;
+      text = prefix;
+      text.push_back(2 * r + 1);
+      if (r == 32) text.push_back(8'h00);
+      pairs.push_back(make_pair(make_key(text), empty));
+      for (int n = 0; n < 15; n++) begin
+        bytes_t longer;
+        longer = text;
+        longer.push_back(n);
+        if (r == 31) while (longer.size() < 16) longer.push_back(8'h5a);
+        pairs.push_back(make_pair(make_key(longer), empty));
+      end
+    end
+    entries = data_entries(pairs, 16);
+    offset = 0;
+    foreach (entries[i]) begin
+      if (i == 16 * 32) entries[i].value = random_bytes(64);
+      else if (i >= 16 * 31 - 1 && i < 16 * 32) begin
+        int target;
+        target = (i == 16 * 32 - 1 || i % 2 == 1) ? 14 : 15;
+        entries[i].value = random_bytes(((target - (offset + 3 + entries[i].delta.size())) % 16 + 16) % 16);
+      end
+      pairs[i].value = entries[i].value;
+      offset += 3 + entries[i].delta.size() + entries[i].value.size();
+    end
+    return writer.add_data_layout(layout_block(entries), pairs, 16);
+  endfunction
+
+  // The densest index partition with that block behind its first separator, so that the index search also
+  // tests restart 0. The other separators point past the end of the file.
+  function automatic partition_info prefix_worst_partition(table_writer writer, bytes_t prefix);
+    kv_list separators;
+    key_t keys[$];
+    bytes_t handles[$];
+    block_info blocks[$];
+    bytes_t block_prefix;
+    partition_info partition;
+    separators = densest_index_keys(prefix);
+    block_prefix = prefix;
+    block_prefix[block_prefix.size() - 1] = prefix[prefix.size() - 1] - 1;
+    blocks.push_back(prefix_worst_block(writer, block_prefix));
+    foreach (separators[i]) begin
+      keys.push_back(separators[i].key);
+      if (i == 0) handles.push_back(handle_bytes(blocks[0].offset, blocks[0].image.request_bytes));
+      else handles.push_back(handle_bytes(40'hff_0000_0000 + 4096 * i, 4096));
+    end
+    partition = writer.add_partition_layout(layout_block(index_entries(keys, handles)), blocks[0].pairs,
+                                            keys[keys.size() - 1], 0);
+    partition.blocks = blocks;
+    return partition;
+  endfunction
+
+  task automatic expect_prefix(command item, int status, bytes_t value, string what);
+    wait_for(item);
+    if (!(item.done && item.status == status))
+      fail($sformatf("%s: %s gave %s, expected %s", what, command_text(item),
+                     item.done ? status_name(item.status) : "no result", status_name(status)));
+    else if (status == STATUS_FOUND && item.matched.value != value)
+      fail($sformatf("%s: %s found another key's value", what, command_text(item)));
+  endtask
+
+  // a 16-byte command key that begins with the cut key, whose other bytes the prefix length drops
+  function automatic key_t key_with_tail(key_t cut);
+    key_t key;
+    key = random_key(16, 16);
+    for (int b = 0; b < cut.len; b++) key.data[8*b +: 8] = cut.data[8*b +: 8];
+    return key;
+  endfunction
+
+  // Four partitions of one block each, holding the keys 68+p 30+j 41 (hex). Their two-byte cuts are not keys,
+  // so a prefix lookup of a cut is found and a full lookup of the same cut is not.
+  function automatic table_content held_table(table_image file);
+    table_writer writer;
+    writer = new(file, 16);
+    for (int p = 0; p < 4; p++) begin
+      kv_list pairs;
+      block_info blocks[$];
+      key_t separators[$];
+      for (int j = 0; j < 6; j++)
+        pairs.push_back(make_pair(key_of(8'h68 + p, 8'h30 + j, 8'h41), random_bytes(1 + j)));
+      blocks.push_back(writer.add_data_block(pairs, 2));
+      separators.push_back(pairs[pairs.size() - 1].key);
+      void'(writer.add_partition(blocks, separators, separators[0]));
+    end
+    void'(writer.add_top_index());
+    return writer.content;
+  endfunction
+
+  // Bursts that wait in the dispatcher's held slots, first on one partition whose lane is busy with the lookups
+  // before them, then on four partitions that keep every lane busy. Prefix and full lookups of the same cut key
+  // repeat with a period of three against the four slots, and every slot holds both kinds. A prefix flag lost or
+  // set in a held slot turns FOUND into NOT_FOUND or back.
+  task automatic held_prefix_lookups(int table_number, table_content content);
+    int spreads[2];
+    bytes_t none;
+    spreads = '{1, 4};
+    foreach (spreads[s]) begin
+      command items[$];
+      int intended[$];
+      bytes_t values[$];
+      string names[$];
+      for (int r = 0; r < 36; r++) begin
+        int p;
+        int j;
+        bit prefix;
+        key_t cut;
+        key_t key;
+        expected outcome;
+        expected flipped;
+        p = r % spreads[s];
+        j = (r / spreads[s]) % 6;
+        prefix = (r % 3 != 2);
+        cut = key_of(8'h68 + p, 8'h30 + j);
+        if (prefix) begin
+          key = random_key(2, 16);
+          key.data[15:0] = cut.data[15:0];
+          items.push_back(make_prefix(table_number, key, 2));
+          intended.push_back(STATUS_FOUND);
+          values.push_back(content.partitions[p].pairs[j].value);
+        end
+        else begin
+          items.push_back(make_lookup(table_number, cut));
+          intended.push_back(STATUS_NOT_FOUND);
+          values.push_back(none);
+        end
+        names.push_back($sformatf("held lookup %0d over %0d partitions", r, spreads[s]));
+        outcome = model.lookup(table_number, cut, prefix);
+        flipped = model.lookup(table_number, cut, !prefix);
+        if (outcome.status != intended[r] || flipped.status == intended[r])
+          fail($sformatf("reference model: %s gives %s, and %s with the flag flipped", names[r], outcome.describe(),
+                         flipped.describe()));
+      end
+      foreach (items[i]) send(items[i]);
+      foreach (items[i]) expect_prefix(items[i], intended[i], values[i], names[i]);
+    end
+  endtask
+
+  task automatic run_prefix();
+    table_writer writer;
+    table_content directed;
+    table_content one_byte;
+    table_content worst;
+    table_content held;
+    table_content wide;
+    command items[$];
+    int intended[$];
+    bytes_t values[$];
+    string names[$];
+    bytes_t none;
+    int hold_max;
+    int fetches;
+    bytes_t base;
+
+    base = {8'h75, 8'h10};
+    for (int b = 2; b < 16; b++) base.push_back(8'h20 + b);
+
+    // directed cases in one table: a block of four-entry intervals, a block behind a separator equal to the
+    // last key before it, and a block behind a separator that lies inside a prefix range
+    writer = new(model.files[0], 16);
+    begin
+      kv_list pairs;
+      kv_list second;
+      kv_list third;
+      kv_list fourth;
+      kv_list fifth;
+      block_info blocks[$];
+      key_t separators[$];
+      pairs.push_back(make_pair(key_of('h6b), random_bytes(3)));                  // k
+      pairs.push_back(make_pair(key_of('h6b, 'h00, 'h05), random_bytes(5)));      // k 00 05
+      pairs.push_back(make_pair(key_of('h6d, 'h00), random_bytes(2)));            // m 00
+      pairs.push_back(make_pair(key_of('h6e), random_bytes(4)));                  // n
+      pairs.push_back(make_pair(key_of('h70, 'h31), random_bytes(6)));            // p1, restart
+      pairs.push_back(make_pair(key_of('h70, 'h32), random_bytes(7)));            // p2
+      pairs.push_back(make_pair(key_of('h71, 'h31), random_bytes(8)));            // q1
+      pairs.push_back(make_pair(key_of('h71, 'h32), random_bytes(9)));            // q2
+      pairs.push_back(make_pair(key_of('h72, 'h31), random_bytes(10)));           // r1, restart
+      pairs.push_back(make_pair(key_of('h72, 'h32), random_bytes(11)));           // r2
+      pairs.push_back(make_pair(key_of('h72, 'h33), random_bytes(12)));           // r3
+      pairs.push_back(make_pair(key_of('h72, 'h34), random_bytes(64)));           // r4
+      pairs.push_back(make_pair(key_of('h73, 'h01), random_bytes(13)));           // s 01, restart
+      pairs.push_back(make_pair(key_of('h73, 'h02), none));                       // s 02
+      pairs.push_back(make_pair(key_of('h74, 'h31), random_bytes(1)));            // t1
+      blocks.push_back(writer.add_data_block(pairs, 4));
+      separators.push_back(key_of('h74, 'h31));
+      second.push_back(make_pair(key_of('h74, 'h32, 'h78), random_bytes(14)));   // t2x
+      second.push_back(make_pair(key_of('h74, 'h33), random_bytes(15)));         // t3
+      // u 10 22 23 .. cut to 1 to 16 bytes: each length is a key of its own
+      for (int length = 1; length <= 16; length++)
+        second.push_back(make_pair(key_cut(make_key(base), length), random_bytes(length)));
+      blocks.push_back(writer.add_data_block(second, 4));
+      separators.push_back(second[second.size() - 1].key);
+      third.push_back(make_pair(key_of('h77, 'h31), random_bytes(2)));            // w1
+      third.push_back(make_pair(key_of('h77, 'h32), random_bytes(2)));            // w2
+      blocks.push_back(writer.add_data_block(third, 4));
+      separators.push_back(key_of('h77, 'h33));                                   // w3, inside the range of w3x
+      fourth.push_back(make_pair(key_of('h77, 'h33, 'h78), random_bytes(3)));     // w3x
+      fourth.push_back(make_pair(key_of('h77, 'h34), random_bytes(3)));           // w4
+      blocks.push_back(writer.add_data_block(fourth, 4));
+      separators.push_back(key_of('h77, 'h34));
+
+      // long values and two-byte value lengths, at a restart and inside an interval
+      fifth.push_back(make_pair(key_of('h79, 'h31), random_bytes(3)));            // y1, restart
+      fifth.push_back(make_pair(key_of('h79, 'h32), random_bytes(200)));          // y2
+      fifth.push_back(make_pair(key_of('h79, 'h33, 'h01), random_bytes(5)));      // y3 01
+      fifth.push_back(make_pair(key_of('h79, 'h33, 'h02), random_bytes(130)));    // y3 02
+      fifth.push_back(make_pair(key_of('h79, 'h34), random_bytes(1)));            // y4, restart
+      fifth.push_back(make_pair(key_of('h79, 'h35), random_bytes(64)));           // y5
+      fifth[0].length_size = 2;
+      fifth[2].length_size = 2;
+      fifth[4].length_size = 2;
+      blocks.push_back(writer.add_data_block(fifth, 4));
+      separators.push_back(key_of('h79, 'h35));
+      void'(writer.add_partition(blocks, separators, separators[separators.size() - 1]));
+    end
+    void'(writer.add_top_index());
+    directed = writer.content;
+    install_table(0, directed, 0);
+
+    // every command goes with the outcome that the specification gives for it
+    items.push_back(make_prefix(0, key_of('h6b, 'h00, 'h77), 2));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(directed.pairs[1].value);
+    names.push_back("a key shorter than the prefix, whose padding equals its zero byte, is passed");
+    items.push_back(make_prefix(0, key_of('h6d, 'h00, 'h00), 3));
+    intended.push_back(STATUS_NOT_FOUND);
+    values.push_back(none);
+    names.push_back("a key shorter than the prefix below it, then a key above the range");
+    items.push_back(make_prefix(0, key_of('h71, 'h39), 1));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(directed.pairs[6].value);
+    names.push_back("keys before the prefix range in the restart interval are passed");
+    items.push_back(make_prefix(0, key_of('h71, 'h32), 2));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(directed.pairs[7].value);
+    names.push_back("a whole key as its own prefix, in the middle of an interval");
+    items.push_back(make_prefix(0, key_of('h72), 1));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(directed.pairs[8].value);
+    names.push_back("the range starts at the restart after the scanned interval");
+    items.push_back(make_prefix(0, key_of('h73, 'h7f), 1));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(directed.pairs[12].value);
+    names.push_back("the range starts at the restart after the scanned interval, 64-byte value before it");
+    items.push_back(make_prefix(0, key_of('h72, 'h39), 2));
+    intended.push_back(STATUS_NOT_FOUND);
+    values.push_back(none);
+    names.push_back("the scan stops at the next restart's key, whose leading bytes differ");
+    items.push_back(make_prefix(0, key_of('h72, 'h34), 2));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(directed.pairs[11].value);
+    names.push_back("the last key of an interval, with a 64-byte value");
+    items.push_back(make_prefix(0, key_of('h6c), 1));
+    intended.push_back(STATUS_NOT_FOUND);
+    values.push_back(none);
+    names.push_back("an empty range between two keys of an interval");
+    items.push_back(make_prefix(0, key_of('h74, 'h32, 'h00), 2));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(directed.pairs[15].value);
+    names.push_back("the range starts at the first key of the next block, behind a last-key separator");
+    items.push_back(make_prefix(0, key_of('h77, 'h33), 2));
+    intended.push_back(STATUS_NOT_FOUND);
+    values.push_back(none);
+    names.push_back("a separator inside the range: the next block's first key is not searched");
+    items.push_back(make_prefix(0, key_of('h77, 'h33, 'h78), 3));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(first_with_prefix(directed, key_of('h77, 'h33, 'h78)).value);
+    names.push_back("a range inside the block after that separator");
+    items.push_back(make_prefix(0, key_of('h78), 1));
+    intended.push_back(STATUS_NOT_FOUND);
+    values.push_back(none);
+    names.push_back("an empty range between two blocks");
+    items.push_back(make_prefix(0, key_of('h7a), 1));
+    intended.push_back(STATUS_NOT_FOUND);
+    values.push_back(none);
+    names.push_back("a prefix above every separator");
+    items.push_back(make_prefix(0, key_of('h79, 'h39), 1));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(first_with_prefix(directed, key_of('h79, 'h31)).value);
+    names.push_back("a restart entry with a two-byte value length");
+    items.push_back(make_prefix(0, key_of('h79, 'h32), 2));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(first_with_prefix(directed, key_of('h79, 'h32)).value);
+    names.push_back("an entry with a 200-byte value");
+    items.push_back(make_prefix(0, key_of('h79, 'h33, 'h7f), 2));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(first_with_prefix(directed, key_of('h79, 'h33, 'h01)).value);
+    names.push_back("an entry with a two-byte value length inside an interval, after a 200-byte value");
+    items.push_back(make_prefix(0, key_of('h79, 'h33, 'h02), 3));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(first_with_prefix(directed, key_of('h79, 'h33, 'h02)).value);
+    names.push_back("an entry with a 130-byte value");
+    items.push_back(make_prefix(0, key_of('h79, 'h33, 'h03), 3));
+    intended.push_back(STATUS_NOT_FOUND);
+    values.push_back(none);
+    names.push_back("the scan stops at the next restart's key, which has a two-byte value length");
+    items.push_back(make_prefix(0, key_of('h6b), 1));
+    intended.push_back(STATUS_FOUND);
+    values.push_back(directed.pairs[0].value);
+    names.push_back("a prefix equal to the table's first key");
+
+    // prefix lengths 1 to 16: a cut key that is a key, with other bytes after it, and one that no key begins with
+    for (int length = 1; length <= 16; length++) begin
+      key_t key;
+      key_t other;
+      kv_pair first;
+      key = make_key(base);
+      for (int b = length; b < 16; b++) key.data[8*b +: 8] = $urandom_range(255, 0);
+      other = key;
+      other.data[8*(length - 1) +: 8] = key.data[8*(length - 1) +: 8] + 8'd1;
+      first = first_with_prefix(directed, key_cut(key, length));
+      items.push_back(make_prefix(0, key, length));
+      intended.push_back(STATUS_FOUND);
+      values.push_back(first.value);
+      names.push_back($sformatf("prefix length %0d, found", length));
+      items.push_back(make_prefix(0, other, length));
+      intended.push_back(STATUS_NOT_FOUND);
+      values.push_back(none);
+      names.push_back($sformatf("prefix length %0d, stopped", length));
+    end
+
+    foreach (items[i]) begin
+      expected outcome;
+      outcome = model.execute(items[i].data);
+      if (outcome.status != intended[i])
+        fail($sformatf("reference model: %s gives %s", names[i], outcome.describe()));
+    end
+    foreach (items[i]) send(items[i]);
+    foreach (items[i]) expect_prefix(items[i], intended[i], values[i], names[i]);
+
+    // commands that must be BAD_COMMAND
+    items = {};
+    for (int kind = 0; kind < 8; kind++) begin
+      command item;
+      item = make_lookup(0, directed.pairs[$urandom_range(directed.pairs.size() - 1, 0)].key);
+      case (kind)
+        0: item.data[154] = 1'b1;
+        1: begin
+          item.data[154] = 1'b1;
+          item.data[159:155] = 5'($urandom_range(31, 17));
+        end
+        2: begin
+          item.data[154] = 1'b1;
+          item.data[159:155] = 5'd17;
+        end
+        3: begin
+          item.data[132:128] = 5'd3;
+          item.data[154] = 1'b1;
+          item.data[159:155] = 5'd4;
+        end
+        4: item.data[159:155] = 5'($urandom_range(31, 1));
+        5: begin
+          item = make_load(0, directed.top_offset);
+          item.data[154] = 1'b1;
+          item.data[159:155] = 5'd1;
+        end
+        6: begin
+          item.data[154] = 1'b1;
+          item.data[159:155] = 5'd1;
+          item.data[160 + $urandom_range(31, 0)] = 1'b1;
+        end
+        default: begin
+          item.data[132:128] = 5'd0;
+          item.data[154] = 1'b1;
+          item.data[159:155] = 5'd1;
+        end
+      endcase
+      items.push_back(item);
+    end
+    foreach (items[i]) send(items[i]);
+    foreach (items[i]) expect_status(items[i], STATUS_BAD_COMMAND, $sformatf("bad prefix command %0d", i));
+    check_sticky("directed prefix lookups");
+
+    // Restarts whose 16-byte keys start at byte 15 or 14 of a word, in turn, so that their bytes 14 and 15 come
+    // with the entry's third word. A 15-byte cut key that such a restart begins with, after an interval of keys
+    // below it, is found at that restart; one that differs from it in byte 14 alone is not.
+    begin
+      table_content late;
+      kv_list pairs;
+      entry_list entries;
+      block_info blocks[$];
+      key_t separators[$];
+      int offset;
+      writer = new(model.files[3], 16);
+      for (int r = 0; r < 8; r++) begin
+        for (int n = 0; n < 2; n++) begin
+          bytes_t text;
+          for (int b = 0; b < 14; b++) text.push_back(base[b]);
+          text.push_back(8'h20 + 2 * r);
+          text.push_back(8'h41 + n);
+          pairs.push_back(make_pair(make_key(text), random_bytes(1 + n)));
+        end
+      end
+      entries = data_entries(pairs, 2);
+      offset = 0;
+      foreach (entries[i]) begin
+        if (i % 2 == 1) begin
+          int target;
+          target = ((i / 2) % 2 == 0) ? 15 : 14;
+          entries[i].value = random_bytes(((target - (offset + 3 + entries[i].delta.size())) % 16 + 16) % 16);
+        end
+        pairs[i].value = entries[i].value;
+        offset += 3 + entries[i].delta.size() + entries[i].value.size();
+      end
+      blocks.push_back(writer.add_data_layout(layout_block(entries), pairs, 2));
+      separators.push_back(pairs[pairs.size() - 1].key);
+      void'(writer.add_partition(blocks, separators, separators[0]));
+      void'(writer.add_top_index());
+      late = writer.content;
+      install_table(3, late, 300);
+      items = {};
+      intended = {};
+      values = {};
+      names = {};
+      for (int r = 1; r < 8; r++) begin
+        for (int miss = 0; miss < 2; miss++) begin
+          bytes_t text;
+          for (int b = 0; b < 14; b++) text.push_back(base[b]);
+          text.push_back(8'h20 + 2 * r - miss);
+          text.push_back($urandom_range(255, 0));
+          items.push_back(make_prefix(3, make_key(text), 15));
+          intended.push_back(miss ? STATUS_NOT_FOUND : STATUS_FOUND);
+          values.push_back(miss ? none : pairs[2 * r].value);
+          names.push_back($sformatf("restart %0d at byte %0d, late bytes, %s", r, (r % 2 == 1) ? 15 : 14,
+                                    miss ? "byte 14 differs" : "found"));
+        end
+      end
+      foreach (items[i]) begin
+        expected outcome;
+        outcome = model.execute(items[i].data);
+        if (outcome.status != intended[i])
+          fail($sformatf("reference model: %s gives %s", names[i], outcome.describe()));
+      end
+      foreach (items[i]) send(items[i]);
+      foreach (items[i]) expect_prefix(items[i], intended[i], values[i], names[i]);
+    end
+
+    // Keys that differ from a base in a single byte, with separators that are their blocks' last keys, so the
+    // first key that begins with the cut key is the answer. The cut keys are taken from keys and from near
+    // misses, at every length, and the filter does not know them.
+    one_byte = one_byte_table(model.files[1], 16);
+    install_table(1, one_byte, 100);
+    items = {};
+    for (int i = 0; i < 192; i++) begin
+      key_t key;
+      int length;
+      kv_pair first;
+      expected outcome;
+      key = any_key(one_byte);
+      if (i % 4 == 3) key = near_key(key);
+      length = 1 + (i % 16);
+      if (length > key.len) length = key.len;
+      items.push_back(make_prefix(1, key, length));
+      first = first_with_prefix(one_byte, key_cut(key, length));
+      outcome = model.execute(items[i].data);
+      if (!((first == null && outcome.status == STATUS_NOT_FOUND) ||
+            (first != null && outcome.status == STATUS_FOUND && outcome.value == first.value)))
+        fail($sformatf("reference model: prefix %s gives %s", key_text(key_cut(key, length)), outcome.describe()));
+    end
+    run_all(items);
+
+    // full lookups of the same table are unchanged
+    items = {};
+    for (int i = 0; i < 48; i++) items.push_back(make_lookup(1, (i % 3 == 2) ? near_key(any_key(one_byte))
+                                                                            : any_key(one_byte)));
+    run_all(items);
+
+    // prefix and full lookups that wait in the dispatcher
+    held = held_table(model.files[4]);
+    install_table(4, held, 400);
+    held_prefix_lookups(4, held);
+
+    // the longest prefix lookup: the index search tests restart 0, the data search takes six steps, and the
+    // scan reads interval 31 and restart 32, whose 64-byte value is returned
+    writer = new(model.files[2], 16);
+    void'(prefix_worst_partition(writer, bytes_of(8'h40)));
+    void'(writer.add_top_index());
+    worst = writer.content;
+    install_table(2, worst, 200);
+    run_command(make_lookup(2, worst.pairs[16 * 31 + 15].key));
+    fetches = fetch_count;
+    items = {};
+    for (int i = 0; i < 12; i++) begin
+      if (i % 3 == 0) items.push_back(make_lookup(2, worst.pairs[16 * 31 + 15].key));
+      else items.push_back(make_prefix(2, worst.pairs[16 * 32].key, 2));
+    end
+    foreach (items[i]) run_command(items[i]);
+    hold_max = 0;
+    foreach (items[i]) begin
+      if (items[i].status != STATUS_FOUND) fail($sformatf("longest prefix lookup %0d not found", i));
+      if (items[i].hold > ((i % 3 == 0) ? HOLD_LIMIT : PREFIX_HOLD_LIMIT))
+        fail($sformatf("tag %0d held its lane for %0d cycles", items[i].tag, items[i].hold));
+      if (i % 3 != 0 && items[i].hold > hold_max) hold_max = items[i].hold;
+    end
+    if (fetch_count != fetches) fail("the longest prefix lookups fetched with their blocks resident");
+
+    // The review run's worst wide-length format, with a prefix range that opens at restart 32 (P 00 20 00,
+    // a 64-byte value). The walk tests restarts 32, 16, 24, 28, 30 and 31, all at byte 15, and the scan reads
+    // interval 31 at byte 15 and then restart 32, so the cut key P 00 20 is found in the longest prefix
+    // lookup. Shape 3 has two-byte value lengths at the tested restarts and in interval 31, shape 4 one-byte
+    // lengths. Cut keys inside interval 31 are found in the interval itself.
+    for (int shape = 3; shape <= 4; shape++) begin
+      partition_info partition;
+      block_info block;
+      key_t cut;
+      bit prefix_of[$];
+      int wide_hold_max;
+      writer = new(model.files[5], 1024 + 64 * shape);
+      partition = wide_length_partition(writer, 8'h10, shape);
+      void'(writer.add_top_index());
+      wide = writer.content;
+      install_table(5, wide, 480);
+      block = partition.blocks[0];
+
+      // tested restarts and interval 31 at byte 15, with the shape's value-length width
+      foreach (block.layout.entry_offset[i]) begin
+        int offset;
+        bit placed;
+        offset = block.layout.entry_offset[i];
+        placed = (i % 16 == 0) ? walk_tests(WIDE_RESTARTS, WORST_RESTART, i / 16) : i / 16 == WORST_RESTART;
+        if (placed && !(offset % 16 == 15 && block.layout.data[offset + 2][7] == (shape == 3)))
+          fail($sformatf("wide-length prefix block, shape %0d: entry %0d at byte %0d, length byte %02x", shape, i,
+                         offset, block.layout.data[offset + 2]));
+      end
+      run_command(make_lookup(5, block.pairs[16 * (WORST_RESTART + 1)].key));
+      fetches = fetch_count;
+      items = {};
+      prefix_of = {};
+      intended = {};
+      values = {};
+      names = {};
+
+      // the range at the next restart
+      cut = key_of(8'h10, 8'h00, WORST_RESTART + 1);
+      repeat (4) begin
+        items.push_back(make_prefix(5, key_with_tail(cut), 3));
+        prefix_of.push_back(1);
+        intended.push_back(STATUS_FOUND);
+        values.push_back(block.pairs[16 * (WORST_RESTART + 1)].value);
+        names.push_back($sformatf("shape %0d, the range opens at restart 32", shape));
+      end
+      items.push_back(make_prefix(5, key_with_tail(block.pairs[16 * (WORST_RESTART + 1)].key), 4));
+      prefix_of.push_back(1);
+      intended.push_back(STATUS_FOUND);
+      values.push_back(block.pairs[16 * (WORST_RESTART + 1)].value);
+      names.push_back($sformatf("shape %0d, restart 32 as its own prefix", shape));
+      items.push_back(make_lookup(5, cut));
+      prefix_of.push_back(0);
+      intended.push_back(STATUS_NOT_FOUND);
+      values.push_back(none);
+      names.push_back($sformatf("shape %0d, the cut key as a full key", shape));
+
+      // ranges inside interval 31
+      for (int j = 0; j < 16; j += 5) begin
+        key_t member;
+        member = block.pairs[16 * WORST_RESTART + j].key;
+        items.push_back(make_prefix(5, key_with_tail(member), member.len));
+        prefix_of.push_back(1);
+        intended.push_back(STATUS_FOUND);
+        values.push_back(block.pairs[16 * WORST_RESTART + j].value);
+        names.push_back($sformatf("shape %0d, entry %0d of interval 31", shape, j));
+      end
+      items.push_back(make_prefix(5, key_with_tail(key_of(8'h10, 8'h00, WORST_RESTART, 16)), 4));
+      prefix_of.push_back(1);
+      intended.push_back(STATUS_NOT_FOUND);
+      values.push_back(none);
+      names.push_back($sformatf("shape %0d, a range between interval 31 and restart 32", shape));
+      items.push_back(make_lookup(5, block.pairs[16 * WORST_RESTART + 15].key));
+      prefix_of.push_back(0);
+      intended.push_back(STATUS_FOUND);
+      values.push_back(block.pairs[16 * WORST_RESTART + 15].value);
+      names.push_back($sformatf("shape %0d, the last key of interval 31 as a full lookup", shape));
+
+      foreach (items[i]) begin
+        expected outcome;
+        outcome = model.execute(items[i].data);
+        if (outcome.status != intended[i])
+          fail($sformatf("reference model: %s gives %s", names[i], outcome.describe()));
+      end
+      wide_hold_max = 0;
+      foreach (items[i]) begin
+        run_command(items[i]);
+        expect_prefix(items[i], intended[i], values[i], names[i]);
+        if (items[i].hold > (prefix_of[i] ? PREFIX_HOLD_LIMIT : HOLD_LIMIT))
+          fail($sformatf("%s: %s held its lane for %0d cycles", names[i], command_text(items[i]), items[i].hold));
+        if (prefix_of[i] && items[i].hold > wide_hold_max) wide_hold_max = items[i].hold;
+      end
+      if (fetch_count != fetches)
+        fail($sformatf("wide-length prefix lookups, shape %0d: fetched with the block resident", shape));
+      $display("wide-length prefix range, shape %0d: hold %0d at restart 32, largest %0d", shape, items[0].hold,
+               wide_hold_max);
+      if (wide_hold_max > hold_max) hold_max = wide_hold_max;
+    end
+
+    $display("FIGURE prefix_hold_max %0d", hold_max);
+    check_counters("prefix");
+    check_sticky("prefix");
+  endtask
+
+    string also_name;
   // FETCH PORT ORDER
 
   int  granted_lanes[$];
@@ -3377,8 +4018,24 @@
       "dma":          run_dma();
       "review":       run_review();
       "long_values":  run_long_values();
+      "prefix":       run_prefix();
       default:        fail({"no run named ", test_name});
     endcase
+
+    // A bench holds at most twelve runs, so the revision's own test follows another run's test.
+    if ($value$plusargs("also=%s", also_name)) begin
+      settle_status();
+      write_register(ADDRESS_STICKY, 32'hff);
+      sticky_expected = 0;
+      sticky_unknown = 0;
+
+      // fresh table images, since the first test's blocks stay at their offsets
+      foreach (model.files[t]) model.files[t] = new();
+      case (also_name)
+        "prefix": run_prefix();
+        default: fail({"no run named ", also_name});
+      endcase
+    end
     drain();
     if (!(command_queue.size() == 0 && outstanding.size() == 0)) fail("commands left without results");
     $display("%0d results since the last core reset, %0d fetches, %0d blocks sent, %0d core and %0d fabric resets",
diff -ruN a/tb/sst_model_pkg.sv b/tb/sst_model_pkg.sv
--- a/tb/sst_model_pkg.sv
+++ b/tb/sst_model_pkg.sv
@@ -874,7 +874,9 @@
       return text;
     endfunction
 
-    function int search_data(key_t key, output bytes_t found_value);
+    // A prefix lookup scans on into the next restart's entry and is found at the first key at or above its
+    // cut key when that key begins with it.
+    function int search_data(key_t key, bit prefix, output bytes_t found_value);
       int current;
       int offset;
       int stop;
@@ -885,7 +887,8 @@
       current = find_restart(key);
       if (corrupt) return STATUS_CORRUPT_BLOCK;
       offset = restart(current);
-      stop = (current + 1 < restarts) ? restart(current + 1) : end_of_entries;
+      if (prefix || current + 1 >= restarts) stop = end_of_entries;
+      else stop = restart(current + 1);
       if (corrupt) return STATUS_CORRUPT_BLOCK;
       previous = '0;
       first = 1;
@@ -894,6 +897,11 @@
         parse(offset, previous, first);
         if (corrupt) return STATUS_CORRUPT_BLOCK;
         compare = key_compare(entry_key, key);
+        if (prefix && compare >= 0) begin
+          if (common_prefix(entry_key, key) < key.len) return STATUS_NOT_FOUND;
+          found_value = value();
+          return STATUS_FOUND;
+        end
         if (compare == 0) begin
           found_value = value();
           return STATUS_FOUND;
@@ -973,13 +981,19 @@
       int opcode;
       int table_number;
       int len;
+      bit prefix;
+      int prefix_length;
       opcode = command[153:152];
       table_number = command[135:133];
       len = command[132:128];
-      if (opcode > OPCODE_LOAD_INDEX || command[191:154] != 0) return bad_command();
+      prefix = command[154];
+      prefix_length = command[159:155];
+      if (opcode > OPCODE_LOAD_INDEX || command[191:160] != 0) return bad_command();
+      if (prefix ? opcode != OPCODE_LOOKUP : prefix_length != 0) return bad_command();
       if (opcode == OPCODE_LOAD_INDEX) return load_index(table_number, command[39:0]);
       if (len == 0 || len > 16) return bad_command();
-      return lookup(table_number, key_from_command(command[127:0], len));
+      if (prefix && (prefix_length == 0 || prefix_length > len)) return bad_command();
+      return lookup(table_number, key_from_command(command[127:0], prefix ? prefix_length : len), prefix);
     endfunction
 
     function expected load_index(int table_number, longint offset);
@@ -1027,7 +1041,7 @@
       return outcome;
     endfunction
 
-    function expected lookup(int table_number, key_t key);
+    function expected lookup(int table_number, key_t key, bit prefix = 0);
       expected outcome;
       int found_slot;
       if (!loaded[table_number]) begin
@@ -1047,10 +1061,10 @@
         outcome = new(STATUS_NOT_FOUND);
         return outcome;
       end
-      return lane_lookup(table_number, slot_word[found_slot], key);
+      return lane_lookup(table_number, slot_word[found_slot], key, prefix);
     endfunction
 
-    function expected lane_lookup(int table_number, logic [63:0] word, key_t key);
+    function expected lane_lookup(int table_number, logic [63:0] word, key_t key, bit prefix = 0);
       expected outcome;
       block_image filter;
       block_image index;
@@ -1082,8 +1096,9 @@
         return outcome;
       end
 
-      // the filter test and the index search overlap, so a filter miss may also meet a corrupt index partition
-      filter_pass = filter_passes(filter, key);
+      // the filter test and the index search overlap, so a filter miss may also meet a corrupt index partition;
+      // a prefix lookup passes the filter, which holds whole keys only
+      filter_pass = prefix || filter_passes(filter, key);
       index_reader = new(index, int'(word[19:8]) + 1, 1);
       index_status = index_reader.search_index(key, block_offset, block_size);
       if (!filter_pass) begin
@@ -1112,7 +1127,7 @@
         return outcome;
       end
       data_reader = new(data, block_size, 0);
-      data_status = data_reader.search_data(key, value);
+      data_status = data_reader.search_data(key, prefix, value);
       outcome.status = data_status;
       if (data_status == STATUS_FOUND) outcome.value = value;
       if (data_status == STATUS_CORRUPT_BLOCK) outcome.sticky = STICKY_CORRUPT;
@@ -1607,12 +1622,20 @@
   // Shape 0 writes the tested restarts' value lengths in two bytes (80 00 when empty), shape 1 also those of
   // interval WORST_RESTART, and shape 2 writes shortest lengths and gives the tested restarts values of 128
   // bytes. Restart WORST_RESTART then holds 137, so that the entry behind it still starts at byte 15.
+  // Shapes 3 and 4 open a prefix range at the next restart, keyed prefix + r + 00, which starts at byte 15
+  // and holds the 64-byte value in place of the interval's last entry. Shape 3 writes lengths as shape 1 does,
+  // and shape 4 in one byte.
   function automatic block_info wide_length_block(table_writer writer, bytes_t prefix, int shape);
     kv_list pairs;
     entry_list entries;
     bytes_t empty;
     int offset;
     int size;
+    int last_sized;
+    int long_entry;
+
+    last_sized = (shape >= 3) ? WORST_RESTART + 1 : WORST_RESTART;
+    long_entry = (shape >= 3) ? 16 * (WORST_RESTART + 1) : 16 * WORST_RESTART + 15;
 
     // keys and length forms
     for (int r = 0; r < WIDE_RESTARTS; r++) begin
@@ -1621,13 +1644,13 @@
         kv_pair pair;
         text = prefix;
         text.push_back(r);
-        if (j > 0) text.push_back(j);
+        if (j > 0 || (shape >= 3 && r == WORST_RESTART + 1)) text.push_back(j);
         pair = make_pair(make_key(text), empty);
         if (j == 0 && walk_tests(WIDE_RESTARTS, WORST_RESTART, r)) begin
           if (shape == 2) pair.value = random_bytes(128);
-          else pair.length_size = 2;
+          else if (shape != 4) pair.length_size = 2;
         end
-        if (shape == 1 && r == WORST_RESTART) pair.length_size = 2;
+        if ((shape == 1 || shape == 3) && r == WORST_RESTART) pair.length_size = 2;
         pairs.push_back(pair);
       end
     end
@@ -1641,8 +1664,8 @@
       bit tested;
       next = i + 1;
       header = 2 + varint_bytes(entries[i].value.size(), entries[i].length_size).size();
-      tested = next % 16 == 0 && next / 16 <= WORST_RESTART && walk_tests(WIDE_RESTARTS, WORST_RESTART, next / 16);
-      if (i == 16 * WORST_RESTART + 15) entries[i].value = random_bytes(64);
+      tested = next % 16 == 0 && next / 16 <= last_sized && walk_tests(WIDE_RESTARTS, WORST_RESTART, next / 16);
+      if (i == long_entry) entries[i].value = random_bytes(64);
       else if (tested || (next / 16 == WORST_RESTART && next % 16 != 0)) begin
         size = entries[i].value.size();
         size += ((15 - (offset + header + entries[i].delta.size() + size)) % 16 + 16) % 16;

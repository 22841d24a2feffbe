// Reference model of the SSTable lookup engine: table images, index loads and lookups.
package sst_model_pkg;

  // STATUS CODES
  localparam int STATUS_FOUND         = 0;
  localparam int STATUS_NOT_FOUND     = 1;
  localparam int STATUS_BAD_COMMAND   = 2;
  localparam int STATUS_CORRUPT_BLOCK = 3;
  localparam int STATUS_BLOCK_ERROR   = 4;
  localparam int STATUS_INDEX_LOADED  = 5;
  localparam int STATUS_NOT_LOADED    = 6;

  // OPCODES
  localparam int OPCODE_LOOKUP     = 0;
  localparam int OPCODE_LOAD_INDEX = 1;

  // STICKY FLAGS
  localparam int STICKY_CORRUPT     = 1;
  localparam int STICKY_BLOCK_ERROR = 2;
  localparam int STICKY_BAD_COMMAND = 4;
  localparam int STICKY_INDEX_ERROR = 8;

  // REGISTERS
  localparam int ADDRESS_ID            = 'h000;
  localparam int ADDRESS_LANES         = 'h004;
  localparam int ADDRESS_CONFIG_STATUS = 'h008;
  localparam int ADDRESS_STICKY        = 'h00c;
  localparam int ADDRESS_LOOKUPS       = 'h010;
  localparam int ADDRESS_FOUND         = 'h014;
  localparam int ADDRESS_TABLE_DESC    = 'h100;
  localparam logic [31:0] ID_VALUE     = 32'h534c4501;

  // SIZES
  localparam int TABLES         = 8;
  localparam int SLOTS          = 512;
  localparam int PAGE_BYTES     = 4096;
  localparam int DEST_TOP_INDEX = 31;
  localparam int WORST_RESTART  = 31;   // the walk over 40 restarts takes all six steps to reach it

  typedef enum int {
    FAULT_NONE,
    FAULT_FLAG,
    FAULT_EARLY,
    FAULT_LATE
  } fault_t;

  typedef enum int {
    KIND_FILTER,
    KIND_INDEX,
    KIND_DATA,
    KIND_TOP_INDEX
  } kind_t;

  typedef struct packed {
    logic [7:0]   len;
    logic [127:0] data;   // byte i in bits 8i+7:8i, zero beyond the length
  } key_t;

  typedef byte unsigned bytes_t[$];

  // KEYS

  function automatic key_t make_key(bytes_t text);
    key_t key;
    key = '0;
    key.len = text.size();
    foreach (text[i]) key.data[8*i +: 8] = text[i];
    return key;
  endfunction

  function automatic key_t key_from_command(logic [127:0] data, int len);
    key_t key;
    key = '0;
    key.len = len;
    for (int i = 0; i < len; i++) key.data[8*i +: 8] = data[8*i +: 8];
    return key;
  endfunction

  function automatic key_t key_append(key_t key, byte unsigned value);
    key_t longer;
    longer = key;
    longer.data[8*key.len +: 8] = value;
    longer.len = key.len + 1;
    return longer;
  endfunction

  function automatic int key_compare(key_t a, key_t b);
    int shorter;
    shorter = (a.len < b.len) ? a.len : b.len;
    for (int i = 0; i < shorter; i++) begin
      if (a.data[8*i +: 8] != b.data[8*i +: 8]) return (a.data[8*i +: 8] < b.data[8*i +: 8]) ? -1 : 1;
    end
    if (a.len == b.len) return 0;
    return (a.len < b.len) ? -1 : 1;
  endfunction

  function automatic int common_prefix(key_t a, key_t b);
    int n;
    n = 0;
    while (n < a.len && n < b.len && a.data[8*n +: 8] == b.data[8*n +: 8]) n++;
    return n;
  endfunction

  function automatic string key_text(key_t key);
    string text;
    text = "";
    for (int i = 0; i < key.len; i++) text = {text, $sformatf("%02x", key.data[8*i +: 8])};
    return (key.len == 0) ? "(empty)" : text;
  endfunction

  function automatic string status_name(int status);
    case (status)
      STATUS_FOUND:         return "FOUND";
      STATUS_NOT_FOUND:     return "NOT_FOUND";
      STATUS_BAD_COMMAND:   return "BAD_COMMAND";
      STATUS_CORRUPT_BLOCK: return "CORRUPT_BLOCK";
      STATUS_BLOCK_ERROR:   return "BLOCK_ERROR";
      STATUS_INDEX_LOADED:  return "INDEX_LOADED";
      STATUS_NOT_LOADED:    return "NOT_LOADED";
      default:              return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic bytes_t random_bytes(int count);
    bytes_t text;
    repeat (count) text.push_back($urandom_range(255, 0));
    return text;
  endfunction

  // keys drawn from a few common bytes share prefixes often
  function automatic key_t random_key(int shortest, int longest);
    bytes_t text;
    byte unsigned common[5];
    int len;
    common = '{8'h00, 8'h01, 8'h61, 8'h62, 8'hff};
    len = $urandom_range(longest, shortest);
    repeat (len) begin
      if ($urandom_range(2, 0) == 0) text.push_back(common[$urandom_range(4, 0)]);
      else text.push_back($urandom_range(255, 0));
    end
    return make_key(text);
  endfunction

  // FILTER HASH

  function automatic logic [31:0] crc32(bytes_t message);
    logic [31:0] crc;
    crc = 32'hffffffff;
    foreach (message[i]) begin
      crc = crc ^ {24'h0, message[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hedb88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] filter_hash(key_t key);
    bytes_t message;
    for (int i = 0; i < 16; i++) message.push_back(key.data[8*i +: 8]);
    message.push_back(key.len);
    return crc32(message);
  endfunction

  function automatic int filter_line(logic [31:0] hash);
    return int'(hash[5:0]);
  endfunction

  function automatic int filter_probe(logic [31:0] hash, int i);
    int base;
    int step;
    base = int'(hash[14:6]);
    step = int'({hash[22:15], 1'b1});
    return (base + i * step) % 512;
  endfunction

  // TABLE IMAGES

  class block_image;
    bytes_t data;
    int request_bytes;   // size that the handles ask for
    kind_t kind;
    fault_t fault;

    function new(bytes_t data, kind_t kind);
      this.data = data;
      this.request_bytes = data.size();
      this.kind = kind;
      this.fault = FAULT_NONE;
    endfunction

    // bytes past the stored data read as zero, as a buffer holds them
    function byte unsigned at(int i);
      return (i >= 0 && i < data.size()) ? data[i] : 8'h00;
    endfunction

    function int le16(int i);
      return int'(at(i)) | (int'(at(i + 1)) << 8);
    endfunction
  endclass

  // constructors lose wide and queue arguments that are not variables, so blocks and pairs are made here
  function automatic block_image make_image(bytes_t data, kind_t kind);
    block_image block;
    block = new(data, kind);
    return block;
  endfunction

  // six probe bits of the key's line in a filter partition
  function automatic bit filter_passes(block_image filter, key_t key);
    logic [31:0] hash;
    hash = filter_hash(key);
    for (int i = 0; i < 6; i++) begin
      int bit_number;
      byte unsigned line_byte;
      bit_number = filter_probe(hash, i);
      line_byte = filter.at(64 * filter_line(hash) + bit_number / 8);
      if (line_byte[bit_number % 8] == 1'b0) return 0;
    end
    return 1;
  endfunction

  class table_image;
    block_image blocks[longint];   // by byte offset in the table file

    function void add(longint offset, block_image block);
      if (blocks.exists(offset)) $fatal(1, "two blocks at offset %0d of one table image", offset);
      blocks[offset] = block;
    endfunction

    function block_image find(longint offset);
      if (!blocks.exists(offset)) return null;
      return blocks[offset];
    endfunction
  endclass

  // BLOCK LAYOUT

  class kv_pair;
    key_t key;
    bytes_t value;
    int length_size;   // bytes of the value-length varint, 0 for the shortest form

    function new(key_t key, bytes_t value);
      this.key = key;
      this.value = value;
      this.length_size = 0;
    endfunction
  endclass

  typedef kv_pair kv_list[$];

  function automatic kv_pair make_pair(key_t key, bytes_t value);
    kv_pair pair;
    pair = new(key, value);
    return pair;
  endfunction

  class entry;
    int shared;
    bytes_t delta;
    bytes_t value;
    bit restart;
    int length_size;   // bytes of the value-length varint, 0 for the shortest form
  endclass

  // LevelDB varint32 of the value length, padded with continuation bytes to size when size is given
  function automatic bytes_t varint_bytes(int value, int size = 0);
    bytes_t text;
    int rest;
    rest = value;
    do begin
      text.push_back(rest & 'h7f);
      rest = rest >> 7;
    end while (rest != 0);
    while (text.size() < size) text.push_back(8'h00);
    for (int i = 0; i + 1 < text.size(); i++) text[i] = text[i] | 8'h80;
    return text;
  endfunction

  typedef entry entry_list[$];

  class block_layout;
    bytes_t data;
    int entry_offset[$];
    int restart_offset[$];
    int end_of_entries;
    int array_start;

    function void set_byte(int offset, int value);
      data[offset] = value;
    endfunction

    function void set16(int offset, int value);
      data[offset] = value & 'hff;
      data[offset + 1] = (value >> 8) & 'hff;
    endfunction

    function void push16(int value);
      data.push_back(value & 'hff);
      data.push_back((value >> 8) & 'hff);
    endfunction

    function int restarts();
      return restart_offset.size();
    endfunction
  endclass

  function automatic block_layout layout_block(entry_list entries);
    block_layout layout;
    bytes_t length;
    layout = new();
    foreach (entries[i]) begin
      layout.entry_offset.push_back(layout.data.size());
      if (entries[i].restart) layout.restart_offset.push_back(layout.data.size());
      layout.data.push_back(entries[i].shared);
      layout.data.push_back(entries[i].delta.size());
      length = varint_bytes(entries[i].value.size(), entries[i].length_size);
      foreach (length[b]) layout.data.push_back(length[b]);
      foreach (entries[i].delta[b]) layout.data.push_back(entries[i].delta[b]);
      foreach (entries[i].value[b]) layout.data.push_back(entries[i].value[b]);
    end
    layout.end_of_entries = layout.data.size();
    while (layout.data.size() % 16 != 0) layout.data.push_back(8'h00);
    layout.array_start = layout.data.size();
    foreach (layout.restart_offset[i]) layout.push16(layout.restart_offset[i]);
    layout.push16(layout.end_of_entries);
    layout.push16(layout.restart_offset.size());
    return layout;
  endfunction

  function automatic int block_bytes(entry_list entries);
    int total;
    int restarts;
    total = 0;
    restarts = 0;
    foreach (entries[i]) begin
      total += 2 + varint_bytes(entries[i].value.size(), entries[i].length_size).size() + entries[i].delta.size() +
               entries[i].value.size();
      restarts += entries[i].restart;
    end
    return ((total + 15) / 16) * 16 + 2 * restarts + 4;
  endfunction

  function automatic entry make_entry(int shared, key_t key, bytes_t value, bit restart);
    entry item;
    item = new();
    item.shared = shared;
    item.restart = restart;
    item.value = value;
    item.length_size = 0;
    for (int b = shared; b < key.len; b++) item.delta.push_back(key.data[8*b +: 8]);
    return item;
  endfunction

  // prefix-compressed entries with a restart every interval entries
  function automatic entry_list data_entries(kv_list pairs, int interval);
    entry_list entries;
    key_t previous;
    previous = '0;
    foreach (pairs[i]) begin
      bit restart;
      restart = (i % interval) == 0;
      entries.push_back(make_entry(restart ? 0 : common_prefix(previous, pairs[i].key), pairs[i].key,
                                   pairs[i].value, restart));
      entries[i].length_size = pairs[i].length_size;
      previous = pairs[i].key;
    end
    return entries;
  endfunction

  function automatic bytes_t handle_bytes(longint offset, int size);
    bytes_t value;
    for (int i = 0; i < 5; i++) value.push_back((offset >> (8 * i)) & 'hff);
    value.push_back((size - 1) & 'hff);
    value.push_back(((size - 1) >> 8) & 'hff);
    return value;
  endfunction

  function automatic entry_list index_entries(key_t separators[$], bytes_t handles[$]);
    entry_list entries;
    foreach (separators[i]) entries.push_back(make_entry(0, separators[i], handles[i], 1));
    return entries;
  endfunction

  function automatic bytes_t filter_partition(key_t keys[$], bit all_ones = 0);
    bytes_t filter;
    repeat (PAGE_BYTES) filter.push_back(all_ones ? 8'hff : 8'h00);
    foreach (keys[k]) begin
      logic [31:0] hash;
      hash = filter_hash(keys[k]);
      for (int i = 0; i < 6; i++) begin
        int bit_number;
        bit_number = filter_probe(hash, i);
        filter[64 * filter_line(hash) + bit_number / 8] |= 8'(1 << (bit_number % 8));
      end
    end
    return filter;
  endfunction

  function automatic logic [63:0] handle_word(int separator_length, int index_bytes, longint index_page,
                                              longint filter_page);
    logic [63:0] word;
    word = '0;
    word[4:0] = separator_length;
    word[19:8] = index_bytes - 1;
    word[41:20] = index_page;
    word[63:42] = filter_page;
    return word;
  endfunction

  function automatic bytes_t top_index_block(key_t separators[$], logic [63:0] words[$]);
    bytes_t block;
    foreach (separators[e]) begin
      for (int i = 0; i < 16; i++) block.push_back(separators[e].data[8*i +: 8]);
      for (int i = 0; i < 8; i++) block.push_back(words[e][8*i +: 8]);
      repeat (8) block.push_back(8'h00);
    end
    return block;
  endfunction

  // TABLE CONTENT

  class block_info;
    longint offset;
    kv_list pairs;
    block_layout layout;
    block_image image;
    key_t separator;
  endclass

  class partition_info;
    key_t separator;
    longint filter_page;
    longint index_page;
    int index_bytes;
    block_info blocks[$];
    block_image filter;
    block_image index;
    block_layout index_layout;
    kv_list pairs;
  endclass

  class table_content;
    table_image file;
    partition_info partitions[$];
    longint top_offset;
    kv_list pairs;

    function new(table_image file);
      this.file = file;
    endfunction
  endclass

  // Places blocks in a table file: partitions on their own pages, data blocks packed at any byte alignment.
  class table_writer;
    table_content content;
    longint next_page;
    longint data_cursor;

    function new(table_image file, longint first_page);
      content = new(file);
      next_page = first_page;
      data_cursor = (first_page + 256) * PAGE_BYTES + $urandom_range(15, 0);
    endfunction

    function block_info add_data_layout(block_layout layout, kv_list pairs, int interval);
      block_info block;
      block = new();
      block.layout = layout;
      block.pairs = pairs;
      block.offset = data_cursor;
      block.image = make_image(layout.data, KIND_DATA);
      block.separator = pairs.size() > 0 ? pairs[pairs.size() - 1].key : '0;
      content.file.add(block.offset, block.image);
      data_cursor += layout.data.size() + $urandom_range(40, 0);
      return block;
    endfunction

    function block_info add_data_block(kv_list pairs, int interval);
      return add_data_layout(layout_block(data_entries(pairs, interval)), pairs, interval);
    endfunction

    // handles of blocks that no lookup reaches point at an offset where no block is stored
    function partition_info add_partition(block_info blocks[$], key_t separators[$], key_t partition_separator,
                                          bit all_ones_filter = 0);
      partition_info partition;
      key_t keys[$];
      bytes_t handles[$];
      partition = new();
      partition.blocks = blocks;
      partition.separator = partition_separator;
      foreach (blocks[b]) begin
        handles.push_back(handle_bytes(blocks[b].offset, blocks[b].image.request_bytes));
        foreach (blocks[b].pairs[k]) begin
          keys.push_back(blocks[b].pairs[k].key);
          partition.pairs.push_back(blocks[b].pairs[k]);
        end
      end
      partition.index_layout = layout_block(index_entries(separators, handles));
      partition.index = make_image(partition.index_layout.data, KIND_INDEX);
      partition.index_bytes = partition.index_layout.data.size();
      partition.filter = make_image(filter_partition(keys, all_ones_filter), KIND_FILTER);
      partition.filter_page = next_page;
      partition.index_page = next_page + 1;
      next_page += 2;
      content.file.add(partition.filter_page * PAGE_BYTES, partition.filter);
      content.file.add(partition.index_page * PAGE_BYTES, partition.index);
      content.partitions.push_back(partition);
      foreach (partition.pairs[k]) content.pairs.push_back(partition.pairs[k]);
      return partition;
    endfunction

    function partition_info add_partition_layout(block_layout index_layout, kv_list pairs, key_t partition_separator,
                                                 bit all_ones_filter);
      partition_info partition;
      key_t keys[$];
      partition = new();
      partition.separator = partition_separator;
      partition.pairs = pairs;
      foreach (pairs[k]) keys.push_back(pairs[k].key);
      partition.index_layout = index_layout;
      partition.index = make_image(index_layout.data, KIND_INDEX);
      partition.index_bytes = index_layout.data.size();
      partition.filter = make_image(filter_partition(keys, all_ones_filter), KIND_FILTER);
      partition.filter_page = next_page;
      partition.index_page = next_page + 1;
      next_page += 2;
      content.file.add(partition.filter_page * PAGE_BYTES, partition.filter);
      content.file.add(partition.index_page * PAGE_BYTES, partition.index);
      content.partitions.push_back(partition);
      foreach (pairs[k]) content.pairs.push_back(pairs[k]);
      return partition;
    endfunction

    function bytes_t top_block_bytes();
      key_t separators[$];
      logic [63:0] words[$];
      foreach (content.partitions[p]) begin
        separators.push_back(content.partitions[p].separator);
        words.push_back(handle_word(content.partitions[p].separator.len, content.partitions[p].index_bytes,
                                    content.partitions[p].index_page, content.partitions[p].filter_page));
      end
      return top_index_block(separators, words);
    endfunction

    function longint add_top_index(fault_t fault = FAULT_NONE);
      block_image block;
      longint offset;
      block = make_image(top_block_bytes(), KIND_TOP_INDEX);
      block.fault = fault;
      offset = next_page * PAGE_BYTES + 32 * $urandom_range(60, 0);
      next_page++;
      content.file.add(offset, block);
      if (fault == FAULT_NONE) content.top_offset = offset;
      return offset;
    endfunction
  endclass

  // SORTED KEY SETS

  class key_set;
    kv_pair items[$];

    function int position(key_t key);
      int low;
      int high;
      low = 0;
      high = items.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (key_compare(items[middle].key, key) < 0) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function bit insert(kv_pair pair);
      int at;
      at = position(pair.key);
      if (at < items.size() && key_compare(items[at].key, pair.key) == 0) return 0;
      if (at == items.size()) items.push_back(pair);
      else items.insert(at, pair);
      return 1;
    endfunction

    function kv_pair find(key_t key);
      int at;
      at = position(key);
      if (at < items.size() && key_compare(items[at].key, key) == 0) return items[at];
      return null;
    endfunction
  endclass

  function automatic bytes_t random_value();
    int lengths[10];
    lengths = '{0, 1, 7, 16, 31, 32, 33, 63, 64, 0};
    if ($urandom_range(3, 0) == 0) return random_bytes(lengths[$urandom_range(9, 0)]);
    return random_bytes($urandom_range(64, 0));
  endfunction

  // a separator at or above the last key and below the next key, sometimes with a trailing zero byte
  function automatic key_t choose_separator(key_t last, key_t next, bit has_next);
    key_t candidate;
    if (last.len < 16 && $urandom_range(2, 0) == 0) begin
      candidate = key_append(last, 8'h00);
      if (!has_next || key_compare(candidate, next) < 0) return candidate;
    end
    if (last.len < 15 && $urandom_range(3, 0) == 0) begin
      candidate = key_append(key_append(last, 8'hff), 8'h00);
      if (!has_next || key_compare(candidate, next) < 0) return candidate;
    end
    return last;
  endfunction

  class table_shape;
    int partition_blocks[$];
    int block_keys[$];

    function int total_keys();
      int total;
      total = 0;
      foreach (block_keys[b]) total += block_keys[b];
      return total;
    endfunction
  endclass

  function automatic table_shape random_shape(int partitions, int fewest_blocks, int most_blocks, int fewest_keys,
                                              int most_keys);
    table_shape shape;
    shape = new();
    repeat (partitions) begin
      int blocks;
      blocks = $urandom_range(most_blocks, fewest_blocks);
      shape.partition_blocks.push_back(blocks);
      repeat (blocks) shape.block_keys.push_back($urandom_range(most_keys, fewest_keys));
    end
    return shape;
  endfunction

  function automatic table_shape even_shape(int partitions, int blocks, int total);
    table_shape shape;
    shape = new();
    for (int b = 0; b < partitions * blocks; b++) begin
      if (b % blocks == 0) shape.partition_blocks.push_back(blocks);
      shape.block_keys.push_back((total * (b + 1)) / (partitions * blocks) - (total * b) / (partitions * blocks));
    end
    return shape;
  endfunction

  function automatic kv_list random_pairs(int total);
    key_set keys;
    keys = new();
    while (keys.items.size() < total) begin
      kv_pair pair;
      pair = make_pair(random_key(1, 16), random_value());
      void'(keys.insert(pair));
    end
    return keys.items;
  endfunction

  // sorted pairs cut into partitions and blocks as the shape says
  function automatic table_content build_table(table_image file, longint first_page, kv_list pairs,
                                               table_shape shape);
    table_writer writer;
    int cursor;
    int block_number;
    writer = new(file, first_page);
    cursor = 0;
    block_number = 0;
    foreach (shape.partition_blocks[p]) begin
      block_info blocks[$];
      key_t separators[$];
      for (int b = 0; b < shape.partition_blocks[p]; b++) begin
        kv_list block_pairs;
        block_info block;
        bit has_next;
        key_t next;
        repeat (shape.block_keys[block_number]) begin
          block_pairs.push_back(pairs[cursor]);
          cursor++;
        end
        block_number++;
        has_next = cursor < pairs.size();
        next = has_next ? pairs[cursor].key : '0;
        block = writer.add_data_block(block_pairs, $urandom_range(16, 1));
        block.separator = choose_separator(block_pairs[block_pairs.size() - 1].key, next, has_next);
        blocks.push_back(block);
        separators.push_back(block.separator);
      end
      void'(writer.add_partition(blocks, separators, separators[separators.size() - 1]));
    end
    void'(writer.add_top_index());
    return writer.content;
  endfunction

  // Keys of one 16-byte base that differ from it in a single byte, at every position and every length, so
  // that each byte of the compare decides some pair of neighbouring keys.
  function automatic kv_list one_byte_pairs(bytes_t base, int per_position);
    key_set keys;
    keys = new();
    for (int position = 0; position < 16; position++) begin
      for (int n = 0; n < per_position; n++) begin
        bytes_t text;
        int length;
        length = $urandom_range(16, position + 1);
        for (int i = 0; i < length; i++) text.push_back(base[i]);
        if (position > 0) text[position] = $urandom_range(255, 0);
        void'(keys.insert(make_pair(make_key(text), random_value())));
      end
    end
    return keys.items;
  endfunction

  // three partitions, each of the keys around its own base, so that every lane sees every byte position decide
  function automatic table_content one_byte_table(table_image file, longint first_page);
    table_writer writer;
    writer = new(file, first_page);
    for (int p = 0; p < 3; p++) begin
      bytes_t base;
      kv_list pairs;
      block_info blocks[$];
      key_t separators[$];
      base = random_bytes(16);
      base[0] = 8'h20 + 8'h60 * p;
      pairs = one_byte_pairs(base, 8);
      for (int b = 0; b < 2; b++) begin
        kv_list half;
        for (int i = b * pairs.size() / 2; i < (b + 1) * pairs.size() / 2; i++) half.push_back(pairs[i]);
        blocks.push_back(writer.add_data_block(half, $urandom_range(16, 1)));
        separators.push_back(half[half.size() - 1].key);
      end
      void'(writer.add_partition(blocks, separators, separators[1]));
    end
    void'(writer.add_top_index());
    return writer.content;
  endfunction

  function automatic table_content random_table(table_image file, longint first_page, int partitions,
                                                int fewest_blocks, int most_blocks, int fewest_keys, int most_keys);
    table_shape shape;
    shape = random_shape(partitions, fewest_blocks, most_blocks, fewest_keys, most_keys);
    return build_table(file, first_page, random_pairs(shape.total_keys()), shape);
  endfunction

  // RESULTS

  class expected;
    int status;
    bytes_t value;
    bit by_lane;
    logic [63:0] partition;   // table and handle word of the partition that ran it
    int sticky;               // flags that the result sets
    int sticky_unknown;       // flags that the specification leaves open
    expected alternative;     // another outcome that the specification allows
    string note;

    function new(int status = -1, bit by_lane = 0);
      this.status = status;
      this.by_lane = by_lane;
      this.sticky = 0;
      this.sticky_unknown = 0;
      this.partition = '0;
      this.alternative = null;
      this.note = "";
    endfunction

    function string describe();
      string text;
      text = status_name(status);
      if (status == STATUS_FOUND) text = {text, $sformatf(" with %0d value bytes", value.size())};
      if (alternative != null) text = {text, " or ", alternative.describe()};
      return text;
    endfunction
  endclass

  // BLOCK SEARCH

  // Reads one block as the searcher does, and checks only what it reads.
  class block_reader;
    block_image block;
    int size;
    bit is_index;
    bit corrupt;
    int end_of_entries;
    int restarts;
    int array_start;
    key_t entry_key;
    int value_start;
    int value_length;
    int next_offset;

    function new(block_image block, int size, bit is_index);
      this.block = block;
      this.size = size;
      this.is_index = is_index;
      corrupt = 0;
      if (size < 4) begin
        corrupt = 1;
        return;
      end
      end_of_entries = block.le16(size - 4);
      restarts = block.le16(size - 2);
      array_start = ((end_of_entries + 15) / 16) * 16;
      if (restarts == 0 || size != array_start + 2 * restarts + 4) corrupt = 1;
    endfunction

    function int restart(int i);
      int offset;
      offset = block.le16(array_start + 2 * i);
      if (offset >= end_of_entries) corrupt = 1;
      return offset;
    endfunction

    function void parse(int offset, key_t previous, bit restart_entry);
      int shared;
      int unshared;
      int header;
      byte unsigned low;
      byte unsigned high;
      if (offset + 3 > end_of_entries) begin
        corrupt = 1;
        return;
      end
      shared = block.at(offset);
      unshared = block.at(offset + 1);

      // value-length varint of one or two bytes
      low = block.at(offset + 2);
      high = block.at(offset + 3);
      header = low[7] ? 4 : 3;
      value_length = low[7] ? (int'(low[6:0]) | (int'(high) << 7)) : int'(low);
      if (low[7] && high[7]) corrupt = 1;

      if (shared + unshared == 0 || shared + unshared > 16) corrupt = 1;
      if (is_index && (shared != 0 || low != 7)) corrupt = 1;
      if (is_index && block.le16(offset + 3 + unshared + 5) >= PAGE_BYTES) corrupt = 1;
      if (!is_index && restart_entry && shared != 0) corrupt = 1;
      if (offset + header + unshared + value_length > end_of_entries) corrupt = 1;
      if (corrupt) return;

      // bytes of the previous key beyond its length are zero, so a long shared length has one outcome
      entry_key = '0;
      for (int i = 0; i < shared; i++) entry_key.data[8*i +: 8] = previous.data[8*i +: 8];
      for (int i = 0; i < unshared; i++) entry_key.data[8*(shared + i) +: 8] = block.at(offset + header + i);
      entry_key.len = shared + unshared;
      value_start = offset + header + unshared;
      next_offset = value_start + value_length;
    endfunction

    // walks the restart index from its top bit; an index partition keeps restarts below the key
    function int find_restart(key_t key);
      int bits;
      int current;
      bits = 0;
      while ((1 << bits) < restarts) bits++;
      current = 0;
      for (int j = bits - 1; j >= 0; j--) begin
        int candidate;
        candidate = current + (1 << j);
        if (candidate < restarts) begin
          int compare;
          parse(restart(candidate), '0, 1);
          if (corrupt) return 0;
          compare = key_compare(entry_key, key);
          if (is_index ? compare < 0 : compare <= 0) current = candidate;
        end
      end
      return current;
    endfunction

    function bytes_t value();
      bytes_t text;
      for (int i = 0; i < value_length; i++) text.push_back(block.at(value_start + i));
      return text;
    endfunction

    function int search_data(key_t key, output bytes_t found_value);
      int current;
      int offset;
      int stop;
      key_t previous;
      bit first;
      found_value = {};
      if (corrupt) return STATUS_CORRUPT_BLOCK;
      current = find_restart(key);
      if (corrupt) return STATUS_CORRUPT_BLOCK;
      offset = restart(current);
      stop = (current + 1 < restarts) ? restart(current + 1) : end_of_entries;
      if (corrupt) return STATUS_CORRUPT_BLOCK;
      previous = '0;
      first = 1;
      while (offset < stop) begin
        int compare;
        parse(offset, previous, first);
        if (corrupt) return STATUS_CORRUPT_BLOCK;
        compare = key_compare(entry_key, key);
        if (compare == 0) begin
          found_value = value();
          return STATUS_FOUND;
        end
        if (compare > 0) return STATUS_NOT_FOUND;
        previous = entry_key;
        offset = next_offset;
        first = 0;
      end
      return STATUS_NOT_FOUND;
    endfunction

    function int search_index(key_t key, output longint block_offset, output int block_size);
      int current;
      block_offset = 0;
      block_size = 0;
      if (corrupt) return STATUS_CORRUPT_BLOCK;
      current = find_restart(key);
      if (corrupt) return STATUS_CORRUPT_BLOCK;
      parse(restart(current), '0, 1);
      if (corrupt) return STATUS_CORRUPT_BLOCK;
      if (key_compare(entry_key, key) < 0) begin
        current++;
        if (current >= restarts) return STATUS_NOT_FOUND;
        parse(restart(current), '0, 1);
        if (corrupt) return STATUS_CORRUPT_BLOCK;
      end
      for (int i = 0; i < 5; i++) block_offset |= longint'(block.at(value_start + i)) << (8 * i);
      block_size = (int'(block.at(value_start + 5)) | (int'(block.at(value_start + 6)) << 8)) + 1;
      return STATUS_FOUND;
    endfunction
  endclass

  // ENGINE

  class sst_model;
    table_image files[TABLES];
    key_t slot_key[SLOTS];
    logic [63:0] slot_word[SLOTS];
    bit loaded[TABLES];
    int base[TABLES];
    int count[TABLES];
    int top_entries[TABLES];   // entries that the last LOAD_INDEX of each table fetches

    function new();
      foreach (files[t]) begin
        files[t] = new();
        loaded[t] = 0;
        base[t] = 0;
        count[t] = 0;
        top_entries[t] = 0;
      end
      foreach (slot_key[s]) begin
        slot_key[s] = '0;
        slot_word[s] = '0;
      end
    endfunction

    function void set_descriptor(int table_number, int new_base, int new_count);
      if (new_base != base[table_number] || new_count != count[table_number]) loaded[table_number] = 0;
      base[table_number] = new_base;
      count[table_number] = new_count;
    endfunction

    function void core_reset();
      foreach (loaded[t]) loaded[t] = 0;
    endfunction

    function expected bad_command();
      expected outcome;
      outcome = new(STATUS_BAD_COMMAND);
      outcome.sticky = STICKY_BAD_COMMAND;
      return outcome;
    endfunction

    function expected execute(logic [191:0] command);
      int opcode;
      int table_number;
      int len;
      opcode = command[153:152];
      table_number = command[135:133];
      len = command[132:128];
      if (opcode > OPCODE_LOAD_INDEX || command[191:154] != 0) return bad_command();
      if (opcode == OPCODE_LOAD_INDEX) return load_index(table_number, command[39:0]);
      if (len == 0 || len > 16) return bad_command();
      return lookup(table_number, key_from_command(command[127:0], len));
    endfunction

    function expected load_index(int table_number, longint offset);
      expected outcome;
      block_image block;
      if (count[table_number] == 0) begin
        outcome = new(STATUS_BAD_COMMAND);
        outcome.sticky = STICKY_BAD_COMMAND;
        return outcome;
      end
      loaded[table_number] = 0;
      top_entries[table_number] = count[table_number];
      block = files[table_number].find(offset);
      if (block == null) begin
        outcome = new(-1);
        outcome.note = $sformatf("no block at offset %0d of table %0d", offset, table_number);
        return outcome;
      end
      if (block.kind != KIND_TOP_INDEX) begin
        outcome = new(-1);
        outcome.note = $sformatf("no top-level index block at offset %0d of table %0d", offset, table_number);
        return outcome;
      end
      if (block.fault != FAULT_NONE) begin
        outcome = new(STATUS_BLOCK_ERROR);
        outcome.sticky = STICKY_INDEX_ERROR;
        outcome.sticky_unknown = STICKY_BLOCK_ERROR;
        return outcome;
      end
      for (int e = 0; e < count[table_number]; e++) begin
        int slot;
        key_t separator;
        logic [63:0] word;
        slot = (base[table_number] + e) % SLOTS;
        word = '0;
        for (int i = 0; i < 8; i++) word[8*i +: 8] = block.at(32 * e + 16 + i);
        separator = '0;
        separator.len = word[4:0];
        for (int i = 0; i < 16 && i < separator.len; i++) separator.data[8*i +: 8] = block.at(32 * e + i);
        slot_key[slot] = separator;
        slot_word[slot] = word;
      end
      loaded[table_number] = 1;
      outcome = new(STATUS_INDEX_LOADED);
      return outcome;
    endfunction

    function expected lookup(int table_number, key_t key);
      expected outcome;
      int found_slot;
      if (!loaded[table_number]) begin
        outcome = new(STATUS_NOT_LOADED);
        return outcome;
      end
      found_slot = -1;
      for (int i = 0; i < count[table_number]; i++) begin
        int slot;
        slot = (base[table_number] + i) % SLOTS;
        if (key_compare(slot_key[slot], key) >= 0) begin
          found_slot = slot;
          break;
        end
      end
      if (found_slot < 0) begin
        outcome = new(STATUS_NOT_FOUND);
        return outcome;
      end
      return lane_lookup(table_number, slot_word[found_slot], key);
    endfunction

    function expected lane_lookup(int table_number, logic [63:0] word, key_t key);
      expected outcome;
      block_image filter;
      block_image index;
      block_image data;
      block_reader index_reader;
      block_reader data_reader;
      bit filter_pass;
      int index_status;
      longint block_offset;
      int block_size;
      int data_status;
      bytes_t value;

      outcome = new(-1, 1);
      outcome.partition = {5'(table_number), word[63:8], 3'b000};
      filter = files[table_number].find(longint'(word[63:42]) * PAGE_BYTES);
      index = files[table_number].find(longint'(word[41:20]) * PAGE_BYTES);
      if (filter == null) begin
        outcome.note = $sformatf("no filter partition at page %0d", word[63:42]);
        return outcome;
      end
      if (index == null) begin
        outcome.note = $sformatf("no partition blocks at pages %0d and %0d", word[63:42], word[41:20]);
        return outcome;
      end
      if (filter.fault != FAULT_NONE || index.fault != FAULT_NONE) begin
        outcome.status = STATUS_BLOCK_ERROR;
        outcome.sticky = STICKY_BLOCK_ERROR;
        return outcome;
      end

      // the filter test and the index search overlap, so a filter miss may also meet a corrupt index partition
      filter_pass = filter_passes(filter, key);
      index_reader = new(index, int'(word[19:8]) + 1, 1);
      index_status = index_reader.search_index(key, block_offset, block_size);
      if (!filter_pass) begin
        outcome.status = STATUS_NOT_FOUND;
        if (index_status == STATUS_CORRUPT_BLOCK) begin
          outcome.alternative = new(STATUS_CORRUPT_BLOCK, 1);
          outcome.alternative.partition = outcome.partition;
          outcome.alternative.sticky = STICKY_CORRUPT;
        end
        return outcome;
      end
      if (index_status != STATUS_FOUND) begin
        outcome.status = index_status;
        if (index_status == STATUS_CORRUPT_BLOCK) outcome.sticky = STICKY_CORRUPT;
        return outcome;
      end

      data = files[table_number].find(block_offset);
      if (data == null) begin
        outcome.note = $sformatf("no data block at offset %0d", block_offset);
        return outcome;
      end
      if (data.fault != FAULT_NONE) begin
        outcome.status = STATUS_BLOCK_ERROR;
        outcome.sticky = STICKY_BLOCK_ERROR;
        return outcome;
      end
      data_reader = new(data, block_size, 0);
      data_status = data_reader.search_data(key, value);
      outcome.status = data_status;
      if (data_status == STATUS_FOUND) outcome.value = value;
      if (data_status == STATUS_CORRUPT_BLOCK) outcome.sticky = STICKY_CORRUPT;
      return outcome;
    endfunction
  endclass

  // BENCH RECORDS

  class command;
    logic [191:0] data;
    int tag;
    int delay;                // idle cycles before the command is presented
    bit allow_not_loaded;     // a descriptor change may overtake it
    expected outcome;
    expected matched;
    bit accepted;
    bit done;
    bit dropped;
    int status;
    int lane;
    int hold;
    int value_length;
    realtime accepted_at;
    realtime done_at;
    longint done_cycle;
    longint header_cycle;

    function new(logic [191:0] data, int tag);
      this.data = data;
      this.tag = tag;
      delay = 0;
      allow_not_loaded = 0;
      outcome = null;
      matched = null;
      accepted = 0;
      done = 0;
      dropped = 0;
      status = -1;
      lane = -1;
      hold = -1;
      value_length = 0;
    endfunction

    function bit finished();
      return done || dropped;
    endfunction
  endclass

  typedef command command_list[$];

  class fetch_request;
    int id;
    int table_number;
    int bytes;
    longint offset;
    block_image block;    // none for a block that nobody asked for
    int epoch;
    int beats;
    int flag_beat;

    function void plan();
      int whole;
      fault_t fault;
      whole = (bytes + 31) / 32;
      if (whole < 1) whole = 1;
      fault = FAULT_NONE;
      if (block != null) fault = block.fault;
      beats = whole;
      flag_beat = -1;
      case (fault)
        FAULT_FLAG:  flag_beat = $urandom_range(whole - 1, 0);
        FAULT_EARLY: beats = (whole > 1) ? $urandom_range(whole - 1, 1) : 1;
        FAULT_LATE:  beats = whole + $urandom_range(3, 1);
        default:     beats = whole;
      endcase
      if (fault == FAULT_EARLY && whole == 1) flag_beat = 0;
    endfunction

    function byte unsigned beat_byte(int beat, int k);
      int i;
      i = 32 * beat + k;
      if (block != null) begin
        if (i < bytes) return block.at(i);
      end
      return $urandom_range(255, 0);
    endfunction
  endclass

  class ahb_transfer;
    int address;
    bit write;
    int size;
    bit select;
    int trans;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit done;
    bit aborted;
    int waits;

    function new(int address, bit write, logic [31:0] wdata = '0, int size = 2, bit select = 1, int trans = 2);
      this.address = address;
      this.write = write;
      this.wdata = wdata;
      this.size = size;
      this.select = select;
      this.trans = trans;
      rdata = '0;
      done = 0;
      aborted = 0;
      waits = 0;
    endfunction

    function bit finished();
      return done || aborted;
    endfunction
  endclass

  typedef ahb_transfer ahb_list[$];

  // WORST-FORMAT AND DIRECTED BUILDERS

  function automatic bytes_t bytes_of(int a, int b = -1, int c = -1, int d = -1, int e = -1);
    bytes_t text;
    text.push_back(a);
    if (b >= 0) text.push_back(b);
    if (c >= 0) text.push_back(c);
    if (d >= 0) text.push_back(d);
    if (e >= 0) text.push_back(e);
    return text;
  endfunction

  function automatic key_t key_of(int a, int b = -1, int c = -1, int d = -1, int e = -1);
    return make_key(bytes_of(a, b, c, d, e));
  endfunction

  // Separators of the densest index partition whose keys start with prefix: every one-byte suffix, then
  // two-byte suffixes ending in 0x80 while the block still fits in 4 KB.
  function automatic kv_list densest_index_keys(bytes_t prefix);
    key_set keys;
    int extra;
    bytes_t empty;
    keys = new();
    for (int x = 0; x < 256; x++) begin
      bytes_t text;
      kv_pair pair;
      text = prefix;
      text.push_back(x);
      pair = make_pair(make_key(text), empty);
      void'(keys.insert(pair));
    end
    extra = 0;
    forever begin
      bytes_t text;
      kv_pair pair;
      key_t trial[$];
      bytes_t handles[$];
      text = prefix;
      text.push_back(extra);
      text.push_back(8'h80);
      pair = make_pair(make_key(text), empty);
      void'(keys.insert(pair));
      foreach (keys.items[i]) begin
        trial.push_back(keys.items[i].key);
        handles.push_back(handle_bytes(0, 1));
      end
      if (block_bytes(index_entries(trial, handles)) > PAGE_BYTES) begin
        keys.items.delete(keys.position(pair.key));
        break;
      end
      extra++;
    end
    return keys.items;
  endfunction

  // A data block of minimum entries: restarts of 16 keys, restart keys prefix + (2r+1), the others one byte
  // longer. The last entry of interval long_value_restart carries a 64-byte value.
  function automatic kv_list minimum_entry_pairs(bytes_t prefix, int restarts, int long_value_restart);
    kv_list pairs;
    bytes_t empty;
    for (int r = 0; r < restarts; r++) begin
      bytes_t text;
      kv_pair pair;
      text = prefix;
      text.push_back(2 * r + 1);
      pair = make_pair(make_key(text), empty);
      pairs.push_back(pair);
      for (int n = 0; n < 15; n++) begin
        bytes_t longer;
        longer = text;
        longer.push_back(n);
        pair = make_pair(make_key(longer), (r == long_value_restart && n == 14) ? random_bytes(64) : empty);
        pairs.push_back(pair);
      end
    end
    return pairs;
  endfunction

  function automatic kv_list densest_data_pairs(bytes_t prefix, bit long_value);
    kv_list pairs;
    int restarts;
    restarts = 60;
    forever begin
      pairs = minimum_entry_pairs(prefix, restarts, long_value ? restarts / 2 + 5 : -1);
      if (block_bytes(data_entries(pairs, 16)) <= PAGE_BYTES) return pairs;
      restarts--;
    end
  endfunction

  // A data block of exactly 4 KB at 16 entries a restart. Its 90 keys, the prefix and one more byte, give six
  // restarts, so the restart array and trailer take 16 bytes. The values share the rest so that the entries end
  // at byte 4,077 (41 or 42 bytes each behind a one-byte prefix).
  function automatic kv_list full_page_pairs(bytes_t prefix);
    kv_list pairs;
    entry_list entries;
    bytes_t empty;
    int spare;
    for (int i = 0; i < 90; i++) begin
      bytes_t text;
      text = prefix;
      text.push_back(i + 1);
      pairs.push_back(make_pair(make_key(text), empty));
    end
    entries = data_entries(pairs, 16);
    spare = PAGE_BYTES - 16 - 3;
    foreach (entries[i]) spare -= 3 + entries[i].delta.size();
    foreach (pairs[i]) pairs[i].value = random_bytes(spare / 90 + ((i < spare % 90) ? 1 : 0));
    return pairs;
  endfunction

  // The cycle budget's worst data block: restarts of minimum entries, except interval slow_restart, whose
  // entries have 16-byte keys and start at byte 14 or 15 of a word, and whose last entry has a 64-byte value.
  function automatic block_info worst_hold_block(table_writer writer, bytes_t prefix, int restarts, int slow_restart);
    kv_list pairs;
    entry_list entries;
    bytes_t empty;
    int offset;
    for (int r = 0; r < restarts; r++) begin
      bytes_t text;
      text = prefix;
      text.push_back(2 * r + 1);
      pairs.push_back(make_pair(make_key(text), empty));
      for (int n = 0; n < 15; n++) begin
        bytes_t longer;
        longer = text;
        longer.push_back(n);
        if (r == slow_restart) while (longer.size() < 16) longer.push_back(8'h5a);
        pairs.push_back(make_pair(make_key(longer), empty));
      end
    end
    entries = data_entries(pairs, 16);
    offset = 0;
    foreach (entries[i]) begin
      if (i == 16 * slow_restart + 15) entries[i].value = random_bytes(64);
      else if ((i + 1) / 16 == slow_restart) begin
        int target;
        target = (i % 2 == 0) ? 14 : 15;
        entries[i].value = random_bytes(((target - (offset + 3 + entries[i].delta.size())) % 16 + 16) % 16);
      end
      pairs[i].value = entries[i].value;
      offset += 3 + entries[i].delta.size() + entries[i].value.size();
    end
    return writer.add_data_layout(layout_block(entries), pairs, 16);
  endfunction

  // Worst-format partition: the densest index partition that the key prefix allows, and two data blocks of
  // minimum entries with 16 entries a restart behind two of its separators. The other separators point
  // past the end of the file, since no lookup reaches them.
  function automatic partition_info worst_partition(table_writer writer, bytes_t prefix);
    kv_list separators;
    key_t keys[$];
    bytes_t handles[$];
    block_info blocks[$];
    int targets[2];
    kv_list pairs;
    partition_info partition;

    separators = densest_index_keys(prefix);

    // behind the first separator the index search also tests restart 0, the longest search of the budget
    targets = '{(prefix.size() > 0) ? 8'h00 : 8'h58, 8'hc8};
    foreach (targets[b]) begin
      bytes_t block_prefix;
      block_prefix = prefix;
      if (targets[b] == 0) begin
        block_prefix[block_prefix.size() - 1] = prefix[prefix.size() - 1] - 1;
        blocks.push_back(worst_hold_block(writer, block_prefix, 40, WORST_RESTART));
      end
      else begin
        block_prefix.push_back(targets[b] - 1);
        blocks.push_back(writer.add_data_block(densest_data_pairs(block_prefix, b == 1), 16));
      end
    end

    foreach (separators[i]) begin
      int target;
      target = -1;
      foreach (targets[b]) begin
        bytes_t text;
        text = prefix;
        text.push_back(targets[b]);
        if (key_compare(separators[i].key, make_key(text)) == 0) target = b;
      end
      keys.push_back(separators[i].key);
      if (target >= 0) handles.push_back(handle_bytes(blocks[target].offset, blocks[target].image.request_bytes));
      else handles.push_back(handle_bytes(40'hff_0000_0000 + 4096 * i, 4096));
    end
    foreach (blocks[b]) foreach (blocks[b].pairs[k]) pairs.push_back(blocks[b].pairs[k]);
    partition = writer.add_partition_layout(layout_block(index_entries(keys, handles)), pairs,
                                            keys[keys.size() - 1], 0);
    partition.blocks = blocks;
    return partition;
  endfunction

  // An index partition whose every separator has a small data block of its own, holding the separator and
  // a key just above the separator before it (for the first, a key below it). A lookup of either key is
  // found only when the index search ends at that separator.
  function automatic partition_info every_separator_partition(table_writer writer, kv_list separators,
                                                              key_t below_first);
    key_t keys[$];
    bytes_t handles[$];
    block_info blocks[$];
    kv_list pairs;
    partition_info partition;
    foreach (separators[i]) begin
      kv_list block_pairs;
      key_t lower;
      block_info block;
      lower = below_first;
      if (i > 0) begin
        lower = '0;
        if (separators[i - 1].key.len < 16) lower = key_append(separators[i - 1].key, 8'h00);
      end
      if (lower.len > 0 && key_compare(lower, separators[i].key) < 0)
        block_pairs.push_back(make_pair(lower, random_bytes($urandom_range(4, 0))));
      block_pairs.push_back(make_pair(separators[i].key, random_bytes($urandom_range(4, 0))));
      block = writer.add_data_block(block_pairs, 1);
      blocks.push_back(block);
      keys.push_back(separators[i].key);
      handles.push_back(handle_bytes(block.offset, block.image.request_bytes));
      foreach (block_pairs[k]) pairs.push_back(block_pairs[k]);
    end
    partition = writer.add_partition_layout(layout_block(index_entries(keys, handles)), pairs, keys[keys.size() - 1],
                                            0);
    partition.blocks = blocks;
    return partition;
  endfunction

  // 16-byte keys, each entry starting at the byte of its word that alignments names; value lengths fill the
  // gaps, and every entry has its whole key unshared. With two_byte_lengths every value length is a two-byte
  // varint, so header and key take 20 bytes, and with long_values every seventh value is 128 bytes longer.
  function automatic block_info aligned_data_block(table_writer writer, bytes_t prefix, int alignments[$],
                                                   int interval, bit two_byte_lengths = 0, bit long_values = 0);
    kv_list pairs;
    entry_list entries;
    int offset;
    int header;
    header = two_byte_lengths ? 4 : 3;
    offset = 0;
    foreach (alignments[i]) begin
      bytes_t text;
      int next_alignment;
      int value_length;
      kv_pair pair;
      text = prefix;
      text.push_back(i / 256);
      text.push_back(i % 256);
      while (text.size() < 16) text.push_back(8'h5a);
      next_alignment = alignments[(i + 1) % alignments.size()];
      value_length = ((next_alignment - (offset + header + 16)) % 16 + 16) % 16;
      if (i % 3 == 1) value_length += 16;
      if (i % 5 == 2) value_length += 32;
      if (long_values && i % 7 == 3) value_length += 128;
      pair = make_pair(make_key(text), random_bytes(value_length));
      pair.length_size = two_byte_lengths ? 2 : 0;
      pairs.push_back(pair);
      entries.push_back(make_entry(0, pair.key, pair.value, (i % interval) == 0));
      entries[i].length_size = pair.length_size;
      offset += header + 16 + value_length;
    end
    if (block_bytes(entries) > PAGE_BYTES) $fatal(1, "aligned data block of %0d bytes", block_bytes(entries));
    return writer.add_data_layout(layout_block(entries), pairs, interval);
  endfunction

  // LONG VALUES

  // lengths around the varint and beat boundaries, and a few that fill much of a block
  function automatic bytes_t long_value();
    int lengths[12];
    lengths = '{65, 96, 97, 127, 128, 129, 200, 255, 256, 500, 1000, 2000};
    return random_bytes(lengths[$urandom_range(11, 0)]);
  endfunction

  // Random pairs of which about long_percent have long values and two_byte_percent write a short value's
  // length as a two-byte varint.
  function automatic kv_list random_long_pairs(int total, int long_percent, int two_byte_percent);
    kv_list pairs;
    pairs = random_pairs(total);
    foreach (pairs[i]) begin
      if ($urandom_range(99, 0) < long_percent) pairs[i].value = long_value();
      else if ($urandom_range(99, 0) < two_byte_percent) pairs[i].length_size = 2;
    end
    return pairs;
  endfunction

  // sorted pairs cut into data blocks of at most 4 KB, in order
  function automatic void fitting_data_blocks(table_writer writer, kv_list pairs, int interval,
                                              ref block_info blocks[$], ref key_t separators[$]);
    kv_list block_pairs;
    foreach (pairs[i]) begin
      kv_list trial;
      trial = block_pairs;
      trial.push_back(pairs[i]);
      if (block_pairs.size() > 0 && block_bytes(data_entries(trial, interval)) > PAGE_BYTES) begin
        blocks.push_back(writer.add_data_block(block_pairs, interval));
        separators.push_back(block_pairs[block_pairs.size() - 1].key);
        block_pairs = {};
      end
      block_pairs.push_back(pairs[i]);
    end
    if (block_pairs.size() > 0) begin
      blocks.push_back(writer.add_data_block(block_pairs, interval));
      separators.push_back(block_pairs[block_pairs.size() - 1].key);
    end
  endfunction

  // Index separators whose 16-byte keys start at byte alignment of a word, with shorter keys between them
  // that bring the next entry back to that byte.
  function automatic kv_list aligned_index_keys(bytes_t prefix, int alignment, int entries);
    kv_list keys;
    int offset;
    offset = 0;
    for (int i = 0; i < entries; i++) begin
      bytes_t text;
      int key_length;
      kv_pair pair;
      text = prefix;
      text.push_back(i);
      if (offset % 16 == alignment) key_length = 16;
      else key_length = ((alignment - (offset + 10)) % 16 + 16) % 16;
      if (key_length == 0) key_length = 16;
      if (key_length < text.size()) key_length = 16;
      while (text.size() < key_length) text.push_back(8'h33);
      pair = make_pair(make_key(text), random_bytes($urandom_range(20, 0)));
      keys.push_back(pair);
      offset += 10 + key_length;
    end
    return keys;
  endfunction

  // WIDE VALUE LENGTHS

  localparam int WIDE_RESTARTS      = 36;
  localparam int WIDE_INDEX_ENTRIES = 290;

  // whether the restart walk over restarts, on its way to restart target, tests restart
  function automatic bit walk_tests(int restarts, int target, int restart);
    int bits;
    int current;
    bits = 0;
    while ((1 << bits) < restarts) bits++;
    current = 0;
    for (int j = bits - 1; j >= 0; j--) begin
      int candidate;
      candidate = current + (1 << j);
      if (candidate < restarts) begin
        if (candidate == restart) return 1;
        if (candidate <= target) current = candidate;
      end
    end
    return 0;
  endfunction

  // Separators of an index partition that starts with first: the two-byte keys prefix + x above it, the
  // one-byte keys up to the next multiple of 16, then three-byte keys prefix + x + 80 up to entries.
  function automatic kv_list wide_index_keys(int prefix, key_t first, int entries);
    key_set keys;
    bytes_t empty;
    keys = new();
    void'(keys.insert(make_pair(first, empty)));
    for (int x = 1; x < 256; x++) void'(keys.insert(make_pair(key_of(prefix, x), empty)));
    for (int x = prefix + 1; x % 16 != 0; x++) void'(keys.insert(make_pair(key_of(x), empty)));
    for (int x = 1; keys.items.size() < entries; x++) void'(keys.insert(make_pair(key_of(prefix, x, 8'h80), empty)));
    return keys.items;
  endfunction

  // The budget's worst data block with two-byte value lengths at the restarts that the walk to interval
  // WORST_RESTART tests: 36 restarts of 16 entries, restart r keyed prefix + r and its others prefix + r + j.
  // The entry before each tested restart up to WORST_RESTART is sized so that the restart starts at byte 15
  // of a word, and every entry of interval WORST_RESTART starts there too; its last has a 64-byte value.
  // Shape 0 writes the tested restarts' value lengths in two bytes (80 00 when empty), shape 1 also those of
  // interval WORST_RESTART, and shape 2 writes shortest lengths and gives the tested restarts values of 128
  // bytes. Restart WORST_RESTART then holds 137, so that the entry behind it still starts at byte 15.
  function automatic block_info wide_length_block(table_writer writer, bytes_t prefix, int shape);
    kv_list pairs;
    entry_list entries;
    bytes_t empty;
    int offset;
    int size;

    // keys and length forms
    for (int r = 0; r < WIDE_RESTARTS; r++) begin
      for (int j = 0; j < 16; j++) begin
        bytes_t text;
        kv_pair pair;
        text = prefix;
        text.push_back(r);
        if (j > 0) text.push_back(j);
        pair = make_pair(make_key(text), empty);
        if (j == 0 && walk_tests(WIDE_RESTARTS, WORST_RESTART, r)) begin
          if (shape == 2) pair.value = random_bytes(128);
          else pair.length_size = 2;
        end
        if (shape == 1 && r == WORST_RESTART) pair.length_size = 2;
        pairs.push_back(pair);
      end
    end

    // values that place the next entry at byte 15
    entries = data_entries(pairs, 16);
    offset = 0;
    foreach (entries[i]) begin
      int next;
      int header;
      bit tested;
      next = i + 1;
      header = 2 + varint_bytes(entries[i].value.size(), entries[i].length_size).size();
      tested = next % 16 == 0 && next / 16 <= WORST_RESTART && walk_tests(WIDE_RESTARTS, WORST_RESTART, next / 16);
      if (i == 16 * WORST_RESTART + 15) entries[i].value = random_bytes(64);
      else if (tested || (next / 16 == WORST_RESTART && next % 16 != 0)) begin
        size = entries[i].value.size();
        size += ((15 - (offset + header + entries[i].delta.size() + size)) % 16 + 16) % 16;
        entries[i].value = random_bytes(size);
      end
      pairs[i].value = entries[i].value;
      offset += header + entries[i].delta.size() + entries[i].value.size();
    end
    if (block_bytes(entries) > PAGE_BYTES) $fatal(1, "wide-length data block of %0d bytes", block_bytes(entries));
    return writer.add_data_layout(layout_block(entries), pairs, 16);
  endfunction

  // One wide-length data block behind the first of WIDE_INDEX_ENTRIES separators, prefix 00 FF, so that a
  // lookup in the block is below every separator and the index search also tests restart 0.
  function automatic partition_info wide_length_partition(table_writer writer, int prefix, int shape);
    kv_list separators;
    key_t keys[$];
    bytes_t handles[$];
    block_info blocks[$];
    partition_info partition;
    blocks.push_back(wide_length_block(writer, bytes_of(prefix, 8'h00), shape));
    separators = wide_index_keys(prefix, key_of(prefix, 8'h00, 8'hff), WIDE_INDEX_ENTRIES);
    foreach (separators[i]) begin
      keys.push_back(separators[i].key);
      if (i == 0) handles.push_back(handle_bytes(blocks[0].offset, blocks[0].image.request_bytes));
      else handles.push_back(handle_bytes(40'hff_0000_0000 + 4096 * i, 4096));
    end
    if (block_bytes(index_entries(keys, handles)) > PAGE_BYTES) $fatal(1, "wide-length index partition over 4 KB");
    partition = writer.add_partition_layout(layout_block(index_entries(keys, handles)), blocks[0].pairs,
                                            keys[keys.size() - 1], 0);
    partition.blocks = blocks;
    return partition;
  endfunction

  // Restart entries at byte 13, 14 or 15 of a word with two-byte value lengths and keys of 14 to 16 bytes,
  // one for each byte b from 13 to the key's last, whose byte b is 80. Interval r holds restart key K(r),
  // K(r) with byte b at 81, and K(r + 1) with its byte b at 7f, in restarts of three entries, so that a
  // lookup of any of them is found only when the walk orders byte b of the restart it tests. Restart 0 has a
  // short key, since the walk never tests it.
  function automatic block_info late_byte_block(table_writer writer, bytes_t prefix);
    key_t restart_keys[$];
    int positions[$];
    int alignments[$];
    kv_list pairs;
    entry_list entries;
    bytes_t text;
    bytes_t empty;
    int offset;

    // restart keys
    text = prefix;
    text.push_back(8'h00);
    restart_keys.push_back(make_key(text));
    positions.push_back(-1);
    alignments.push_back(0);
    for (int alignment = 13; alignment <= 15; alignment++)
      for (int length = 14; length <= 16; length++)
        for (int b = 13; b < length; b++) begin
          text = prefix;
          text.push_back(restart_keys.size());
          while (text.size() < length) text.push_back($urandom_range(255, 0));
          text[b] = 8'h80;
          restart_keys.push_back(make_key(text));
          positions.push_back(b);
          alignments.push_back(alignment);
        end

    // intervals of three
    foreach (restart_keys[r]) begin
      kv_pair pair;
      key_t other;
      pair = make_pair(restart_keys[r], random_bytes($urandom_range(20, 0)));
      if (r > 0) pair.length_size = 2;
      pairs.push_back(pair);
      other = (r == 0) ? key_append(restart_keys[0], 8'h01) : restart_keys[r];
      if (r > 0) other.data[8*positions[r] +: 8] = 8'h81;
      pairs.push_back(make_pair(other, random_bytes($urandom_range(20, 0))));
      if (r + 1 < restart_keys.size()) begin
        other = restart_keys[r + 1];
        other.data[8*positions[r + 1] +: 8] = 8'h7f;
        pairs.push_back(make_pair(other, empty));
      end
    end

    // the entry before each restart sized to place it
    entries = data_entries(pairs, 3);
    offset = 0;
    foreach (entries[i]) begin
      int header;
      header = 2 + varint_bytes(entries[i].value.size(), entries[i].length_size).size();
      if ((i + 1) % 3 == 0 && i + 1 < entries.size()) begin
        int size;
        size = ((alignments[(i + 1) / 3] - (offset + header + entries[i].delta.size())) % 16 + 16) % 16;
        entries[i].value = random_bytes(size + 16 * $urandom_range(1, 0));
      end
      pairs[i].value = entries[i].value;
      offset += header + entries[i].delta.size() + entries[i].value.size();
    end
    if (block_bytes(entries) > PAGE_BYTES) $fatal(1, "late-byte data block of %0d bytes", block_bytes(entries));
    return writer.add_data_layout(layout_block(entries), pairs, 3);
  endfunction

endpackage

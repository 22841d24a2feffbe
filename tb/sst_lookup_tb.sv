// Self-checking testbench of sst_lookup against the reference model in sst_model_pkg.
module sst_lookup_tb;
  import sst_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_RESET_NS     = 40.0;
  localparam int  FABRIC_RESET_HCLK = 4;
  localparam int  HOLD_LIMIT        = 128;
  localparam int  HOLD_SATURATED    = 65535;   // the header's 16-bit hold field does not wrap

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [191:0] cmd_data;
  logic         res_tvalid;
  logic         res_tready;
  logic [255:0] res_tdata;
  logic [31:0]  res_tkeep;
  logic         res_tlast;
  logic         blk_tvalid;
  logic         blk_tready;
  logic [255:0] blk_tdata;
  logic [7:0]   blk_tdest;
  logic         blk_tuser;
  logic         blk_tlast;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [63:0]  fetch_data;
  logic         hclk;
  logic         hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         dma_clk;
  logic [287:0] dma_in;
  logic [287:0] dma_out;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  sst_lookup dut (.*);

  // RUN STATE
  string      test_name;
  int         errors;
  bit         trace;
  int         lanes;
  real        clk_period;
  real        watchdog_ns;
  real        command_timeout_ns;
  longint     cycle;
  sst_model   model;

  // agent settings, in percent or cycles
  int result_ready_percent;
  int fetch_ready_percent;
  int upstream_gap_max;
  int command_gap_max;

  // REPORTING

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR at %0.3f ns in %s: %s", $realtime, test_name, message);
    if (errors >= 25) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // CLOCKS

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    dma_clk = 0;
    #0.21;
    forever #0.5 dma_clk = ~dma_clk;
  end

  initial begin
    hclk = 0;
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle++;
  end

  // CORE RESET

  int core_resets;

  // rst_n is asynchronous, so it is asserted and released between clock edges
  task automatic pulse_core_reset(real length_ns = CORE_RESET_NS);
    #(clk_period * (0.15 + 0.7 * $urandom_range(100, 0) / 100.0));
    assert_core_reset(length_ns);
  endtask

  task automatic assert_core_reset(real length_ns);
    rst_n = 0;
    core_resets++;
    model.core_reset();
    #(length_ns);
    rst_n = 1;
  endtask

  // COMMAND DRIVER

  command command_queue[$];
  command presented;
  command outstanding[int];
  int     next_tag;
  int     command_gap;
  bit     fabric_window;   // commands may see a descriptor change from a fabric reset

  function automatic void accept_command(command item);
    item.accepted = 1;
    item.accepted_at = $realtime;
    item.outcome = model.execute(item.data);
    if (item.outcome.status < 0) fail({"reference model: ", item.outcome.note});
    if (item.allow_not_loaded || fabric_window) allow_not_loaded(item);
    if (outstanding.exists(item.tag)) fail($sformatf("tag %0d issued twice", item.tag));
    outstanding[item.tag] = item;
  endfunction

  function automatic void allow_not_loaded(command item);
    expected last;
    expected extra;
    if (item.data[153:152] != OPCODE_LOOKUP || item.outcome.status == STATUS_BAD_COMMAND) return;
    last = item.outcome;
    while (last.alternative != null) begin
      if (last.status == STATUS_NOT_LOADED) return;
      last = last.alternative;
    end
    if (last.status == STATUS_NOT_LOADED) return;
    extra = new(STATUS_NOT_LOADED);
    last.alternative = extra;
  endfunction

  // Every agent works at the falling edge: outputs are stable there, and what it drives is sampled at the
  // next rising edge. A command presented now moves at that edge if cmd_ready is high now.
  initial begin : command_driver
    cmd_valid = 0;
    cmd_data = '0;
    presented = null;
    command_gap = 0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        if (presented != null) presented.dropped = 1;
        presented = null;
        cmd_valid = 0;
        continue;
      end
      if (presented == null) begin
        if (command_gap > 0) command_gap--;
        else if (command_queue.size() > 0) begin
          if (command_queue[0].delay > 0) command_queue[0].delay--;
          else begin
            presented = command_queue.pop_front();
            command_gap = (command_gap_max > 0) ? $urandom_range(command_gap_max, 0) : 0;
          end
        end
        cmd_valid = (presented != null);
        if (presented != null) cmd_data = presented.data;
        else cmd_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      if (presented != null) begin
        if (cmd_ready) begin
          accept_command(presented);
          presented = null;
        end
      end
    end
  end

  // RESULT MONITOR

  command receiving;
  int     value_beat;
  bit     result_held;
  logic [255:0] held_tdata;
  logic [31:0]  held_tkeep;
  logic         held_tlast;
  int     results_since_reset;
  int     found_since_reset;
  int     sticky_expected;
  int     sticky_unknown;
  bit     core_in_reset;
  int     reset_edges;

  function automatic void complete(command item);
    item.done = 1;
    item.done_at = $realtime;
    item.done_cycle = cycle;
    outstanding.delete(item.tag);
    results_since_reset++;
    if (item.status == STATUS_FOUND) found_since_reset++;
    if (item.matched != null) begin
      sticky_expected |= item.matched.sticky;
      sticky_unknown |= item.matched.sticky_unknown;
    end
  endfunction

  function automatic void take_header();
    int tag;
    int status;
    int value_length;
    int lane;
    int hold;
    command item;
    expected candidate;
    tag = res_tdata[15:0];
    status = res_tdata[19:16];
    value_length = {res_tdata[47:40], res_tdata[31:24]};
    lane = res_tdata[39:32];
    hold = res_tdata[63:48];
    if (!outstanding.exists(tag)) begin
      fail($sformatf("result for tag %0d, which no command is waiting for (status %s)", tag, status_name(status)));
      return;
    end
    item = outstanding[tag];
    candidate = item.outcome;
    while (candidate != null) begin
      if (candidate.status == status) break;
      candidate = candidate.alternative;
    end
    if (candidate == null) begin
      fail($sformatf("tag %0d (%s): expected %s, got %s", tag, command_text(item), item.outcome.describe(),
                     status_name(status)));
      candidate = item.outcome;
    end
    if (res_tkeep !== 32'h000000ff) fail($sformatf("tag %0d: header tkeep %08x", tag, res_tkeep));
    if (!(res_tdata[255:64] == '0 && res_tdata[23:20] == 4'h0))
      fail($sformatf("tag %0d: nonzero reserved header bytes", tag));
    if (value_length != ((status == STATUS_FOUND) ? candidate.value.size() : 0))
      fail($sformatf("tag %0d (%s): value length %0d, expected %0d", tag, command_text(item), value_length,
                     (status == STATUS_FOUND) ? candidate.value.size() : 0));
    if (candidate.by_lane) begin
      if (lane >= lanes) fail($sformatf("tag %0d: lane byte %0d", tag, lane));
      if (hold == 0) fail($sformatf("tag %0d: a lane result with a hold of zero", tag));
    end
    else if (!(lane == 8'hff && hold == 0))
      fail($sformatf("tag %0d (%s, %s): lane %0d hold %0d for a result that no lane produced", tag,
                     command_text(item), status_name(status), lane, hold));
    if (trace) $display("%0.3f result tag %0d %s lane %0d hold %0d", $realtime, tag, status_name(status), lane, hold);
    item.status = status;
    item.lane = lane;
    item.hold = hold;
    item.matched = candidate;
    item.value_length = value_length;
    item.header_cycle = cycle;
    if (value_length > 0) begin
      if (res_tlast) fail($sformatf("tag %0d: tlast on the header of a packet with a value", tag));
      if (res_tlast) complete(item);
      else begin
        receiving = item;
        value_beat = 0;
      end
    end
    else begin
      if (!res_tlast) fail($sformatf("tag %0d: no tlast on a header-only packet", tag));
      complete(item);
    end
  endfunction

  function automatic void take_value_beat();
    int first;
    int present;
    logic [31:0] keep;
    bit last;
    bit mismatch;
    first = 32 * value_beat;
    present = receiving.value_length - first;
    if (present > 32) present = 32;
    keep = (present == 32) ? 32'hffffffff : ((32'h1 << present) - 1);
    last = first + 32 >= receiving.value_length;
    if (res_tkeep !== keep)
      fail($sformatf("tag %0d value beat %0d: tkeep %08x, expected %08x", receiving.tag, value_beat, res_tkeep,
                     keep));
    mismatch = 0;
    for (int k = 0; k < 32; k++) begin
      byte unsigned wanted;
      wanted = 0;
      if (k < present && first + k < receiving.matched.value.size()) wanted = receiving.matched.value[first + k];
      if (res_tdata[8*k +: 8] != wanted) mismatch = 1;
    end
    if (mismatch)
      fail($sformatf("tag %0d (%s) value beat %0d: data differs from the model", receiving.tag,
                     command_text(receiving), value_beat));
    if (res_tlast != last)
      fail($sformatf("tag %0d value beat %0d: tlast %0b, expected %0b", receiving.tag, value_beat, res_tlast, last));
    value_beat++;
    if (last || res_tlast) begin
      complete(receiving);
      receiving = null;
    end
  endfunction

  initial begin : result_monitor
    res_tready = 0;
    receiving = null;
    result_held = 0;
    reset_edges = 0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        if (!core_in_reset) begin
          foreach (outstanding[tag]) outstanding[tag].dropped = 1;
          outstanding.delete();
          receiving = null;
          results_since_reset = 0;
          found_since_reset = 0;
          sticky_unknown = 'hf;
        end
        core_in_reset = 1;
        reset_edges++;
        result_held = 0;
        if (reset_edges > 4) begin
          if (res_tvalid) fail("res_tvalid high during a core reset");
          if (cmd_ready) fail("cmd_ready high during a core reset");
          if (blk_tready) fail("blk_tready high during a core reset");
        end
        res_tready = $urandom_range(1, 0);
        continue;
      end
      core_in_reset = 0;
      reset_edges = 0;
      if (result_held) begin
        if (!(res_tvalid && res_tdata == held_tdata && res_tkeep == held_tkeep && res_tlast == held_tlast))
          fail("a result beat changed or was withdrawn before it moved");
      end
      res_tready = ($urandom_range(99, 0) < result_ready_percent);
      if (res_tvalid && res_tready) begin
        if (receiving == null) take_header();
        else take_value_beat();
      end
      result_held = res_tvalid && !res_tready;
      held_tdata = res_tdata;
      held_tkeep = res_tkeep;
      held_tlast = res_tlast;
    end
  end

  // UPSTREAM: FETCH PORT

  fetch_request pending_fetches[$];
  int     fetch_count;
  int     reset_epoch;
  int     last_sequence[32];
  bit     sequence_known[32];
  bit     ids_this_epoch[256];
  bit     ids_last_epoch[256];
  int     reused_ids;
  bit     fetch_held;
  logic [63:0] held_fetch_data;
  bit     upstream_in_reset;

  function automatic void take_fetch(logic [63:0] request);
    fetch_request item;
    int id;
    int destination;
    int buffer;
    bit top_index;
    block_image block;
    id = request[7:0];
    destination = request[4:0];
    buffer = destination % 4;
    top_index = request[11];
    item = new();
    item.id = id;
    item.table_number = request[10:8];
    item.offset = request[63:24];
    item.epoch = reset_epoch;
    fetch_count++;

    // request id
    if (top_index ? destination != DEST_TOP_INDEX : destination >= 4 * lanes)
      fail($sformatf("fetch to destination %0d, top-level index %0b", destination, top_index));
    if (sequence_known[destination])
      if (request[7:5] != 3'((last_sequence[destination] + 1) % 8))
        fail($sformatf("destination %0d: sequence %0d after %0d", destination, request[7:5],
                       last_sequence[destination]));
    sequence_known[destination] = 1;
    last_sequence[destination] = request[7:5];
    foreach (pending_fetches[i])
      if (pending_fetches[i].id == id)
        fail($sformatf("request id %02x issued while a block for it is outstanding", id));
    if (ids_last_epoch[id]) reused_ids++;
    ids_this_epoch[id] = 1;

    // the block it names
    block = model.files[item.table_number].find(item.offset);
    if (block == null) begin
      fail($sformatf("fetch of table %0d offset %0d, where the table has no block", item.table_number, item.offset));
      return;
    end
    item.block = block;
    if (top_index) begin
      if (block.kind != KIND_TOP_INDEX)
        fail($sformatf("top-level fetch of a block that is not one, offset %0d", item.offset));
      if (int'(request[23:12]) + 1 != model.top_entries[item.table_number])
        fail($sformatf("top-level fetch of %0d entries, the descriptor has %0d", int'(request[23:12]) + 1,
                       model.top_entries[item.table_number]));
      item.bytes = 32 * (int'(request[23:12]) + 1);
    end
    else begin
      kind_t wanted;
      wanted = (buffer == 0) ? KIND_FILTER : ((buffer == 1) ? KIND_INDEX : KIND_DATA);
      if (block.kind != wanted)
        fail($sformatf("fetch into buffer %0d of a block of another kind, offset %0d", buffer, item.offset));
      if (int'(request[23:12]) + 1 != block.request_bytes)
        fail($sformatf("fetch of %0d bytes at offset %0d, the handle gives %0d", int'(request[23:12]) + 1,
                       item.offset, block.request_bytes));
      item.bytes = int'(request[23:12]) + 1;
    end
    item.plan();
    pending_fetches.push_back(item);
    if (trace)
      $display("%0.3f fetch id %02x table %0d offset %0d bytes %0d beats %0d", $realtime, id, item.table_number,
               item.offset, item.bytes, item.beats);
  endfunction

  initial begin : fetch_port
    fetch_ready = 0;
    fetch_held = 0;
    upstream_in_reset = 0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        // upstream drops every outstanding request while the core is in reset
        if (!upstream_in_reset) begin
          reset_epoch++;
          ids_last_epoch = ids_this_epoch;
          foreach (ids_this_epoch[i]) ids_this_epoch[i] = 0;
          foreach (sequence_known[i]) sequence_known[i] = 0;
          pending_fetches.delete();
        end
        upstream_in_reset = 1;
        fetch_held = 0;
        fetch_ready = 0;
        continue;
      end
      upstream_in_reset = 0;
      if (fetch_held) if (!(fetch_valid && fetch_data == held_fetch_data))
        fail("a fetch request changed or was withdrawn before it moved");
      fetch_ready = ($urandom_range(99, 0) < fetch_ready_percent);
      if (fetch_valid && fetch_ready) take_fetch(fetch_data);
      fetch_held = fetch_valid && !fetch_ready;
      held_fetch_data = fetch_data;
    end
  end

  // UPSTREAM: BLOCK STREAM

  fetch_request sending;
  int     sending_beat;
  int     sender_gap;
  bit     beat_held;
  int     blocks_sent;

  function automatic void present_beat();
    for (int k = 0; k < 32; k++) blk_tdata[8*k +: 8] = sending.beat_byte(sending_beat, k);
    blk_tvalid = 1;
    blk_tdest = sending.id;
    blk_tuser = (sending_beat == sending.flag_beat);
    blk_tlast = (sending_beat == sending.beats - 1);
  endfunction

  // an unsolicited block, for a request id that nobody waits for
  function automatic void inject_block(int id, int beats);
    fetch_request item;
    item = new();
    item.id = id;
    item.block = null;
    item.bytes = 32 * beats;
    item.epoch = reset_epoch;
    item.plan();
    pending_fetches.push_back(item);
  endfunction

  // a destination that no lane has, with any sequence
  function automatic int unused_id();
    return (4 * lanes + $urandom_range(30 - 4 * lanes, 0)) | (32 * $urandom_range(7, 0));
  endfunction

  initial begin : block_sender
    bit idle;
    blk_tvalid = 0;
    blk_tdata = '0;
    blk_tdest = '0;
    blk_tuser = 0;
    blk_tlast = 0;
    sending = null;
    sender_gap = 0;
    beat_held = 0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        sending = null;
        beat_held = 0;
        blk_tvalid = 0;
        continue;
      end
      if (!beat_held) begin
        if (sending == null) idle = 1;
        else idle = 0;
        if (idle && sender_gap == 0 && pending_fetches.size() > 0) begin
          int pick;
          pick = $urandom_range(pending_fetches.size() - 1, 0);
          sending = pending_fetches[pick];
          pending_fetches.delete(pick);
          sending_beat = 0;
          if (sending.epoch != reset_epoch) fail("upstream holds a block from before a core reset");
          if (trace) $display("%0.3f block id %02x starts", $realtime, sending.id);
        end
        if (sending == null) idle = 1;
        else idle = 0;
        if (!idle && sender_gap == 0) present_beat();
        else begin
          if (sender_gap > 0) sender_gap--;
          blk_tvalid = 0;
          blk_tdest = $urandom_range(255, 0);
          blk_tlast = $urandom_range(1, 0);
          blk_tuser = $urandom_range(1, 0);
        end
      end
      beat_held = blk_tvalid && !blk_tready;
      if (blk_tvalid && blk_tready) begin
        sending_beat++;
        if (sending_beat == sending.beats) begin
          if (trace) $display("%0.3f block id %02x sent", $realtime, sending.id);
          sending = null;
          blocks_sent++;
        end
        sender_gap = (upstream_gap_max > 0) ? $urandom_range(upstream_gap_max, 0) : 0;
      end
    end
  end

  // AHB-LITE MASTER

  ahb_transfer ahb_queue[$];
  ahb_transfer ahb_address_item;
  ahb_transfer ahb_data_item;
  logic   ahb_data_ours;
  int     fabric_reset_left;
  int     fabric_reset_edges;
  int     fabric_resets;
  int     fabric_base[TABLES];
  int     fabric_count[TABLES];

  // hready returns from the slave that owns the data phase; other slaves answer at once
  assign ahb_hready = ahb_data_ours ? ahb_hreadyout : 1'b1;

  function automatic void ahb_drive();
    if (ahb_address_item != null) begin
      ahb_hsel = ahb_address_item.select;
      ahb_haddr = ahb_address_item.address;
      ahb_htrans = ahb_address_item.trans;
      ahb_hwrite = ahb_address_item.write;
      ahb_hsize = ahb_address_item.size;
    end
    else begin
      ahb_hsel = $urandom_range(1, 0);
      ahb_haddr = $urandom_range(4095, 0);
      ahb_htrans = 2'b00;
      ahb_hwrite = $urandom_range(1, 0);
      ahb_hsize = 3'd2;
    end
    ahb_data_ours = 0;
    ahb_hwdata = $urandom;
    if (ahb_data_item != null) begin
      ahb_data_ours = ahb_data_item.select;
      if (ahb_data_item.write) ahb_hwdata = ahb_data_item.wdata;
    end
  endfunction

  function automatic ahb_transfer next_transfer();
    if (ahb_queue.size() == 0) return null;
    return ahb_queue.pop_front();
  endfunction

  // The pipeline moves at the coming rising edge when hready is high now; the next address and data phases
  // are driven at the falling edge after it.
  initial begin : ahb_master
    bit advance;
    hresetn = 0;
    ahb_address_item = null;
    ahb_data_item = null;
    ahb_drive();
    fabric_reset_edges = 0;
    advance = 0;
    forever begin
      @(negedge hclk);
      if (fabric_reset_left > 0) begin
        fabric_reset_left--;
        if (!hresetn) fabric_reset_edges++;
        if (fabric_reset_edges >= 1) if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low during a fabric reset");
        hresetn = 0;
        if (ahb_address_item != null) ahb_address_item.aborted = 1;
        if (ahb_data_item != null) ahb_data_item.aborted = 1;
        ahb_address_item = null;
        ahb_data_item = null;
        advance = 0;
        ahb_drive();
        continue;
      end
      if (!hresetn) begin
        // the slave takes a transfer in the first cycle after reset, so the first address phase goes with it
        hresetn = 1;
        fabric_reset_edges = 0;
        ahb_address_item = next_transfer();
        ahb_drive();
        ahb_data_item = ahb_address_item;
        ahb_address_item = next_transfer();
        advance = 1;
        continue;
      end
      if (advance) ahb_drive();
      if (ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY");
      advance = !ahb_data_ours || ahb_hreadyout;
      if (advance) begin
        if (ahb_data_item != null) begin
          if (!ahb_data_item.write) ahb_data_item.rdata = ahb_hrdata;
          ahb_data_item.done = 1;
        end
        ahb_data_item = ahb_address_item;
        ahb_address_item = next_transfer();
      end
      else if (ahb_data_item != null) ahb_data_item.waits++;
    end
  end

  function automatic ahb_transfer read_item(int address, int size = 2);
    ahb_transfer item;
    item = new(address, 0, '0, size);
    return item;
  endfunction

  function automatic ahb_transfer write_item(int address, logic [31:0] value, int size = 2, bit select = 1,
                                             int trans = 2);
    ahb_transfer item;
    item = new(address, 1, value, size, select, trans);
    return item;
  endfunction

  task automatic ahb_run(ahb_list transfers);
    foreach (transfers[i]) ahb_queue.push_back(transfers[i]);
    while (!transfers[transfers.size() - 1].finished()) @(posedge hclk);
  endtask

  task automatic write_register(int address, logic [31:0] value);
    ahb_list transfers;
    transfers.push_back(write_item(address, value));
    ahb_run(transfers);
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    ahb_list transfers;
    ahb_transfer item;
    item = read_item(address);
    transfers.push_back(item);
    ahb_run(transfers);
    if (item.waits != 0) fail($sformatf("read of %03x took %0d wait states", address, item.waits));
    value = item.rdata;
  endtask

  task automatic expect_register(int address, logic [31:0] wanted, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value != wanted)
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, value, wanted));
  endtask

  // transfers in first start in the first cycle after hresetn rises
  task automatic pulse_fabric_reset(ahb_list first = {}, int cycles = FABRIC_RESET_HCLK);
    fabric_reset_left = cycles;
    while (hresetn) @(posedge hclk);
    for (int i = first.size() - 1; i >= 0; i--) ahb_queue.push_front(first[i]);
    while (fabric_reset_left > 0 || !hresetn) @(posedge hclk);
    note_fabric_reset();
  endtask

  // the fabric's registers are back at their reset values; events not yet reported may still reach STICKY
  function automatic void note_fabric_reset();
    fabric_resets++;
    foreach (fabric_base[t]) begin
      fabric_base[t] = 0;
      fabric_count[t] = 0;
    end
    sticky_unknown |= sticky_expected;
    sticky_expected = 0;
  endfunction

  // THROUGH BUS

  logic [287:0] dma_history[3];
  int dma_cycles;
  int dma_compared;

  function automatic logic [287:0] random_dma_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin : through_bus
    dma_in = random_dma_word();
    dma_cycles = 0;
    dma_compared = 0;
    forever begin
      @(negedge dma_clk);
      if (dma_cycles >= 5) begin
        if (dma_out != dma_history[2])
          fail($sformatf("dma_out differs from dma_in three cycles earlier (cycle %0d)", dma_cycles));
        dma_compared++;
      end
      dma_history[2] = dma_history[1];
      dma_history[1] = dma_history[0];
      dma_in = random_dma_word();
      dma_history[0] = dma_in;
      dma_cycles++;
    end
  end

  // WATCHDOG

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: the run is still going at %0.0f ns", $realtime));
        $display("BENCH FAIL");
        $finish;
      end
      foreach (outstanding[tag]) begin
        if ($realtime - outstanding[tag].accepted_at > command_timeout_ns) begin
          fail($sformatf("tag %0d (%s) has had no result for %0.0f ns; %0d fetches, %0d blocks sent, %0d pending",
                         tag, command_text(outstanding[tag]), $realtime - outstanding[tag].accepted_at, fetch_count,
                         blocks_sent, pending_fetches.size()));
          if (sending != null)
            $display("block in progress: id %02x beat %0d of %0d, %0d bytes, blk_tready %0b", sending.id,
                     sending_beat, sending.beats, sending.bytes, blk_tready);
          $display("BENCH FAIL");
          $finish;
        end
      end
    end
  end

  // COMMANDS

  function automatic string command_text(command item);
    int opcode;
    int length;
    opcode = item.data[153:152];
    if (item.data[191:154] != 0 || opcode > OPCODE_LOAD_INDEX) return "bad command";
    if (opcode == OPCODE_LOAD_INDEX) return $sformatf("LOAD_INDEX table %0d offset %0d", item.data[135:133],
                                                      item.data[39:0]);
    length = (item.data[132:128] > 16) ? 16 : item.data[132:128];
    return $sformatf("LOOKUP table %0d key %s", item.data[135:133],
                     key_text(key_from_command(item.data[127:0], length)));
  endfunction

  function automatic int take_tag();
    do next_tag = (next_tag + 1) % 65536;
    while (outstanding.exists(next_tag));
    return next_tag;
  endfunction

  // key bytes past the key length are random, since the engine must ignore them
  function automatic command make_lookup(int table_number, key_t key);
    logic [191:0] data;
    command item;
    int tag;
    tag = take_tag();
    data = '0;
    for (int i = 0; i < 16; i++) data[8*i +: 8] = (i < key.len) ? key.data[8*i +: 8] : 8'($urandom_range(255, 0));
    data[132:128] = key.len;
    data[135:133] = table_number;
    data[151:136] = tag;
    data[153:152] = OPCODE_LOOKUP;
    item = new(data, tag);
    return item;
  endfunction

  function automatic command make_load(int table_number, longint offset);
    logic [191:0] data;
    command item;
    int tag;
    tag = take_tag();
    data = '0;
    data[39:0] = offset;
    data[132:128] = $urandom_range(31, 0);
    data[135:133] = table_number;
    data[151:136] = tag;
    data[153:152] = OPCODE_LOAD_INDEX;
    item = new(data, tag);
    return item;
  endfunction

  // an opcode of 2 or 3, a reserved bit, or a key length of 0 or over 16
  function automatic command make_bad(int kind);
    command item;
    item = make_lookup($urandom_range(7, 0), random_key(1, 16));
    case (kind % 6)
      0: item.data[153:152] = 2'd2;
      1: item.data[153:152] = 2'd3;
      2: item.data[154] = 1'b1;
      3: item.data[155 + $urandom_range(4, 0)] = 1'b1;
      4: item.data[160 + $urandom_range(31, 0)] = 1'b1;
      default: item.data[132:128] = ($urandom_range(1, 0) == 0) ? 5'd0 : 5'($urandom_range(31, 17));
    endcase
    return item;
  endfunction

  function automatic void flush_commands();
    foreach (command_queue[i]) command_queue[i].dropped = 1;
    command_queue.delete();
  endfunction

  task automatic send(command item);
    command_queue.push_back(item);
  endtask

  task automatic wait_for(command item);
    while (!item.finished()) @(posedge clk);
  endtask

  function automatic bit commands_busy();
    if (presented != null) return 1;
    return command_queue.size() > 0 || outstanding.size() > 0;
  endfunction

  task automatic drain();
    while (commands_busy()) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic run_command(command item);
    send(item);
    wait_for(item);
  endtask

  task automatic run_all(command_list items);
    foreach (items[i]) send(items[i]);
    foreach (items[i]) wait_for(items[i]);
  endtask

  task automatic expect_status(command item, int status, string what);
    wait_for(item);
    if (!(item.done && item.status == status))
      fail($sformatf("%s: %s gave %s, expected %s", what, command_text(item),
                     item.done ? status_name(item.status) : "no result", status_name(status)));
  endtask

  task automatic wait_command_ready(real limit_ns, string what);
    realtime start;
    start = $realtime;
    while (!(rst_n && cmd_ready)) begin
      @(posedge clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: cmd_ready still low after %0.0f ns", what, limit_ns));
        return;
      end
    end
  endtask

  // CONFIGURATION

  // the first poll comes a few cycles late, since the ahb run checks on its own that a write shows pending at once
  task automatic wait_configuration(string what);
    logic [31:0] value;
    repeat (4) @(posedge hclk);
    repeat (60) begin
      read_register(ADDRESS_CONFIG_STATUS, value);
      if (value[1:0] == 2'b10) return;
    end
    fail($sformatf("%s: CONFIG_STATUS stays %08x", what, value));
  endtask

  task automatic write_descriptor(int table_number, int base, int count);
    write_register(ADDRESS_TABLE_DESC + 4 * table_number, (count << 16) | base);
    fabric_base[table_number] = base;
    fabric_count[table_number] = count;
    wait_configuration($sformatf("descriptor of table %0d", table_number));
    model.set_descriptor(table_number, base, count);
  endtask

  // the core copies the fabric's descriptors once it has a configuration again
  function automatic void follow_fabric_descriptors();
    foreach (fabric_base[t]) model.set_descriptor(t, fabric_base[t], fabric_count[t]);
  endfunction

  task automatic load_table(int table_number, longint offset, string what);
    command item;
    item = make_load(table_number, offset);
    run_command(item);
    if (!(item.done && item.status == STATUS_INDEX_LOADED))
      fail($sformatf("%s: LOAD_INDEX of table %0d gave %s", what, table_number, status_name(item.status)));
  endtask

  task automatic install_table(int table_number, table_content content, int base, bit check_model = 1);
    write_descriptor(table_number, base, content.partitions.size());
    load_table(table_number, content.top_offset, "install");
    if (check_model) self_check_model(table_number, content);
  endtask

  // the reference model must find every key of a table that it has just loaded
  function automatic void self_check_model(int table_number, table_content content);
    int step;
    step = (content.pairs.size() > 300) ? content.pairs.size() / 300 : 1;
    for (int i = 0; i < content.pairs.size(); i += step) begin
      expected outcome;
      outcome = model.lookup(table_number, content.pairs[i].key);
      if (outcome.status != STATUS_FOUND || outcome.value != content.pairs[i].value) begin
        fail($sformatf("reference model: table %0d key %s gives %s", table_number, key_text(content.pairs[i].key),
                       outcome.describe()));
        return;
      end
    end
  endfunction

  // STATUS REGISTERS

  task automatic settle_status();
    drain();
    repeat (40) @(posedge hclk);
  endtask

  task automatic check_sticky(string what, bit clear = 1);
    logic [31:0] value;
    int care;
    settle_status();
    read_register(ADDRESS_STICKY, value);
    care = 'hf & ~sticky_unknown;
    if (value[31:4] != 0) fail($sformatf("%s: STICKY %08x has spare bits set", what, value));
    if ((value & care) != (sticky_expected & care))
      fail($sformatf("%s: STICKY %08x, expected %08x (bits %01x open)", what, value, sticky_expected,
                     sticky_unknown));
    if (clear) begin
      write_register(ADDRESS_STICKY, 32'hff);
      sticky_expected = 0;
      sticky_unknown = 0;
      expect_register(ADDRESS_STICKY, 0, {what, ", after the clear"});
    end
  endtask

  task automatic check_counters(string what);
    settle_status();
    expect_register(ADDRESS_LOOKUPS, results_since_reset, {what, ": LOOKUPS"});
    expect_register(ADDRESS_FOUND, found_since_reset, {what, ": FOUND"});
  endtask

  // HASH

  function automatic bytes_t hex_bytes(string text);
    bytes_t message;
    for (int i = 0; i + 1 < text.len(); i += 2) message.push_back(text.substr(i, i + 1).atohex());
    return message;
  endfunction

  task automatic check_hash_vectors();
    bytes_t keys[6];
    logic [31:0] hashes[6];
    int lines[6];
    int probes[6][6];
    keys[0] = hex_bytes("61");
    keys[1] = hex_bytes("6162");
    keys[2] = hex_bytes("616200");
    keys[3] = hex_bytes("7573657230303030303030303031");
    keys[4] = hex_bytes("0102030405060708090a0b0c0d0e0f10");
    keys[5] = hex_bytes("ffffffffffffffffffffffffffffffff");
    hashes = '{32'h4aab5d66, 32'h6d43a438, 32'h1a4494ae, 32'h8fc17133, 32'h050671e3, 32'h32e8b555};
    lines = '{38, 56, 46, 51, 35, 21};
    probes = '{'{373, 34, 207, 380, 41, 214}, '{144, 415, 174, 445, 204, 475}, '{82, 357, 120, 395, 158, 433},
               '{452, 201, 462, 211, 472, 221}, '{455, 480, 505, 18, 43, 68}, '{213, 120, 27, 446, 353, 260}};
    foreach (keys[v]) begin
      logic [31:0] hash;
      hash = filter_hash(make_key(keys[v]));
      if (hash != hashes[v]) fail($sformatf("hash vector %0d: %08x, expected %08x", v, hash, hashes[v]));
      if (filter_line(hash) != lines[v]) fail($sformatf("hash vector %0d: line %0d", v, filter_line(hash)));
      for (int i = 0; i < 6; i++)
        if (filter_probe(hash, i) != probes[v][i])
          fail($sformatf("hash vector %0d: probe %0d is %0d", v, i, filter_probe(hash, i)));
    end
  endtask

  // KEY CHOICE

  function automatic key_t near_key(key_t key);
    key_t other;
    int position;
    other = key;
    case ($urandom_range(4, 0))
      0: if (key.len < 16) other = key_append(key, 8'h00);
      1: if (key.len > 1) begin
        other.data[8*(key.len - 1) +: 8] = 8'h00;
        other.len = key.len - 1;
      end
      2: other.data[8*(key.len - 1) +: 8] = key.data[8*(key.len - 1) +: 8] + 8'd1;
      3: begin
        position = $urandom_range(key.len - 1, 0);
        other.data[8*position +: 8] = key.data[8*position +: 8] ^ (8'h1 << $urandom_range(7, 0));
      end
      default: other.data[8*(key.len - 1) +: 8] = key.data[8*(key.len - 1) +: 8] - 8'd1;
    endcase
    return other;
  endfunction

  function automatic key_t any_key(table_content content);
    return content.pairs[$urandom_range(content.pairs.size() - 1, 0)].key;
  endfunction

  function automatic key_t above_all_keys();
    bytes_t text;
    repeat (16) text.push_back(8'hff);
    return make_key(text);
  endfunction

  // mixed lookups over installed tables, with misses, bad commands and lookups in unloaded tables
  function automatic command mixed_command(table_content contents[$], int numbers[$]);
    int pick;
    int choice;
    key_t key;
    pick = $urandom_range(contents.size() - 1, 0);
    choice = $urandom_range(99, 0);
    if (choice < 50) key = any_key(contents[pick]);
    else if (choice < 70) key = near_key(any_key(contents[pick]));
    else if (choice < 82) key = random_key(1, 16);
    else if (choice < 86) key = above_all_keys();
    else if (choice < 92) return make_lookup(6 + $urandom_range(1, 0), random_key(1, 16));
    else return make_bad($urandom_range(5, 0));
    return make_lookup(numbers[pick], key);
  endfunction

  // RUNS

  // both resets at their minimum lengths, from power-up
  task automatic start_up();
    rst_n = 0;
    fabric_reset_left = FABRIC_RESET_HCLK;
    #(CORE_RESET_NS);
    rst_n = 1;
    wait_command_ready(2000.0, "start-up");
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    begin
      logic [31:0] value;
      read_register(ADDRESS_LANES, value);
      if (value < 2 || value > 4) fail($sformatf("LANES reads %0d", value));
      lanes = (value >= 2 && value <= 4) ? value : 3;
    end
    wait_configuration("start-up");
  endtask

  task automatic run_workload();
    table_writer writer;
    table_content content;
    int lane_of[3];
    command items[$];
    longint done_cycles[$];
    int lane_by_partition[logic [63:0]];
    int fetches;
    int hold_max;
    real mps;
    longint span;
    int skip;

    writer = new(model.files[0], 16);
    for (int p = 0; p < 3; p++) void'(worst_partition(writer, bytes_of(8'h10 + 8'h10 * p)));
    void'(writer.add_top_index());
    content = writer.content;
    install_table(0, content, 0);

    // warm-up: each partition claims a lane and fetches both of its data blocks
    for (int p = 0; p < 3; p++) begin
      for (int b = 0; b < 2; b++) begin
        command item;
        item = make_lookup(0, content.partitions[p].blocks[b].pairs[17].key);
        run_command(item);
        if (item.status != STATUS_FOUND) fail("workload warm-up lookup not found");
        if (b == 0) lane_of[p] = item.lane;
        else if (item.lane != lane_of[p])
          fail($sformatf("partition %0d ran in lanes %0d and %0d", p, lane_of[p], item.lane));
      end
    end
    if (!(lane_of[0] != lane_of[1] && lane_of[1] != lane_of[2] && lane_of[0] != lane_of[2]))
      fail("the three partitions do not hold three lanes");
    drain();
    fetches = fetch_count;

    // rounds of three lookups, one a partition in random order, keep every lane busy
    for (int round = 0; round < 300; round++) begin
      int order[$];
      order = '{0, 1, 2};
      order.shuffle();
      foreach (order[i]) begin
        partition_info partition;
        block_info block;
        int restart;
        int number;
        number = $urandom_range(1, 0);
        partition = content.partitions[order[i]];
        block = partition.blocks[number];
        restart = $urandom_range(block.pairs.size() / 16 - 1, 0);
        if (number == 0 && $urandom_range(2, 0) == 0) restart = WORST_RESTART;
        items.push_back(make_lookup(0, block.pairs[16 * restart + 15].key));
      end
    end
    foreach (items[i]) send(items[i]);
    foreach (items[i]) wait_for(items[i]);

    hold_max = 0;
    foreach (items[i]) begin
      done_cycles.push_back(items[i].done_cycle);
      if (items[i].hold > hold_max) hold_max = items[i].hold;
      if (items[i].status != STATUS_FOUND) fail($sformatf("tag %0d: workload key not found", items[i].tag));
      if (items[i].hold > HOLD_LIMIT)
        fail($sformatf("tag %0d held its lane for %0d cycles", items[i].tag, items[i].hold));
      if (lane_by_partition.exists(items[i].outcome.partition))
        if (items[i].lane != lane_by_partition[items[i].outcome.partition])
          fail($sformatf("one partition ran in lanes %0d and %0d", lane_by_partition[items[i].outcome.partition],
                         items[i].lane));
      else lane_by_partition[items[i].outcome.partition] = items[i].lane;
    end
    if (fetch_count != fetches) fail($sformatf("%0d fetches with every block resident", fetch_count - fetches));

    // sustained rate in core cycles, once the first results are out, at the signed-off period
    done_cycles.sort();
    skip = 30;
    span = done_cycles[done_cycles.size() - 1] - done_cycles[skip];
    mps = 1000.0 / 1.176 * (done_cycles.size() - 1 - skip) / span;
    $display("FIGURE lookup_mps %0.2f", mps);
    $display("FIGURE lane_hold_max %0d", hold_max);
    check_counters("workload");
    check_sticky("workload");
  endtask

  task automatic run_random();
    table_content contents[$];
    int numbers[$];
    command items[$];

    // tables 0 and 1 share their file offsets, so a partition tag without the table would mix them up
    contents.push_back(random_table(model.files[0], 16, 4, 1, 3, 4, 30));
    contents.push_back(random_table(model.files[1], 16, 3, 1, 3, 4, 30));
    contents.push_back(random_table(model.files[2], 64, 3, 1, 2, 1, 40));
    contents.push_back(random_table(model.files[3], 96, 4, 1, 2, 4, 20));
    contents.push_back(one_byte_table(model.files[4], 16));
    numbers = '{0, 1, 2, 3, 4};
    install_table(0, contents[0], 20);
    install_table(1, contents[1], 100);
    install_table(2, contents[2], 200);
    install_table(3, contents[3], 510);
    install_table(4, contents[4], 300);

    result_ready_percent = 90;
    fetch_ready_percent = 85;
    upstream_gap_max = 2;
    command_gap_max = 3;
    for (int i = 0; i < 480; i++) begin
      if (i % 140 == 70) items.push_back(make_load(2, contents[2].top_offset));
      items.push_back(mixed_command(contents, numbers));
    end

    // the first and last keys of every partition, and its separator
    foreach (contents[t])
      foreach (contents[t].partitions[p]) begin
        kv_list pairs;
        pairs = contents[t].partitions[p].pairs;
        items.push_back(make_lookup(numbers[t], pairs[0].key));
        items.push_back(make_lookup(numbers[t], pairs[pairs.size() - 1].key));
        items.push_back(make_lookup(numbers[t], contents[t].partitions[p].separator));
      end
    foreach (items[i]) begin
      send(items[i]);
      if (i % 100 == 50) inject_block(unused_id(), $urandom_range(4, 1));
    end
    foreach (items[i]) wait_for(items[i]);
    check_counters("random");
    check_sticky("random");
  endtask

  // Corrupt and faulty blocks: each lookup is aimed at one fault, and its path through the block must reach it.
  task automatic run_corrupt();
    table_writer writer;
    table_content content;
    block_info blocks[$];
    key_t separators[$];
    key_t targets[$];
    int intended[$];
    string names[$];
    command items[$];
    bytes_t empty;
    partition_info full_pages[$];

    writer = new(model.files[2], 16);

    // data blocks, one a corruption: 20 entries of 2-byte keys and 8-byte values, restarts at 0, 4, 8, 12, 16
    for (int c = 0; c < 11; c++) begin
      kv_list pairs;
      block_layout layout;
      block_info block;
      int target;
      for (int i = 0; i < 20; i++) begin
        kv_pair pair;
        pair = make_pair(key_of(8'h40 + c, 2 * i + 1), random_bytes((c == 9 && i == 19) ? 64 : 8));
        pairs.push_back(pair);
      end
      layout = layout_block(data_entries(pairs, 4));
      target = 9;
      case (c)
        0: begin
          layout.set16(layout.data.size() - 2, 0);
          names.push_back("restart count zero");
        end
        1: names.push_back("block size other than the trailer gives");
        2: begin
          layout.set16(layout.array_start + 4, layout.end_of_entries);
          names.push_back("restart offset at the end of entries");
        end
        3: begin
          layout.set_byte(layout.entry_offset[19] + 2, 64);
          target = 19;
          names.push_back("entry past the end of entries");
        end
        4: begin
          layout.set_byte(layout.entry_offset[9], 0);
          layout.set_byte(layout.entry_offset[9] + 1, 0);
          names.push_back("key length zero");
        end
        5: begin
          layout.set_byte(layout.entry_offset[9], 16);
          names.push_back("key length 17");
        end
        6: begin
          layout.set_byte(layout.entry_offset[9] + 2, 65);
          names.push_back("value length 65, over the entries behind it");
        end
        7: begin
          layout.set_byte(layout.entry_offset[9] + 1, 200);
          names.push_back("unshared length byte 200");
        end
        8: begin
          layout.set_byte(layout.entry_offset[8], 1);
          names.push_back("restart entry with a shared length");
        end
        9: begin
          target = 19;
          names.push_back("value of 64 bytes");
        end
        default: begin
          layout.set_byte(layout.entry_offset[9] + 2, 130);
          names.push_back("value-length varint 82 13, past the end of entries");
        end
      endcase
      block = writer.add_data_layout(layout, pairs, 4);
      if (c == 1) block.image.request_bytes = layout.data.size() + 16;
      blocks.push_back(block);
      separators.push_back(pairs[19].key);
      targets.push_back(pairs[target].key);
      intended.push_back((c == 6 || c == 9) ? STATUS_FOUND : STATUS_CORRUPT_BLOCK);
    end

    // shared length beyond the previous key: "ab", then shared 4 and "c" gives "ab\0\0c"
    begin
      entry_list entries;
      kv_list pairs;
      kv_pair pair;
      bytes_t value;
      block_info block;
      entries.push_back(make_entry(0, key_of('h61, 'h62), random_bytes(5), 1));
      value = random_bytes(9);
      entries.push_back(make_entry(4, key_of('h61, 'h62, 0, 0, 'h63), value, 0));
      entries.push_back(make_entry(0, key_of('h62), random_bytes(3), 0));
      pair = make_pair(key_of('h61, 'h62, 0, 0, 'h63), value);
      pairs.push_back(pair);
      pair = make_pair(key_of('h62), entries[2].value);
      pairs.push_back(pair);
      block = writer.add_data_layout(layout_block(entries), pairs, 16);
      blocks.push_back(block);
      separators.push_back(key_of('h62));
      targets.push_back(key_of('h61, 'h62, 0, 0, 'h63));
      intended.push_back(STATUS_FOUND);
      names.push_back("shared length beyond the previous key");
      targets.push_back(key_of('h61, 'h62, 0, 0));
      intended.push_back(STATUS_NOT_FOUND);
      names.push_back("shared length beyond the previous key, shorter key");
    end
    void'(writer.add_partition(blocks, separators, separators[separators.size() - 1], 1));

    // index partitions: 16 separators (prefix, i), entry 7 broken, data handles that are never fetched
    for (int c = 0; c < 8; c++) begin
      key_t index_keys[$];
      bytes_t handles[$];
      block_layout layout;
      kv_list none;
      int prefix;
      prefix = (c < 6) ? 8'h70 + c : 8'h90 + (c - 6);
      for (int i = 0; i < 16; i++) begin
        index_keys.push_back(key_of(prefix, i));
        handles.push_back(handle_bytes(40'hfd_0000_0000 + 4096 * i, 4096));
      end
      layout = layout_block(index_entries(index_keys, handles));
      case (c)
        0: begin
          layout.set_byte(layout.entry_offset[7], 1);
          names.push_back("index entry with a shared length");
        end
        1: begin
          layout.set_byte(layout.entry_offset[7] + 2, 6);
          names.push_back("index entry with a 6-byte value");
        end
        2: begin
          layout.set16(layout.data.size() - 2, 0);
          names.push_back("index partition with no restarts");
        end
        3: begin
          layout.set16(layout.array_start + 14, layout.end_of_entries + 3);
          names.push_back("index restart offset past the end of entries");
        end
        4: begin
          layout.set16(layout.entry_offset[7] + 3 + 2 + 5, 4096);
          names.push_back("index handle with a size field of 4096");
        end
        5: begin
          layout.set16(layout.entry_offset[7] + 3 + 2 + 5, 16'hffff);
          names.push_back("index handle with a size field of 65535");
        end
        default: begin
          layout.set_byte(layout.entry_offset[7], 1);
          names.push_back("index entry with a shared length, second lane");
        end
      endcase
      void'(writer.add_partition_layout(layout, none, index_keys[15], 1));
      targets.push_back(key_of(prefix, 7));
      intended.push_back(STATUS_CORRUPT_BLOCK);
    end

    // faulty blocks: filter partitions, index partitions and data blocks
    for (int c = 0; c < 7; c++) begin
      block_info fault_blocks[$];
      key_t fault_separators[$];
      partition_info partition;
      for (int b = 0; b < 4; b++) begin
        kv_list pairs;
        for (int i = 0; i < 12; i++) begin
          kv_pair pair;
          pair = make_pair(key_of(8'ha0 + c, b, 2 * i + 1), random_bytes(6));
          pairs.push_back(pair);
        end
        fault_blocks.push_back(writer.add_data_block(pairs, 4));
        fault_separators.push_back(pairs[11].key);
      end
      partition = writer.add_partition(fault_blocks, fault_separators, fault_separators[3], 0);
      case (c)
        0: partition.filter.fault = FAULT_FLAG;
        1: partition.filter.fault = FAULT_EARLY;
        2: partition.filter.fault = FAULT_LATE;
        3: partition.index.fault = FAULT_FLAG;
        4: partition.index.fault = FAULT_EARLY;
        5: partition.index.fault = FAULT_LATE;
        default: begin
          fault_blocks[1].image.fault = FAULT_FLAG;
          fault_blocks[2].image.fault = FAULT_EARLY;
          fault_blocks[3].image.fault = FAULT_LATE;
        end
      endcase
    end

    // legal data blocks of exactly 4 KB, one a partition
    for (int p = 0; p < 4; p++) begin
      kv_list pairs;
      block_info full_blocks[$];
      key_t full_separators[$];
      pairs = full_page_pairs(bytes_of(8'hc0 + p));
      full_blocks.push_back(writer.add_data_block(pairs, 16));
      full_separators.push_back(pairs[pairs.size() - 1].key);
      if (full_blocks[0].image.request_bytes != PAGE_BYTES)
        fail($sformatf("the full data block is %0d bytes", full_blocks[0].image.request_bytes));
      full_pages.push_back(writer.add_partition(full_blocks, full_separators, full_separators[0]));
    end
    void'(writer.add_top_index());
    content = writer.content;
    install_table(2, content, 40, 0);

    // the model must agree with the fault each lookup was aimed at
    foreach (targets[i]) begin
      expected outcome;
      outcome = model.lookup(2, targets[i]);
      if (outcome.status != intended[i])
        fail($sformatf("reference model: %s gives %s", names[i], outcome.describe()));
    end

    // corrupt blocks, all in flight together
    result_ready_percent = 100;
    fetch_ready_percent = 100;
    upstream_gap_max = 1;
    foreach (targets[i]) items.push_back(make_lookup(2, targets[i]));
    run_all(items);
    check_sticky("corrupt blocks");

    // faulty blocks, with blocks that nobody asked for in between
    items = {};
    for (int c = 0; c < 7; c++)
      for (int b = 0; b < 4; b++)
        items.push_back(make_lookup(2, key_of(8'ha0 + c, b, 2 * $urandom_range(11, 0) + 1)));
    foreach (items[i]) begin
      send(items[i]);
      if (i % 5 == 0) inject_block(unused_id(), $urandom_range(5, 1));
      if (i % 9 == 0) inject_block(DEST_TOP_INDEX | (32 * $urandom_range(7, 0)), $urandom_range(3, 1));
    end
    foreach (items[i]) wait_for(items[i]);
    check_sticky("faulty blocks");

    // two corrupt aborts a few cycles apart in two lanes must both reach STICKY
    run_command(make_lookup(2, key_of(8'h90, 7)));
    run_command(make_lookup(2, key_of(8'h91, 7)));
    check_sticky("warm-up of the two lanes");
    for (int gap = 0; gap < 4; gap++) begin
      command first;
      command second;
      first = make_lookup(2, key_of(8'h90, 7));
      second = make_lookup(2, key_of(8'h91, 7));
      second.delay = gap;
      send(first);
      send(second);
      wait_for(first);
      wait_for(second);
      if (first.lane == second.lane) fail("the two corrupt partitions ran in one lane");
      check_sticky($sformatf("two aborts %0d cycles apart", gap));
    end

    // a 4 KB data block in every lane
    // The partitions are new, so lookups sent together while every lane is idle claim a lane each. The second
    // round reads every restart key with the blocks resident.
    drain();
    for (int round = 0; round < 2; round++) begin
      int lane_used[int];
      int fetches;
      fetches = fetch_count;
      items = {};
      for (int p = 0; p < lanes; p++) begin
        kv_list pairs;
        pairs = full_pages[p].pairs;
        if (round == 0) items.push_back(make_lookup(2, pairs[pairs.size() - 1].key));
        else for (int k = 0; k < pairs.size(); k += 16) items.push_back(make_lookup(2, pairs[k].key));
      end
      run_all(items);
      foreach (items[i]) begin
        if (items[i].status != STATUS_FOUND)
          fail($sformatf("4 KB data block: %s gave %s in lane %0d", command_text(items[i]),
                         status_name(items[i].status), items[i].lane));
        lane_used[items[i].lane] = 1;
      end
      if (lane_used.size() != lanes) fail($sformatf("4 KB data blocks ran in %0d lanes", lane_used.size()));
      if (round == 1 && fetch_count != fetches) fail("4 KB data blocks fetched again while resident");
    end
    check_counters("corrupt");
  endtask

  task automatic run_backpressure();
    table_content contents[$];
    int numbers[$];
    command items[$];
    contents.push_back(random_table(model.files[0], 16, 4, 1, 3, 4, 30));
    contents.push_back(random_table(model.files[1], 48, 3, 1, 3, 2, 40));
    numbers = '{0, 1};
    install_table(0, contents[0], 0);
    install_table(1, contents[1], 300);
    fetch_ready_percent = 50;
    upstream_gap_max = 5;
    command_gap_max = 4;
    for (int i = 0; i < 300; i++) items.push_back(mixed_command(contents, numbers));
    foreach (items[i]) send(items[i]);

    // result back-pressure changes over the run, with long stalls
    while (outstanding.size() > 0 || command_queue.size() > 0) begin
      int choice;
      choice = $urandom_range(4, 0);
      result_ready_percent = (choice == 4) ? 100 : 20 * choice;
      fetch_ready_percent = (choice == 0) ? 100 : 10 + 20 * choice;
      repeat ($urandom_range(400, 50)) @(posedge clk);
    end
    result_ready_percent = 100;
    foreach (items[i]) wait_for(items[i]);
    check_counters("backpressure");
    check_sticky("backpressure");

    // hold past its field's range
    // The reload drops every resident block, so the lookup fetches and holds its lane for the whole stall.
    begin
      command stalled;
      load_table(0, contents[0].top_offset, "before the long stall");
      fetch_ready_percent = 0;
      command_timeout_ns = 2.0 * HOLD_SATURATED * clk_period;
      stalled = make_lookup(0, any_key(contents[0]));
      send(stalled);
      repeat (HOLD_SATURATED + 500) @(posedge clk);
      if (stalled.done) fail("a lookup finished while the fetch port was stalled");
      fetch_ready_percent = 100;
      wait_for(stalled);
      command_timeout_ns = 60000.0;
      if (!(stalled.status == STATUS_FOUND && stalled.hold == HOLD_SATURATED))
        fail($sformatf("lookup behind a stalled fetch port: %s with a hold of %0d", status_name(stalled.status),
                       stalled.hold));
    end
    check_counters("long stall");
    fetch_port_order();
  endtask

  task automatic run_index();
    table_content version_one;
    table_content version_two;
    table_content other;
    table_content wrapping;
    table_content wide;
    table_content zeros;
    table_shape shape;
    kv_list pairs;
    kv_list changed;
    table_writer writer;
    longint faulty[3];
    command items[$];
    command load;

    // table 0 has two versions of its top-level index in one file, with the same keys and new values
    shape = random_shape(4, 1, 2, 4, 20);
    pairs = random_pairs(shape.total_keys());
    foreach (pairs[i]) begin
      kv_pair pair;
      pair = make_pair(pairs[i].key, random_value());
      changed.push_back(pair);
    end
    version_one = build_table(model.files[0], 16, pairs, shape);
    version_two = build_table(model.files[0], 1024, changed, shape);
    begin
      table_writer copies;
      copies = new(model.files[0], 2048);
      copies.content = version_one;
      faulty[0] = copies.add_top_index(FAULT_FLAG);
      faulty[1] = copies.add_top_index(FAULT_EARLY);
      faulty[2] = copies.add_top_index(FAULT_LATE);
    end
    other = random_table(model.files[1], 16, 5, 1, 2, 4, 20);
    wrapping = random_table(model.files[3], 16, 4, 1, 1, 4, 12);

    // separators "ab" and "b": the key "ab\0" sorts above "ab", so it belongs to the second partition
    begin
      block_info blocks[$];
      key_t separators[$];
      kv_list block_pairs;
      kv_pair pair;
      writer = new(model.files[2], 16);
      pair = make_pair(key_of('h61), random_bytes(4));
      block_pairs.push_back(pair);
      pair = make_pair(key_of('h61, 'h61), random_bytes(4));
      block_pairs.push_back(pair);
      pair = make_pair(key_of('h61, 'h62), random_bytes(4));
      block_pairs.push_back(pair);
      blocks.push_back(writer.add_data_block(block_pairs, 16));
      separators.push_back(key_of('h61, 'h62));
      void'(writer.add_partition(blocks, separators, key_of('h61, 'h62)));
      blocks = {};
      separators = {};
      block_pairs = {};
      pair = make_pair(key_of('h61, 'h62, 0), random_bytes(6));
      block_pairs.push_back(pair);
      blocks.push_back(writer.add_data_block(block_pairs, 16));
      separators.push_back(key_of('h61, 'h62, 0));
      block_pairs = {};
      pair = make_pair(key_of('h61, 'h62, 0, 0), random_bytes(7));
      block_pairs.push_back(pair);
      pair = make_pair(key_of('h62), random_bytes(8));
      block_pairs.push_back(pair);
      blocks.push_back(writer.add_data_block(block_pairs, 1));
      separators.push_back(key_of('h62));
      void'(writer.add_partition(blocks, separators, key_of('h62)));
      void'(writer.add_top_index());
      zeros = writer.content;
    end

    // 300 separators of three bytes; only a few partitions have blocks behind them
    begin
      int real_partitions[$];
      real_partitions = '{0, 1, 2, 149, 150, 255, 256, 297, 298, 299};
      writer = new(model.files[4], 16);
      for (int i = 0; i < 300; i++) begin
        key_t separator;
        bit real_partition;
        separator = key_of(i / 256, i % 256, 8'hff);
        real_partition = 0;
        foreach (real_partitions[r]) if (real_partitions[r] == i) real_partition = 1;
        if (real_partition) begin
          kv_list block_pairs;
          block_info blocks[$];
          key_t separators[$];
          for (int k = 0; k < 6; k++) begin
            kv_pair pair;
            pair = make_pair(key_of(i / 256, i % 256, 8'h10 * k + 1), random_bytes($urandom_range(40, 0)));
            block_pairs.push_back(pair);
          end
          blocks.push_back(writer.add_data_block(block_pairs, 2));
          separators.push_back(separator);
          void'(writer.add_partition(blocks, separators, separator));
        end
        else begin
          partition_info dummy;
          dummy = new();
          dummy.separator = separator;
          dummy.filter_page = 'h3f0000 + i;
          dummy.index_page = 'h3f8000 + i;
          dummy.index_bytes = 4096;
          writer.content.partitions.push_back(dummy);
        end
      end
      void'(writer.add_top_index());
      wide = writer.content;
    end

    write_descriptor(0, 2, version_one.partitions.size());
    write_descriptor(1, 8, other.partitions.size());
    write_descriptor(2, 24, zeros.partitions.size());
    write_descriptor(3, 509, wrapping.partitions.size());
    write_descriptor(4, 32, 300);

    // loads back to back
    items = {};
    items.push_back(make_load(0, version_one.top_offset));
    items.push_back(make_load(1, other.top_offset));
    items.push_back(make_load(2, zeros.top_offset));
    items.push_back(make_load(3, wrapping.top_offset));
    items.push_back(make_load(4, wide.top_offset));
    run_all(items);
    foreach (items[i])
      if (items[i].status != STATUS_INDEX_LOADED)
        fail($sformatf("load %0d gave %s", i, status_name(items[i].status)));
    self_check_model(0, version_one);
    self_check_model(1, other);
    self_check_model(2, zeros);
    self_check_model(3, wrapping);

    // the separators "ab" and "b"
    items = {};
    items.push_back(make_lookup(2, key_of('h61, 'h62, 0)));
    items.push_back(make_lookup(2, key_of('h61, 'h62)));
    items.push_back(make_lookup(2, key_of('h61, 'h62, 0, 0)));
    items.push_back(make_lookup(2, key_of('h61, 0)));
    items.push_back(make_lookup(2, key_of('h62)));
    items.push_back(make_lookup(2, key_of('h62, 0)));
    items.push_back(make_lookup(2, key_of('h61, 'h61)));
    run_all(items);
    if (items[0].status != STATUS_FOUND) fail("the key ab00 did not reach the partition of separator b");

    // the wide table and the wrapping table
    // A near key that leaves its two-byte prefix falls behind a separator with no blocks, whose fetch upstream
    // could not answer, so it is replaced by the prefix alone.
    items = {};
    foreach (wide.partitions[p])
      if (wide.partitions[p].blocks.size() > 0) begin
        key_t near;
        key_t source;
        items.push_back(make_lookup(4, wide.partitions[p].pairs[$urandom_range(5, 0)].key));
        source = wide.partitions[p].pairs[$urandom_range(5, 0)].key;
        near = near_key(source);
        if (!(near.len >= 2 && near.data[15:0] == source.data[15:0]))
          near = key_of(source.data[7:0], source.data[15:8]);
        items.push_back(make_lookup(4, near));
      end
    items.push_back(make_lookup(4, key_of(1, 44)));
    items.push_back(make_lookup(4, key_of(8'hff)));
    for (int i = 0; i < 24; i++) begin
      key_t key;
      key = any_key(wrapping);
      items.push_back(make_lookup(3, (i % 3 == 0) ? near_key(key) : key));
    end
    run_all(items);

    // a table of one partition
    begin
      table_content single;
      single = random_table(model.files[7], 16, 1, 1, 3, 4, 20);
      install_table(7, single, 400);
      items = {};
      for (int i = 0; i < 16; i++) items.push_back(make_lookup(7, (i % 2) ? near_key(any_key(single)) : any_key(single)));
      items.push_back(make_lookup(7, single.pairs[0].key));
      items.push_back(make_lookup(7, key_of(0)));
      items.push_back(make_lookup(7, single.partitions[0].separator));
      items.push_back(make_lookup(7, above_all_keys()));
      run_all(items);
    end

    // a load followed at once by lookups in its own table and in another
    items = {};
    items.push_back(make_load(0, version_two.top_offset));
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 2) items.push_back(make_lookup(1, any_key(other)));
      else items.push_back(make_lookup(0, any_key(version_two)));
    end
    run_all(items);
    if (items[0].status != STATUS_INDEX_LOADED) fail("reload of table 0");

    // a load behind lookups that still fetch, and lookups behind it
    items = {};
    for (int i = 0; i < 8; i++) items.push_back(make_lookup(0, any_key(version_two)));
    items.push_back(make_load(0, version_one.top_offset));
    for (int i = 0; i < 8; i++) items.push_back(make_lookup(0, any_key(version_one)));
    run_all(items);

    // failed loads leave the table not loaded; other tables are untouched
    foreach (faulty[f]) begin
      items = {};
      load = make_load(0, faulty[f]);
      items.push_back(load);
      items.push_back(make_lookup(0, any_key(version_one)));
      items.push_back(make_lookup(1, any_key(other)));
      run_all(items);
      if (load.status != STATUS_BLOCK_ERROR)
        fail($sformatf("faulty load %0d gave %s", f, status_name(load.status)));
      if (items[1].status != STATUS_NOT_LOADED) fail("lookup after a failed load");
      check_sticky($sformatf("failed load %0d", f));
      load_table(0, version_one.top_offset, "reload after a failed load");
    end

    // a table with no separators, an unprogrammed table, and bad commands
    items = {};
    items.push_back(make_load(5, 0));
    items.push_back(make_lookup(5, random_key(1, 16)));
    run_all(items);
    if (!(items[0].status == STATUS_BAD_COMMAND && items[1].status == STATUS_NOT_LOADED))
      fail("table with no separators");
    check_sticky("load of an empty table");
    items = {};
    for (int kind = 0; kind < 12; kind++) items.push_back(make_bad(kind));
    run_all(items);
    check_sticky("bad commands");

    // index search past its last entry
    // Each partition separator lies above the last separator of its index partition, so keys between the two
    // pass the top-level search. All-ones filters keep the filter test from ending these lookups first.
    begin
      table_content beyond;
      int sizes[$];
      sizes = '{1, 2, 3, 8, 9, 40};
      writer = new(model.files[6], 16);
      foreach (sizes[p]) begin
        block_info blocks[$];
        key_t block_separators[$];
        for (int b = 0; b < sizes[p]; b++) begin
          kv_list block_pairs;
          for (int k = 0; k < 2; k++)
            block_pairs.push_back(make_pair(key_of(8'h20 + p, b, 2 * k + 1), random_bytes($urandom_range(40, 0))));
          blocks.push_back(writer.add_data_block(block_pairs, $urandom_range(2, 1)));
          block_separators.push_back(block_pairs[1].key);
        end
        void'(writer.add_partition(blocks, block_separators, key_of(8'h20 + p, 8'hff, 8'hff), 1));
      end
      void'(writer.add_top_index());
      beyond = writer.content;
      install_table(6, beyond, 340);

      items = {};
      foreach (beyond.partitions[p]) begin
        kv_list partition_pairs;
        key_t last;
        partition_pairs = beyond.partitions[p].pairs;
        last = partition_pairs[partition_pairs.size() - 1].key;
        items.push_back(make_lookup(6, key_append(last, 8'h00)));
        items.push_back(make_lookup(6, key_of(8'h20 + p, 8'hff)));
        items.push_back(make_lookup(6, beyond.partitions[p].separator));
        items.push_back(make_lookup(6, last));
        items.push_back(make_lookup(6, partition_pairs[$urandom_range(partition_pairs.size() - 1, 0)].key));
      end
      run_all(items);
      for (int i = 0; i < items.size(); i += 5)
        for (int k = 0; k < 3; k++)
          if (!(items[i + k].status == STATUS_NOT_FOUND && items[i + k].lane < lanes))
            fail($sformatf("%s past the index partition's last entry gave %s in lane %0d",
                           command_text(items[i + k]), status_name(items[i + k].status), items[i + k].lane));

      // past the last entry in a lane that has just claimed the partition
      // The reload drops every resident block, so each lookup claims the least recently used lane and the five
      // partitions of two or more entries visit every lane. Each may fetch its filter and index partition only,
      // whatever handle its lane kept from the lookup before.
      load_table(6, beyond.top_offset, "before the past-the-end claims");
      begin
        int lane_used[int];
        for (int p = 1; p < sizes.size(); p++) begin
          command item;
          int fetches;
          drain();
          fetches = fetch_count;
          item = make_lookup(6, key_of(8'h20 + p, 8'hff));
          run_command(item);
          drain();
          if (!(item.status == STATUS_NOT_FOUND && fetch_count - fetches == 2))
            fail($sformatf("%s past the last entry of a new claim in lane %0d: %s after %0d fetches",
                           command_text(item), item.lane, status_name(item.status), fetch_count - fetches));
          lane_used[item.lane] = 1;
        end
        if (lane_used.size() != lanes)
          fail($sformatf("past-the-end claims reached %0d of %0d lanes", lane_used.size(), lanes));
      end

      // after a reload no lane holds a partition, not even the one that lane 0 ran last
      // Single claims after a reload rotate through the lanes until lane 0 has taken the latest, which leaves
      // every lane's last use known. After the next reload that partition must claim the least recently used
      // lane and fetch again.
      begin
        int last_use[int];
        int least;
        int partition;
        int fetches;
        command item;
        load_table(6, beyond.top_offset, "before the rotation");
        for (int turn = 0; turn < 4 * lanes; turn++) begin
          partition = 1 + turn % (sizes.size() - 1);
          item = make_lookup(6, key_of(8'h20 + partition, 8'hff));
          run_command(item);
          last_use[item.lane] = turn;
          if (item.lane == 0 && last_use.size() == lanes) break;
        end
        if (!(item.lane == 0 && last_use.size() == lanes))
          fail($sformatf("single claims reached %0d lanes and ended in lane %0d", last_use.size(), item.lane));
        least = 0;
        foreach (last_use[l]) if (last_use[l] < last_use[least]) least = l;
        load_table(6, beyond.top_offset, "after the rotation");
        drain();
        fetches = fetch_count;
        item = make_lookup(6, key_of(8'h20 + partition, 8'hff));
        run_command(item);
        drain();
        if (!(item.status == STATUS_NOT_FOUND && item.lane == least && fetch_count - fetches == 2))
          fail($sformatf("%s, last run in lane 0, after a reload: %s in lane %0d after %0d fetches, expected lane %0d",
                         command_text(item), status_name(item.status), item.lane, fetch_count - fetches, least));
      end
    end

    // filter misses fetch no data block
    // The index entries of these partitions name blocks that upstream does not hold, so a data fetch fails the
    // run. The three partitions are looked up at once after a drain, so that each takes a lane of its own.
    begin
      table_content unstored;
      int lane_used[int];
      writer = new(model.files[5], 16);
      for (int p = 0; p < 3; p++) begin
        kv_list partition_pairs;
        key_t block_separators[$];
        bytes_t handles[$];
        for (int k = 0; k < 24; k++)
          partition_pairs.push_back(make_pair(key_of(8'h40 + p, 8 * k + 1), random_bytes(4)));
        for (int b = 0; b < 3; b++) begin
          block_separators.push_back(b == 2 ? key_of(8'h40 + p, 8'hff) : key_of(8'h40 + p, 64 * (b + 1)));
          handles.push_back(handle_bytes((longint'('h3e0000) + 4 * p + b) * PAGE_BYTES, 600));
        end
        void'(writer.add_partition_layout(layout_block(index_entries(block_separators, handles)), partition_pairs,
                                          block_separators[2], 0));
      end
      void'(writer.add_top_index());
      unstored = writer.content;
      install_table(5, unstored, 420, 0);
      drain();

      items = {};
      while (items.size() < 30) begin
        partition_info partition;
        key_t key;
        partition = unstored.partitions[items.size() % 3];
        key = key_of(8'h40 + items.size() % 3, $urandom_range(254, 0), $urandom_range(255, 0));
        if (!filter_passes(partition.filter, key)) items.push_back(make_lookup(5, key));
      end
      run_all(items);
      foreach (items[i]) begin
        if (items[i].status != STATUS_NOT_FOUND) fail($sformatf("filter miss %s", command_text(items[i])));
        lane_used[items[i].lane] = 1;
      end
      if (lane_used.size() != (lanes < 3 ? lanes : 3)) fail($sformatf("three new partitions ran in %0d lanes", lane_used.size()));
    end
    check_counters("index");
  endtask

  task automatic run_ahb();
    ahb_list transfers;
    table_content content;
    logic [31:0] value;
    int waits;

    // reset values, unmapped addresses and back-to-back reads without wait states
    transfers = {};
    foreach (fabric_base[t]) transfers.push_back(read_item(ADDRESS_TABLE_DESC + 4 * t));
    transfers.push_back(read_item(ADDRESS_ID));
    transfers.push_back(read_item(ADDRESS_LANES));
    transfers.push_back(read_item(ADDRESS_STICKY));
    transfers.push_back(read_item(ADDRESS_LOOKUPS));
    transfers.push_back(read_item(ADDRESS_FOUND));
    transfers.push_back(read_item('h018));
    transfers.push_back(read_item('h0fc));
    transfers.push_back(read_item('h120));
    transfers.push_back(read_item('hffc));
    ahb_run(transfers);
    foreach (transfers[i]) begin
      logic [31:0] wanted;
      wanted = 0;
      if (transfers[i].address == ADDRESS_ID) wanted = ID_VALUE;
      if (transfers[i].address == ADDRESS_LANES) wanted = lanes;
      if (transfers[i].rdata != wanted)
        fail($sformatf("reset value of %03x is %08x", transfers[i].address, transfers[i].rdata));
      if (transfers[i].waits != 0) fail($sformatf("read of %03x waited", transfers[i].address));
    end

    // descriptor fields, and bits that read zero
    write_register(ADDRESS_TABLE_DESC + 4 * 6, 32'hfc00_fe00 | (32'd512 << 16) | 32'h1ff);
    wait_configuration("descriptor fields");
    expect_register(ADDRESS_TABLE_DESC + 4 * 6, (32'd512 << 16) | 32'h1ff, "descriptor fields");
    write_register(ADDRESS_TABLE_DESC + 4 * 6, 0);
    wait_configuration("descriptor fields");

    // back-to-back descriptor writes stall while the first transfer is pending; a read follows each at once
    transfers = {};
    transfers.push_back(write_item(ADDRESS_TABLE_DESC + 4 * 1, 32'h0003_0011));
    transfers.push_back(read_item(ADDRESS_CONFIG_STATUS));
    transfers.push_back(write_item(ADDRESS_TABLE_DESC + 4 * 2, 32'h0005_0022));
    transfers.push_back(read_item(ADDRESS_TABLE_DESC + 4 * 2));
    transfers.push_back(write_item(ADDRESS_TABLE_DESC + 4 * 3, 32'h0007_0033));
    transfers.push_back(read_item(ADDRESS_TABLE_DESC + 4 * 1));
    ahb_run(transfers);
    if (transfers[1].rdata[0] != 1'b1) fail("CONFIG_STATUS does not show the pending transfer after a write");
    if (transfers[2].waits == 0) fail("a descriptor write behind a pending transfer took no wait state");
    if (transfers[3].rdata != 32'h0005_0022) fail($sformatf("read after write returned %08x", transfers[3].rdata));
    if (transfers[5].rdata != 32'h0003_0011) fail("descriptor 1 lost");
    wait_configuration("back-to-back writes");
    model.set_descriptor(1, 'h11, 3);
    model.set_descriptor(2, 'h22, 5);
    model.set_descriptor(3, 'h33, 7);
    fabric_base[1] = 'h11;
    fabric_count[1] = 3;
    fabric_base[2] = 'h22;
    fabric_count[2] = 5;
    fabric_base[3] = 'h33;
    fabric_count[3] = 7;
    expect_register(ADDRESS_TABLE_DESC + 4 * 3, 32'h0007_0033, "descriptor 3");

    // transfers that write nothing: other sizes, another slave, idle, read-only registers
    transfers = {};
    transfers.push_back(write_item(ADDRESS_TABLE_DESC + 4 * 1, 32'h0001_0001, 1));
    transfers.push_back(write_item(ADDRESS_TABLE_DESC + 4 * 1, 32'h0001_0001, 0));
    transfers.push_back(write_item(ADDRESS_TABLE_DESC + 4 * 1, 32'h0001_0001, 2, 0));
    transfers.push_back(write_item(ADDRESS_TABLE_DESC + 4 * 1, 32'h0001_0001, 2, 1, 0));
    transfers.push_back(write_item(ADDRESS_ID, 32'h1234_5678));
    transfers.push_back(write_item(ADDRESS_LANES, 32'h9));
    transfers.push_back(read_item(ADDRESS_TABLE_DESC + 4 * 1, 1));
    transfers.push_back(read_item(ADDRESS_TABLE_DESC + 4 * 1));
    transfers.push_back(read_item(ADDRESS_ID));
    transfers.push_back(read_item(ADDRESS_LANES));
    ahb_run(transfers);
    if (transfers[6].rdata != 0) fail("a halfword read returned data");
    if (transfers[7].rdata != 32'h0003_0011)
      fail($sformatf("descriptor 1 changed by a transfer that writes nothing: %08x", transfers[7].rdata));
    if (!(transfers[8].rdata == ID_VALUE && transfers[9].rdata == lanes)) fail("a read-only register changed");

    // back-to-back writes reach the core: the last descriptor wins, read back through a lookup
    content = random_table(model.files[0], 16, 4, 1, 2, 4, 16);
    transfers = {};
    transfers.push_back(write_item(ADDRESS_TABLE_DESC, (32'd2 << 16) | 32'd300));
    transfers.push_back(write_item(ADDRESS_TABLE_DESC, (32'd4 << 16) | 32'd100));
    ahb_run(transfers);
    fabric_base[0] = 100;
    fabric_count[0] = 4;
    wait_configuration("two writes to one descriptor");
    model.set_descriptor(0, 100, 4);
    load_table(0, content.top_offset, "after two writes");
    self_check_model(0, content);
    begin
      command items[$];
      for (int i = 0; i < 30; i++) begin
        key_t key;
        key = any_key(content);
        items.push_back(make_lookup(0, (i % 4 == 3) ? near_key(key) : key));
      end
      items.push_back(make_lookup(0, content.partitions[3].pairs[0].key));
      run_all(items);
      if (items[items.size() - 1].status != STATUS_FOUND)
        fail("a key of the last partition: the count did not arrive");
    end
    check_counters("ahb lookups");

    // STICKY is cleared by writing ones
    begin
      command bad;
      bad = make_bad(2);
      run_command(bad);
      settle_status();
      expect_register(ADDRESS_STICKY, STICKY_BAD_COMMAND, "STICKY after a bad command");
      write_register(ADDRESS_STICKY, 0);
      expect_register(ADDRESS_STICKY, STICKY_BAD_COMMAND, "STICKY after writing zero");
      write_register(ADDRESS_STICKY, STICKY_CORRUPT | STICKY_INDEX_ERROR);
      expect_register(ADDRESS_STICKY, STICKY_BAD_COMMAND, "STICKY after clearing other bits");
      write_register(ADDRESS_STICKY, STICKY_BAD_COMMAND);
      expect_register(ADDRESS_STICKY, 0, "STICKY after clearing its bit");
      sticky_expected = 0;
    end

    // a write and a read in the first cycle after hresetn
    transfers = {};
    transfers.push_back(write_item(ADDRESS_TABLE_DESC + 4 * 7, 32'h0002_0055));
    transfers.push_back(read_item(ADDRESS_TABLE_DESC + 4 * 7));
    transfers.push_back(read_item(ADDRESS_ID));
    transfers.push_back(read_item(ADDRESS_TABLE_DESC + 4 * 0));
    pulse_fabric_reset(transfers);
    while (!transfers[3].finished()) @(posedge hclk);
    if (!(transfers[0].done && transfers[1].rdata == 32'h0002_0055))
      fail($sformatf("first write after hresetn, read back %08x", transfers[1].rdata));
    if (!(transfers[2].rdata == ID_VALUE && transfers[3].rdata == 0)) fail("registers after hresetn");
    fabric_base[7] = 'h55;
    fabric_count[7] = 2;
    wait_configuration("after hresetn");
    follow_fabric_descriptors();
    begin
      command after;
      after = make_lookup(0, any_key(content));
      run_command(after);
      if (after.status != STATUS_NOT_LOADED) fail("lookup after a fabric reset");
    end
    check_counters("ahb");
  endtask

  task automatic run_reset_core();
    table_content contents[$];
    int numbers[$];
    command items[$];
    command first;
    int resets_with_fetches;
    resets_with_fetches = 0;
    contents.push_back(random_table(model.files[0], 16, 3, 1, 2, 4, 20));
    contents.push_back(random_table(model.files[1], 48, 3, 1, 2, 4, 20));
    contents.push_back(random_table(model.files[2], 80, 4, 1, 1, 4, 12));
    numbers = '{0, 1};
    install_table(0, contents[0], 0);
    install_table(1, contents[1], 64);
    fetch_ready_percent = 90;
    upstream_gap_max = 3;
    command_gap_max = 6;

    // rst_n alone in mid-traffic, three times, with fetches in flight
    for (int round = 0; round < 3; round++) begin
      items = {};
      for (int i = 0; i < 40; i++) items.push_back(mixed_command(contents, numbers));
      foreach (items[i]) send(items[i]);
      repeat ($urandom_range(1500, 300)) @(posedge clk);
      if (sending != null) resets_with_fetches++;
      else if (pending_fetches.size() > 0) resets_with_fetches++;
      flush_commands();
      pulse_core_reset();
      foreach (items[i]) if (!items[i].finished()) fail("a command neither finished nor dropped by the reset");

      // the first command waits for cmd_ready; loaded bits are gone
      first = make_lookup(0, any_key(contents[0]));
      send(first);
      wait_command_ready(2000.0, "after a core reset");
      expect_status(first, STATUS_NOT_LOADED, "first command after a core reset");
      check_counters("after a core reset");
      load_table(0, contents[0].top_offset, "after a core reset");
      load_table(1, contents[1].top_offset, "after a core reset");
      items = {};
      for (int i = 0; i < 30; i++) items.push_back(make_lookup(i % 2, any_key(contents[i % 2])));
      run_all(items);
      check_sticky("after a core reset");
    end
    if (resets_with_fetches == 0) fail("no core reset came with fetches in flight");
    if (reused_ids == 0) fail("no request id was reused after a core reset");

    // rst_n after an odd and after an even number of configuration transfers
    for (int writes = 1; writes <= 4; writes++) begin
      for (int w = 0; w < writes; w++)
        write_descriptor(2, 128 + 8 * w, (w == writes - 1) ? contents[2].partitions.size() : 1 + w % 2);
      pulse_core_reset();
      wait_command_ready(2000.0, "reset after configuration writes");
      load_table(2, contents[2].top_offset, $sformatf("after %0d configuration writes", writes));
      items = {};
      foreach (contents[2].partitions[p]) items.push_back(make_lookup(2, contents[2].partitions[p].pairs[0].key));
      run_all(items);
      foreach (items[i])
        if (items[i].status != STATUS_FOUND) fail($sformatf("after %0d writes: partition %0d not found", writes, i));
    end

    // a core reset while a LOAD_INDEX fetches leaves the table not loaded
    load_table(0, contents[0].top_offset, "before an interrupted load");
    begin
      command load;
      command after;
      load = make_load(0, contents[0].top_offset);
      upstream_gap_max = 20;
      send(load);
      while (!load.accepted) @(posedge clk);
      repeat (4) @(posedge clk);
      pulse_core_reset();
      upstream_gap_max = 3;
      if (load.done) fail("the interrupted load finished before the reset");
      after = make_lookup(0, any_key(contents[0]));
      send(after);
      wait_command_ready(2000.0, "after an interrupted load");
      expect_status(after, STATUS_NOT_LOADED, "lookup after an interrupted load");
    end

    // cmd_ready stays low while the fabric, held in reset, cannot send the configuration
    fabric_reset_left = 1000000;
    repeat (8) @(posedge hclk);
    pulse_core_reset();
    repeat (400) begin
      @(posedge clk);
      if (cmd_ready) fail("cmd_ready rose before any configuration arrived");
    end
    fabric_reset_left = 0;
    while (!hresetn) @(posedge hclk);
    note_fabric_reset();
    wait_command_ready(2000.0, "after the fabric left reset");
    wait_configuration("after both resets");
    follow_fabric_descriptors();
    first = make_lookup(1, any_key(contents[1]));
    run_command(first);
    if (first.status != STATUS_NOT_LOADED) fail("lookup with the reset descriptors");
    check_counters("reset_core");

    // reset through scan_mode
    // scan_mode takes rst_n past the synchroniser, so the core is in reset after one edge. It rises with rst_n
    // and falls before it, so that no clock gate is forced open while the core runs.
    install_table(0, contents[0], 0);
    drain();
    @(negedge clk);
    if (!(cmd_ready && blk_tready)) fail("cmd_ready or blk_tready low before the scan-mode reset");
    #(clk_period * 0.3);
    scan_mode = 1;
    fork
      assert_core_reset(CORE_RESET_NS);
      begin
        @(negedge clk);
        if (cmd_ready || blk_tready) fail("scan_mode: the core was not in reset one edge after rst_n fell");
        repeat (4) @(negedge clk);
        scan_mode = 0;
      end
    join
    first = make_lookup(0, any_key(contents[0]));
    send(first);
    wait_command_ready(2000.0, "after a scan-mode reset");
    expect_status(first, STATUS_NOT_LOADED, "first command after a scan-mode reset");
    load_table(0, contents[0].top_offset, "after a scan-mode reset");
    items = {};
    for (int i = 0; i < 20; i++) items.push_back(make_lookup(0, any_key(contents[0])));
    run_all(items);
    foreach (items[i]) if (items[i].status != STATUS_FOUND) fail("lookup after a scan-mode reset");
    check_counters("after a scan-mode reset");
    scan_mode_pulses();
  endtask

  task automatic run_reset_fabric();
    table_content contents[$];
    int numbers[$];
    command items[$];
    contents.push_back(random_table(model.files[0], 16, 3, 1, 2, 4, 20));
    contents.push_back(random_table(model.files[1], 48, 3, 1, 2, 4, 20));
    numbers = '{0, 1};
    command_gap_max = 8;
    upstream_gap_max = 2;

    for (int round = 0; round < 3; round++) begin
      ahb_list readers;
      install_table(0, contents[0], 0);
      install_table(1, contents[1], 64);
      for (int i = 0; i < 60; i++) items.push_back(mixed_command(contents, numbers));
      foreach (items[i]) send(items[i]);
      for (int i = 0; i < 20; i++) readers.push_back(read_item((i % 2) ? ADDRESS_ID : ADDRESS_LOOKUPS));
      foreach (readers[i]) ahb_queue.push_back(readers[i]);
      repeat ($urandom_range(600, 100)) @(posedge clk);

      // hresetn alone, in mid-traffic: lookups not yet past the top-level search may see NOT_LOADED
      fabric_window = 1;
      foreach (outstanding[tag]) allow_not_loaded(outstanding[tag]);
      if (round == 2) begin
        ahb_list first_cycle;
        first_cycle.push_back(write_item(ADDRESS_TABLE_DESC + 4 * 5, 32'h0001_0077));
        first_cycle.push_back(read_item(ADDRESS_TABLE_DESC + 4 * 5));
        pulse_fabric_reset(first_cycle);
        while (!first_cycle[1].finished()) @(posedge hclk);
        if (first_cycle[1].rdata != 32'h0001_0077) fail("write and read in the first cycle after hresetn");
        fabric_base[5] = 'h77;
        fabric_count[5] = 1;
      end
      else pulse_fabric_reset();
      foreach (readers[i]) while (!readers[i].finished()) @(posedge hclk);
      wait_configuration("after a fabric reset");
      follow_fabric_descriptors();
      fabric_window = 0;

      foreach (fabric_base[t]) if (t != 5) expect_register(ADDRESS_TABLE_DESC + 4 * t, 0, "descriptor after hresetn");
      foreach (items[i]) wait_for(items[i]);
      items = {};
      for (int i = 0; i < 10; i++) items.push_back(make_lookup(i % 2, any_key(contents[i % 2])));
      run_all(items);
      foreach (items[i]) if (items[i].status != STATUS_NOT_LOADED) fail("lookup after a fabric reset");
      items = {};
      check_counters("after a fabric reset");
      check_sticky("after a fabric reset");
    end

    // sticky events around a fabric reset
    // The reset may clear a flag that STICKY has already shown, but no snapshot may be dropped, so an event must
    // show in STICKY before the reset or after it. STICKY is read in every fabric cycle up to the reset, and the
    // reset follows the event by 0 to 31 core cycles, which covers every phase of the status handshake.
    settle_status();
    write_register(ADDRESS_STICKY, 32'hff);
    sticky_expected = 0;
    sticky_unknown = 0;
    for (int lead = 0; lead < 32; lead++) begin
      ahb_list watch;
      command bad;
      logic [31:0] value;
      bit seen;
      for (int i = 0; i < 40; i++) watch.push_back(read_item(ADDRESS_STICKY));
      foreach (watch[i]) ahb_queue.push_back(watch[i]);
      repeat (2) @(posedge hclk);
      bad = make_bad(lead);
      send(bad);
      while (!bad.accepted) @(posedge clk);
      repeat (lead) @(posedge clk);
      pulse_fabric_reset();
      wait_configuration("sticky event before a fabric reset");
      follow_fabric_descriptors();
      wait_for(bad);
      foreach (watch[i]) while (!watch[i].finished()) @(posedge hclk);
      settle_status();
      read_register(ADDRESS_STICKY, value);
      seen = (value & STICKY_BAD_COMMAND) != 0;
      foreach (watch[i]) if (watch[i].done && (watch[i].rdata & STICKY_BAD_COMMAND) != 0) seen = 1;
      if (!seen)
        fail($sformatf("a BAD_COMMAND event %0d core cycles before hresetn never reached STICKY", lead));
      write_register(ADDRESS_STICKY, 32'hff);
      sticky_expected = 0;
      sticky_unknown = 0;
    end
    check_counters("sticky events around a fabric reset");
  endtask

  task automatic run_reset_both();
    table_content contents[$];
    int numbers[$];
    command items[$];
    contents.push_back(random_table(model.files[0], 16, 3, 1, 1, 4, 10));
    contents.push_back(random_table(model.files[1], 48, 2, 1, 1, 4, 10));
    numbers = '{0, 1};
    command_gap_max = 4;

    // both resets together from a random point of the traffic
    for (int round = 0; round < 4; round++) begin
      install_table(0, contents[0], 0);
      install_table(1, contents[1], 300);
      items = {};
      for (int i = 0; i < 30; i++) items.push_back(mixed_command(contents, numbers));
      foreach (items[i]) send(items[i]);
      repeat ($urandom_range(900, 50)) @(posedge clk);
      flush_commands();
      fork
        pulse_core_reset();
        begin
          #($urandom_range(20, 0) * 1.0);
          pulse_fabric_reset();
        end
      join
      wait_command_ready(2000.0, "after both resets");
      wait_configuration("after both resets");
      follow_fabric_descriptors();
      foreach (items[i]) if (!items[i].finished()) fail("a command outlived both resets");
      check_counters("after both resets");
      check_sticky("after both resets");
    end

    // rst_n in each core cycle of a configuration transfer
    install_table(0, contents[0], 0);
    for (int k = 0; k < 32; k++) begin
      int count;
      command item;
      count = (k % 2 == 0) ? contents[0].partitions.size() - 1 : contents[0].partitions.size();
      write_register(ADDRESS_TABLE_DESC, (count << 16) | 0);
      fabric_count[0] = count;
      repeat (k) @(posedge clk);
      #(clk_period * 0.5);
      assert_core_reset(CORE_RESET_NS);
      wait_command_ready(2000.0, $sformatf("reset %0d cycles into a transfer", k));
      wait_configuration($sformatf("reset %0d cycles into a transfer", k));
      follow_fabric_descriptors();
      load_table(0, contents[0].top_offset, $sformatf("reset %0d cycles into a transfer", k));
      item = make_lookup(0, contents[0].partitions[contents[0].partitions.size() - 1].pairs[0].key);
      run_command(item);
      if (!(item.status == ((k % 2 == 0) ? STATUS_NOT_FOUND : STATUS_FOUND)))
        fail($sformatf("reset %0d cycles into a transfer: the core holds the wrong count", k));
    end

    // hresetn in each fabric cycle of a configuration transfer
    for (int k = 0; k < 12; k++) begin
      command item;
      ahb_list first_cycle;
      write_register(ADDRESS_TABLE_DESC + 4, (32'(contents[1].partitions.size()) << 16) | 32'd300);
      repeat (k) @(posedge hclk);
      first_cycle.push_back(read_item(ADDRESS_CONFIG_STATUS));
      first_cycle.push_back(read_item(ADDRESS_TABLE_DESC + 4));
      pulse_fabric_reset(first_cycle);
      while (!first_cycle[1].finished()) @(posedge hclk);
      if (first_cycle[1].rdata != 0) fail("descriptor after hresetn");
      wait_configuration($sformatf("hresetn %0d cycles into a transfer", k));
      follow_fabric_descriptors();
      item = make_lookup(1, any_key(contents[1]));
      run_command(item);
      if (item.status != STATUS_NOT_LOADED)
        fail($sformatf("hresetn %0d cycles into a transfer: table still loaded", k));
      install_table(1, contents[1], 300);
    end
    check_counters("reset_both");
    check_sticky("reset_both");
  endtask

  task automatic run_dma();
    table_content content;
    command items[$];
    content = random_table(model.files[0], 16, 2, 1, 1, 4, 10);
    install_table(0, content, 0);
    for (int i = 0; i < 40; i++) items.push_back(make_lookup(0, any_key(content)));
    foreach (items[i]) send(items[i]);
    repeat (800) @(posedge dma_clk);
    pulse_core_reset();
    repeat (300) @(posedge dma_clk);
    pulse_fabric_reset();
    repeat (1500) @(posedge dma_clk);
    if (dma_compared <= 2500) fail($sformatf("only %0d through-bus cycles compared", dma_compared));
    wait_command_ready(2000.0, "dma");
  endtask

  task automatic run_review();
    table_writer writer;
    table_content aligned;
    table_content densest;
    table_content worst;
    table_content restarts;
    table_content separators;
    table_content one_byte;
    table_content few_entries;
    command items[$];
    bytes_t no_bytes;
    int fetches;

    // entries at bytes 14 and 15 of a word: index partitions whose separators each lead to a block of their own
    writer = new(model.files[0], 16);
    for (int alignment = 14; alignment <= 15; alignment++)
      void'(every_separator_partition(writer, aligned_index_keys(bytes_of(8'h21 + alignment - 14), alignment, 60),
                                      key_of(8'h21 + alignment - 14)));

    // data blocks of 16-byte keys at bytes 14, at 15, and at every byte in turn
    for (int pattern = 0; pattern < 3; pattern++) begin
      int alignments[$];
      block_info blocks[$];
      key_t separators[$];
      for (int i = 0; i < 48; i++) alignments.push_back(pattern == 0 ? 14 : (pattern == 1 ? 15 : i % 16));
      blocks.push_back(aligned_data_block(writer, bytes_of(8'h30 + pattern), alignments, pattern == 2 ? 8 : 16));
      separators.push_back(blocks[0].pairs[blocks[0].pairs.size() - 1].key);
      void'(writer.add_partition(blocks, separators, separators[0]));
    end
    void'(writer.add_top_index());
    aligned = writer.content;
    install_table(0, aligned, 0);

    // every key, and a key just above each; the data block partitions run twice, the second time resident
    foreach (aligned.partitions[p]) begin
      for (int pass = 0; pass < ((p < 2) ? 1 : 2); pass++) begin
        items = {};
        fetches = fetch_count;
        foreach (aligned.partitions[p].pairs[k]) begin
          items.push_back(make_lookup(0, aligned.partitions[p].pairs[k].key));
          if (aligned.partitions[p].pairs[k].key.len < 16)
            items.push_back(make_lookup(0, key_append(aligned.partitions[p].pairs[k].key, 8'h00)));
        end
        run_all(items);
        if (pass == 1) begin
          if (fetch_count != fetches) fail($sformatf("aligned partition %0d fetched with its blocks resident", p));
          foreach (items[i])
            if (items[i].hold > HOLD_LIMIT)
              fail($sformatf("aligned partition %0d: hold of %0d cycles", p, items[i].hold));
        end
      end
    end

    // the densest index partition: 256 one-byte separators and 54 of two bytes
    writer = new(model.files[1], 16);
    void'(worst_partition(writer, no_bytes));
    void'(writer.add_top_index());
    densest = writer.content;
    install_table(1, densest, 64);
    if (densest.partitions[0].index_layout.restarts() != 310)
      fail($sformatf("densest index partition has %0d entries", densest.partitions[0].index_layout.restarts()));
    for (int pass = 0; pass < 2; pass++) begin
      items = {};
      fetches = fetch_count;
      for (int i = 0; i < 40; i++) items.push_back(make_lookup(1, any_key(densest)));
      items.push_back(make_lookup(1, key_of(8'h57)));
      items.push_back(make_lookup(1, key_of(8'h58)));
      run_all(items);
      if (pass == 1) begin
        if (fetch_count != fetches) fail("densest partition fetched with its blocks resident");
        foreach (items[i])
          if (items[i].hold > HOLD_LIMIT) fail($sformatf("densest partition: hold of %0d cycles", items[i].hold));
      end
    end

    // three worst-format partitions resident, and a fourth that misses
    writer = new(model.files[2], 16);
    for (int p = 0; p < 3; p++) void'(worst_partition(writer, bytes_of(8'h10 + 8'h10 * p)));
    begin
      kv_list pairs;
      block_info blocks[$];
      key_t separators[$];
      for (int i = 0; i < 10; i++) begin
        kv_pair pair;
        pair = make_pair(key_of(8'h50, i), random_bytes(i));
        pairs.push_back(pair);
      end
      blocks.push_back(writer.add_data_block(pairs, 4));
      separators.push_back(pairs[9].key);
      void'(writer.add_partition(blocks, separators, separators[0]));
    end
    void'(writer.add_top_index());
    worst = writer.content;
    install_table(2, worst, 128);

    // a partition whose lane is busy while another lane is free: its lookups wait for their own lane
    begin
      command warm[$];
      command later;
      for (int p = 0; p < 2; p++)
        for (int b = 0; b < 2; b++) warm.push_back(make_lookup(2, worst.partitions[p].blocks[b].pairs[31].key));
      foreach (warm[i]) run_command(warm[i]);
      drain();
      fetches = fetch_count;
      items = {};
      for (int i = 0; i < 4; i++)
        items.push_back(make_lookup(2, worst.partitions[0].blocks[i % 2].pairs[16 * i + 15].key));
      later = make_lookup(2, worst.partitions[1].blocks[0].pairs[95].key);
      items.push_back(later);
      run_all(items);
      for (int i = 0; i < 4; i++)
        if (items[i].lane != warm[0].lane) fail("a lookup left the lane that holds its partition");
      if (later.lane != warm[2].lane) fail("the second partition changed lanes");
      if (fetch_count != fetches) fail("a busy lane's partition was fetched into another lane");
      if (later.done_cycle >= items[3].done_cycle) fail("a busy lane held up a lookup for another lane");
    end

    // a miss under steady resident traffic is served by the reserved lane
    begin
      command miss;
      command warm;
      warm = make_lookup(2, worst.partitions[2].blocks[0].pairs[47].key);
      run_command(warm);
      warm = make_lookup(2, worst.partitions[2].blocks[1].pairs[47].key);
      run_command(warm);
      items = {};
      for (int round = 0; round < 120; round++) begin
        int order[$];
        order = '{0, 1, 2};
        order.shuffle();
        foreach (order[i]) begin
          block_info block;
          block = worst.partitions[order[i]].blocks[$urandom_range(1, 0)];
          items.push_back(make_lookup(2, block.pairs[16 * $urandom_range(block.pairs.size() / 16 - 1, 0) + 15].key));
        end
        if (round == 10) begin
          miss = make_lookup(2, worst.partitions[3].pairs[4].key);
          items.push_back(miss);
        end
      end
      run_all(items);
      if (miss.status != STATUS_FOUND) fail("the miss was not found");
      if (miss.done_at - miss.accepted_at >= 4000.0 * clk_period)
        fail($sformatf("the miss waited %0.0f cycles under resident traffic",
                       (miss.done_at - miss.accepted_at) / clk_period));
    end

    // more than 64 restarts in a data block, legal with one restart every two entries
    writer = new(model.files[3], 16);
    begin
      kv_list pairs;
      block_info blocks[$];
      key_t separators[$];
      for (int i = 0; i < 520; i++) begin
        kv_pair pair;
        pair = make_pair(key_of(8'h60, i / 256, i % 256), random_bytes((i % 37 == 0) ? 3 : 0));
        pairs.push_back(pair);
      end
      blocks.push_back(writer.add_data_block(pairs, 2));
      separators.push_back(pairs[519].key);
      void'(writer.add_partition(blocks, separators, separators[0]));
    end
    void'(writer.add_top_index());
    restarts = writer.content;
    if (restarts.partitions[0].blocks[0].layout.restarts() != 260) fail("restart count of the long block");
    install_table(3, restarts, 200);
    items = {};
    for (int i = 0; i < 40; i++) items.push_back(make_lookup(3, restarts.pairs[13 * i].key));
    run_all(items);
    foreach (items[i])
      if (items[i].status != STATUS_FOUND) fail($sformatf("restart %0d of 260 not found", 13 * i / 2));

    // three dense index partitions, one a lane, whose every separator leads to a block of its own
    writer = new(model.files[4], 16);
    for (int p = 0; p < 3; p++)
      void'(every_separator_partition(writer, densest_index_keys(bytes_of(8'h61 + p)), key_of(8'h61 + p)));
    void'(writer.add_top_index());
    separators = writer.content;
    install_table(4, separators, 400);
    items = {};
    for (int i = 0; i < 300; i++) begin
      partition_info partition;
      key_t key;
      partition = separators.partitions[i % 3];
      key = partition.pairs[$urandom_range(partition.pairs.size() - 1, 0)].key;
      if (i % 10 < 3) key = partition.pairs[$urandom_range(4, 0)].key;
      items.push_back(make_lookup(4, (i % 5 == 4) ? near_key(key) : key));
    end
    run_all(items);

    // index partitions of one, two and three entries, three partitions of a size at once, one a lane
    writer = new(model.files[6], 16);
    for (int entries = 1; entries <= 3; entries++)
      for (int copy = 0; copy < 3; copy++) begin
        block_info blocks[$];
        key_t block_separators[$];
        for (int b = 0; b < entries; b++) begin
          kv_list pairs;
          for (int k = 0; k < 2 + b; k++)
            pairs.push_back(make_pair(key_of(8'h10 * entries + copy, 8'h10 * b + 2 * k + 1), random_bytes(k)));
          blocks.push_back(writer.add_data_block(pairs, $urandom_range(2, 1)));
          block_separators.push_back(pairs[pairs.size() - 1].key);
        end
        void'(writer.add_partition(blocks, block_separators, block_separators[entries - 1]));
      end
    void'(writer.add_top_index());
    few_entries = writer.content;
    install_table(6, few_entries, 460);
    for (int entries = 1; entries <= 3; entries++) begin
      items = {};
      for (int i = 0; i < 36; i++) begin
        partition_info partition;
        key_t key;
        partition = few_entries.partitions[3 * (entries - 1) + i % 3];
        key = partition.pairs[$urandom_range(partition.pairs.size() - 1, 0)].key;
        if (i % 6 >= 3) key = near_key(key);
        if (i % 12 == 11) key = key_of(8'h10 * entries + i % 3);
        items.push_back(make_lookup(6, key));
      end
      run_all(items);
    end

    // keys that differ in one byte, in three partitions at once so that each lane compares every position
    one_byte = one_byte_table(model.files[5], 16);
    install_table(5, one_byte, 450);
    items = {};
    for (int i = 0; i < 240; i++) begin
      kv_list pairs;
      key_t key;
      pairs = one_byte.partitions[i % 3].pairs;
      key = pairs[$urandom_range(pairs.size() - 1, 0)].key;
      items.push_back(make_lookup(5, (i % 5 >= 3) ? near_key(key) : key));
    end
    run_all(items);
    check_counters("review");
    check_sticky("review");
    run_wide_lengths();
  endtask

  // WIDE VALUE LENGTHS
  // Restarts that the walk tests at byte 13 to 15 of a word with two-byte value lengths, in the budget's
  // longest lookup and where a late key byte alone decides the step. Every step takes 4 cycles whatever the
  // varint's width, so the longest lookup keeps to the bound. The run follows the review run, since a bench
  // holds at most twelve runs.

  // the worst key, every restart key, the last key of every interval, all of interval WORST_RESTART, and a
  // key above the worst that scans the whole interval
  function automatic command_list wide_length_lookups(block_info block, ref int wanted[$]);
    command_list items;
    key_t worst_key;
    worst_key = block.pairs[16 * WORST_RESTART + 15].key;
    repeat (4) items.push_back(make_lookup(7, worst_key));
    for (int r = 0; r < WIDE_RESTARTS; r++) begin
      items.push_back(make_lookup(7, block.pairs[16 * r].key));
      items.push_back(make_lookup(7, block.pairs[16 * r + 15].key));
    end
    for (int j = 1; j < 15; j++) items.push_back(make_lookup(7, block.pairs[16 * WORST_RESTART + j].key));
    wanted = {};
    foreach (items[i]) wanted.push_back(STATUS_FOUND);
    items.push_back(make_lookup(7, key_append(worst_key, 8'h00)));
    wanted.push_back(STATUS_NOT_FOUND);
    return items;
  endfunction

  // For each tested restart of the late-byte block: its key, the key whose byte is one above it, the key of
  // the interval before whose byte is one below it (all found), and two that are not keys.
  function automatic command_list late_byte_lookups(block_info block, ref int wanted[$]);
    command_list items;
    wanted = {};
    for (int r = 1; 3 * r < block.pairs.size(); r++) begin
      key_t restart_key;
      key_t other;
      int position;
      restart_key = block.pairs[3 * r].key;
      position = common_prefix(restart_key, block.pairs[3 * r + 1].key);
      items.push_back(make_lookup(7, restart_key));
      items.push_back(make_lookup(7, block.pairs[3 * r + 1].key));
      items.push_back(make_lookup(7, block.pairs[3 * r - 1].key));
      repeat (3) wanted.push_back(STATUS_FOUND);
      other = restart_key;
      other.data[8*position +: 8] = 8'h82;
      items.push_back(make_lookup(7, other));
      other.data[8*position +: 8] = 8'h7e;
      items.push_back(make_lookup(7, other));
      repeat (2) wanted.push_back(STATUS_NOT_FOUND);
    end
    return items;
  endfunction

  // statuses, and holds against the bound when check_holds is set; gives the largest hold
  function automatic int check_outcomes(command_list items, int wanted[$], bit check_holds, string what);
    int hold_max;
    hold_max = 0;
    foreach (items[i]) begin
      if (items[i].status != wanted[i])
        fail($sformatf("%s: %s gave %s", what, command_text(items[i]), status_name(items[i].status)));
      if (check_holds && items[i].hold > HOLD_LIMIT)
        fail($sformatf("%s: %s held its lane for %0d cycles", what, command_text(items[i]), items[i].hold));
      if (items[i].hold > hold_max) hold_max = items[i].hold;
    end
    return hold_max;
  endfunction

  // the workload's measure: results 31 on over their core cycles, at the signed-off period
  function automatic real lookup_rate(command_list items);
    longint done_cycles[$];
    int skip;
    foreach (items[i]) done_cycles.push_back(items[i].done_cycle);
    done_cycles.sort();
    skip = 30;
    return 1000.0 / 1.176 * (done_cycles.size() - 1 - skip) / (done_cycles[done_cycles.size() - 1] - done_cycles[skip]);
  endfunction

  task automatic run_wide_lengths();
    table_writer writer;
    table_content content;
    block_info block;
    command items[$];
    command warm;
    int wanted[$];
    int partition_of[$];
    int lane_of[3];
    int fetches;
    int hold_max;
    real rate;

    result_ready_percent = 100;
    fetch_ready_percent = 100;

    // one worst-format partition of each shape, resident in its lane after a first lookup
    for (int shape = 0; shape < 3; shape++) begin
      partition_info partition;
      writer = new(model.files[7], 1024 + 64 * shape);
      partition = wide_length_partition(writer, 8'h10, shape);
      void'(writer.add_top_index());
      content = writer.content;
      if (partition.index_layout.restarts() != WIDE_INDEX_ENTRIES)
        fail($sformatf("wide-length index partition has %0d entries", partition.index_layout.restarts()));
      install_table(7, content, 480);
      block = partition.blocks[0];
      warm = make_lookup(7, block.pairs[16 * WORST_RESTART + 15].key);
      run_command(warm);
      drain();
      fetches = fetch_count;
      items = wide_length_lookups(block, wanted);
      run_all(items);
      hold_max = check_outcomes(items, wanted, 1, $sformatf("wide lengths, shape %0d", shape));
      if (fetch_count != fetches) fail($sformatf("wide lengths, shape %0d: fetched with its blocks resident", shape));
      $display("wide lengths, shape %0d: hold %0d for %s, largest %0d", shape, items[0].hold,
               key_text(block.pairs[16 * WORST_RESTART + 15].key), hold_max);
    end

    // restarts at bytes 13 to 15 whose key differs from the lookup key in byte 13, 14 or 15 alone
    writer = new(model.files[7], 1280);
    begin
      block_info blocks[$];
      key_t separators[$];
      blocks.push_back(late_byte_block(writer, bytes_of(8'h10, 8'h40)));
      separators.push_back(blocks[0].pairs[blocks[0].pairs.size() - 1].key);
      void'(writer.add_partition(blocks, separators, separators[0]));
    end
    void'(writer.add_top_index());
    content = writer.content;
    install_table(7, content, 480);
    block = content.partitions[0].blocks[0];
    for (int pass = 0; pass < 2; pass++) begin
      fetches = fetch_count;
      items = late_byte_lookups(block, wanted);
      run_all(items);
      void'(check_outcomes(items, wanted, pass == 1, "late key bytes"));
      if (pass == 1 && fetch_count != fetches) fail("late key bytes: fetched with the block resident");
    end

    // three shape 1 partitions, a lane each, given the worst key in rounds of three
    writer = new(model.files[7], 1536);
    for (int p = 0; p < 3; p++) void'(wide_length_partition(writer, 8'h10 + 8'h10 * p, 1));
    void'(writer.add_top_index());
    content = writer.content;
    install_table(7, content, 480);
    for (int p = 0; p < 3; p++) begin
      warm = make_lookup(7, content.partitions[p].blocks[0].pairs[16 * WORST_RESTART + 15].key);
      run_command(warm);
      if (warm.status != STATUS_FOUND) fail("wide lengths: warm-up lookup not found");
      lane_of[p] = warm.lane;
    end
    if (!(lane_of[0] != lane_of[1] && lane_of[1] != lane_of[2] && lane_of[0] != lane_of[2]))
      fail("wide lengths: the three partitions do not hold three lanes");
    drain();
    fetches = fetch_count;
    items = {};
    wanted = {};
    for (int round = 0; round < 100; round++) begin
      int order[$];
      order = '{0, 1, 2};
      order.shuffle();
      foreach (order[i]) begin
        items.push_back(make_lookup(7, content.partitions[order[i]].blocks[0].pairs[16 * WORST_RESTART + 15].key));
        partition_of.push_back(order[i]);
        wanted.push_back(STATUS_FOUND);
      end
    end
    run_all(items);
    hold_max = check_outcomes(items, wanted, 1, "wide lengths, three lanes");
    foreach (items[i])
      if (items[i].lane != lane_of[partition_of[i]])
        fail($sformatf("tag %0d: partition %0d ran in lane %0d, not %0d", items[i].tag, partition_of[i],
                       items[i].lane, lane_of[partition_of[i]]));
    if (fetch_count != fetches) fail($sformatf("wide lengths: %0d fetches with every block resident",
                                               fetch_count - fetches));
    rate = lookup_rate(items);
    $display("wide lengths, three lanes: %0.2f lookups a microsecond, largest hold %0d", rate, hold_max);
    if (rate < 19.9) fail($sformatf("wide lengths: %0.2f lookups a microsecond, below 19.9", rate));
    check_counters("wide lengths");
    check_sticky("wide lengths");
  endtask

  // Long values and two-byte value lengths. Holds are held to the bound only in blocks whose values are all of
  // up to 64 bytes, since the bound is stated for that traffic alone.
  task automatic run_long_values();
    table_writer writer;
    table_content directed;
    table_content aligned;
    table_content mixed;
    key_t targets[$];
    int intended[$];
    string names[$];
    command items[$];
    kv_list none;
    int fetches;

    // DIRECTED VALUES
    writer = new(model.files[0], 16);

    // partition 0: long values inside one restart interval, and at restart entries, between short values
    // written with one- and two-byte lengths
    begin
      int lengths[$];
      int sizes[$];
      kv_list pairs;
      block_info blocks[$];
      key_t separators[$];
      lengths = '{5, 65, 3, 200, 0, 96, 127, 128, 64, 1000, 7, 0, 129, 33};
      sizes = '{0, 0, 2, 0, 2, 0, 0, 0, 2, 0, 0, 0, 0, 2};
      foreach (lengths[i]) begin
        kv_pair pair;
        pair = make_pair(key_of(8'h20, 2 * i + 1), random_bytes(lengths[i]));
        pair.length_size = sizes[i];
        pairs.push_back(pair);
      end
      blocks.push_back(writer.add_data_block(pairs, 16));
      separators.push_back(pairs[pairs.size() - 1].key);
      pairs = {};
      lengths = '{9, 1, 4, 2, 300, 6, 2, 8, 3, 500, 0, 64, 5, 129, 1, 11};
      foreach (lengths[i]) begin
        kv_pair pair;
        pair = make_pair(key_of(8'h20, 8'h80, 2 * i + 1), random_bytes(lengths[i]));
        pair.length_size = (i % 3 == 1) ? 2 : 0;
        pairs.push_back(pair);
      end
      blocks.push_back(writer.add_data_block(pairs, 4));
      separators.push_back(pairs[pairs.size() - 1].key);
      void'(writer.add_partition(blocks, separators, separators[1]));
    end

    // partition 1: values that fill most of a block; 4,075 bytes is the longest that a 4 KB block holds
    begin
      kv_list pairs;
      block_info blocks[$];
      key_t separators[$];
      int lengths[3];
      lengths = '{4000, 3900, 4075};
      for (int b = 0; b < 3; b++) begin
        pairs = {};
        if (b == 1) pairs.push_back(make_pair(key_of(8'h21, 8'h10), random_bytes(10)));
        pairs.push_back(make_pair(b == 2 ? key_of(8'h22) : key_of(8'h21, 8'h11 * b + 1), random_bytes(lengths[b])));
        if (b == 1) pairs.push_back(make_pair(key_of(8'h21, 8'h13), random_bytes(40)));
        blocks.push_back(writer.add_data_block(pairs, 16));
        separators.push_back(pairs[pairs.size() - 1].key);
      end
      if (blocks[2].image.request_bytes != 4086) fail("the 4,075-byte value's block is not 4,086 bytes");
      void'(writer.add_partition(blocks, separators, separators[2]));
    end

    // partition 2: data blocks of 20 entries, one fault each, restarts every four entries
    begin
      block_info blocks[$];
      key_t separators[$];
      for (int c = 0; c < 5; c++) begin
        kv_list pairs;
        block_layout layout;
        int target;
        for (int i = 0; i < 20; i++) pairs.push_back(make_pair(key_of(8'h30 + c, 2 * i + 1), random_bytes(8)));
        target = 9;
        case (c)
          0: begin
            pairs[9].length_size = 3;
            names.push_back("three-byte value length");
          end
          1: begin
            pairs[8].length_size = 3;
            target = 8;
            names.push_back("three-byte value length at a restart");
          end
          2: begin
            pairs[9].length_size = 2;
            names.push_back("value length 16383");
          end
          3: begin
            pairs[19].length_size = 2;
            target = 19;
            names.push_back("two-byte value length one past the end of entries");
          end
          default: begin
            pairs[19].value = random_bytes(200);
            target = 19;
            names.push_back("200-byte value that ends at the end of entries");
          end
        endcase
        layout = layout_block(data_entries(pairs, 4));
        if (c == 2) begin
          layout.set_byte(layout.entry_offset[9] + 2, 8'hff);
          layout.set_byte(layout.entry_offset[9] + 3, 8'h7f);
        end
        if (c == 3) layout.set_byte(layout.entry_offset[19] + 2, 8'h89);
        blocks.push_back(writer.add_data_layout(layout, pairs, 4));
        separators.push_back(pairs[19].key);
        targets.push_back(pairs[target].key);
        intended.push_back(c == 4 ? STATUS_FOUND : STATUS_CORRUPT_BLOCK);
      end
      void'(writer.add_partition(blocks, separators, separators[4]));
    end

    // partition 3: an index entry whose value length 7 is written in two bytes
    begin
      key_t index_keys[$];
      bytes_t handles[$];
      entry_list entries;
      for (int i = 0; i < 16; i++) begin
        index_keys.push_back(key_of(8'h38, i));
        handles.push_back(handle_bytes(40'hfc_0000_0000 + 4096 * i, 4096));
      end
      entries = index_entries(index_keys, handles);
      entries[7].length_size = 2;
      void'(writer.add_partition_layout(layout_block(entries), none, index_keys[15], 1));
      targets.push_back(key_of(8'h38, 7));
      intended.push_back(STATUS_CORRUPT_BLOCK);
      names.push_back("index entry with a two-byte value length");
    end

    // partition 4: a block over 4 KB, one 4,090-byte value that its writer did not split
    begin
      kv_list pairs;
      block_info blocks[$];
      key_t separators[$];
      pairs.push_back(make_pair(key_of(8'h39, 8'h20), random_bytes(4090)));
      blocks.push_back(writer.add_data_block(pairs, 16));
      separators.push_back(key_of(8'h39, 8'h20));
      if (blocks[0].image.request_bytes <= PAGE_BYTES) fail("the oversized block fits 4 KB");
      void'(writer.add_partition(blocks, separators, separators[0], 1));
    end
    void'(writer.add_top_index());
    directed = writer.content;
    install_table(0, directed, 0, 0);
    for (int p = 0; p < 2; p++)
      foreach (directed.partitions[p].pairs[k]) begin
        expected outcome;
        outcome = model.lookup(0, directed.partitions[p].pairs[k].key);
        if (outcome.status != STATUS_FOUND || outcome.value != directed.partitions[p].pairs[k].value)
          fail($sformatf("reference model: key %s gives %s", key_text(directed.partitions[p].pairs[k].key),
                         outcome.describe()));
      end
    foreach (targets[i]) begin
      expected outcome;
      outcome = model.lookup(0, targets[i]);
      if (outcome.status != intended[i])
        fail($sformatf("reference model: %s gives %s", names[i], outcome.describe()));
    end

    // every key of partitions 0 and 1 and a key just above each, which scans past every long value before it
    result_ready_percent = 100;
    fetch_ready_percent = 100;
    upstream_gap_max = 1;
    for (int p = 0; p < 2; p++) begin
      items = {};
      foreach (directed.partitions[p].pairs[k]) begin
        items.push_back(make_lookup(0, directed.partitions[p].pairs[k].key));
        items.push_back(make_lookup(0, key_append(directed.partitions[p].pairs[k].key, 8'h00)));
      end
      run_all(items);
      foreach (items[i])
        if (items[i].status != ((i % 2 == 0) ? STATUS_FOUND : STATUS_NOT_FOUND))
          fail($sformatf("%s gave %s", command_text(items[i]), status_name(items[i].status)));
    end

    // the longest packet, with res_tready high and then at 30%
    for (int pass = 0; pass < 2; pass++) begin
      command item;
      result_ready_percent = (pass == 0) ? 100 : 30;
      item = make_lookup(0, key_of(8'h22));
      run_command(item);
      if (!(item.status == STATUS_FOUND && item.value_length == 4075))
        fail($sformatf("4,075-byte value: %s with %0d bytes", status_name(item.status), item.value_length));
      else $display("4,075-byte value: 129 beats in %0d cycles with res_tready at %0d%%, hold %0d",
                    item.done_cycle - item.header_cycle + 1, result_ready_percent, item.hold);
    end
    result_ready_percent = 100;

    // faults, all in flight together
    items = {};
    foreach (targets[i]) items.push_back(make_lookup(0, targets[i]));
    run_all(items);
    check_sticky("long-value faults");

    // the oversized block's handle ends the lookup before any data fetch
    load_table(0, directed.top_offset, "before the oversized block");
    drain();
    fetches = fetch_count;
    begin
      command item;
      item = make_lookup(0, key_of(8'h39, 8'h20));
      run_command(item);
      drain();
      if (!(item.status == STATUS_CORRUPT_BLOCK && fetch_count - fetches == 2))
        fail($sformatf("oversized block: %s after %0d fetches", status_name(item.status), fetch_count - fetches));
    end
    check_sticky("oversized block");

    // ALIGNMENT
    // Two-byte lengths and 16-byte keys make a 20-byte header and key, which crosses into a third word from
    // byte 13 on. Each alignment has a block scanned in one interval, a block of restarts only, and a block
    // with long values.
    writer = new(model.files[1], 16);
    for (int alignment = 13; alignment <= 15; alignment++)
      for (int shape = 0; shape < 3; shape++) begin
        int alignments[$];
        block_info blocks[$];
        key_t separators[$];
        for (int i = 0; i < 40; i++) alignments.push_back(alignment);
        blocks.push_back(aligned_data_block(writer, bytes_of(8'h40 + 4 * (alignment - 13) + shape), alignments,
                                            shape == 0 ? 16 : (shape == 1 ? 1 : 4), 1, shape == 2));
        separators.push_back(blocks[0].pairs[blocks[0].pairs.size() - 1].key);
        void'(writer.add_partition(blocks, separators, separators[0]));
      end
    void'(writer.add_top_index());
    aligned = writer.content;
    install_table(1, aligned, 64);

    // every key and one just above it; the short-value blocks run twice, the second time resident
    foreach (aligned.partitions[p]) begin
      for (int pass = 0; pass < ((p % 3 == 2) ? 1 : 2); pass++) begin
        int wanted[$];
        items = {};
        fetches = fetch_count;

        // the key above the last entry would belong to the next partition, which would have to be fetched
        foreach (aligned.partitions[p].pairs[k]) begin
          key_t above;
          above = aligned.partitions[p].pairs[k].key;
          above.data[8*15 +: 8] = 8'h5b;
          items.push_back(make_lookup(1, aligned.partitions[p].pairs[k].key));
          wanted.push_back(STATUS_FOUND);
          if (k + 1 < aligned.partitions[p].pairs.size()) begin
            items.push_back(make_lookup(1, above));
            wanted.push_back(STATUS_NOT_FOUND);
          end
        end
        run_all(items);
        foreach (items[i])
          if (items[i].status != wanted[i])
            fail($sformatf("aligned partition %0d: %s gave %s", p, command_text(items[i]),
                           status_name(items[i].status)));
        if (pass == 1) begin
          if (fetch_count != fetches) fail($sformatf("aligned partition %0d fetched with its block resident", p));
          foreach (items[i])
            if (items[i].hold > HOLD_LIMIT)
              fail($sformatf("aligned partition %0d: hold of %0d cycles", p, items[i].hold));
        end
      end
    end
    check_sticky("aligned two-byte lengths");

    // MIXED TRAFFIC
    // Long values in one partition, short ones in two more, a lane each. Results of one partition must leave
    // in command order, and every other result is checked beat by beat behind the long packets.
    writer = new(model.files[2], 16);
    begin
      kv_list pairs;
      pairs = random_pairs(180);
      for (int p = 0; p < 3; p++) begin
        kv_list part;
        block_info blocks[$];
        key_t separators[$];
        for (int i = 60 * p; i < 60 * (p + 1); i++) begin
          if (p == 0 && $urandom_range(99, 0) < 40) pairs[i].value = long_value();
          else if ($urandom_range(99, 0) < 20) pairs[i].length_size = 2;
          part.push_back(pairs[i]);
        end
        fitting_data_blocks(writer, part, $urandom_range(16, 1), blocks, separators);
        void'(writer.add_partition(blocks, separators, separators[separators.size() - 1]));
      end
    end
    void'(writer.add_top_index());
    mixed = writer.content;
    install_table(2, mixed, 200);

    items = {};
    for (int round = 0; round < 120; round++) begin
      int order[$];
      order = '{0, 1, 2};
      order.shuffle();
      foreach (order[i]) begin
        kv_list pairs;
        key_t key;
        pairs = mixed.partitions[order[i]].pairs;
        key = pairs[$urandom_range(pairs.size() - 1, 0)].key;
        items.push_back(make_lookup(2, ($urandom_range(3, 0) == 0) ? near_key(key) : key));
      end
    end
    foreach (items[i]) send(items[i]);
    while (outstanding.size() > 0 || command_queue.size() > 0) begin
      result_ready_percent = 30 + 35 * $urandom_range(2, 0);
      repeat ($urandom_range(300, 50)) @(posedge clk);
    end
    result_ready_percent = 100;
    foreach (items[i]) wait_for(items[i]);
    begin
      longint last_done[logic [63:0]];
      int lane_used[int];
      int long_results;
      long_results = 0;
      foreach (items[i]) begin
        if (items[i].lane >= lanes) continue;
        if (last_done.exists(items[i].outcome.partition))
          if (items[i].done_cycle <= last_done[items[i].outcome.partition])
            fail($sformatf("tag %0d (%s) left before an earlier lookup of its partition", items[i].tag,
                           command_text(items[i])));
        last_done[items[i].outcome.partition] = items[i].done_cycle;
        lane_used[items[i].lane] = 1;
        if (items[i].value_length > 64) long_results++;
      end
      if (lane_used.size() != (lanes < 3 ? lanes : 3))
        fail($sformatf("mixed traffic ran in %0d lanes", lane_used.size()));
      if (long_results < 20) fail($sformatf("mixed traffic returned only %0d long values", long_results));
    end
    check_counters("mixed long values");
    check_sticky("mixed long values");

    // a LOAD_INDEX right behind a 4,000-byte value, and lookups behind it
    items = {};
    items.push_back(make_lookup(0, key_of(8'h21, 8'h01)));
    items.push_back(make_load(0, directed.top_offset));
    items.push_back(make_lookup(0, key_of(8'h22)));
    items.push_back(make_lookup(0, key_of(8'h20, 7)));
    run_all(items);
    if (!(items[0].status == STATUS_FOUND && items[1].status == STATUS_INDEX_LOADED && items[2].status == STATUS_FOUND))
      fail("LOAD_INDEX behind a 4,000-byte value");

    // a core reset in the middle of a long packet
    begin
      command item;
      result_ready_percent = 20;
      item = make_lookup(0, key_of(8'h22));
      send(item);
      while (!(receiving == item && value_beat >= 10) && !item.finished()) @(posedge clk);
      if (item.finished())
        fail($sformatf("the 4,075-byte lookup ended as %s before its tenth value beat", status_name(item.status)));
      pulse_core_reset();
      if (!item.dropped) fail("the packet cut by a core reset was not dropped");
      result_ready_percent = 100;
      item = make_lookup(0, key_of(8'h22));
      send(item);
      wait_command_ready(2000.0, "after a reset in a long packet");
      expect_status(item, STATUS_NOT_LOADED, "first command after a reset in a long packet");
      load_table(0, directed.top_offset, "after a reset in a long packet");
      items = {};
      items.push_back(make_lookup(0, key_of(8'h22)));
      items.push_back(make_lookup(0, key_of(8'h20, 19)));
      items.push_back(make_lookup(0, key_of(8'h21, 8'h13)));
      run_all(items);
      foreach (items[i]) if (items[i].status != STATUS_FOUND) fail("lookup after a reset in a long packet");
    end
    check_counters("long_values");
    check_sticky("long_values");
  endtask

  // FETCH PORT ORDER

  int  granted_lanes[$];
  bit  watching_fetches;

  // transfers are recorded a quarter period after the falling edge, once the fetch port agent has set fetch_ready
  task automatic watch_fetches();
    granted_lanes = {};
    watching_fetches = 1;
    fork
      while (watching_fetches) begin
        @(negedge clk);
        #(clk_period / 4.0);
        if (rst_n && fetch_valid && fetch_ready) granted_lanes.push_back(fetch_data[4:2]);
      end
    join_none
  endtask

  // Lane 2 is made the least recently used, so three misses claim lanes 2, 0 and 1 in that order. With the fetch
  // port stalled, lane 2's filter request waits at the port and the two others wait in their lanes. Round robin
  // from lane 2 passes the top index, which is idle, and grants lane 0 before lane 1. The port is held for 300
  // cycles in one round and 301 in the other, so that the grant after the stall comes at either parity.
  task automatic fetch_port_order();
    table_content content;
    int lane_of[6];
    int use_order[3];

    content = random_table(model.files[2], 16, 6, 1, 1, 2, 8);
    install_table(2, content, 100);
    fetch_ready_percent = 100;
    result_ready_percent = 100;
    upstream_gap_max = 0;
    command_gap_max = 0;
    use_order = '{2, 0, 1};

    // partitions 0 to 2 resident, one a lane
    for (int p = 0; p < 3; p++) begin
      command item;
      item = make_lookup(2, content.partitions[p].pairs[0].key);
      run_command(item);
      lane_of[p] = item.lane;
    end
    if (lane_of[0] == lane_of[1] || lane_of[1] == lane_of[2] || lane_of[0] == lane_of[2])
      fail($sformatf("three misses one after another ran in lanes %0d, %0d and %0d", lane_of[0], lane_of[1],
                     lane_of[2]));

    // round 0 misses partitions 3 to 5, round 1 partitions 0 to 2 again
    for (int round = 0; round < 2; round++) begin
      int resident;
      int missing;
      command misses[$];
      resident = (round == 0) ? 0 : 3;
      missing = (round == 0) ? 3 : 0;

      // resident lookups in lanes 2, 0 and 1
      foreach (use_order[i])
        for (int p = resident; p < resident + 3; p++)
          if (lane_of[p] == use_order[i]) begin
            command item;
            item = make_lookup(2, content.partitions[p].pairs[0].key);
            run_command(item);
          end
      drain();

      // three misses behind a stalled fetch port
      fetch_ready_percent = 0;
      watch_fetches();
      for (int p = missing; p < missing + 3; p++) begin
        misses.push_back(make_lookup(2, content.partitions[p].pairs[0].key));
        send(misses[p - missing]);
      end
      @(negedge clk);
      while (!fetch_valid) @(negedge clk);
      repeat (300 + round) @(negedge clk);
      fetch_ready_percent = 100;
      foreach (misses[i]) wait_for(misses[i]);
      watching_fetches = 0;

      foreach (misses[i]) begin
        lane_of[missing + i] = misses[i].lane;
        if (misses[i].lane != use_order[i])
          fail($sformatf("round %0d: miss %0d ran in lane %0d, the least recently used free lane was %0d", round, i,
                         misses[i].lane, use_order[i]));
      end
      if (granted_lanes.size() < 3)
        fail($sformatf("round %0d: %0d fetches after the stall", round, granted_lanes.size()));
      else if (!(granted_lanes[0] == 2 && granted_lanes[1] == 0 && granted_lanes[2] == 1))
        fail($sformatf("round %0d: fetch port granted lanes %0d, %0d, %0d after the stall, round robin gives 2, 0, 1",
                       round, granted_lanes[0], granted_lanes[1], granted_lanes[2]));
    end
    check_counters("fetch port order");
  endtask

  // SCAN MODE IN A LOOKUP

  // Runs the resident lookup of target in the given lane, from a core reset, with scan_mode high for the one clk
  // edge that comes pulse cycles after the command moves. scan_en stays low, so that netlist chains do not shift.
  task automatic scan_mode_trial(table_content content, key_t other, key_t target, int lane, int pulse,
                                 output int status);
    command item;
    expected last;
    pulse_core_reset();
    wait_command_ready(2000.0, "scan_mode trial");
    load_table(3, content.top_offset, "scan_mode trial");

    // lane 1 is least recently used once lane 0 has run a lookup
    if (lane == 1) run_command(make_lookup(3, other));
    run_command(make_lookup(3, target));

    // pulse, and allow the outcomes that a lost register can give
    item = make_lookup(3, target);
    send(item);
    while (!item.accepted) @(posedge clk);
    last = item.outcome;
    while (last.alternative != null) last = last.alternative;
    last.alternative = new(STATUS_NOT_FOUND, 1);
    last.alternative.alternative = new(STATUS_CORRUPT_BLOCK, 1);
    last.alternative.alternative.sticky_unknown = 'hf;
    repeat (pulse) @(negedge clk);
    scan_mode = 1;
    @(negedge clk);
    scan_mode = 0;
    wait_for(item);
    if (item.lane != lane) fail($sformatf("scan_mode trial in lane %0d ran in lane %0d", lane, item.lane));
    status = item.status;
  endtask

  // scan_mode opens every clock gate, so a register behind one loads whatever its input holds. The lanes are
  // identical and start each trial alike, so a pulse at the same cycle of the same lookup must end alike in both.
  // The pulses cover the data block's restart search, where restart words are held between steps.
  task automatic scan_mode_pulses();
    table_writer writer;
    table_content content;
    key_t other;
    key_t target;
    int disturbed;

    writer = new(model.files[3], 16);
    begin
      kv_list pairs;
      block_info blocks[$];
      key_t separators[$];
      for (int i = 0; i < 4; i++) pairs.push_back(make_pair(key_of(8'h10, i), random_bytes(4)));
      blocks.push_back(writer.add_data_block(pairs, 4));
      separators.push_back(pairs[3].key);
      void'(writer.add_partition(blocks, separators, separators[0]));
      other = pairs[0].key;
    end
    begin
      kv_list pairs;
      block_info blocks[$];
      key_t separators[$];
      for (int i = 0; i < 64; i++) pairs.push_back(make_pair(key_of(8'h20, 2 * i + 1), random_bytes(8)));
      blocks.push_back(writer.add_data_block(pairs, 2));
      separators.push_back(pairs[63].key);
      void'(writer.add_partition(blocks, separators, separators[0]));
      target = pairs[37].key;
    end
    void'(writer.add_top_index());
    content = writer.content;
    install_table(3, content, 200);
    fetch_ready_percent = 100;
    result_ready_percent = 100;
    upstream_gap_max = 0;
    command_gap_max = 0;

    disturbed = 0;
    for (int pulse = 20; pulse <= 40; pulse++) begin
      int status[2];
      for (int lane = 0; lane < 2; lane++) scan_mode_trial(content, other, target, lane, pulse, status[lane]);
      if (status[0] != status[1])
        fail($sformatf("scan_mode %0d cycles into a lookup: %s in lane 0, %s in lane 1", pulse,
                       status_name(status[0]), status_name(status[1])));
      if (status[0] != STATUS_FOUND) disturbed++;
    end
    if (disturbed == 0) fail("no scan_mode pulse changed a lookup, so scan_mode reached no clock gate");
    check_counters("scan_mode");
  endtask

  // MAIN

  initial begin : main
    int seed;
    errors = 0;
    lanes = 3;
    next_tag = 0;
    core_resets = 0;
    fabric_resets = 0;
    reset_epoch = 0;
    reused_ids = 0;
    fetch_count = 0;
    blocks_sent = 0;
    fabric_window = 0;
    results_since_reset = 0;
    found_since_reset = 0;
    sticky_expected = 0;
    sticky_unknown = 0;
    core_in_reset = 0;
    result_ready_percent = 100;
    fetch_ready_percent = 100;
    upstream_gap_max = 0;
    command_gap_max = 0;
    watchdog_ns = 2.0e6;
    command_timeout_ns = 60000.0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    rst_n = 0;
    fabric_reset_left = FABRIC_RESET_HCLK;
    foreach (fabric_base[t]) begin
      fabric_base[t] = 0;
      fabric_count[t] = 0;
    end
    foreach (last_sequence[i]) begin
      last_sequence[i] = 0;
      sequence_known[i] = 0;
    end
    foreach (ids_this_epoch[i]) begin
      ids_this_epoch[i] = 0;
      ids_last_epoch[i] = 0;
    end
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    check_hash_vectors();
    start_up();
    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "corrupt":      run_corrupt();
      "backpressure": run_backpressure();
      "index":        run_index();
      "ahb":          run_ahb();
      "reset_core":   run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_both":   run_reset_both();
      "dma":          run_dma();
      "review":       run_review();
      "long_values":  run_long_values();
      default:        fail({"no run named ", test_name});
    endcase
    drain();
    if (!(command_queue.size() == 0 && outstanding.size() == 0)) fail("commands left without results");
    $display("%0d results since the last core reset, %0d fetches, %0d blocks sent, %0d core and %0d fabric resets",
             results_since_reset, fetch_count, blocks_sent, core_resets, fabric_resets);
    $display("%0d through-bus cycles compared, %0.0f ns", dma_compared, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

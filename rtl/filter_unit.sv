// Key hash, then one filter line read and one probe bit test a cycle.
module filter_unit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [127:0] key,            // zero beyond key_len, taken with start
  input  logic [4:0]   key_len,

  // read of the filter line, both halves at one address
  output logic         line_rd,
  output logic [5:0]   line_addr,
  input  logic [511:0] line_data,      // in the cycle after line_rd

  output logic         done,           // one-cycle pulse
  output logic         may_contain
);

  localparam int HASH_BITS  = 23;      // the line, base and step use h[22:0]
  localparam int DATA_BITS  = 136;     // 16 key bytes and the length byte
  localparam int ROW_BITS   = DATA_BITS + 1;
  localparam int PROBES     = 6;
  localparam logic [31:0] POLY = 32'hedb88320;

  // Each hash bit is the XOR of fixed data bits and a constant, because the
  // CRC runs over a fixed length. Row k holds bit k's taps, and its top
  // column, beside the data, is the constant.
  function automatic logic [32*ROW_BITS-1:0] crc_taps();
    logic [32*ROW_BITS-1:0] state;
    logic [ROW_BITS-1:0]    low;

    state = '0;
    for (int k = 0; k < 32; k++) begin
      state[k*ROW_BITS+DATA_BITS] = 1'b1;
    end

    for (int n = 0; n < DATA_BITS / 8; n++) begin
      for (int i = 0; i < 8; i++) begin
        state[i*ROW_BITS+8*n+i] = ~state[i*ROW_BITS+8*n+i];
      end
      for (int s = 0; s < 8; s++) begin
        low = state[0 +: ROW_BITS];
        for (int k = 0; k < 31; k++) begin
          state[k*ROW_BITS +: ROW_BITS] = state[(k+1)*ROW_BITS +: ROW_BITS] ^ (POLY[k] ? low : '0);
        end
        state[31*ROW_BITS +: ROW_BITS] = POLY[31] ? low : '0;
      end
    end

    for (int k = 0; k < 32; k++) begin
      state[k*ROW_BITS+DATA_BITS] = ~state[k*ROW_BITS+DATA_BITS];
    end
    return state;
  endfunction

  localparam logic [32*ROW_BITS-1:0] CRC_TAPS = crc_taps();

  // HASH
  logic [ROW_BITS-1:0]  crc_in;
  logic [HASH_BITS-1:0] hash;
  logic [HASH_BITS-1:0] hash_q;

  always_comb begin
    crc_in[127:0]     = key;
    crc_in[135:128]   = {3'b000, key_len};
    crc_in[DATA_BITS] = 1'b1;

    for (int k = 0; k < HASH_BITS; k++) begin
      hash[k] = ^(crc_in & CRC_TAPS[k*ROW_BITS +: ROW_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      hash_q <= hash;
    end
  end

  // LINE READS
  // The line is read again for every probe, because the memory gives its data
  // only in the cycle after a read.
  logic [2:0] reads_left;
  logic       first_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= 3'd0;
    end else if (start) begin
      reads_left <= 3'(PROBES);
    end else if (line_rd) begin
      reads_left <= reads_left - 3'd1;
    end
  end

  assign line_rd    = reads_left != 3'd0;
  assign line_addr  = hash_q[5:0];
  assign first_read = reads_left == 3'(PROBES);

  // PROBE POSITION
  logic [8:0] probe_q;
  logic [8:0] base;
  logic [8:0] step;

  assign base = hash_q[14:6];
  assign step = {hash_q[22:15], 1'b1};

  always_ff @(posedge clk) begin
    if (first_read) begin
      probe_q <= base;
    end else if (line_rd) begin
      probe_q <= probe_q + step;
    end
  end

  // PROBE TEST
  logic line_valid_q;
  logic last_valid_q;
  logic done_q;
  logic all_set_q;
  logic probe_set;

  assign probe_set = line_data[probe_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= 1'b0;
      last_valid_q <= 1'b0;
      done_q       <= 1'b0;
      all_set_q    <= 1'b0;
    end else begin
      line_valid_q <= line_rd;
      last_valid_q <= reads_left == 3'd1;
      done_q       <= last_valid_q;
      if (start) begin
        all_set_q <= 1'b1;
      end else if (line_valid_q) begin
        all_set_q <= all_set_q & probe_set;
      end
    end
  end

  assign done        = done_q;
  assign may_contain = all_set_q;

endmodule

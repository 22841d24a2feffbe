// Orders two keys as unsigned byte strings and reports the equality of each byte.
module key_compare (
  input  logic [127:0] a_key,      // zero beyond a_len
  input  logic [4:0]   a_len,
  input  logic [23:0]  a_late,     // bytes 13 to 15 of a, when they arrive late
  input  logic [127:0] b_key,      // zero beyond b_len
  input  logic [4:0]   b_len,
  output logic         a_lt_b,
  output logic         a_eq_b,
  output logic         late_lt_b,  // order with a_late in place of a's bytes 13 to 15
  output logic         late_eq_b,
  output logic [15:0]  byte_eq
);

  logic [15:0] byte_lt;
  logic [7:0]  pair_lt;
  logic [7:0]  pair_eq;
  logic [3:0]  quad_lt;
  logic [3:0]  quad_eq;
  logic [1:0]  half_lt;
  logic [1:0]  half_eq;
  logic        key_lt;
  logic        key_eq;
  logic        head_lt;
  logic        head_eq;
  logic [2:0]  late_byte_lt;
  logic [2:0]  late_byte_eq;
  logic        late_part_lt;
  logic        late_part_eq;
  logic        late_lt;
  logic        late_eq;
  logic        len_lt;
  logic        len_eq;

  // PER-BYTE COMPARE
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_eq[i] = a_key[8*i +: 8] == b_key[8*i +: 8];
      byte_lt[i] = a_key[8*i +: 8] < b_key[8*i +: 8];
    end

    for (int i = 0; i < 3; i++) begin
      late_byte_eq[i] = a_late[8*i +: 8] == b_key[8*(13+i) +: 8];
      late_byte_lt[i] = a_late[8*i +: 8] < b_key[8*(13+i) +: 8];
    end
  end

  // FIRST DIFFERING BYTE
  // Byte 0 is the most significant, so each merge lets the lower-numbered
  // group decide unless it is equal. The tree keeps the depth at four merges.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_lt[i] = byte_lt[2*i] | (byte_eq[2*i] & byte_lt[2*i+1]);
      pair_eq[i] = byte_eq[2*i] & byte_eq[2*i+1];
    end

    for (int i = 0; i < 4; i++) begin
      quad_lt[i] = pair_lt[2*i] | (pair_eq[2*i] & pair_lt[2*i+1]);
      quad_eq[i] = pair_eq[2*i] & pair_eq[2*i+1];
    end

    for (int i = 0; i < 2; i++) begin
      half_lt[i] = quad_lt[2*i] | (quad_eq[2*i] & quad_lt[2*i+1]);
      half_eq[i] = quad_eq[2*i] & quad_eq[2*i+1];
    end

    key_lt = half_lt[0] | (half_eq[0] & half_lt[1]);
    key_eq = half_eq[0] & half_eq[1];
  end

  // LATE BYTES
  // Bytes 0 to 12 are shared with the full compare, and the three late bytes take the
  // place of bytes 13 to 15. The full compare keeps its own tree, so the late bytes
  // never reach a_lt_b.
  always_comb begin
    head_lt      = half_lt[0] | (half_eq[0] & (quad_lt[2] | (quad_eq[2] & byte_lt[12])));
    head_eq      = half_eq[0] & quad_eq[2] & byte_eq[12];
    late_part_lt = late_byte_lt[0] | (late_byte_eq[0] & (late_byte_lt[1] | (late_byte_eq[1] & late_byte_lt[2])));
    late_part_eq = &late_byte_eq;
    late_lt      = head_lt | (head_eq & late_part_lt);
    late_eq      = head_eq & late_part_eq;
  end

  // LENGTHS
  // Padding bytes are zero, so equal padded keys differ only in length and
  // the shorter one is a prefix of the other.
  assign len_lt    = a_len < b_len;
  assign len_eq    = a_len == b_len;
  assign a_lt_b    = key_lt | (key_eq & len_lt);
  assign a_eq_b    = key_eq & len_eq;
  assign late_lt_b = late_lt | (late_eq & len_lt);
  assign late_eq_b = late_eq & len_eq;

endmodule

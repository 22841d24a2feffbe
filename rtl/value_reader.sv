// Lane result buffer: the header and up to 64 value bytes, sent as one to three beats.
module value_reader
  import sst_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // value words from the searcher, written while the buffer is free
  input  logic         word_valid,
  input  logic [2:0]   word_index,
  input  logic [15:0]  word_wrap,       // bit k: k plus the value's alignment reaches 16
  input  logic [127:0] word_data,       // rotated by the value's alignment
  input  logic [6:0]   word_len,        // value length

  // header, which fills the buffer
  input  logic         header_load,
  input  logic [15:0]  header_tag,
  input  logic [3:0]   header_status,
  input  logic [6:0]   header_len,      // value length, zero unless found
  input  logic [15:0]  header_hold,

  output logic         free,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic [31:0]  res_keep,
  output logic         res_last
);

  logic [63:0][7:0] value_q;
  logic [63:0][7:0] value_d;
  logic             value_clk;
  logic [15:0]      tag_q;
  logic [3:0]       status_q;
  logic [6:0]       len_q;
  logic [15:0]      hold_q;
  logic             header_clk;
  logic             full;
  logic [1:0]       beat;
  logic [1:0]       last_beat;
  logic [6:0]       beat_bytes;
  logic [31:0]      value_keep;
  logic             beat_taken;

  // VALUE BYTES
  // Byte j of the value is byte (j mod 16) of the rotated word that holds it,
  // word j/16 or, where that byte wraps, the word after it. The first word also
  // clears every byte that a later word does not write, so bytes past the
  // value are zero.
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      logic [2:0] holder;
      logic [7:0] byte_in;

      holder  = 3'(j / 16) + 3'(word_wrap[j % 16]);
      byte_in = (7'(j) < word_len) ? word_data[8*(j%16) +: 8] : 8'd0;
      if (holder == word_index) begin
        value_d[j] = byte_in;
      end else if (word_index == 3'd0) begin
        value_d[j] = 8'd0;
      end else begin
        value_d[j] = value_q[j];
      end
    end
  end

  clock_gate u_value_gate (
    .clk     (clk),
    .enable  (word_valid),
    .test_en (test_en),
    .gclk    (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_q <= value_d;
  end

  // HEADER
  clock_gate u_header_gate (
    .clk     (clk),
    .enable  (header_load),
    .test_en (test_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    tag_q    <= header_tag;
    status_q <= header_status;
    len_q    <= header_len;
    hold_q   <= header_hold;
  end

  // BEATS
  assign last_beat  = (len_q == 7'd0) ? 2'd0 : (len_q <= 7'd32) ? 2'd1 : 2'd2;
  assign beat_taken = full && res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      beat <= 2'd0;
    end else if (header_load) begin
      full <= 1'b1;
      beat <= 2'd0;
    end else if (beat_taken) begin
      full <= beat != last_beat;
      beat <= beat + 2'd1;
    end
  end

  assign free      = !full;
  assign res_valid = full;
  assign res_last  = beat == last_beat;

  always_comb begin
    beat_bytes = (beat == 2'd1) ? len_q : len_q - 7'd32;
    res_data   = '0;
    res_keep   = '0;
    case (beat)
      2'd0: begin
        res_data[15:0]  = tag_q;
        res_data[19:16] = status_q;
        res_data[30:24] = len_q;
        res_data[39:32] = 8'(LANE_ID);
        res_data[63:48] = hold_q;
        res_keep        = 32'h0000_00ff;
      end
      2'd1: begin
        res_data = value_q[31:0];
        res_keep = value_keep;
      end
      default: begin
        res_data = value_q[63:32];
        res_keep = value_keep;
      end
    endcase
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      value_keep[k] = 7'(k) < beat_bytes;
    end
  end

endmodule

// Lane result buffer: the header and a 64-byte window of the value, refilled as its beats leave.
module value_reader
  import sst_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // value words from the searcher
  input  logic         word_read,       // a word is read, to arrive in the next cycle
  input  logic         word_valid,
  input  logic         word_last,
  input  logic [15:0]  word_wrap,       // bit k: k plus the value's alignment reaches 16
  input  logic [127:0] word_data,       // rotated by the value's alignment
  input  logic [11:0]  word_len,        // value length, held while its words arrive
  input  logic [3:0]   word_align,      // value offset within its first word
  output logic         word_room,       // the next word of a long value fits

  // header, which fills the buffer
  input  logic         header_load,
  input  logic [15:0]  header_tag,
  input  logic [3:0]   header_status,
  input  logic [11:0]  header_len,      // value length, zero unless found
  input  logic [15:0]  header_hold,

  output logic         free,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic [31:0]  res_keep,
  output logic         res_last
);

  localparam int SLOTS = 64;

  logic [SLOTS-1:0][7:0] value_q;
  logic [SLOTS-1:0][7:0] value_d;
  logic                  value_clk;
  logic [15:0]           tag_q;
  logic [3:0]            status_q;
  logic [11:0]           len_q;
  logic [15:0]           hold_q;
  logic                  header_clk;
  logic [63:0]           header_data;

  // WINDOW STATE
  logic [8:0]            written;         // value words arrived
  logic [7:0]            complete;        // value beats whose bytes have all arrived
  logic [7:0]            complete_d;
  logic signed [3:0]     credit;          // words that may still be read
  logic signed [3:0]     credit_d;
  logic [3:0]            tail_byte;       // position of the value's last byte in its word
  logic [15:0]           beyond;          // positions of the last word past the value
  logic [12:0]           covered;         // value bytes in the words arrived so far

  // BEAT STATE
  logic                  full;
  logic                  valid_q;
  logic                  last_q;
  logic [7:0]            beat;            // 0 is the header, b + 1 is value beat b
  logic [7:0]            next_beat;
  logic [7:0]            final_beat;
  logic [7:0]            ready_beats;
  logic                  stay_valid;
  logic                  next_valid;
  logic                  next_last;
  logic                  beat_taken;
  logic                  packet_end;
  logic                  value_taken;     // a value beat leaves
  logic [4:0]            last_bytes;      // last beat's byte count less one
  logic [31:0]           value_keep;
  logic [31:0]           take_low;        // value byte k of the beat from slot k
  logic [31:0]           take_high;       // value byte k of the beat from slot 32 + k

  // VALUE WINDOW
  // Byte j of the value goes to slot j mod 64, from the word that holds it,
  // word j/16 or, where that byte wraps, the word after it. Bytes of the last
  // word past the value are not written, because their slots may still hold a
  // beat that has not left.
  assign tail_byte = word_align + word_len[3:0] - 4'd1;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      beyond[k] = word_last && 4'(4'(k) + word_align) > tail_byte;
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [1:0] holder;

      holder = 2'(j / 16) + 2'(word_wrap[j % 16]);
      if (holder == written[1:0] && !beyond[j % 16]) begin
        value_d[j] = word_data[8*(j%16) +: 8];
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

  // WINDOW ACCOUNTING
  // A beat can leave once the word with its last byte has arrived. The words
  // before the header fill the window, and each value beat that leaves makes
  // room for two more, so that at most beats b and b + 1 are ever held.
  assign covered    = {written + 9'd1, 4'd0} - 13'(word_align);
  assign complete_d = word_last ? 8'((13'(word_len) + 13'd31) >> 5) : 8'(covered >> 5);
  assign credit_d   = credit - 4'(word_read);

  assign final_beat  = 8'((13'(len_q) + 13'd31) >> 5);
  assign beat_taken  = valid_q && res_ready;
  assign packet_end  = beat_taken && last_q;
  assign value_taken = beat_taken && beat != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || packet_end) begin
      written   <= 9'd0;
      complete  <= 8'd0;
      credit    <= 4'sd4;
      word_room <= 1'b1;
    end else begin
      if (word_valid) begin
        written  <= written + 9'd1;
        complete <= complete_d;
      end
      credit    <= value_taken ? credit_d + 4'sd2 : credit_d;
      word_room <= value_taken ? credit_d > -4'sd2 : credit_d > 4'sd0;
    end
  end

  // BEATS
  // Valid and last are registered, worked out for both outcomes of the
  // result port's ready so that it only selects one.
  assign next_beat   = beat + 8'd1;
  assign ready_beats = word_valid ? complete_d : complete;
  assign stay_valid  = full && (beat == 8'd0 || beat <= ready_beats);
  assign next_valid  = !last_q && next_beat <= ready_beats;
  assign next_last   = next_beat == final_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full    <= 1'b0;
      valid_q <= 1'b0;
      last_q  <= 1'b0;
      beat    <= 8'd0;
    end else if (header_load) begin
      full    <= 1'b1;
      valid_q <= 1'b1;
      last_q  <= header_len == 12'd0;
      beat    <= 8'd0;
    end else if (beat_taken) begin
      full    <= !last_q;
      valid_q <= next_valid;
      last_q  <= next_last;
      beat    <= next_beat;
    end else begin
      valid_q <= stay_valid;
    end
  end

  assign free      = !full;
  assign res_valid = valid_q;
  assign res_last  = last_q;

  // BEAT DATA
  // Bytes past the value are cleared here, since the window's slots keep older data.
  assign last_bytes = 5'(len_q - 12'd1);

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      value_keep[k] = beat != 8'd0 && (!last_q || 5'(k) <= last_bytes);
      take_low[k]   = value_keep[k] && beat[0];
      take_high[k]  = value_keep[k] && !beat[0];
    end
  end

  always_comb begin
    header_data        = '0;
    header_data[15:0]  = tag_q;
    header_data[19:16] = status_q;
    header_data[31:24] = len_q[7:0];
    header_data[39:32] = 8'(LANE_ID);
    header_data[43:40] = len_q[11:8];
    header_data[63:48] = hold_q;
  end

  always_comb begin
    res_data = '0;
    for (int k = 0; k < 32; k++) begin
      res_data[8*k +: 8] = ({8{take_low[k]}} & value_q[k]) | ({8{take_high[k]}} & value_q[32+k]);
    end
    if (beat == 8'd0) begin
      res_data[63:0] = header_data;
    end
  end

  assign res_keep = (beat == 8'd0) ? 32'h0000_00ff : value_keep;

endmodule

// Command pin register, skid and output register, with the reserved-field check and opcode decode.
module cmd_ingress
  import sst_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_en,
  input  logic           config_ready,   // first configuration transfer received since reset

  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [191:0]   cmd_data,

  output logic           out_valid,
  input  logic           out_ready,
  output command_t       out_cmd
);

  // PIN REGISTERS
  // cmd_valid and cmd_data go straight into flops with no reset and no logic in front, and
  // the command is decoded from these flops a cycle later. The flops hold their command
  // while it cannot move on.
  logic         ready_q;
  logic         pin_load;
  logic         pin_clk;
  logic         pin_valid_q;
  logic         pin_ready_q;    // cmd_ready in the cycle the flops were loaded
  logic [191:0] pin_data_q;
  logic         pin_full;
  logic         pin_move;

  clock_gate u_pin_gate (
    .clk     (clk),
    .enable  (pin_load),
    .test_en (test_en),
    .gclk    (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_valid_q <= cmd_valid;
    pin_data_q  <= cmd_data;
  end

  assign pin_full = pin_valid_q & pin_ready_q;
  assign pin_load = ready_q | pin_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready_q <= 1'b0;
    end else if (pin_load) begin
      pin_ready_q <= ready_q;
    end
  end

  // DECODE
  command_t     in_cmd;
  logic [127:0] in_key;
  logic [1:0]   opcode;
  logic [4:0]   key_len;
  logic         key_len_bad;
  logic         reserved_set;

  assign opcode       = pin_data_q[153:152];
  assign key_len      = pin_data_q[132:128];
  assign key_len_bad  = (key_len == 5'd0) || (key_len > 5'd16);
  assign reserved_set = |pin_data_q[191:154];

  // A LOOKUP key is zeroed beyond its length here, so that every later compare and the
  // filter hash can use the padded key. A LOAD_INDEX carries its block offset in the key.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if ((opcode == OP_LOAD_INDEX) || (i < key_len)) begin
        in_key[8*i +: 8] = pin_data_q[8*i +: 8];
      end else begin
        in_key[8*i +: 8] = 8'd0;
      end
    end
  end

  always_comb begin
    in_cmd.opcode          = opcode;
    in_cmd.bad             = opcode[1] | reserved_set | ((opcode == OP_LOOKUP) & key_len_bad);
    in_cmd.lookup.tag      = pin_data_q[151:136];
    in_cmd.lookup.table_id = pin_data_q[135:133];
    in_cmd.lookup.key_len  = key_len;
    in_cmd.lookup.key      = in_key;
  end

  // SKID CONTROL
  // cmd_ready rises only when the pin flops will be able to pass their next command on,
  // counting a command as arriving whenever cmd_ready is high.
  logic     main_valid_q;
  logic     skid_valid_q;
  logic     main_free;
  logic     main_load;
  logic     skid_load;
  logic     skid_valid_next;
  logic     pin_full_next;
  command_t main_q;
  command_t skid_q;

  assign cmd_ready       = ready_q;
  assign main_free       = ~main_valid_q | out_ready;
  assign pin_move        = pin_full & (~skid_valid_q | main_free);
  assign main_load       = main_free & (skid_valid_q | pin_full);
  assign skid_load       = pin_full & (skid_valid_q ? main_free : ~main_free);
  assign skid_valid_next = skid_valid_q ? (~main_free | pin_full) : (pin_full & ~main_free);
  assign pin_full_next   = pin_load ? ready_q : pin_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= config_ready & ~(skid_valid_next & pin_full_next);
      skid_valid_q <= skid_valid_next;
      if (main_free) begin
        main_valid_q <= skid_valid_q | pin_full;
      end
    end
  end

  // COMMAND REGISTERS
  logic skid_clk;
  logic main_clk;

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  clock_gate u_main_gate (
    .clk     (clk),
    .enable  (main_load),
    .test_en (test_en),
    .gclk    (main_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= in_cmd;
  end

  always_ff @(posedge main_clk) begin
    main_q <= skid_valid_q ? skid_q : in_cmd;
  end

  assign out_valid = main_valid_q;
  assign out_cmd   = main_q;

endmodule

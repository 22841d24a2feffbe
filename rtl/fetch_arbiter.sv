// Round robin of the lanes' and the index loader's requests onto the fetch port.
module fetch_arbiter #(
  parameter int PORTS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  input  logic [PORTS-1:0]       req_valid,
  output logic [PORTS-1:0]       req_ready,
  input  logic [PORTS-1:0][63:0] req_data,

  output logic                   fetch_valid,
  input  logic                   fetch_ready,
  output logic [63:0]            fetch_data
);

  // ROUND ROBIN
  // The port after the last one granted comes first, then the lowest.
  logic [PORTS-1:0] last_q;
  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] late_req;
  logic [PORTS-1:0] grant;
  logic             out_valid_q;
  logic             load;

  assign after_last = ~(last_q | (last_q - PORTS'(1)));
  assign late_req   = req_valid & after_last;
  assign grant      = (|late_req) ? (late_req & (~late_req + PORTS'(1))) : (req_valid & (~req_valid + PORTS'(1)));

  // A request is taken only into an empty output register, so fetch_ready reaches nothing
  // but the valid flag. Fetches are far apart, and the bubble costs nothing.
  assign load      = ~out_valid_q & (|req_valid);
  assign req_ready = load ? grant : '0;

  // OUTPUT REGISTER
  logic [63:0] out_data_q;
  logic [63:0] grant_data;

  always_comb begin
    grant_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        grant_data = grant_data | req_data[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      last_q      <= '0;
    end else if (load) begin
      out_valid_q <= 1'b1;
      last_q      <= grant;
    end else if (fetch_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= grant_data;
  end

  assign fetch_valid = out_valid_q;
  assign fetch_data  = out_data_q;

endmodule

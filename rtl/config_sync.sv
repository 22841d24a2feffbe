// Request and acknowledge crossing of the table descriptors from the fabric clock to the core clock.
module config_sync
  import sst_pkg::*;
(
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     clk,
  input  logic                     rst_n,

  // fabric side
  input  table_desc_t [TABLES-1:0] fab_desc,
  input  logic                     fab_send,
  output logic                     fab_busy,
  output logic                     fab_seen,

  // core side
  output table_desc_t [TABLES-1:0] core_desc,
  output logic [TABLES-1:0]        core_changed,
  output logic                     core_ready      // a transfer has arrived since the core left reset
);

  // FABRIC SIDE
  logic                     req_q;
  logic                     pending_q;     // a transfer is owed to the core
  logic                     seen_q;
  table_desc_t [TABLES-1:0] hold_q;        // transfer register, stable while req_q or its acknowledge is high
  logic                     ack_sync;
  logic                     core_alive_sync;
  logic                     fab_idle;
  logic                     fab_start;

  // CORE SIDE
  logic                     ack_q;
  logic                     core_alive_q;
  logic                     req_sync;
  logic                     capture;
  table_desc_t [TABLES-1:0] desc_q;
  logic [TABLES-1:0]        changed_q;
  logic                     ready_q;

  // SYNCHRONISERS
  sync_cell u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack_q),
    .q     (ack_sync)
  );

  sync_cell u_core_alive_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_alive_q),
    .q     (core_alive_sync)
  );

  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  // FABRIC HANDSHAKE
  // A core reset, seen as the alive flag low, abandons the request and owes
  // the core a new transfer. Leaving the fabric reset owes one as well.
  assign fab_idle  = !req_q && !ack_sync;
  assign fab_start = pending_q && core_alive_sync && fab_idle;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req_q     <= 1'b0;
      pending_q <= 1'b1;
      seen_q    <= 1'b0;
    end else if (!core_alive_sync) begin
      req_q     <= 1'b0;
      pending_q <= 1'b1;
      seen_q    <= 1'b0;
    end else begin
      if (fab_start) begin
        req_q <= 1'b1;
      end else if (ack_sync) begin
        req_q <= 1'b0;
      end

      if (fab_send) begin
        pending_q <= 1'b1;
      end else if (fab_start) begin
        pending_q <= 1'b0;
      end

      if (req_q && ack_sync) begin
        seen_q <= 1'b1;
      end
    end
  end

  // The transfer register has no reset, so that a fabric reset cannot change
  // it while the core is taking it.
  always_ff @(posedge hclk) begin
    if (fab_start) begin
      hold_q <= fab_desc;
    end
  end

  // A transfer owed to a core in reset does not count as busy, so that
  // descriptor writes are not stalled for the length of a core reset.
  assign fab_busy = req_q || ack_sync || (pending_q && core_alive_sync);
  assign fab_seen = seen_q;

  // CORE HANDSHAKE
  assign capture = req_sync && !ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive_q <= 1'b0;
      ack_q        <= 1'b0;
      ready_q      <= 1'b0;
      changed_q    <= '0;
      desc_q       <= '0;
    end else begin
      core_alive_q <= 1'b1;
      ack_q        <= req_sync;
      if (capture) begin
        ready_q <= 1'b1;
        desc_q  <= hold_q;
      end
      for (int t = 0; t < TABLES; t++) begin
        changed_q[t] <= capture && (hold_q[t] != desc_q[t]);
      end
    end
  end

  assign core_desc    = desc_q;
  assign core_changed = changed_q;
  assign core_ready   = ready_q;

endmodule

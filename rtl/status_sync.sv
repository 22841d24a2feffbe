// Request and acknowledge crossing of sticky flags and counters from the core clock to the fabric clock.
module status_sync
  import sst_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // core side
  input  logic [STICKY_BITS-1:0] core_sticky_event,
  input  logic                   core_done_valid,
  input  logic [3:0]             core_done_status,

  // fabric side
  output logic                   fab_valid,
  output logic [STICKY_BITS-1:0] fab_sticky,
  output logic [31:0]            fab_lookups,
  output logic [31:0]            fab_found
);

  // CORE SIDE
  logic [STICKY_BITS-1:0] event_q;
  logic                   done_q;
  logic                   found_q;
  logic [STICKY_BITS-1:0] gathered_q;     // sticky events since the last snapshot
  logic [31:0]            lookup_count_q;
  logic [31:0]            found_count_q;
  logic                   req_q;
  logic                   held_q;         // a snapshot has been loaded since the core left reset
  logic                   resend_q;       // send the held snapshot again
  logic [STICKY_BITS-1:0] hold_sticky_q;
  logic [31:0]            hold_lookups_q;
  logic [31:0]            hold_found_q;
  logic                   ack_sync;
  logic                   fab_alive_sync;
  logic                   core_start;
  logic                   reload;

  // FABRIC SIDE
  logic                   ack_q;
  logic                   fab_alive_q;
  logic                   req_sync;
  logic                   capture;
  logic                   valid_q;
  logic [STICKY_BITS-1:0] fab_sticky_q;
  logic [31:0]            fab_lookups_q;
  logic [31:0]            fab_found_q;

  // SYNCHRONISERS
  sync_cell u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  sync_cell u_fab_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fab_alive_q),
    .q     (fab_alive_sync)
  );

  sync_cell u_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (req_q),
    .q     (req_sync)
  );

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      done_q  <= 1'b0;
      found_q <= 1'b0;
    end else begin
      event_q <= core_sticky_event;
      done_q  <= core_done_valid;
      found_q <= core_done_valid && (core_done_status == ST_FOUND);
    end
  end

  // COUNTERS AND GATHERED EVENTS
  assign core_start = fab_alive_sync && !req_q && !ack_sync;
  assign reload     = core_start && !resend_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_count_q <= '0;
      found_count_q  <= '0;
      gathered_q     <= '0;
    end else begin
      lookup_count_q <= lookup_count_q + 32'(done_q);
      found_count_q  <= found_count_q + 32'(found_q);
      if (reload) begin
        gathered_q <= event_q;
      end else begin
        gathered_q <= gathered_q | event_q;
      end
    end
  end

  // CORE HANDSHAKE
  // A fabric reset, seen as the alive flag low, abandons the request. The
  // snapshot held then is sent once more, whether or not the fabric took it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q    <= 1'b0;
      held_q   <= 1'b0;
      resend_q <= 1'b0;
    end else if (!fab_alive_sync) begin
      req_q    <= 1'b0;
      resend_q <= held_q;
    end else begin
      if (core_start) begin
        req_q    <= 1'b1;
        held_q   <= 1'b1;
        resend_q <= 1'b0;
      end else if (ack_sync) begin
        req_q <= 1'b0;
      end
    end
  end

  // The snapshot has no reset, so that a core reset cannot change it while
  // the fabric is taking it. The first snapshot after a core reset is a reload.
  always_ff @(posedge clk) begin
    if (reload) begin
      hold_sticky_q  <= gathered_q;
      hold_lookups_q <= lookup_count_q;
      hold_found_q   <= found_count_q;
    end
  end

  // FABRIC HANDSHAKE
  assign capture = req_sync && !ack_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fab_alive_q   <= 1'b0;
      ack_q         <= 1'b0;
      valid_q       <= 1'b0;
      fab_sticky_q  <= '0;
      fab_lookups_q <= '0;
      fab_found_q   <= '0;
    end else begin
      fab_alive_q <= 1'b1;
      ack_q       <= req_sync;
      valid_q     <= capture;
      if (capture) begin
        fab_sticky_q  <= hold_sticky_q;
        fab_lookups_q <= hold_lookups_q;
        fab_found_q   <= hold_found_q;
      end
    end
  end

  assign fab_valid   = valid_q;
  assign fab_sticky  = fab_sticky_q;
  assign fab_lookups = fab_lookups_q;
  assign fab_found   = fab_found_q;

endmodule

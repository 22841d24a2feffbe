// AHB-Lite slave with the configuration and status registers.
module ahb_regs
  import sst_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                  hclk,
  input  logic                  hresetn,

  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,

  // configuration crossing
  output table_desc_t [TABLES-1:0] desc,
  output logic                  config_send,     // one-cycle pulse: send desc
  input  logic                  config_busy,     // a transfer is pending
  input  logic                  config_seen,     // the core holds a configuration

  // status crossing
  input  logic                  status_valid,    // one-cycle pulse with a new snapshot
  input  logic [STICKY_BITS-1:0] status_sticky,
  input  logic [31:0]           status_lookups,
  input  logic [31:0]           status_found
);

  localparam logic [31:0] ID_VALUE = 32'h534c4501;

  // word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_LANES         = 10'h001;
  localparam logic [9:0] ADDR_CONFIG_STATUS = 10'h002;
  localparam logic [9:0] ADDR_STICKY        = 10'h003;
  localparam logic [9:0] ADDR_LOOKUPS       = 10'h004;
  localparam logic [9:0] ADDR_FOUND         = 10'h005;
  localparam logic [9:0] ADDR_TABLE_DESC    = 10'h040;    // eight words from 0x100

  // ADDRESS PHASE
  logic       take;
  logic       word;
  logic       data_valid_q;
  logic       data_write_q;
  logic       data_word_q;
  logic [9:0] data_addr_q;

  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word = ahb_hsize == 3'd2;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid_q <= 1'b0;
      data_write_q <= 1'b0;
      data_word_q  <= 1'b0;
      data_addr_q  <= '0;
    end else if (ahb_hready) begin
      data_valid_q <= take;
      data_write_q <= ahb_hwrite;
      data_word_q  <= word;
      data_addr_q  <= ahb_haddr[11:2];
    end
  end

  // DATA PHASE
  logic write_done;
  logic desc_write_done;
  logic sticky_write_done;
  logic hreadyout_q;

  assign write_done        = data_valid_q && data_write_q && data_word_q && hreadyout_q;
  assign desc_write_done   = write_done && (data_addr_q[9:3] == ADDR_TABLE_DESC[9:3]);
  assign sticky_write_done = write_done && (data_addr_q == ADDR_STICKY);

  // DESCRIPTOR WRITE STALL
  // The stall is decided a cycle ahead, because ahb_hreadyout comes from a
  // register. A descriptor write that completes now starts a transfer that
  // config_busy shows only from the next cycle, so it counts as busy too.
  logic next_valid;
  logic next_write;
  logic next_word;
  logic next_desc;
  logic next_desc_write;

  assign next_valid      = ahb_hready ? take : data_valid_q;
  assign next_write      = ahb_hready ? ahb_hwrite : data_write_q;
  assign next_word       = ahb_hready ? word : data_word_q;
  assign next_desc       = ahb_hready ? (ahb_haddr[11:5] == ADDR_TABLE_DESC[9:3]) : (data_addr_q[9:3] == ADDR_TABLE_DESC[9:3]);
  assign next_desc_write = next_valid && next_write && next_word && next_desc;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
    end else begin
      hreadyout_q <= !(next_desc_write && (config_busy || desc_write_done));
    end
  end

  // REGISTERS
  table_desc_t [TABLES-1:0] desc_q;
  table_desc_t [TABLES-1:0] desc_next;
  table_desc_t              desc_written;
  logic [STICKY_BITS-1:0]   sticky_q;
  logic [STICKY_BITS-1:0]   sticky_next;
  logic [STICKY_BITS-1:0]   sticky_clear;

  assign desc_written.base  = ahb_hwdata[8:0];
  assign desc_written.count = ahb_hwdata[25:16];

  for (genvar t = 0; t < TABLES; t++) begin : gen_desc
    assign desc_next[t] = (desc_write_done && (data_addr_q[2:0] == 3'(t))) ? desc_written : desc_q[t];
  end

  // A snapshot bit set in the cycle of its clear stays set.
  assign sticky_clear = sticky_write_done ? ahb_hwdata[STICKY_BITS-1:0] : '0;
  assign sticky_next  = (sticky_q & ~sticky_clear) | (status_valid ? status_sticky : '0);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      desc_q   <= '0;
      sticky_q <= '0;
    end else begin
      desc_q   <= desc_next;
      sticky_q <= sticky_next;
    end
  end

  assign desc        = desc_q;
  assign config_send = desc_write_done;

  // READ DATA
  // Reads see the registers as they stand after this edge, so a read right
  // behind a write returns the written value, and a read right behind a
  // descriptor write sees its transfer pending before config_busy rises.
  table_desc_t read_desc;
  logic [31:0] read_data;
  logic [31:0] hrdata_q;

  assign read_desc = desc_next[ahb_haddr[4:2]];

  always_comb begin
    read_data = '0;
    if (word) begin
      case (ahb_haddr[11:2])
        ADDR_ID:            read_data = ID_VALUE;
        ADDR_LANES:         read_data = 32'(LANES);
        ADDR_CONFIG_STATUS: read_data = {30'd0, config_seen, config_busy | desc_write_done};
        ADDR_STICKY:        read_data = 32'(sticky_next);
        ADDR_LOOKUPS:       read_data = status_lookups;
        ADDR_FOUND:         read_data = status_found;
        default: begin
          if (ahb_haddr[11:5] == ADDR_TABLE_DESC[9:3]) begin
            read_data[8:0]   = read_desc.base;
            read_data[25:16] = read_desc.count;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata_q <= '0;
    end else if (take && !ahb_hwrite) begin
      hrdata_q <= read_data;
    end
  end

  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = 1'b0;

endmodule

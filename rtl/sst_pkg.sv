// Shared widths, field layouts and status codes of the SSTable lookup engine.
package sst_pkg;

  // STATUS CODES
  localparam logic [3:0] ST_FOUND         = 4'd0;
  localparam logic [3:0] ST_NOT_FOUND     = 4'd1;
  localparam logic [3:0] ST_BAD_COMMAND   = 4'd2;
  localparam logic [3:0] ST_CORRUPT_BLOCK = 4'd3;
  localparam logic [3:0] ST_BLOCK_ERROR   = 4'd4;
  localparam logic [3:0] ST_INDEX_LOADED  = 4'd5;
  localparam logic [3:0] ST_NOT_LOADED    = 4'd6;

  // OPCODES
  localparam logic [1:0] OP_LOOKUP     = 2'd0;
  localparam logic [1:0] OP_LOAD_INDEX = 2'd1;

  // BUFFER NUMBERS INSIDE A LANE
  localparam logic [1:0] BUF_FILTER = 2'd0;
  localparam logic [1:0] BUF_INDEX  = 2'd1;
  localparam logic [1:0] BUF_DATA0  = 2'd2;
  localparam logic [1:0] BUF_DATA1  = 2'd3;

  // destination of the top-level index block in a request id
  localparam logic [4:0] DEST_TOP_INDEX = 5'd31;

  localparam int TABLES = 8;

  typedef struct packed {
    logic [15:0]  tag;
    logic [2:0]   table_id;
    logic [4:0]   key_len;
    logic [127:0] key;
  } lookup_t;

  // partition handle as stored in the shared handle memory, less the separator length
  typedef struct packed {
    logic [21:0] filter_page;
    logic [21:0] index_page;
    logic [11:0] index_size_m1;
  } part_t;

  typedef struct packed {
    lookup_t lookup;
    part_t   part;
  } lane_cmd_t;

  typedef struct packed {
    logic        top_index;   // top-level index block: size counts 32-byte entries
    logic [2:0]  table_id;
    logic [11:0] size_m1;
    logic [39:0] offset;
  } fetch_req_t;

  // decoded command from the ingress register; a LOAD_INDEX carries the block offset in key[39:0]
  typedef struct packed {
    logic [1:0] opcode;
    logic       bad;
    lookup_t    lookup;
  } command_t;

  typedef struct packed {
    logic [8:0] base;
    logic [9:0] count;
  } table_desc_t;

  // sticky flag bits, also the AHB-Lite STICKY register layout
  localparam int STICKY_BITS         = 8;
  localparam int STICKY_CORRUPT      = 0;
  localparam int STICKY_BLOCK_ERROR  = 1;
  localparam int STICKY_BAD_COMMAND  = 2;
  localparam int STICKY_INDEX_ERROR  = 3;

endpackage

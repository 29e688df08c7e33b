// Shared sizes, field positions and the hash matrix of the join filter unit.
package jfu_pkg;

  // SIZING
  localparam int QUEUE_DEPTH = 6;          // request queue entries per sub-bank, 3 to 6
  localparam int LANES = 4;
  localparam int PARTS = 4;
  localparam int SUBS = 8;                 // sub-banks per partition
  localparam int WORDS = 256;              // words per sub-bank
  localparam int SLOTS = 16;               // packer group slots
  localparam int FIFO_ENTRIES = 256;       // output FIFO entries, 128 bits each
  localparam int CREDIT_LOOP = 6;          // cycles from a send to the next use of its credit

  // FIELD WIDTHS
  localparam int KEY_W = 64;
  localparam int ADDR_W = 13;              // {word[7:0], sub[2:0], part[1:0]}
  localparam int WORD_W = 8;
  localparam int SUB_W = 3;
  localparam int PART_W = 2;
  localparam int TAG_W = 10;               // {slot[3:0], bit[5:0]}
  localparam int HASH_W = 61;
  localparam int ROW_W = 32;
  localparam int CRD_W = $clog2(QUEUE_DEPTH + 1);

  // REQUEST OPERATIONS
  localparam logic [1:0] OP_SET = 2'd0;
  localparam logic [1:0] OP_TEST = 2'd1;

  // MODES
  localparam logic [1:0] MODE_BUILD = 2'd0;
  localparam logic [1:0] MODE_PROBE = 2'd1;
  localparam logic [1:0] MODE_MERGE = 2'd2;

  // CONFIGURATION OPCODES (lane 0 key bits 3:0)
  localparam logic [3:0] CFG_MODE = 4'd1;
  localparam logic [3:0] CFG_SEED = 4'd2;
  localparam logic [3:0] CFG_CLEAR = 4'd3;
  localparam logic [3:0] CFG_READBACK = 4'd4;

  // HASH MATRIX
  // Row j of the matrix is the (j+1)-th state of a xorshift64 generator
  // (shifts 13, 7, 17) started from 64'h9E3779B97F4A7C15. Hash bit j is the
  // parity of (key ^ seed) & row j.
  function automatic logic [63:0] hash_row(input int unsigned index);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15;
    for (int unsigned step = 0; step <= index; step++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
    end
    return state;
  endfunction

  // OUTPUT PATH
  localparam int OUT_CAPACITY = 256;       // words reserved at most between dispatch and the east port

endpackage

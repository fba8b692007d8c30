// ============================================================================
// mrl_pkg.sv  Shared sizes and word layouts
// ============================================================================

/* verilator lint_off UNUSEDPARAM */
// Every unit imports from this package, and none uses all of it.
package mrl_pkg;

  // Sizing
  localparam int WALK_CONTEXTS     = 16;
  localparam int CHANNELS          = 4;
  localparam int SLICES            = 8;
  localparam int SLICE_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS   = 28;
  localparam int SCAN_WIDTH        = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // Slice macros and lanes
  localparam int LIST_BANKS        = 4;
  localparam int TIMER_BANKS       = 4;
  localparam int SLICE_MACROS      = LIST_BANKS + TIMER_BANKS + 1;
  localparam int HEAD_MACRO        = SLICE_MACROS - 1;
  localparam int LANE_DEPTH        = 4;
  localparam int MAINT_WAIT_LIMIT  = 15;

  // Field widths
  localparam int GROUP_BITS        = 11;
  localparam int SLICE_GROUP_BITS  = 8;
  localparam int ID_BITS           = 12;
  localparam int TAG_BITS          = 7;
  localparam int LIFETIME_BITS     = 8;
  localparam int EPOCH_BITS        = 8;
  localparam int POINTER_BITS      = 10;
  localparam int ROW_BITS          = 8;
  localparam int RECORD_BITS       = 40;
  localparam int CHUNK_BITS        = 60;
  localparam int LIST_WORD_BITS    = 64;
  localparam int TIMER_WORD_BITS   = 32;
  localparam int HEAD_WORD_BITS    = 32;

  // List limits
  localparam int CHUNKS_PER_SLICE  = 1024;
  localparam int MAX_LIST_MEMBERS  = 256;
  localparam int MAX_LIST_CHUNKS   = 64;
  localparam int FREE_RESERVE      = 64;
  localparam int MAX_LIFETIME      = 127;

  // Record opcodes
  localparam logic [1:0] OPCODE_JOIN  = 2'd0;
  localparam logic [1:0] OPCODE_PRUNE = 2'd1;

  // Record word (rec_tdata)
  localparam int REC_GROUP_LSB     = 0;
  localparam int REC_ID_LSB        = 11;
  localparam int REC_LIFETIME_LSB  = 23;
  localparam int REC_OPCODE_LSB    = 31;
  localparam int REC_PROTOCOL_LSB  = 33;

  // Response chunk (rsp_data, lane_data)
  localparam int CHUNK_IDS_LSB     = 0;
  localparam int CHUNK_MASK_LSB    = 48;
  localparam int CHUNK_TAG_LSB     = 52;
  localparam int CHUNK_LAST_BIT    = 59;

  // Stored list word
  localparam int LIST_IDS_LSB      = 0;
  localparam int LIST_MASK_LSB     = 48;
  localparam int LIST_NEXT_LSB     = 52;
  localparam int LIST_END_BIT      = 62;

  // Head word
  localparam int HEAD_POINTER_LSB  = 0;
  localparam int HEAD_NONEMPTY_BIT = 10;
  localparam int HEAD_MEMBERS_LSB  = 11;
  localparam int HEAD_CHUNKS_LSB   = 20;

  typedef struct packed {
    logic                   last;
    logic [TAG_BITS-1:0]    tag;
    logic [3:0]             mask;
    logic [4*ID_BITS-1:0]   ids;
  } chunk_t;

  typedef struct packed {
    logic                    reserved;
    logic                    end_of_list;
    logic [POINTER_BITS-1:0] next;
    logic [3:0]              mask;
    logic [4*ID_BITS-1:0]    ids;
  } list_word_t;

  typedef struct packed {
    logic [4:0]              reserved;
    logic [6:0]              chunks;
    logic [8:0]              members;
    logic                    nonempty;
    logic [POINTER_BITS-1:0] pointer;
  } head_word_t;

endpackage
/* verilator lint_on UNUSEDPARAM */

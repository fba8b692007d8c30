// ============================================================================
// mrl_tb_pkg.sv  Testbench constants, words and walk records
// ============================================================================

package mrl_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] CSR_ID               = 12'h000;
  localparam logic [11:0] CSR_TICK_PERIOD      = 12'h004;
  localparam logic [11:0] CSR_STATUS           = 12'h008;
  localparam logic [11:0] CSR_INJECT_LO        = 12'h00C;
  localparam logic [11:0] CSR_INJECT_HI        = 12'h010;
  localparam logic [11:0] CSR_INJECT_CTRL      = 12'h014;
  localparam logic [11:0] CSR_RECORDS_ACCEPTED = 12'h020;
  localparam logic [11:0] CSR_REFUSED_OPCODE   = 12'h024;
  localparam logic [11:0] CSR_REFUSED_LIFETIME = 12'h028;
  localparam logic [11:0] CSR_JOINS_REFUSED    = 12'h02C;
  localparam logic [11:0] CSR_PRUNES_MISSED    = 12'h030;
  localparam logic [11:0] CSR_EXPIRY_PRUNES    = 12'h034;
  localparam logic [11:0] CSR_WALKS_COMPLETED  = 12'h038;
  localparam logic [11:0] CSR_TICKS_SKIPPED    = 12'h03C;
  localparam logic [11:0] CSR_SLICE_FREE       = 12'h040;
  localparam logic [11:0] CSR_SLICE_EPOCH      = 12'h060;

  localparam logic [31:0] ID_VALUE             = 32'h4D52_4C01;
  localparam int          TICK_PERIOD_RESET    = 850000;
  localparam int          TICK_PERIOD_MIN      = 1024;

  localparam int          STATUS_INIT_DONE     = 0;
  localparam int          STATUS_CORE_IN_RESET = 1;
  localparam int          STATUS_INJECT_BUSY   = 2;
  localparam int          STATUS_INJECT_LOST   = 3;

  localparam logic [1:0]  RESP_OKAY            = 2'd0;
  localparam logic [1:0]  RESP_SLVERR          = 2'd2;
  localparam logic [1:0]  RESP_NONE            = 2'd3;

  // ==========================================================================
  // Block sizes
  // ==========================================================================

  localparam int CHANNELS          = 4;
  localparam int SLICES            = 8;
  localparam int GROUPS            = 2048;
  localparam int GROUPS_PER_SLICE  = 256;
  localparam int TAGS              = 128;
  localparam int INIT_CYCLES       = 256;
  localparam int READY_AFTER_RESET = 300;
  localparam int REG_READY_AFTER   = 4;

  // A reset reaches every register of its domain this many edges after the
  // synchronizer samples the pin, so a port may still accept a transfer up to then.
  localparam int CORE_RESET_DEPTH  = 5;
  localparam int REG_RESET_DEPTH   = 3;
  localparam int CORE_RESET_MIN    = 8;
  localparam int REG_RESET_MIN     = 4;

  localparam int OPCODE_JOIN       = 0;
  localparam int OPCODE_PRUNE      = 1;

  // ==========================================================================
  // Words
  // ==========================================================================

  function automatic logic [39:0] record_word(int group, int member, int lifetime, int opcode,
                                              int protocol = 0);
    logic [39:0] word = '0;
    word[10:0]  = group[10:0];
    word[22:11] = member[11:0];
    word[30:23] = lifetime[7:0];
    word[32:31] = opcode[1:0];
    word[34:33] = protocol[1:0];
    return word;
  endfunction

  function automatic logic [39:0] join_word(int group, int member, int lifetime = 127);
    return record_word(group, member, lifetime, OPCODE_JOIN, member % 3);
  endfunction

  function automatic logic [39:0] prune_word(int group, int member);
    return record_word(group, member, 0, OPCODE_PRUNE, member % 3);
  endfunction

  function automatic int slice_of(int group);
    return group / GROUPS_PER_SLICE;
  endfunction

  // ==========================================================================
  // One walk from request to last chunk
  // ==========================================================================

  class walk_record;
    int     channel;
    int     tag;
    int     group;
    longint accepted;
    int     floor;
    longint first_valid;
    longint first_taken;
    longint completed;
    int     chunks;
    int     ids[$];
    bit     done;
    bit     ok;

    function new(int walk_channel, int walk_tag, int walk_group);
      channel     = walk_channel;
      tag         = walk_tag;
      group       = walk_group;
      accepted    = -1;
      floor       = 0;
      first_valid = -1;
      first_taken = -1;
      completed   = -1;
      chunks      = 0;
      done        = 0;
      ok          = 0;
    endfunction
  endclass

endpackage

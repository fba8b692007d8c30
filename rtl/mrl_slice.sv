// ============================================================================
// mrl_slice.sv  Slice of 256 groups with walk engine
// ============================================================================

module mrl_slice #(
  parameter int WALK_CONTEXTS = mrl_pkg::WALK_CONTEXTS
) (
  input  logic                                   clk,
  input  logic                                   core_rst,
  input  logic                                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched into the netlist after the floorplan.
  input  logic [mrl_pkg::SLICE_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [mrl_pkg::SLICE_SCAN_CHAINS-1:0]  scan_out,
  input  logic                                   rec_valid,
  output logic                                   rec_ready,
  input  logic [7:0]                             rec_group,
  input  logic [11:0]                            rec_id,
  input  logic [6:0]                             rec_lifetime,
  input  logic                                   rec_prune,
  input  logic                                   tick,
  output logic                                   init_done,
  output logic [10:0]                            free_chunks,
  output logic [7:0]                             epoch,
  output logic                                   evt_join_refused,
  output logic                                   evt_prune_missed,
  output logic                                   evt_expiry_pruned,
  output logic                                   evt_tick_skipped,
  output logic                                   evt_join_applied,
  output logic                                   evt_prune_applied,
  input  logic                                   req_valid,
  input  logic [1:0]                             req_channel,
  input  logic [7:0]                             req_group,
  input  logic [6:0]                             req_tag,
  output logic [3:0]                             walk_done,
  output logic [3:0]                             lane_valid,
  output logic [239:0]                           lane_data,
  input  logic [3:0]                             lane_ready
);

  import mrl_pkg::CHANNELS;
  import mrl_pkg::CHUNK_BITS;
  import mrl_pkg::HEAD_MACRO;
  import mrl_pkg::ID_BITS;
  import mrl_pkg::LIST_BANKS;
  import mrl_pkg::POINTER_BITS;
  import mrl_pkg::ROW_BITS;
  import mrl_pkg::SLICE_MACROS;
  import mrl_pkg::TIMER_BANKS;
  import mrl_pkg::chunk_t;
  import mrl_pkg::list_word_t;

  localparam int CONTEXT_BITS = $clog2(WALK_CONTEXTS);
  localparam int LANES        = CHANNELS;
  localparam int LIST_FRESH   = LIST_BANKS + 1;
  localparam int HEAD_FRESH   = LIST_BANKS;

  // ==========================================================================
  // Reset stage C and scan
  // ==========================================================================

  logic rst;

  always_ff @(posedge clk) begin
    rst <= core_rst;
  end

  assign scan_out = '0;

  // ==========================================================================
  // North boundary
  // ==========================================================================

  localparam int RECORD_FIELDS = 8 + 12 + 7 + 1;

  logic                     maint_rec_valid;
  logic                     maint_rec_ready;
  logic [RECORD_FIELDS-1:0] maint_rec_data;
  logic                     maint_tick;
  logic                     maint_init_done;
  logic [10:0]              maint_free_chunks;
  logic [7:0]               maint_epoch;
  logic [5:0]               maint_events;

  mrl_skid_buffer #(
    .WIDTH (RECORD_FIELDS)
  ) u_record_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (rec_valid),
    .in_ready  (rec_ready),
    .in_data   ({rec_group, rec_id, rec_lifetime, rec_prune}),
    .out_valid (maint_rec_valid),
    .out_ready (maint_rec_ready),
    .out_data  (maint_rec_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      maint_tick        <= 1'b0;
      init_done         <= 1'b0;
      evt_join_refused  <= 1'b0;
      evt_prune_missed  <= 1'b0;
      evt_expiry_pruned <= 1'b0;
      evt_tick_skipped  <= 1'b0;
      evt_join_applied  <= 1'b0;
      evt_prune_applied <= 1'b0;
    end else begin
      maint_tick        <= tick;
      init_done         <= maint_init_done;
      evt_join_refused  <= maint_events[0];
      evt_prune_missed  <= maint_events[1];
      evt_expiry_pruned <= maint_events[2];
      evt_tick_skipped  <= maint_events[3];
      evt_join_applied  <= maint_events[4];
      evt_prune_applied <= maint_events[5];
    end
  end

  // The free lists exist only once the initializer has linked them, so the
  // free count reads 0 until then.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_chunks <= '0;
      epoch       <= '0;
    end else begin
      free_chunks <= maint_init_done ? maint_free_chunks : '0;
      epoch       <= maint_epoch;
    end
  end

  // ==========================================================================
  // Macro ports and bank registers
  // ==========================================================================

  logic [SLICE_MACROS-1:0]                  ed_req;
  logic [SLICE_MACROS-1:0]                  ed_we;
  logic [SLICE_MACROS-1:0][ROW_BITS-1:0]    ed_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  // Timer and head macros take only the low 32 bits of the editor's data.
  logic [SLICE_MACROS-1:0][63:0]            ed_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICE_MACROS-1:0]                  ed_gnt;
  logic [SLICE_MACROS-1:0]                  sc_req;
  logic [SLICE_MACROS-1:0][ROW_BITS-1:0]    sc_addr;
  logic [SLICE_MACROS-1:0]                  sc_gnt;
  logic [SLICE_MACROS-1:0]                  ram_ce;
  logic [SLICE_MACROS-1:0]                  ram_we;
  logic [SLICE_MACROS-1:0][ROW_BITS-1:0]    ram_addr;
  logic [SLICE_MACROS-1:0]                  read_stage;
  logic [LIST_BANKS-1:0][63:0]              list_data;
  logic [TIMER_BANKS-1:0][31:0]             timer_data;
  logic [31:0]                              head_data;

  // A macro read in cycle N loads its bank register at the end of cycle N+1.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= '0;
    end else begin
      read_stage <= ram_ce & ~ram_we;
    end
  end

  // ==========================================================================
  // Maintenance unit
  // ==========================================================================

  logic [WALK_CONTEXTS-1:0]                 ctx_busy;
  logic [WALK_CONTEXTS-1:0][7:0]            ctx_group;
  logic [WALK_CONTEXTS-1:0]                 ctx_done;

  mrl_slice_maint #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_maint (
    .clk               (clk),
    .rst               (rst),
    .rec_valid         (maint_rec_valid),
    .rec_ready         (maint_rec_ready),
    .rec_group         (maint_rec_data[27:20]),
    .rec_id            (maint_rec_data[19:8]),
    .rec_lifetime      (maint_rec_data[7:1]),
    .rec_prune         (maint_rec_data[0]),
    .tick              (maint_tick),
    .init_done         (maint_init_done),
    .free_chunks       (maint_free_chunks),
    .epoch             (maint_epoch),
    .evt_join_refused  (maint_events[0]),
    .evt_prune_missed  (maint_events[1]),
    .evt_expiry_pruned (maint_events[2]),
    .evt_tick_skipped  (maint_events[3]),
    .evt_join_applied  (maint_events[4]),
    .evt_prune_applied (maint_events[5]),
    .ed_req            (ed_req),
    .ed_we             (ed_we),
    .ed_addr           (ed_addr),
    .ed_wdata          (ed_wdata),
    .ed_gnt            (ed_gnt),
    .sc_req            (sc_req),
    .sc_addr           (sc_addr),
    .sc_gnt            (sc_gnt),
    .list_rdata        (list_data),
    .timer_rdata       (timer_data),
    .head_rdata        (head_data),
    .ctx_busy          (ctx_busy),
    .ctx_group         (ctx_group),
    .ctx_done          (ctx_done)
  );

  // ==========================================================================
  // Request input and contexts
  // ==========================================================================

  logic                                     new_valid;
  logic [1:0]                               new_channel;
  logic [7:0]                               new_group;
  logic [6:0]                               new_tag;
  logic [WALK_CONTEXTS-1:0]                 allocate;
  logic [CONTEXT_BITS-1:0]                  new_context;

  mrl_slice_request #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_request (
    .clk         (clk),
    .rst         (rst),
    .req_valid   (req_valid),
    .req_channel (req_channel),
    .req_group   (req_group),
    .req_tag     (req_tag),
    .ctx_busy    (ctx_busy),
    .new_valid   (new_valid),
    .new_channel (new_channel),
    .new_group   (new_group),
    .new_tag     (new_tag),
    .allocate    (allocate)
  );

  always_comb begin
    new_context = '0;
    for (int k = 0; k < WALK_CONTEXTS; k++) begin
      new_context = new_context | (CONTEXT_BITS'(k) & {CONTEXT_BITS{allocate[k]}});
    end
  end

  logic [WALK_CONTEXTS-1:0]                   ctx_head_wait;
  logic [WALK_CONTEXTS-1:0]                   ctx_waiting;
  logic [WALK_CONTEXTS-1:0]                   ctx_null;
  logic [WALK_CONTEXTS-1:0][POINTER_BITS-1:0] ctx_pointer;
  logic [WALK_CONTEXTS-1:0][1:0]              ctx_channel;
  logic [WALK_CONTEXTS-1:0][6:0]              ctx_tag;
  logic [WALK_CONTEXTS-1:0]                   ctx_finish;

  // ==========================================================================
  // Head table
  // ==========================================================================

  logic [WALK_CONTEXTS-1:0] head_retry_gnt;
  logic                     head_new_gnt;
  logic                     head_walk_gnt;
  logic [CONTEXT_BITS-1:0]  head_grant_context;
  logic [LANES-1:0]         head_grant_lane;
  logic                     head_tag1_valid;
  logic [CONTEXT_BITS-1:0]  head_tag1_context;
  logic [LANES-1:0]         head_tag1_lane;
  logic                     head_tag2_valid;
  logic [CONTEXT_BITS-1:0]  head_tag2_context;
  logic [LANES-1:0]         head_tag2_lane;
  logic                     head_nonempty;
  logic [POINTER_BITS-1:0]  head_pointer;
  logic [31:0]              head_wdata;
  logic [31:0]              head_rdata_raw;
  logic                     head_bank_clk;

  // New requests go first, parked head reads in round robin after them.
  mrl_bank_arbiter #(
    .RETRY_CLIENTS (WALK_CONTEXTS),
    .FRESH_CLIENTS (1),
    .FRESH_FIRST   (1'b1),
    .DATA_BITS     (32)
  ) u_head_arbiter (
    .clk        (clk),
    .rst        (rst),
    .retry_req  (ctx_head_wait),
    .retry_addr (ctx_group),
    .retry_gnt  (head_retry_gnt),
    .fresh_req  (new_valid),
    .fresh_addr (new_group),
    .fresh_gnt  (head_new_gnt),
    .ed_req     (ed_req[HEAD_MACRO]),
    .ed_we      (ed_we[HEAD_MACRO]),
    .ed_addr    (ed_addr[HEAD_MACRO]),
    .ed_wdata   (ed_wdata[HEAD_MACRO][31:0]),
    .ed_gnt     (ed_gnt[HEAD_MACRO]),
    .sc_req     (sc_req[HEAD_MACRO]),
    .sc_addr    (sc_addr[HEAD_MACRO]),
    .sc_gnt     (sc_gnt[HEAD_MACRO]),
    .walk_gnt   (head_walk_gnt),
    .ram_ce     (ram_ce[HEAD_MACRO]),
    .ram_we     (ram_we[HEAD_MACRO]),
    .ram_addr   (ram_addr[HEAD_MACRO]),
    .ram_wdata  (head_wdata)
  );

  mrl_ram_256x32 u_head_ram (
    .clk   (clk),
    .ce    (ram_ce[HEAD_MACRO]),
    .we    (ram_we[HEAD_MACRO]),
    .addr  (ram_addr[HEAD_MACRO]),
    .wdata (head_wdata),
    .rdata (head_rdata_raw)
  );

  mrl_clock_gate u_head_bank_gate (
    .clk         (clk),
    .enable      (read_stage[HEAD_MACRO]),
    .test_enable (scan_en),
    .gated_clk   (head_bank_clk)
  );

  always_ff @(posedge head_bank_clk) begin
    head_data <= head_rdata_raw;
  end

  always_comb begin
    head_grant_context = head_new_gnt ? new_context : '0;
    head_grant_lane    = head_new_gnt ? LANES'(1) << new_channel : '0;
    for (int k = 0; k < WALK_CONTEXTS; k++) begin
      head_grant_context = head_grant_context | (CONTEXT_BITS'(k) & {CONTEXT_BITS{head_retry_gnt[k]}});
      head_grant_lane    = head_grant_lane | ((LANES'(1) << ctx_channel[k]) & {LANES{head_retry_gnt[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_tag1_valid <= 1'b0;
      head_tag2_valid <= 1'b0;
    end else begin
      head_tag1_valid <= head_walk_gnt;
      head_tag2_valid <= head_tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_tag1_context <= head_grant_context;
    head_tag1_lane    <= head_grant_lane;
    head_tag2_context <= head_tag1_context;
    head_tag2_lane    <= head_tag1_lane;
  end

  assign head_nonempty = head_data[mrl_pkg::HEAD_NONEMPTY_BIT];
  assign head_pointer  = head_data[mrl_pkg::HEAD_POINTER_LSB +: POINTER_BITS];

  // ==========================================================================
  // Lane preselection
  // ==========================================================================

  // Each lane offers at most one read a cycle: its parked candidate first, then
  // a returned head word, then a returned chunk. A returned read may go when
  // the candidate wins no bank, so a candidate that waits for a busy bank does
  // not idle another bank. The candidate grants come from registered state
  // through the retry arbitration alone, so the fresh pointer still passes
  // just the bank decode and the arbiter.
  logic [LIST_BANKS-1:0]                    list_tag2_valid;
  logic [LIST_BANKS-1:0]                    list_tag2_behind_head;
  logic [LIST_BANKS-1:0][CONTEXT_BITS-1:0]  list_tag2_context;
  logic [LIST_BANKS-1:0][LANES-1:0]         list_tag2_lane;
  list_word_t [LIST_BANKS-1:0]              list_word;
  logic [LIST_BANKS-1:0]                    list_end;
  logic [LIST_BANKS-1:0][POINTER_BITS-1:0]  list_next;

  logic [LANES-1:0]                         room;
  logic [LANES-1:0]                         cand_valid;
  logic [LANES-1:0][CONTEXT_BITS-1:0]       cand_context;
  logic [LANES-1:0]                         cand_null;
  logic [LANES-1:0][POINTER_BITS-1:0]       cand_pointer;
  logic [LANES-1:0]                         lane_open;
  logic [LANES-1:0]                         cand_served;
  logic [LANES-1:0]                         cand_go;
  logic [LANES-1:0]                         cand_read;
  logic [LANES-1:0]                         cand_null_go;
  logic                                     head_go;
  logic                                     head_want;
  logic                                     head_null;
  logic [LIST_BANKS-1:0]                    chunk_go;
  logic [LIST_BANKS-1:0]                    chunk_want;

  always_comb begin
    for (int bank = 0; bank < LIST_BANKS; bank++) begin
      list_word[bank] = list_word_t'(list_data[bank]);
      list_end[bank]  = list_word[bank].end_of_list;
      list_next[bank] = list_word[bank].next;
    end
  end

  assign cand_go      = cand_valid & room;
  assign cand_read    = cand_go & ~cand_null;
  assign cand_null_go = cand_go & cand_null;
  assign lane_open    = room & ~cand_served;
  assign head_go      = head_tag2_valid && ((head_tag2_lane & lane_open) != '0);
  assign head_want    = head_go && head_nonempty;
  assign head_null    = head_go && !head_nonempty;

  always_comb begin
    for (int bank = 0; bank < LIST_BANKS; bank++) begin
      chunk_go[bank] = list_tag2_valid[bank]
                    && ((list_tag2_lane[bank] & lane_open) != '0)
                    && !list_tag2_behind_head[bank];
    end
  end

  assign chunk_want = chunk_go & ~list_end;

  // ==========================================================================
  // List banks
  // ==========================================================================

  logic [LIST_BANKS-1:0][LANES-1:0]         list_retry_gnt;
  logic [LIST_BANKS-1:0][LIST_FRESH-1:0]    list_fresh_gnt;
  logic [LIST_BANKS-1:0]                    list_walk_gnt;
  logic [LIST_BANKS-1:0]                    list_tag1_valid;
  logic [LIST_BANKS-1:0][CONTEXT_BITS-1:0]  list_tag1_context;
  logic [LIST_BANKS-1:0][LANES-1:0]         list_tag1_lane;

  for (genvar bank = 0; bank < LIST_BANKS; bank++) begin : g_list
    logic [LANES-1:0]                       retry_req;
    logic [LANES-1:0][ROW_BITS-1:0]         retry_addr;
    logic [LIST_FRESH-1:0]                  fresh_req;
    logic [LIST_FRESH-1:0][ROW_BITS-1:0]    fresh_addr;
    logic [63:0]                            wdata;
    logic [63:0]                            rdata;
    logic [63:0]                            bank_register;
    logic                                   bank_clk;
    logic [CONTEXT_BITS-1:0]                grant_context;
    logic [LANES-1:0]                       grant_lane;

    // Bank decode
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        retry_req[lane]  = cand_read[lane] && (cand_pointer[lane][9:8] == 2'(bank));
        retry_addr[lane] = cand_pointer[lane][7:0];
      end
      for (int source = 0; source < LIST_BANKS; source++) begin
        fresh_req[source]  = chunk_want[source] && (list_next[source][9:8] == 2'(bank));
        fresh_addr[source] = list_next[source][7:0];
      end
      fresh_req[HEAD_FRESH]  = head_want && (head_pointer[9:8] == 2'(bank));
      fresh_addr[HEAD_FRESH] = head_pointer[7:0];
    end

    mrl_bank_arbiter #(
      .RETRY_CLIENTS (LANES),
      .FRESH_CLIENTS (LIST_FRESH),
      .FRESH_FIRST   (1'b0),
      .DATA_BITS     (64)
    ) u_arbiter (
      .clk        (clk),
      .rst        (rst),
      .retry_req  (retry_req),
      .retry_addr (retry_addr),
      .retry_gnt  (list_retry_gnt[bank]),
      .fresh_req  (fresh_req),
      .fresh_addr (fresh_addr),
      .fresh_gnt  (list_fresh_gnt[bank]),
      .ed_req     (ed_req[bank]),
      .ed_we      (ed_we[bank]),
      .ed_addr    (ed_addr[bank]),
      .ed_wdata   (ed_wdata[bank]),
      .ed_gnt     (ed_gnt[bank]),
      .sc_req     (sc_req[bank]),
      .sc_addr    (sc_addr[bank]),
      .sc_gnt     (sc_gnt[bank]),
      .walk_gnt   (list_walk_gnt[bank]),
      .ram_ce     (ram_ce[bank]),
      .ram_we     (ram_we[bank]),
      .ram_addr   (ram_addr[bank]),
      .ram_wdata  (wdata)
    );

    mrl_ram_256x64 u_ram (
      .clk   (clk),
      .ce    (ram_ce[bank]),
      .we    (ram_we[bank]),
      .addr  (ram_addr[bank]),
      .wdata (wdata),
      .rdata (rdata)
    );

    mrl_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (read_stage[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_register <= rdata;
    end

    assign list_data[bank] = bank_register;

    // Read tag
    always_comb begin
      grant_context = '0;
      grant_lane    = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        grant_context = grant_context | (cand_context[lane] & {CONTEXT_BITS{list_retry_gnt[bank][lane]}});
        grant_lane[lane] = grant_lane[lane] | list_retry_gnt[bank][lane];
      end
      for (int source = 0; source < LIST_BANKS; source++) begin
        grant_context = grant_context | (list_tag2_context[source] & {CONTEXT_BITS{list_fresh_gnt[bank][source]}});
        grant_lane    = grant_lane | (list_tag2_lane[source] & {LANES{list_fresh_gnt[bank][source]}});
      end
      grant_context = grant_context | (head_tag2_context & {CONTEXT_BITS{list_fresh_gnt[bank][HEAD_FRESH]}});
      grant_lane    = grant_lane | (head_tag2_lane & {LANES{list_fresh_gnt[bank][HEAD_FRESH]}});
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        list_tag1_valid[bank] <= 1'b0;
        list_tag2_valid[bank] <= 1'b0;
      end else begin
        list_tag1_valid[bank] <= list_walk_gnt[bank];
        list_tag2_valid[bank] <= list_tag1_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      list_tag1_context[bank]     <= grant_context;
      list_tag1_lane[bank]        <= grant_lane;
      list_tag2_context[bank]     <= list_tag1_context[bank];
      list_tag2_lane[bank]        <= list_tag1_lane[bank];
      list_tag2_behind_head[bank] <= head_tag1_valid && ((head_tag1_lane & list_tag1_lane[bank]) != '0);
    end
  end

  // ==========================================================================
  // Timer banks
  // ==========================================================================

  for (genvar bank = 0; bank < TIMER_BANKS; bank++) begin : g_timer
    localparam int MACRO = LIST_BANKS + bank;

    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [31:0] bank_register;
    logic        bank_clk;

    /* verilator lint_off PINCONNECTEMPTY */
    // Walks never read the timers, so the walk ports stay idle.
    mrl_bank_arbiter #(
      .RETRY_CLIENTS (1),
      .FRESH_CLIENTS (1),
      .FRESH_FIRST   (1'b0),
      .DATA_BITS     (32)
    ) u_arbiter (
      .clk        (clk),
      .rst        (rst),
      .retry_req  (1'b0),
      .retry_addr ('0),
      .retry_gnt  (),
      .fresh_req  (1'b0),
      .fresh_addr ('0),
      .fresh_gnt  (),
      .ed_req     (ed_req[MACRO]),
      .ed_we      (ed_we[MACRO]),
      .ed_addr    (ed_addr[MACRO]),
      .ed_wdata   (ed_wdata[MACRO][31:0]),
      .ed_gnt     (ed_gnt[MACRO]),
      .sc_req     (sc_req[MACRO]),
      .sc_addr    (sc_addr[MACRO]),
      .sc_gnt     (sc_gnt[MACRO]),
      .walk_gnt   (),
      .ram_ce     (ram_ce[MACRO]),
      .ram_we     (ram_we[MACRO]),
      .ram_addr   (ram_addr[MACRO]),
      .ram_wdata  (wdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    mrl_ram_256x32 u_ram (
      .clk   (clk),
      .ce    (ram_ce[MACRO]),
      .we    (ram_we[MACRO]),
      .addr  (ram_addr[MACRO]),
      .wdata (wdata),
      .rdata (rdata)
    );

    mrl_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (read_stage[MACRO]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_register <= rdata;
    end

    assign timer_data[bank] = bank_register;
  end

  // ==========================================================================
  // Grants back to the walks
  // ==========================================================================

  logic [LIST_BANKS-1:0] chunk_issued;
  logic                  head_issued;
  logic [LANES-1:0]      reserve;

  always_comb begin
    cand_served  = cand_null_go;
    chunk_issued = '0;
    head_issued  = head_null;
    for (int bank = 0; bank < LIST_BANKS; bank++) begin
      cand_served  = cand_served | list_retry_gnt[bank];
      chunk_issued = chunk_issued | list_fresh_gnt[bank][LIST_BANKS-1:0];
      head_issued  = head_issued | list_fresh_gnt[bank][HEAD_FRESH];
    end
  end

  logic [LANES-1:0][LIST_BANKS+1:0] lane_grants;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_grants[lane][LIST_BANKS]     = cand_served[lane];
      lane_grants[lane][LIST_BANKS + 1] = head_issued && head_tag2_lane[lane];
      for (int bank = 0; bank < LIST_BANKS; bank++) begin
        lane_grants[lane][bank] = chunk_issued[bank] && list_tag2_lane[bank][lane];
      end
      reserve[lane] = lane_grants[lane] != '0;
    end
  end

  // The state before the first reset is arbitrary, so checks start once
  // the reset has reached this unit
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    lane_single_grant: assert property (@(posedge clk) disable iff (rst || !checks_armed) $onehot0(lane_grants[lane]))
      else $error("two reads granted to lane %0d in one cycle", lane);
  end

  // ==========================================================================
  // Empty groups
  // ==========================================================================

  // An empty group takes a lane slot without a macro read. Its answer follows
  // the same two stages as a bank read, so it reaches the lane in order.
  logic [LANES-1:0]                    null1_valid;
  logic [LANES-1:0][CONTEXT_BITS-1:0]  null1_context;
  logic [LANES-1:0]                    null2_valid;
  logic [LANES-1:0][CONTEXT_BITS-1:0]  null2_context;
  logic [LANES-1:0]                    null_grant;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      null_grant[lane] = cand_null_go[lane] || (head_null && head_tag2_lane[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      null1_valid <= '0;
      null2_valid <= '0;
    end else begin
      null1_valid <= null_grant;
      null2_valid <= null1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      null1_context[lane] <= cand_null_go[lane] ? cand_context[lane] : head_tag2_context;
    end
    null2_context <= null1_context;
  end

  // ==========================================================================
  // Walk contexts
  // ==========================================================================

  for (genvar k = 0; k < WALK_CONTEXTS; k++) begin : g_context
    logic [LIST_BANKS-1:0] chunk_source;
    logic                  null_return;
    logic                  wait_issued;

    always_comb begin
      for (int bank = 0; bank < LIST_BANKS; bank++) begin
        chunk_source[bank] = list_tag2_valid[bank] && (list_tag2_context[bank] == CONTEXT_BITS'(k));
      end
      null_return = 1'b0;
      wait_issued = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        null_return = null_return || (null2_valid[lane] && (null2_context[lane] == CONTEXT_BITS'(k)));
        wait_issued = wait_issued || (cand_served[lane] && (cand_context[lane] == CONTEXT_BITS'(k)));
      end
    end

    mrl_walk_context u_context (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .allocate           (allocate[k]),
      .alloc_channel      (new_channel),
      .alloc_group        (new_group),
      .alloc_tag          (new_tag),
      .alloc_head_granted (head_new_gnt),
      .head_retry_granted (head_retry_gnt[k]),
      .head_return        (head_tag2_valid && (head_tag2_context == CONTEXT_BITS'(k))),
      .head_nonempty      (head_nonempty),
      .head_pointer       (head_pointer),
      .head_issued        (head_issued),
      .chunk_source       (chunk_source),
      .list_end           (list_end),
      .list_next          (list_next),
      .chunk_issued       ((chunk_source & chunk_issued) != '0),
      .null_return        (null_return),
      .wait_issued        (wait_issued),
      .busy               (ctx_busy[k]),
      .head_wait          (ctx_head_wait[k]),
      .waiting            (ctx_waiting[k]),
      .null_wait          (ctx_null[k]),
      .pointer            (ctx_pointer[k]),
      .channel            (ctx_channel[k]),
      .group              (ctx_group[k]),
      .tag                (ctx_tag[k]),
      .finish             (ctx_finish[k])
    );
  end

  // ==========================================================================
  // Response lanes
  // ==========================================================================

  logic [LANES-1:0] lane_finish;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [WALK_CONTEXTS-1:0] waiting;
    logic [LIST_BANKS-1:0]    arrive;
    logic                     arrive_valid;
    logic [CONTEXT_BITS-1:0]  arrive_context;
    chunk_t                   arrive_chunk;
    logic [LIST_BANKS-1:0]    chunk_blocked;
    logic                     head_blocked;
    logic                     blocked_valid;
    logic [CONTEXT_BITS-1:0]  blocked_context;
    logic                     blocked_null;
    logic [POINTER_BITS-1:0]  blocked_pointer;

    always_comb begin
      for (int k = 0; k < WALK_CONTEXTS; k++) begin
        waiting[k] = ctx_waiting[k] && (ctx_channel[k] == 2'(lane));
      end
    end

    // A returned read that finds its lane taken is offered to the lane's
    // candidate register at once, so that it retries one cycle later and
    // alternates with the walk that took the lane. A retry two cycles later
    // keeps both walks in step and they meet again at every chunk. The
    // condition uses the candidate grants and no fresh grant.
    always_comb begin
      for (int bank = 0; bank < LIST_BANKS; bank++) begin
        chunk_blocked[bank] = list_tag2_valid[bank] && list_tag2_lane[bank][lane] && !list_end[bank]
                           && (!lane_open[lane] || list_tag2_behind_head[bank]);
      end
      head_blocked    = head_tag2_valid && head_tag2_lane[lane] && !lane_open[lane];
      blocked_valid   = (chunk_blocked != '0) || head_blocked;
      blocked_context = (chunk_blocked != '0) ? '0 : head_tag2_context;
      blocked_null    = (chunk_blocked == '0) && !head_nonempty;
      blocked_pointer = (chunk_blocked != '0) ? '0 : head_pointer;
      for (int bank = 0; bank < LIST_BANKS; bank++) begin
        blocked_context = blocked_context | (list_tag2_context[bank] & {CONTEXT_BITS{chunk_blocked[bank]}});
        blocked_pointer = blocked_pointer | (list_next[bank] & {POINTER_BITS{chunk_blocked[bank]}});
      end
    end

    // Arriving chunk
    always_comb begin
      for (int bank = 0; bank < LIST_BANKS; bank++) begin
        arrive[bank] = list_tag2_valid[bank] && list_tag2_lane[bank][lane];
      end
      arrive_valid   = (arrive != '0) || null2_valid[lane];
      arrive_context = null2_valid[lane] ? null2_context[lane] : '0;
      arrive_chunk   = '0;
      arrive_chunk.last = null2_valid[lane];
      for (int bank = 0; bank < LIST_BANKS; bank++) begin
        arrive_context    = arrive_context | (list_tag2_context[bank] & {CONTEXT_BITS{arrive[bank]}});
        arrive_chunk.last = arrive_chunk.last | (arrive[bank] && list_end[bank]);
        arrive_chunk.mask = arrive_chunk.mask | (list_word[bank].mask & {4{arrive[bank]}});
        arrive_chunk.ids  = arrive_chunk.ids | (list_word[bank].ids & {4*ID_BITS{arrive[bank]}});
      end
      arrive_chunk.tag = ctx_tag[arrive_context];
    end

    assign lane_finish[lane] = arrive_valid && arrive_chunk.last;

    mrl_response_lane #(
      .WALK_CONTEXTS (WALK_CONTEXTS)
    ) u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .ctx_waiting       (waiting),
      .ctx_null          (ctx_null),
      .ctx_pointer       (ctx_pointer),
      .candidate_served  (cand_served[lane]),
      .candidate_valid   (cand_valid[lane]),
      .candidate_context (cand_context[lane]),
      .candidate_null    (cand_null[lane]),
      .candidate_pointer (cand_pointer[lane]),
      .blocked_valid     (blocked_valid),
      .blocked_context   (blocked_context),
      .blocked_null      (blocked_null),
      .blocked_pointer   (blocked_pointer),
      .reserve           (reserve[lane]),
      .room              (room[lane]),
      .write_valid       (arrive_valid),
      .write_data        (arrive_chunk),
      .lane_ready        (lane_ready[lane]),
      .lane_valid        (lane_valid[lane]),
      .lane_data         (lane_data[CHUNK_BITS*lane +: CHUNK_BITS])
    );
  end

  // ==========================================================================
  // Completion pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_done <= '0;
      ctx_done  <= '0;
    end else begin
      walk_done <= lane_finish;
      ctx_done  <= ctx_finish;
    end
  end

endmodule

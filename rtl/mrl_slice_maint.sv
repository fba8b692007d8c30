// ============================================================================
// mrl_slice_maint.sv  Slice maintenance: editor, scanner, free lists
// ============================================================================

module mrl_slice_maint #(
  parameter int WALK_CONTEXTS = mrl_pkg::WALK_CONTEXTS
) (
  input  logic                          clk,
  input  logic                          rst,

  // Editor and initializer memory ports
  output logic [8:0]                    ed_req,
  output logic [8:0]                    ed_we,
  output logic [8:0][7:0]               ed_addr,
  output logic [8:0][63:0]              ed_wdata,
  input  logic [8:0]                    ed_gnt,

  // Scanner memory ports
  output logic [8:0]                    sc_req,
  output logic [8:0][7:0]               sc_addr,
  input  logic [8:0]                    sc_gnt,

  // Bank registers
  input  logic [3:0][63:0]              list_rdata,
  input  logic [3:0][31:0]              timer_rdata,
  // Head word bits [31:27] are reserved and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   head_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // Walk contexts
  input  logic [WALK_CONTEXTS-1:0]      ctx_busy,
  input  logic [WALK_CONTEXTS-1:0][7:0] ctx_group,
  input  logic [WALK_CONTEXTS-1:0]      ctx_done,

  // Records
  input  logic                          rec_valid,
  output logic                          rec_ready,
  input  logic [7:0]                    rec_group,
  input  logic [11:0]                   rec_id,
  input  logic [6:0]                    rec_lifetime,
  input  logic                          rec_prune,

  input  logic                          tick,

  // Status and events
  output logic [7:0]                    epoch,
  output logic                          init_done,
  output logic [10:0]                   free_chunks,
  output logic                          evt_join_refused,
  output logic                          evt_prune_missed,
  output logic                          evt_expiry_pruned,
  output logic                          evt_tick_skipped,
  output logic                          evt_join_applied,
  output logic                          evt_prune_applied
);

  localparam int MASK_BITS = WALK_CONTEXTS + 1;

  // ==========================================================================
  // Initializer
  // ==========================================================================

  logic [4:0] init_request;
  logic [4:0] init_grant;
  logic [7:0] init_row;
  logic [7:0] init_next_row;
  logic       init_last_row;

  assign init_grant = {ed_gnt[8], ed_gnt[3:0]};

  mrl_slice_init u_init (
    .clk      (clk),
    .rst      (rst),
    .grant    (init_grant),
    .request  (init_request),
    .row      (init_row),
    .next_row (init_next_row),
    .last_row (init_last_row),
    .done     (init_done)
  );

  // ==========================================================================
  // Editor port selection
  // ==========================================================================

  logic [8:0]       editor_req;
  logic [8:0]       editor_we;
  logic [8:0][7:0]  editor_addr;
  logic [8:0][63:0] editor_wdata;
  logic [8:0]       editor_gnt;
  logic [8:0]       init_req_port;
  logic [8:0][63:0] init_wdata;

  // Each list bank links its rows into its own free list, and every head
  // word is written empty.
  assign init_req_port = {init_request[4], 4'b0000, init_request[3:0]};

  for (genvar m = 0; m < 9; m++) begin : g_init_data
    if (m < 4) begin : g_list
      assign init_wdata[m] = {1'b0, init_last_row, 2'(m), init_next_row, 52'd0};
    end else begin : g_other
      assign init_wdata[m] = 64'd0;
    end
  end

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      ed_addr[m] = init_done ? editor_addr[m] : init_row;
    end
  end

  assign ed_req     = init_done ? editor_req   : init_req_port;
  assign ed_we      = init_done ? editor_we    : init_req_port;
  assign ed_wdata   = init_done ? editor_wdata : init_wdata;
  assign editor_gnt = init_done ? ed_gnt       : 9'd0;

  // ==========================================================================
  // Free lists
  // ==========================================================================

  logic            free_pop;
  logic [1:0]      free_pop_bank;
  logic [7:0]      free_pop_next_row;
  logic            free_push;
  logic [1:0]      free_push_bank;
  logic [7:0]      free_push_row;
  logic [3:0][7:0] free_head_row;
  logic [3:0]      free_nonempty;
  logic [10:0]     free_total;
  logic [1:0]      fullest_bank;

  mrl_free_lists u_free_lists (
    .clk          (clk),
    .rst          (rst),
    .pop          (free_pop),
    .pop_bank     (free_pop_bank),
    .pop_next_row (free_pop_next_row),
    .push         (free_push),
    .push_bank    (free_push_bank),
    .push_row     (free_push_row),
    .head_row     (free_head_row),
    .nonempty     (free_nonempty),
    .total        (free_total),
    .fullest_bank (fullest_bank)
  );

  assign free_chunks = free_total;

  // ==========================================================================
  // Retire queue
  // ==========================================================================

  logic                 retire_push;
  logic [9:0]           retire_start;
  logic [6:0]           retire_length;
  logic [7:0]           edit_group;
  logic [MASK_BITS-1:0] retire_mask;
  logic [MASK_BITS-1:0] retire_clear;
  logic                 retire_advance;
  logic [2:0]           retire_advance_index;
  logic [9:0]           retire_advance_start;
  logic                 retire_ready_valid;
  logic [2:0]           retire_ready_index;
  logic [9:0]           retire_ready_start;
  logic [6:0]           retire_ready_length;
  logic                 retire_empty;
  logic                 retire_full;
  logic                 scan_active;
  logic [7:0]           scan_group;
  logic                 scan_release;

  // Snapshot of the walks on the edited group
  for (genvar c = 0; c < WALK_CONTEXTS; c++) begin : g_snapshot
    assign retire_mask[c] = ctx_busy[c] && (ctx_group[c] == edit_group);
  end

  assign retire_mask[WALK_CONTEXTS]  = scan_active && (scan_group == edit_group);
  assign retire_clear                = {scan_release, ctx_done};

  mrl_retire_queue #(
    .MASK_BITS (MASK_BITS),
    .ENTRIES   (8)
  ) u_retire_queue (
    .clk           (clk),
    .rst           (rst),
    .push          (retire_push),
    .push_start    (retire_start),
    .push_length   (retire_length),
    .push_mask     (retire_mask),
    .clear         (retire_clear),
    .advance       (retire_advance),
    .advance_index (retire_advance_index),
    .advance_start (retire_advance_start),
    .ready_valid   (retire_ready_valid),
    .ready_index   (retire_ready_index),
    .ready_start   (retire_ready_start),
    .ready_length  (retire_ready_length),
    .empty         (retire_empty),
    .full          (retire_full)
  );

  // ==========================================================================
  // Prune queue
  // ==========================================================================

  logic        prune_push;
  logic [7:0]  prune_push_group;
  logic [11:0] prune_push_id;
  logic        prune_pop;
  logic [19:0] prune_head;
  logic        prune_empty;
  logic        prune_full;
  // The queue depth is not needed by the maintenance logic.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  prune_count;
  /* verilator lint_on UNUSEDSIGNAL */

  mrl_fifo #(
    .WIDTH (20),
    .DEPTH (4)
  ) u_prune_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (prune_push),
    .push_data ({prune_push_group, prune_push_id}),
    .pop       (prune_pop),
    .head_data (prune_head),
    .empty     (prune_empty),
    .full      (prune_full),
    .count     (prune_count)
  );

  // ==========================================================================
  // Editor
  // ==========================================================================

  logic editor_expiry_busy;

  mrl_editor u_editor (
    .clk                  (clk),
    .rst                  (rst),
    .init_done            (init_done),
    .rec_valid            (rec_valid),
    .rec_ready            (rec_ready),
    .rec_group            (rec_group),
    .rec_id               (rec_id),
    .rec_lifetime         (rec_lifetime),
    .rec_prune            (rec_prune),
    .prune_valid          (!prune_empty),
    .prune_group          (prune_head[19:12]),
    .prune_id             (prune_head[11:0]),
    .prune_pop            (prune_pop),
    .ed_req               (editor_req),
    .ed_we                (editor_we),
    .ed_addr              (editor_addr),
    .ed_wdata             (editor_wdata),
    .ed_gnt               (editor_gnt),
    .list_rdata           (list_rdata),
    .timer_rdata          (timer_rdata),
    .head_rdata           (head_rdata[26:0]),
    .free_pop             (free_pop),
    .free_pop_bank        (free_pop_bank),
    .free_pop_next_row    (free_pop_next_row),
    .free_push            (free_push),
    .free_push_bank       (free_push_bank),
    .free_push_row        (free_push_row),
    .free_head_row        (free_head_row),
    .free_nonempty        (free_nonempty),
    .free_total           (free_total),
    .fullest_bank         (fullest_bank),
    .retire_push          (retire_push),
    .retire_start         (retire_start),
    .retire_length        (retire_length),
    .edit_group           (edit_group),
    .retire_advance       (retire_advance),
    .retire_advance_index (retire_advance_index),
    .retire_advance_start (retire_advance_start),
    .retire_ready_valid   (retire_ready_valid),
    .retire_ready_index   (retire_ready_index),
    .retire_ready_start   (retire_ready_start),
    .retire_ready_length  (retire_ready_length),
    .retire_empty         (retire_empty),
    .retire_full          (retire_full),
    .epoch                (epoch),
    .expiry_busy          (editor_expiry_busy),
    .evt_join_refused     (evt_join_refused),
    .evt_prune_missed     (evt_prune_missed),
    .evt_expiry_pruned    (evt_expiry_pruned),
    .evt_join_applied     (evt_join_applied),
    .evt_prune_applied    (evt_prune_applied)
  );

  // ==========================================================================
  // Scanner
  // ==========================================================================

  mrl_scanner u_scanner (
    .clk                (clk),
    .rst                (rst),
    .init_done          (init_done),
    .tick               (tick),
    .editor_expiry_busy (editor_expiry_busy),
    .sc_req             (sc_req),
    .sc_addr            (sc_addr),
    .sc_gnt             (sc_gnt),
    .list_rdata         (list_rdata),
    .timer_rdata        (timer_rdata),
    .head_rdata         (head_rdata[10:0]),
    .prune_push         (prune_push),
    .prune_group        (prune_push_group),
    .prune_id           (prune_push_id),
    .prune_queue_full   (prune_full),
    .prune_queue_empty  (prune_empty),
    .scan_active        (scan_active),
    .scan_group         (scan_group),
    .scan_release       (scan_release),
    .epoch              (epoch),
    .evt_tick_skipped   (evt_tick_skipped)
  );

endmodule

// ============================================================================
// mrl_slice_maint_shim.sv  Binds the maintenance stub in slice tests
// ============================================================================

module mrl_slice_maint #(
  parameter int WALK_CONTEXTS = mrl_pkg::WALK_CONTEXTS
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              rec_valid,
  output logic                              rec_ready,
  input  logic [7:0]                        rec_group,
  input  logic [11:0]                       rec_id,
  input  logic [6:0]                        rec_lifetime,
  input  logic                              rec_prune,
  input  logic                              tick,
  output logic                              init_done,
  output logic [10:0]                       free_chunks,
  output logic [7:0]                        epoch,
  output logic                              evt_join_refused,
  output logic                              evt_prune_missed,
  output logic                              evt_expiry_pruned,
  output logic                              evt_tick_skipped,
  output logic                              evt_join_applied,
  output logic                              evt_prune_applied,
  output logic [8:0]                        ed_req,
  output logic [8:0]                        ed_we,
  output logic [8:0][7:0]                   ed_addr,
  output logic [8:0][63:0]                  ed_wdata,
  input  logic [8:0]                        ed_gnt,
  output logic [8:0]                        sc_req,
  output logic [8:0][7:0]                   sc_addr,
  input  logic [8:0]                        sc_gnt,
  input  logic [3:0][63:0]                  list_rdata,
  input  logic [3:0][31:0]                  timer_rdata,
  input  logic [31:0]                       head_rdata,
  input  logic [WALK_CONTEXTS-1:0]          ctx_busy,
  input  logic [WALK_CONTEXTS-1:0][7:0]     ctx_group,
  input  logic [WALK_CONTEXTS-1:0]          ctx_done
);

  mrl_slice_maint_stub #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_stub (
    .*
  );

endmodule

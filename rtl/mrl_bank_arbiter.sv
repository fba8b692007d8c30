// ============================================================================
// mrl_bank_arbiter.sv  Access arbiter for one slice macro
// ============================================================================

module mrl_bank_arbiter #(
  parameter int RETRY_CLIENTS = 4,
  parameter int FRESH_CLIENTS = 5,
  parameter bit FRESH_FIRST   = 1'b0,
  parameter int DATA_BITS     = 64
) (
  input  logic                                              clk,
  input  logic                                              rst,
  input  logic [RETRY_CLIENTS-1:0]                          retry_req,
  input  logic [RETRY_CLIENTS-1:0][mrl_pkg::ROW_BITS-1:0]   retry_addr,
  output logic [RETRY_CLIENTS-1:0]                          retry_gnt,
  input  logic [FRESH_CLIENTS-1:0]                          fresh_req,
  input  logic [FRESH_CLIENTS-1:0][mrl_pkg::ROW_BITS-1:0]   fresh_addr,
  output logic [FRESH_CLIENTS-1:0]                          fresh_gnt,
  input  logic                                              ed_req,
  input  logic                                              ed_we,
  input  logic [mrl_pkg::ROW_BITS-1:0]                      ed_addr,
  input  logic [DATA_BITS-1:0]                              ed_wdata,
  output logic                                              ed_gnt,
  input  logic                                              sc_req,
  input  logic [mrl_pkg::ROW_BITS-1:0]                      sc_addr,
  output logic                                              sc_gnt,
  output logic                                              walk_gnt,
  output logic                                              ram_ce,
  output logic                                              ram_we,
  output logic [mrl_pkg::ROW_BITS-1:0]                      ram_addr,
  output logic [DATA_BITS-1:0]                              ram_wdata
);

  import mrl_pkg::MAINT_WAIT_LIMIT;
  import mrl_pkg::ROW_BITS;

  localparam int WAIT_BITS  = $clog2(MAINT_WAIT_LIMIT + 2);

  // ==========================================================================
  // Maintenance wait counters
  // ==========================================================================

  // The scanner can wait one cycle past the limit when the editor is served
  // first, so the counters hold one more than the limit. The urgent flags are
  // registered, which keeps the maintenance requests off the walk grants.
  logic [WAIT_BITS-1:0] ed_wait;
  logic [WAIT_BITS-1:0] sc_wait;
  logic [WAIT_BITS-1:0] ed_wait_next;
  logic [WAIT_BITS-1:0] sc_wait_next;
  logic                 ed_overdue;
  logic                 sc_overdue;
  logic                 ed_urgent;
  logic                 sc_urgent;
  logic                 walk_blocked;

  assign ed_wait_next = (ed_req && !ed_gnt) ? ed_wait + 1'b1 : '0;
  assign sc_wait_next = (sc_req && !sc_gnt) ? sc_wait + 1'b1 : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ed_wait    <= '0;
      sc_wait    <= '0;
      ed_overdue <= 1'b0;
      sc_overdue <= 1'b0;
    end else begin
      ed_wait    <= ed_wait_next;
      sc_wait    <= sc_wait_next;
      ed_overdue <= ed_wait_next >= WAIT_BITS'(MAINT_WAIT_LIMIT);
      sc_overdue <= sc_wait_next >= WAIT_BITS'(MAINT_WAIT_LIMIT);
    end
  end

  assign ed_urgent    = ed_req && ed_overdue;
  assign sc_urgent    = sc_req && sc_overdue;
  assign walk_blocked = ed_overdue || sc_overdue;

  // ==========================================================================
  // Walk clients
  // ==========================================================================

  logic [RETRY_CLIENTS-1:0] retry_later;
  logic [RETRY_CLIENTS-1:0] retry_above;
  logic [RETRY_CLIENTS-1:0] retry_above_pick;
  logic [RETRY_CLIENTS-1:0] retry_first_pick;
  logic [RETRY_CLIENTS-1:0] retry_pick;
  logic [RETRY_CLIENTS-1:0] retry_later_next;
  logic [ROW_BITS-1:0]      retry_row;
  logic                     retry_any;
  logic [FRESH_CLIENTS-1:0] fresh_pick;
  logic [ROW_BITS-1:0]      fresh_row;
  logic                     fresh_any;
  logic                     walk_any;

  // Retry clients in round robin, from the client after the last one served
  assign retry_any   = retry_req != '0;
  assign retry_above = retry_req & retry_later;

  always_comb begin
    for (int k = 0; k < RETRY_CLIENTS; k++) begin
      retry_above_pick[k] = retry_above[k];
      retry_first_pick[k] = retry_req[k];
      retry_later_next[k] = 1'b0;
      for (int lower = 0; lower < k; lower++) begin
        retry_above_pick[k] = retry_above_pick[k] && !retry_above[lower];
        retry_first_pick[k] = retry_first_pick[k] && !retry_req[lower];
        retry_later_next[k] = retry_later_next[k] || retry_pick[lower];
      end
    end
  end

  assign retry_pick = (retry_above != '0) ? retry_above_pick : retry_first_pick;

  // Fresh clients by index
  assign fresh_any = fresh_req != '0;

  always_comb begin
    for (int k = 0; k < FRESH_CLIENTS; k++) begin
      fresh_pick[k] = fresh_req[k];
      for (int lower = 0; lower < k; lower++) begin
        fresh_pick[k] = fresh_pick[k] && !fresh_req[lower];
      end
    end
  end

  always_comb begin
    retry_row = '0;
    for (int k = 0; k < RETRY_CLIENTS; k++) begin
      retry_row = retry_row | (retry_addr[k] & {ROW_BITS{retry_pick[k]}});
    end
  end

  always_comb begin
    fresh_row = '0;
    for (int k = 0; k < FRESH_CLIENTS; k++) begin
      fresh_row = fresh_row | (fresh_addr[k] & {ROW_BITS{fresh_pick[k]}});
    end
  end

  assign walk_any = retry_any || fresh_any;
  assign walk_gnt = walk_any && !walk_blocked;

  if (FRESH_FIRST) begin : g_fresh_first
    assign fresh_gnt = walk_blocked ? '0 : fresh_pick;
    assign retry_gnt = (walk_blocked || fresh_any) ? '0 : retry_pick;
  end else begin : g_retry_first
    assign retry_gnt = walk_blocked ? '0 : retry_pick;
    assign fresh_gnt = (walk_blocked || retry_any) ? '0 : fresh_pick;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_later <= ~RETRY_CLIENTS'(1);
    end else if (retry_gnt != '0) begin
      retry_later <= retry_later_next;
    end
  end

  // ==========================================================================
  // Grants and macro pins
  // ==========================================================================

  logic                ed_first;
  logic [ROW_BITS-1:0] maint_row;
  logic [ROW_BITS-1:0] early_row;
  logic                use_fresh;

  assign ed_gnt    = ed_urgent || (ed_req && !sc_urgent && !walk_any);
  assign sc_gnt    = sc_req && !ed_gnt && (sc_urgent || !walk_any);
  assign ed_first  = ed_urgent || (ed_req && !sc_urgent);
  assign maint_row = ed_first ? ed_addr : sc_addr;

  assign ram_ce    = walk_any || ed_req || sc_req;
  assign ram_we    = ed_gnt && ed_we;
  // The fresh row is selected last, since it arrives late in the cycle.
  assign early_row = (retry_gnt != '0) ? retry_row : maint_row;
  assign use_fresh = fresh_gnt != '0;
  assign ram_addr  = use_fresh ? fresh_row : early_row;
  assign ram_wdata = ed_wdata;

endmodule

// ============================================================================
// mrl_counters.sv  Event counters and slice status registers
// ============================================================================

module mrl_counters
  import mrl_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             intake_accepted,
  input  logic                             intake_refused_opcode,
  input  logic                             intake_refused_lifetime,
  input  logic [SLICES-1:0]                join_refused,
  input  logic [SLICES-1:0]                prune_missed,
  input  logic [SLICES-1:0]                expiry_pruned,
  input  logic [SLICES-1:0]                tick_skipped,
  input  logic [SLICES-1:0][CHANNELS-1:0]  walk_done,
  input  logic [SLICES-1:0][10:0]          slice_free_in,
  input  logic [SLICES-1:0][EPOCH_BITS-1:0] slice_epoch_in,
  output logic [7:0][31:0]                 counter_value,
  output logic [SLICES-1:0][10:0]          slice_free,
  output logic [SLICES-1:0][EPOCH_BITS-1:0] slice_epoch
);

  localparam int STEP_BITS = $clog2(SLICES * CHANNELS + 1);

  // Counter index
  localparam int RECORDS_ACCEPTED = 0;
  localparam int REFUSED_OPCODE   = 1;
  localparam int REFUSED_LIFETIME = 2;
  localparam int JOINS_REFUSED    = 3;
  localparam int PRUNES_MISSED    = 4;
  localparam int EXPIRY_PRUNES    = 5;
  localparam int WALKS_COMPLETED  = 6;
  localparam int TICKS_SKIPPED    = 7;

  // --------------------------------------------------------------------------
  // Event capture
  // --------------------------------------------------------------------------

  logic [2:0]                      intake_events;
  logic [SLICES-1:0]               join_refused_r;
  logic [SLICES-1:0]               prune_missed_r;
  logic [SLICES-1:0]               expiry_pruned_r;
  logic [SLICES-1:0]               tick_skipped_r;
  logic [SLICES*CHANNELS-1:0]      walk_done_r;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_events   <= '0;
      join_refused_r  <= '0;
      prune_missed_r  <= '0;
      expiry_pruned_r <= '0;
      tick_skipped_r  <= '0;
      walk_done_r     <= '0;
    end else begin
      intake_events   <= {intake_refused_lifetime, intake_refused_opcode, intake_accepted};
      join_refused_r  <= join_refused;
      prune_missed_r  <= prune_missed;
      expiry_pruned_r <= expiry_pruned;
      tick_skipped_r  <= tick_skipped;
      walk_done_r     <= walk_done;
    end
  end

  // --------------------------------------------------------------------------
  // Increments
  // --------------------------------------------------------------------------

  logic [7:0][STEP_BITS-1:0] step;
  logic [7:0][STEP_BITS-1:0] step_next;

  always_comb begin
    step_next = '0;
    step_next[RECORDS_ACCEPTED] = STEP_BITS'(intake_events[0]);
    step_next[REFUSED_OPCODE]   = STEP_BITS'(intake_events[1]);
    step_next[REFUSED_LIFETIME] = STEP_BITS'(intake_events[2]);
    for (int s = 0; s < SLICES; s++) begin
      step_next[JOINS_REFUSED] = step_next[JOINS_REFUSED] + STEP_BITS'(join_refused_r[s]);
      step_next[PRUNES_MISSED] = step_next[PRUNES_MISSED] + STEP_BITS'(prune_missed_r[s]);
      step_next[EXPIRY_PRUNES] = step_next[EXPIRY_PRUNES] + STEP_BITS'(expiry_pruned_r[s]);
      step_next[TICKS_SKIPPED] = step_next[TICKS_SKIPPED] + STEP_BITS'(tick_skipped_r[s]);
    end
    for (int i = 0; i < SLICES * CHANNELS; i++) begin
      step_next[WALKS_COMPLETED] = step_next[WALKS_COMPLETED] + STEP_BITS'(walk_done_r[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= step_next;
    end
  end

  // --------------------------------------------------------------------------
  // Counters, wrapping at 2^32
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 8; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter_value[i] <= '0;
      end else begin
        counter_value[i] <= counter_value[i] + 32'(step[i]);
      end
    end
  end

  // Slice status
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_free  <= '0;
      slice_epoch <= '0;
    end else begin
      slice_free  <= slice_free_in;
      slice_epoch <= slice_epoch_in;
    end
  end

endmodule

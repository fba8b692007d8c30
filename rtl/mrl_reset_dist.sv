// ============================================================================
// mrl_reset_dist.sv  Reset synchronizers and equal-depth distribution
// ============================================================================

module mrl_reset_dist
  import mrl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic [SLICES-1:0] slice_init_done,
  output logic [SLICES-1:0] slice_rst,
  output logic              core_rst,
  output logic              core_in_reset,
  output logic              slices_ready,
  output logic              port_rst,
  output logic              reg_rst,
  output logic              reg_port_rst
);

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic stage_a;
  logic top_stage_b;

  mrl_sync2 u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  // Stage A, stage B for each slice and the top, stage C for the top. Every
  // slice registers its own input once more as its stage C, so the whole
  // core domain leaves reset on the same edge. These registers must not be
  // merged in synthesis.
  always_ff @(posedge clk) begin
    stage_a     <= !core_rst_n_sync;
    slice_rst   <= {SLICES{stage_a}};
    top_stage_b <= stage_a;
    core_rst    <= top_stage_b;
  end

  // The status flag follows stage C by one cycle, so it reads 1 in exactly
  // the cycles in which every core register holds its reset value.
  always_ff @(posedge clk) begin
    core_in_reset <= core_rst;
  end

  // Slice initialization
  always_ff @(posedge clk) begin
    if (core_rst) begin
      slices_ready <= 1'b0;
    end else begin
      slices_ready <= &slice_init_done;
    end
  end

  // Port buffers are cleared from stage B so that every ready is already low
  // in the first cycle of reset, and they stay cleared until every slice has
  // finished its initialization.
  assign port_rst = top_stage_b || !slices_ready;

  // --------------------------------------------------------------------------
  // Register domain
  // --------------------------------------------------------------------------

  logic reg_rst_n_sync;

  mrl_sync2 u_reg_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_n_sync)
  );

  always_ff @(posedge reg_clk) begin
    reg_rst <= !reg_rst_n_sync;
  end

  assign reg_port_rst = reg_rst || !reg_rst_n_sync;

endmodule

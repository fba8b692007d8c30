// ============================================================================
// mrl_gated_skid.sv  Skid buffer on a gated clock
// ============================================================================

module mrl_gated_skid #(
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic clock_enable;
  logic gated_clk;

  // The buffer is idle only when it is empty, ready and offered nothing. Its
  // state cannot change then, so the clock is stopped.
  assign clock_enable = rst || in_valid || out_valid || !in_ready;

  mrl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  mrl_skid_buffer #(
    .WIDTH (WIDTH)
  ) u_buffer (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule

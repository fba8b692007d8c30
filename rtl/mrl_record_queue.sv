// ============================================================================
// mrl_record_queue.sv  Record queue and output register toward one slice
// ============================================================================

module mrl_record_queue #(
  parameter int WIDTH = 28,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             pop;
  logic             empty;
  logic [WIDTH-1:0] head_data;
  logic             clock_enable;
  logic             gated_clk;

  // The occupancy count is not needed here, only the flags.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(DEPTH+1)-1:0] occupancy;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pop          = !empty && (!out_valid || out_ready);
  assign clock_enable = rst || push || pop;

  // Storage
  mrl_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  mrl_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (gated_clk),
    .rst       (rst),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head_data (head_data),
    .empty     (empty),
    .full      (full),
    .count     (occupancy)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= head_data;
    end
  end

endmodule

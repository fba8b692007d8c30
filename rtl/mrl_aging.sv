// ============================================================================
// mrl_aging.sv  Aging tick counter and equal-latency tick fan-out
// ============================================================================

module mrl_aging
  import mrl_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [31:0]       tick_period,
  output logic [SLICES-1:0] slice_tick
);

  localparam int COLUMNS = SLICES / 2;

  logic [31:0]        period;
  logic [31:0]        cycle_number;
  logic               tick_root;
  logic [COLUMNS-1:0] tick_column;

  // The period comes from the register clock and is at least 1024. It is
  // taken without arithmetic, because the crossing has one core cycle.
  always_ff @(posedge clk) begin
    period <= tick_period;
  end

  // Tick counter. The count runs from 1, so reaching the period needs no
  // decrement, and a shortened period ticks at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_number <= 32'd1;
      tick_root    <= 1'b0;
    end else if (cycle_number >= period) begin
      cycle_number <= 32'd1;
      tick_root    <= 1'b1;
    end else begin
      cycle_number <= cycle_number + 32'd1;
      tick_root    <= 1'b0;
    end
  end

  // Fan-out, one register per column and one per slice
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_column <= '0;
      slice_tick  <= '0;
    end else begin
      tick_column <= {COLUMNS{tick_root}};
      slice_tick  <= {tick_column, tick_column};
    end
  end

endmodule

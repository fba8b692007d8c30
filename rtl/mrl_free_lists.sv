// ============================================================================
// mrl_free_lists.sv  Per-bank free list heads and counts
// ============================================================================

module mrl_free_lists (
  input  logic            clk,
  input  logic            rst,
  input  logic            pop,
  input  logic [1:0]      pop_bank,
  input  logic [7:0]      pop_next_row,
  input  logic            push,
  input  logic [1:0]      push_bank,
  input  logic [7:0]      push_row,
  output logic [3:0][7:0] head_row,
  output logic [3:0]      nonempty,
  output logic [10:0]     total,
  output logic [1:0]      fullest_bank
);

  logic [3:0][8:0] count;

  // Bank update
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        head_row[b] <= 8'd0;
        count[b]    <= 9'd256;
      end else if (pop && pop_bank == 2'(b)) begin
        head_row[b] <= pop_next_row;
        count[b]    <= count[b] - 9'd1;
      end else if (push && push_bank == 2'(b)) begin
        head_row[b] <= push_row;
        count[b]    <= count[b] + 9'd1;
      end
    end

    assign nonempty[b] = (count[b] != 9'd0);
  end

  // Slice total
  always_ff @(posedge clk) begin
    if (rst) begin
      total <= 11'd1024;
    end else begin
      total <= total + 11'(push) - 11'(pop);
    end
  end

  // Fullest bank, the lowest on a tie
  logic [1:0] upper_pick;
  logic [1:0] lower_pick;
  logic [8:0] upper_count;
  logic [8:0] lower_count;

  assign lower_pick   = (count[1] > count[0]) ? 2'd1 : 2'd0;
  assign upper_pick   = (count[3] > count[2]) ? 2'd3 : 2'd2;
  assign lower_count  = count[lower_pick];
  assign upper_count  = count[upper_pick];
  assign fullest_bank = (upper_count > lower_count) ? upper_pick : lower_pick;

endmodule

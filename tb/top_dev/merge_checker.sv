// ============================================================================
// merge_checker.sv  Bounded wait check for the response merges
// ============================================================================

module merge_checker #(
  parameter int INPUTS = 2
) (
  input logic              clk,
  input logic              rst,
  input logic [INPUTS-1:0] head_valid,
  input logic [INPUTS-1:0] grant,
  input logic              out_valid,
  input logic              out_ready
);

  int passed_over [INPUTS] = '{default: 0};

  // A waiting input must win before every other input has won once
  always @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < INPUTS; i++) begin
        passed_over[i] = 0;
      end
    end else if (out_valid && out_ready) begin
      if ($countones(head_valid) > 1) begin
        top_dev_pkg::merge_contended = top_dev_pkg::merge_contended + 1;
      end
      for (int i = 0; i < INPUTS; i++) begin
        if (grant[i] || !head_valid[i]) begin
          passed_over[i] = 0;
        end else begin
          passed_over[i] = passed_over[i] + 1;
          if (passed_over[i] >= INPUTS) begin
            $display("MERGE ERROR %m: input %0d passed over %0d times", i, passed_over[i]);
            top_dev_pkg::merge_violations = top_dev_pkg::merge_violations + 1;
          end
        end
      end
    end
  end

endmodule

// ============================================================================
// mrl_round_robin.sv  Round-robin arbiter with one-hot grant
// ============================================================================

module mrl_round_robin #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  advance,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] last_grant;
  logic [REQUESTERS-1:0] after_last;
  logic                  passed_last;
  logic [REQUESTERS-1:0] preferred;
  logic [REQUESTERS-1:0] candidates;

  // Requesters after the last winner
  always_comb begin
    passed_last = 1'b0;
    for (int i = 0; i < REQUESTERS; i++) begin
      after_last[i] = passed_last;
      passed_last   = passed_last | last_grant[i];
    end
  end

  // Lowest candidate wins
  assign preferred  = request & after_last;
  assign candidates = (preferred != '0) ? preferred : request;
  assign grant      = candidates & (~candidates + REQUESTERS'(1));

  // Pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= {1'b1, {(REQUESTERS-1){1'b0}}};
    end else if (advance) begin
      last_grant <= grant;
    end
  end

endmodule

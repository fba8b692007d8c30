// ============================================================================
// mrl_slice_request.sv  Walk request register and context allocation
// ============================================================================

module mrl_slice_request #(
  parameter int WALK_CONTEXTS = mrl_pkg::WALK_CONTEXTS
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     req_valid,
  input  logic [1:0]               req_channel,
  input  logic [7:0]               req_group,
  input  logic [6:0]               req_tag,
  input  logic [WALK_CONTEXTS-1:0] ctx_busy,
  output logic                     new_valid,
  output logic [1:0]               new_channel,
  output logic [7:0]               new_group,
  output logic [6:0]               new_tag,
  output logic [WALK_CONTEXTS-1:0] allocate
);

  logic [WALK_CONTEXTS-1:0] free;
  logic [WALK_CONTEXTS-1:0] lowest_free;

  // Boundary registers
  always_ff @(posedge clk) begin
    if (rst) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    new_channel <= req_channel;
    new_group   <= req_group;
    new_tag     <= req_tag;
  end

  // Lowest free context
  assign free        = ~ctx_busy;
  assign lowest_free = free & (~free + 1'b1);
  assign allocate    = new_valid ? lowest_free : '0;

  // The top sends a request only while it holds a credit for a free context.
  // The state before the first reset is arbitrary, so checks start once
  // the reset has reached this unit
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  request_has_context: assert property (@(posedge clk) disable iff (rst || !checks_armed) new_valid |-> (free != '0))
    else $error("walk request arrived with every context busy");

endmodule

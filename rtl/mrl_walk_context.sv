// ============================================================================
// mrl_walk_context.sv  One walk context of the slice
// ============================================================================

module mrl_walk_context (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 allocate,
  input  logic [1:0]                           alloc_channel,
  input  logic [7:0]                           alloc_group,
  input  logic [6:0]                           alloc_tag,
  input  logic                                 alloc_head_granted,
  input  logic                                 head_retry_granted,
  input  logic                                 head_return,
  input  logic                                 head_nonempty,
  input  logic [mrl_pkg::POINTER_BITS-1:0]     head_pointer,
  input  logic                                 head_issued,
  input  logic [mrl_pkg::LIST_BANKS-1:0]       chunk_source,
  input  logic [mrl_pkg::LIST_BANKS-1:0]       list_end,
  input  logic [mrl_pkg::LIST_BANKS-1:0][mrl_pkg::POINTER_BITS-1:0] list_next,
  input  logic                                 chunk_issued,
  input  logic                                 null_return,
  input  logic                                 wait_issued,
  output logic                                 busy,
  output logic                                 head_wait,
  output logic                                 waiting,
  output logic                                 null_wait,
  output logic [mrl_pkg::POINTER_BITS-1:0]     pointer,
  output logic [1:0]                           channel,
  output logic [7:0]                           group,
  output logic [6:0]                           tag,
  output logic                                 finish
);

  import mrl_pkg::LIST_BANKS;
  import mrl_pkg::POINTER_BITS;

  logic                    chunk_return;
  logic                    chunk_end;
  logic [POINTER_BITS-1:0] chunk_next;
  logic                    park_head;
  logic                    park_chunk;
  logic                    park;
  logic                    returned;
  logic                    static_clk;
  logic                    park_clk;

  // Returned chunk
  assign chunk_return = |chunk_source;
  assign chunk_end    = |(chunk_source & list_end);

  always_comb begin
    chunk_next = '0;
    for (int bank = 0; bank < LIST_BANKS; bank++) begin
      chunk_next = chunk_next | (list_next[bank] & {POINTER_BITS{chunk_source[bank]}});
    end
  end

  // Walk events
  assign finish     = (chunk_return && chunk_end) || null_return;
  assign park_head  = head_return && !head_issued;
  assign park_chunk = chunk_return && !chunk_end && !chunk_issued;
  assign park       = park_head || park_chunk;

  // State
  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      head_wait <= 1'b0;
      waiting   <= 1'b0;
    end else begin
      busy      <= allocate || (busy && !finish);
      head_wait <= allocate ? !alloc_head_granted : (head_wait && !head_retry_granted);
      waiting   <= park || (waiting && !wait_issued);
    end
  end

  // Request fields
  mrl_clock_gate u_static_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (static_clk)
  );

  always_ff @(posedge static_clk) begin
    channel <= alloc_channel;
    group   <= alloc_group;
    tag     <= alloc_tag;
  end

  // Parked read. The pointer is taken at every return, whether the read is
  // then issued or not, so the gate enable does not wait for the grants.
  assign returned = head_return || chunk_return;

  mrl_clock_gate u_park_gate (
    .clk         (clk),
    .enable      (returned),
    .test_enable (scan_en),
    .gated_clk   (park_clk)
  );

  always_ff @(posedge park_clk) begin
    null_wait <= head_return && !head_nonempty;
    pointer   <= head_return ? head_pointer : chunk_next;
  end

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

  context_allocated_free: assert property (@(posedge clk) disable iff (rst || !checks_armed) allocate |-> !busy)
    else $error("walk context allocated while busy");

  context_single_event: assert property (@(posedge clk) disable iff (rst || !checks_armed)
      $onehot0({allocate, head_return, chunk_return, null_return, wait_issued, head_retry_granted}))
    else $error("walk context received two events in one cycle");

endmodule

// ============================================================================
// mrl_response_lane.sv  Response lane with read issue candidate
// ============================================================================

module mrl_response_lane #(
  parameter int WALK_CONTEXTS = mrl_pkg::WALK_CONTEXTS,
  parameter int DEPTH         = mrl_pkg::LANE_DEPTH,
  parameter int CONTEXT_BITS  = $clog2(WALK_CONTEXTS)
) (
  input  logic                                                clk,
  input  logic                                                rst,
  input  logic                                                scan_en,
  input  logic [WALK_CONTEXTS-1:0]                            ctx_waiting,
  input  logic [WALK_CONTEXTS-1:0]                            ctx_null,
  input  logic [WALK_CONTEXTS-1:0][mrl_pkg::POINTER_BITS-1:0] ctx_pointer,
  input  logic                                                candidate_served,
  output logic                                                candidate_valid,
  output logic [CONTEXT_BITS-1:0]                             candidate_context,
  output logic                                                candidate_null,
  output logic [mrl_pkg::POINTER_BITS-1:0]                    candidate_pointer,
  input  logic                                                blocked_valid,
  input  logic [CONTEXT_BITS-1:0]                             blocked_context,
  input  logic                                                blocked_null,
  input  logic [mrl_pkg::POINTER_BITS-1:0]                    blocked_pointer,
  input  logic                                                reserve,
  output logic                                                room,
  input  logic                                                write_valid,
  input  mrl_pkg::chunk_t                                     write_data,
  input  logic                                                lane_ready,
  output logic                                                lane_valid,
  output mrl_pkg::chunk_t                                     lane_data
);

  import mrl_pkg::POINTER_BITS;
  import mrl_pkg::chunk_t;

  localparam int BUFFER      = DEPTH - 1;
  localparam int INDEX_BITS  = (BUFFER > 1) ? $clog2(BUFFER) : 1;
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);

  // ==========================================================================
  // Read issue candidate
  // ==========================================================================

  logic [WALK_CONTEXTS-1:0] candidate_onehot;
  logic [WALK_CONTEXTS-1:0] eligible;
  logic [WALK_CONTEXTS-1:0] later;
  logic [WALK_CONTEXTS-1:0] above;
  logic [WALK_CONTEXTS-1:0] above_pick;
  logic [WALK_CONTEXTS-1:0] first_pick;
  logic [WALK_CONTEXTS-1:0] pick;
  logic                     pick_valid;
  logic [CONTEXT_BITS-1:0]  pick_context;
  logic                     pick_null;
  logic [POINTER_BITS-1:0]  pick_pointer;
  logic                     keep;
  logic                     take_pick;
  logic                     take_new;

  always_comb begin
    for (int k = 0; k < WALK_CONTEXTS; k++) begin
      candidate_onehot[k] = candidate_valid && (candidate_context == CONTEXT_BITS'(k));
      later[k]            = CONTEXT_BITS'(k) > candidate_context;
    end
  end

  // Round robin from the last candidate
  assign eligible   = ctx_waiting & ~candidate_onehot;
  assign above      = eligible & later;
  assign pick       = (above != '0) ? above_pick : first_pick;
  assign pick_valid = eligible != '0;
  assign pick_null  = |(pick & ctx_null);

  always_comb begin
    for (int k = 0; k < WALK_CONTEXTS; k++) begin
      above_pick[k] = above[k];
      first_pick[k] = eligible[k];
      for (int lower = 0; lower < k; lower++) begin
        above_pick[k] = above_pick[k] && !above[lower];
        first_pick[k] = first_pick[k] && !eligible[lower];
      end
    end
  end

  always_comb begin
    pick_context = '0;
    pick_pointer = '0;
    for (int k = 0; k < WALK_CONTEXTS; k++) begin
      pick_context = pick_context | (CONTEXT_BITS'(k) & {CONTEXT_BITS{pick[k]}});
      pick_pointer = pick_pointer | (ctx_pointer[k] & {POINTER_BITS{pick[k]}});
    end
  end

  // Contexts parked earlier go first. A read that the lane turned away in
  // this cycle is taken next, straight from the returned word. A read that
  // lost its bank is seen from the next cycle on, which keeps the candidate
  // register off the path of the fresh pointer and its grants.
  assign keep      = candidate_valid && !candidate_served;
  assign take_pick = !keep && pick_valid;
  assign take_new  = !keep && !pick_valid && blocked_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid   <= 1'b0;
      candidate_context <= '0;
    end else begin
      candidate_valid <= keep || pick_valid || blocked_valid;
      if (take_pick) begin
        candidate_context <= pick_context;
      end else if (take_new) begin
        candidate_context <= blocked_context;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_pick) begin
      candidate_null    <= pick_null;
      candidate_pointer <= pick_pointer;
    end else if (take_new) begin
      candidate_null    <= blocked_null;
      candidate_pointer <= blocked_pointer;
    end
  end

  // ==========================================================================
  // Room, counting reads in flight
  // ==========================================================================

  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_hold;
  logic [COUNT_BITS-1:0] reserved_add;
  logic                  transfer;

  // Both next counts are ready early, so the late reserve only selects one.
  assign transfer      = lane_valid && lane_ready;
  assign reserved_hold = reserved - COUNT_BITS'(transfer);
  assign reserved_add  = reserved + 1'b1 - COUNT_BITS'(transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      room     <= 1'b1;
    end else begin
      reserved <= reserve ? reserved_add : reserved_hold;
      room     <= reserve ? (reserved_add != COUNT_BITS'(DEPTH)) : (reserved_hold != COUNT_BITS'(DEPTH));
    end
  end

  // ==========================================================================
  // Buffer and output register
  // ==========================================================================

  chunk_t                  buffer [BUFFER];
  logic [INDEX_BITS-1:0]   read_index;
  logic [INDEX_BITS-1:0]   write_index;
  logic [COUNT_BITS-1:0]   buffer_count;
  logic                    buffer_empty;
  logic                    load_output;
  logic                    push;
  logic                    pop;
  logic                    output_enable;
  logic                    output_clk;
  chunk_t                  output_next;
  chunk_t                  buffer_head;

  assign buffer_empty  = buffer_count == '0;
  assign load_output   = !lane_valid || lane_ready;
  assign pop           = transfer && !buffer_empty;
  assign push          = write_valid && !(buffer_empty && load_output);
  assign output_enable = load_output && (!buffer_empty || write_valid);
  assign output_next   = buffer_empty ? write_data : buffer_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid   <= 1'b0;
      read_index   <= '0;
      write_index  <= '0;
      buffer_count <= '0;
    end else begin
      lane_valid   <= (lane_valid && !lane_ready) || !buffer_empty || write_valid;
      buffer_count <= buffer_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(BUFFER - 1)) ? '0 : read_index + 1'b1;
      end
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(BUFFER - 1)) ? '0 : write_index + 1'b1;
      end
    end
  end

  always_comb begin
    buffer_head = '0;
    for (int entry = 0; entry < BUFFER; entry++) begin
      buffer_head = buffer_head | (buffer[entry] & {$bits(chunk_t){read_index == INDEX_BITS'(entry)}});
    end
  end

  mrl_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    lane_data <= output_next;
  end

  for (genvar entry = 0; entry < BUFFER; entry++) begin : g_entry
    logic   entry_clk;
    chunk_t entry_data;

    mrl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_index == INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign buffer[entry] = entry_data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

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

  lane_reserve_room: assert property (@(posedge clk) disable iff (rst || !checks_armed) reserve |-> room)
    else $error("lane read issued without room");

  lane_no_overflow: assert property (@(posedge clk) disable iff (rst || !checks_armed)
      push |-> (pop || buffer_count != COUNT_BITS'(BUFFER)))
    else $error("lane buffer overflow");

  lane_write_reserved: assert property (@(posedge clk) disable iff (rst || !checks_armed)
      write_valid |-> reserved != '0)
    else $error("lane write without a reserved slot");

endmodule

// ============================================================================
// mrl_retire_queue.sv  Old chunk segments waiting for walks
// ============================================================================

module mrl_retire_queue #(
  parameter int MASK_BITS = 9,
  parameter int ENTRIES   = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        push,
  input  logic [9:0]                  push_start,
  input  logic [6:0]                  push_length,
  input  logic [MASK_BITS-1:0]        push_mask,
  input  logic [MASK_BITS-1:0]        clear,
  input  logic                        advance,
  input  logic [$clog2(ENTRIES)-1:0]  advance_index,
  input  logic [9:0]                  advance_start,
  output logic                        ready_valid,
  output logic [$clog2(ENTRIES)-1:0]  ready_index,
  output logic [9:0]                  ready_start,
  output logic [6:0]                  ready_length,
  output logic                        empty,
  output logic                        full
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0][9:0]           entry_start;
  logic [ENTRIES-1:0][6:0]           entry_length;
  logic [ENTRIES-1:0][MASK_BITS-1:0] entry_mask;
  logic [ENTRIES-1:0]                entry_ready;
  logic [INDEX_BITS-1:0]             free_index;
  logic [ENTRIES-1:0][ENTRIES-1:0]   older;
  logic [ENTRIES-1:0]                entry_oldest;
  logic                              push_taken;

  // Entry selection
  always_comb begin
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_index = INDEX_BITS'(i);
      end
    end
  end

  always_comb begin
    ready_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_oldest[i]) begin
        ready_index = INDEX_BITS'(i);
      end
    end
  end

  // Oldest ready entry
  // older[i][j] is set while entry i was pushed before entry j.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_ready
    assign entry_ready[i]  = entry_valid[i] && (entry_mask[i] == '0);
    assign entry_oldest[i] = entry_ready[i] && ((entry_ready & older[i]) == (entry_ready & ~(ENTRIES'(1) << i)));
  end

  assign push_taken = push && !full;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push_taken && free_index == INDEX_BITS'(i)) begin
        older[i] <= '0;
      end else if (push_taken) begin
        older[i][free_index] <= 1'b1;
      end
    end
  end

  assign ready_valid  = (entry_ready != '0);
  assign ready_start  = entry_start[ready_index];
  assign ready_length = entry_length[ready_index];
  assign empty        = (entry_valid == '0);
  assign full         = (entry_valid == '1);

  // Entry update
  // A walk that finishes in the cycle of the push is cleared from the new
  // entry as well, so its bit never waits for a second done pulse.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (push_taken && free_index == INDEX_BITS'(i)) begin
        entry_valid[i] <= 1'b1;
      end else if (advance && advance_index == INDEX_BITS'(i) && entry_length[i] == 7'd1) begin
        entry_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push_taken && free_index == INDEX_BITS'(i)) begin
        entry_start[i]  <= push_start;
        entry_length[i] <= push_length;
        entry_mask[i]   <= push_mask & ~clear;
      end else begin
        entry_mask[i] <= entry_mask[i] & ~clear;
        if (advance && advance_index == INDEX_BITS'(i)) begin
          entry_start[i]  <= advance_start;
          entry_length[i] <= entry_length[i] - 7'd1;
        end
      end
    end
  end

endmodule

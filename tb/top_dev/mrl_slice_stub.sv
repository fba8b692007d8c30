// ============================================================================
// mrl_slice_stub.sv  Behavioural slice answering walks from a table
// ============================================================================

module mrl_slice #(
  parameter int WALK_CONTEXTS = mrl_pkg::WALK_CONTEXTS
) (
  input  logic                                  clk,
  input  logic                                  core_rst,
  input  logic                                  scan_en,
  input  logic [mrl_pkg::SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [mrl_pkg::SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                                  rec_valid,
  output logic                                  rec_ready,
  input  logic [7:0]                            rec_group,
  input  logic [11:0]                           rec_id,
  input  logic [6:0]                            rec_lifetime,
  input  logic                                  rec_prune,
  input  logic                                  tick,
  output logic                                  init_done,
  output logic [10:0]                           free_chunks,
  output logic [7:0]                            epoch,
  output logic                                  evt_join_refused,
  output logic                                  evt_prune_missed,
  output logic                                  evt_expiry_pruned,
  output logic                                  evt_tick_skipped,
  output logic                                  evt_join_applied,
  output logic                                  evt_prune_applied,
  input  logic                                  req_valid,
  input  logic [1:0]                            req_channel,
  input  logic [7:0]                            req_group,
  input  logic [6:0]                            req_tag,
  output logic [3:0]                            walk_done,
  output logic [3:0]                            lane_valid,
  output logic [239:0]                          lane_data,
  input  logic [3:0]                            lane_ready
);

  localparam int HEAD_DELAY  = 4;
  localparam int LANE_DEPTH  = 4;
  localparam int SWEEP_CYCLES = 1500;

  int          index;
  logic        reset_c;
  bit          reset_seen = 0;
  int          init_count;
  int          sweep_left;
  logic [59:0] lane_queue [4][$];

  // Walk contexts
  logic        context_busy    [WALK_CONTEXTS];
  int          context_channel [WALK_CONTEXTS];
  int          context_group   [WALK_CONTEXTS];
  logic [6:0]  context_tag     [WALK_CONTEXTS];
  int          context_next    [WALK_CONTEXTS];
  int          context_wait    [WALK_CONTEXTS];

  // Slice number from the instance name (u_slice0 to u_slice7)
  initial begin
    string path;
    path  = $sformatf("%m");
    index = -1;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice") begin
        index = int'(path.getc(i + 7)) - int'("0");
      end
    end
    if (index < 0 || index > 7) begin
      $display("STUB ERROR: no slice number in %s", path);
      top_dev_pkg::stub_errors = top_dev_pkg::stub_errors + 1;
    end
  end

  // Scan pass-through so the bench can check the chain wiring
  assign scan_out = scan_en ? scan_in : '0;

  always @(posedge clk) begin
    reset_c <= core_rst;
  end

  always @(posedge clk) begin
    logic [3:0] done_next;
    logic [3:0] emitted;
    int         in_use;
    int         channel_use;

    done_next         = '0;
    evt_join_refused  <= 1'b0;
    evt_prune_missed  <= 1'b0;
    evt_expiry_pruned <= 1'b0;
    evt_tick_skipped  <= 1'b0;
    evt_join_applied  <= 1'b0;
    evt_prune_applied <= 1'b0;

    if (reset_c) begin
      // The first cycles carry random register values, not the reset
      reset_seen  = top_dev_pkg::cycle >= 6;
      init_count  = 0;
      sweep_left  = 0;
      init_done   <= 1'b0;
      rec_ready   <= 1'b0;
      epoch       <= '0;
      free_chunks <= 11'd1024;
      for (int c = 0; c < 4; c++) begin
        lane_queue[c].delete();
      end
      for (int i = 0; i < WALK_CONTEXTS; i++) begin
        context_busy[i] = 1'b0;
      end
    end else begin

      // Initialization, staggered so that the top must wait for every slice
      if (!init_done) begin
        init_count = init_count + 1;
        if (init_count == 256 + 3 * index) begin
          init_done <= 1'b1;
        end
      end

      // Lane transfers
      for (int c = 0; c < 4; c++) begin
        if (lane_valid[c] && lane_ready[c]) begin
          void'(lane_queue[c].pop_front());
        end
      end

      // One chunk per lane per cycle, one chunk per walk every two cycles
      emitted = '0;
      for (int i = 0; i < WALK_CONTEXTS; i++) begin
        int c;
        c = context_channel[i];
        if (context_busy[i] && context_wait[i] == 0 && !emitted[c]
            && lane_queue[c].size() < LANE_DEPTH) begin
          int group;
          group = {index[2:0], 8'(context_group[i])};
          lane_queue[c].push_back(top_dev_pkg::chunk_of(group, context_next[i], context_tag[i]));
          emitted[c] = 1'b1;
          context_next[i] = context_next[i] + 1;
          context_wait[i] = 1;
          if (context_next[i] == top_dev_pkg::chunks_of(group)) begin
            context_busy[i] = 1'b0;
            done_next[c]    = 1'b1;
          end
        end else if (context_busy[i] && context_wait[i] > 0) begin
          context_wait[i] = context_wait[i] - 1;
        end
      end

      // New walk, the top must never overbook the contexts
      if (req_valid && reset_seen) begin
        int free_index;
        in_use      = 0;
        channel_use = 0;
        free_index  = -1;
        for (int i = 0; i < WALK_CONTEXTS; i++) begin
          if (context_busy[i]) begin
            in_use = in_use + 1;
            if (context_channel[i] == int'(req_channel)) begin
              channel_use = channel_use + 1;
            end
          end else if (free_index < 0) begin
            free_index = i;
          end
        end
        if (!init_done || free_index < 0 || channel_use >= WALK_CONTEXTS / 2) begin
          $display("STUB ERROR slice %0d cycle %0d: request refused (init %0b, in use %0d, channel %0d holds %0d)",
                   index, top_dev_pkg::cycle, init_done, in_use, req_channel, channel_use);
          top_dev_pkg::stub_errors = top_dev_pkg::stub_errors + 1;
        end else begin
          context_busy[free_index]    = 1'b1;
          context_channel[free_index] = int'(req_channel);
          context_group[free_index]   = int'(req_group);
          context_tag[free_index]     = req_tag;
          context_next[free_index]    = 0;
          context_wait[free_index]    = HEAD_DELAY;
        end
      end

      // Records, ID bit 11 selects the refused or missed outcome
      if (rec_valid && rec_ready) begin
        top_dev_pkg::received[index].push_back({rec_prune, rec_lifetime, rec_id, rec_group});
        if (!rec_prune && rec_id[11]) begin
          evt_join_refused <= 1'b1;
        end else if (!rec_prune) begin
          evt_join_applied <= 1'b1;
          free_chunks      <= free_chunks - 11'd1;
        end else if (rec_id[11]) begin
          evt_prune_missed <= 1'b1;
        end else begin
          evt_prune_applied <= 1'b1;
          free_chunks       <= free_chunks + 11'd1;
        end
      end
      rec_ready <= (init_done || init_count == 256 + 3 * index) && !top_dev_pkg::hold_records[index];

      // Aging
      if (sweep_left > 0) begin
        sweep_left = sweep_left - 1;
        if (sweep_left == 0) begin
          evt_expiry_pruned <= 1'b1;
        end
      end
      if (tick) begin
        top_dev_pkg::tick_log[index].push_back(top_dev_pkg::cycle);
        if (sweep_left > 0) begin
          evt_tick_skipped <= 1'b1;
        end else begin
          epoch      <= epoch + 8'd1;
          sweep_left = SWEEP_CYCLES;
        end
      end
    end

    walk_done <= reset_c ? 4'd0 : done_next;
    for (int c = 0; c < 4; c++) begin
      lane_valid[c]            <= !reset_c && lane_queue[c].size() > 0;
      lane_data[60*c +: 60]    <= (lane_queue[c].size() > 0) ? lane_queue[c][0] : 60'd0;
    end
  end

endmodule

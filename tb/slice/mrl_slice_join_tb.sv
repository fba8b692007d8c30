// ============================================================================
// mrl_slice_join_tb.sv  Slice walks of lists built by joins
// ============================================================================

`timescale 1ns/1ps

module mrl_slice_join_tb;

  import mrl_pkg::*;

  localparam int LANES  = 4;
  localparam int GROUPS = 24;

  real         period_ns;
  logic        clk;
  logic        core_rst;
  logic        rec_valid;
  logic        rec_ready;
  logic [7:0]  rec_group;
  logic [11:0] rec_id;
  logic [6:0]  rec_lifetime;
  logic        rec_prune;
  logic        init_done;
  logic [10:0] free_chunks;
  logic [7:0]  epoch;
  logic [5:0]  events;
  logic        req_valid;
  logic [1:0]  req_channel;
  logic [7:0]  req_group;
  logic [6:0]  req_tag;
  logic [3:0]  walk_done;
  logic [3:0]  lane_valid;
  logic [239:0] lane_data;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  mrl_slice dut (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_group         (rec_group),
    .rec_id            (rec_id),
    .rec_lifetime      (rec_lifetime),
    .rec_prune         (rec_prune),
    .tick              (1'b0),
    .init_done         (init_done),
    .free_chunks       (free_chunks),
    .epoch             (epoch),
    .evt_join_refused  (events[0]),
    .evt_prune_missed  (events[1]),
    .evt_expiry_pruned (events[2]),
    .evt_tick_skipped  (events[3]),
    .evt_join_applied  (events[4]),
    .evt_prune_applied (events[5]),
    .req_valid         (req_valid),
    .req_channel       (req_channel),
    .req_group         (req_group),
    .req_tag           (req_tag),
    .walk_done         (walk_done),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_ready        (4'hF)
  );

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.1765;
    end
    forever begin
      #(period_ns / 2.0) clk = !clk;
    end
  end

  // ==========================================================================
  // Expected lists and walk checks
  // ==========================================================================

  int   errors;
  int   joins_applied;
  int   joins_refused;
  int   members   [GROUPS];
  logic present   [GROUPS][4096];
  int   seen      [LANES];
  int   chunks    [LANES];
  int   walk_of   [LANES];
  logic walk_open [LANES];

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  always @(posedge clk) begin
    if (!core_rst) begin
      joins_applied <= joins_applied + int'(events[4]);
      joins_refused <= joins_refused + int'(events[0]);
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < LANES; c++) begin
      if (lane_valid[c]) begin
        logic [59:0] chunk;
        int          g;
        int          count;
        chunk = lane_data[60*c +: 60];
        g     = walk_of[c];
        count = 0;
        if (!walk_open[c] || int'(chunk[58:52]) != g) begin
          fail($sformatf("lane %0d chunk with tag %0d outside a walk", c, chunk[58:52]));
        end
        for (int s = 0; s < 4; s++) begin
          if (chunk[48 + s]) begin
            count++;
            if (!present[g][chunk[12*s +: 12]]) begin
              fail($sformatf("group %0d returned ID %0d that was never joined", g, chunk[12*s +: 12]));
            end
          end
        end
        if (chunk[51:48] != 4'((1 << count) - 1)) begin
          fail($sformatf("group %0d mask %b not packed", g, chunk[51:48]));
        end
        if (chunks[c] > 0 && count != 4) begin
          fail($sformatf("group %0d chunk %0d holds %0d IDs", g, chunks[c], count));
        end
        seen[c]   = seen[c] + count;
        chunks[c] = chunks[c] + 1;
        if (chunk[59]) begin
          if (seen[c] != members[g]) begin
            fail($sformatf("group %0d walk returned %0d IDs, %0d joined", g, seen[c], members[g]));
          end
          walk_open[c] = 1'b0;
        end
      end
    end
  end

  task automatic send_join(int group, int id);
    int waited;
    rec_valid    <= 1'b1;
    rec_group    <= 8'(group);
    rec_id       <= 12'(id);
    rec_lifetime <= 7'd100;
    rec_prune    <= 1'b0;
    @(posedge clk);
    waited = 0;
    while (!rec_ready) begin
      @(posedge clk);
      waited++;
      if (waited == 5000) begin
        $display("BENCH FAIL (record not taken)");
        $fatal(1, "record for group %0d not taken", group);
      end
    end
    rec_valid <= 1'b0;
    if (!present[group][id]) begin
      present[group][id] = 1'b1;
      members[group]++;
    end
  endtask

  task automatic walk(int channel, int group);
    int waited;
    walk_of[channel]   = group;
    walk_open[channel] = 1'b1;
    seen[channel]      = 0;
    chunks[channel]    = 0;
    req_valid   <= 1'b1;
    req_channel <= 2'(channel);
    req_group   <= 8'(group);
    req_tag     <= 7'(group);
    @(posedge clk);
    req_valid <= 1'b0;
    waited = 0;
    while (walk_open[channel] && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (walk_open[channel]) begin
      fail($sformatf("walk of group %0d did not end", group));
    end
    @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int target;
  int expected_joins;

  initial begin
    errors        = 0;
    joins_applied = 0;
    joins_refused = 0;
    for (int g = 0; g < GROUPS; g++) begin
      members[g] = 0;
      for (int i = 0; i < 4096; i++) begin
        present[g][i] = 1'b0;
      end
    end
    for (int c = 0; c < LANES; c++) begin
      walk_open[c] = 1'b0;
    end
    core_rst  = 1'b1;
    rec_valid = 1'b0;
    rec_group = '0;
    rec_id    = '0;
    rec_lifetime = '0;
    rec_prune = 1'b0;
    req_valid = 1'b0;
    req_channel = '0;
    req_group = '0;
    req_tag   = '0;
    repeat (10) @(posedge clk);
    core_rst <= 1'b0;
    while (!init_done) begin
      @(posedge clk);
    end

    // Empty groups first
    for (int g = 0; g < GROUPS; g++) begin
      walk(g % LANES, g);
    end
    $display("empty groups: %0d walks", GROUPS);

    // Group g gets 1 + 1.2 g members, so lists run from 1 to 8 chunks
    for (int g = 0; g < GROUPS; g++) begin
      target = 1 + (g * 6) / 5;
      for (int m = 0; m < target; m++) begin
        send_join(g, 16 * g + m + 1);
      end
    end
    target = 0;
    expected_joins = 0;
    for (int g = 0; g < GROUPS; g++) begin
      expected_joins = expected_joins + members[g];
    end
    while (joins_applied + joins_refused < expected_joins && target < 200000) begin
      @(posedge clk);
      target++;
    end
    $display("joins: %0d applied, %0d refused, free chunks %0d", joins_applied, joins_refused, free_chunks);
    if (joins_refused != 0) begin
      fail("joins refused");
    end

    for (int g = 0; g < GROUPS; g++) begin
      walk(g % LANES, g);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(period_ns * 500000);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule

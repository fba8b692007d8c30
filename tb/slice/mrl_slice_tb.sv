// ============================================================================
// mrl_slice_tb.sv  Slice walk engine testbench
// ============================================================================

`timescale 1ns/1ps

module mrl_slice_tb;

  import mrl_pkg::*;
  import mrl_slice_tb_pkg::*;

  localparam int CONTEXTS = mrl_pkg::WALK_CONTEXTS;
  localparam int LANES    = 4;

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================

  real         period_ns;
  logic        clk;
  logic        core_rst;
  logic        scan_en;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic        rec_valid;
  logic        rec_ready;
  logic [7:0]  rec_group;
  logic [11:0] rec_id;
  logic [6:0]  rec_lifetime;
  logic        rec_prune;
  logic        tick;
  logic        init_done;
  logic [10:0] free_chunks;
  logic [7:0]  epoch;
  logic        evt_join_refused;
  logic        evt_prune_missed;
  logic        evt_expiry_pruned;
  logic        evt_tick_skipped;
  logic        evt_join_applied;
  logic        evt_prune_applied;
  logic        req_valid;
  logic [1:0]  req_channel;
  logic [7:0]  req_group;
  logic [6:0]  req_tag;
  logic [3:0]  walk_done;
  logic [3:0]  lane_valid;
  logic [239:0] lane_data;
  logic [3:0]  lane_ready;

  mrl_slice dut (
    .clk               (clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_group         (rec_group),
    .rec_id            (rec_id),
    .rec_lifetime      (rec_lifetime),
    .rec_prune         (rec_prune),
    .tick              (tick),
    .init_done         (init_done),
    .free_chunks       (free_chunks),
    .epoch             (epoch),
    .evt_join_refused  (evt_join_refused),
    .evt_prune_missed  (evt_prune_missed),
    .evt_expiry_pruned (evt_expiry_pruned),
    .evt_tick_skipped  (evt_tick_skipped),
    .evt_join_applied  (evt_join_applied),
    .evt_prune_applied (evt_prune_applied),
    .req_valid         (req_valid),
    .req_channel       (req_channel),
    .req_group         (req_group),
    .req_tag           (req_tag),
    .walk_done         (walk_done),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_ready        (lane_ready)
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
  // Scoreboard
  // ==========================================================================

  int   cycle;
  int   errors;
  int   walks_sent;
  int   walks_done;
  int   chunks_seen;
  int   done_pulses;
  int   in_use [LANES];
  logic active      [LANES][128];
  int   walk_group  [LANES][128];
  int   walk_next   [LANES][128];
  int   walk_edge   [LANES][128];
  logic walk_timed  [LANES][128];
  int   next_tag    [LANES];
  int   last_chunk_edge [LANES][128];
  int   worst_gap;
  int   worst_first;
  logic timed_mode;
  int   ready_mode;
  int   held_lane;
  int   lane_transfers [LANES];

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Chunk checks
  always @(posedge clk) begin
    if (req_valid) begin
      walk_edge[req_channel][req_tag] = cycle;
    end
    if (!core_rst && init_done) begin
      for (int c = 0; c < LANES; c++) begin
        if (walk_done[c]) begin
          done_pulses++;
          in_use[c]--;
          if (in_use[c] < 0) begin
            fail($sformatf("walk_done on channel %0d without a walk", c));
          end
        end
        if (lane_valid[c] && lane_ready[c]) begin
          logic [59:0] chunk;
          logic [59:0] expected;
          int          tag;
          int          g;
          int          j;
          int          n;
          chunk = lane_data[60*c +: 60];
          tag   = int'(chunk[58:52]);
          chunks_seen++;
          lane_transfers[c]++;
          if (!active[c][tag]) begin
            fail($sformatf("chunk on channel %0d with unknown tag %0d", c, tag));
          end else begin
            g = walk_group[c][tag];
            j = walk_next[c][tag];
            n = group_chunks[g];
            if (n == 0) begin
              expected = {1'b1, 7'(tag), 4'b0, 48'b0};
            end else begin
              expected = {(j == n - 1), 7'(tag), chunk_word[g][j][51:48], chunk_word[g][j][47:0]};
            end
            if (chunk !== expected) begin
              fail($sformatf("channel %0d tag %0d group %0d chunk %0d: got %h expected %h",
                             c, tag, g, j, chunk, expected));
            end
            if (j == 0 && cycle - walk_edge[c][tag] > worst_first) begin
              worst_first = cycle - walk_edge[c][tag];
            end
            if (j > 0 && cycle - last_chunk_edge[c][tag] > worst_gap) begin
              worst_gap = cycle - last_chunk_edge[c][tag];
            end
            if (walk_timed[c][tag] && cycle != walk_edge[c][tag] + 6 + 2 * j) begin
              fail($sformatf("channel %0d group %0d chunk %0d at edge %0d, expected %0d",
                             c, g, j, cycle, walk_edge[c][tag] + 6 + 2 * j));
            end
            if (walk_timed[c][tag] && chunk[59] && !walk_done[c]) begin
              fail($sformatf("walk_done[%0d] not with the last chunk of group %0d", c, g));
            end
            last_chunk_edge[c][tag] = cycle;
            walk_next[c][tag] = j + 1;
            if (chunk[59]) begin
              active[c][tag] = 1'b0;
              walks_done++;
            end
          end
        end
      end
    end
  end

  // Lane ready patterns
  always @(posedge clk) begin
    for (int c = 0; c < LANES; c++) begin
      case (ready_mode)
        0:       lane_ready[c] <= 1'b1;
        1:       lane_ready[c] <= ($urandom % 10) < 6;
        default: lane_ready[c] <= (c != held_lane) && (($urandom % 10) < 8);
      endcase
    end
  end

  // ==========================================================================
  // Request driver with the top's credit rule
  // ==========================================================================

  function automatic logic credit_ok(int channel);
    int used;
    int reserved;
    used     = 0;
    reserved = 0;
    for (int c = 0; c < LANES; c++) begin
      used = used + in_use[c];
      if (c != channel && in_use[c] == 0) begin
        reserved++;
      end
    end
    return (in_use[channel] < CONTEXTS / 2) && (CONTEXTS - used - reserved >= 1);
  endfunction

  task automatic send(int channel, int group);
    int tag;
    while (!credit_ok(channel) || active[channel][next_tag[channel]]) begin
      if (!active[channel][next_tag[channel]]) begin
        @(posedge clk);
      end else begin
        next_tag[channel] = (next_tag[channel] + 1) % 128;
      end
    end
    tag = next_tag[channel];
    next_tag[channel] = (tag + 1) % 128;
    active[channel][tag]     = 1'b1;
    walk_group[channel][tag] = group;
    walk_next[channel][tag]  = 0;
    walk_timed[channel][tag] = timed_mode;
    in_use[channel]++;
    walks_sent++;
    req_valid   <= 1'b1;
    req_channel <= 2'(channel);
    req_group   <= 8'(group);
    req_tag     <= 7'(tag);
    @(posedge clk);
    req_valid   <= 1'b0;
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (walks_done != walks_sent && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (walks_done != walks_sent) begin
      fail($sformatf("%0d walks still open after %0d cycles", walks_sent - walks_done, limit));
    end
    for (int c = 0; c < LANES; c++) begin
      if (in_use[c] != 0) begin
        fail($sformatf("channel %0d holds %0d credits after draining", c, in_use[c]));
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int records_sent;
  int record_events;

  always @(posedge clk) begin
    if (!core_rst) begin
      record_events <= record_events + int'(evt_join_refused) + int'(evt_prune_missed)
                     + int'(evt_join_applied) + int'(evt_prune_applied);
    end
  end

  task automatic test_latency();
    timed_mode = 1'b1;
    ready_mode = 0;
    for (int g = 0; g < GROUPS; g++) begin
      send(g % LANES, g);
      drain(200);
    end
    timed_mode = 1'b0;
    $display("latency: %0d walks, chunk k of every walk at edge 6+2k after the request", GROUPS);
  endtask

  task automatic test_random(string name, int walks, int mode, int spread);
    int start;
    int sent_before;
    start = cycle;
    sent_before = walks_sent;
    ready_mode = mode;
    for (int i = 0; i < walks; i++) begin
      send($urandom % LANES, (spread == 0) ? ($urandom % GROUPS) : spread);
      if ($urandom % 8 == 0) begin
        repeat ($urandom % 4) @(posedge clk);
      end
    end
    drain(5000);
    $display("%s: %0d walks in %0d cycles", name, walks_sent - sent_before, cycle - start);
    ready_mode = 0;
  endtask

  task automatic test_hold();
    int other_before;
    int other_after;
    ready_mode = 2;
    held_lane  = 0;
    other_before = lane_transfers[1] + lane_transfers[2] + lane_transfers[3];
    for (int i = 0; i < 600; i++) begin
      send($urandom % LANES, $urandom % GROUPS);
      if (in_use[0] >= CONTEXTS / 2) begin
        // Channel 0 is full, so keep the others busy until it would block the driver.
        for (int j = 0; j < 20; j++) begin
          send(1 + $urandom % 3, $urandom % GROUPS);
        end
        break;
      end
    end
    other_after = lane_transfers[1] + lane_transfers[2] + lane_transfers[3];
    if (other_after - other_before < 40) begin
      fail($sformatf("held lane 0 stopped the other lanes (%0d chunks)", other_after - other_before));
    end
    repeat (300) @(posedge clk);
    held_lane = -1;
    drain(5000);
    ready_mode = 0;
    $display("hold: lane 0 held, other lanes moved %0d chunks", other_after - other_before);
  endtask

  task automatic test_conflicts();
    int g_first;
    int g_second;
    int start;
    // Groups with every chunk in one bank, walks two cycles apart
    start = cycle;
    for (int round = 0; round < 40; round++) begin
      g_first  = 4 * (($urandom % 64));
      g_second = 4 * (($urandom % 64));
      send(round % LANES, g_first);
      send((round + 1) % LANES, g_second);
      send((round + 2) % LANES, g_first + 1);
      repeat ($urandom % 3) @(posedge clk);
    end
    drain(2000);
    $display("conflicts: 120 walks in %0d cycles", cycle - start);
  endtask

  task automatic test_hot(int group);
    int start;
    int sent_before;
    start = cycle;
    sent_before = walks_sent;
    for (int i = 0; i < 400; i++) begin
      send(i % LANES, group);
    end
    drain(2000);
    $display("hot group %0d (%0d chunks): %0d walks per 1000 cycles", group, group_chunks[group],
             (walks_sent - sent_before) * 1000 / (cycle - start));
  endtask

  task automatic test_records();
    for (int i = 0; i < 60; i++) begin
      rec_valid    <= 1'b1;
      rec_group    <= 8'($urandom);
      rec_id       <= 12'($urandom);
      rec_prune    <= ($urandom % 2) == 0;
      rec_lifetime <= (i % 5 == 0) ? 7'd127 : 7'(1 + $urandom % 100);
      @(posedge clk);
      while (!rec_ready) begin
        @(posedge clk);
      end
      records_sent++;
    end
    rec_valid <= 1'b0;
    repeat (10) @(posedge clk);
    if (record_events != records_sent) begin
      fail($sformatf("%0d records sent, %0d events seen", records_sent, record_events));
    end
    $display("records: %0d accepted, %0d events", records_sent, record_events);
  endtask

  task automatic pulse_tick();
    tick <= 1'b1;
    @(posedge clk);
    tick <= 1'b0;
    @(posedge clk);
  endtask

  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_layout(seed % 7);

    cycle = 0;
    errors = 0;
    walks_sent = 0;
    walks_done = 0;
    chunks_seen = 0;
    done_pulses = 0;
    worst_gap = 0;
    worst_first = 0;
    timed_mode = 1'b0;
    ready_mode = 0;
    held_lane = -1;
    records_sent = 0;
    record_events = 0;
    for (int c = 0; c < LANES; c++) begin
      in_use[c] = 0;
      next_tag[c] = 0;
      lane_transfers[c] = 0;
      for (int t = 0; t < 128; t++) begin
        active[c][t] = 1'b0;
      end
    end

    core_rst     = 1'b1;
    scan_en      = 1'b0;
    scan_in      = '0;
    rec_valid    = 1'b0;
    rec_group    = '0;
    rec_id       = '0;
    rec_lifetime = '0;
    rec_prune    = 1'b0;
    tick         = 1'b0;
    req_valid    = 1'b0;
    req_channel  = '0;
    req_group    = '0;
    req_tag      = '0;
    lane_ready   = '1;
    repeat (10) @(posedge clk);
    core_rst <= 1'b0;
    while (!init_done) begin
      @(posedge clk);
    end
    if (free_chunks != 11'(1024 - (preload_count - GROUPS))) begin
      fail($sformatf("free_chunks %0d", free_chunks));
    end

    if (test_name == "all" || test_name == "latency") begin
      test_latency();
    end
    if (test_name == "all" || test_name == "parallel") begin
      test_random("parallel", 1500, 0, 0);
    end
    if (test_name == "all" || test_name == "backpressure") begin
      test_random("backpressure", 1500, 1, 0);
      test_hold();
    end
    if (test_name == "all" || test_name == "conflicts") begin
      test_conflicts();
    end
    if (test_name == "all" || test_name == "maintenance") begin
      pulse_tick();
      test_random("maintenance", 1500, 1, 0);
      test_hot(5);
      pulse_tick();
      repeat (4) @(posedge clk);
      if (epoch != 8'd2) begin
        fail($sformatf("epoch %0d after two ticks", epoch));
      end
    end
    if (test_name == "all" || test_name == "hot") begin
      test_hot(1);
      test_hot(4);
      test_hot(7);
    end
    if (test_name == "all" || test_name == "records") begin
      test_records();
    end

    $display("walks %0d sent %0d done, chunks %0d, walk_done pulses %0d, worst first chunk %0d, worst chunk gap %0d",
             walks_sent, walks_done, chunks_seen, done_pulses, worst_first, worst_gap);
    if (done_pulses != walks_done) begin
      fail("walk_done pulses differ from completed walks");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 400000);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule

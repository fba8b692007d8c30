diff -ruN a/tb/mrl_tb.sv b/tb/mrl_tb.sv
--- a/tb/mrl_tb.sv	2026-12-24 18:12:15.669650562 +0000
+++ b/tb/mrl_tb.sv	2026-12-24 18:25:58.134626046 +0000
@@ -1910,13 +1910,14 @@
     int          stream = 5 * GROUPS_PER_SLICE + 40;
     int          side   = 5 * GROUPS_PER_SLICE + 41;
     int          slow   = 6 * GROUPS_PER_SLICE + 50;
-    logic [11:0] unmapped[6] = '{12'h018, 12'h01C, 12'h080, 12'h0FC, 12'h400, 12'hFFC};
+    logic [11:0] unmapped[6] = '{12'h01C, 12'h080, 12'h084, 12'h0FC, 12'h400, 12'hFFC};
     logic [1:0]  read_response;
 
     csr_ready_delay = 2;
 
     // Identification and reset values
-    csr_expect(CSR_ID, ID_VALUE, "ID");
+    csr_expect(CSR_ID, 32'h4D52_4C02, "ID");
+    csr_expect(CSR_COUNTER_CTRL, 0, "COUNTER_CTRL");
     csr_expect(CSR_ID | 12'h003, ID_VALUE, "ID with address bits [1:0] set");
     csr_expect(CSR_TICK_PERIOD, TICK_PERIOD_RESET, "TICK_PERIOD");
     csr_expect(CSR_STATUS, 32'h1, "STATUS");
@@ -2070,6 +2071,764 @@
     csr_ready_delay = 0;
   endtask
 
+  // ---- clear on read ----------------------------------------------------------
+
+  localparam int OPCODE_REFUSED = 2;
+
+  // Register-order index of each counter
+  localparam int RECORDS_INDEX  = 0;
+  localparam int OPCODE_INDEX   = 1;
+
+  string counter_names[COUNTERS] = '{"RECORDS_ACCEPTED", "REFUSED_OPCODE", "REFUSED_LIFETIME", "JOINS_REFUSED",
+                                     "PRUNES_MISSED", "EXPIRY_PRUNES", "WALKS_COMPLETED", "TICKS_SKIPPED"};
+
+  function automatic logic [11:0] counter_address(int index);
+    return CSR_RECORDS_ACCEPTED + 12'(4 * index);
+  endfunction
+
+  // Parity of the clk edges that are also reg_clk edges
+  int reg_edge_parity;
+
+  always @(posedge reg_clk) begin
+    reg_edge_parity = int'(cycle % 2);
+  end
+
+  // Record handshakes, logged for the timed trials
+  bit     handshake_log_on;
+  longint handshake_log[$];
+
+  always @(posedge clk) begin
+    if (handshake_log_on && rec_tvalid && rec_tready) begin
+      handshake_log.push_back(cycle);
+    end
+  end
+
+  task automatic set_counter_ctrl(input logic [31:0] data, input logic [3:0] strobe = 4'hF);
+    logic [1:0] response;
+    csr_write(CSR_COUNTER_CTRL, data, response, strobe);
+    check(response == RESP_OKAY, $sformatf("COUNTER_CTRL write 0x%08h strobe %b: response %0d", data, strobe, response));
+    model.counter_ctrl_written(data, strobe);
+  endtask
+
+  // Read of one counter, cleared when clear_on_read is 1.
+  task automatic read_counter(input int index, output logic [31:0] data, output logic [1:0] response);
+    bit clearing = model.clear_on_read;
+    csr_read(counter_address(index), data, response);
+    if (response == RESP_OKAY) begin
+      model.counter_read(index, data, clearing);
+    end
+  endtask
+
+  // Final clearing read of every predicted counter in a quiet block, then a
+  // second read that must return 0.
+  task automatic check_cleared_counters(input string where);
+    logic [31:0] data;
+    logic [1:0]  response;
+    for (int i = 0; i < COUNTERS; i++) begin
+      longint events = model.events_counted(i);
+      int     reads  = model.clearing_reads[i];
+      csr_read(counter_address(i), data, response);
+      check(response == RESP_OKAY, $sformatf("%s %s: response %0d", where, counter_names[i], response));
+      if (model.counter_predicted(i)) begin
+        check(longint'(data) == model.counter_left(i),
+              $sformatf("%s %s read %0d, expected %0d: %0d events, %0d returned by %0d clearing reads before", where,
+                        counter_names[i], data, model.counter_left(i), events, model.cleared[i], reads));
+      end
+      model.counter_read(i, data, 1);
+      if (model.counter_predicted(i)) begin
+        $display("%s %s: %0d events, %0d clearing reads summing to %0d", where, counter_names[i],
+                 events, reads + 1, model.cleared[i]);
+      end else begin
+        $display("%s %s: %0d clearing reads summing to %0d (not predicted)", where, counter_names[i],
+                 reads + 1, model.cleared[i]);
+      end
+      csr_read(counter_address(i), data, response);
+      check(response == RESP_OKAY && data == 0,
+            $sformatf("%s %s: read 0x%08h response %0d after the clearing read of a quiet block", where,
+                      counter_names[i], data, response));
+      model.counter_read(i, data, 1);
+    end
+  endtask
+
+  // ---- counters read and cleared under traffic -------------------------------
+
+  bit counter_reader_on;
+  bit counter_reader_busy;
+
+  // Reads the counters in turn. A counter fed only by records can never be
+  // ahead of the model, which counts a record at the port handshake.
+  task automatic counter_reader();
+    int index = 0;
+    counter_reader_busy = 1;
+    while (counter_reader_on) begin
+      logic [31:0] data;
+      logic [1:0]  response;
+      bit          clearing = model.clear_on_read;
+      longint      left;
+      read_counter(index, data, response);
+      check(response == RESP_OKAY, $sformatf("%s read under traffic: response %0d", counter_names[index], response));
+      left = model.counter_left(index) + (clearing ? longint'(data) : 0);
+      if (index <= 4 && model.counter_predicted(index)) begin
+        check(longint'(data) <= left, $sformatf("%s read %0d under traffic, more than the %0d events not yet returned",
+                                                counter_names[index], data, left));
+      end
+      index = (index + 1) % COUNTERS;
+      wait_cycles($urandom_range(12));
+    end
+    counter_reader_busy = 0;
+  endtask
+
+  task automatic stop_counter_reader();
+    counter_reader_on = 0;
+    while (counter_reader_busy) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Joins, prunes of present and absent members and refused records, spread
+  // over the given groups.
+  bit mixed_stream_on;
+
+  task automatic mixed_stream(input int groups[$]);
+    while (mixed_stream_on) begin
+      int group = groups[$urandom_range(groups.size() - 1)];
+      int members[$];
+      model.member_ids(group, members);
+      case ($urandom_range(9))
+        0:       send(record_word(group, $urandom_range(3999), 5, 2 + $urandom_range(1)));
+        1:       send(join_word(group, $urandom_range(3999), 0));
+        2:       send(prune_word(group, 4090));
+        3, 4:    if (members.size() > 1) begin
+                   send(prune_word(group, members[$urandom_range(members.size() - 1)]));
+                 end
+        default: if (members.size() < 12) begin
+                   send(join_word(group, $urandom_range(3999), 127));
+                 end
+      endcase
+      wait_cycles($urandom_range(30, 4));
+    end
+  endtask
+
+  // Joins of members that the capped group cannot take. Each one is refused
+  // only after the editor has searched all 64 chunks of the list, so they are
+  // kept rare to avoid stalling the intake for every slice.
+  int capped_group;
+
+  task automatic refused_joins();
+    int member = 4000;
+    while (mixed_stream_on) begin
+      wait_cycles($urandom_range(400, 250));
+      send(join_word(capped_group, member, 127));
+      member = member == 4089 ? 4000 : member + 1;
+    end
+  endtask
+
+  // Each slice sees every tick and either takes it (its epoch counts it) or
+  // counts it as skipped. With no tick after the period is raised, the sum of
+  // the epochs and of TICKS_SKIPPED is eight times the ticks sent.
+  task automatic check_ticks(input string where, input longint skipped, input longint lowered, input longint raised);
+    int     epoch;
+    longint taken = 0;
+    longint least = (raised - lowered) / TICK_PERIOD_MIN - 1;
+    longint most  = (raised - lowered) / TICK_PERIOD_MIN + 1;
+    for (int s = 0; s < SLICES; s++) begin
+      read_epoch(s, epoch);
+      taken += epoch;
+    end
+    $display("%s: %0d ticks taken by all slices, %0d skipped, %0d to %0d sent to each", where, taken, skipped, least, most);
+    check((taken + skipped) % SLICES == 0 && (taken + skipped) / SLICES >= least && (taken + skipped) / SLICES <= most,
+          $sformatf("%s: %0d ticks taken and %0d skipped in %0d slices, against %0d to %0d ticks sent", where, taken,
+                    skipped, SLICES, least, most));
+  endtask
+
+  task automatic run_clear_sum();
+    int          groups[$];
+    int          sizes[$];
+    int          expiring[$];
+    longint      lowered;
+    longint      raised;
+    walk_record  result;
+
+    set_counter_ctrl(1);
+
+    // A list at the cap of 256 members, grown before the traffic because
+    // its last joins each search a list of up to 64 chunks.
+    capped_group = 2 * GROUPS_PER_SLICE + 200;
+    grow_group(capped_group, 256);
+    wait_sent();
+    settle_group(capped_group);
+
+    set_tick_period(TICK_PERIOD_MIN);
+    lowered = csr_write_taken;
+
+    // Members that expire while the traffic runs. The walk before their
+    // expiry sets the model's floor, so a later empty walk shows them gone.
+    for (int s = 0; s < SLICES; s++) begin
+      expiring.push_back(s * GROUPS_PER_SLICE + 120);
+    end
+    foreach (expiring[i]) begin
+      for (int k = 0; k < 1 + i % 3; k++) begin
+        send(join_word(expiring[i], 100 + k, 1));
+      end
+    end
+    wait_sent();
+    foreach (expiring[i]) begin
+      settle_group(expiring[i]);
+    end
+
+    // Traffic with clearing reads
+    spread_groups(groups, 3, 10, 7);
+    random_sizes(sizes, groups.size(), 1, 8);
+    grow_groups(groups, sizes);
+    ready_percent = 80;
+    all_ready(READY_RANDOM);
+    random_requests(groups);
+    counter_reader_on = 1;
+    mixed_stream_on   = 1;
+    fork
+      counter_reader();
+      mixed_stream(groups);
+      refused_joins();
+    join_none
+
+    wait_cycles(4500);
+
+    note($sformatf("traffic stopped, %0d records waiting, rec_tready %0d", record_queue.size(), rec_tready));
+    mixed_stream_on = 0;
+    wait_sent();
+    stop_counter_reader();
+    drain_walks();
+    all_ready(READY_HIGH);
+    // A slice that skipped ticks prunes later, so each group is walked until
+    // its expired members are gone.
+    foreach (expiring[i]) begin
+      longint start = cycle;
+      do begin
+        walk(expiring[i], 0, result);
+      end while (result.ids.size() > 0 && cycle - start < 8000);
+      check(result.done && result.ids.size() == 0,
+            $sformatf("group %0d returned %0d members 8000 cycles after the traffic", expiring[i], result.ids.size()));
+    end
+    void'(model.settle_expired(cycle));
+    for (int i = 0; i < COUNTERS - 1; i++) begin
+      check(model.counter_predicted(i) && model.events_counted(i) > 0,
+            $sformatf("the traffic left %s without events or unpredicted", counter_names[i]));
+    end
+
+    // No more ticks, then the last sweep ends
+    set_tick_period(TICK_PERIOD_RESET);
+    raised = csr_write_taken;
+    wait_cycles(3000);
+    check_cleared_counters("clear_sum");
+    check(model.cleared[COUNTERS - 1] > 0, "no tick was skipped under the traffic");
+    check_ticks("clear_sum", model.cleared[COUNTERS - 1], lowered, raised);
+  endtask
+
+  // ---- timed reads ------------------------------------------------------------
+
+  // Offers one refused record for each handshake edge and reads a counter at
+  // read edge (a reg_clk edge). The read is dropped when it is not accepted
+  // at that edge. With rready_hold set the data are never taken.
+  task automatic timed_read(input int index, input longint handshakes[$], input longint read_edge,
+                            output logic [31:0] data, output logic [1:0] response, output bit accepted,
+                            input bit rready_hold = 0, input bit write_ctrl = 0, input logic [31:0] ctrl_data = 0,
+                            input bit register_read = 1);
+    longint last = read_edge;
+    bit     clearing = model.clear_on_read;
+    foreach (handshakes[i]) begin
+      if (handshakes[i] > last) begin
+        last = handshakes[i];
+      end
+      check(handshakes[i] - 2 > cycle, $sformatf("handshake %0d planned too late at %0d", handshakes[i], cycle));
+    end
+    check(read_edge % 2 == reg_edge_parity && read_edge - 1 > cycle,
+          $sformatf("read edge %0d is no reg_clk edge ahead of %0d", read_edge, cycle));
+    handshake_log.delete();
+    handshake_log_on = 1;
+    accepted = 0;
+    data     = '0;
+    response = RESP_NONE;
+    csr_rready = 1'b0;
+    while (cycle <= last) begin
+      @(negedge clk);
+      foreach (handshakes[i]) begin
+        if (handshakes[i] - 2 == cycle) begin
+          send(record_word(3 * GROUPS_PER_SLICE + 7, int'(handshakes[i] % 4000), 9, OPCODE_REFUSED));
+        end
+      end
+      if (cycle == read_edge - 1) begin
+        csr_arvalid = 1'b1;
+        csr_araddr  = counter_address(index);
+        if (write_ctrl) begin
+          csr_awvalid = 1'b1;
+          csr_awaddr  = CSR_COUNTER_CTRL;
+          csr_wvalid  = 1'b1;
+          csr_wdata   = ctrl_data;
+          csr_wstrb   = 4'hF;
+          csr_bready  = 1'b1;
+        end
+      end
+      if (cycle == read_edge) begin
+        csr_arvalid = 1'b0;
+        csr_awvalid = 1'b0;
+        csr_wvalid  = 1'b0;
+        csr_rready  = !rready_hold;
+      end
+      @(posedge clk);
+      if (cycle == read_edge) begin
+        accepted = csr_arready;
+        check(reg_clk, $sformatf("read edge %0d is no reg_clk edge", read_edge));
+        if (write_ctrl) begin
+          check(csr_awready && csr_wready, "COUNTER_CTRL write beside the read was not accepted at the read edge");
+          model.counter_ctrl_written(ctrl_data, 4'hF);
+        end
+      end else if (accepted && response == RESP_NONE && cycle % 2 == reg_edge_parity && csr_rvalid && csr_rready) begin
+        data     = csr_rdata;
+        response = csr_rresp;
+      end
+    end
+    if (accepted && !rready_hold && response == RESP_NONE) begin
+      for (int waited = 0; waited < 20; waited++) begin
+        @(posedge clk);
+        if (cycle % 2 == reg_edge_parity && csr_rvalid && csr_rready) begin
+          data     = csr_rdata;
+          response = csr_rresp;
+          break;
+        end
+      end
+    end
+    @(negedge clk);
+    csr_rready = 1'b0;
+    csr_bready = 1'b0;
+    wait_cycles(16);
+    handshake_log_on = 0;
+    check(handshake_log.size() == handshakes.size(), $sformatf("%0d of %0d timed records taken",
+                                                              handshake_log.size(), handshakes.size()));
+    foreach (handshake_log[i]) begin
+      if (i < handshakes.size()) begin
+        check(handshake_log[i] == handshakes[i], $sformatf("timed record taken at %0d, planned for %0d",
+                                                           handshake_log[i], handshakes[i]));
+      end
+    end
+    if (accepted && response == RESP_OKAY && register_read) begin
+      model.counter_read(index, data, clearing);
+    end
+  endtask
+
+  // First reg_clk edge at least the given distance ahead
+  function automatic longint read_edge_after(int distance);
+    longint edge_number = cycle + distance;
+    if (edge_number % 2 != reg_edge_parity) begin
+      edge_number++;
+    end
+    return edge_number;
+  endfunction
+
+  // The increment edge of a refused record lies a fixed number of edges
+  // after its handshake. It is found from reads that do not clear: the
+  // read at R shows the record once its increment edge is R - 1 or earlier.
+  task automatic measure_increment_delay(input int index, output int delay);
+    int first = -1;
+    delay = -1;
+    for (int distance = 1; distance <= 24; distance++) begin
+      longint      handshakes[$];
+      longint      read_edge = read_edge_after(40);
+      longint      prior    = model.counter_left(index);
+      logic [31:0] data;
+      logic [1:0]  response;
+      bit          accepted;
+      bit          seen;
+      handshakes.push_back(read_edge - distance);
+      timed_read(index, handshakes, read_edge, data, response, accepted);
+      check(accepted && response == RESP_OKAY, $sformatf("%s timed read: accepted %0d, response %0d",
+                                                         counter_names[index], accepted, response));
+      seen = longint'(data) == prior + 1;
+      check(seen || longint'(data) == prior, $sformatf("%s read %0d, expected %0d or %0d", counter_names[index],
+                                                       data, prior, prior + 1));
+      if (seen && first < 0) begin
+        first = distance;
+      end
+      check(!(first >= 0 && !seen), $sformatf("%s: record %0d edges before the read missing after one %0d edges before was seen",
+                                             counter_names[index], distance, first));
+    end
+    check(first > 1, $sformatf("%s: no increment edge found (first distance %0d)", counter_names[index], first));
+    delay = first - 1;
+    note($sformatf("%s counts a record at the edge %0d after its handshake", counter_names[index], delay));
+  endtask
+
+  // Records whose increment edges fall at R + offset, for each offset whose
+  // bit is set in the mask, with offsets from first_offset upwards.
+  function automatic void plan_events(ref longint handshakes[$], input longint read_edge, input int delay,
+                                      input int mask, input int first_offset, input int offsets);
+    handshakes.delete();
+    for (int k = 0; k < offsets; k++) begin
+      if (mask[k]) begin
+        handshakes.push_back(read_edge + first_offset + k - delay);
+      end
+    end
+  endfunction
+
+  function automatic int events_below(int mask, int first_offset, int offsets, int limit);
+    int count = 0;
+    for (int k = 0; k < offsets; k++) begin
+      if (mask[k] && first_offset + k < limit) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  task automatic run_clear_edges();
+    int          delay[2];
+    int          first_offset = -2;
+    int          offsets      = 6;
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          accepted;
+
+    // Reads that do not clear keep counting
+    for (int i = 0; i < 2; i++) begin
+      measure_increment_delay(i, delay[i]);
+    end
+    for (int i = 0; i < 2; i++) begin
+      csr_expect(counter_address(i), model.counter_left(i), {counter_names[i], " after reads without clear"});
+      csr_expect(counter_address(i), model.counter_left(i), {counter_names[i], " read again without clear"});
+    end
+
+    // Every set of increment edges from R - 2 to R + 3
+    set_counter_ctrl(1);
+    for (int i = 0; i < 2; i++) begin
+      read_counter(i, data, response);
+    end
+    for (int trial = 0; trial < 2 * (1 << offsets); trial++) begin
+      int     index = trial % 2;
+      int     mask  = trial / 2;
+      longint handshakes[$];
+      longint read_edge = read_edge_after(40);
+      longint prior    = model.counter_left(index);
+      int     early     = events_below(mask, first_offset, offsets, 0);
+      int     late      = events_below(mask, first_offset, offsets, 99) - early;
+      plan_events(handshakes, read_edge, delay[index], mask, first_offset, offsets);
+      timed_read(index, handshakes, read_edge, data, response, accepted);
+      check(accepted && response == RESP_OKAY && longint'(data) == prior + early,
+            $sformatf("%s clearing read with increments at R+(%0d)..R+(%0d) mask %b: read %0d, expected %0d",
+                      counter_names[index], first_offset, first_offset + offsets - 1, mask, data, prior + early));
+      read_counter(index, data, response);
+      check(response == RESP_OKAY && data == late,
+            $sformatf("%s read after the clear, increments mask %b from R+(%0d): %0d, expected %0d",
+                      counter_names[index], mask, first_offset, data, late));
+    end
+
+    // Clear off again: the counter keeps counting
+    set_counter_ctrl(0);
+    for (int round = 0; round < 3; round++) begin
+      longint handshakes[$];
+      longint read_edge = read_edge_after(40);
+      longint prior    = model.counter_left(OPCODE_INDEX);
+      plan_events(handshakes, read_edge, delay[OPCODE_INDEX], 6'b111111, first_offset, offsets);
+      timed_read(OPCODE_INDEX, handshakes, read_edge, data, response, accepted);
+      check(accepted && response == RESP_OKAY && longint'(data) == prior + 2,
+            $sformatf("REFUSED_OPCODE without clear: read %0d, expected %0d", data, prior + 2));
+    end
+    for (int i = 0; i < 2; i++) begin
+      csr_expect(counter_address(i), model.counter_left(i), {counter_names[i], " counting on after clear off"});
+    end
+    set_counter_ctrl(1);
+    check_cleared_counters("clear_edges");
+  endtask
+
+  // ---- COUNTER_CTRL -----------------------------------------------------------
+
+  task automatic run_counter_ctrl();
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          accepted;
+    int          delay;
+    longint      handshakes[$];
+    longint      read_edge;
+    longint      prior;
+    logic [11:0] others[6] = '{CSR_ID, CSR_STATUS, CSR_TICK_PERIOD, CSR_COUNTER_CTRL, 12'h01C, 12'h080};
+
+    csr_expect(CSR_COUNTER_CTRL, 0, "COUNTER_CTRL after reset");
+
+    // Bit 0 only, written with strobe 0
+    set_counter_ctrl(32'h0000_0001);
+    csr_expect(CSR_COUNTER_CTRL, 1, "COUNTER_CTRL after writing 1");
+    set_counter_ctrl(32'hFFFF_FFFE);
+    csr_expect(CSR_COUNTER_CTRL, 0, "COUNTER_CTRL after writing 0xFFFFFFFE");
+    set_counter_ctrl(32'hFFFF_FFFF);
+    csr_expect(CSR_COUNTER_CTRL, 1, "COUNTER_CTRL after writing 0xFFFFFFFF");
+    set_counter_ctrl(32'h0000_0000, 4'b1110);
+    csr_expect(CSR_COUNTER_CTRL, 1, "COUNTER_CTRL 1 after writing 0 with strobe 0 low");
+    set_counter_ctrl(32'hFFFF_FFFE, 4'b0001);
+    csr_expect(CSR_COUNTER_CTRL, 0, "COUNTER_CTRL after writing 0 with strobe 0 only");
+    set_counter_ctrl(32'hFFFF_FFFF, 4'b1110);
+    csr_expect(CSR_COUNTER_CTRL, 0, "COUNTER_CTRL 0 after writing 1 with strobe 0 low");
+    set_counter_ctrl(32'h0000_0001, 4'b0001);
+    csr_expect(CSR_COUNTER_CTRL, 1, "COUNTER_CTRL after writing 1 with strobe 0 only");
+    csr_expect(CSR_COUNTER_CTRL | 12'h003, 1, "COUNTER_CTRL with address bits [1:0] set");
+
+    // Other reads clear nothing
+    send(record_word(3 * GROUPS_PER_SLICE + 7, 1, 9, OPCODE_REFUSED));
+    send(record_word(3 * GROUPS_PER_SLICE + 7, 2, 9, 3));
+    wait_sent();
+    wait_cycles(20);
+    foreach (others[i]) begin
+      csr_read(others[i], data, response);
+    end
+    read_counter(RECORDS_INDEX, data, response);
+    check(response == RESP_OKAY && data == 2, $sformatf("RECORDS_ACCEPTED read %0d after other reads, expected 2", data));
+    read_counter(OPCODE_INDEX, data, response);
+    check(response == RESP_OKAY && data == 2, $sformatf("REFUSED_OPCODE read %0d after other reads, expected 2", data));
+    read_counter(RECORDS_INDEX, data, response);
+    check(response == RESP_OKAY && data == 0, $sformatf("RECORDS_ACCEPTED read %0d after its clear", data));
+
+    // Write and read in one cycle: the read sees the bit before the write
+    set_counter_ctrl(0);
+    measure_increment_delay(OPCODE_INDEX, delay);
+    prior = model.counter_left(OPCODE_INDEX);
+    read_edge = read_edge_after(40);
+    handshakes.delete();
+    handshakes.push_back(read_edge - 20);
+    timed_read(OPCODE_INDEX, handshakes, read_edge, data, response, accepted, 0, 1, 32'h1);
+    check(accepted && response == RESP_OKAY && longint'(data) == prior + 1,
+          $sformatf("REFUSED_OPCODE read beside the write of 1: %0d, expected %0d", data, prior + 1));
+    csr_expect(CSR_COUNTER_CTRL, 1, "COUNTER_CTRL written beside a read");
+    check(model.clear_on_read, "model missed the write beside the read");
+    read_counter(OPCODE_INDEX, data, response);
+    check(response == RESP_OKAY && longint'(data) == prior + 1,
+          $sformatf("REFUSED_OPCODE cleared by a read beside the write of 1: read %0d, expected %0d", data, prior + 1));
+
+    read_edge = read_edge_after(40);
+    handshakes.delete();
+    handshakes.push_back(read_edge - 20);
+    handshakes.push_back(read_edge + 1);
+    timed_read(OPCODE_INDEX, handshakes, read_edge, data, response, accepted, 0, 1, 32'h0);
+    check(accepted && response == RESP_OKAY && data == 1,
+          $sformatf("REFUSED_OPCODE read beside the write of 0: %0d, expected 1", data));
+    csr_expect(CSR_COUNTER_CTRL, 0, "COUNTER_CTRL written to 0 beside a read");
+    csr_expect(counter_address(OPCODE_INDEX), 1, "REFUSED_OPCODE cleared by the read beside the write of 0");
+
+    set_counter_ctrl(1);
+    check_cleared_counters("counter_ctrl");
+  endtask
+
+  // ---- resets against the clear ------------------------------------------------
+
+  // Drops rst_n or reg_rst_n for its minimum length so that the reset
+  // reaches its registers at the given clk edge.
+  task automatic reset_reaching(input bit core, input longint reach_edge);
+    longint fall = core ? reach_edge - CORE_RESET_DEPTH - 1 : reach_edge - 2 * REG_RESET_DEPTH - 1;
+    check(fall > cycle, $sformatf("reset for edge %0d planned too late at %0d", reach_edge, cycle));
+    while (cycle < fall) begin
+      @(negedge clk);
+    end
+    if (core) begin
+      rst_n = 1'b0;
+    end else begin
+      reg_rst_n = 1'b0;
+    end
+    repeat (core ? CORE_RESET_MIN : 2 * REG_RESET_MIN) @(negedge clk);
+    rst_n     = 1'b1;
+    reg_rst_n = 1'b1;
+  endtask
+
+  task automatic settled_records(input int count);
+    for (int i = 0; i < count; i++) begin
+      send(record_word(3 * GROUPS_PER_SLICE + 7, i, 9, OPCODE_REFUSED));
+    end
+    wait_sent();
+    wait_cycles(20);
+  endtask
+
+  task automatic run_clear_reset_edges();
+    int          delay;
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          accepted;
+
+    measure_increment_delay(OPCODE_INDEX, delay);
+
+    // Core reset reaching the counters at R - 2 to R + 3
+    for (int offset = -2; offset <= 3; offset++) begin
+      longint handshakes[$];
+      longint read_edge;
+      int     prior;
+      set_counter_ctrl(1);
+      read_counter(OPCODE_INDEX, data, response);
+      settled_records(3 + offset + 2);
+      prior = int'(model.counter_left(OPCODE_INDEX));
+      read_edge = read_edge_after(40);
+      fork
+        reset_reaching(1, read_edge + offset);
+        timed_read(OPCODE_INDEX, handshakes, read_edge, data, response, accepted, 0, 0, 0, 0);
+      join
+      check(accepted && response == RESP_OKAY && data == (offset < 0 ? 0 : prior),
+            $sformatf("REFUSED_OPCODE read with the core reset at R+(%0d): %0d response %0d, expected %0d",
+                      offset, data, response, offset < 0 ? 0 : prior));
+      csr_expect(CSR_COUNTER_CTRL, 1, $sformatf("COUNTER_CTRL through the core reset at R+(%0d)", offset));
+      read_counter(OPCODE_INDEX, data, response);
+      check(response == RESP_OKAY && data == 0, $sformatf("REFUSED_OPCODE read %0d as the core reset at R+(%0d) ends",
+                                                          data, offset));
+      wait_ready();
+      read_counter(OPCODE_INDEX, data, response);
+      check(response == RESP_OKAY && data == 0, $sformatf("REFUSED_OPCODE read %0d after the core reset at R+(%0d)",
+                                                          data, offset));
+      settled_records(2);
+      read_counter(OPCODE_INDEX, data, response);
+      check(response == RESP_OKAY && data == 2,
+            $sformatf("REFUSED_OPCODE read %0d after 2 records following the core reset at R+(%0d)", data, offset));
+      read_counter(OPCODE_INDEX, data, response);
+      check(response == RESP_OKAY && data == 0, $sformatf("REFUSED_OPCODE not cleared after the core reset at R+(%0d)", offset));
+    end
+
+    // Register reset reaching its registers at R - 2 to R + 4, with records
+    // counted at R - 3, R and R + 1, and the data taken or left. The port
+    // registers, counter_clear among them, take it one reg_clk edge earlier,
+    // at R + port, and the outcome follows that edge.
+    for (int trial = 0; trial < 5; trial++) begin
+      int     offset      = trial < 2 ? 2 * trial - 2 : (trial < 4 ? 2 : 4);
+      int     port        = offset - 2 * (REG_RESET_DEPTH - REG_PORT_RESET_DEPTH);
+      bit     rready_hold = trial != 3;
+      longint handshakes[$];
+      longint read_edge;
+      int     prior;
+      int     total;
+      logic [31:0] counter_now;
+      logic [1:0]  timed_response;
+      set_counter_ctrl(1);
+      read_counter(OPCODE_INDEX, data, response);
+      settled_records(2);
+      read_edge = read_edge_after(40);
+      plan_events(handshakes, read_edge, delay, 5'b11001, -3, 5);
+      prior = int'(model.counter_left(OPCODE_INDEX)) + 1;
+      total  = prior + 2;
+      fork
+        reset_reaching(0, read_edge + offset);
+        timed_read(OPCODE_INDEX, handshakes, read_edge, data, timed_response, accepted, rready_hold);
+      join
+      model.reset_registers();
+      csr_read(CSR_COUNTER_CTRL, counter_now, response);
+      check(response == RESP_OKAY && counter_now == 0,
+            $sformatf("first access after the register reset at R+(%0d): COUNTER_CTRL 0x%08h response %0d", offset, counter_now, response));
+      csr_read(counter_address(OPCODE_INDEX), counter_now, response);
+      check(response == RESP_OKAY, $sformatf("REFUSED_OPCODE after the register reset at R+(%0d): response %0d", offset, response));
+      if (port <= 0) begin
+        check(!(port < 0 && accepted) && timed_response == RESP_NONE && counter_now == total,
+              $sformatf("port registers reset at R+(%0d): read accepted %0d response %0d, counter %0d, expected no read and %0d",
+                        port, accepted, timed_response, counter_now, total));
+      end else begin
+        check(accepted && counter_now == 2,
+              $sformatf("port registers reset at R+(%0d): read accepted %0d, counter %0d, expected the clear to leave 2",
+                        port, accepted, counter_now));
+        if (!rready_hold) begin
+          check(timed_response == RESP_OKAY && data == prior,
+                $sformatf("port registers reset at R+(%0d) with rready high: read %0d response %0d, expected %0d", port,
+                          data, timed_response, prior));
+        end
+      end
+      if (accepted && timed_response != RESP_OKAY && counter_now == 2) begin
+        model.counter_read(OPCODE_INDEX, prior, 1);
+      end
+    end
+    set_counter_ctrl(1);
+    check_cleared_counters("clear_reset_edges");
+  endtask
+
+  // ---- clear with each reset in traffic ----------------------------------------
+
+  task automatic run_clear_resets();
+    int          groups[$];
+    int          sizes[$];
+    logic [31:0] data;
+    logic [1:0]  response;
+
+    set_counter_ctrl(1);
+    spread_groups(groups, 3, 10, 7);
+    random_sizes(sizes, groups.size(), 1, 8);
+    grow_groups(groups, sizes);
+    ready_percent = 80;
+    all_ready(READY_RANDOM);
+    random_requests(groups);
+    counter_reader_on = 1;
+    mixed_stream_on   = 1;
+    fork
+      counter_reader();
+      mixed_stream(groups);
+    join_none
+    wait_cycles(800);
+
+    // Register reset alone
+    stop_counter_reader();
+    pulse_resets(0, 1);
+    model.reset_registers();
+    csr_read(CSR_COUNTER_CTRL, data, response);
+    check(response == RESP_OKAY && data == 0,
+          $sformatf("first access after the register reset: COUNTER_CTRL 0x%08h response %0d", data, response));
+    for (int i = 0; i < 2; i++) begin
+      read_counter(i, data, response);
+      check(response == RESP_OKAY, $sformatf("%s after the register reset: response %0d", counter_names[i], response));
+    end
+    set_counter_ctrl(1);
+    counter_reader_on = 1;
+    fork
+      counter_reader();
+    join_none
+    wait_cycles(800);
+
+    // Core reset alone
+    pulse_resets(1, 0);
+    stop_counter_reader();
+    csr_read(CSR_COUNTER_CTRL, data, response);
+    check(response == RESP_OKAY && data == 1,
+          $sformatf("first access after the core reset: COUNTER_CTRL 0x%08h response %0d", data, response));
+    send(record_word(3 * GROUPS_PER_SLICE + 7, 1, 9, OPCODE_REFUSED));
+    wait_ready();
+    counter_reader_on = 1;
+    fork
+      counter_reader();
+    join_none
+    random_requests(groups);
+    wait_cycles(1200);
+
+    mixed_stream_on = 0;
+    wait_sent();
+    stop_counter_reader();
+    drain_walks();
+    wait_cycles(50);
+    check_cleared_counters("clear_resets");
+  endtask
+
+  // ---- clear on read, all cases --------------------------------------------
+
+  // Every case ends with a quiet block and clear_on_read at 1. Both resets at
+  // their minimum length then bring the block and the model back to the state
+  // after power-up, so no case depends on the one before it.
+  task automatic restart_case(input string name);
+    wait_sent();
+    drain_walks();
+    all_ready(READY_HIGH);
+    ready_percent = 100;
+    pulse_resets(1, 1);
+    model.reset_registers();
+    wait_ready();
+    csr_expect(CSR_COUNTER_CTRL, 0, {"COUNTER_CTRL before ", name});
+    note($sformatf("case %s started", name));
+  endtask
+
+  task automatic run_clear_on_read();
+    csr_expect(CSR_ID, 32'h4D52_4C02, "ID");
+    run_clear_sum();
+    restart_case("clear_edges");
+    run_clear_edges();
+    restart_case("counter_ctrl");
+    run_counter_ctrl();
+    restart_case("clear_resets");
+    run_clear_resets();
+    restart_case("clear_reset_edges");
+    run_clear_reset_edges();
+  endtask
+
   // ---- resets ---------------------------------------------------------------
 
   // Both pins change on a falling edge of clk. Eight clk cycles hold a pin
@@ -2147,6 +2906,7 @@
     csr_expect(CSR_TICK_PERIOD, TICK_PERIOD_RESET, {name, " TICK_PERIOD"});
     csr_expect(CSR_INJECT_LO, 0, {name, " INJECT_LO"});
     csr_expect(CSR_INJECT_HI, 0, {name, " INJECT_HI"});
+    csr_expect(CSR_COUNTER_CTRL, 0, {name, " COUNTER_CTRL"});
   endtask
 
   // Reads ID from the first cycle after reg_rst_n rises.
@@ -2625,6 +3385,10 @@
     csr_write_taken   = -1;
     edit_stream_on    = 0;
     merge_trace_on    = 0;
+    handshake_log_on  = 0;
+    counter_reader_on   = 0;
+    counter_reader_busy = 0;
+    mixed_stream_on   = 0;
     core_rst_seen     = 1'b0;
     reg_rst_seen      = 1'b0;
     powered_up        = 1'b0;
@@ -2670,6 +3434,7 @@
       "csr":          watchdog_cycles = 60000;
       "resets":       watchdog_cycles = 150000;
       "slices":       watchdog_cycles = 80000;
+      "clear_on_read": watchdog_cycles = 100000;
       default:        watchdog_cycles = 1000;
     endcase
 
@@ -2689,6 +3454,7 @@
       "csr":          run_csr();
       "resets":       run_resets();
       "slices":       run_slices();
+      "clear_on_read": run_clear_on_read();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
 
diff -ruN a/tb/mrl_tb_pkg.sv b/tb/mrl_tb_pkg.sv
--- a/tb/mrl_tb_pkg.sv	2026-12-24 18:12:15.669807225 +0000
+++ b/tb/mrl_tb_pkg.sv	2026-12-24 18:17:16.281148019 +0000
@@ -14,6 +14,7 @@
   localparam logic [11:0] CSR_INJECT_LO        = 12'h00C;
   localparam logic [11:0] CSR_INJECT_HI        = 12'h010;
   localparam logic [11:0] CSR_INJECT_CTRL      = 12'h014;
+  localparam logic [11:0] CSR_COUNTER_CTRL     = 12'h018;
   localparam logic [11:0] CSR_RECORDS_ACCEPTED = 12'h020;
   localparam logic [11:0] CSR_REFUSED_OPCODE   = 12'h024;
   localparam logic [11:0] CSR_REFUSED_LIFETIME = 12'h028;
@@ -25,9 +26,10 @@
   localparam logic [11:0] CSR_SLICE_FREE       = 12'h040;
   localparam logic [11:0] CSR_SLICE_EPOCH      = 12'h060;
 
-  localparam logic [31:0] ID_VALUE             = 32'h4D52_4C01;
+  localparam logic [31:0] ID_VALUE             = 32'h4D52_4C02;
   localparam int          TICK_PERIOD_RESET    = 850000;
   localparam int          TICK_PERIOD_MIN      = 1024;
+  localparam int          COUNTERS             = 8;
 
   localparam int          STATUS_INIT_DONE     = 0;
   localparam int          STATUS_CORE_IN_RESET = 1;
@@ -58,6 +60,10 @@
   localparam int CORE_RESET_MIN    = 8;
   localparam int REG_RESET_MIN     = 4;
 
+  // The register port's own registers take the register reset one edge
+  // ahead of the rest of the register domain.
+  localparam int REG_PORT_RESET_DEPTH = 2;
+
   localparam int OPCODE_JOIN       = 0;
   localparam int OPCODE_PRUNE      = 1;
 

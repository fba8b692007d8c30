// ============================================================================
// mrl_slice_xtb.sv  Slice testbench at the ports, against a list model
// ============================================================================

`timescale 1ns / 1ps

module mrl_slice_xtb;

  localparam int CONTEXTS = mrl_pkg::WALK_CONTEXTS;
  localparam int LANES    = 4;
  localparam int GROUPS   = 256;
  localparam int IDS      = 4096;
  localparam int CHUNKS   = 1024;
  localparam int RESERVE  = 64;
  localparam int TAGS     = 128;
  localparam int HISTORY  = 400;

  // ==========================================================================
  // Clock, reset and random numbers
  // ==========================================================================

  real         period_ns;
  logic        clk      = 1'b0;
  logic        core_rst = 1'b1;
  longint      cycle    = 0;
  longint      watchdog = 2000000;
  int          errors   = 0;
  string       test_name;
  int unsigned random_state = 32'h1234_5678;

  initial begin
    period_ns = 1.1765;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The bench keeps its own generator, so a seed gives the same run in
  // every simulator.
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                                  rec_valid    = 1'b0;
  logic                                  rec_ready;
  logic [7:0]                            rec_group    = '0;
  logic [11:0]                           rec_id       = '0;
  logic [6:0]                            rec_lifetime = '0;
  logic                                  rec_prune    = 1'b0;
  logic                                  tick         = 1'b0;
  logic                                  init_done;
  logic [10:0]                           free_chunks;
  logic [7:0]                            epoch;
  logic                                  evt_join_refused;
  logic                                  evt_prune_missed;
  logic                                  evt_expiry_pruned;
  logic                                  evt_tick_skipped;
  logic                                  evt_join_applied;
  logic                                  evt_prune_applied;
  logic                                  req_valid    = 1'b0;
  logic [1:0]                            req_channel  = '0;
  logic [7:0]                            req_group    = '0;
  logic [6:0]                            req_tag      = '0;
  logic [3:0]                            walk_done;
  logic [3:0]                            lane_valid;
  logic [239:0]                          lane_data;
  logic [3:0]                            lane_ready   = 4'h0;
  logic [mrl_pkg::SLICE_SCAN_CHAINS-1:0] scan_out;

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

  // ==========================================================================
  // List model
  // ==========================================================================

  // A list is held as its IDs in walk order. Every chunk but the head is
  // full, so the IDs alone fix the chunks.
  int         list_ids     [GROUPS][$];
  bit         present      [GROUPS][IDS];
  logic [7:0] expiry       [GROUPS][IDS];
  int         expiry_span  [GROUPS][IDS];
  int         pending      [GROUPS][IDS];
  int         pending_sweep[GROUPS][IDS];
  bit         unsettled    [GROUPS];
  int         unsettle_gen [GROUPS];
  string      history      [GROUPS][$];
  int         history_base [GROUPS];

  localparam int NOT_PENDING   = 0;
  localparam int SURE_PENDING  = 1;
  localparam int MAYBE_PENDING = 2;

  function automatic int head_size(int members);
    return (members == 0) ? 0 : ((members - 1) % 4) + 1;
  endfunction

  function automatic int chunks_of(int members);
    return (members + 3) / 4;
  endfunction

  function automatic int used_chunks();
    int total;
    total = 0;
    for (int g = 0; g < GROUPS; g++) begin
      total += chunks_of(list_ids[g].size());
    end
    return total;
  endfunction

  function automatic string version_text(int group);
    string text;
    int    head;
    int    members;
    members = list_ids[group].size();
    if (members == 0) begin
      return "-";
    end
    head = head_size(members);
    text = "";
    for (int i = 0; i < members; i++) begin
      if (i != 0) begin
        text = {text, ((i - head) % 4 == 0 && i >= head) ? "|" : ","};
      end
      text = {text, $sformatf("%0d", list_ids[group][i])};
    end
    return text;
  endfunction

  function automatic void push_version(int group);
    history[group].push_back(version_text(group));
    if (history[group].size() > HISTORY) begin
      void'(history[group].pop_front());
      history_base[group]++;
    end
  endfunction

  function automatic int version_count(int group);
    return history_base[group] + history[group].size();
  endfunction

  function automatic int find_member(int group, int id);
    for (int i = 0; i < list_ids[group].size(); i++) begin
      if (list_ids[group][i] == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Join rule: the ID takes the next slot of a head that has room, else a
  // new head chunk in front.
  function automatic void model_join(int group, int id);
    int head;
    head = head_size(list_ids[group].size());
    if (head == 0 || head == 4) begin
      list_ids[group].push_front(id);
    end else begin
      list_ids[group].insert(head, id);
    end
  endfunction

  // Prune rule: the last ID of the head fills the hole, and a head left
  // empty is dropped.
  function automatic void model_prune(int group, int index);
    int head;
    head = head_size(list_ids[group].size());
    if (index != head - 1) begin
      list_ids[group][index] = list_ids[group][head - 1];
    end
    list_ids[group].delete(head - 1);
  endfunction

  // A member is expired when the epoch has passed its expiry by 1 to 128
  function automatic bit is_expired(logic [7:0] now, logic [7:0] when);
    logic [7:0] age;
    age = now - when;
    return (age != 8'd0) && (age <= 8'd128);
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    int         group;
    int         id;
    int         lifetime;
    bit         prune;
    logic [7:0] epoch;
    longint     accepted;
  } record_t;

  record_t record_queue [$];
  record_t sent_queue   [$];

  int  joins_applied   = 0;
  int  joins_refreshed = 0;
  int  joins_refused   = 0;
  int  prunes_applied  = 0;
  int  prunes_missed   = 0;
  int  expiry_pruned   = 0;
  int  record_gap_pct  = 10;
  int  held_cycles     = 0;

  longint last_record_event = 0;
  longint last_expiry_event = 0;

  logic [7:0] epoch_seen = 8'd0;

  function automatic void send_join(int group, int id, int lifetime);
    record_t record;
    record.group    = group;
    record.id       = id;
    record.lifetime = lifetime;
    record.prune    = 1'b0;
    record.epoch    = 8'd0;
    record.accepted = 0;
    record_queue.push_back(record);
  endfunction

  function automatic void send_prune(int group, int id);
    record_t record;
    record.group    = group;
    record.id       = id;
    record.lifetime = 0;
    record.prune    = 1'b1;
    record.epoch    = 8'd0;
    record.accepted = 0;
    record_queue.push_back(record);
  endfunction

  function automatic bit records_idle();
    return record_queue.size() == 0 && sent_queue.size() == 0 && !rec_valid;
  endfunction

  localparam int JOIN_APPLIED  = 0;
  localparam int JOIN_REFUSED  = 1;
  localparam int PRUNE_APPLIED = 2;
  localparam int PRUNE_MISSED  = 3;

  // Expiry prunes that the current sweep must and may apply
  int sweep_number = 0;
  int sweep_min    = 0;
  int sweep_max    = 0;
  int sweep_seen   = 0;

  function automatic void set_expiry(record_t record, int group, int id);
    expiry[group][id]      = record.epoch + 8'(record.lifetime);
    expiry_span[group][id] = int'(8'(epoch_seen - record.epoch));
  endfunction

  // A pending member that a record reaches first leaves the sweep's count
  function automatic void pending_overtaken(int group, int id, bit event_gone);
    if (pending[group][id] != NOT_PENDING && pending_sweep[group][id] == sweep_number) begin
      if (pending[group][id] == SURE_PENDING) begin
        sweep_min--;
      end
      if (event_gone) begin
        sweep_max--;
      end
    end
    pending[group][id] = NOT_PENDING;
  endfunction

  function automatic void apply_record(record_t record, int outcome);
    int  group;
    int  id;
    int  index;
    int  members;
    bit  refuse;
    string name;
    group = record.group;
    id    = record.id;
    name  = $sformatf("%s of ID %0d in group %0d", record.prune ? "prune" : "join", id, group);

    if (!record.prune) begin
      if (outcome != JOIN_APPLIED && outcome != JOIN_REFUSED) begin
        fail({name, " answered as a prune"});
        return;
      end
      if (present[group][id]) begin
        if (outcome != JOIN_APPLIED) begin
          fail({name, " refused although the member is present"});
        end
        joins_refreshed++;
        pending_overtaken(group, id, 1'b0);
        set_expiry(record, group, id);
        return;
      end
      if (unsettled[group]) begin
        fail({name, " of a new member sent to an unsettled group"});
        return;
      end
      members = list_ids[group].size();
      refuse  = (members == 256) || (CHUNKS - used_chunks() < RESERVE + 1);
      if (refuse && outcome != JOIN_REFUSED) begin
        fail($sformatf("%s applied with %0d members and %0d free chunks", name, members, CHUNKS - used_chunks()));
      end else if (!refuse && outcome != JOIN_APPLIED) begin
        fail($sformatf("%s refused with %0d members and %0d free chunks", name, members, CHUNKS - used_chunks()));
      end
      if (outcome == JOIN_APPLIED) begin
        joins_applied++;
        model_join(group, id);
        present[group][id] = 1'b1;
        set_expiry(record, group, id);
        push_version(group);
      end else begin
        joins_refused++;
      end
      return;
    end

    if (outcome != PRUNE_APPLIED && outcome != PRUNE_MISSED) begin
      fail({name, " answered as a join"});
      return;
    end
    if (!present[group][id]) begin
      if (outcome != PRUNE_MISSED) begin
        fail({name, " applied to an absent member"});
      end
      prunes_missed++;
      return;
    end
    if (pending[group][id] != NOT_PENDING) begin
      // The expiry prune may have come first, and then the record misses
      pending_overtaken(group, id, outcome == PRUNE_APPLIED);
      present[group][id] = 1'b0;
      if (outcome == PRUNE_APPLIED) begin
        prunes_applied++;
      end else begin
        prunes_missed++;
      end
      return;
    end
    if (outcome != PRUNE_APPLIED) begin
      fail({name, " missed a present member"});
      return;
    end
    prunes_applied++;
    present[group][id] = 1'b0;
    if (!unsettled[group]) begin
      index = find_member(group, id);
      model_prune(group, index);
      push_version(group);
    end
  endfunction

  // Members that expire at a new epoch. Their group is unsettled until the
  // sweep has pruned them and a walk has shown the new layout.
  function automatic void tick_taken();
    if (sweep_seen < sweep_min || sweep_seen > sweep_max) begin
      fail($sformatf("sweep %0d applied %0d expiry prunes, %0d to %0d expected", sweep_number, sweep_seen, sweep_min, sweep_max));
    end
    sweep_number++;
    sweep_min  = 0;
    sweep_max  = 0;
    sweep_seen = 0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < list_ids[g].size(); i++) begin
        int id;
        int hits;
        id = list_ids[g][i];
        if (present[g][id] && pending[g][id] == NOT_PENDING) begin
          hits = 0;
          for (int k = 0; k <= expiry_span[g][id]; k++) begin
            hits += int'(is_expired(epoch_seen, expiry[g][id] + 8'(k)));
          end
          if (hits != 0) begin
            pending[g][id]       = (hits == expiry_span[g][id] + 1) ? SURE_PENDING : MAYBE_PENDING;
            pending_sweep[g][id] = sweep_number;
            sweep_max++;
            if (pending[g][id] == SURE_PENDING) begin
              sweep_min++;
            end
            if (!unsettled[g]) begin
              unsettled[g] = 1'b1;
              unsettle_gen[g]++;
            end
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Walks
  // ==========================================================================

  typedef struct {
    bit     open;
    int     group;
    int     version_low;
    bit     relaxed;
    int     generation;
    bit     adopt;
    string  expect_text;
    int     chunks;
    string  text;
    longint start;
  } walk_t;

  walk_t  walks    [LANES][TAGS];
  int     walk_ids [LANES][TAGS][$];
  int     free_contexts;
  int     in_use       [LANES];
  int     returning    [LANES];
  int     done_count   [LANES];
  int     last_count   [LANES];
  int     issued_count [LANES];
  int     adopt_open    = 0;
  int     walks_checked = 0;
  int     walks_relaxed = 0;
  int     empty_walks   = 0;

  // Request generation
  int     channel_rate [LANES];
  int     ready_pct    [LANES];
  int     hot_groups   [$];
  int     hot_pct      = 0;
  int     group_low    = 0;
  int     group_high   = GROUPS - 1;
  int     next_channel = 0;

  typedef struct {
    int    channel;
    int    group;
    bit    adopt;
    string expect_text;
  } forced_walk_t;

  forced_walk_t forced [$];

  function automatic int pick_group();
    if (hot_groups.size() != 0 && chance(hot_pct)) begin
      return hot_groups[below(hot_groups.size())];
    end
    return group_low + below(group_high - group_low + 1);
  endfunction

  function automatic int pick_tag(int channel);
    int tag;
    tag = below(TAGS);
    for (int k = 0; k < TAGS; k++) begin
      if (!walks[channel][(tag + k) % TAGS].open) begin
        return (tag + k) % TAGS;
      end
    end
    return -1;
  endfunction

  // Credit rule of the request crossbar
  function automatic bit has_credit(int channel);
    int reserved;
    reserved = 0;
    for (int c = 0; c < LANES; c++) begin
      if (c != channel && in_use[c] == 0) begin
        reserved++;
      end
    end
    return in_use[channel] < CONTEXTS / 2 && free_contexts - reserved >= 1;
  endfunction

  function automatic void open_walk(int channel, int tag, int group, bit adopt, string expect_text);
    walks[channel][tag].open        = 1'b1;
    walks[channel][tag].group       = group;
    walks[channel][tag].version_low = version_count(group) - 1;
    walks[channel][tag].relaxed     = unsettled[group];
    walks[channel][tag].generation  = unsettle_gen[group];
    walks[channel][tag].adopt       = adopt;
    walks[channel][tag].expect_text = expect_text;
    walks[channel][tag].chunks      = 0;
    walks[channel][tag].text        = "";
    walks[channel][tag].start       = cycle;
    walk_ids[channel][tag].delete();
    adopt_open += int'(adopt);
    in_use[channel]++;
    free_contexts--;
    issued_count[channel]++;
  endfunction

  // A settled walk must return one version that was current between its
  // request and its end. An unsettled group is only checked for layout and
  // membership, and a settling walk must show exactly the surviving members.
  function automatic void close_walk(int channel, int tag);
    int    group;
    bit    relaxed;
    bit    seen [int];
    string name;
    group   = walks[channel][tag].group;
    name    = $sformatf("walk of group %0d on channel %0d (tag %0d)", group, channel, tag);
    relaxed = walks[channel][tag].relaxed || unsettled[group] || walks[channel][tag].generation != unsettle_gen[group];
    walks_checked++;

    foreach (walk_ids[channel][tag][i]) begin
      int id;
      id = walk_ids[channel][tag][i];
      if (seen.exists(id)) begin
        fail($sformatf("%s returns ID %0d twice", name, id));
      end
      seen[id] = 1'b1;
    end

    if (walks[channel][tag].expect_text != "" && walks[channel][tag].text != walks[channel][tag].expect_text) begin
      fail($sformatf("%s returned %s, %s expected", name, walks[channel][tag].text, walks[channel][tag].expect_text));
    end

    if (walks[channel][tag].adopt) begin
      adopt_open--;
      if (!unsettled[group]) begin
        fail($sformatf("%s was to settle a group that is settled", name));
      end
      foreach (sent_queue[i]) begin
        if (sent_queue[i].group == group) begin
          fail($sformatf("%s settles a group with records in flight", name));
        end
      end
      foreach (walk_ids[channel][tag][i]) begin
        int id;
        id = walk_ids[channel][tag][i];
        if (!present[group][id] || pending[group][id] == SURE_PENDING) begin
          fail($sformatf("%s returns ID %0d, which is not a member", name, id));
        end
      end
      for (int id = 0; id < IDS; id++) begin
        if (present[group][id]) begin
          if (pending[group][id] == NOT_PENDING && !seen.exists(id)) begin
            fail($sformatf("%s lacks member %0d", name, id));
          end
          if (!seen.exists(id)) begin
            present[group][id] = 1'b0;
          end
          pending[group][id] = NOT_PENDING;
        end
      end
      list_ids[group] = walk_ids[channel][tag];
      unsettled[group] = 1'b0;
      push_version(group);
      walks_relaxed++;
      return;
    end

    if (relaxed) begin
      walks_relaxed++;
      return;
    end

    if (walks[channel][tag].version_low < history_base[group]) begin
      fail($sformatf("%s started before the oldest version the bench keeps", name));
      return;
    end
    for (int v = walks[channel][tag].version_low; v < version_count(group); v++) begin
      if (history[group][v - history_base[group]] == walks[channel][tag].text) begin
        return;
      end
    end
    fail($sformatf("%s returned %s, latest version %s", name, walks[channel][tag].text,
                   history[group][history[group].size() - 1]));
  endfunction

  // ==========================================================================
  // Cycle monitor and drivers
  // ==========================================================================

  logic [3:0]   lane_valid_before = '0;
  logic [3:0]   lane_ready_before = '0;
  logic [239:0] lane_data_before  = '0;
  bit           traffic           = 1'b0;
  int           tick_requests     = 0;
  int           tick_period       = 0;
  int           ticks_sent        = 0;
  bit           early_credits     = 1'b0;
  int           ticks_taken       = 0;
  int           ticks_skipped     = 0;
  longint       last_tick         = 0;

  task automatic check_events();
    int count;
    count = int'(evt_join_applied) + int'(evt_join_refused) + int'(evt_prune_applied)
          + int'(evt_prune_missed) + int'(evt_expiry_pruned);
    if (count > 1) begin
      fail("more than one edit event in a cycle");
    end
    // Records and expiry prunes that both wait are taken in turn, so two
    // expiry prunes never follow each other while a record waits. The
    // margin covers the record's way to the editor and the event's way out.
    if (evt_expiry_pruned) begin
      expiry_pruned++;
      sweep_seen++;
      if (last_expiry_event > last_record_event && sent_queue.size() != 0
          && sent_queue[0].accepted + 10 <= last_expiry_event) begin
        fail($sformatf("two expiry prunes in a row while a record accepted at cycle %0d waited", sent_queue[0].accepted));
      end
      last_expiry_event = cycle;
    end
    if (evt_tick_skipped) begin
      ticks_skipped++;
    end
    if (count == 1 && !evt_expiry_pruned) begin
      record_t record;
      last_record_event = cycle;
      if (sent_queue.size() == 0) begin
        fail("edit event without a record in flight");
      end else begin
        record = sent_queue.pop_front();
        apply_record(record, evt_join_applied ? JOIN_APPLIED : evt_join_refused ? JOIN_REFUSED :
                             evt_prune_applied ? PRUNE_APPLIED : PRUNE_MISSED);
      end
    end
  endtask

  task automatic check_epoch();
    if (epoch != epoch_seen) begin
      if (epoch != epoch_seen + 8'd1) begin
        fail($sformatf("epoch moved from %0d to %0d", epoch_seen, epoch));
      end
      epoch_seen = epoch;
      ticks_taken++;
      tick_taken();
    end
  endtask

  task automatic check_done();
    for (int c = 0; c < LANES; c++) begin
      if (walk_done[c]) begin
        done_count[c]++;
        if (done_count[c] > issued_count[c]) begin
          fail($sformatf("walk_done on channel %0d without a walk", c));
        end
      end
    end
  endtask

  task automatic check_lanes();
    for (int c = 0; c < LANES; c++) begin
      logic [59:0] chunk;
      logic [59:0] chunk_before;
      int          tag;
      int          count;
      chunk        = lane_data[60*c +: 60];
      chunk_before = lane_data_before[60*c +: 60];
      if (lane_valid_before[c] && !lane_ready_before[c] && (!lane_valid[c] || chunk != chunk_before)) begin
        fail($sformatf("lane %0d changed a chunk that was not taken", c));
      end
      if (lane_valid[c] && lane_ready[c]) begin
        tag = int'(chunk[58:52]);
        if (!walks[c][tag].open) begin
          fail($sformatf("lane %0d chunk with tag %0d outside a walk", c, tag));
          continue;
        end
        count = 0;
        for (int s = 0; s < 4; s++) begin
          count += int'(chunk[48 + s]);
        end
        if (chunk[51:48] != 4'((1 << count) - 1)) begin
          fail($sformatf("lane %0d tag %0d: valid mask %b is not packed", c, tag, chunk[51:48]));
        end
        if (walks[c][tag].chunks > 0 && count != 4) begin
          fail($sformatf("lane %0d tag %0d: chunk %0d holds %0d IDs", c, tag, walks[c][tag].chunks, count));
        end
        if (count == 0 && !chunk[59]) begin
          fail($sformatf("lane %0d tag %0d: empty chunk without last", c, tag));
        end
        if (count == 0) begin
          walks[c][tag].text = "-";
          empty_walks++;
        end
        for (int s = 0; s < count; s++) begin
          if (walks[c][tag].text != "") begin
            walks[c][tag].text = {walks[c][tag].text, (s == 0) ? "|" : ","};
          end
          walks[c][tag].text = {walks[c][tag].text, $sformatf("%0d", chunk[12*s +: 12])};
          walk_ids[c][tag].push_back(int'(chunk[12*s +: 12]));
        end
        walks[c][tag].chunks++;
        if (chunk[59]) begin
          last_count[c]++;
          if (last_count[c] > done_count[c]) begin
            fail($sformatf("lane %0d sent a last chunk before its walk_done pulse", c));
          end
          close_walk(c, tag);
          walks[c][tag].open = 1'b0;
        end
      end
    end
    lane_valid_before = lane_valid;
    lane_ready_before = lane_ready;
    lane_data_before  = lane_data;
  endtask

  task automatic drive_requests();
    int channel;
    // A credit comes back one cycle after its pulse, as in the crossbar, or
    // in the cycle of the pulse while early_credits is set
    for (int c = 0; c < LANES; c++) begin
      in_use[c]     -= returning[c];
      free_contexts += returning[c];
      returning[c]   = int'(walk_done[c]);
      if (early_credits) begin
        in_use[c]     -= returning[c];
        free_contexts += returning[c];
        returning[c]   = 0;
      end
    end

    req_valid <= 1'b0;
    if (!traffic) begin
      return;
    end

    if (forced.size() != 0) begin
      channel = forced[0].channel;
      if (has_credit(channel)) begin
        int tag;
        tag = pick_tag(channel);
        if (tag >= 0) begin
          forced_walk_t request;
          request = forced.pop_front();
          open_walk(channel, tag, request.group, request.adopt, request.expect_text);
          req_valid   <= 1'b1;
          req_channel <= 2'(channel);
          req_group   <= 8'(request.group);
          req_tag     <= 7'(tag);
          return;
        end
      end
    end

    for (int k = 0; k < LANES; k++) begin
      channel = (next_channel + k) % LANES;
      if (channel_rate[channel] != 0 && chance(channel_rate[channel]) && has_credit(channel)) begin
        int tag;
        int group;
        tag = pick_tag(channel);
        if (tag >= 0) begin
          group = pick_group();
          open_walk(channel, tag, group, 1'b0, "");
          req_valid    <= 1'b1;
          req_channel  <= 2'(channel);
          req_group    <= 8'(group);
          req_tag      <= 7'(tag);
          next_channel <= (channel + 1) % LANES;
          return;
        end
      end
    end
  endtask

  task automatic drive_records();
    if (rec_valid && rec_ready) begin
      record_t record;
      record          = record_queue.pop_front();
      record.epoch    = epoch_seen;
      record.accepted = cycle;
      sent_queue.push_back(record);
    end else if (rec_valid) begin
      held_cycles++;
      return;
    end
    if (traffic && record_queue.size() != 0 && !chance(record_gap_pct)) begin
      rec_valid    <= 1'b1;
      rec_group    <= 8'(record_queue[0].group);
      rec_id       <= 12'(record_queue[0].id);
      rec_lifetime <= 7'(record_queue[0].lifetime);
      rec_prune    <= record_queue[0].prune;
    end else begin
      rec_valid <= 1'b0;
    end
  endtask

  task automatic drive_tick();
    logic pulse;
    pulse = 1'b0;
    if (tick_requests > 0) begin
      pulse = 1'b1;
      tick_requests--;
    end
    if (tick_period > 0 && cycle - last_tick >= longint'(tick_period)) begin
      pulse     = 1'b1;
      last_tick = cycle;
    end
    ticks_sent += int'(pulse);
    tick <= pulse;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog) begin
      $display("BENCH FAIL (watchdog at cycle %0d in test %s)", cycle, test_name);
      $fatal(1, "watchdog");
    end
    if (core_rst || !init_done) begin
      if (lane_valid != 4'h0 || walk_done != 4'h0) begin
        fail("lane or walk_done active before initialization");
      end
    end else begin
      check_epoch();
      check_events();
      check_done();
      check_lanes();
      drive_requests();
      drive_records();
      drive_tick();
      for (int c = 0; c < LANES; c++) begin
        lane_ready[c] <= chance(ready_pct[c]);
      end
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  function automatic void phase(string name);
    $display("%s, cycle %0d: %s", test_name, cycle, name);
  endfunction

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_records(int limit = 400000);
    int spent;
    spent = 0;
    while (!records_idle() && spent < limit) begin
      @(posedge clk);
      spent++;
    end
    if (!records_idle()) begin
      fail($sformatf("%0d records still waiting after %0d cycles", record_queue.size() + sent_queue.size(), limit));
    end
  endtask

  task automatic wait_queue(int depth);
    while (record_queue.size() > depth) begin
      @(posedge clk);
    end
  endtask

  function automatic int open_walks();
    int count;
    count = 0;
    for (int c = 0; c < LANES; c++) begin
      count += issued_count[c] - last_count[c];
    end
    return count;
  endfunction

  task automatic wait_walks(int limit = 100000);
    int spent;
    spent = 0;
    while ((open_walks() != 0 || forced.size() != 0) && spent < limit) begin
      @(posedge clk);
      spent++;
    end
    if (open_walks() != 0) begin
      fail($sformatf("%0d walks still open after %0d cycles", open_walks(), limit));
    end
  endtask

  task automatic walk(int channel, int group, string expect_text = "");
    forced_walk_t request;
    request.channel     = channel;
    request.group       = group;
    request.adopt       = 1'b0;
    request.expect_text = expect_text;
    forced.push_back(request);
  endtask

  task automatic set_ready(int percent);
    for (int c = 0; c < LANES; c++) begin
      ready_pct[c] = percent;
    end
  endtask

  task automatic set_rate(int percent);
    for (int c = 0; c < LANES; c++) begin
      channel_rate[c] = percent;
    end
  endtask

  // Sends ticks until one is taken
  task automatic advance_epoch();
    logic [7:0] start;
    int         tries;
    start = epoch_seen;
    tries = 0;
    while (epoch_seen == start && tries < 2000) begin
      tick_requests = 1;
      run(8);
      tries++;
    end
    if (epoch_seen == start) begin
      fail("no tick taken after 2,000 tries");
    end
  endtask

  // Waits for the sweep's expiry prunes and walks every unsettled group
  task automatic settle(bit by_tick = 1'b0);
    int spent;
    spent = 0;
    if (by_tick) begin
      advance_epoch();
      if (sweep_max != 0) begin
        fail("settling by a tick started a sweep with expiry prunes");
      end
    end
    while (sweep_seen < sweep_max && spent < 200000) begin
      @(posedge clk);
      spent++;
    end
    if (sweep_seen < sweep_max) begin
      fail($sformatf("sweep %0d applied %0d of %0d expiry prunes", sweep_number, sweep_seen, sweep_max));
    end
    wait_records();
    for (int g = 0; g < GROUPS; g++) begin
      if (unsettled[g]) begin
        forced_walk_t request;
        request.channel     = g % LANES;
        request.group       = g;
        request.adopt       = 1'b1;
        request.expect_text = "";
        forced.push_back(request);
      end
    end
    spent = 0;
    while ((forced.size() != 0 || adopt_open != 0) && spent < 100000) begin
      @(posedge clk);
      spent++;
    end
    if (forced.size() != 0 || adopt_open != 0) begin
      fail("walks that settle the pruned groups did not end");
    end
  endtask

  // Stops traffic, lets every walk, record and retirement finish, and
  // checks the free count and the tick count
  task automatic quiesce();
    int expected;
    int spent;
    set_rate(0);
    wait_records();
    wait_walks();
    for (int g = 0; g < GROUPS; g++) begin
      if (unsettled[g]) begin
        fail($sformatf("group %0d is still unsettled at a quiet point", g));
        break;
      end
    end
    expected = CHUNKS - used_chunks();
    spent    = 0;
    while (int'(free_chunks) != expected && spent < 20000) begin
      @(posedge clk);
      spent++;
    end
    if (int'(free_chunks) != expected) begin
      fail($sformatf("free_chunks %0d, the lists leave %0d free", free_chunks, expected));
    end
    run(8);
    if (ticks_sent != ticks_taken + ticks_skipped) begin
      fail($sformatf("%0d ticks sent, %0d taken and %0d skipped", ticks_sent, ticks_taken, ticks_skipped));
    end
  endtask

  // Walks every group and checks it against the model
  task automatic walk_all();
    set_ready(80);
    for (int g = 0; g < GROUPS; g++) begin
      walk(g % LANES, g);
      if (forced.size() > 8) begin
        run(4);
      end
    end
    wait_walks();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Edits of six groups and a sweep, which want the head table while walks
  // take it
  task automatic edit_heads_under_walks();
    tick_requests = 1;
    for (int round = 0; round < 48; round++) begin
      send_join(244 + round % 6, 3000 + round, 127);
      send_prune(244 + round % 6, 3000 + round);
      wait_queue(3);
    end
    wait_records();
  endtask

  // Empty groups walked while lanes are busy, then list churn, then one
  // list at the cap, then one hot group at one request a cycle
  task automatic test_lists();
    phase("empty groups under load");
    set_rate(100);
    set_ready(40);
    for (int g = 0; g < 48; g++) begin
      for (int id = 0; id < 1 + g % 9; id++) begin
        send_join(g, 1 + 17 * id + g, 127);
      end
    end
    run(4000);
    wait_records();

    phase("churn");
    hot_groups = '{0, 1, 2, 3, 4, 5, 6, 7};
    hot_pct    = 70;
    group_low  = 0;
    group_high = 63;
    set_ready(70);
    set_rate(60);
    for (int i = 0; i < 3000; i++) begin
      int group;
      group = chance(60) ? below(8) : below(64);
      if (chance(40)) begin
        send_prune(group, below(40));
      end else begin
        send_join(group, below(40), 127);
      end
      wait_queue(3);
    end
    wait_records();

    phase("list at the cap");
    hot_groups = '{100};
    hot_pct    = 80;
    for (int id = 0; id < 256; id++) begin
      send_join(100, id, 127);
      wait_queue(3);
    end
    send_join(100, 256, 127);
    send_join(100, 17, 127);
    for (int id = 255; id >= 0; id -= 9) begin
      send_prune(100, id);
      wait_queue(3);
    end
    send_join(100, 300, 127);
    send_prune(100, 300);
    send_prune(100, 300);
    wait_records();
    quiesce();

    phase("one hot group");
    hot_groups = '{5};
    hot_pct    = 100;
    set_ready(100);
    set_rate(100);
    for (int round = 0; round < 40; round++) begin
      send_join(5, 1000 + round, 127);
      send_join(6, 1000 + round, 127);
      send_prune(5, 1000 + round);
      if (round % 10 == 0) begin
        tick_requests = 1;
      end
      run(300);
    end
    wait_records();

    // A sweep ends within 19 cycles a step even while walks take every
    // slot, so the tick after that time is taken.
    phase("sweep under one request a cycle");
    run(1000);
    advance_epoch();
    run(19 * (GROUPS + used_chunks()) + 100);
    begin
      logic [7:0] start;
      start         = epoch_seen;
      tick_requests = 1;
      run(8);
      if (epoch_seen == start) begin
        fail("a sweep under one request a cycle took longer than 19 cycles a step");
      end
    end
    quiesce();

    // Sixteen walks parked on four held lanes fill every context. Deep
    // prunes of the groups of eight contexts at a time must keep each old
    // segment until its walk ends, while joins that add front chunks take
    // whatever chunks are free.
    phase("walks parked in every context");
    for (int g = 200; g < 216; g++) begin
      for (int id = 0; id < 25; id++) begin
        send_join(g, id, 127);
      end
      wait_queue(3);
    end
    for (int g = 220; g < 244; g++) begin
      for (int id = 0; id < 4; id++) begin
        send_join(g, id, 127);
      end
      wait_queue(3);
    end
    quiesce();
    for (int round = 0; round < 2; round++) begin
      set_ready(0);
      run(8);
      for (int k = 0; k < 16; k++) begin
        walk(k % LANES, 200 + k);
      end
      run(400);
      if (free_contexts != 0) begin
        fail($sformatf("%0d contexts free with sixteen walks parked", free_contexts));
      end
      for (int k = 8 * round; k < 8 * round + 8; k++) begin
        send_prune(200 + k, list_ids[200 + k][head_size(list_ids[200 + k].size()) + 4 * 4 + 1]);
      end
      for (int g = 220 + 12 * round; g < 232 + 12 * round; g++) begin
        send_join(g, 100 + round, 127);
      end
      run(3000);
      if (!records_idle()) begin
        fail("prunes and front chunks did not go on while eight retire entries were pinned");
      end
      set_ready(100);
      quiesce();
    end

    // Requests on every channel keep the head table busy, so the editor and
    // the scanner get it only when overdue, and each such slot turns an
    // allocation away. A context turned away retries its head read only in
    // a cycle without a request. Credits come back in the cycle of their
    // walk_done pulse here, one cycle before the crossbar returns them, which
    // the slice allows because the context is free by then. Fewer cycles are
    // then left without a request, so more than eight contexts retry at once.
    phase("head reads retried by more than eight contexts");
    hot_groups    = '{250, 251, 252, 253};
    hot_pct       = 100;
    early_credits = 1'b1;
    set_ready(40);
    set_rate(100);
    edit_heads_under_walks();
    quiesce();

    // Contexts 9 to 13 are parked on held lane 3, so context 14 is taken
    // while they are busy and retries beside context 8 without them.
    phase("head reads retried by contexts 8 and 14");
    set_ready(0);
    run(8);
    for (int k = 0; k < 16; k++) begin
      walk((k >= 9 && k <= 13) ? 3 : k % 3, 200 + k);
    end
    run(100);
    if (free_contexts != 0) begin
      fail($sformatf("%0d contexts free with sixteen walks parked", free_contexts));
    end
    for (int c = 0; c < 3; c++) begin
      ready_pct[c]    = 60;
      channel_rate[c] = 100;
    end
    edit_heads_under_walks();
    set_ready(100);
    quiesce();
    early_credits = 1'b0;
  endtask

  // Bank 0 runs out of free chunks, eight retire entries are pinned by a
  // held lane, and the slice is filled to its reserve
  task automatic test_store();
    int fronts;
    int pinned [8];
    int head;
    int start;
    int free_before;

    // One member in every group puts the first chunks in banks 0, 1, 2, 3
    // in turn, and pruning all but bank 0 leaves that bank 64 chunks short.
    phase("bank 0 short");
    for (int g = 0; g < GROUPS; g++) begin
      send_join(g, 1, 127);
      wait_queue(3);
    end
    wait_records();
    for (int g = 0; g < GROUPS; g++) begin
      if (g % 4 != 0) begin
        send_prune(g, 1);
        wait_queue(3);
      end
    end
    quiesce();

    // Lists of four chunks take one chunk of every bank, so bank 0 empties
    // while 192 chunks stay free. Their heads stand in bank 2.
    phase("bank 0 empty");
    for (int g = 0; g < GROUPS; g++) begin
      if (g % 4 != 0) begin
        for (int id = 0; id < 13; id++) begin
          send_join(g, 100 + id, 127);
          wait_queue(3);
        end
      end
    end
    quiesce();

    // Front chunks in front of full heads want bank 1 until it is empty too,
    // and head copies in bank 0 then skip two banks.
    phase("bank 1 empty");
    group_low  = 0;
    group_high = GROUPS - 1;
    hot_pct    = 0;
    set_rate(30);
    set_ready(80);
    fronts = 0;
    for (int g = 0; g < GROUPS && fronts < 100; g++) begin
      if (g % 4 != 0) begin
        for (int id = 0; id < 4; id++) begin
          send_join(g, 200 + id, 127);
          wait_queue(3);
        end
        fronts++;
      end
    end
    wait_records();
    for (int g = 0; g < GROUPS; g += 4) begin
      send_join(g, 300, 127);
      wait_queue(3);
    end
    quiesce();

    // Walks parked on a held lane pin the old heads of eight edits, so the
    // retire queue fills and the ninth edit holds the record stream.
    phase("retire queue full");
    pinned = '{1, 2, 3, 5, 6, 7, 9, 10};
    ready_pct[3] = 0;
    for (int k = 0; k < 8; k++) begin
      walk(3, pinned[k]);
    end
    run(300);
    channel_rate[0] = 50;
    channel_rate[1] = 50;
    channel_rate[2] = 50;
    group_low  = 128;
    group_high = 255;
    for (int k = 0; k < 8; k++) begin
      send_join(pinned[k], 400, 127);
    end
    for (int k = 0; k < 8; k++) begin
      send_join(pinned[k], 401, 127);
    end
    run(1000);
    start = held_cycles;
    begin
      int lasts;
      int left;
      lasts = last_count[0] + last_count[1] + last_count[2];
      left  = record_queue.size() + sent_queue.size();
      run(3000);
      if (held_cycles - start < 2900 || record_queue.size() + sent_queue.size() != left || left != 8) begin
        fail($sformatf("records went on while eight retire entries were pinned (%0d cycles held, %0d records left, %0d walks open on lane 3)",
                       held_cycles - start, record_queue.size() + sent_queue.size(), issued_count[3] - last_count[3]));
      end
      if (last_count[0] + last_count[1] + last_count[2] - lasts < 100) begin
        fail("walks on the free channels stopped while lane 3 was held");
      end
    end
    ready_pct[3] = 100;
    quiesce();

    // Joins that need a chunk are taken until 64 are left, and every new
    // member is refused after that.
    phase("fill to the reserve");
    for (int id = 500; id < 700; id++) begin
      send_join(4, id, 127);
      wait_queue(3);
    end
    send_join(8, 700, 127);
    quiesce();
    if (CHUNKS - used_chunks() != RESERVE) begin
      fail($sformatf("%0d chunks free after filling to the reserve", CHUNKS - used_chunks()));
    end

    // A prune under a parked walk leaves 65 chunks once it retires, so the
    // join after it must wait for the walk instead of being refused.
    phase("join held at the reserve");
    head = head_size(list_ids[4].size());
    while (head != 1) begin
      send_prune(4, list_ids[4][0]);
      wait_records();
      head = head_size(list_ids[4].size());
    end
    quiesce();
    ready_pct[2] = 0;
    walk(2, 4);
    run(300);
    free_before = int'(free_chunks);
    send_prune(4, list_ids[4][1 + 4 * 4 + 2]);
    send_join(8, 701, 127);
    run(3000);
    if (sent_queue.size() + record_queue.size() != 1) begin
      fail("the join at the reserve was not held while the pruned chunks were pinned");
    end
    if (int'(free_chunks) >= free_before) begin
      fail($sformatf("free_chunks %0d while the prune's old chunks are pinned, %0d before", free_chunks, free_before));
    end
    ready_pct[2] = 100;
    quiesce();

    phase("deep prunes in the reserve");
    for (int g = 1; g < 40; g++) begin
      if (g % 4 != 0 && list_ids[g].size() > 8) begin
        send_prune(g, list_ids[g][list_ids[g].size() - 1]);
        send_join(g, 800, 127);
        wait_queue(3);
      end
    end
    quiesce();
  endtask

  // Lifetimes at both ends, large groups expiring at one tick, refreshes
  // and prunes that meet expiry prunes, a walk parked across an expiry
  // prune, and tick skipping
  task automatic test_aging();
    int free_before;
    int taken;
    int skipped;

    phase("lifetimes and large expiries");
    for (int g = 0; g < 4; g++) begin
      send_join(g, 1, 1);
      send_join(g, 2, 2);
      send_join(g, 3, 127);
      send_join(g, 4, 3);
    end
    for (int id = 0; id < 160; id++) begin
      send_join(50, id, 2);
      if (id < 40) begin
        send_join(51, id, 1 + id % 3);
      end
      wait_queue(3);
    end
    for (int id = 0; id < 20; id++) begin
      send_join(71, id, 127);
    end

    // Expiries in the last group leave prunes queued as the sweep ends
    for (int id = 0; id < 12; id++) begin
      send_join(255, id, 2 + id % 2);
    end
    wait_records();
    hot_groups = '{0, 1, 2, 3, 50, 51, 255};
    hot_pct    = 60;
    set_rate(40);
    set_ready(70);
    for (int step = 0; step < 5; step++) begin
      advance_epoch();
      settle();
    end
    if (list_ids[50].size() != 0 || list_ids[51].size() != 0 || list_ids[255].size() != 0 || version_text(0) != "3") begin
      fail($sformatf("after 5 ticks group 0 holds %s, and groups 50, 51 and 255 hold %0d, %0d and %0d members",
                     version_text(0), list_ids[50].size(), list_ids[51].size(), list_ids[255].size()));
    end
    quiesce();

    // Refreshes write single timer words while the scanner reads list and
    // timer words together, so the scanner's timer read is sometimes held
    // back after its list read. Each list has a head chunk that lives and a
    // second chunk that expires, so stale timers would show.
    phase("refreshes during sweeps");
    for (int round = 0; round < 3; round++) begin
      for (int g = 150; g < 200; g++) begin
        for (int id = 0; id < 8; id++) begin
          send_join(g, id, (id < 4) ? 1 : 127);
        end
        wait_queue(3);
      end
      wait_records();
      advance_epoch();
      advance_epoch();
      for (int i = 0; i < 400; i++) begin
        send_join(150 + below(50), 4 + below(4), 127);
        wait_queue(3);
      end
      settle();
    end
    for (int g = 150; g < 200; g++) begin
      foreach (list_ids[g][i]) begin
        send_prune(g, list_ids[g][i]);
      end
      wait_queue(3);
    end
    quiesce();

    phase("records against expiry prunes");
    for (int trial = 0; trial < 8; trial++) begin
      int group;
      group = 60 + trial;
      for (int id = 0; id < 10; id++) begin
        send_join(group, id, 1);
      end
      wait_records();
      advance_epoch();
      advance_epoch();
      run(3 * group + 10 * trial - 20);
      send_prune(group, 5);
      for (int id = 9; id >= 6; id--) begin
        send_join(group, id, 50);
      end
      wait_records();
      settle(1'b1);
      if (version_text(group).len() == 0 || list_ids[group].size() != 4) begin
        fail($sformatf("group %0d holds %s after its refreshes", group, version_text(group)));
      end
    end
    quiesce();

    // A walk parked across the expiry prune that empties its list keeps the
    // old chunk out of the free lists until it ends.
    phase("walk parked across an expiry prune");
    send_join(70, 33, 1);
    wait_records();
    quiesce();
    ready_pct[2] = 0;
    walk(2, 71);
    run(100);
    walk(2, 70, "33");
    run(300);
    free_before = int'(free_chunks);
    advance_epoch();
    advance_epoch();
    while (sweep_seen < sweep_max) begin
      @(posedge clk);
    end
    run(2000);
    if (list_ids[70].size() != 1 || int'(free_chunks) != free_before) begin
      fail($sformatf("free_chunks %0d with a walk parked on the pruned list, %0d before", free_chunks, free_before));
    end
    ready_pct[2] = 100;
    settle();
    quiesce();

    phase("ticks faster than a sweep");
    for (int g = 100; g < 140; g++) begin
      for (int id = 0; id < 4; id++) begin
        send_join(g, id, 127);
      end
      wait_queue(3);
    end
    for (int g = 248; g < 256; g++) begin
      for (int id = 0; id < 8; id++) begin
        send_join(g, id, 1 + (g + id) % 3);
      end
      wait_queue(3);
    end
    wait_records();
    taken       = ticks_taken;
    skipped     = ticks_skipped;
    tick_period = 200;
    run(6000);
    tick_period = 0;
    settle();
    for (int g = 244; g < 256; g++) begin
      for (int id = 0; id < 8; id++) begin
        send_join(g, id, 1 + (g + id) % 3);
      end
      wait_queue(3);
    end
    wait_records();
    tick_period = 7;
    run(6000);
    tick_period = 0;
    settle();
    if (ticks_skipped == skipped || ticks_taken == taken) begin
      fail("ticks at a period of 200 cycles were not partly skipped");
    end

    phase("idle ticks at 1,024 cycles");
    for (int g = 60; g < 68; g++) begin
      foreach (list_ids[g][i]) begin
        send_prune(g, list_ids[g][i]);
      end
    end
    quiesce();
    taken       = ticks_taken;
    skipped     = ticks_skipped;
    tick_period = 1024;
    run(20 * 1024 + 10);
    tick_period = 0;
    run(10);
    if (ticks_skipped != skipped || ticks_taken - taken < 20) begin
      fail($sformatf("idle slice took %0d and skipped %0d ticks at a period of 1,024", ticks_taken - taken, ticks_skipped - skipped));
    end
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "lists";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
    free_contexts = CONTEXTS;
    for (int c = 0; c < LANES; c++) begin
      in_use[c]       = 0;
      returning[c]    = 0;
      done_count[c]   = 0;
      last_count[c]   = 0;
      issued_count[c] = 0;
      channel_rate[c] = 0;
      ready_pct[c]    = 100;
      for (int t = 0; t < TAGS; t++) begin
        walks[c][t].open = 1'b0;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      unsettled[g]    = 1'b0;
      unsettle_gen[g] = 0;
      history_base[g] = 0;
      history[g].push_back("-");
    end

    // Reset and initialization
    core_rst = 1'b1;
    repeat (3) @(posedge clk);
    repeat (7) begin
      @(posedge clk);
      if (rec_ready || init_done) begin
        fail("rec_ready or init_done high in reset");
      end
    end
    core_rst <= 1'b0;
    while (!init_done && cycle < 400) begin
      @(posedge clk);
    end
    if (!init_done) begin
      fail("init_done not raised within 400 cycles");
    end
    run(2);
    if (free_chunks != 11'd1024 || epoch != 8'd0) begin
      fail($sformatf("after initialization free_chunks %0d and epoch %0d", free_chunks, epoch));
    end
    traffic = 1'b1;

    case (test_name)
      "lists": begin
        watchdog = 800000;
        test_lists();
      end
      "store": begin
        watchdog = 450000;
        test_store();
      end
      "aging": begin
        watchdog = 500000;
        test_aging();
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase

    quiesce();
    walk_all();
    quiesce();
    $display("%s: %0d cycles, %0d walks checked (%0d relaxed, %0d empty), joins %0d applied %0d refreshed %0d refused, prunes %0d applied %0d missed, %0d expiry prunes, ticks %0d taken %0d skipped, %0d cycles held",
             test_name, cycle, walks_checked, walks_relaxed, empty_walks, joins_applied, joins_refreshed, joins_refused,
             prunes_applied, prunes_missed, expiry_pruned, ticks_taken, ticks_skipped, held_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule

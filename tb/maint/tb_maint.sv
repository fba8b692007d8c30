// ============================================================================
// tb_maint.sv  Maintenance unit testbench with memory and walk models
// ============================================================================

module tb_maint;

  localparam int CONTEXTS  = 8;
  localparam int MAX_CHUNK = 64;
  localparam int ID_SPACE  = 1024;

  // ==========================================================================
  // Clock, reset and settings
  // ==========================================================================

  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;
  int     errors = 0;
  string  test_name = "churn";

  // Traffic settings, set by each test
  int walk_start_pct = 20;
  int walk_stall_pct = 5;
  int walk_stall_max = 8;
  int walk_hot_pct   = 70;
  int load_pct       = 20;
  int scan_deny_pct  = 0;
  int walks_enabled  = 0;
  int tick_period    = 0;
  int tick_random    = 0;
  bit tick_request   = 1'b0;

  always #1 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [8:0]                 ed_req;
  logic [8:0]                 ed_we;
  logic [8:0][7:0]            ed_addr;
  logic [8:0][63:0]           ed_wdata;
  logic [8:0]                 ed_gnt;
  logic [8:0]                 sc_req;
  logic [8:0][7:0]            sc_addr;
  logic [8:0]                 sc_gnt;
  logic [3:0][63:0]           list_rdata;
  logic [3:0][31:0]           timer_rdata;
  logic [31:0]                head_rdata;
  logic [CONTEXTS-1:0]        ctx_busy;
  logic [CONTEXTS-1:0][7:0]   ctx_group;
  logic [CONTEXTS-1:0]        ctx_done;
  logic                       rec_valid;
  logic                       rec_ready;
  logic [7:0]                 rec_group;
  logic [11:0]                rec_id;
  logic [6:0]                 rec_lifetime;
  logic                       rec_prune;
  logic                       tick;
  logic [7:0]                 epoch;
  logic                       init_done;
  logic [10:0]                free_chunks;
  logic                       evt_join_refused;
  logic                       evt_prune_missed;
  logic                       evt_expiry_pruned;
  logic                       evt_tick_skipped;
  logic                       evt_join_applied;
  logic                       evt_prune_applied;

  mrl_slice_maint #(
    .WALK_CONTEXTS (CONTEXTS)
  ) dut (
    .*
  );

  // ==========================================================================
  // Memory and walk state
  // ==========================================================================

  logic [63:0] list_mem    [4][256];
  logic [31:0] timer_mem   [4][256];
  logic [31:0] head_mem    [256];
  longint      list_stamp  [4][256];
  logic [63:0] macro_out   [9];
  logic [8:0]  macro_read;

  typedef enum int {W_IDLE, W_HEAD, W_HEAD_DATA, W_CHUNK, W_CHUNK_DATA, W_STALL, W_DRAIN} walk_state_t;

  walk_state_t walk_state   [CONTEXTS];
  int          walk_macro   [CONTEXTS];
  logic [7:0]  walk_addr    [CONTEXTS];
  logic [7:0]  walk_group   [CONTEXTS];
  logic [9:0]  walk_pointer [CONTEXTS];
  int          walk_wait    [CONTEXTS];
  int          walk_pos     [CONTEXTS];
  int          walk_length  [CONTEXTS];
  longint      walk_start   [CONTEXTS];
  logic [31:0] walk_head    [CONTEXTS];
  logic [9:0]  walk_snap    [CONTEXTS][MAX_CHUNK];
  logic [63:0] walk_word    [CONTEXTS][MAX_CHUNK];
  int          walk_gnt_macro [CONTEXTS];
  logic [CONTEXTS-1:0] walk_gnt;

  // Scanner walk as seen at its ports
  logic        scan_open;
  longint      scan_start;
  int          scan_pos;
  int          scan_length;
  logic [9:0]  scan_snap [MAX_CHUNK];

  // Directed walks and the head swap race
  int          force_group [CONTEXTS];
  int          force_stall [CONTEXTS];
  int          swap_race   = 0;
  int          race_walker = -1;
  bit          race_done   = 1'b0;
  int          n_races     = 0;

  int ed_wait [9];
  int sc_wait [9];
  int hot_groups [16];
  int hot_count = 4;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    logic [7:0]  group;
    logic [11:0] id;
    logic [6:0]  lifetime;
    logic        prune;
    logic [7:0]  epoch;
  } record_t;

  bit          ref_has   [256][ID_SPACE];
  logic [7:0]  ref_exp   [256][ID_SPACE];
  int          ref_count [256];
  logic [9:0]  ref_chain     [256][MAX_CHUNK];
  int          ref_chain_len [256];
  record_t     pending_q     [$];
  record_t     outstanding_q [$];
  int          dirty_group;
  int          dirty_writes;

  // Statistics
  int n_join_applied   = 0;
  int n_join_refused   = 0;
  int n_prune_applied  = 0;
  int n_prune_missed   = 0;
  int n_expiry         = 0;
  int n_tick_skipped   = 0;
  int n_ticks_taken    = 0;
  int n_walks          = 0;
  int n_hold_cycles    = 0;
  int n_retire_full    = 0;
  int n_scan_restarts  = 0;
  int n_structure      = 0;
  int n_conservation   = 0;
  int max_retire       = 0;
  int n_expiry_dropped = 0;
  int n_done_at_swap   = 0;
  int n_fallback       = 0;
  int n_fallback_far   = 0;
  logic [7:0] last_epoch = 8'd0;
  int         last_take  = 0;

  function automatic logic is_expired(logic [7:0] now, logic [7:0] expiry);
    logic [7:0] age;
    age = now - expiry;
    return (age != 8'd0) && (age <= 8'd128);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ==========================================================================
  // Arbiters, decided in the middle of each cycle
  // ==========================================================================

  always @(negedge clk) begin
    logic [8:0]          editor_grant;
    logic [8:0]          scanner_grant;
    logic [CONTEXTS-1:0] walk_grant;
    editor_grant  = '0;
    scanner_grant = '0;
    walk_grant    = '0;
    for (int m = 0; m < 9; m++) begin
      int pick;
      int first;
      pick  = -1;
      first = $urandom_range(CONTEXTS - 1);
      for (int k = 0; k < CONTEXTS; k++) begin
        int w;
        w = (first + k) % CONTEXTS;
        if (pick < 0 && walk_macro[w] == m) begin
          pick = w;
        end
      end
      if (!init_done) begin
        editor_grant[m] = ed_req[m];
      end else if (m == 8 && race_walker >= 0 && pick >= 0) begin
        walk_grant[pick] = 1'b1;
      end else if (ed_req[m] && ed_wait[m] >= 15) begin
        editor_grant[m] = 1'b1;
      end else if (sc_req[m] && sc_wait[m] >= 15) begin
        scanner_grant[m] = 1'b1;
      end else if (pick >= 0) begin
        walk_grant[pick] = 1'b1;
      end else if (int'($urandom_range(99)) < load_pct) begin
        // slot taken by walks outside the model
      end else if (ed_req[m]) begin
        editor_grant[m] = 1'b1;
      end else if (sc_req[m] && int'($urandom_range(99)) >= scan_deny_pct) begin
        scanner_grant[m] = 1'b1;
      end
    end
    for (int w = 0; w < CONTEXTS; w++) begin
      walk_gnt_macro[w] <= walk_macro[w];
    end
    ed_gnt   <= editor_grant;
    sc_gnt   <= scanner_grant;
    walk_gnt <= walk_grant;
  end

  // ==========================================================================
  // List checks on the shadow memory
  // ==========================================================================

  // Returns the chunk pointers of a group's list, or -1 on a broken chain
  function automatic int follow_list(logic [31:0] head, ref logic [9:0] chain [MAX_CHUNK]);
    logic [9:0]  pointer;
    logic [63:0] word;
    if (!head[10]) begin
      return 0;
    end
    pointer = head[9:0];
    for (int i = 0; i < MAX_CHUNK; i++) begin
      chain[i] = pointer;
      word     = list_mem[pointer[9:8]][pointer[7:0]];
      if (word[62]) begin
        return i + 1;
      end
      pointer = word[61:52];
    end
    return -1;
  endfunction

  // Finds the timer of a member in the stored list, or returns 0 when absent
  function automatic bit find_member(int group, logic [11:0] id, output logic [7:0] expiry);
    logic [9:0]  chain [MAX_CHUNK];
    int          length;
    logic [63:0] word;
    logic [31:0] timers;
    length = follow_list(head_mem[group], chain);
    expiry = 8'd0;
    for (int i = 0; i < length; i++) begin
      word   = list_mem[chain[i][9:8]][chain[i][7:0]];
      timers = timer_mem[chain[i][9:8]][chain[i][7:0]];
      for (int k = 0; k < 4; k++) begin
        if (word[48 + k] && word[12*k +: 12] == id) begin
          expiry = timers[8*k +: 8];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Stored list against the reference, with the layout rules
  task automatic check_group(int group);
    logic [31:0] head;
    logic [9:0]  chain [MAX_CHUNK];
    int          length;
    int          members;
    int          chunks;
    int          fill;
    int          seen;
    bit          found [ID_SPACE];
    logic [63:0] word;
    logic [31:0] timers;
    n_structure++;
    head   = head_mem[group];
    length = follow_list(head, chain);
    if (!head[10]) begin
      ref_chain_len[group] = 0;
      if (head != 32'd0 || ref_count[group] != 0) begin
        fail($sformatf("group %0d: empty head word %h with %0d reference members", group, head, ref_count[group]));
      end
      return;
    end
    members = int'(head[19:11]);
    chunks  = int'(head[26:20]);
    if (length < 0 || length != chunks) begin
      fail($sformatf("group %0d: chain of %0d chunks, head word says %0d", group, length, chunks));
      return;
    end
    if (members != ref_count[group] || head[31:27] != 5'd0) begin
      fail($sformatf("group %0d: head word %h, reference holds %0d members", group, head, ref_count[group]));
    end
    fill = members - 4 * (chunks - 1);
    if (fill < 1 || fill > 4) begin
      fail($sformatf("group %0d: head chunk would hold %0d members", group, fill));
      return;
    end
    seen = 0;
    for (int i = 0; i < length; i++) begin
      logic [3:0] expected_mask;
      word   = list_mem[chain[i][9:8]][chain[i][7:0]];
      timers = timer_mem[chain[i][9:8]][chain[i][7:0]];
      expected_mask = (i == 0) ? 4'((1 << fill) - 1) : 4'hF;
      if (word[51:48] != expected_mask || word[63]) begin
        fail($sformatf("group %0d chunk %0d at %h: word %h, mask %b expected", group, i, chain[i], word, expected_mask));
      end
      for (int k = 0; k < 4; k++) begin
        if (word[48 + k]) begin
          int id;
          id = int'(word[12*k +: 12]);
          if (id >= ID_SPACE || !ref_has[group][id]) begin
            fail($sformatf("group %0d: ID %0d stored but not a member", group, id));
          end else if (found[id]) begin
            fail($sformatf("group %0d: ID %0d stored twice", group, id));
          end else begin
            found[id] = 1'b1;
            seen++;
            if (timers[8*k +: 8] != ref_exp[group][id]) begin
              fail($sformatf("group %0d: ID %0d expiry %0d, reference %0d", group, id, timers[8*k +: 8], ref_exp[group][id]));
            end
          end
        end else if (word[12*k +: 12] != 12'd0 || timers[8*k +: 8] != 8'd0) begin
          fail($sformatf("group %0d chunk %0d: unused slot %0d not cleared", group, i, k));
        end
      end
    end
    if (seen != ref_count[group]) begin
      fail($sformatf("group %0d: %0d members stored, %0d in the reference", group, seen, ref_count[group]));
    end
    ref_chain_len[group] = length;
    for (int i = 0; i < length; i++) begin
      ref_chain[group][i] = chain[i];
    end
  endtask

  // Bank rule for the chunks an edit added. A chunk away from the wanted
  // bank is allowed only when every bank before it in order is empty now.
  function automatic bit bank_allowed(int wanted, int chosen);
    for (int step = 0; step < 4; step++) begin
      int b;
      b = (wanted + step) % 4;
      if (b == chosen) begin
        if (step != 0) begin
          n_fallback++;
        end
        if (step > 1) begin
          n_fallback_far++;
        end
        return 1'b1;
      end
      if (dut.u_free_lists.count[b] != 9'd0) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_banks(int group);
    logic [9:0] chain [MAX_CHUNK];
    int         length;
    int         old_length;
    int         shift;
    length     = follow_list(head_mem[group], chain);
    old_length = ref_chain_len[group];
    if (length <= 0) begin
      return;
    end
    if (old_length == 0) begin
      // First chunk of an empty list: the bank with the most free chunks
      // before the allocation, the lowest on a tie
      for (int b = 0; b < 4; b++) begin
        int chosen_count;
        chosen_count = int'(dut.u_free_lists.count[chain[0][9:8]]) + 1;
        if (int'(dut.u_free_lists.count[b]) > chosen_count
            || (int'(dut.u_free_lists.count[b]) == chosen_count && b < int'(chain[0][9:8]))) begin
          fail($sformatf("group %0d: first chunk in bank %0d, bank %0d had more free chunks", group, chain[0][9:8], b));
        end
      end
      return;
    end
    if (length == old_length + 1 && chain[1] == ref_chain[group][0]) begin
      if (!bank_allowed((int'(chain[1][9:8]) + 3) % 4, int'(chain[0][9:8]))) begin
        fail($sformatf("group %0d: front chunk in bank %0d before bank %0d", group, chain[0][9:8], chain[1][9:8]));
      end
      return;
    end
    shift = (length < old_length) ? 1 : 0;
    for (int i = 0; i < length && i + shift < old_length; i++) begin
      bit shared;
      shared = 1'b0;
      for (int j = 0; j < old_length; j++) begin
        if (ref_chain[group][j] == chain[i]) begin
          shared = 1'b1;
        end
      end
      if (!shared && !bank_allowed(int'(ref_chain[group][i + shift][9:8]), int'(chain[i][9:8]))) begin
        fail($sformatf("group %0d: copy %0d in bank %0d, original in bank %0d", group, i, chain[i][9:8],
                       ref_chain[group][i + shift][9:8]));
      end
    end
  endtask

  // Every chunk is in exactly one list, free list or retiring segment
  task automatic check_conservation();
    bit          owned [4][256];
    int          total;
    int          free_total;
    logic [9:0]  chain [MAX_CHUNK];
    n_conservation++;
    total      = 0;
    free_total = 0;
    for (int g = 0; g < 256; g++) begin
      int length;
      length = follow_list(head_mem[g], chain);
      for (int i = 0; i < length; i++) begin
        if (owned[chain[i][9:8]][chain[i][7:0]]) begin
          fail($sformatf("chunk %h of group %0d is owned twice", chain[i], g));
        end
        owned[chain[i][9:8]][chain[i][7:0]] = 1'b1;
        total++;
      end
    end
    for (int b = 0; b < 4; b++) begin
      logic [7:0] row;
      int         count;
      row   = dut.u_free_lists.head_row[b];
      count = int'(dut.u_free_lists.count[b]);
      free_total += count;
      for (int i = 0; i < count; i++) begin
        logic [63:0] word;
        word = list_mem[b][row];
        if (owned[b][row]) begin
          fail($sformatf("free chunk %0d:%0d is owned twice", b, row));
        end
        owned[b][row] = 1'b1;
        total++;
        if (word[62] != (i == count - 1) || word[61:60] != 2'(b)) begin
          fail($sformatf("free list of bank %0d broken at row %0d (word %h)", b, row, word));
          break;
        end
        row = word[59:52];
      end
    end
    for (int e = 0; e < 8; e++) begin
      if (dut.u_retire_queue.entry_valid[e]) begin
        logic [9:0] pointer;
        pointer = dut.u_retire_queue.entry_start[e];
        for (int i = 0; i < int'(dut.u_retire_queue.entry_length[e]); i++) begin
          if (owned[pointer[9:8]][pointer[7:0]]) begin
            fail($sformatf("retiring chunk %h is owned twice", pointer));
          end
          owned[pointer[9:8]][pointer[7:0]] = 1'b1;
          total++;
          pointer = list_mem[pointer[9:8]][pointer[7:0]][61:52];
        end
      end
    end
    if (total != 1024) begin
      fail($sformatf("free, reachable and retiring chunks add up to %0d", total));
    end
    if (int'(free_chunks) != free_total) begin
      fail($sformatf("free_chunks %0d, free lists hold %0d", free_chunks, free_total));
    end
  endtask

  // Writes may never touch a chunk that a recorded walk can still read
  task automatic check_write(int bank, int row);
    logic [9:0] pointer;
    pointer = {2'(bank), 8'(row)};
    for (int w = 0; w < CONTEXTS; w++) begin
      int from;
      from = -1;
      case (walk_state[w])
        W_HEAD_DATA, W_CHUNK, W_STALL: from = walk_pos[w];
        W_CHUNK_DATA:                  from = walk_pos[w] + 1;
        default:                       from = -1;
      endcase
      if (from >= 0) begin
        for (int i = from; i < walk_length[w]; i++) begin
          if (walk_snap[w][i] == pointer) begin
            fail($sformatf("chunk %h written while walk %0d on group %0d can reach it", pointer, w, walk_group[w]));
          end
        end
      end
    end
    if (scan_open) begin
      for (int i = scan_pos; i < scan_length; i++) begin
        if (scan_snap[i] == pointer) begin
          fail($sformatf("chunk %h written while the scanner can reach it", pointer));
        end
      end
    end
  endtask

  // ==========================================================================
  // Events against the reference
  // ==========================================================================

  task automatic take_record(output record_t record, input bit prune);
    if (outstanding_q.size() == 0) begin
      fail("event without an outstanding record");
      record = '{default: '0};
      return;
    end
    record = outstanding_q.pop_front();
    if (record.prune != prune) begin
      fail($sformatf("event of the wrong kind for record group %0d ID %0d", record.group, record.id));
    end
  endtask

  task automatic check_expiry_window(record_t record, logic [7:0] expiry);
    logic [7:0] joined;
    joined = expiry - 8'(record.lifetime);
    if (8'(joined - record.epoch) > 8'(epoch - record.epoch)) begin
      fail($sformatf("group %0d ID %0d: expiry %0d outside epochs %0d to %0d plus %0d",
                     record.group, record.id, expiry, record.epoch, epoch, record.lifetime));
    end
  endtask

  task automatic handle_events();
    record_t    record;
    logic [7:0] expiry;
    int         events;
    events = int'(evt_join_applied) + int'(evt_join_refused) + int'(evt_prune_applied)
           + int'(evt_prune_missed) + int'(evt_expiry_pruned);
    if (events > 1) begin
      fail("more than one edit event in a cycle");
    end
    if (evt_join_applied) begin
      n_join_applied++;
      take_record(record, 1'b0);
      if (!find_member(record.group, record.id, expiry)) begin
        fail($sformatf("joined ID %0d missing from group %0d", record.id, record.group));
      end else begin
        check_expiry_window(record, expiry);
      end
      if (ref_has[record.group][record.id]) begin
        if (dirty_group != -1) begin
          fail("a refresh swapped a head word");
        end
      end else begin
        if (dirty_group != int'(record.group) || dirty_writes != 1) begin
          fail($sformatf("join of group %0d wrote head words of group %0d", record.group, dirty_group));
        end
        if (free_chunks < 11'd64) begin
          fail($sformatf("join applied into the reserve, %0d chunks left free", free_chunks));
        end
        ref_has[record.group][record.id] = 1'b1;
        ref_count[record.group]++;
        check_banks(record.group);
      end
      ref_exp[record.group][record.id] = expiry;
      check_group(record.group);
    end
    if (evt_join_refused) begin
      n_join_refused++;
      take_record(record, 1'b0);
      if (ref_has[record.group][record.id]) begin
        fail($sformatf("join of present ID %0d to group %0d refused", record.id, record.group));
      end else if (ref_count[record.group] != 256 && !(free_chunks <= 11'd64 && dut.u_retire_queue.empty)) begin
        fail($sformatf("join refused with %0d members, %0d free chunks", ref_count[record.group], free_chunks));
      end
      if (dirty_group != -1) begin
        fail("a refused join swapped a head word");
      end
    end
    if (evt_prune_applied) begin
      n_prune_applied++;
      take_record(record, 1'b1);
      if (!ref_has[record.group][record.id]) begin
        fail($sformatf("prune of absent ID %0d from group %0d applied", record.id, record.group));
      end
      if (dirty_group != int'(record.group) || dirty_writes != 1) begin
        fail($sformatf("prune of group %0d wrote head words of group %0d", record.group, dirty_group));
      end
      ref_has[record.group][record.id] = 1'b0;
      ref_count[record.group]--;
      check_banks(record.group);
      check_group(record.group);
    end
    if (evt_prune_missed) begin
      n_prune_missed++;
      take_record(record, 1'b1);
      if (ref_has[record.group][record.id]) begin
        fail($sformatf("prune of present ID %0d from group %0d missed", record.id, record.group));
      end
      if (dirty_group != -1) begin
        fail("a missed prune swapped a head word");
      end
    end
    if (evt_expiry_pruned) begin
      n_expiry++;
      if (dirty_group < 0 || dirty_writes != 1) begin
        fail("expiry prune without one head swap");
      end else begin
        int removed;
        removed = 0;
        for (int id = 0; id < ID_SPACE; id++) begin
          if (ref_has[dirty_group][id] && !find_member(dirty_group, 12'(id), expiry)) begin
            removed++;
            if (!is_expired(epoch, ref_exp[dirty_group][id])) begin
              fail($sformatf("group %0d ID %0d pruned at epoch %0d with expiry %0d", dirty_group, id, epoch, ref_exp[dirty_group][id]));
            end
            ref_has[dirty_group][id] = 1'b0;
            ref_count[dirty_group]--;
          end
        end
        if (removed != 1) begin
          fail($sformatf("expiry prune of group %0d removed %0d members", dirty_group, removed));
        end
        check_banks(dirty_group);
        check_group(dirty_group);
      end
    end
    if (events > 0) begin
      dirty_group  = -1;
      dirty_writes = 0;
    end
    if (evt_tick_skipped) begin
      n_tick_skipped++;
    end
  endtask

  // A tick is taken only after the previous sweep and its prunes are done, so
  // no member may still be expired at the old epoch.
  task automatic check_epoch_change();
    if (epoch == last_epoch) begin
      return;
    end
    n_ticks_taken++;
    for (int g = 0; g < 256; g++) begin
      for (int id = 0; id < ID_SPACE; id++) begin
        if (ref_has[g][id] && is_expired(last_epoch, ref_exp[g][id])) begin
          fail($sformatf("group %0d ID %0d expired at epoch %0d and still a member", g, id, last_epoch));
        end
      end
    end
    last_epoch = epoch;
  endtask

  // ==========================================================================
  // Walk contexts
  // ==========================================================================

  function automatic logic [7:0] pick_group();
    if (int'($urandom_range(99)) < walk_hot_pct) begin
      return 8'(hot_groups[$urandom_range(hot_count - 1)]);
    end
    return 8'($urandom_range(255));
  endfunction

  task automatic finish_walk(int w);
    n_walks++;
    ctx_done[w]   <= 1'b1;
    walk_macro[w] = -1;
    if ($urandom_range(1) == 0) begin
      ctx_busy[w]   <= 1'b0;
      walk_state[w] = W_IDLE;
    end else begin
      walk_state[w] = W_DRAIN;
    end
  endtask

  task automatic next_chunk(int w);
    if (int'($urandom_range(99)) < walk_stall_pct) begin
      walk_wait[w]  = 1 + int'($urandom_range(walk_stall_max - 1));
      walk_state[w] = W_STALL;
      walk_macro[w] = -1;
    end else begin
      walk_state[w] = W_CHUNK;
      walk_macro[w] = int'(walk_pointer[w][9:8]);
      walk_addr[w]  = walk_pointer[w][7:0];
    end
  endtask

  // The context becomes busy in the cycle after its head read is granted, as
  // in the slice, so the snapshot rule is tested at its tightest.
  task automatic step_walks();
    for (int w = 0; w < CONTEXTS; w++) begin
      case (walk_state[w])
        W_IDLE: begin
          ctx_done[w] <= 1'b0;
          if (force_group[w] >= 0) begin
            walk_group[w]  = 8'(force_group[w]);
            force_group[w] = -1;
            walk_state[w]  = W_HEAD;
            walk_macro[w]  = 8;
            walk_addr[w]   = walk_group[w];
          end else if (walks_enabled != 0 && init_done && int'($urandom_range(99)) < walk_start_pct) begin
            walk_group[w] = pick_group();
            walk_state[w] = W_HEAD;
            walk_macro[w] = 8;
            walk_addr[w]  = walk_group[w];
          end
        end

        W_HEAD: begin
          if (walk_gnt[w]) begin
            logic [9:0] chain [MAX_CHUNK];
            ctx_busy[w]     <= 1'b1;
            ctx_group[w]    <= walk_group[w];
            walk_macro[w]   = -1;
            walk_start[w]   = cycle;
            walk_head[w]    = head_mem[walk_group[w]];
            walk_length[w]  = follow_list(walk_head[w], chain);
            walk_pos[w]     = 0;
            walk_wait[w]    = 2;
            walk_state[w]   = W_HEAD_DATA;
            if (race_walker == w) begin
              race_walker = -1;
              n_races++;
            end
            for (int i = 0; i < MAX_CHUNK; i++) begin
              walk_snap[w][i] = chain[i];
              if (i < walk_length[w]) begin
                walk_word[w][i] = list_mem[chain[i][9:8]][chain[i][7:0]];
              end
            end
            if (walk_length[w] < 0) begin
              fail($sformatf("walk %0d: group %0d has a broken chain", w, walk_group[w]));
              walk_length[w] = 0;
            end
          end
        end

        W_HEAD_DATA: begin
          walk_wait[w]--;
          if (walk_wait[w] == 0) begin
            if (head_rdata != walk_head[w]) begin
              fail($sformatf("walk %0d: head word %h, %h expected", w, head_rdata, walk_head[w]));
            end
            if (walk_head[w][10] && walk_length[w] > 0) begin
              walk_pointer[w] = walk_head[w][9:0];
              if (force_stall[w] > 0) begin
                walk_wait[w]   = force_stall[w];
                force_stall[w] = 0;
                walk_state[w]  = W_STALL;
                walk_macro[w]  = -1;
              end else begin
                next_chunk(w);
              end
            end else begin
              finish_walk(w);
            end
          end
        end

        W_CHUNK: begin
          if (walk_gnt[w]) begin
            if (walk_pointer[w] != walk_snap[w][walk_pos[w]]) begin
              fail($sformatf("walk %0d left its snapshot", w));
            end
            if (list_stamp[walk_pointer[w][9:8]][walk_pointer[w][7:0]] >= walk_start[w]) begin
              fail($sformatf("walk %0d on group %0d reads chunk %h written after its head read", w, walk_group[w], walk_pointer[w]));
            end
            walk_macro[w] = -1;
            walk_wait[w]  = 2;
            walk_state[w] = W_CHUNK_DATA;
          end
        end

        W_CHUNK_DATA: begin
          walk_wait[w]--;
          if (walk_wait[w] == 0) begin
            logic [63:0] word;
            word = list_rdata[walk_pointer[w][9:8]];
            if (word != walk_word[w][walk_pos[w]]) begin
              fail($sformatf("walk %0d on group %0d: chunk %h reads %h, %h expected", w, walk_group[w], walk_pointer[w], word, walk_word[w][walk_pos[w]]));
            end
            if (word[62] || walk_pos[w] + 1 >= walk_length[w]) begin
              finish_walk(w);
            end else begin
              walk_pos[w]++;
              walk_pointer[w] = word[61:52];
              next_chunk(w);
            end
          end
        end

        W_STALL: begin
          walk_wait[w]--;
          if (walk_wait[w] == 0) begin
            walk_state[w] = W_CHUNK;
            walk_macro[w] = int'(walk_pointer[w][9:8]);
            walk_addr[w]  = walk_pointer[w][7:0];
          end
        end

        default: begin
          ctx_done[w]   <= 1'b0;
          ctx_busy[w]   <= 1'b0;
          walk_state[w] = W_IDLE;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Scanner reads
  // ==========================================================================

  task automatic step_scanner();
    if (dut.scan_release) begin
      scan_open = 1'b0;
      if (dut.u_scanner.todo != 4'b0000) begin
        n_scan_restarts++;
      end
    end
    if (sc_gnt[8] && sc_req[8]) begin
      logic [9:0] chain [MAX_CHUNK];
      scan_open   = 1'b1;
      scan_start  = cycle;
      scan_pos    = 0;
      scan_length = follow_list(head_mem[sc_addr[8]], chain);
      for (int i = 0; i < MAX_CHUNK; i++) begin
        scan_snap[i] = chain[i];
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (sc_gnt[b] && sc_req[b]) begin
        logic [9:0] pointer;
        pointer = {2'(b), sc_addr[b]};
        if (!scan_open || scan_pos >= scan_length || scan_snap[scan_pos] != pointer) begin
          fail($sformatf("scanner reads chunk %h outside its snapshot", pointer));
        end else if (list_stamp[b][sc_addr[b]] >= scan_start) begin
          fail($sformatf("scanner reads chunk %h written after its head read", pointer));
        end
        scan_pos++;
      end
    end
  endtask

  // ==========================================================================
  // Memories and bank registers
  // ==========================================================================

  task automatic step_memories();
    for (int m = 0; m < 9; m++) begin
      logic [63:0] data;
      data = macro_read[m] ? macro_out[m] : {$urandom, $urandom};
      if (m < 4) begin
        list_rdata[m] <= data;
      end else if (m < 8) begin
        timer_rdata[m - 4] <= data[31:0];
      end else begin
        head_rdata <= data[31:0];
      end
    end
    for (int m = 0; m < 9; m++) begin
      int   walker;
      logic granted;
      logic write;
      logic [7:0] address;
      walker = -1;
      for (int w = 0; w < CONTEXTS; w++) begin
        if (walk_gnt[w] && walk_gnt_macro[w] == m) begin
          walker = w;
        end
      end
      granted = (ed_gnt[m] && ed_req[m]) || (sc_gnt[m] && sc_req[m]) || walker >= 0;
      write   = ed_gnt[m] && ed_req[m] && ed_we[m];
      address = (ed_gnt[m] && ed_req[m]) ? ed_addr[m] : (sc_gnt[m] && sc_req[m]) ? sc_addr[m] : walk_addr[walker < 0 ? 0 : walker];
      if (int'(ed_gnt[m]) + int'(sc_gnt[m]) + int'(walker >= 0) > 1) begin
        fail($sformatf("macro %0d granted twice", m));
      end
      if (sc_gnt[m] && sc_req[m] && ed_we[m] && ed_gnt[m]) begin
        fail("scanner and editor granted together");
      end
      macro_read[m] = granted && !write;
      if (m < 4) begin
        macro_out[m] = list_mem[m][address];
      end else if (m < 8) begin
        macro_out[m] = {32'd0, timer_mem[m - 4][address]};
      end else begin
        macro_out[m] = {32'd0, head_mem[address]};
      end
      if (write) begin
        if (m < 4) begin
          if (init_done) begin
            check_write(m, int'(address));
          end
          list_mem[m][address]   = ed_wdata[m];
          list_stamp[m][address] = cycle;
        end else if (m < 8) begin
          timer_mem[m - 4][address] = ed_wdata[m][31:0];
        end else begin
          head_mem[address] = ed_wdata[m][31:0];
          if (init_done) begin
            if (dirty_group >= 0 && dirty_group != int'(address)) begin
              fail("two groups swapped in one edit");
            end
            dirty_group = int'(address);
            dirty_writes++;
          end
        end
      end
      if (ed_req[m] && !ed_gnt[m]) begin
        ed_wait[m]++;
      end else begin
        ed_wait[m] = 0;
      end
      if (sc_req[m] && !sc_gnt[m]) begin
        sc_wait[m]++;
      end else begin
        sc_wait[m] = 0;
      end
    end
  endtask

  // ==========================================================================
  // Records and ticks
  // ==========================================================================

  task automatic step_records();
    bit presenting;
    presenting = rec_valid;
    if (rec_valid && rec_ready) begin
      record_t record;
      record = pending_q.pop_front();
      record.epoch = epoch;
      outstanding_q.push_back(record);
      rec_valid  <= 1'b0;
      presenting = 1'b0;
    end
    if (!presenting && pending_q.size() > 0 && int'($urandom_range(3)) != 0) begin
      record_t record;
      record = pending_q[0];
      rec_valid    <= 1'b1;
      rec_group    <= record.group;
      rec_id       <= record.id;
      rec_lifetime <= record.lifetime;
      rec_prune    <= record.prune;
    end
    if (dut.u_editor.holding) begin
      n_hold_cycles++;
    end
  endtask

  task automatic step_tick();
    logic next_tick;
    next_tick = 1'b0;
    if (tick_period > 0 && (cycle % tick_period) == 0) begin
      next_tick = 1'b1;
    end
    if (tick_random > 0 && int'($urandom_range(tick_random - 1)) == 0) begin
      next_tick = 1'b1;
    end
    if (tick_request) begin
      next_tick    = 1'b1;
      tick_request = 1'b0;
    end
    tick <= next_tick;
  endtask

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 3000000) begin
      $fatal(1, "tb_maint %s: no end after 3,000,000 cycles", test_name);
    end
    if (!rst) begin
      handle_events();
      check_epoch_change();
      step_walks();
      step_scanner();
      step_memories();
      step_records();
      step_tick();
      if (dut.u_retire_queue.full) begin
        n_retire_full++;
      end
      // Start a walk on the edited group while its head write waits, so that
      // its head read lands one cycle before the swap
      if (swap_race != 0 && ed_req[8] && ed_we[8] && !race_done && race_walker < 0) begin
        for (int w = 0; w < CONTEXTS; w++) begin
          if (race_walker < 0 && walk_state[w] == W_IDLE && force_group[w] < 0) begin
            force_group[w] = int'(ed_addr[8]);
            force_stall[w] = int'($urandom_range(40));
            race_walker    = w;
            race_done      = 1'b1;
          end
        end
      end
      if (ed_gnt[8] && ed_req[8] && ed_we[8]) begin
        race_done = 1'b0;
        for (int w = 0; w < CONTEXTS; w++) begin
          if (ctx_done[w] && ctx_group[w] == ed_addr[8]) begin
            n_done_at_swap++;
          end
        end
      end
      if (int'(dut.u_editor.state) == 3 && dut.u_editor.edit_conditional && dut.u_editor.match != 4'b0000
          && !dut.u_editor.expired[dut.u_editor.match_slot]) begin
        n_expiry_dropped++;
      end

      // Records and expiry prunes that both wait are taken in turn
      if (dut.u_editor.record_take || dut.u_editor.prune_pop) begin
        int take;
        take = dut.u_editor.record_take ? 1 : 2;
        if (dut.u_editor.record_valid && dut.u_editor.prune_valid && take == last_take) begin
          fail("records and expiry prunes not taken in turn");
        end
        last_take = take;
      end
      if ($countones(dut.u_retire_queue.entry_valid) > max_retire) begin
        max_retire = $countones(dut.u_retire_queue.entry_valid);
      end
      if (init_done && int'(dut.u_editor.state) == 0 && (cycle % 97) == 0) begin
        check_conservation();
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send(int group, int id, int lifetime, bit prune);
    record_t record;
    record.group    = 8'(group);
    record.id       = 12'(id);
    record.lifetime = 7'(lifetime);
    record.prune    = prune;
    record.epoch    = 8'd0;
    pending_q.push_back(record);
  endtask

  task automatic wait_queue(int depth);
    while (pending_q.size() > depth) begin
      @(posedge clk);
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Waits until every record, prune and retiring segment is done
  task automatic drain(int limit);
    int spent;
    spent = 0;
    while (spent < limit && !(pending_q.size() == 0 && outstanding_q.size() == 0 && !rec_valid
                              && int'(dut.u_editor.state) == 0
                              && int'(dut.u_scanner.state) == 0
                              && dut.prune_empty
                              && dut.u_retire_queue.empty)) begin
      @(posedge clk);
      spent++;
    end
    if (spent >= limit) begin
      fail($sformatf("not drained after %0d cycles: %0d records outstanding", limit, outstanding_q.size()));
    end
  endtask

  task automatic stop_walks();
    walks_enabled = 0;
    for (int i = 0; i < 100000; i++) begin
      bit idle;
      idle = 1'b1;
      for (int w = 0; w < CONTEXTS; w++) begin
        if (walk_state[w] != W_IDLE) begin
          idle = 1'b0;
        end
      end
      if (idle) begin
        break;
      end
      @(posedge clk);
    end
  endtask

  // Joins with random lifetimes and prunes over a small ID pool per group
  task automatic churn(int records, int groups, int pool, int max_lifetime, int prune_pct);
    for (int i = 0; i < records; i++) begin
      int group;
      group = (int'($urandom_range(99)) < 80) ? hot_groups[$urandom_range(hot_count - 1)] : int'($urandom_range(groups - 1));
      send(group, int'($urandom_range(pool - 1)), 1 + int'($urandom_range(max_lifetime - 1)),
           int'($urandom_range(99)) < prune_pct);
      wait_queue(2);
    end
  endtask

  task automatic test_churn();
    walks_enabled  = 1;
    tick_period    = 1500;
    churn(3000, 64, 40, 4, 40);
    churn(1500, 64, 12, 3, 60);
  endtask

  // Fills the slice to its reserve, then prunes deep and ages everything out
  task automatic test_reserve();
    walks_enabled = 1;
    load_pct      = 10;
    for (int g = 0; g < 240; g++) begin
      for (int id = 0; id < ((g == 239) ? 13 : 16); id++) begin
        send(g, 100 + id, 2, 1'b0);
        wait_queue(4);
      end
    end
    for (int g = 240; g < 256; g++) begin
      send(g, 7, 2, 1'b0);
      send(g, 8, 2, 1'b0);
    end
    send(3, 999, 2, 1'b0);
    send(3, 115, 5, 1'b0);
    wait_queue(0);
    drain(200000);
    if (n_join_refused < 32) begin
      fail($sformatf("only %0d joins refused at the reserve", n_join_refused));
    end

    // Walks parked on group 239 pin its dropped head chunk, so the join
    // that follows must wait for it rather than be refused.
    hot_count      = 1;
    hot_groups[0]  = 239;
    walk_hot_pct   = 100;
    walk_start_pct = 60;
    walk_stall_pct = 50;
    walk_stall_max = 300;
    run(2000);
    send(239, 112, 0, 1'b1);
    send(240, 7, 2, 1'b0);
    wait_queue(0);
    drain(200000);
    if (!ref_has[240][7] || n_hold_cycles == 0) begin
      fail("the join at the reserve was not held until the dropped head chunk retired");
    end
    walk_hot_pct   = 70;
    walk_stall_pct = 5;
    walk_stall_max = 8;

    for (int g = 0; g < 240; g += 7) begin
      send(g, 101, 0, 1'b1);
      send(g, 115, 0, 1'b1);
      send(g, 100, 0, 1'b1);
    end
    wait_queue(0);
    drain(200000);
    tick_period = 9000;
    run(60000);
  endtask

  // One list at the cap, refreshed and pruned at every depth
  task automatic test_cap();
    walks_enabled  = 1;
    walk_hot_pct   = 90;
    hot_count      = 1;
    hot_groups[0]  = 7;
    for (int id = 0; id < 257; id++) begin
      send(7, id, 100, 1'b0);
      wait_queue(4);
    end
    send(7, 12, 50, 1'b0);
    send(7, 256, 50, 1'b1);
    for (int i = 0; i < 80; i++) begin
      send(7, int'($urandom_range(299)), 100, int'($urandom_range(1)) == 1);
      wait_queue(2);
    end
    for (int id = 255; id >= 0; id -= 3) begin
      send(7, id, 0, 1'b1);
      wait_queue(2);
    end
  endtask

  // A large group expiring at one tick fills the prune queue
  task automatic test_expiry_burst();
    walks_enabled  = 1;
    walk_stall_pct = 20;
    walk_stall_max = 60;
    hot_count      = 2;
    hot_groups[0]  = 3;
    hot_groups[1]  = 4;
    for (int id = 0; id < 200; id++) begin
      send(3, id, 1, 1'b0);
      if (id < 40) begin
        send(4, id, 1 + (id % 3), 1'b0);
      end
      wait_queue(4);
    end
    wait_queue(0);
    drain(200000);
    tick_period = 20000;
    run(120000);
  endtask

  // Lifetimes at both ends of the range
  task automatic test_lifetime();
    walks_enabled = 1;
    tick_period   = 4000;
    for (int g = 0; g < 8; g++) begin
      send(g, 1, 1, 1'b0);
      send(g, 2, 127, 1'b0);
      send(g, 3, 2, 1'b0);
    end
    wait_queue(0);
    run(4000 * 140);
    for (int g = 0; g < 8; g++) begin
      if (ref_count[g] != 0) begin
        fail($sformatf("group %0d keeps %0d members after 140 ticks", g, ref_count[g]));
      end
    end
  endtask

  // Walks parked for long on the edited groups fill the retire queue
  task automatic test_hold();
    walks_enabled  = 1;
    walk_start_pct = 40;
    walk_stall_pct = 30;
    walk_stall_max = 1500;
    walk_hot_pct   = 95;
    tick_period    = 6000;
    churn(1500, 16, 24, 6, 45);
    if (n_retire_full == 0 || n_hold_cycles == 0) begin
      fail("the retire queue never filled");
    end
  endtask

  // Edits of a long list while a slowed scanner walks it
  task automatic test_scan_race();
    walks_enabled  = 1;
    walk_start_pct = 5;
    walk_hot_pct   = 0;
    hot_count      = 1;
    hot_groups[0]  = 9;
    for (int id = 0; id < 240; id++) begin
      send(9, id, (id % 17 == 0) ? 1 : 120, 1'b0);
      wait_queue(4);
    end
    wait_queue(0);
    drain(200000);
    load_pct      = 20;
    scan_deny_pct = 90;
    tick_period   = 3000;
    for (int i = 0; i < 600; i++) begin
      send(9, 240 + int'($urandom_range(40)), 120, 1'b0);
      send(9, int'($urandom_range(279)), 0, 1'b1);
      wait_queue(2);
    end
  endtask

  // One accepted tick
  task automatic take_tick();
    logic [7:0] start;
    start = epoch;
    while (epoch == start) begin
      tick_request = 1'b1;
      repeat (20) @(posedge clk);
    end
  endtask

  // Head read one cycle before the swap, for every edit
  task automatic test_swap_race();
    walks_enabled  = 1;
    walk_start_pct = 10;
    swap_race      = 1;
    tick_period    = 2500;
    churn(2000, 32, 20, 3, 45);
    if (n_races < 100) begin
      fail($sformatf("only %0d head reads raced a head swap", n_races));
    end
  endtask

  // Walk parked across the expiry prune that empties its list
  task automatic test_parked_walk();
    int free_before;
    send(20, 5, 1, 1'b0);
    wait_queue(0);
    drain(10000);
    force_group[0] = 20;
    force_stall[0] = 6000;
    while (walk_state[0] != W_STALL) begin
      @(posedge clk);
    end
    free_before = int'(free_chunks);
    take_tick();
    take_tick();
    run(3000);
    if (ref_count[20] != 0 || n_expiry != 1) begin
      fail("the expired member of group 20 was not pruned");
    end
    if (int'(free_chunks) != free_before || dut.u_retire_queue.empty) begin
      fail("the chunk read by the parked walk was freed");
    end
    while (walk_state[0] != W_IDLE) begin
      @(posedge clk);
    end
    drain(10000);
    if (free_chunks != 11'd1024) begin
      fail("the pruned chunk was not freed after the walk");
    end

    // Prunes that copy nothing: the only member, and a one-member head
    send(30, 1, 9, 1'b0);
    send(30, 1, 0, 1'b1);
    for (int id = 1; id <= 5; id++) begin
      send(31, id, 9, 1'b0);
    end
    send(31, 5, 0, 1'b1);
    wait_queue(0);
    drain(10000);

    // Expiry prunes that meet a refresh of the same member
    for (int trial = 0; trial < 6; trial++) begin
      int group;
      group = 40 + trial;
      for (int id = 0; id < 10; id++) begin
        send(group, id, 1, 1'b0);
      end
      wait_queue(0);
      drain(20000);
      take_tick();
      take_tick();
      while (dut.prune_empty) begin
        @(posedge clk);
      end
      repeat (trial * 5) @(posedge clk);
      send(group, 9, 50, 1'b0);
      send(group, 8, 50, 1'b0);
      wait_queue(0);
      drain(20000);
    end
    if (n_expiry_dropped == 0) begin
      fail("no expiry prune met a refreshed member");
    end
  endtask

  // Ticks faster than a sweep are skipped
  task automatic test_tick_skip();
    walks_enabled = 1;
    for (int g = 0; g < 120; g++) begin
      for (int id = 0; id < 6; id++) begin
        send(g, id, 3, 1'b0);
      end
      wait_queue(6);
    end
    tick_period = 1100;
    tick_random = 500;
    hot_count   = 4;
    for (int i = 0; i < 4; i++) begin
      hot_groups[i] = 252 + i;
    end
    churn(1500, 120, 10, 4, 30);
    tick_random = 40;
    churn(800, 120, 10, 3, 20);
    if (n_tick_skipped == 0) begin
      fail("no tick was skipped");
    end
  endtask

  // Bank 0 runs out while the other banks keep free chunks. One member in
  // every group spreads 64 chunks over each bank, and pruning those outside
  // bank 0 leaves it 64 chunks short. Lists of four chunks then take one
  // chunk of every bank until bank 0 is empty, and have their heads in
  // bank 2. Front chunks in front of those heads want bank 1 until it is
  // empty too, and a head copy in bank 0 must then skip two banks.
  task automatic test_fallback();
    int fronts;
    walks_enabled = 1;
    for (int g = 0; g < 256; g++) begin
      send(g, 1, 100, 1'b0);
      wait_queue(4);
    end
    wait_queue(0);
    drain(100000);
    for (int g = 0; g < 256; g++) begin
      if (head_mem[g][9:8] != 2'd0) begin
        send(g, 1, 0, 1'b1);
        wait_queue(4);
      end
    end
    wait_queue(0);
    drain(100000);
    if (dut.u_free_lists.count[0] != 9'd192 || free_chunks != 11'd960) begin
      fail($sformatf("setup left bank 0 with %0d and the slice with %0d free chunks",
                     dut.u_free_lists.count[0], free_chunks));
    end

    // Lists of four chunks
    for (int g = 0; g < 256; g++) begin
      if (!head_mem[g][10]) begin
        for (int id = 0; id < 13; id++) begin
          send(g, 100 + id, 100, 1'b0);
          wait_queue(4);
        end
      end
    end
    wait_queue(0);
    drain(200000);
    if (dut.u_free_lists.count[0] != 9'd0) begin
      fail($sformatf("bank 0 still holds %0d free chunks", dut.u_free_lists.count[0]));
    end

    // Front chunks that want bank 1
    fronts = 0;
    for (int g = 0; g < 256 && fronts < 100; g++) begin
      if (head_mem[g][10] && head_mem[g][9:8] == 2'd2 && head_mem[g][26:20] == 7'd4) begin
        for (int id = 0; id < 4; id++) begin
          send(g, 200 + id, 100, 1'b0);
          wait_queue(4);
        end
        fronts++;
      end
    end
    wait_queue(0);
    drain(200000);
    if (dut.u_free_lists.count[1] != 9'd0 || free_chunks < 11'd70) begin
      fail($sformatf("after %0d front chunks bank 1 holds %0d and the slice %0d free chunks",
                     fronts, dut.u_free_lists.count[1], free_chunks));
    end

    // Head copies that want bank 0
    for (int g = 0; g < 256; g++) begin
      if (head_mem[g][10] && head_mem[g][9:8] == 2'd0) begin
        send(g, 300, 100, 1'b0);
        wait_queue(4);
      end
    end
    wait_queue(0);
    drain(200000);
    $display("tb_maint fallback: %0d chunks taken from a later bank, %0d of them two or more banks on",
             n_fallback, n_fallback_far);
    if (n_fallback < 20 || n_fallback_far == 0) begin
      fail("too few allocations fell back to a later bank");
    end
  endtask

  // A nearly idle slice takes every tick at the shortest period
  task automatic test_idle_ticks();
    int     chunks;
    int     ticks_before;
    int     skipped_before;
    longint sweep_start;
    longint sweep_longest;
    load_pct = 0;
    for (int id = 0; id < 8; id++) begin
      send(5, id, 127, 1'b0);
      send(200, id, 127, 1'b0);
    end
    wait_queue(0);
    drain(10000);
    chunks         = 4;
    ticks_before   = n_ticks_taken;
    skipped_before = n_tick_skipped;
    sweep_start    = 0;
    sweep_longest  = 0;
    tick_period    = 1024;
    repeat (40 * 1024) begin
      @(posedge clk);
      if (int'(dut.u_scanner.state) != 0 && sweep_start == 0) begin
        sweep_start = cycle;
      end else if (int'(dut.u_scanner.state) == 0 && sweep_start != 0) begin
        if (cycle - sweep_start > sweep_longest) begin
          sweep_longest = cycle - sweep_start;
        end
        sweep_start = 0;
      end
    end
    tick_period = 0;
    $display("tb_maint idle_ticks: longest sweep %0d cycles, %0d ticks taken, %0d skipped",
             sweep_longest, n_ticks_taken - ticks_before, n_tick_skipped - skipped_before);
    if (n_tick_skipped != skipped_before || n_ticks_taken - ticks_before < 39) begin
      fail($sformatf("idle slice skipped %0d ticks at period 1024", n_tick_skipped - skipped_before));
    end
    if (sweep_longest > 3 * (256 + chunks) + 4) begin
      fail($sformatf("sweep of 256 heads and %0d chunks took %0d cycles", chunks, sweep_longest));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "churn";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int w = 0; w < CONTEXTS; w++) begin
      force_group[w] = -1;
      force_stall[w] = 0;
      walk_state[w] = W_IDLE;
      walk_macro[w] = -1;
      walk_addr[w]  = 8'd0;
    end
    for (int m = 0; m < 9; m++) begin
      ed_wait[m]    = 0;
      sc_wait[m]    = 0;
      macro_read[m] = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      hot_groups[i] = i * 17;
    end
    dirty_group  = -1;
    dirty_writes = 0;
    scan_open    = 1'b0;
    ctx_busy     = '0;
    ctx_group    = '0;
    ctx_done     = '0;
    rec_valid    = 1'b0;
    tick         = 1'b0;
    ed_gnt       = '0;
    sc_gnt       = '0;
    walk_gnt     = '0;
    rec_group    = '0;
    rec_id       = '0;
    rec_lifetime = '0;
    rec_prune    = 1'b0;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    if (rec_ready) begin
      fail("rec_ready high in reset");
    end
    while (!init_done) begin
      @(posedge clk);
      if (rec_ready && !init_done) begin
        fail("rec_ready high before initialization is done");
      end
      if (cycle > 400) begin
        fail("initialization took more than 400 cycles");
        break;
      end
    end
    @(posedge clk);
    for (int g = 0; g < 256; g++) begin
      if (head_mem[g] != 32'd0) begin
        fail($sformatf("head word %0d not cleared", g));
      end
    end
    check_conservation();

    case (test_name)
      "init":         begin end
      "churn":        test_churn();
      "reserve":      test_reserve();
      "cap":          test_cap();
      "expiry_burst": test_expiry_burst();
      "lifetime":     test_lifetime();
      "hold":         test_hold();
      "tick_skip":    test_tick_skip();
      "scan_race":    test_scan_race();
      "swap_race":    test_swap_race();
      "parked_walk":  test_parked_walk();
      "idle_ticks":   test_idle_ticks();
      "fallback":     test_fallback();
      default:        fail({"unknown test ", test_name});
    endcase

    wait_queue(0);
    tick_period = 0;
    tick_random = 0;
    drain(400000);
    stop_walks();
    drain(400000);
    for (int g = 0; g < 256; g++) begin
      check_group(g);
    end
    check_conservation();

    $display("tb_maint %s: cycles %0d, joins applied %0d, refused %0d, prunes applied %0d, missed %0d, expiry prunes %0d",
             test_name, cycle, n_join_applied, n_join_refused, n_prune_applied, n_prune_missed, n_expiry);
    $display("tb_maint %s: ticks taken %0d, skipped %0d, walks %0d, scanner restarts %0d, hold cycles %0d, retire queue peak %0d",
             test_name, n_ticks_taken, n_tick_skipped, n_walks, n_scan_restarts, n_hold_cycles, max_retire);
    $display("tb_maint %s: %0d list checks, %0d conservation checks, %0d raced swaps, %0d walks done at a swap, %0d expiry prunes dropped",
             test_name, n_structure, n_conservation, n_races, n_done_at_swap, n_expiry_dropped);
    if (errors == 0) begin
      $display("tb_maint %s: PASS", test_name);
    end else begin
      $display("tb_maint %s: FAIL, %0d errors", test_name, errors);
      $fatal(1, "tb_maint failed");
    end
    $finish;
  end

endmodule

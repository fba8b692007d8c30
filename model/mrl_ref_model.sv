// ============================================================================
// mrl_ref_model.sv  Reference model of group lists and counters
// ============================================================================

package mrl_ref_model_pkg;

  // ==========================================================================
  // Sizes and rules
  // ==========================================================================

  localparam int     GROUPS            = 2048;
  localparam int     SLICES            = 8;
  localparam int     GROUPS_PER_SLICE  = 256;
  localparam int     BANKS             = 4;
  localparam int     ROWS              = 256;
  localparam int     CHUNKS_PER_SLICE  = 1024;
  localparam int     MAX_MEMBERS       = 256;
  localparam int     FREE_RESERVE      = 64;
  localparam int     MAX_LIFETIME      = 127;
  localparam int     MIN_TICK_PERIOD   = 1024;
  localparam int     RESET_TICK_PERIOD = 850000;
  localparam longint NEVER             = 64'h3fff_ffff_ffff_ffff;

  typedef enum int {
    RECORD_JOINED,
    RECORD_REFRESHED,
    RECORD_PRUNED,
    RECORD_PRUNE_MISSED,
    RECORD_REFUSED_OPCODE,
    RECORD_REFUSED_LIFETIME,
    RECORD_REFUSED_CAP,
    RECORD_REFUSED_RESERVE
  } record_outcome_e;

  typedef struct {
    int unsigned records_accepted;
    int unsigned refused_opcode;
    int unsigned refused_lifetime;
    int unsigned joins_refused;
    int unsigned prunes_missed;
    int unsigned expiry_prunes;
    int unsigned walks_completed;
  } mrl_counters_t;

  function automatic int chunks_for(int members);
    return (members + 3) / 4;
  endfunction

  // Members in the head chunk of a list of n members.
  function automatic int head_size(int members);
    return members - 4 * (chunks_for(members) - 1);
  endfunction

  // ==========================================================================
  // One member as joined by one record
  // ==========================================================================

  // A refresh makes a new member object, so that an expiry seen on the old
  // one never hides the refreshed one.
  class mrl_member;
    int     id;
    int     lifetime;
    longint joined_at;
    longint safe_until;
    longint gone_at;

    function new(int member_id, int member_lifetime, longint cycle, int tick_period);
      id         = member_id;
      lifetime   = member_lifetime;
      joined_at  = cycle;
      safe_until = cycle + longint'(member_lifetime) * tick_period;
      gone_at    = NEVER;
    endfunction

    // A shorter period from a later cycle on can bring the expiry forward.
    // At most one tick per old period has passed since the join, the next can
    // come one cycle after the change, and the rest one new period apart.
    function void period_lowered(longint cycle, int old_period, int new_period);
      longint passed = 1 + (cycle - joined_at) / old_period;
      longint bound  = cycle;
      if (passed <= lifetime) begin
        bound = cycle + 1 + (lifetime - passed) * longint'(new_period);
      end
      if (bound < safe_until) begin
        safe_until = bound;
      end
    endfunction
  endclass

  // ==========================================================================
  // One committed version of a group list
  // ==========================================================================

  // Members are kept in walk order: the head chunk first, then four members
  // for every further chunk.
  class mrl_version;
    mrl_member members[$];
    longint    accepted_at;
    bit        ordered;

    function new(longint cycle);
      accepted_at = cycle;
      ordered     = 1;
    endfunction

    function mrl_version copy(longint cycle);
      mrl_version result = new(cycle);
      result.members = members;
      result.ordered = ordered;
      return result;
    endfunction

    function int find(int member_id);
      foreach (members[i]) begin
        if (members[i].id == member_id) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Removal by the prune rule: the last member of the head chunk fills
    // the hole, and a head chunk left empty disappears.
    function void remove_at(int index);
      int donor = head_size(members.size()) - 1;
      members[index] = members[donor];
      members.delete(donor);
    endfunction

    // Join of a new member: the lowest free slot of the head chunk, or slot 0
    // of a new chunk in front.
    function void insert(mrl_member member);
      int size = members.size();
      if (size == 0 || head_size(size) == 4) begin
        members.push_front(member);
      end else begin
        members.insert(head_size(size), member);
      end
    endfunction
  endclass

  // ==========================================================================
  // Version history of one group
  // ==========================================================================

  class mrl_group_history;
    mrl_version versions[$];
    int         base;
    int         floor;
    int         walks_open;
    longint     seen_at[$];
    int         seen_version[$];
    int         banks[$];

    function new(longint cycle);
      mrl_version empty = new(cycle);
      versions.push_back(empty);
      base       = 0;
      floor      = 0;
      walks_open = 0;
    endfunction

    function mrl_version latest();
      return versions[versions.size() - 1];
    endfunction

    function int latest_number();
      return base + versions.size() - 1;
    endfunction

    function void commit(mrl_version version);
      versions.push_back(version);
    endfunction

    // Versions older than the floor can only be dropped while no walk holds them.
    function void trim();
      if (walks_open == 0) begin
        while (base < floor && versions.size() > 1) begin
          void'(versions.pop_front());
          base++;
        end
      end
      while (seen_at.size() > 16) begin
        void'(seen_at.pop_front());
        void'(seen_version.pop_front());
      end
    endfunction
  endclass

  // ==========================================================================
  // Model of the whole block
  // ==========================================================================

  class mrl_ref_model;
    mrl_group_history groups[GROUPS];
    int               used_chunks[SLICES];
    int               bank_free[SLICES][BANKS];
    mrl_counters_t    counters;
    bit               counters_exact;
    int               tick_period_min;

    function new();
      tick_period_min = RESET_TICK_PERIOD;
      reset_core(0);
    endfunction

    // Core reset
    function void reset_core(longint cycle);
      for (int g = 0; g < GROUPS; g++) begin
        groups[g] = new(cycle);
      end
      for (int s = 0; s < SLICES; s++) begin
        used_chunks[s] = 0;
        for (int b = 0; b < BANKS; b++) begin
          bank_free[s][b] = ROWS;
        end
      end
      counters       = '{default: 0};
      counters_exact = 1;
    endfunction

    // The shortest tick period in force bounds how soon a member can expire.
    // A period that only rises later keeps the shorter one as the bound.
    function void tick_period_written(int unsigned value, longint cycle);
      int unsigned taken = (value < MIN_TICK_PERIOD) ? MIN_TICK_PERIOD : value;
      if (taken < tick_period_min) begin
        for (int g = 0; g < GROUPS; g++) begin
          foreach (groups[g].versions[v]) begin
            foreach (groups[g].versions[v].members[m]) begin
              groups[g].versions[v].members[m].period_lowered(cycle, tick_period_min, taken);
            end
          end
        end
        tick_period_min = taken;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function int free_chunks(int slice);
      return CHUNKS_PER_SLICE - used_chunks[slice];
    endfunction

    function int member_count(int group);
      return groups[group].latest().members.size();
    endfunction

    function void member_ids(int group, ref int ids[$]);
      mrl_version version = groups[group].latest();
      ids.delete();
      foreach (version.members[i]) begin
        ids.push_back(version.members[i].id);
      end
    endfunction

    function bit is_member(int group, int member_id);
      return groups[group].latest().find(member_id) >= 0;
    endfunction

    // Largest number of chunks of the group's list in one bank, as placed
    // by the allocation rules when every edit has retired its old chunks.
    function int chunks_in_busiest_bank(int group);
      int count[BANKS] = '{default: 0};
      int most = 0;
      foreach (groups[group].banks[i]) begin
        count[groups[group].banks[i]]++;
      end
      foreach (count[b]) begin
        if (count[b] > most) begin
          most = count[b];
        end
      end
      return most;
    endfunction

    function int bank_of_chunk(int group, int chunk);
      return groups[group].banks[chunk];
    endfunction

    // ------------------------------------------------------------------------
    // Chunk allocation
    // ------------------------------------------------------------------------

    local function int take_chunk(int slice, int wanted);
      for (int step = 0; step < BANKS; step++) begin
        int bank = (wanted + step) % BANKS;
        if (bank_free[slice][bank] > 0) begin
          bank_free[slice][bank]--;
          return bank;
        end
      end
      return wanted;
    endfunction

    local function int emptiest_list_bank(int slice);
      int best = 0;
      for (int b = 1; b < BANKS; b++) begin
        if (bank_free[slice][b] > bank_free[slice][best]) begin
          best = b;
        end
      end
      return best;
    endfunction

    local function void place_join(int group, int size_before);
      int slice = group / GROUPS_PER_SLICE;
      int banks[$] = groups[group].banks;
      if (size_before == 0) begin
        banks.push_front(take_chunk(slice, emptiest_list_bank(slice)));
      end else if (head_size(size_before) == 4) begin
        banks.push_front(take_chunk(slice, (banks[0] + BANKS - 1) % BANKS));
      end else begin
        int old = banks[0];
        banks[0] = take_chunk(slice, old);
        bank_free[slice][old]++;
      end
      groups[group].banks = banks;
    endfunction

    // Copies of chunks 0 to p are taken before the old ones retire.
    local function void place_prune(int group, int size_before, int index);
      int slice  = group / GROUPS_PER_SLICE;
      int banks[$] = groups[group].banks;
      int head   = head_size(size_before);
      int chunk  = (index < head) ? 0 : 1 + (index - head) / 4;
      int old[$];
      for (int c = 0; c <= chunk; c++) begin
        old.push_back(banks[c]);
      end
      for (int c = 0; c <= chunk; c++) begin
        if (!(c == 0 && head == 1)) begin
          banks[c] = take_chunk(slice, banks[c]);
        end
      end
      if (head == 1) begin
        void'(banks.pop_front());
      end
      foreach (old[i]) begin
        bank_free[slice][old[i]]++;
      end
      groups[group].banks = banks;
    endfunction

    // ------------------------------------------------------------------------
    // Record taken at intake
    // ------------------------------------------------------------------------

    function record_outcome_e record_accepted(logic [39:0] word, longint cycle);
      int                group    = int'(word[10:0]);
      int                member   = int'(word[22:11]);
      int                lifetime = int'(word[30:23]);
      int                opcode   = int'(word[32:31]);
      int                slice    = group / GROUPS_PER_SLICE;
      mrl_group_history  history  = groups[group];
      mrl_version        current  = history.latest();
      mrl_version        next;
      mrl_member         joined;
      int                index    = current.find(member);
      int                size     = current.members.size();
      bit                expiring = 0;

      counters.records_accepted++;

      // A member that may have expired may already be gone, so the order and
      // the outcome of this record are no longer certain.
      foreach (current.members[i]) begin
        if (current.members[i].safe_until <= cycle || current.members[i].gone_at != NEVER) begin
          expiring = 1;
        end
      end
      if (expiring) begin
        counters_exact = 0;
      end

      if (opcode > 1) begin
        counters.refused_opcode++;
        return RECORD_REFUSED_OPCODE;
      end

      if (opcode == 0) begin
        if (lifetime == 0) begin
          counters.refused_lifetime++;
          return RECORD_REFUSED_LIFETIME;
        end
        if (lifetime > MAX_LIFETIME) begin
          lifetime = MAX_LIFETIME;
        end
        joined = new(member, lifetime, cycle, tick_period_min);
        if (index >= 0) begin
          next = current.copy(cycle);
          next.members[index] = joined;
          next.ordered &= !expiring;
          history.commit(next);
          return RECORD_REFRESHED;
        end
        if (size == MAX_MEMBERS) begin
          counters.joins_refused++;
          return RECORD_REFUSED_CAP;
        end
        if (free_chunks(slice) < FREE_RESERVE + 1) begin
          counters.joins_refused++;
          return RECORD_REFUSED_RESERVE;
        end
        next = current.copy(cycle);
        next.insert(joined);
        next.ordered &= !expiring;
        history.commit(next);
        place_join(group, size);
        used_chunks[slice] += chunks_for(size + 1) - chunks_for(size);
        return RECORD_JOINED;
      end

      if (index < 0) begin
        counters.prunes_missed++;
        return RECORD_PRUNE_MISSED;
      end
      next = current.copy(cycle);
      next.remove_at(index);
      next.ordered &= !expiring;
      if (next.members.size() == 0) begin
        next.ordered = 1;
      end
      history.commit(next);
      place_prune(group, size, index);
      used_chunks[slice] += chunks_for(size - 1) - chunks_for(size);
      return RECORD_PRUNED;
    endfunction

    // ------------------------------------------------------------------------
    // Expiry
    // ------------------------------------------------------------------------

    // Commits the removal of every member that a walk has seen gone, and
    // counts it as an expiry prune. The order of several expiry prunes in one
    // list depends on the sweep, so the list order is then no longer predicted.
    function int settle_expired(longint cycle);
      int removed = 0;
      for (int g = 0; g < GROUPS; g++) begin
        mrl_group_history history = groups[g];
        mrl_version       current = history.latest();
        mrl_version       next;
        int               count   = 0;
        next = current.copy(cycle);
        for (int i = 0; i < next.members.size(); ) begin
          if (next.members[i].gone_at != NEVER) begin
            place_prune(g, next.members.size(), i);
            used_chunks[g / GROUPS_PER_SLICE] += chunks_for(next.members.size() - 1)
                                               - chunks_for(next.members.size());
            next.remove_at(i);
            count++;
            i = 0;
          end else begin
            i++;
          end
        end
        if (count > 0) begin
          if (count > 1) begin
            next.ordered = 0;
          end
          if (next.members.size() == 0) begin
            next.ordered = 1;
          end
          history.commit(next);
          removed += count;
        end
      end
      counters.expiry_prunes += removed;
      return removed;
    endfunction

    // ------------------------------------------------------------------------
    // Walks
    // ------------------------------------------------------------------------

    function int walk_accepted(int group);
      groups[group].walks_open++;
      return groups[group].floor;
    endfunction

    function void walk_abandoned(int group);
      if (groups[group].walks_open > 0) begin
        groups[group].walks_open--;
      end
    endfunction

    // A walk fits a version when it returns every member of it, except
    // members that may have expired by its first chunk, and no member that an
    // earlier walk saw gone before this one was accepted. Where no member can
    // have expired and the order is known, the IDs must come in list order.
    local function bit version_fits(mrl_version version, int ids[$], longint accepted, longint first_chunk);
      int  seen[int];
      bit  settled = version.ordered;
      foreach (version.members[i]) begin
        if (version.members[i].safe_until <= first_chunk || version.members[i].gone_at != NEVER) begin
          settled = 0;
        end
      end
      if (settled) begin
        if (ids.size() != version.members.size()) begin
          return 0;
        end
        foreach (ids[i]) begin
          if (ids[i] != version.members[i].id) begin
            return 0;
          end
        end
        return 1;
      end
      foreach (ids[i]) begin
        seen[ids[i]] = 1;
      end
      foreach (version.members[i]) begin
        mrl_member member = version.members[i];
        if (seen.exists(member.id)) begin
          if (member.gone_at < accepted) begin
            return 0;
          end
          seen.delete(member.id);
        end else if (member.safe_until > first_chunk) begin
          return 0;
        end
      end
      return seen.size() == 0;
    endfunction

    function bit walk_completed(int group, int ids[$], longint accepted, int floor_at_accept,
                                longint first_chunk, output string reason);
      mrl_group_history history = groups[group];
      int               found   = -1;
      int               lowest  = floor_at_accept;
      int               unique_ids[int];

      counters.walks_completed++;
      walk_abandoned(group);
      reason = "";

      foreach (ids[i]) begin
        if (unique_ids.exists(ids[i])) begin
          reason = $sformatf("group %0d: interface %0d returned twice", group, ids[i]);
          history.trim();
          return 0;
        end
        unique_ids[ids[i]] = 1;
      end

      // A walk whose first chunk left before this one was accepted sets a floor.
      foreach (history.seen_at[i]) begin
        if (history.seen_at[i] < accepted && history.seen_version[i] > lowest) begin
          lowest = history.seen_version[i];
        end
      end

      for (int number = lowest; number <= history.latest_number(); number++) begin
        mrl_version version;
        if (number < history.base) begin
          continue;
        end
        version = history.versions[number - history.base];
        if (number > lowest && version.accepted_at >= first_chunk) begin
          break;
        end
        if (version_fits(version, ids, accepted, first_chunk)) begin
          found = number;
          break;
        end
      end

      if (found < 0) begin
        string expected = "";
        mrl_version version = history.latest();
        foreach (version.members[i]) begin
          if (i < 12) begin
            expected = {expected, $sformatf(" %0d", version.members[i].id)};
          end
        end
        reason = $sformatf("group %0d: %0d interfaces returned (%s), matching no version from %0d to %0d; latest holds %0d:%s",
                           group, ids.size(), ids.size() > 0 ? $sformatf("first %0d", ids[0]) : "none",
                           lowest, history.latest_number(), version.members.size(), expected);
        history.trim();
        return 0;
      end

      begin
        mrl_version version = history.versions[found - history.base];
        foreach (version.members[i]) begin
          if (!unique_ids.exists(version.members[i].id) && version.members[i].gone_at > first_chunk) begin
            version.members[i].gone_at = first_chunk;
          end
        end
      end
      history.seen_at.push_back(first_chunk);
      history.seen_version.push_back(found);
      if (found > history.floor) begin
        history.floor = found;
      end
      history.trim();
      return 1;
    endfunction

  endclass

endpackage

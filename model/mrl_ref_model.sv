// ============================================================================
// mrl_ref_model.sv  Reference model of group lists and counters
// ============================================================================

package mrl_ref_model_pkg;

  // ==========================================================================
  // Sizes and rules
  // ==========================================================================

  localparam int     GROUPS           = 2048;
  localparam int     SLICES           = 8;
  localparam int     GROUPS_PER_SLICE = 256;
  localparam int     CHUNKS_PER_SLICE = 1024;
  localparam int     MAX_MEMBERS      = 256;
  localparam int     MAX_CHUNKS       = 64;
  localparam int     FREE_RESERVE     = 64;
  localparam int     MAX_LIFETIME     = 127;
  localparam int     MIN_TICK_PERIOD  = 1024;
  localparam int     RESET_TICK_PERIOD = 850000;
  localparam longint NEVER            = 64'h3fff_ffff_ffff_ffff;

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

  // ==========================================================================
  // One member as joined by one record
  // ==========================================================================

  // A refresh makes a new member object, so that an expiry seen on the old
  // one never hides the refreshed one.
  class mrl_member;
    int     id;
    longint safe_until;
    longint gone_at;

    function new(int member_id, longint safe_cycle);
      id         = member_id;
      safe_until = safe_cycle;
      gone_at    = NEVER;
    endfunction
  endclass

  // ==========================================================================
  // One committed version of a group list
  // ==========================================================================

  class mrl_version;
    mrl_member members[$];
    longint    accepted_at;

    function new(longint cycle);
      accepted_at = cycle;
    endfunction

    function mrl_version copy(longint cycle);
      mrl_version result = new(cycle);
      result.members = members;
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
  endclass

  // ==========================================================================
  // Version history of one group
  // ==========================================================================

  class mrl_group_history;
    mrl_version versions[$];
    int         base;
    int         floor;
    int         walks_open;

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
    endfunction
  endclass

  // ==========================================================================
  // Model of the whole block
  // ==========================================================================

  class mrl_ref_model;
    mrl_group_history groups[GROUPS];
    int               used_chunks[SLICES];
    mrl_counters_t    counters;
    int               tick_period_min;
    bit               expiry_possible;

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
      end
      counters        = '{default: 0};
      expiry_possible = 0;
    endfunction

    // The shortest tick period in force bounds how soon a member can expire.
    function void tick_period_written(int unsigned value);
      int unsigned taken = (value < MIN_TICK_PERIOD) ? MIN_TICK_PERIOD : value;
      if (taken < tick_period_min) begin
        tick_period_min = taken;
      end
    endfunction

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

      counters.records_accepted++;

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
        joined = new(member, cycle + longint'(lifetime) * tick_period_min);
        if (index >= 0) begin
          next = current.copy(cycle);
          next.members[index] = joined;
          history.commit(next);
          return RECORD_REFRESHED;
        end
        if (size == MAX_MEMBERS) begin
          counters.joins_refused++;
          return RECORD_REFUSED_CAP;
        end
        if (free_chunks(slice) - 1 < FREE_RESERVE) begin
          counters.joins_refused++;
          return RECORD_REFUSED_RESERVE;
        end
        next = current.copy(cycle);
        next.members.push_back(joined);
        history.commit(next);
        used_chunks[slice] += chunks_for(size + 1) - chunks_for(size);
        return RECORD_JOINED;
      end

      if (index < 0) begin
        counters.prunes_missed++;
        return RECORD_PRUNE_MISSED;
      end
      next = current.copy(cycle);
      next.members.delete(index);
      history.commit(next);
      used_chunks[slice] += chunks_for(size - 1) - chunks_for(size);
      return RECORD_PRUNED;
    endfunction

    // ------------------------------------------------------------------------
    // Expiry
    // ------------------------------------------------------------------------

    // A member joined at cycle c with lifetime L is present until at least
    // c + L periods; after that a walk may or may not return it.
    function bit may_have_expired(int group, int member_id, longint cycle);
      mrl_version version = groups[group].latest();
      int         index   = version.find(member_id);
      if (index < 0) begin
        return 0;
      end
      return version.members[index].safe_until <= cycle;
    endfunction

    // Commits the removal of every member that a walk has seen gone, and
    // counts it as an expiry prune. Used once aging has settled.
    function int settle_expired(longint cycle);
      int removed = 0;
      for (int g = 0; g < GROUPS; g++) begin
        mrl_group_history history = groups[g];
        mrl_version       current = history.latest();
        mrl_version       next;
        int               size    = current.members.size();
        bit               changed = 0;
        next = current.copy(cycle);
        for (int i = next.members.size() - 1; i >= 0; i--) begin
          if (next.members[i].gone_at != NEVER) begin
            next.members.delete(i);
            changed = 1;
            removed++;
          end
        end
        if (changed) begin
          history.commit(next);
          used_chunks[g / GROUPS_PER_SLICE] += chunks_for(next.members.size()) - chunks_for(size);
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

    // A walk matches a version when it returns every member of it, except
    // members that may have expired by completion, and returns no member
    // that an earlier walk saw gone before this one was accepted.
    local function bit version_fits(mrl_version version, int ids[$], longint accepted, longint completed);
      int seen[int];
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
        end else if (member.safe_until > completed) begin
          return 0;
        end
      end
      return seen.size() == 0;
    endfunction

    function bit walk_completed(int group, int ids[$], longint accepted, int floor_at_accept,
                                longint completed, output string reason);
      mrl_group_history history = groups[group];
      int               found   = -1;
      int               unique_ids[int];

      counters.walks_completed++;
      walk_abandoned(group);

      foreach (ids[i]) begin
        if (unique_ids.exists(ids[i])) begin
          reason = $sformatf("group %0d: interface %0d returned twice", group, ids[i]);
          history.trim();
          return 0;
        end
        unique_ids[ids[i]] = 1;
      end

      for (int number = floor_at_accept; number <= history.latest_number(); number++) begin
        mrl_version version;
        if (number < history.base) begin
          continue;
        end
        version = history.versions[number - history.base];
        if (number > floor_at_accept && version.accepted_at >= completed) begin
          break;
        end
        if (version_fits(version, ids, accepted, completed)) begin
          found = number;
          break;
        end
      end

      if (found < 0) begin
        reason = $sformatf("group %0d: %0d interfaces returned, matching no version from %0d to %0d (latest holds %0d)",
                           group, ids.size(), floor_at_accept, history.latest_number(),
                           history.latest().members.size());
        history.trim();
        return 0;
      end

      begin
        mrl_version version = history.versions[found - history.base];
        foreach (version.members[i]) begin
          if (!unique_ids.exists(version.members[i].id) && version.members[i].gone_at > completed) begin
            version.members[i].gone_at = completed;
          end
        end
      end
      if (found > history.floor) begin
        history.floor = found;
      end
      history.trim();
      reason = "";
      return 1;
    endfunction

  endclass

endpackage

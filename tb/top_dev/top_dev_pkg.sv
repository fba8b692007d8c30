// ============================================================================
// top_dev_pkg.sv  Shared state of the top development bench
// ============================================================================

package top_dev_pkg;

  // Bench time and stub controls
  longint      cycle = 0;
  logic [7:0]  hold_records = '0;
  int          stub_errors = 0;

  // Merge arbitration, as the bound checkers saw it
  int          merge_contended = 0;
  int          merge_violations = 0;

  // What the stubs saw
  logic [27:0] received [8][$];
  longint      tick_log [8][$];

  // Walk table: group g has (7g + 3) mod 16 members, member j has ID {j, g[7:0]}.
  // Real slices start with every group empty.
  function automatic int members_of(int group);
`ifdef REAL_SLICE
    return 0;
`else
    return (group * 7 + 3) % 16;
`endif
  endfunction

  function automatic int chunks_of(int group);
    int members;
    members = members_of(group);
    return (members == 0) ? 1 : (members + 3) / 4;
  endfunction

  function automatic logic [59:0] chunk_of(int group, int index, logic [6:0] tag);
    logic [59:0] chunk;
    int          members;
    chunk   = '0;
    members = members_of(group);
    for (int k = 0; k < 4; k++) begin
      int member;
      member = 4 * index + k;
      if (member < members) begin
        chunk[12*k +: 12] = {4'(member), 8'(group)};
        chunk[48 + k]     = 1'b1;
      end
    end
    chunk[58:52] = tag;
    chunk[59]    = (index == chunks_of(group) - 1);
    return chunk;
  endfunction

endpackage

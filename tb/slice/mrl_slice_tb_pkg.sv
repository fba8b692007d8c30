// ============================================================================
// mrl_slice_tb_pkg.sv  List layout shared by slice bench and stub
// ============================================================================

package mrl_slice_tb_pkg;

  localparam int GROUPS     = 256;
  localparam int MAX_CHUNKS = 6;

  // Layout styles by group[1:0]
  localparam int STYLE_ONE_BANK  = 0;
  localparam int STYLE_NEXT_BANK = 1;
  localparam int STYLE_TWO_BANKS = 2;
  localparam int STYLE_HASHED    = 3;

  int          group_chunks  [GROUPS];
  int          group_members [GROUPS];
  int          chunk_bank    [GROUPS][MAX_CHUNKS];
  int          chunk_row     [GROUPS][MAX_CHUNKS];
  logic [63:0] chunk_word    [GROUPS][MAX_CHUNKS];
  logic [31:0] head_word     [GROUPS];

  // Preload writes in the order the stub issues them
  int          preload_count;
  int          preload_macro [GROUPS * (MAX_CHUNKS + 1)];
  int          preload_row   [GROUPS * (MAX_CHUNKS + 1)];
  logic [63:0] preload_data  [GROUPS * (MAX_CHUNKS + 1)];

  function automatic logic [11:0] member_id(int group, int chunk, int slot);
    return 12'((group * 24 + chunk * 4 + slot + 1) % 4096);
  endfunction

  function automatic int pick_bank(int group, int chunk, int seed);
    int style;
    style = group % 4;
    case (style)
      STYLE_ONE_BANK:  return (group / 4 + seed) % 4;
      STYLE_NEXT_BANK: return (group + chunk + seed) % 4;
      STYLE_TWO_BANKS: return (group + 2 * (chunk % 2) + seed) % 4;
      default:         return ((group * 7 + chunk * 13 + seed * 5) / 3) % 4;
    endcase
  endfunction

  function automatic void build_layout(int seed);
    int next_row [4];
    int chunks;
    int head_members;
    int bank;
    logic [63:0] word;
    logic [31:0] head;

    for (int b = 0; b < 4; b++) begin
      next_row[b] = (seed * 37 + b * 11) % 32;
    end
    preload_count = 0;

    for (int g = 0; g < GROUPS; g++) begin
      chunks       = (g + seed) % (MAX_CHUNKS + 1);
      head_members = 1 + (g / 7 + seed) % 4;
      group_chunks[g]  = chunks;
      group_members[g] = (chunks == 0) ? 0 : head_members + 4 * (chunks - 1);
      for (int j = 0; j < chunks; j++) begin
        bank = pick_bank(g, j, seed);
        while (next_row[bank] >= 256) begin
          bank = (bank + 1) % 4;
        end
        chunk_bank[g][j] = bank;
        chunk_row[g][j]  = next_row[bank];
        next_row[bank]   = next_row[bank] + 1;
      end
      for (int j = 0; j < chunks; j++) begin
        word = '0;
        for (int s = 0; s < 4; s++) begin
          if (j > 0 || s < head_members) begin
            word[12*s +: 12] = member_id(g, j, s);
            word[48 + s]     = 1'b1;
          end
        end
        if (j + 1 < chunks) begin
          word[61:52] = {2'(chunk_bank[g][j + 1]), 8'(chunk_row[g][j + 1])};
        end else begin
          // The end chunk points somewhere harmless so a walk that ignored the
          // end bit would be seen reading past the list.
          word[61:52] = 10'(g);
          word[62]    = 1'b1;
        end
        chunk_word[g][j] = word;
        preload_macro[preload_count] = chunk_bank[g][j];
        preload_row[preload_count]   = chunk_row[g][j];
        preload_data[preload_count]  = word;
        preload_count++;
      end
      head = '0;
      if (chunks > 0) begin
        head[9:0]   = {2'(chunk_bank[g][0]), 8'(chunk_row[g][0])};
        head[10]    = 1'b1;
        head[19:11] = 9'(group_members[g]);
        head[26:20] = 7'(chunks);
      end
      head_word[g] = head;
      preload_macro[preload_count] = 8;
      preload_row[preload_count]   = g;
      preload_data[preload_count]  = {32'b0, head};
      preload_count++;
    end
  endfunction

endpackage

// ============================================================================
// mrl_editor.sv  Copy-on-write list editor and chunk retirement
// ============================================================================

module mrl_editor (
  input  logic             clk,
  input  logic             rst,
  input  logic             init_done,

  // Records from the slice
  input  logic             rec_valid,
  output logic             rec_ready,
  input  logic [7:0]       rec_group,
  input  logic [11:0]      rec_id,
  input  logic [6:0]       rec_lifetime,
  input  logic             rec_prune,

  // Expiry prunes from the scanner
  input  logic             prune_valid,
  input  logic [7:0]       prune_group,
  input  logic [11:0]      prune_id,
  output logic             prune_pop,

  // Memory ports
  output logic [8:0]       ed_req,
  output logic [8:0]       ed_we,
  output logic [8:0][7:0]  ed_addr,
  output logic [8:0][63:0] ed_wdata,
  input  logic [8:0]       ed_gnt,
  input  logic [3:0][63:0] list_rdata,
  input  logic [3:0][31:0] timer_rdata,
  input  logic [26:0]      head_rdata,

  // Free lists
  output logic             free_pop,
  output logic [1:0]       free_pop_bank,
  output logic [7:0]       free_pop_next_row,
  output logic             free_push,
  output logic [1:0]       free_push_bank,
  output logic [7:0]       free_push_row,
  input  logic [3:0][7:0]  free_head_row,
  input  logic [3:0]       free_nonempty,
  input  logic [10:0]      free_total,
  input  logic [1:0]       fullest_bank,

  // Retire queue
  output logic             retire_push,
  output logic [9:0]       retire_start,
  output logic [6:0]       retire_length,
  output logic [7:0]       edit_group,
  output logic             retire_advance,
  output logic [2:0]       retire_advance_index,
  output logic [9:0]       retire_advance_start,
  input  logic             retire_ready_valid,
  input  logic [2:0]       retire_ready_index,
  input  logic [9:0]       retire_ready_start,
  input  logic [6:0]       retire_ready_length,
  input  logic             retire_empty,
  input  logic             retire_full,

  input  logic [7:0]       epoch,
  output logic             expiry_busy,
  output logic             evt_join_refused,
  output logic             evt_prune_missed,
  output logic             evt_expiry_pruned,
  output logic             evt_join_applied,
  output logic             evt_prune_applied
);

  // ==========================================================================
  // Record buffer
  // ==========================================================================

  logic        record_valid;
  logic [7:0]  record_group;
  logic [11:0] record_id;
  logic [6:0]  record_lifetime;
  logic        record_prune;
  logic        record_take;
  logic        record_accept;

  assign record_accept = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      rec_ready    <= 1'b0;
    end else begin
      if (record_accept) begin
        record_valid <= 1'b1;
      end else if (record_take) begin
        record_valid <= 1'b0;
      end
      rec_ready <= init_done && !record_accept && (!record_valid || record_take);
    end
  end

  always_ff @(posedge clk) begin
    if (record_accept) begin
      record_group    <= rec_group;
      record_id       <= rec_id;
      record_lifetime <= rec_lifetime;
      record_prune    <= rec_prune;
    end
  end

  // ==========================================================================
  // Access engine
  // ==========================================================================

  // One access step touches at most one list bank, the timer bank of the same
  // number and the head table. Requests stay asserted until granted, and the
  // read data of a grant in cycle N is taken from the bank registers in N+2.
  logic [3:0]  list_req;
  logic        list_we;
  logic [3:0]  timer_req;
  logic        timer_we;
  logic        head_req;
  logic        head_we;
  logic [1:0]  bank;
  logic [7:0]  row;
  logic [63:0] list_wdata;
  logic [31:0] timer_wdata;
  logic [31:0] head_wdata;
  logic        alloc_read;
  logic [1:0]  list_arrive;
  logic [1:0]  timer_arrive;
  logic [1:0]  head_arrive;
  logic        list_granted;
  logic        timer_granted;
  logic        head_granted;
  logic        access_done;

  assign ed_req = {head_req, timer_req, list_req};
  assign ed_we  = {head_we, {4{timer_we}}, {4{list_we}}};

  for (genvar m = 0; m < 8; m++) begin : g_port
    assign ed_addr[m] = row;
    if (m < 4) begin : g_list
      assign ed_wdata[m] = list_wdata;
    end else begin : g_timer
      assign ed_wdata[m] = {32'd0, timer_wdata};
    end
  end

  assign ed_addr[8]  = edit_group;
  assign ed_wdata[8] = {32'd0, head_wdata};

  assign list_granted  = (list_req & ed_gnt[3:0]) != 4'b0000;
  assign timer_granted = (timer_req & ed_gnt[7:4]) != 4'b0000;
  assign head_granted  = head_req && ed_gnt[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      list_arrive  <= 2'b00;
      timer_arrive <= 2'b00;
      head_arrive  <= 2'b00;
    end else begin
      list_arrive  <= {list_arrive[0], list_granted && !list_we};
      timer_arrive <= {timer_arrive[0], timer_granted && !timer_we};
      head_arrive  <= {head_arrive[0], head_granted && !head_we};
    end
  end

  // The step ends in the cycle of its last grant, or with the last read data
  assign access_done = ((list_req & ~ed_gnt[3:0]) == 4'b0000)
                    && ((timer_req & ~ed_gnt[7:4]) == 4'b0000)
                    && (!head_req || ed_gnt[8])
                    && !(list_granted && !list_we)
                    && !(timer_granted && !timer_we)
                    && !(head_granted && !head_we)
                    && !list_arrive[0]
                    && !timer_arrive[0]
                    && !head_arrive[0];

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  logic [62:0] chunk_word;
  logic [31:0] timer_word;
  logic [26:0] head_word;
  logic [3:0]  match;
  logic [3:0]  expired;
  logic [11:0] edit_id;

  // A member is expired when the epoch has passed its expiry by 1 to 128 ticks
  function automatic logic is_expired(input logic [7:0] now, input logic [7:0] expiry);
    logic [7:0] age;
    age = now - expiry;
    return (age != 8'd0) && (!age[7] || age == 8'd128);
  endfunction

  // Free list links read for an allocation go straight to the free list, so
  // the chunk being copied stays in chunk_word.
  assign free_pop          = list_arrive[1] && alloc_read;
  assign free_pop_bank     = bank;
  assign free_pop_next_row = list_rdata[bank][59:52];

  always_ff @(posedge clk) begin
    if (list_arrive[1] && !alloc_read) begin
      chunk_word <= list_rdata[bank][62:0];
      for (int k = 0; k < 4; k++) begin
        match[k] <= list_rdata[bank][48 + k] && (list_rdata[bank][12*k +: 12] == edit_id);
      end
    end
    if (timer_arrive[1]) begin
      timer_word <= timer_rdata[bank];
      for (int k = 0; k < 4; k++) begin
        expired[k] <= is_expired(epoch, timer_rdata[bank][8*k +: 8]);
      end
    end
    if (head_arrive[1]) begin
      head_word <= head_rdata;
    end
  end

  // ==========================================================================
  // Edit sequence
  // ==========================================================================

  typedef enum logic [4:0] {
    IDLE,
    ACCESS,
    HEAD_EVAL,
    SEARCH_EVAL,
    CHECK,
    ALLOC,
    COPY_READ,
    COPY_EVAL,
    COPY_WRITE,
    COPY_NEXT,
    NEW_WRITE,
    HEAD_WRITE,
    FINISH,
    RETIRE_READ,
    RETIRE_WRITE,
    RETIRE_DONE
  } state_t;

  state_t      state;
  state_t      resume;
  logic        holding;
  logic        prefer_prune;
  logic        idle_free;
  logic [6:0]  edit_lifetime;
  logic        edit_prune;
  logic        edit_conditional;
  logic [2:0]  head_fill;
  logic        head_full;
  logic [9:0]  chunk_pointer;
  logic [5:0]  chunk_index;
  logic [5:0]  found_index;
  logic [1:0]  found_slot;
  logic [9:0]  chunk0_next;
  logic [11:0] donor_id;
  logic [7:0]  donor_timer;
  logic [6:0]  need;
  logic [1:0]  alloc_wanted;
  logic [1:0]  alloc_bank;
  logic [9:0]  alloc_pointer;
  logic [9:0]  copy_location;
  logic [9:0]  first_copy;
  logic        copy_first;
  logic [2:0]  retire_index;
  logic [9:0]  retire_pointer;
  logic [6:0]  retire_remaining;
  logic [1:0]  match_slot;
  logic [1:0]  donor_slot;
  logic [7:0]  new_expiry;
  logic [63:0] copy_word;
  logic [31:0] copy_timers;
  logic [3:0]  copy_mask;
  logic [31:0] refresh_timers;
  logic [31:0] new_head;

  // Head word fields
  logic [9:0]  head_pointer;
  logic        head_nonempty;
  logic [8:0]  head_members;
  logic [6:0]  head_chunks;

  assign head_pointer  = head_word[9:0];
  assign head_nonempty = head_word[10];
  assign head_members  = head_word[19:11];
  assign head_chunks   = head_word[26:20];

  // Work selection
  assign idle_free   = (state == IDLE) && !retire_ready_valid;
  assign record_take = idle_free && record_valid && !(prune_valid && prefer_prune);
  assign prune_pop   = idle_free && prune_valid && !record_take;

  assign new_expiry  = epoch + {1'b0, edit_lifetime};
  assign donor_slot  = 2'(head_fill - 3'd1);

  always_comb begin
    match_slot = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (match[k]) begin
        match_slot = 2'(k);
      end
    end
  end

  // Allocation bank
  // The wanted bank is used when it has a free chunk, else the next one in
  // order that has.
  always_comb begin
    alloc_bank = alloc_wanted;
    for (int step = 3; step >= 0; step--) begin
      if (free_nonempty[2'(alloc_wanted + 2'(step))]) begin
        alloc_bank = 2'(alloc_wanted + 2'(step));
      end
    end
  end

  // Copy contents
  // A join copy takes the new ID in the head's first free slot. A prune copy
  // of chunk p takes the donor in the pruned slot, and the head copy gives up
  // its last ID. Every copy but the last links to the next copy. Slots are
  // written at constant offsets, because a part-select write at a computed
  // offset does not survive the Yosys reading that mutation runs simulate.
  always_comb begin
    copy_word   = {1'b0, chunk_word};
    copy_timers = timer_word;
    copy_mask   = chunk_word[51:48];
    for (int k = 0; k < 4; k++) begin
      if (!edit_prune && head_fill[1:0] == 2'(k)) begin
        copy_word[12*k +: 12] = edit_id;
        copy_mask[k]          = 1'b1;
        copy_timers[8*k +: 8] = new_expiry;
      end
      if (edit_prune && chunk_index == found_index && found_slot == 2'(k)) begin
        copy_word[12*k +: 12] = donor_id;
        copy_timers[8*k +: 8] = donor_timer;
      end
      if (edit_prune && chunk_index == 6'd0 && donor_slot == 2'(k)) begin
        copy_word[12*k +: 12] = 12'd0;
        copy_mask[k]          = 1'b0;
        copy_timers[8*k +: 8] = 8'd0;
      end
    end
    copy_word[51:48] = copy_mask;
    if (chunk_index != found_index) begin
      copy_word[61:52] = alloc_pointer;
      copy_word[62]    = 1'b0;
    end
  end

  // Timer word of a refresh
  always_comb begin
    refresh_timers = timer_word;
    for (int k = 0; k < 4; k++) begin
      if (match_slot == 2'(k)) begin
        refresh_timers[8*k +: 8] = new_expiry;
      end
    end
  end

  // New head word
  always_comb begin
    new_head = 32'd0;
    if (!edit_prune) begin
      new_head[9:0]   = head_full ? alloc_pointer : first_copy;
      new_head[10]    = 1'b1;
      new_head[19:11] = head_members + 9'd1;
      new_head[26:20] = head_chunks + {6'd0, head_full};
    end else if (head_members != 9'd1) begin
      new_head[9:0]   = (need == 7'd0) ? chunk0_next : first_copy;
      new_head[10]    = 1'b1;
      new_head[19:11] = head_members - 9'd1;
      new_head[26:20] = head_chunks - {6'd0, head_fill == 3'd1};
    end
  end

  // Retirement and free list pushes
  assign retire_push          = (state == ACCESS) && head_granted && head_we && (edit_prune || !head_full);
  assign retire_start         = head_pointer;
  assign retire_length        = edit_prune ? ({1'b0, found_index} + 7'd1) : 7'd1;
  assign retire_advance       = (state == RETIRE_DONE);
  assign retire_advance_index = retire_index;
  assign retire_advance_start = chunk_word[61:52];
  assign free_push            = (state == RETIRE_DONE);
  assign free_push_bank       = retire_pointer[9:8];
  assign free_push_row        = retire_pointer[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= IDLE;
      resume            <= IDLE;
      holding           <= 1'b0;
      prefer_prune      <= 1'b0;
      expiry_busy       <= 1'b0;
      alloc_read        <= 1'b0;
      list_req          <= 4'b0000;
      timer_req         <= 4'b0000;
      head_req          <= 1'b0;
      list_we           <= 1'b0;
      timer_we          <= 1'b0;
      head_we           <= 1'b0;
      evt_join_refused  <= 1'b0;
      evt_prune_missed  <= 1'b0;
      evt_expiry_pruned <= 1'b0;
      evt_join_applied  <= 1'b0;
      evt_prune_applied <= 1'b0;
    end else begin
      evt_join_refused  <= 1'b0;
      evt_prune_missed  <= 1'b0;
      evt_expiry_pruned <= 1'b0;
      evt_join_applied  <= 1'b0;
      evt_prune_applied <= 1'b0;
      list_req          <= list_req & ~ed_gnt[3:0];
      timer_req         <= timer_req & ~ed_gnt[7:4];
      if (head_granted) begin
        head_req <= 1'b0;
      end

      case (state)
        // Wait for the step's grants and read data
        ACCESS: begin
          if (access_done) begin
            alloc_read <= 1'b0;
            state      <= resume;
          end
        end

        // ------------------------------------------------------------------
        // Search
        // ------------------------------------------------------------------

        HEAD_EVAL: begin
          head_fill <= 3'(head_members + 9'd4 - {head_chunks, 2'b00});
          if (head_nonempty) begin
            chunk_pointer <= head_pointer;
            chunk_index   <= 6'd0;
            bank          <= head_pointer[9:8];
            row           <= head_pointer[7:0];
            list_req      <= 4'b0001 << head_pointer[9:8];
            timer_req     <= 4'b0001 << head_pointer[9:8];
            list_we       <= 1'b0;
            timer_we      <= 1'b0;
            resume        <= SEARCH_EVAL;
            state         <= ACCESS;
          end else if (edit_prune) begin
            evt_prune_missed <= !edit_conditional;
            state            <= IDLE;
          end else begin
            head_full <= 1'b1;
            state     <= CHECK;
          end
        end

        SEARCH_EVAL: begin
          if (chunk_index == 6'd0) begin
            chunk0_next <= chunk_word[61:52];
            donor_id    <= chunk_word[12*donor_slot +: 12];
            donor_timer <= timer_word[8*donor_slot +: 8];
          end
          if (match != 4'b0000) begin
            found_slot  <= match_slot;
            found_index <= chunk_index;
            need        <= {1'b0, chunk_index} + {6'd0, head_fill != 3'd1};
            if (!edit_prune) begin
              // Refresh in place: walks never read timer words
              timer_wdata <= refresh_timers;
              timer_req   <= 4'b0001 << bank;
              timer_we    <= 1'b1;
              resume      <= FINISH;
              state       <= ACCESS;
            end else if (edit_conditional && !expired[match_slot]) begin
              state <= IDLE;
            end else begin
              state <= CHECK;
            end
          end else if (chunk_word[62]) begin
            if (edit_prune) begin
              evt_prune_missed <= !edit_conditional;
              state            <= IDLE;
            end else begin
              head_full <= (head_fill == 3'd4);
              state     <= CHECK;
            end
          end else begin
            chunk_pointer <= chunk_word[61:52];
            chunk_index   <= chunk_index + 6'd1;
            bank          <= chunk_word[61:60];
            row           <= chunk_word[59:52];
            list_req      <= 4'b0001 << chunk_word[61:60];
            timer_req     <= 4'b0001 << chunk_word[61:60];
            resume        <= SEARCH_EVAL;
            state         <= ACCESS;
          end
        end

        // ------------------------------------------------------------------
        // Cap, reserve and hold
        // ------------------------------------------------------------------

        // A record that cannot go ahead while chunks retire is held here, and
        // the retire queue is served until it can.
        CHECK: begin
          copy_first <= 1'b1;
          if (!edit_prune && head_members == 9'd256) begin
            evt_join_refused <= 1'b1;
            state            <= IDLE;
          end else if (!edit_prune && free_total >= 11'd65 && !(retire_full && !head_full)) begin
            holding <= 1'b0;
            if (head_full) begin
              alloc_wanted <= head_nonempty ? (head_pointer[9:8] - 2'd1) : fullest_bank;
              resume       <= NEW_WRITE;
            end else begin
              chunk_pointer <= head_pointer;
              chunk_index   <= 6'd0;
              found_index   <= 6'd0;
              alloc_wanted  <= head_pointer[9:8];
              resume        <= COPY_READ;
            end
            state <= ALLOC;
          end else if (edit_prune && free_total >= {4'd0, need} && !retire_full) begin
            holding <= 1'b0;
            if (need == 7'd0) begin
              state <= HEAD_WRITE;
            end else if (head_fill == 3'd1) begin
              chunk_pointer <= chunk0_next;
              chunk_index   <= 6'd1;
              alloc_wanted  <= chunk0_next[9:8];
              resume        <= COPY_READ;
              state         <= ALLOC;
            end else begin
              chunk_pointer <= head_pointer;
              chunk_index   <= 6'd0;
              alloc_wanted  <= head_pointer[9:8];
              resume        <= COPY_READ;
              state         <= ALLOC;
            end
          end else if (!edit_prune && retire_empty) begin
            evt_join_refused <= 1'b1;
            state            <= IDLE;
          end else begin
            holding <= 1'b1;
            if (retire_ready_valid) begin
              retire_index     <= retire_ready_index;
              retire_pointer   <= retire_ready_start;
              retire_remaining <= retire_ready_length;
              state            <= RETIRE_READ;
            end
          end
        end

        // ------------------------------------------------------------------
        // Allocation and copies
        // ------------------------------------------------------------------

        // The free chunk is read for its link to the next free chunk of the
        // bank, which becomes the bank's head when the data arrives.
        ALLOC: begin
          alloc_pointer <= {alloc_bank, free_head_row[alloc_bank]};
          bank          <= alloc_bank;
          row           <= free_head_row[alloc_bank];
          list_req      <= 4'b0001 << alloc_bank;
          list_we       <= 1'b0;
          alloc_read    <= 1'b1;
          state         <= ACCESS;
        end

        COPY_READ: begin
          copy_location <= alloc_pointer;
          if (copy_first) begin
            first_copy <= alloc_pointer;
            copy_first <= 1'b0;
          end
          bank      <= chunk_pointer[9:8];
          row       <= chunk_pointer[7:0];
          list_req  <= 4'b0001 << chunk_pointer[9:8];
          timer_req <= 4'b0001 << chunk_pointer[9:8];
          list_we   <= 1'b0;
          timer_we  <= 1'b0;
          resume    <= COPY_EVAL;
          state     <= ACCESS;
        end

        COPY_EVAL: begin
          if (chunk_index == found_index) begin
            state <= COPY_WRITE;
          end else begin
            alloc_wanted <= chunk_word[61:60];
            resume       <= COPY_WRITE;
            state        <= ALLOC;
          end
        end

        COPY_WRITE: begin
          bank        <= copy_location[9:8];
          row         <= copy_location[7:0];
          list_wdata  <= copy_word;
          timer_wdata <= copy_timers;
          list_req    <= 4'b0001 << copy_location[9:8];
          timer_req   <= 4'b0001 << copy_location[9:8];
          list_we     <= 1'b1;
          timer_we    <= 1'b1;
          resume      <= COPY_NEXT;
          state       <= ACCESS;
        end

        COPY_NEXT: begin
          if (chunk_index == found_index) begin
            state <= HEAD_WRITE;
          end else begin
            chunk_pointer <= chunk_word[61:52];
            chunk_index   <= chunk_index + 6'd1;
            state         <= COPY_READ;
          end
        end

        NEW_WRITE: begin
          bank        <= alloc_pointer[9:8];
          row         <= alloc_pointer[7:0];
          list_wdata  <= {1'b0, !head_nonempty, head_nonempty ? head_pointer : 10'd0, 4'b0001, 36'd0, edit_id};
          timer_wdata <= {24'd0, new_expiry};
          list_req    <= 4'b0001 << alloc_pointer[9:8];
          timer_req   <= 4'b0001 << alloc_pointer[9:8];
          list_we     <= 1'b1;
          timer_we    <= 1'b1;
          resume      <= HEAD_WRITE;
          state       <= ACCESS;
        end

        // ------------------------------------------------------------------
        // Head swap
        // ------------------------------------------------------------------

        // The retire queue takes the old segment and its snapshot in the cycle
        // this write is granted.
        HEAD_WRITE: begin
          head_wdata <= new_head;
          head_req   <= 1'b1;
          head_we    <= 1'b1;
          resume     <= FINISH;
          state      <= ACCESS;
        end

        FINISH: begin
          evt_join_applied  <= !edit_prune;
          evt_prune_applied <= edit_prune && !edit_conditional;
          evt_expiry_pruned <= edit_prune && edit_conditional;
          state             <= IDLE;
        end

        // ------------------------------------------------------------------
        // Retirement
        // ------------------------------------------------------------------

        // The last chunk of a segment is not read, because its next pointer
        // leads into the live list.
        RETIRE_READ: begin
          bank <= retire_pointer[9:8];
          row  <= retire_pointer[7:0];
          if (retire_remaining != 7'd1) begin
            list_req <= 4'b0001 << retire_pointer[9:8];
            list_we  <= 1'b0;
            resume   <= RETIRE_WRITE;
            state    <= ACCESS;
          end else begin
            state <= RETIRE_WRITE;
          end
        end

        RETIRE_WRITE: begin
          list_wdata <= {1'b0, !free_nonempty[retire_pointer[9:8]], retire_pointer[9:8],
                         free_head_row[retire_pointer[9:8]], 52'd0};
          list_req   <= 4'b0001 << retire_pointer[9:8];
          list_we    <= 1'b1;
          resume     <= RETIRE_DONE;
          state      <= ACCESS;
        end

        RETIRE_DONE: begin
          retire_pointer   <= chunk_word[61:52];
          retire_remaining <= retire_remaining - 7'd1;
          if (retire_remaining != 7'd1) begin
            state <= RETIRE_READ;
          end else if (holding) begin
            state <= CHECK;
          end else begin
            state <= IDLE;
          end
        end

        // Idle, and the unused encodings
        default: begin
          holding     <= 1'b0;
          expiry_busy <= prune_pop;
          if (state == IDLE && retire_ready_valid) begin
            retire_index     <= retire_ready_index;
            retire_pointer   <= retire_ready_start;
            retire_remaining <= retire_ready_length;
            state            <= RETIRE_READ;
          end else if (record_take || prune_pop) begin
            prefer_prune     <= record_take;
            edit_group       <= record_take ? record_group : prune_group;
            edit_id          <= record_take ? record_id : prune_id;
            edit_lifetime    <= record_lifetime;
            edit_prune       <= record_take ? record_prune : 1'b1;
            edit_conditional <= prune_pop;
            head_req         <= 1'b1;
            head_we          <= 1'b0;
            resume           <= HEAD_EVAL;
            state            <= ACCESS;
          end
        end
      endcase
    end
  end

endmodule

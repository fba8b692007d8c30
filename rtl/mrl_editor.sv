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
  input  logic [31:0]      head_rdata,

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
      head_word <= head_rdata[26:0];
    end
  end

  // ==========================================================================
  // Edit sequence
  // ==========================================================================

  typedef enum logic [4:0] {
    IDLE
  } state_t;

  state_t state;
  logic   holding;

  assign record_take          = 1'b0;
  assign prune_pop            = 1'b0;
  assign free_push            = 1'b0;
  assign free_push_bank       = 2'd0;
  assign free_push_row        = 8'd0;
  assign retire_push          = 1'b0;
  assign retire_start         = 10'd0;
  assign retire_length        = 7'd0;
  assign edit_group           = 8'd0;
  assign retire_advance       = 1'b0;
  assign retire_advance_index = 3'd0;
  assign retire_advance_start = 10'd0;
  assign expiry_busy          = 1'b0;
  assign evt_join_refused     = 1'b0;
  assign evt_prune_missed     = 1'b0;
  assign evt_expiry_pruned    = 1'b0;
  assign evt_join_applied     = 1'b0;
  assign evt_prune_applied    = 1'b0;
  assign state                = IDLE;
  assign holding              = 1'b0;
  assign list_req             = 4'b0000;
  assign timer_req            = 4'b0000;
  assign head_req             = 1'b0;
  assign list_we              = 1'b0;
  assign timer_we             = 1'b0;
  assign head_we              = 1'b0;
  assign bank                 = 2'd0;
  assign row                  = 8'd0;
  assign list_wdata           = 64'd0;
  assign timer_wdata          = 32'd0;
  assign head_wdata           = 32'd0;
  assign alloc_read           = 1'b0;
  assign edit_id              = 12'd0;

endmodule

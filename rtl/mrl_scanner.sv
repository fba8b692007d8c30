// ============================================================================
// mrl_scanner.sv  Aging sweep and expiry prune source
// ============================================================================

module mrl_scanner (
  input  logic             clk,
  input  logic             rst,
  input  logic             init_done,
  input  logic             tick,
  input  logic             editor_expiry_busy,

  // Memory ports, reads only
  output logic [8:0]       sc_req,
  output logic [8:0][7:0]  sc_addr,
  input  logic [8:0]       sc_gnt,
  input  logic [3:0][63:0] list_rdata,
  input  logic [3:0][31:0] timer_rdata,
  input  logic [10:0]      head_rdata,

  // Prune queue
  output logic             prune_push,
  output logic [7:0]       prune_group,
  output logic [11:0]      prune_id,
  input  logic             prune_queue_full,
  input  logic             prune_queue_empty,

  // Walk record for the retire snapshot
  output logic             scan_active,
  output logic [7:0]       scan_group,
  output logic             scan_release,

  output logic [7:0]       epoch,
  output logic             evt_tick_skipped
);

  typedef enum logic [2:0] {
    IDLE,
    HEAD_WAIT,
    CHUNK_WAIT,
    CHECK,
    RESTART_WAIT
  } state_t;

  state_t      state;
  logic        head_req;
  logic [3:0]  list_req;
  logic [3:0]  timer_req;
  logic [7:0]  row;
  logic [1:0]  bank;
  logic [1:0]  head_arrive;
  logic [1:0]  list_arrive;
  logic [1:0]  timer_arrive;
  logic [47:0] chunk_ids;
  logic [3:0]  chunk_mask;
  logic [9:0]  chunk_next;
  logic        chunk_end;
  logic [3:0]  expired;
  logic [3:0]  todo;
  logic [3:0]  queued;
  logic [1:0]  todo_slot;
  logic        tick_accept;
  logic        list_granted;
  logic        timer_granted;
  logic        chunk_pending;
  logic [3:0]  live_mask;
  logic [9:0]  live_next;
  logic        live_end;
  logic [3:0]  live_expired;
  logic [3:0]  live_todo;
  logic        group_end;

  // Memory ports
  assign sc_req = {head_req, timer_req, list_req};

  for (genvar m = 0; m < 8; m++) begin : g_addr
    assign sc_addr[m] = row;
  end

  assign sc_addr[8] = scan_group;

  assign list_granted  = (list_req & sc_gnt[3:0]) != 4'b0000;
  assign timer_granted = (timer_req & sc_gnt[7:4]) != 4'b0000;

  // Read data arrives two cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      head_arrive  <= 2'b00;
      list_arrive  <= 2'b00;
      timer_arrive <= 2'b00;
    end else begin
      head_arrive  <= {head_arrive[0], head_req && sc_gnt[8]};
      list_arrive  <= {list_arrive[0], list_granted};
      timer_arrive <= {timer_arrive[0], timer_granted};
    end
  end

  assign chunk_pending = ((list_req & ~sc_gnt[3:0]) != 4'b0000)
                      || ((timer_req & ~sc_gnt[7:4]) != 4'b0000)
                      || list_granted
                      || timer_granted
                      || list_arrive[0]
                      || timer_arrive[0];

  // Read data capture
  always_ff @(posedge clk) begin
    if (list_arrive[1]) begin
      chunk_ids  <= list_rdata[bank][47:0];
      chunk_mask <= list_rdata[bank][51:48];
      chunk_next <= list_rdata[bank][61:52];
      chunk_end  <= list_rdata[bank][62];
    end
    if (timer_arrive[1]) begin
      expired <= live_expired;
    end
  end

  // The chunk as it stands once its last read data is in, so that a chunk
  // with nothing to queue chases its next pointer in the same cycle.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      live_expired[k] = timer_arrive[1] ? is_expired(epoch, timer_rdata[bank][8*k +: 8]) : expired[k];
    end
  end

  assign live_mask = list_arrive[1] ? list_rdata[bank][51:48] : chunk_mask;
  assign live_next = list_arrive[1] ? list_rdata[bank][61:52] : chunk_next;
  assign live_end  = list_arrive[1] ? list_rdata[bank][62]    : chunk_end;
  assign live_todo = live_mask & live_expired;

  // A member is expired when the epoch has passed its expiry by 1 to 128 ticks
  function automatic logic is_expired(input logic [7:0] now, input logic [7:0] expiry);
    logic [7:0] age;
    age = now - expiry;
    return (age != 8'd0) && (!age[7] || age == 8'd128);
  endfunction

  // End of a group walk
  assign group_end = ((state == HEAD_WAIT) && head_arrive[1] && !head_rdata[10])
                  || ((state == CHUNK_WAIT) && !chunk_pending && (live_todo == 4'b0000) && live_end)
                  || ((state == CHECK) && (todo == 4'b0000) && chunk_end);

  // Expired member selection
  assign todo = chunk_mask & expired & ~queued;

  always_comb begin
    todo_slot = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (todo[k]) begin
        todo_slot = 2'(k);
      end
    end
  end

  assign prune_push  = (state == CHECK) && (todo != 4'b0000) && !prune_queue_full;
  assign prune_group = scan_group;
  assign prune_id    = chunk_ids[12*todo_slot +: 12];

  // Tick acceptance
  assign tick_accept = tick
                    && init_done
                    && (state == IDLE)
                    && prune_queue_empty
                    && !editor_expiry_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch            <= 8'd0;
      evt_tick_skipped <= 1'b0;
    end else begin
      evt_tick_skipped <= tick && !tick_accept;
      if (tick_accept) begin
        epoch <= epoch + 8'd1;
      end
    end
  end

  // Sweep walker
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      head_req     <= 1'b0;
      list_req     <= 4'b0000;
      timer_req    <= 4'b0000;
      scan_active  <= 1'b0;
      scan_release <= 1'b0;
      scan_group   <= 8'd0;
    end else begin
      scan_release <= 1'b0;
      if (head_req && sc_gnt[8]) begin
        head_req <= 1'b0;
      end
      list_req  <= list_req & ~sc_gnt[3:0];
      timer_req <= timer_req & ~sc_gnt[7:4];

      case (state)
        HEAD_WAIT: begin
          if (head_arrive[1] && head_rdata[10]) begin
            bank      <= head_rdata[9:8];
            row       <= head_rdata[7:0];
            list_req  <= 4'b0001 << head_rdata[9:8];
            timer_req <= 4'b0001 << head_rdata[9:8];
            state     <= CHUNK_WAIT;
          end
        end

        CHUNK_WAIT: begin
          if (!chunk_pending) begin
            if (live_todo != 4'b0000) begin
              state <= CHECK;
            end else if (!live_end) begin
              bank      <= live_next[9:8];
              row       <= live_next[7:0];
              list_req  <= 4'b0001 << live_next[9:8];
              timer_req <= 4'b0001 << live_next[9:8];
            end
          end
        end

        // One expired member is queued a cycle. With the queue full the walk
        // ends at once and the group is started again later, so the scanner
        // never keeps retired chunks pinned while it waits.
        CHECK: begin
          if (todo != 4'b0000) begin
            if (prune_queue_full) begin
              scan_release <= 1'b1;
              state        <= RESTART_WAIT;
            end
          end else if (!chunk_end) begin
            bank      <= chunk_next[9:8];
            row       <= chunk_next[7:0];
            list_req  <= 4'b0001 << chunk_next[9:8];
            timer_req <= 4'b0001 << chunk_next[9:8];
            state     <= CHUNK_WAIT;
          end
        end

        RESTART_WAIT: begin
          scan_active <= 1'b0;
          if (prune_queue_empty && !editor_expiry_busy) begin
            scan_active <= 1'b1;
            head_req    <= 1'b1;
            state       <= HEAD_WAIT;
          end
        end

        // Idle, and the unused encodings
        default: begin
          if (tick_accept) begin
            scan_group  <= 8'd0;
            scan_active <= 1'b1;
            head_req    <= 1'b1;
            state       <= HEAD_WAIT;
          end
        end
      endcase

      // The next group's head read is requested in the cycle the last read
      // data of a group is in, so a step stays at three cycles. The release
      // pulse then sees the new group number. That is safe, because the
      // scanner cannot have read the new group's head before that cycle.
      if (group_end) begin
        scan_release <= 1'b1;
        if (scan_group == 8'd255) begin
          scan_active <= 1'b0;
          state       <= IDLE;
        end else begin
          scan_group <= scan_group + 8'd1;
          head_req   <= 1'b1;
          state      <= HEAD_WAIT;
        end
      end
    end
  end

  // Expired members still to queue
  always_ff @(posedge clk) begin
    if (state == CHUNK_WAIT) begin
      queued <= 4'b0000;
    end else if (prune_push) begin
      queued[todo_slot] <= 1'b1;
    end
  end

endmodule

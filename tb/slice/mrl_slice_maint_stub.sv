// ============================================================================
// mrl_slice_maint_stub.sv  Behavioural maintenance unit for slice tests
// ============================================================================

module mrl_slice_maint_stub #(
  parameter int WALK_CONTEXTS = mrl_pkg::WALK_CONTEXTS
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              rec_valid,
  output logic                              rec_ready,
  input  logic [7:0]                        rec_group,
  input  logic [11:0]                       rec_id,
  input  logic [6:0]                        rec_lifetime,
  input  logic                              rec_prune,
  input  logic                              tick,
  output logic                              init_done,
  output logic [10:0]                       free_chunks,
  output logic [7:0]                        epoch,
  output logic                              evt_join_refused,
  output logic                              evt_prune_missed,
  output logic                              evt_expiry_pruned,
  output logic                              evt_tick_skipped,
  output logic                              evt_join_applied,
  output logic                              evt_prune_applied,
  output logic [8:0]                        ed_req,
  output logic [8:0]                        ed_we,
  output logic [8:0][7:0]                   ed_addr,
  output logic [8:0][63:0]                  ed_wdata,
  input  logic [8:0]                        ed_gnt,
  output logic [8:0]                        sc_req,
  output logic [8:0][7:0]                   sc_addr,
  input  logic [8:0]                        sc_gnt,
  input  logic [3:0][63:0]                  list_rdata,
  input  logic [3:0][31:0]                  timer_rdata,
  input  logic [31:0]                       head_rdata,
  input  logic [WALK_CONTEXTS-1:0]          ctx_busy,
  input  logic [WALK_CONTEXTS-1:0][7:0]     ctx_group,
  input  logic [WALK_CONTEXTS-1:0]          ctx_done
);

  import mrl_slice_tb_pkg::*;

  localparam int MACROS = 9;

  typedef enum int {PHASE_INIT, PHASE_PRELOAD, PHASE_RUN} phase_t;

  phase_t      phase;
  int          init_row;
  int          preload_index;
  logic        busy_mode;
  logic [63:0] shadow [MACROS][256];

  // Maintenance reads in flight, two stages per macro
  logic        read1_valid [MACROS];
  logic [63:0] read1_data  [MACROS];
  logic        read2_valid [MACROS];
  logic [63:0] read2_data  [MACROS];
  int          ed_waited   [MACROS];
  int          sc_waited   [MACROS];
  int          maint_reads;
  int          maint_writes;
  int          worst_ed_wait;
  int          worst_sc_wait;
  logic [WALK_CONTEXTS-1:0] busy_before;

  function automatic logic [63:0] bank_register(int macro);
    if (macro < 4) begin
      return list_rdata[macro];
    end else if (macro < 8) begin
      return {32'b0, timer_rdata[macro - 4]};
    end
    return {32'b0, head_rdata};
  endfunction

  function automatic logic [63:0] init_word(int macro, int row);
    if (macro < 4) begin
      return {1'b0, (row == 255), 2'(macro), 8'(row + 1), 52'b0};
    end
    return '0;
  endfunction

  // Status and events
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done         <= 1'b0;
      epoch             <= '0;
      free_chunks       <= '0;
      rec_ready         <= 1'b0;
      busy_mode         <= 1'b0;
      evt_join_refused  <= 1'b0;
      evt_prune_missed  <= 1'b0;
      evt_expiry_pruned <= 1'b0;
      evt_tick_skipped  <= 1'b0;
      evt_join_applied  <= 1'b0;
      evt_prune_applied <= 1'b0;
    end else begin
      init_done         <= phase == PHASE_RUN;
      free_chunks       <= 11'(1024 - (preload_count - GROUPS));
      rec_ready         <= ($urandom % 4) != 0;
      evt_join_applied  <= rec_valid && rec_ready && !rec_prune && rec_lifetime != 7'd127;
      evt_join_refused  <= rec_valid && rec_ready && !rec_prune && rec_lifetime == 7'd127;
      evt_prune_applied <= rec_valid && rec_ready && rec_prune && rec_lifetime != 7'd127;
      evt_prune_missed  <= rec_valid && rec_ready && rec_prune && rec_lifetime == 7'd127;
      evt_expiry_pruned <= tick;
      evt_tick_skipped  <= tick && busy_mode;
      if (tick) begin
        epoch     <= epoch + 1'b1;
        busy_mode <= !busy_mode;
      end
    end
  end

  // Memory initialization, preload and background traffic
  always_ff @(posedge clk) begin
    if (rst) begin
      phase         <= PHASE_INIT;
      init_row      <= 0;
      preload_index <= 0;
      ed_req        <= '0;
      ed_we         <= '0;
      sc_req        <= '0;
      maint_reads   <= 0;
      maint_writes  <= 0;
      worst_ed_wait <= 0;
      worst_sc_wait <= 0;
      for (int m = 0; m < MACROS; m++) begin
        read1_valid[m] <= 1'b0;
        read2_valid[m] <= 1'b0;
        ed_waited[m]   <= 0;
        sc_waited[m]   <= 0;
      end
    end else begin
      case (phase)
        PHASE_INIT: begin
          for (int m = 0; m < MACROS; m++) begin
            if (ed_req[m] && !ed_gnt[m]) begin
              $error("stub: initialization write to macro %0d not granted", m);
            end
            if (ed_req[m]) begin
              shadow[m][ed_addr[m]] <= ed_wdata[m];
            end
          end
          if (init_row < 256) begin
            for (int m = 0; m < MACROS; m++) begin
              ed_req[m]   <= 1'b1;
              ed_we[m]    <= 1'b1;
              ed_addr[m]  <= 8'(init_row);
              ed_wdata[m] <= init_word(m, init_row);
            end
            init_row <= init_row + 1;
          end else begin
            ed_req <= '0;
            phase  <= PHASE_PRELOAD;
          end
        end

        PHASE_PRELOAD: begin
          for (int m = 0; m < MACROS; m++) begin
            if (ed_req[m] && ed_gnt[m]) begin
              shadow[m][ed_addr[m]] <= ed_wdata[m];
            end
          end
          ed_req <= '0;
          if (preload_index < preload_count) begin
            ed_req[preload_macro[preload_index]]   <= 1'b1;
            ed_we[preload_macro[preload_index]]    <= 1'b1;
            ed_addr[preload_macro[preload_index]]  <= 8'(preload_row[preload_index]);
            ed_wdata[preload_macro[preload_index]] <= preload_data[preload_index];
            preload_index <= preload_index + 1;
          end else begin
            phase <= PHASE_RUN;
          end
        end

        default: begin
          for (int m = 0; m < MACROS; m++) begin
            // Editor: reads, identical rewrites of list and head words, new timer words
            if (ed_req[m] && ed_gnt[m]) begin
              if (ed_waited[m] > worst_ed_wait) begin
                worst_ed_wait <= ed_waited[m];
              end
              if (ed_waited[m] > 15) begin
                $error("stub: editor waited %0d cycles at macro %0d", ed_waited[m], m);
              end
              ed_waited[m] <= 0;
              if (ed_we[m]) begin
                shadow[m][ed_addr[m]] <= ed_wdata[m];
                maint_writes <= maint_writes + 1;
              end
            end else if (ed_req[m]) begin
              ed_waited[m] <= ed_waited[m] + 1;
            end
            if (sc_req[m] && sc_gnt[m]) begin
              if (sc_waited[m] > worst_sc_wait) begin
                worst_sc_wait <= sc_waited[m];
              end
              if (sc_waited[m] > 16) begin
                $error("stub: scanner waited %0d cycles at macro %0d", sc_waited[m], m);
              end
              sc_waited[m] <= 0;
            end else if (sc_req[m]) begin
              sc_waited[m] <= sc_waited[m] + 1;
            end
            if (ed_gnt[m] && sc_gnt[m]) begin
              $error("stub: editor and scanner granted together at macro %0d", m);
            end

            // Read tracking
            read1_valid[m] <= (ed_req[m] && ed_gnt[m] && !ed_we[m]) || (sc_req[m] && sc_gnt[m]);
            read1_data[m]  <= (ed_req[m] && ed_gnt[m]) ? shadow[m][ed_addr[m]] : shadow[m][sc_addr[m]];
            read2_valid[m] <= read1_valid[m];
            read2_data[m]  <= read1_data[m];
            if (read2_valid[m]) begin
              maint_reads <= maint_reads + 1;
              if (bank_register(m) !== read2_data[m]) begin
                $error("stub: macro %0d read %h, expected %h", m, bank_register(m), read2_data[m]);
              end
            end

            // New requests
            if (!(ed_req[m] && !ed_gnt[m])) begin
              if (busy_mode && ($urandom % 3) == 0) begin
                int row;
                row = $urandom % 256;
                ed_req[m]   <= 1'b1;
                ed_addr[m]  <= 8'(row);
                ed_we[m]    <= ($urandom % 2) == 0;
                ed_wdata[m] <= (m >= 4 && m < 8) ? {32'b0, 32'($urandom)} : shadow[m][row];
              end else begin
                ed_req[m] <= 1'b0;
              end
            end
            if (!(sc_req[m] && !sc_gnt[m])) begin
              sc_req[m]  <= busy_mode && ($urandom % 3) == 0;
              sc_addr[m] <= 8'($urandom % 256);
            end
          end
        end
      endcase
    end
  end

  // Context snapshot checks
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_before <= '0;
    end else begin
      busy_before <= ctx_busy;
      for (int k = 0; k < WALK_CONTEXTS; k++) begin
        if (ctx_done[k] && (ctx_busy[k] || !busy_before[k])) begin
          $error("stub: ctx_done[%0d] not in the cycle busy drops", k);
        end
        if (busy_before[k] && !ctx_busy[k] && !ctx_done[k]) begin
          $error("stub: context %0d freed without ctx_done", k);
        end
      end
    end
  end

  final begin
    $display("stub: maintenance reads checked %0d, writes %0d, worst wait editor %0d scanner %0d",
             maint_reads, maint_writes, worst_ed_wait, worst_sc_wait);
  end

endmodule

// ============================================================================
// mrl_csr.sv  AXI4-Lite register block on the register clock
// ============================================================================

module mrl_csr
  import mrl_pkg::*;
(
  input  logic                              reg_clk,
  input  logic                              reg_rst,
  input  logic                              reg_port_rst,
  input  logic                              csr_awvalid,
  output logic                              csr_awready,
  input  logic [11:0]                       csr_awaddr,
  input  logic                              csr_wvalid,
  output logic                              csr_wready,
  input  logic [31:0]                       csr_wdata,
  input  logic [3:0]                        csr_wstrb,
  output logic                              csr_bvalid,
  input  logic                              csr_bready,
  output logic [1:0]                        csr_bresp,
  input  logic                              csr_arvalid,
  output logic                              csr_arready,
  input  logic [11:0]                       csr_araddr,
  output logic                              csr_rvalid,
  input  logic                              csr_rready,
  output logic [31:0]                       csr_rdata,
  output logic [1:0]                        csr_rresp,
  input  logic                              slices_ready,
  input  logic                              core_in_reset,
  input  logic                              inject_ack,
  input  logic [7:0][31:0]                  counter_value,
  input  logic [SLICES-1:0][10:0]           slice_free,
  input  logic [SLICES-1:0][EPOCH_BITS-1:0] slice_epoch,
  output logic [31:0]                       tick_period,
  output logic                              inject_req,
  output logic [REC_PROTOCOL_LSB-1:0]       inject_record
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE          = 32'h4D52_4C01;
  localparam logic [31:0] TICK_PERIOD_RESET = 32'd850_000;
  localparam logic [31:0] TICK_PERIOD_MIN   = 32'd1024;
  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;

  // Word addresses
  localparam logic [2:0]  WORD_ID           = 3'd0;
  localparam logic [2:0]  WORD_TICK_PERIOD  = 3'd1;
  localparam logic [2:0]  WORD_STATUS       = 3'd2;
  localparam logic [2:0]  WORD_INJECT_LO    = 3'd3;
  localparam logic [2:0]  WORD_INJECT_HI    = 3'd4;
  localparam logic [2:0]  WORD_INJECT_CTRL  = 3'd5;

  // Register blocks, selected by word address bits [4:3]
  localparam logic [1:0]  BLOCK_CONTROL     = 2'd0;
  localparam logic [1:0]  BLOCK_COUNTERS    = 2'd1;
  localparam logic [1:0]  BLOCK_FREE        = 2'd2;

  logic [31:0] inject_low;
  logic [7:0]  inject_high;
  logic        inject_busy;
  logic        inject_lost;

  // Registers are whole words, so address bits [1:0] are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] unused_write_byte;
  logic [1:0] unused_read_byte;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_write_byte = csr_awaddr[1:0];
  assign unused_read_byte  = csr_araddr[1:0];

  // Byte strobes
  function automatic logic [31:0] merge_bytes(logic [31:0] old_value,
                                              logic [31:0] new_value,
                                              logic [3:0]  strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // The address and the data are taken independently and held until the
  // other arrives. The write acts in the cycle in which the later of the
  // two is taken, straight from the pins if it is taken in that cycle.
  logic        address_fire;
  logic        data_fire;
  logic        address_held;
  logic        data_held;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic [9:0]  held_word;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        write_fire;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_control;
  logic        write_send;
  logic        write_staging;
  logic        write_refused;
  logic        inject_start;
  logic [31:0] tick_period_merged;

  assign address_fire      = csr_awvalid && csr_awready;
  assign data_fire         = csr_wvalid && csr_wready;
  assign write_fire        = (address_held || address_fire) && (data_held || data_fire);
  assign address_held_next = (address_held || address_fire) && !write_fire;
  assign data_held_next    = (data_held || data_fire) && !write_fire;
  assign bvalid_next       = write_fire || (csr_bvalid && !csr_bready);

  assign write_word   = address_held ? held_word : csr_awaddr[11:2];
  assign write_data   = data_held ? held_data : csr_wdata;
  assign write_strobe = data_held ? held_strobe : csr_wstrb;

  always_ff @(posedge reg_clk) begin
    if (reg_port_rst) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      csr_awready  <= 1'b0;
      csr_wready   <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
      csr_awready  <= !address_held_next && !bvalid_next;
      csr_wready   <= !data_held_next && !bvalid_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (address_fire) begin
      held_word <= csr_awaddr[11:2];
    end
    if (data_fire) begin
      held_data   <= csr_wdata;
      held_strobe <= csr_wstrb;
    end
  end

  // Writable registers are words 1 to 5, everything else answers SLVERR
  assign write_control = (write_word[9:3] == '0)
                      && (write_word[2:0] >= WORD_TICK_PERIOD)
                      && (write_word[2:0] <= WORD_INJECT_CTRL);
  assign write_send    = write_control && (write_word[2:0] == WORD_INJECT_CTRL)
                      && write_strobe[0] && write_data[0];
  assign write_staging = write_control && ((write_word[2:0] == WORD_INJECT_LO)
                                        || (write_word[2:0] == WORD_INJECT_HI));
  assign write_refused = !write_control
                      || (write_send && (inject_busy || core_in_reset || !slices_ready))
                      || (write_staging && inject_busy);
  assign inject_start  = write_fire && write_send && !write_refused;

  always_ff @(posedge reg_clk) begin
    if (reg_port_rst) begin
      csr_bvalid <= 1'b0;
      csr_bresp  <= RESP_OKAY;
    end else begin
      csr_bvalid <= bvalid_next;
      if (write_fire) begin
        csr_bresp <= write_refused ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  // Configuration, periods below 1024 are raised to 1024
  assign tick_period_merged = merge_bytes(tick_period, write_data, write_strobe);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      tick_period <= TICK_PERIOD_RESET;
      inject_low  <= '0;
      inject_high <= '0;
    end else if (write_fire && !write_refused) begin
      if (write_word[2:0] == WORD_TICK_PERIOD) begin
        tick_period <= (tick_period_merged[31:10] == '0) ? TICK_PERIOD_MIN
                                                         : tick_period_merged;
      end
      if (write_word[2:0] == WORD_INJECT_LO) begin
        inject_low <= merge_bytes(inject_low, write_data, write_strobe);
      end
      if (write_word[2:0] == WORD_INJECT_HI && write_strobe[0]) begin
        inject_high <= write_data[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record injection
  // --------------------------------------------------------------------------

  // The staging registers refuse writes while an injection is busy, so they
  // hold the record for the core until the handshake ends.
  assign inject_record = {inject_high[0], inject_low};

  // Four-phase handshake with the core. A core reset drops it.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      inject_req  <= 1'b0;
      inject_busy <= 1'b0;
    end else if (inject_busy && core_in_reset) begin
      inject_req  <= 1'b0;
      inject_busy <= 1'b0;
    end else if (inject_start) begin
      inject_req  <= 1'b1;
      inject_busy <= 1'b1;
    end else if (inject_req && inject_ack) begin
      inject_req  <= 1'b0;
    end else if (!inject_req && !inject_ack) begin
      inject_busy <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      inject_lost <= 1'b0;
    end else if (inject_busy && core_in_reset) begin
      inject_lost <= 1'b1;
    end else if (write_fire && write_control && (write_word[2:0] == WORD_STATUS)
                 && write_strobe[0] && write_data[3]) begin
      inject_lost <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        read_fire;
  logic        rvalid_next;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_error;

  // The read address is decoded from the pins in the cycle it is taken.
  assign read_fire   = csr_arvalid && csr_arready;
  assign read_word   = csr_araddr[11:2];
  assign rvalid_next = read_fire || (csr_rvalid && !csr_rready);

  always_ff @(posedge reg_clk) begin
    if (reg_port_rst) begin
      csr_arready <= 1'b0;
    end else begin
      csr_arready <= !rvalid_next;
    end
  end

  // Core values are levels from clk registers, stable for the sampling edge
  always_comb begin
    read_value = '0;
    read_error = (read_word[9:5] != '0);
    case (read_word[4:3])
      BLOCK_CONTROL: begin
        case (read_word[2:0])
          WORD_ID:          read_value = ID_VALUE;
          WORD_TICK_PERIOD: read_value = tick_period;
          WORD_STATUS:      read_value = {28'd0, inject_lost, inject_busy, core_in_reset, slices_ready};
          WORD_INJECT_LO:   read_value = inject_low;
          WORD_INJECT_HI:   read_value = {24'd0, inject_high};
          WORD_INJECT_CTRL: read_value = '0;
          default:          read_error = 1'b1;
        endcase
      end
      BLOCK_COUNTERS: read_value = counter_value[read_word[2:0]];
      BLOCK_FREE:     read_value = {21'd0, slice_free[read_word[2:0]]};
      default:        read_value = {24'd0, slice_epoch[read_word[2:0]]};
    endcase
    if (read_error) begin
      read_value = '0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_port_rst) begin
      csr_rvalid <= 1'b0;
      csr_rdata  <= '0;
      csr_rresp  <= RESP_OKAY;
    end else begin
      csr_rvalid <= rvalid_next;
      if (read_fire) begin
        csr_rdata <= read_value;
        csr_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

endmodule

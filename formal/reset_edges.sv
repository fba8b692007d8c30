// ============================================================================
// reset_edges.sv  Register port behaviour at the reset edges
// ============================================================================

// The harness drives the real top, mrl, with its reset distribution, register
// block, counters, aging counter and intake. The eight slices and the clock
// gate cell are cut, so their outputs are free in every step. No statement
// reads a slice register, and every slice output that reaches the register
// block (init_done, SLICE_FREE, SLICE_EPOCH, the counter events) passes a
// top register that the core reset clears, so free outputs only widen the
// traffic. A free slice_init_done lets init_done rise in the first cycle
// after a core reset instead of 256 cycles later, and no statement depends
// on that time. A free gated clock widens the behaviour of the buffers
// behind the clock gates (record stream, slice queues, crossbars), and the
// statements hold for all of it. What the cut gives up is the slices' own
// reset, which is not proved here. scan_en is held at 0, because the
// statements are those of the functional mode.
//
// Every step of the proof is a quarter of a reg_clk cycle. clk toggles in
// every step and reg_clk in every second, so that every rising edge of
// reg_clk falls on a rising edge of clk, as the divider outside the block
// gives them. Both reset pins and every other input are free in every step,
// and each synchronizer samples its pin at its own clock edge. The harness
// samples the pins at the same edges, so its edge 0 is the edge at which the
// synchronizer samples the pin, as the MRL specification, section 2.3,
// counts them. A synchronizer that resolves a sample one edge late only
// moves edge 0. No reset length is assumed, so the statements hold for
// pulses of any length and spacing, each with its own first and last edge.
//
// The harness keeps its own model of the AXI4-Lite handshakes from the pins
// (MRL interface, section 5.1). It starts at the first port clearing edge
// that it sees, and from then on the port must follow it. The design
// registers start in a free state, and the proof is by k-induction, so it
// holds at every time after any history.

module mrl_reset_edges
  import mrl_pkg::*;
(
  input  logic                           rst_n,
  input  logic                           reg_rst_n,
  input  logic                           rec_tvalid,
  input  logic [RECORD_BITS-1:0]         rec_tdata,
  input  logic [CHANNELS-1:0]            req_valid,
  input  logic [CHANNELS*GROUP_BITS-1:0] req_group,
  input  logic [CHANNELS*TAG_BITS-1:0]   req_tag,
  input  logic [CHANNELS-1:0]            rsp_ready,
  input  logic                           csr_awvalid,
  input  logic [11:0]                    csr_awaddr,
  input  logic                           csr_wvalid,
  input  logic [31:0]                    csr_wdata,
  input  logic [3:0]                     csr_wstrb,
  input  logic                           csr_bready,
  input  logic                           csr_arvalid,
  input  logic [11:0]                    csr_araddr,
  input  logic                           csr_rready
);

  localparam logic [31:0] TICK_PERIOD_RESET = 32'd850_000;
  localparam logic [31:0] TICK_PERIOD_MIN   = 32'd1024;
  localparam logic [1:0]  OKAY              = 2'b00;
  localparam logic [1:0]  SLVERR            = 2'b10;

  // Word addresses
  localparam logic [9:0]  WORD_TICK_PERIOD  = 10'd1;
  localparam logic [9:0]  WORD_STATUS       = 10'd2;
  localparam logic [9:0]  WORD_INJECT_CTRL  = 10'd5;
  localparam logic [9:0]  WORD_COUNTER_CTRL = 10'd6;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic [1:0] phase;
  logic       clk;
  logic       reg_clk;
  logic       both_edges_next;

  reset_edges_clocks u_clocks (
    .phase (phase)
  );

  assign clk             = !phase[0];
  assign reg_clk         = phase[1];
  assign both_edges_next = (phase == 2'd1);

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic                           rec_tready;
  logic [CHANNELS-1:0]            req_ready;
  logic [CHANNELS-1:0]            rsp_valid;
  logic [CHANNELS*CHUNK_BITS-1:0] rsp_data;
  logic                           csr_awready;
  logic                           csr_wready;
  logic                           csr_bvalid;
  logic [1:0]                     csr_bresp;
  logic                           csr_arready;
  logic                           csr_rvalid;
  logic [31:0]                    csr_rdata;
  logic [1:0]                     csr_rresp;
  logic [SCAN_WIDTH-1:0]          scan_out;

  mrl dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (rec_tdata),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_group   (req_group),
    .req_tag     (req_tag),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Register domain values that the port does not show
  logic [31:0]                 tick_period;
  logic [REC_PROTOCOL_LSB-1:0] inject_record;
  logic                        inject_req;
  logic                        inject_busy;
  logic                        inject_lost;
  logic                        clear_on_read;
  logic                        counter_clear;
  logic                        core_in_reset;
  logic                        init_done;

  assign tick_period   = dut.tick_period;
  assign inject_record = dut.inject_record;
  assign inject_req    = dut.inject_req;
  assign inject_busy   = dut.u_csr.inject_busy;
  assign inject_lost   = dut.u_csr.inject_lost;
  assign clear_on_read = dut.u_csr.clear_on_read;
  assign counter_clear = dut.counter_clear;
  assign core_in_reset = dut.core_in_reset;
  assign init_done     = dut.slices_ready;

  // --------------------------------------------------------------------------
  // Core reset edges
  // --------------------------------------------------------------------------

  // rst_n as sampled at the last five clk edges, newest first. Core
  // registers are cleared at the edge 5 edges after a low sample.
  logic [4:0] core_pin_seen;
  logic [2:0] core_samples = '0;
  logic       core_known;
  logic       core_clears;
  logic [1:0] core_cleared;

  assign core_known  = (core_samples >= 3'd5);
  assign core_clears = !core_pin_seen[4];

  always_ff @(posedge clk) begin
    core_pin_seen <= {core_pin_seen[3:0], rst_n};
    if (!core_known) begin
      core_samples <= core_samples + 3'd1;
    end
    core_cleared <= {core_cleared[0], core_clears};
  end

  logic [1:0] core_edges_known = '0;

  always_ff @(posedge clk) begin
    core_edges_known <= {core_edges_known[0], core_known};
  end

  // --------------------------------------------------------------------------
  // Register reset edges
  // --------------------------------------------------------------------------

  // reg_rst_n as sampled at the last five reg_clk edges, newest first. The
  // port's registers are cleared at the 2nd and 3rd edge after a low sample,
  // the register domain at the 3rd.
  logic [4:0] reg_pin_seen;
  logic [2:0] reg_samples = '0;
  logic       reg_known;
  logic       port_clears;
  logic       domain_clears;

  assign reg_known     = (reg_samples >= 3'd3);
  assign port_clears   = !reg_pin_seen[1] || !reg_pin_seen[2];
  assign domain_clears = !reg_pin_seen[2];

  always_ff @(posedge reg_clk) begin
    reg_pin_seen <= {reg_pin_seen[3:0], reg_rst_n};
    if (reg_samples < 3'd5) begin
      reg_samples <= reg_samples + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake model of the register port
  // --------------------------------------------------------------------------

  logic        model_valid = 1'b0;
  logic        model_address_held;
  logic        model_data_held;
  logic        model_bvalid;
  logic        model_rvalid;
  logic [9:0]  model_word;
  logic [31:0] model_data;
  logic [3:0]  model_strobe;

  logic        address_taken;
  logic        data_taken;
  logic        read_taken;
  logic        write_done;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_word;
  logic        clear_requested;

  assign address_taken   = csr_awvalid && csr_awready;
  assign data_taken      = csr_wvalid && csr_wready;
  assign read_taken      = csr_arvalid && csr_arready;
  assign write_done      = (model_address_held || address_taken) && (model_data_held || data_taken);
  assign write_word      = model_address_held ? model_word : csr_awaddr[11:2];
  assign write_data      = model_data_held ? model_data : csr_wdata;
  assign write_strobe    = model_data_held ? model_strobe : csr_wstrb;
  assign read_word       = csr_araddr[11:2];
  assign clear_requested = reg_known && !port_clears && read_taken && clear_on_read
                        && (read_word[9:3] == 7'd1);

  always_ff @(posedge reg_clk) begin
    if (reg_known && port_clears) begin
      model_valid        <= 1'b1;
      model_address_held <= 1'b0;
      model_data_held    <= 1'b0;
      model_bvalid       <= 1'b0;
      model_rvalid       <= 1'b0;
    end else begin
      model_address_held <= (model_address_held || address_taken) && !write_done;
      model_data_held    <= (model_data_held || data_taken) && !write_done;
      model_bvalid       <= write_done || (model_bvalid && !csr_bready);
      model_rvalid       <= read_taken || (model_rvalid && !csr_rready);
    end
    if (address_taken) begin
      model_word <= csr_awaddr[11:2];
    end
    if (data_taken) begin
      model_data   <= csr_wdata;
      model_strobe <= csr_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Facts of the last reg_clk edge
  // --------------------------------------------------------------------------

  // Each is loaded at a reg_clk edge and read in the cycle after it, with
  // the register values from before that edge.
  logic                        edge_known = 1'b0;
  logic                        edge_port_cleared;
  logic                        edge_domain_cleared;
  logic                        edge_write = 1'b0;
  logic [9:0]                  edge_write_word;
  logic [31:0]                 edge_write_data;
  logic [3:0]                  edge_write_strobe;
  logic                        edge_read;
  logic [9:0]                  edge_read_word;
  logic                        edge_read_in_core_reset;
  logic                        edge_clear_requested;
  logic [31:0]                 before_tick_period;
  logic [REC_PROTOCOL_LSB-1:0] before_inject_record;
  logic                        before_inject_req;
  logic                        before_inject_busy;
  logic                        before_inject_lost;
  logic                        before_clear_on_read;
  logic                        before_core_in_reset;
  logic                        before_init_done;

  always_ff @(posedge reg_clk) begin
    edge_known              <= reg_known;
    edge_port_cleared       <= port_clears;
    edge_domain_cleared     <= domain_clears;
    edge_write              <= model_valid && write_done;
    edge_write_word         <= write_word;
    edge_write_data         <= write_data;
    edge_write_strobe       <= write_strobe;
    edge_read               <= read_taken;
    edge_read_word          <= read_word;
    edge_read_in_core_reset <= core_edges_known[0] && core_cleared[0];
    edge_clear_requested    <= clear_requested;
    before_tick_period      <= tick_period;
    before_inject_record    <= inject_record;
    before_inject_req       <= inject_req;
    before_inject_busy      <= inject_busy;
    before_inject_lost      <= inject_lost;
    before_clear_on_read    <= clear_on_read;
    before_core_in_reset    <= core_in_reset;
    before_init_done        <= init_done;
  end

  // Written value of TICK_PERIOD, merged by strobe and raised to the minimum
  logic [31:0] tick_period_merged;
  logic [31:0] tick_period_written;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      tick_period_merged[8*b +: 8] = edge_write_strobe[b] ? edge_write_data[8*b +: 8]
                                                          : before_tick_period[8*b +: 8];
    end
  end

  assign tick_period_written = (tick_period_merged < TICK_PERIOD_MIN) ? TICK_PERIOD_MIN
                                                                       : tick_period_merged;

  // Classes of the last accepted transfer
  logic edge_writable;
  logic edge_send;
  logic edge_core_read;
  logic edge_status_read;

  assign edge_writable    = (edge_write_word >= WORD_TICK_PERIOD) && (edge_write_word <= WORD_COUNTER_CTRL);
  assign edge_send        = (edge_write_word == WORD_INJECT_CTRL) && edge_write_strobe[0] && edge_write_data[0];
  assign edge_core_read   = (edge_read_word[9:5] == '0) && (edge_read_word[4:3] != 2'd0);
  assign edge_status_read = (edge_read_word == WORD_STATUS);

  // --------------------------------------------------------------------------
  // Clear requests as the core sees them
  // --------------------------------------------------------------------------

  // A request accepted at reg_clk edge R is marked at the clk edge R, so
  // bit k holds the request accepted k + 1 clk edges before the coming one.
  logic [2:0] requests = '0;
  logic [2:0] clear_known = '0;
  logic [2:0] request_slot;
  logic [2:0] request_slot_last;
  logic       clear_acts;

  assign clear_acts = dut.u_counters.clear_now && !dut.u_counters.rst;

  always_ff @(posedge clk) begin
    requests          <= {requests[1:0], both_edges_next && clear_requested};
    clear_known       <= {clear_known[1:0], edge_known};
    request_slot      <= read_word[2:0];
    request_slot_last <= request_slot;
  end

  // --------------------------------------------------------------------------
  // Register reset, MRL specification, section 2.3
  // --------------------------------------------------------------------------

  always_comb begin
    // The port is cleared from entry edge 2 through exit edge 2, so every
    // ready and valid is 0 after those edges and no clear request is held.
    if (edge_known && edge_port_cleared) begin
      port_cleared: assert (!csr_awready && !csr_wready && !csr_arready
                            && !csr_bvalid && !csr_rvalid && !counter_clear
                            && (csr_bresp == OKAY) && (csr_rresp == OKAY) && (csr_rdata == '0));
    end

    // At every other edge the port follows the handshake model, so up to
    // entry edge 1 it runs as without a reset, and from exit edge 3 the
    // ready signals are 1 and a transfer can be accepted at exit edge 4.
    if (model_valid && edge_known && !edge_port_cleared) begin
      port_handshake: assert ((csr_bvalid == model_bvalid) && (csr_rvalid == model_rvalid)
                              && (csr_awready == (!model_address_held && !model_bvalid))
                              && (csr_wready == (!model_data_held && !model_bvalid))
                              && (csr_arready == !model_rvalid));
    end

    // The register domain is cleared from entry edge 3 through exit edge 2
    if (edge_known && edge_domain_cleared) begin
      domain_cleared: assert ((tick_period == TICK_PERIOD_RESET) && (inject_record == '0)
                              && !clear_on_read && !inject_req && !inject_busy && !inject_lost);
    end

    // A write accepted at an edge at which the domain is not cleared acts at
    // that edge, entry edge 2 included, even though its response is dropped
    if (edge_write && !edge_domain_cleared && (edge_write_word == WORD_TICK_PERIOD)) begin
      tick_period_write: assert (tick_period == tick_period_written);
    end

    if (edge_write && !edge_domain_cleared && edge_send
        && !before_inject_busy && !before_core_in_reset && before_init_done) begin
      inject_send: assert (inject_req && inject_busy && (inject_record == before_inject_record));
    end

    // A counter read loads a clear request only at an edge at which the port
    // is not cleared, so a read accepted at entry edge 2 clears nothing
    if (edge_known) begin
      clear_request: assert (counter_clear == edge_clear_requested);
    end
  end

  // --------------------------------------------------------------------------
  // Clear on read, MRL interface, section 7.1
  // --------------------------------------------------------------------------

  // The clear acts at R + 2, or at R + 3 after a core reset whose last
  // clearing edge is R + 1, and at no other edge.
  logic late_clear;

  assign late_clear = requests[2] && core_cleared[1] && !core_cleared[0];

  always_comb begin
    if (core_edges_known[1] && (clear_known == 3'b111)) begin
      clear_source: assert (!clear_acts || requests[1] || late_clear);

      if (requests[1] && !core_cleared[0]) begin
        clear_taken: assert (core_clears || (clear_acts && (dut.u_counters.clear_slot == request_slot_last)));
      end

      if (late_clear) begin
        clear_taken_late: assert (core_clears || clear_acts);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core reset alone, MRL specification, sections 2.3 and 2.5
  // --------------------------------------------------------------------------

  always_comb begin
    // STATUS.core_in_reset is 1 in the cycle after every core clearing edge,
    // from the 5th clk edge after the pin is sampled low through the 4th
    // after it is sampled high
    if (core_edges_known[0]) begin
      core_reset_edges: assert (core_in_reset == core_cleared[0]);
    end

    // A write to a read-only or unmapped address answers SLVERR and has no
    // effect, at any time and so during a core reset
    if (edge_write && !edge_writable) begin
      if (!edge_port_cleared) begin
        read_only_refused: assert (csr_bresp == SLVERR);
      end
      if (!edge_domain_cleared) begin
        read_only_no_effect: assert ((tick_period == before_tick_period)
                                     && (inject_record == before_inject_record)
                                     && (clear_on_read == before_clear_on_read)
                                     && !(inject_req && !before_inject_req)
                                     && !(before_inject_lost && !inject_lost));
      end
    end

    // A send to INJECT_CTRL while core_in_reset is 1 or init_done is 0
    // answers SLVERR and raises no request
    if (edge_write && edge_send && (before_core_in_reset || !before_init_done)) begin
      if (!edge_port_cleared) begin
        inject_refused: assert (csr_bresp == SLVERR);
      end
      inject_not_sent: assert (!(inject_req && !before_inject_req));
    end

    // Reads in the cycle after a core clearing edge see the reset values
    if (edge_known && edge_read && !edge_port_cleared && edge_read_in_core_reset) begin
      if (edge_core_read) begin
        core_value_read: assert ((csr_rdata == '0) && (csr_rresp == OKAY));
      end
      if (edge_status_read) begin
        status_read: assert ((csr_rdata[1:0] == 2'b10) && (csr_rresp == OKAY));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core use of the register values, MRL specification, sections 2.3 and 2.6
  // --------------------------------------------------------------------------

  // The aging counter takes TICK_PERIOD at every clk edge, so a value
  // written up to entry edge 2 is used until the register reset clears it.
  // The intake takes an injected record at most once for each rise of the
  // request, so a send cut by a register reset is applied once or not at
  // all. A core reset clears a record that was taken, so it starts anew.
  logic        clk_started = 1'b0;
  logic [31:0] tick_period_sampled;
  logic        request_last;
  logic        record_taken = 1'b0;
  logic        record_take;
  logic        request_rises;

  assign record_take   = dut.u_record_intake.inject_pending && dut.u_record_intake.stage_free
                      && !dut.u_record_intake.rst;
  assign request_rises = inject_req && !request_last;

  always_ff @(posedge clk) begin
    clk_started         <= 1'b1;
    tick_period_sampled <= tick_period;
    request_last        <= inject_req;
    record_taken        <= core_known && !core_clears && !request_rises && (record_taken || record_take);
  end

  always_comb begin
    if (clk_started) begin
      tick_period_used: assert (dut.u_aging.period == tick_period_sampled);
      inject_once: assert (!(record_taken && record_take));
    end

    // Needed for induction only: the intake's copy of the request and its
    // acknowledge after a take
    if (clk_started && core_edges_known[0] && !core_cleared[0]) begin
      request_copy_match: assert (dut.u_record_intake.inject_seen == request_last);
    end
    if (clk_started) begin
      record_taken_match: assert (!record_taken || dut.u_record_intake.inject_ack
                                  || !dut.u_record_intake.inject_seen);
    end
  end

  // --------------------------------------------------------------------------
  // Handshake model against the register block
  // --------------------------------------------------------------------------

  // Needed for induction only: the held address and data of the port match
  // the model's.
  always_comb begin
    if (model_valid && edge_known && !edge_port_cleared) begin
      model_address_match: assert ((dut.u_csr.address_held == model_address_held)
                             && (!model_address_held || (dut.u_csr.held_word == model_word)));
      model_data_match: assert ((dut.u_csr.data_held == model_data_held)
                          && (!model_data_held || ((dut.u_csr.held_data == model_data)
                                                   && (dut.u_csr.held_strobe == model_strobe))));
    end
  end

  // --------------------------------------------------------------------------
  // Cases that the proof must reach
  // --------------------------------------------------------------------------

  logic entry_edge_2;
  logic exit_edge_4;
  logic edge_entry_2;
  logic edge_exit_4;

  assign entry_edge_2 = reg_known && !reg_pin_seen[1] && reg_pin_seen[2];
  assign exit_edge_4  = (reg_samples == 3'd5) && (reg_pin_seen == 5'b01111);

  always_ff @(posedge reg_clk) begin
    edge_entry_2 <= entry_edge_2;
    edge_exit_4  <= exit_edge_4;
  end

  always_comb begin
    response_at_entry_2: cover (model_valid && entry_edge_2 && csr_bvalid && csr_bready);
    tick_period_at_entry_2: cover (edge_write && edge_entry_2 && (edge_write_word == WORD_TICK_PERIOD)
                                   && (tick_period != before_tick_period));
    send_at_entry_2: cover (edge_write && edge_entry_2 && edge_send && inject_req && !before_inject_req);
    clear_read_at_entry_2: cover (edge_known && edge_read && edge_entry_2 && before_clear_on_read
                                  && (edge_read_word[9:3] == 7'd1));
    read_only_in_core_reset: cover (edge_write && !edge_port_cleared && before_core_in_reset
                                    && (edge_write_word[9:5] == '0) && (edge_write_word[4:3] != 2'd0));
    send_in_core_reset: cover (edge_write && !edge_port_cleared && edge_send && before_core_in_reset);
    core_read_in_core_reset: cover (edge_known && edge_read && !edge_port_cleared && edge_read_in_core_reset && edge_core_read);
    first_transfer_at_exit_4: cover (model_valid && exit_edge_4 && (address_taken || data_taken || read_taken));
    tick_period_at_exit_4: cover (edge_write && edge_exit_4 && (edge_write_word == WORD_TICK_PERIOD)
                                  && (tick_period != before_tick_period));
    send_at_entry_2_taken: cover (clk_started && record_take && !inject_req && edge_domain_cleared);
    late_clear_acts: cover (core_edges_known[1] && late_clear && clear_acts);
  end

endmodule

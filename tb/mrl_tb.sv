// ============================================================================
// mrl_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module mrl_tb;

  import mrl_tb_pkg::*;
  import mrl_ref_model_pkg::mrl_ref_model;
  import mrl_ref_model_pkg::record_outcome_e;

  localparam int SCAN_WIDTH = mrl_pkg::SCAN_WIDTH;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic                  clk;
  logic                  rst_n;
  logic                  reg_clk;
  logic                  reg_rst_n;

  logic                  rec_tvalid;
  logic                  rec_tready;
  logic [39:0]           rec_tdata;

  logic [3:0]            req_valid;
  logic [3:0]            req_ready;
  logic [43:0]           req_group;
  logic [27:0]           req_tag;

  logic [3:0]            rsp_valid;
  logic [3:0]            rsp_ready;
  logic [239:0]          rsp_data;

  logic                  csr_awvalid;
  logic                  csr_awready;
  logic [11:0]           csr_awaddr;
  logic                  csr_wvalid;
  logic                  csr_wready;
  logic [31:0]           csr_wdata;
  logic [3:0]            csr_wstrb;
  logic                  csr_bvalid;
  logic                  csr_bready;
  logic [1:0]            csr_bresp;
  logic                  csr_arvalid;
  logic                  csr_arready;
  logic [11:0]           csr_araddr;
  logic                  csr_rvalid;
  logic                  csr_rready;
  logic [31:0]           csr_rdata;
  logic [1:0]            csr_rresp;

  logic                  scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string        test_name;
  int           verbose;
  int unsigned  seed;
  real          period_ns;
  longint       watchdog_cycles;
  int           errors;
  int           checks;
  mrl_ref_model model;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // reg_clk toggles on every rising edge of clk, so its rising edges fall on
  // alternate clk rising edges and both clocks change in the same time step.
  longint cycle;
  longint reg_cycle;

  initial begin
    period_ns = 1.1765;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk       = 1'b0;
    reg_clk   = 1'b0;
    cycle     = 0;
    reg_cycle = 0;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      if (!reg_clk) begin
        reg_cycle++;
      end
      clk     = 1'b1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  // The limit is set by the main block at time 0, before this block looks at it.
  initial begin
    #1;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Edges at which each reset pin was first sampled low and high again.
  longint core_assert_edge;
  longint core_release_edge;
  longint reg_assert_edge;
  longint reg_release_edge;
  bit     core_rst_seen;
  bit     reg_rst_seen;
  bit     powered_up;
  bit     scramble_inputs;

  // From the edge after the reset reaches the registers until the slices
  // can have initialized, no record or request may be taken and no chunk sent.
  function automatic bit core_quiet_window();
    if (!core_rst_seen) begin
      return cycle >= core_assert_edge + CORE_RESET_DEPTH + 1;
    end
    return cycle <= core_release_edge + INIT_CYCLES;
  endfunction

  function automatic bit reg_in_reset_window();
    if (!reg_rst_seen) begin
      return reg_cycle >= reg_assert_edge + REG_RESET_DEPTH + 1;
    end
    return reg_cycle <= reg_release_edge;
  endfunction

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  typedef enum int {REQ_IDLE, REQ_RANDOM} req_mode_e;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_e;

  logic [39:0] record_queue[$];
  longint      records_sent;
  longint      last_record_cycle;

  req_mode_e   req_mode[CHANNELS];
  ready_mode_e ready_mode[CHANNELS];
  int          ready_percent;
  int          request_percent;
  int          random_groups[$];
  walk_record  directed[CHANNELS][$];
  walk_record  presented[CHANNELS];
  walk_record  open_walks[CHANNELS][TAGS];
  int          next_tag[CHANNELS];
  int          walks_in_flight[CHANNELS];
  longint      walks_done[CHANNELS];
  longint      walks_done_total;
  int          latency_max;
  bit          latency_enable;

  logic        next_rec_tvalid;
  logic [39:0] next_rec_tdata;
  logic [3:0]  next_req_valid;
  logic [43:0] next_req_group;
  logic [27:0] next_req_tag;
  logic [3:0]  next_rsp_ready;
  longint      rec_ready_seen;
  longint      req_ready_seen[CHANNELS];
  logic [59:0] last_rsp_data[CHANNELS];
  bit          last_rsp_stalled[CHANNELS];
  bit          merge_trace_on;
  int          merge_trace[CHANNELS][$];

  // ==========================================================================
  // Record and request drivers, response scoreboard
  // ==========================================================================

  function automatic logic [59:0] channel_chunk(int c);
    return rsp_data[60*c +: 60];
  endfunction

  function automatic int free_tag(int c);
    for (int i = 0; i < TAGS; i++) begin
      int t = (next_tag[c] + i) % TAGS;
      if (open_walks[c][t] == null) begin
        next_tag[c] = (t + 1) % TAGS;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic walk_record next_request(int c);
    walk_record request;
    int         tag;
    if (directed[c].size() == 0 && (req_mode[c] != REQ_RANDOM || random_groups.size() == 0
                                    || $urandom_range(99) >= request_percent)) begin
      return null;
    end
    tag = free_tag(c);
    if (tag < 0) begin
      return null;
    end
    if (directed[c].size() > 0) begin
      request = directed[c].pop_front();
      request.tag = tag;
    end else begin
      request = new(c, tag, random_groups[$urandom_range(random_groups.size() - 1)]);
    end
    return request;
  endfunction

  function automatic void abandon_walks();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int t = 0; t < TAGS; t++) begin
        if (open_walks[c][t] != null) begin
          model.walk_abandoned(open_walks[c][t].group);
          open_walks[c][t].done = 1;
          open_walks[c][t].ok   = 0;
          open_walks[c][t]      = null;
        end
      end
      walks_in_flight[c] = 0;
    end
  endfunction

  function automatic void take_chunk(int c, logic [59:0] chunk);
    logic [3:0] mask = chunk[51:48];
    int         tag  = int'(chunk[58:52]);
    bit         last = chunk[59];
    walk_record walk = open_walks[c][tag];
    string      reason;

    if (walk == null) begin
      fail($sformatf("channel %0d: chunk with tag %0d that no open walk holds", c, tag));
      return;
    end

    if (!(mask inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
      fail($sformatf("channel %0d tag %0d group %0d: mask %b is not packed from slot 0", c, tag, walk.group, mask));
    end
    if (mask == 4'b0000 && !(walk.chunks == 0 && last)) begin
      fail($sformatf("channel %0d tag %0d group %0d: empty mask on chunk %0d or without last", c, tag, walk.group, walk.chunks));
    end
    if (walk.chunks > 0 && mask != 4'b1111) begin
      fail($sformatf("channel %0d tag %0d group %0d: chunk %0d behind the head holds mask %b", c, tag, walk.group, walk.chunks, mask));
    end
    if (walk.chunks == 0) begin
      walk.first_taken = cycle;
    end
    if (merge_trace_on) begin
      merge_trace[c].push_back(slice_of(walk.group));
    end
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        walk.ids.push_back(int'(chunk[12*k +: 12]));
      end
    end
    walk.chunks++;
    if (walk.chunks > 64) begin
      fail($sformatf("channel %0d tag %0d group %0d: more than 64 chunks", c, tag, walk.group));
    end

    if (last) begin
      walk.completed = cycle;
      walk.ok = model.walk_completed(walk.group, walk.ids, walk.accepted, walk.floor, walk.first_taken, reason);
      checks++;
      if (!walk.ok) begin
        fail($sformatf("channel %0d tag %0d accepted at %0d: %s", c, tag, walk.accepted, reason));
      end
      walk.done = 1;
      open_walks[c][tag] = null;
      walks_in_flight[c]--;
      walks_done[c]++;
      walks_done_total++;
    end
  endfunction

  always @(posedge clk) begin

    // Reset edges
    if (!rst_n && core_rst_seen) begin
      core_rst_seen    = 1'b0;
      core_assert_edge = cycle;
      if (verbose > 0) begin
        note("rst_n low");
      end
    end
    if (rst_n && !core_rst_seen) begin
      core_rst_seen     = 1'b1;
      powered_up        = 1'b1;
      core_release_edge = cycle;
      abandon_walks();
      model.reset_core(cycle);
      rec_ready_seen = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        req_ready_seen[c] = -1;
      end
    end
    if (core_rst_seen && rec_tready && rec_ready_seen < 0) begin
      rec_ready_seen = cycle;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (core_rst_seen && req_ready[c] && req_ready_seen[c] < 0) begin
        req_ready_seen[c] = cycle;
      end
    end

    // Ports while the core is in reset
    if (core_quiet_window()) begin
      if (rec_tready) begin
        fail("rec_tready high while the core is in reset or initializing");
      end
      if (req_ready != 4'b0) begin
        fail($sformatf("req_ready %b high while the core is in reset or initializing", req_ready));
      end
      if (rsp_valid != 4'b0) begin
        fail($sformatf("rsp_valid %b high while the core is in reset or initializing", rsp_valid));
      end
    end

    // Record stream
    if (rec_tvalid && rec_tready && !scramble_inputs) begin
      void'(model.record_accepted(rec_tdata, cycle));
      if (verbose > 0) begin
        note($sformatf("record 0x%010h taken", rec_tdata));
      end
      records_sent++;
      last_record_cycle = cycle;
      if (record_queue.size() > 0) begin
        void'(record_queue.pop_front());
      end
    end
    if (scramble_inputs) begin
      next_rec_tvalid = 1'($urandom);
      next_rec_tdata  = 40'({$urandom, $urandom});
    end else if (record_queue.size() > 0) begin
      next_rec_tvalid = 1'b1;
      next_rec_tdata  = record_queue[0];
    end else begin
      next_rec_tvalid = 1'b0;
      next_rec_tdata  = 40'({$urandom, $urandom});
    end

    // Responses, judged once the first reset has acted
    for (int c = 0; c < CHANNELS && powered_up; c++) begin
      logic [59:0] chunk;
      walk_record  walk;
      chunk = channel_chunk(c);
      if (last_rsp_stalled[c] && core_rst_seen && cycle > core_release_edge + CORE_RESET_DEPTH + 1) begin
        if (!rsp_valid[c]) begin
          fail($sformatf("channel %0d: rsp_valid fell before rsp_ready", c));
        end else if (chunk != last_rsp_data[c]) begin
          fail($sformatf("channel %0d: rsp_data changed while stalled", c));
        end
      end
      last_rsp_stalled[c] = rsp_valid[c] && !rsp_ready[c];
      last_rsp_data[c]    = chunk;
      if (rsp_valid[c]) begin
        walk = open_walks[c][int'(chunk[58:52])];
        if (walk != null) begin
          if (walk.first_valid < 0) begin
            walk.first_valid = cycle;
            if (latency_enable && cycle - walk.accepted > latency_max) begin
              latency_max = int'(cycle - walk.accepted);
            end
          end
        end
      end
      if (rsp_valid[c] && rsp_ready[c]) begin
        if (verbose > 0) begin
          note($sformatf("chunk channel %0d 0x%015h", c, chunk));
        end
        take_chunk(c, chunk);
      end
    end

    // Requests
    for (int c = 0; c < CHANNELS; c++) begin
      walk_record walk;
      if (req_valid[c] && req_ready[c] && presented[c] != null && !scramble_inputs) begin
        walk = presented[c];
        if (verbose > 0) begin
          note($sformatf("request channel %0d group %0d tag %0d taken", c, walk.group, walk.tag));
        end
        walk.accepted = cycle;
        walk.floor    = model.walk_accepted(walk.group);
        open_walks[c][walk.tag] = walk;
        walks_in_flight[c]++;
        presented[c] = null;
      end
      if (presented[c] == null) begin
        presented[c] = next_request(c);
      end
      if (scramble_inputs) begin
        next_req_valid[c]          = 1'($urandom);
        next_req_group[11*c +: 11] = 11'($urandom);
        next_req_tag[7*c +: 7]     = 7'($urandom);
      end else if (presented[c] != null) begin
        next_req_valid[c]          = 1'b1;
        next_req_group[11*c +: 11] = presented[c].group[10:0];
        next_req_tag[7*c +: 7]     = presented[c].tag[6:0];
      end else begin
        next_req_valid[c]          = 1'b0;
        next_req_group[11*c +: 11] = 11'($urandom);
        next_req_tag[7*c +: 7]     = 7'($urandom);
      end
    end

    // Response readies
    for (int c = 0; c < CHANNELS; c++) begin
      if (scramble_inputs) begin
        next_rsp_ready[c] = 1'($urandom);
      end else begin
        case (ready_mode[c])
          READY_HIGH:   next_rsp_ready[c] = 1'b1;
          READY_RANDOM: next_rsp_ready[c] = ($urandom_range(99) < ready_percent);
          default:      next_rsp_ready[c] = 1'b0;
        endcase
      end
    end

  end

  // Inputs change on the falling edge, so every rising edge of either clock
  // samples settled values, also for registers on gated clocks.
  always @(negedge clk) begin
    rec_tvalid = next_rec_tvalid;
    rec_tdata  = next_rec_tdata;
    req_valid  = next_req_valid;
    req_group  = next_req_group;
    req_tag    = next_req_tag;
    rsp_ready  = next_rsp_ready;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit          csr_bvalid_stalled;
  bit          csr_rvalid_stalled;
  logic [1:0]  csr_last_bresp;
  logic [33:0] csr_last_r;
  int          csr_ready_delay;
  longint      csr_write_taken;

  always @(posedge reg_clk) begin

    // Reset edges
    if (!reg_rst_n && reg_rst_seen) begin
      reg_rst_seen    = 1'b0;
      reg_assert_edge = reg_cycle;
    end
    if (reg_rst_n && !reg_rst_seen) begin
      reg_rst_seen     = 1'b1;
      reg_release_edge = reg_cycle;
    end

    if (reg_in_reset_window()) begin
      if (csr_awready || csr_wready || csr_arready) begin
        fail("register port ready high while the register block is in reset");
      end
      if (csr_bvalid || csr_rvalid) begin
        fail("register port response valid while the register block is in reset");
      end
    end

    // Responses held until taken
    if (reg_rst_seen && !reg_in_reset_window()) begin
      if (csr_bvalid_stalled && (!csr_bvalid || csr_bresp != csr_last_bresp)) begin
        fail("csr_bvalid or csr_bresp changed before csr_bready");
      end
      if (csr_rvalid_stalled && (!csr_rvalid || {csr_rresp, csr_rdata} != csr_last_r)) begin
        fail("csr_rvalid or read data changed before csr_rready");
      end
    end
    csr_bvalid_stalled = csr_bvalid && !csr_bready;
    csr_rvalid_stalled = csr_rvalid && !csr_rready;
    csr_last_bresp     = csr_bresp;
    csr_last_r         = {csr_rresp, csr_rdata};

  end

  always @(negedge clk) begin
    if (scramble_inputs && !reg_rst_n) begin
      csr_awvalid = 1'($urandom);
      csr_awaddr  = 12'($urandom);
      csr_wvalid  = 1'($urandom);
      csr_wdata   = $urandom;
      csr_wstrb   = 4'($urandom);
      csr_arvalid = 1'($urandom);
      csr_araddr  = 12'($urandom);
      csr_bready  = 1'($urandom);
      csr_rready  = 1'($urandom);
    end
  end

  // Inputs change on the falling edge of clk and are sampled on rising edges
  // of reg_clk. A missing response returns RESP_NONE, as after a register reset.
  task automatic csr_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response, input logic [3:0] strobe = 4'hF,
                           input int limit = 200);
    bit address_done = 0;
    bit data_done    = 0;
    int waited       = 0;
    @(negedge clk);
    csr_awvalid = 1'b1;
    csr_awaddr  = address;
    csr_wvalid  = 1'b1;
    csr_wdata   = data;
    csr_wstrb   = strobe;
    csr_bready  = 1'b0;
    while (!(address_done && data_done) && waited < limit) begin
      @(posedge reg_clk);
      waited++;
      if (csr_awvalid && csr_awready) begin
        address_done = 1;
      end
      if (csr_wvalid && csr_wready) begin
        data_done = 1;
      end
      if (address_done && data_done) begin
        csr_write_taken = cycle;
      end
      @(negedge clk);
      if (address_done) begin
        csr_awvalid = 1'b0;
      end
      if (data_done) begin
        csr_wvalid = 1'b0;
      end
    end
    response = RESP_NONE;
    if (!(address_done && data_done)) begin
      csr_awvalid = 1'b0;
      csr_wvalid  = 1'b0;
      return;
    end
    repeat (csr_ready_delay) @(posedge reg_clk);
    @(negedge clk);
    csr_bready = 1'b1;
    waited = 0;
    while (waited < limit) begin
      @(posedge reg_clk);
      waited++;
      if (csr_bvalid && csr_bready) begin
        response = csr_bresp;
        break;
      end
    end
    @(negedge clk);
    csr_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, input int limit = 200);
    bit address_done = 0;
    int waited       = 0;
    @(negedge clk);
    csr_arvalid = 1'b1;
    csr_araddr  = address;
    csr_rready  = 1'b0;
    while (!address_done && waited < limit) begin
      @(posedge reg_clk);
      waited++;
      if (csr_arvalid && csr_arready) begin
        address_done = 1;
      end
      @(negedge clk);
      if (address_done) begin
        csr_arvalid = 1'b0;
      end
    end
    data     = '0;
    response = RESP_NONE;
    if (!address_done) begin
      csr_arvalid = 1'b0;
      return;
    end
    repeat (csr_ready_delay) @(posedge reg_clk);
    @(negedge clk);
    csr_rready = 1'b1;
    waited = 0;
    while (waited < limit) begin
      @(posedge reg_clk);
      waited++;
      if (csr_rvalid && csr_rready) begin
        data     = csr_rdata;
        response = csr_rresp;
        break;
      end
    end
    @(negedge clk);
    csr_rready = 1'b0;
  endtask

  // Write whose address and data channels open some reg_clk cycles apart,
  // the address first when lead is positive and the data first when negative.
  task automatic csr_write_apart(input logic [11:0] address, input logic [31:0] data, input int lead,
                                 output logic [1:0] response);
    bit address_done = 0;
    bit data_done    = 0;
    int waited       = 0;
    @(negedge clk);
    csr_awaddr = address;
    csr_wdata  = data;
    csr_wstrb  = 4'hF;
    csr_bready = 1'b1;
    csr_awvalid = (lead >= 0);
    csr_wvalid  = (lead <= 0);
    response = RESP_NONE;
    while (waited < 100) begin
      @(posedge reg_clk);
      waited++;
      if (csr_awvalid && csr_awready) begin
        address_done = 1;
      end
      if (csr_wvalid && csr_wready) begin
        data_done = 1;
      end
      if (csr_bvalid && csr_bready) begin
        response = csr_bresp;
        break;
      end
      @(negedge clk);
      csr_awvalid = !address_done && (lead >= 0 || waited >= -lead);
      csr_wvalid  = !data_done && (lead <= 0 || waited >= lead);
    end
    @(negedge clk);
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_bready  = 1'b0;
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0]  response;
    csr_read(address, data, response);
    check(response == RESP_OKAY, $sformatf("%s read: response %0d", name, response));
    check(data == expected, $sformatf("%s read %0d (0x%08h), expected %0d (0x%08h)", name, data, data, expected, expected));
  endtask

  task automatic csr_set(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [1:0] response;
    csr_write(address, data, response);
    check(response == RESP_OKAY, $sformatf("%s write: response %0d", name, response));
  endtask

  task automatic csr_get(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    csr_read(address, data, response);
    check(response == RESP_OKAY, $sformatf("read of 0x%03h: response %0d", address, response));
  endtask

  task automatic load_injection(input logic [39:0] word);
    csr_set(CSR_INJECT_LO, word[31:0], "INJECT_LO");
    csr_set(CSR_INJECT_HI, {24'b0, word[39:32]}, "INJECT_HI");
  endtask

  task automatic set_tick_period(input int value);
    csr_set(CSR_TICK_PERIOD, value, "TICK_PERIOD");
    model.tick_period_written(value, csr_write_taken);
  endtask

  task automatic read_epoch(input int slice, output int epoch);
    logic [31:0] data;
    csr_get(CSR_SLICE_EPOCH + 12'(4 * slice), data);
    epoch = int'(data[7:0]);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Random values on every input while both resets are held low together
  // for their minimum lengths.
  task automatic power_on_reset();
    scramble_inputs = 1;
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    rec_tvalid  = 1'($urandom);
    rec_tdata   = 40'({$urandom, $urandom});
    req_valid   = 4'($urandom);
    req_group   = 44'({$urandom, $urandom});
    req_tag     = 28'($urandom);
    rsp_ready   = 4'($urandom);
    next_rec_tvalid = rec_tvalid;
    next_rec_tdata  = rec_tdata;
    next_req_valid  = req_valid;
    next_req_group  = req_group;
    next_req_tag    = req_tag;
    next_rsp_ready  = rsp_ready;
    csr_awvalid = 1'($urandom);
    csr_awaddr  = 12'($urandom);
    csr_wvalid  = 1'($urandom);
    csr_wdata   = $urandom;
    csr_wstrb   = 4'($urandom);
    csr_bready  = 1'($urandom);
    csr_arvalid = 1'($urandom);
    csr_araddr  = 12'($urandom);
    csr_rready  = 1'($urandom);
    scan_en     = 1'b0;
    scan_in     = '0;
    repeat (CORE_RESET_MIN) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    scramble_inputs = 0;
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready  = 1'b0;
    csr_rready  = 1'b0;
  endtask

  // Each ready must have risen within the specified time after rst_n rose.
  task automatic wait_ready();
    logic [31:0] status;
    bit          risen;
    longint      limit;
    while (!core_rst_seen) begin
      @(posedge clk);
    end
    @(posedge clk);
    limit = core_release_edge + READY_AFTER_RESET + 1;
    do begin
      @(posedge clk);
      risen = rec_ready_seen >= 0;
      for (int c = 0; c < CHANNELS; c++) begin
        risen &= req_ready_seen[c] >= 0;
      end
    end while (!risen && cycle <= limit);
    if (verbose > 0) begin
      note($sformatf("release %0d, rec_tready seen %0d, req_ready seen %0d", core_release_edge, rec_ready_seen, req_ready_seen[0]));
    end
    check(risen && rec_ready_seen <= limit,
          $sformatf("rec_tready not high within %0d cycles after rst_n rose", READY_AFTER_RESET));
    for (int c = 0; c < CHANNELS; c++) begin
      check(req_ready_seen[c] >= 0 && req_ready_seen[c] <= limit,
            $sformatf("req_ready[%0d] not high within %0d cycles after rst_n rose", c, READY_AFTER_RESET));
    end
    csr_get(CSR_STATUS, status);
    check(status[STATUS_INIT_DONE] && !status[STATUS_CORE_IN_RESET],
          $sformatf("STATUS 0x%08h after initialization", status));
  endtask

  task automatic send(input logic [39:0] word);
    record_queue.push_back(word);
  endtask

  task automatic wait_sent(input int limit = 100000);
    int waited = 0;
    while ((record_queue.size() > 0 || rec_tvalid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(record_queue.size() == 0, $sformatf("%0d records still waiting at intake", record_queue.size()));
  endtask

  // Directed walk on one channel, returned when its last chunk is taken.
  task automatic walk(input int group, input int channel, output walk_record result, input int limit = 20000);
    int waited = 0;
    result = new(channel, -1, group);
    directed[channel].push_back(result);
    while (!result.done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(result.done, $sformatf("walk of group %0d on channel %0d never completed", group, channel));
  endtask

  function automatic bit same_ids(int returned[$], int expected[$]);
    int left[$] = returned;
    int right[$] = expected;
    left.sort();
    right.sort();
    return left == right;
  endfunction

  function automatic bit holds(int ids[$], int member);
    foreach (ids[i]) begin
      if (ids[i] == member) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Walks a group until it returns the model's latest list, which shows that
  // every earlier record of that slice has been applied. If it does not
  // settle, the bench stays quiet for 10,000 cycles, after which a walk must
  // return the latest version.
  task automatic settle_group(input int group, input int channel = 0, input int limit = 20000);
    walk_record result;
    int         expected[$];
    longint     start = cycle;
    bit         settled = 0;
    while (!settled && cycle - start < limit) begin
      model.member_ids(group, expected);
      walk(group, channel, result);
      if (result.done && result.ok && same_ids(result.ids, expected)) begin
        settled = 1;
      end else begin
        wait_cycles(32);
      end
    end
    if (!settled) begin
      req_mode_e modes[CHANNELS] = req_mode;
      stop_requests();
      wait_sent();
      wait_cycles(10000);
      model.member_ids(group, expected);
      walk(group, channel, result);
      check(result.done && same_ids(result.ids, expected),
            $sformatf("group %0d returned %0d members after 10000 quiet cycles, %0d expected", group, result.ids.size(), expected.size()));
      req_mode = modes;
    end
  endtask

  // A fence joins a new marker member to the last group of each slice and
  // prunes the old one. Once a walk shows only the new marker, every record
  // sent to that slice before it has been applied.
  int fence_member[SLICES];

  task automatic fence(input bit [SLICES-1:0] slices = '1, input int channel = 0);
    note($sformatf("fence on slices %b", slices));
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s]) begin
        int group  = s * GROUPS_PER_SLICE + GROUPS_PER_SLICE - 1;
        int marker = 4000 + (fence_member[s] + 1) % 96;
        send(join_word(group, marker, 127));
        if (fence_member[s] >= 0) begin
          send(prune_word(group, 4000 + fence_member[s]));
        end
        fence_member[s] = (fence_member[s] + 1) % 96;
      end
    end
    wait_sent();
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s]) begin
        settle_group(s * GROUPS_PER_SLICE + GROUPS_PER_SLICE - 1, channel);
      end
    end
  endtask

  // Joins distinct new members until the group holds the given count.
  task automatic grow_group(input int group, input int count, input int lifetime = 127);
    int members[$];
    int present[int];
    int pending = 0;
    model.member_ids(group, members);
    foreach (members[i]) begin
      present[members[i]] = 1;
    end
    foreach (record_queue[i]) begin
      if (int'(record_queue[i][10:0]) == group) begin
        present[int'(record_queue[i][22:11])] = 1;
        pending++;
      end
    end
    while (members.size() + pending < count) begin
      int member = $urandom_range(3999);
      if (!present.exists(member)) begin
        present[member] = 1;
        send(join_word(group, member, lifetime));
        pending++;
      end
    end
  endtask

  // Parks walks of one group on channel 3 and edits that group until its
  // retire queue is full. The editor then holds, the slice's record queue
  // fills and rec_tready stays low until release_intake.
  task automatic stall_intake(input int group);
    int     members[$];
    int     low = 0;
    longint start;
    grow_group(group, 24);
    wait_sent();
    settle_group(group);
    ready_mode[3] = READY_LOW;
    for (int i = 0; i < 8; i++) begin
      walk_record parked = new(3, -1, group);
      directed[3].push_back(parked);
    end
    wait_cycles(60);
    model.member_ids(group, members);
    for (int i = 0; i < 20; i++) begin
      send(prune_word(group, members[i]));
    end
    start = cycle;
    while (low < 50 && cycle - start < 4000) begin
      @(posedge clk);
      low = rec_tready ? 0 : low + 1;
    end
    check(low >= 50, $sformatf("parked walks on group %0d did not stall the intake", group));
  endtask

  task automatic release_intake();
    ready_mode[3] = READY_HIGH;
    wait_sent();
  endtask

  // Joins new members to many groups at once, one member per group in
  // turn, so that consecutive records go to different slices.
  task automatic grow_groups(input int groups[$], input int sizes[$], input int lifetime = 127);
    int largest = 0;
    foreach (sizes[i]) begin
      if (sizes[i] > largest) begin
        largest = sizes[i];
      end
    end
    for (int round = 1; round <= largest; round++) begin
      foreach (groups[i]) begin
        if (sizes[i] >= round) begin
          grow_group(groups[i], round, lifetime);
        end
      end
    end
  endtask

  // Groups from every slice in turn.
  function automatic void spread_groups(ref int groups[$], input int per_slice, input int first, input int step);
    groups.delete();
    for (int i = 0; i < per_slice; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        groups.push_back(s * GROUPS_PER_SLICE + first + i * step);
      end
    end
  endfunction

  function automatic void random_sizes(ref int sizes[$], input int count, input int low, input int high);
    sizes.delete();
    for (int i = 0; i < count; i++) begin
      sizes.push_back($urandom_range(high, low));
    end
  endfunction

  task automatic check_counters(input string where);
    csr_expect(CSR_RECORDS_ACCEPTED, model.counters.records_accepted, {where, " RECORDS_ACCEPTED"});
    csr_expect(CSR_REFUSED_OPCODE, model.counters.refused_opcode, {where, " REFUSED_OPCODE"});
    csr_expect(CSR_REFUSED_LIFETIME, model.counters.refused_lifetime, {where, " REFUSED_LIFETIME"});
    if (model.counters_exact) begin
      csr_expect(CSR_JOINS_REFUSED, model.counters.joins_refused, {where, " JOINS_REFUSED"});
      csr_expect(CSR_PRUNES_MISSED, model.counters.prunes_missed, {where, " PRUNES_MISSED"});
    end
    csr_expect(CSR_WALKS_COMPLETED, model.counters.walks_completed, {where, " WALKS_COMPLETED"});
  endtask

  task automatic check_free_chunks(input int slice);
    csr_expect(CSR_SLICE_FREE + 12'(4 * slice), model.free_chunks(slice), $sformatf("SLICE_FREE[%0d]", slice));
  endtask

  task automatic measure_walks(input int window, output longint total, output longint per_channel[CHANNELS]);
    longint start_total = walks_done_total;
    longint start_channel[CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      start_channel[c] = walks_done[c];
    end
    wait_cycles(window);
    total = walks_done_total - start_total;
    for (int c = 0; c < CHANNELS; c++) begin
      per_channel[c] = walks_done[c] - start_channel[c];
    end
  endtask

  task automatic stop_requests();
    for (int c = 0; c < CHANNELS; c++) begin
      req_mode[c] = REQ_IDLE;
    end
  endtask

  task automatic drain_walks(input int limit = 40000);
    int waited = 0;
    stop_requests();
    while (waited < limit) begin
      int open = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        open += walks_in_flight[c] + directed[c].size() + (presented[c] != null);
      end
      if (open == 0) begin
        break;
      end
      @(posedge clk);
      waited++;
    end
    check(waited < limit, "walks still open after draining");
  endtask

  task automatic all_ready(input ready_mode_e mode);
    for (int c = 0; c < CHANNELS; c++) begin
      ready_mode[c] = mode;
    end
  endtask

  task automatic random_requests(input int groups[$], input bit [CHANNELS-1:0] channels = '1);
    random_groups = groups;
    for (int c = 0; c < CHANNELS; c++) begin
      req_mode[c] = channels[c] ? REQ_RANDOM : REQ_IDLE;
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---- workload -------------------------------------------------------------

  task automatic run_workload();
    int     groups[$];
    int     sizes[$];
    int     busy_groups[$];
    longint total;
    longint per_channel[CHANNELS];
    int     window = 4000;
    int     rate;

    // Churn with walks running
    spread_groups(groups, 24, 0, 10);
    random_sizes(sizes, groups.size(), 1, 16);
    grow_groups(groups, sizes);
    random_requests(groups, 4'b0001);
    request_percent = 50;
    ready_percent = 80;
    all_ready(READY_RANDOM);
    for (int round = 0; round < 3; round++) begin
      wait_sent();
      foreach (groups[i]) begin
        int members[$];
        model.member_ids(groups[i], members);
        if (members.size() > 0) begin
          send(prune_word(groups[i], members[$urandom_range(members.size() - 1)]));
        end
      end
      random_sizes(sizes, groups.size(), 1, 16);
      grow_groups(groups, sizes);
    end
    wait_sent();
    fence();
    all_ready(READY_HIGH);
    request_percent = 100;

    // Walk rate
    foreach (groups[i]) begin
      int count = model.member_count(groups[i]);
      if (count >= 1 && count <= 16) begin
        busy_groups.push_back(groups[i]);
      end
    end
    random_requests(busy_groups);
    wait_cycles(500);
    measure_walks(window, total, per_channel);
    rate = int'(total * 1000 / window);
    $display("FIGURE walks_per_kcycle %0d", rate);
    check(rate >= 1000, $sformatf("walk rate %0d per 1000 cycles is below 1000", rate));

    drain_walks();
    wait_cycles(50);
    check_counters("workload");
    for (int s = 0; s < SLICES; s++) begin
      check_free_chunks(s);
    end
  endtask

  // ---- latency --------------------------------------------------------------

  task automatic run_latency();
    walk_record result;
    int         groups[$];
    int         sizes[$];
    int         latency_sizes[4] = '{1, 4, 16, 0};

    spread_groups(groups, 4, 1, 1);
    foreach (groups[i]) begin
      sizes.push_back(latency_sizes[i / SLICES]);
    end
    grow_groups(groups, sizes);
    fence();
    wait_cycles(100);

    latency_enable = 1;
    foreach (groups[i]) begin
      for (int c = 0; c < CHANNELS; c++) begin
        walk(groups[i], c, result);
        wait_cycles(8);
      end
    end
    latency_enable = 0;
    $display("FIGURE first_chunk_cycles %0d", latency_max);
    check(latency_max > 0, "no first chunk was measured");
    check(latency_max <= 12, $sformatf("first chunk %0d cycles after acceptance, limit 12", latency_max));
  endtask

  // ---- one_group and same_bank ----------------------------------------------

  // Ceiling of one group in walks per 1,000 cycles: the request input and
  // head table, the busiest list bank, and the credits of the walk contexts.
  function automatic int ceiling_per_kcycle(int group);
    int  chunks = (model.member_count(group) + 3) / 4;
    int  busiest = model.chunks_in_busiest_bank(group);
    real ceiling = 1.0;
    if (1.0 / busiest < ceiling) begin
      ceiling = 1.0 / busiest;
    end
    if (real'(mrl_pkg::WALK_CONTEXTS) / (6 + 2 * chunks) < ceiling) begin
      ceiling = real'(mrl_pkg::WALK_CONTEXTS) / (6 + 2 * chunks);
    end
    return int'(ceiling * 1000.0);
  endfunction

  // Rate of one group of more than four chunks, whose walks queue at the
  // macros so that the contexts bind: mean value analysis of a closed loop of
  // WALK_CONTEXTS walks, each taking the head table once and bank b once for
  // each of its chunks there, and spending the other 5 + k cycles of its
  // credit loop outside the macros.
  function automatic int loop_rate_per_kcycle(int group);
    int  chunks = (model.member_count(group) + 3) / 4;
    real visits[5];
    real queue[5];
    real spent[5];
    real response;
    real rate = 0.0;

    visits = '{1.0, 0.0, 0.0, 0.0, 0.0};
    queue  = '{default: 0.0};
    for (int i = 0; i < chunks; i++) begin
      visits[1 + model.bank_of_chunk(group, i)] += 1.0;
    end
    for (int n = 1; n <= mrl_pkg::WALK_CONTEXTS; n++) begin
      response = real'(5 + chunks);
      foreach (visits[s]) begin
        spent[s]  = visits[s] * (1.0 + queue[s]);
        response += spent[s];
      end
      rate = real'(n) / response;
      foreach (visits[s]) begin
        queue[s] = rate * spent[s];
      end
    end
    return int'(rate * 1000.0);
  endfunction

  // The figure is printed only when it is named. Requests of the four
  // channels meet in one slice, so each lane must take near a quarter of the
  // walks (round robin among lanes at the banks, among channels at the crossbar).
  // The channels can start some cycles apart, so that their walks are not in step.
  task automatic measure_one_group(input int group, input string figure, input int window = 10000,
                                   input int warmup = 1000, input int stagger = 0);
    longint total;
    longint per_channel[CHANNELS];
    int     ceiling = ceiling_per_kcycle(group);
    int     chunks  = (model.member_count(group) + 3) / 4;
    int     derived = ceiling;
    int     rate;
    int     group_list[$];

    if (chunks > 4 && loop_rate_per_kcycle(group) < ceiling) begin
      derived = loop_rate_per_kcycle(group);
    end

    group_list.push_back(group);
    all_ready(READY_HIGH);
    random_groups = group_list;
    for (int c = 0; c < CHANNELS; c++) begin
      req_mode[c] = REQ_RANDOM;
      wait_cycles(stagger);
    end
    wait_cycles(warmup);
    measure_walks(window, total, per_channel);
    rate = int'(total * 1000 / window);
    if (figure != "") begin
      $display("FIGURE %s %0d", figure, rate);
    end
    $display("group %0d: %0d chunks, %0d in the busiest bank, ceiling %0d, derived rate %0d, %0d walks per 1000 cycles (%0d %0d %0d %0d by channel)",
             group, chunks, model.chunks_in_busiest_bank(group), ceiling, derived, rate,
             per_channel[0], per_channel[1], per_channel[2], per_channel[3]);
    check(total * 1000 <= longint'(ceiling) * window + 1000 * mrl_pkg::WALK_CONTEXTS,
          $sformatf("group %0d served at %0d walks per 1000 cycles, above its ceiling of %0d", group, rate, ceiling));
    check(rate * 10 >= derived * 9,
          $sformatf("group %0d served at %0d walks per 1000 cycles, below 90%% of its derived rate of %0d", group, rate, derived));
    for (int c = 0; c < CHANNELS; c++) begin
      check(per_channel[c] * CHANNELS * 10 >= total * 8,
            $sformatf("group %0d: channel %0d took %0d of %0d walks", group, c, per_channel[c], total));
    end
    drain_walks();
  endtask

  // Walks held back by a slow channel, edits and sweeps all meet in slice 1.
  // The head rows set every address bit, some lists are empty, and two
  // members of each list expire during the phase.
  task automatic contend_in_slice();
    int rows[12] = '{8'h0F, 8'h33, 8'h5A, 8'hA5, 8'hCC, 8'hF0, 8'hFE, 8'h81, 8'h42, 8'h24, 8'h18, 8'h7E};
    int groups[$];
    int short_lived[$];
    int epoch;
    int first_epoch;
    longint start;

    foreach (rows[i]) begin
      groups.push_back(GROUPS_PER_SLICE + rows[i]);
      if (i >= 9) begin
        continue;
      end
      for (int m = 0; m < 2; m++) begin
        send(join_word(groups[i], 3000 + 2 * i + m, 2));
        short_lived.push_back(3000 + 2 * i + m);
      end
      grow_group(groups[i], $urandom_range(16, 3));
    end
    fence(8'h02);

    set_tick_period(TICK_PERIOD_MIN);
    read_epoch(1, first_epoch);
    ready_percent = 40;
    all_ready(READY_RANDOM);
    random_requests(groups);
    edit_stream_on = 1;
    fork
      edit_stream(groups);
    join_none
    start = cycle;
    epoch = first_epoch;
    while (epoch < first_epoch + 4 && cycle - start < 30000) begin
      wait_cycles(1000);
      read_epoch(1, epoch);
    end
    check(epoch >= first_epoch + 4, $sformatf("slice 1 took only %0d ticks under contention", epoch - first_epoch));
    edit_stream_on = 0;
    set_tick_period(TICK_PERIOD_RESET);
    all_ready(READY_HIGH);
    drain_walks();
    wait_sent();

    // Members joined before the first tick with lifetime 2 are gone by now
    foreach (groups[i]) begin
      walk_record result;
      walk(groups[i], 0, result);
      foreach (short_lived[m]) begin
        if (!stream_joined.exists(stream_key(groups[i], short_lived[m]))) begin
          check(!holds(result.ids, short_lived[m]),
                $sformatf("member %0d of group %0d outlived its lifetime under contention", short_lived[m], groups[i]));
        end
      end
    end
    void'(model.settle_expired(cycle));
    foreach (groups[i]) begin
      settle_group(groups[i]);
    end
  endtask

  // The groups of three and eight chunks stand in slice 3, so that slice 1
  // holds only the two smaller groups when the contention phase starts.
  task automatic run_one_group();
    int sizes[2] = '{4, 16};
    int three    = 3 * GROUPS_PER_SLICE + 16;
    int eight    = 3 * GROUPS_PER_SLICE + 32;
    foreach (sizes[i]) begin
      grow_group(GROUPS_PER_SLICE + 16 * i, sizes[i]);
    end
    grow_group(three, 12);
    grow_group(eight, 32);
    fence();
    foreach (sizes[i]) begin
      measure_one_group(GROUPS_PER_SLICE + 16 * i, $sformatf("one_group_%0d_chunks_walks_per_kcycle", (sizes[i] + 3) / 4));
    end

    // Three banks, channels started apart
    check(model.chunks_in_busiest_bank(three) == 1, "the group of three chunks has two of them in one bank");
    for (int apart = 2; apart <= 4; apart++) begin
      measure_one_group(three, $sformatf("one_group_3_chunks_%0d_apart_walks_per_kcycle", apart), 2000, 300, apart);
    end

    // Two chunks in every bank
    check(model.chunks_in_busiest_bank(eight) == 2, "the group of eight chunks does not hold two chunks in every bank");
    measure_one_group(eight, "one_group_8_chunks_walks_per_kcycle", 3000, 500);
    contend_in_slice();
  endtask

  // Bank 0 of slice 2 is emptied by lists that run 0, 3, 2, 1 and then 0
  // again. Every such list starts in bank 0 because the lists built before
  // it leave the banks level, and one group started in bank 1 just after the
  // first list leaves bank 1 one chunk behind. That group's second chunk
  // then wants bank 0, finds it empty and falls back to bank 1.
  task automatic run_same_bank();
    int lists[$];
    int target = 2 * GROUPS_PER_SLICE + 200;

    for (int i = 0; i < 128; i++) begin
      lists.push_back(2 * GROUPS_PER_SLICE + i);
    end
    grow_group(lists[0], 1);
    grow_group(target, 1);
    foreach (lists[i]) begin
      grow_group(lists[i], 13);
    end
    foreach (lists[i]) begin
      grow_group(lists[i], 17);
    end
    grow_group(target, 5);
    wait_sent();
    settle_group(target);
    wait_cycles(300);
    check_free_chunks(2);
    check(model.chunks_in_busiest_bank(target) == 2 && model.member_count(target) == 5,
          "same_bank construction did not place both chunks of the group in one bank");
    measure_one_group(target, "same_bank_walks_per_kcycle");
    sweep_under_load(target);
    fullest_bank(target);
  endtask

  // Walks of the group keep its banks and the head table busy in every cycle
  // while the slice sweeps. A step waits at most 19 cycles on a macro that
  // walks load and takes 3 on the others, so a tick period above that bound
  // lets the sweep end before the next tick, which must then be taken.
  task automatic sweep_under_load(input int group);
    int          slice = slice_of(group);
    bit          loaded[4];
    int          bound = 19 * GROUPS_PER_SLICE;
    int          period;
    int          epoch_before;
    int          epoch_after;
    logic [31:0] skipped_before;
    logic [31:0] skipped_after;
    int          group_list[$];

    note("sweep under load");
    for (int i = 0; i < (model.member_count(group) + 3) / 4; i++) begin
      loaded[model.bank_of_chunk(group, i)] = 1;
    end
    for (int g = slice * GROUPS_PER_SLICE; g < (slice + 1) * GROUPS_PER_SLICE; g++) begin
      for (int i = 0; i < (model.member_count(g) + 3) / 4; i++) begin
        bound += loaded[model.bank_of_chunk(g, i)] ? 19 : 3;
      end
    end
    period = bound + 200;

    group_list.push_back(group);
    random_groups = group_list;
    for (int c = 0; c < CHANNELS; c++) begin
      req_mode[c] = REQ_RANDOM;
    end
    wait_cycles(500);

    // One tick at once, the next one period later
    csr_get(CSR_TICKS_SKIPPED, skipped_before);
    read_epoch(slice, epoch_before);
    set_tick_period(period);
    wait_cycles(period + period / 2);
    read_epoch(slice, epoch_after);
    csr_get(CSR_TICKS_SKIPPED, skipped_after);
    $display("slice %0d swept under load with a period of %0d cycles: epoch %0d to %0d, %0d ticks skipped",
             slice, period, epoch_before, epoch_after, skipped_after - skipped_before);
    check(skipped_after == skipped_before,
          $sformatf("%0d ticks skipped while walks loaded slice %0d, with a period of %0d cycles above its sweep",
                    skipped_after - skipped_before, slice, period));
    check(epoch_after == epoch_before + 2,
          $sformatf("slice %0d went from epoch %0d to %0d in one and a half tick periods", slice, epoch_before, epoch_after));
    set_tick_period(TICK_PERIOD_RESET);
    drain_walks();
  endtask

  // With bank 0 still empty, the target's chunks go back to bank 1 and two
  // single members move one chunk of bank 2 elsewhere, which leaves 128 free
  // chunks in bank 1 and bank 3 and 127 in bank 2. A new list must then start
  // in bank 1, the lowest of the fullest, so that its second chunk wants bank
  // 0, falls back to bank 1 and halves the group's ceiling again.
  task automatic fullest_bank(input int target);
    int late   = 2 * GROUPS_PER_SLICE + 201;
    int spare  = 2 * GROUPS_PER_SLICE + 202;
    int fresh  = 2 * GROUPS_PER_SLICE + 203;
    int members[$];

    note("fullest bank");
    model.member_ids(target, members);
    foreach (members[i]) begin
      send(prune_word(target, members[i]));
    end
    send(join_word(late, 1, 127));
    send(join_word(spare, 2, 127));
    send(prune_word(late, 1));
    for (int i = 0; i < 5; i++) begin
      send(join_word(fresh, 10 + i, 127));
    end
    wait_sent();
    settle_group(fresh);
    check(model.bank_of_chunk(fresh, 1) == 1 && model.chunks_in_busiest_bank(fresh) == 2,
          "a new list after the fallback did not start in the lowest of the fullest banks");
    measure_one_group(fresh, "", 2000, 300);
  endtask

  // ---- edits ----------------------------------------------------------------

  function automatic int member_at(int group, int index);
    int members[$];
    model.member_ids(group, members);
    return members[index];
  endfunction

  task automatic prune_at(input int group, input int index);
    send(prune_word(group, member_at(group, index)));
    wait_sent();
    settle_group(group);
  endtask

  task automatic run_edits();
    int      compact = GROUPS_PER_SLICE + 3;
    int      capped  = GROUPS_PER_SLICE + 4;
    int      second  = GROUPS_PER_SLICE + 5;
    int      short_lived[$];
    int      fill[$];
    int      remaining;
    int      epoch;
    int      members[$];
    int      deep;
    longint  start;
    walk_record result;

    // Compaction, one edit at a time
    grow_group(compact, 16);
    fence(8'h02);
    prune_at(compact, 0);
    prune_at(compact, 14);
    prune_at(compact, 6);
    grow_group(compact, 15);
    wait_sent();
    settle_group(compact);
    prune_at(compact, 9);
    prune_at(compact, 2);
    prune_at(compact, 1);
    prune_at(compact, 0);
    check(model.member_count(compact) == 11, "compaction sequence left an unexpected size");
    send(prune_word(compact, 4095));
    fence(8'h02);

    // List cap: the first eight members end up in the last chunks
    note("list cap");
    for (int i = 0; i < 256; i++) begin
      int member = 100 + 13 * i;
      send(join_word(capped, member, (i < 8) ? 2 : 127));
      if (i < 8) begin
        short_lived.push_back(member);
      end
    end
    for (int i = 0; i < 64; i++) begin
      int member = 50 + 7 * i;
      send(join_word(second, member, (i < 4) ? 2 : 127));
      if (i < 4) begin
        short_lived.push_back(member);
      end
    end
    wait_sent();
    settle_group(capped);
    settle_group(second);
    send(join_word(capped, 4001, 127));
    fence(8'h02);
    check(model.counters.joins_refused == 1, "257th member was not predicted as refused");
    check_counters("list cap");

    // Reserve: fill the slice to 64 free chunks, with walks running
    note("reserve");
    // Lists of three and four chunks use every free group, which takes the
    // fewest joins for the chunks needed.
    remaining = model.free_chunks(1) - 64;
    begin
      int groups_left = GROUPS_PER_SLICE - 1 - 6;
      for (int g = GROUPS_PER_SLICE + 6; remaining > 0; g++) begin
        int chunks = (remaining > 3 * groups_left) ? 4 : (remaining >= 3 ? 3 : remaining);
        grow_group(g, 4 * chunks - 3);
        fill.push_back(g);
        remaining -= chunks;
        groups_left--;
      end
    end
    begin
      int walked[$] = fill;
      walked.push_back(capped);
      walked.push_back(second);
      request_percent = 20;
      random_requests(walked, 4'b1000);
    end
    wait_sent();
    settle_group(fill[fill.size() - 1]);
    drain_walks();
    request_percent = 100;
    wait_cycles(400);
    check(model.free_chunks(1) == 64, $sformatf("fill left %0d free chunks in the model", model.free_chunks(1)));
    check_free_chunks(1);

    // A join that needs a chunk is refused, a refresh is not
    send(join_word(compact, 4002, 127));
    send(join_word(capped, member_at(capped, 17), 127));
    send(prune_word(compact, member_at(compact, 3)));
    wait_sent();
    settle_group(compact);
    check(model.counters.joins_refused == 2, "join at the reserve was not predicted as refused");
    check_counters("reserve");

    // Prune deep in the longest list from the reserve
    note("prune deep in the longest list from the reserve");
    model.member_ids(capped, members);
    deep = -1;
    for (int i = members.size() - 12; i >= 0; i--) begin
      if (!holds(short_lived, members[i])) begin
        deep = members[i];
        break;
      end
    end
    send(prune_word(capped, deep));
    wait_sent();
    settle_group(capped);
    wait_cycles(400);
    check_free_chunks(1);

    // Age out the short-lived members deep in both long lists
    note("age out the short-lived members deep in both long lists");
    set_tick_period(TICK_PERIOD_MIN);
    start = cycle;
    epoch = 0;
    while (epoch < 4 && cycle - start < 60000) begin
      wait_cycles(500);
      read_epoch(1, epoch);
    end
    check(epoch >= 4, $sformatf("slice 1 reached only epoch %0d", epoch));
    walk(capped, 0, result);
    foreach (short_lived[i]) begin
      check(!holds(result.ids, short_lived[i]) || i >= 8,
            $sformatf("member %0d of group %0d outlived its lifetime", short_lived[i], capped));
    end
    check(result.ids.size() == 255 - 8, $sformatf("group %0d holds %0d members after aging", capped, result.ids.size()));
    walk(second, 0, result);
    check(result.ids.size() == 60, $sformatf("group %0d holds %0d members after aging", second, result.ids.size()));
    for (int i = 8; i < short_lived.size(); i++) begin
      check(!holds(result.ids, short_lived[i]), $sformatf("member %0d of group %0d outlived its lifetime", short_lived[i], second));
    end
    check(model.settle_expired(cycle) == 12, "walks did not show all twelve expiry prunes");
    wait_cycles(400);
    check_free_chunks(1);
    csr_expect(CSR_EXPIRY_PRUNES, model.counters.expiry_prunes, "EXPIRY_PRUNES");

    // With chunks back from the expiry prunes a join fits again
    send(join_word(compact, 4003, 127));
    wait_sent();
    settle_group(compact);
    check(model.is_member(compact, 4003), "join after the expiry prunes was not predicted as applied");
    check_counters("after aging");
  endtask

  // ---- aging ----------------------------------------------------------------

  task automatic run_aging();
    int         big    = 2 * GROUPS_PER_SLICE + 10;
    int         other  = 2 * GROUPS_PER_SLICE + 11;
    int         life   = 3 * GROUPS_PER_SLICE + 10;
    int         late   = 4 * GROUPS_PER_SLICE + 10;
    int         race   = 5 * GROUPS_PER_SLICE + 10;
    int         race_epoch;
    bit         race_sent = 0;
    bit         race_done = 0;
    logic [31:0] expiry_count;
    int         lifetimes[int];
    int         late_low;
    int         late_high;
    bit         late_joined = 0;
    bit         other_joined = 0;
    bit         seen_present[int];
    bit         seen_absent[int];
    int         epoch_before[3];
    int         epoch_after[3];
    longint     start;
    logic [31:0] skipped;
    walk_record big_walk;
    walk_record life_walk;
    walk_record late_walk;

    // Joins at epoch 0, epoch_before the first tick
    send(join_word(life, 100, 0));
    lifetimes[101] = 1;
    lifetimes[102] = 127;
    lifetimes[103] = 127;
    lifetimes[104] = 127;
    lifetimes[105] = 2;
    send(join_word(life, 101, 1));
    send(join_word(life, 102, 127));
    send(join_word(life, 103, 128));
    send(join_word(life, 104, 255));
    send(join_word(life, 105, 2));
    grow_group(big, 160, 1);
    grow_group(race, 100, 1);
    fence(8'h3C);

    // The fence markers would expire at epoch 128 in the middle of the last checks.
    for (int s = 2; s <= 5; s++) begin
      send(prune_word(s * GROUPS_PER_SLICE + GROUPS_PER_SLICE - 1, 4000 + fence_member[s]));
      fence_member[s] = -1;
    end
    check(!model.is_member(life, 100), "join with lifetime 0 was not predicted as refused");
    csr_expect(CSR_REFUSED_LIFETIME, 1, "REFUSED_LIFETIME");
    walk(big, 0, big_walk);
    check(big_walk.ids.size() == 160, $sformatf("group %0d holds %0d members epoch_before aging", big, big_walk.ids.size()));

    // Epochs are read epoch_before and epoch_after each walk, so its head read lies between them
    set_tick_period(TICK_PERIOD_MIN);
    start = cycle;
    epoch_after[0] = 0;
    epoch_after[1] = 0;
    epoch_after[2] = 0;
    race_epoch = 0;
    while ((epoch_after[1] < 130 || !race_done || !seen_absent.exists(200) || !seen_absent.exists(201))
           && cycle - start < 400000) begin
      for (int s = 0; s < 3; s++) begin
        read_epoch(s + 2, epoch_before[s]);
      end

      // Refreshes that meet the expiry prunes of their own members
      read_epoch(5, race_epoch);
      if (!race_sent && race_epoch >= 2) begin
        int members[$];
        model.member_ids(race, members);
        foreach (members[i]) begin
          send(join_word(race, members[i], 127));
        end
        race_sent = 1;
      end else if (race_sent && !race_done && race_epoch >= 4) begin
        int members[$];
        wait_sent();
        settle_group(race, 3);
        model.member_ids(race, members);
        check(members.size() == 100, $sformatf("group %0d holds %0d members after refreshes met expiry prunes", race, members.size()));
        foreach (members[i]) begin
          send(prune_word(race, members[i]));
        end
        race_done = 1;
      end

      fork
        walk(big, 0, big_walk);
        walk(life, 1, life_walk);
        walk(late, 2, late_walk);
      join
      for (int s = 0; s < 3; s++) begin
        read_epoch(s + 2, epoch_after[s]);
      end

      // One large group expiring at one tick
      if (epoch_after[0] <= 1) begin
        check(big_walk.ids.size() == 160, $sformatf("group %0d lost members at epoch %0d", big, epoch_after[0]));
        seen_present[0] = 1;
      end
      if (epoch_before[0] >= 3) begin
        check(big_walk.ids.size() == 0, $sformatf("group %0d holds %0d members at epoch %0d", big, big_walk.ids.size(), epoch_before[0]));
        seen_absent[0] = 1;
        if (!other_joined) begin
          send(join_word(other, 7, 127));
          wait_sent();
          settle_group(other, 3);
          other_joined = 1;
        end
      end

      // Lifetimes 1, 2 and 127, the last also from 128 and 255
      foreach (lifetimes[member]) begin
        if (epoch_after[1] <= lifetimes[member]) begin
          check(holds(life_walk.ids, member), $sformatf("member %0d (lifetime %0d) gone at epoch %0d", member, lifetimes[member], epoch_after[1]));
          seen_present[member] = 1;
        end
        if (epoch_before[1] >= lifetimes[member] + 2) begin
          check(!holds(life_walk.ids, member), $sformatf("member %0d (lifetime %0d) present at epoch %0d", member, lifetimes[member], epoch_before[1]));
          seen_absent[member] = 1;
        end
      end

      // Joins at a later epoch last at least their lifetime
      if (!late_joined && epoch_before[2] >= 10 && race_done) begin
        late_low = epoch_before[2];
        send(join_word(late, 200, 3));
        send(join_word(late, 201, 6));
        wait_sent();
        settle_group(late, 2);
        read_epoch(4, late_high);
        late_joined = 1;
      end else if (late_joined) begin
        if (epoch_after[2] <= late_low + 3) begin
          check(holds(late_walk.ids, 200), $sformatf("member 200 (lifetime 3, joined at epoch %0d) gone at epoch %0d", late_low, epoch_after[2]));
          seen_present[200] = 1;
        end
        if (epoch_before[2] >= late_high + 5) begin
          check(!holds(late_walk.ids, 200), $sformatf("member 200 (lifetime 3) present at epoch %0d", epoch_before[2]));
          seen_absent[200] = 1;
        end
        if (epoch_after[2] <= late_low + 6) begin
          check(holds(late_walk.ids, 201), $sformatf("member 201 (lifetime 6, joined at epoch %0d) gone at epoch %0d", late_low, epoch_after[2]));
          seen_present[201] = 1;
        end
        if (epoch_before[2] >= late_high + 8) begin
          check(!holds(late_walk.ids, 201), $sformatf("member 201 (lifetime 6) present at epoch %0d", epoch_before[2]));
          seen_absent[201] = 1;
        end
      end
      wait_cycles(400);
    end

    // A slice with one chunk to sweep takes every tick
    begin
      int idle_epoch;
      longint ticks = (cycle - start) / TICK_PERIOD_MIN;
      read_epoch(0, idle_epoch);
      $display("slice 0 took %0d ticks of about %0d", idle_epoch, ticks);
      check(idle_epoch + 2 >= ticks, $sformatf("idle slice 0 reached epoch %0d after about %0d ticks", idle_epoch, ticks));
    end

    foreach (lifetimes[member]) begin
      check(seen_present[member] && seen_absent[member], $sformatf("member %0d was not seen both live and expired", member));
    end
    check(seen_present[0] && seen_absent[0], "the large group was not seen both live and expired");
    check(seen_present[200] && seen_absent[200] && seen_present[201] && seen_absent[201],
          "the late members were not seen both live and expired");
    check(model.settle_expired(cycle) == 167, "walks did not show every expiry prune");
    check(race_done, "the refreshes never met the expiry prunes");
    wait_cycles(100);

    // Members of the race group pruned before their refresh count as expiry
    // prunes too, and no walk saw them gone.
    csr_get(CSR_EXPIRY_PRUNES, expiry_count);
    $display("%0d of 100 refreshed members were pruned before their refresh", expiry_count - model.counters.expiry_prunes);
    check(expiry_count >= model.counters.expiry_prunes && expiry_count <= model.counters.expiry_prunes + 100,
          $sformatf("EXPIRY_PRUNES read %0d, expected %0d plus at most 100", expiry_count, model.counters.expiry_prunes));
    csr_get(CSR_TICKS_SKIPPED, skipped);
    $display("slices 2 to 4 reached epochs %0d %0d %0d, %0d ticks skipped", epoch_after[0], epoch_after[1], epoch_after[2], skipped);
  endtask

  // ---- held_channel and two_held --------------------------------------------

  bit edit_stream_on;

  // The stream can join a short-lived ID of one group to another group, and
  // the lifetime checks leave such pairs out.
  bit stream_joined[int];

  function automatic int stream_key(int group, int member);
    return group * 4096 + member;
  endfunction

  task automatic edit_stream(input int groups[$]);
    while (edit_stream_on) begin
      int group = groups[$urandom_range(groups.size() - 1)];
      int members[$];
      model.member_ids(group, members);
      if (members.size() > 1) begin
        send(prune_word(group, members[$urandom_range(members.size() - 1)]));
      end
      if (members.size() < 16) begin
        int member = $urandom_range(3999);
        stream_joined[stream_key(group, member)] = 1;
        send(join_word(group, member, 127));
      end
      wait_cycles(40);
    end
  endtask

  // A held channel parks its walks. The other channels must keep their rate
  // (one held) or still be served (two held), and every record sent while
  // the channels were held must be applied once they are released.
  task automatic run_held(input bit [CHANNELS-1:0] held, input int percent);
    int     groups[$];
    int     sizes[$];
    longint total;
    longint during[CHANNELS];
    longint baseline[CHANNELS];
    int     window = 3000;

    spread_groups(groups, 8, 20, 1);
    random_sizes(sizes, groups.size(), 1, 16);
    grow_groups(groups, sizes);
    fence();
    all_ready(READY_HIGH);
    random_requests(groups);
    edit_stream_on = 1;
    fork
      edit_stream(groups);
    join_none
    wait_cycles(500);
    measure_walks(window, total, baseline);

    for (int c = 0; c < CHANNELS; c++) begin
      if (held[c]) begin
        ready_mode[c] = READY_LOW;
      end
    end
    wait_cycles(500);
    measure_walks(window, total, during);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!held[c]) begin
        $display("channel %0d: %0d walks in %0d cycles before the hold, %0d during it", c, baseline[c], window, during[c]);
        check(during[c] * 100 >= baseline[c] * percent,
              $sformatf("channel %0d fell from %0d to %0d walks while %b was held", c, baseline[c], during[c], held));
      end else begin
        check(during[c] == 0, $sformatf("held channel %0d completed %0d walks", c, during[c]));
      end
    end
    wait_cycles(1000);

    edit_stream_on = 0;
    wait_cycles(50);
    all_ready(READY_HIGH);
    drain_walks();
    wait_sent();
    fence();
    foreach (groups[i]) begin
      settle_group(groups[i]);
    end
    wait_cycles(400);
    check_counters("after release");
    for (int s = 0; s < SLICES; s++) begin
      check_free_chunks(s);
    end
  endtask

  // ---- csr ------------------------------------------------------------------

  task automatic expect_response(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input logic [1:0] expected, input string name);
    logic [1:0] response;
    csr_write(address, data, response, strobe);
    check(response == expected, $sformatf("%s: response %0d, expected %0d", name, response, expected));
  endtask

  task automatic wait_inject_idle(input int limit = 4000);
    logic [31:0] status;
    longint      start = cycle;
    do begin
      csr_get(CSR_STATUS, status);
    end while (status[STATUS_INJECT_BUSY] && cycle - start < limit);
    check(!status[STATUS_INJECT_BUSY], "inject_busy stayed high");
  endtask

  task automatic inject(input logic [39:0] word, input string name);
    load_injection(word);
    csr_set(CSR_INJECT_CTRL, 1, {name, " INJECT_CTRL"});
    void'(model.record_accepted(word, cycle));
    wait_inject_idle();
  endtask

  task automatic run_csr();
    logic [31:0] data;
    logic [1:0]  response;
    int          stream = 5 * GROUPS_PER_SLICE + 40;
    int          side   = 5 * GROUPS_PER_SLICE + 41;
    int          slow   = 6 * GROUPS_PER_SLICE + 50;
    logic [11:0] unmapped[6] = '{12'h018, 12'h01C, 12'h080, 12'h0FC, 12'h400, 12'hFFC};
    logic [1:0]  read_response;

    csr_ready_delay = 2;

    // Identification and reset values
    csr_expect(CSR_ID, ID_VALUE, "ID");
    csr_expect(CSR_ID | 12'h003, ID_VALUE, "ID with address bits [1:0] set");
    csr_expect(CSR_TICK_PERIOD, TICK_PERIOD_RESET, "TICK_PERIOD");
    csr_expect(CSR_STATUS, 32'h1, "STATUS");
    csr_expect(CSR_INJECT_LO, 0, "INJECT_LO");
    csr_expect(CSR_INJECT_HI, 0, "INJECT_HI");
    csr_expect(CSR_INJECT_CTRL, 0, "INJECT_CTRL");
    for (int s = 0; s < SLICES; s++) begin
      csr_expect(CSR_SLICE_FREE + 12'(4 * s), 1024, $sformatf("SLICE_FREE[%0d]", s));
      csr_expect(CSR_SLICE_EPOCH + 12'(4 * s), 0, $sformatf("SLICE_EPOCH[%0d]", s));
    end
    for (logic [11:0] address = CSR_RECORDS_ACCEPTED; address <= CSR_TICKS_SKIPPED; address += 4) begin
      csr_expect(address, 0, $sformatf("counter 0x%03h", address));
    end

    // Read-only and unmapped addresses
    expect_response(CSR_ID, 32'h1234_5678, 4'hF, RESP_SLVERR, "write to ID");
    csr_expect(CSR_ID, ID_VALUE, "ID after write");
    expect_response(CSR_WALKS_COMPLETED, 32'h55, 4'hF, RESP_SLVERR, "write to WALKS_COMPLETED");
    expect_response(CSR_SLICE_FREE + 12'h8, 32'h55, 4'hF, RESP_SLVERR, "write to SLICE_FREE[2]");
    expect_response(CSR_SLICE_EPOCH + 12'h1C, 32'h55, 4'hF, RESP_SLVERR, "write to SLICE_EPOCH[7]");
    csr_expect(CSR_SLICE_FREE + 12'h8, 1024, "SLICE_FREE[2] after write");
    foreach (unmapped[i]) begin
      logic [11:0] address = unmapped[i];
      csr_read(address, data, response);
      check(response == RESP_SLVERR && data == 0, $sformatf("read of unmapped 0x%03h: 0x%08h response %0d", address, data, response));
      expect_response(address, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, $sformatf("write to unmapped 0x%03h", address));
    end

    // TICK_PERIOD bounds and strobes
    csr_set(CSR_TICK_PERIOD, 5000, "TICK_PERIOD");
    csr_expect(CSR_TICK_PERIOD, 5000, "TICK_PERIOD");
    csr_set(CSR_TICK_PERIOD, 100, "TICK_PERIOD");
    csr_expect(CSR_TICK_PERIOD, 1024, "TICK_PERIOD below 1024");
    csr_set(CSR_TICK_PERIOD, 32'h0001_2000, "TICK_PERIOD");
    expect_response(CSR_TICK_PERIOD, 32'hAABB_CCEF, 4'b0001, RESP_OKAY, "TICK_PERIOD byte 0");
    csr_expect(CSR_TICK_PERIOD, 32'h0001_20EF, "TICK_PERIOD after byte 0");
    expect_response(CSR_TICK_PERIOD, 32'hAABB_CCEF, 4'b0000, RESP_OKAY, "TICK_PERIOD no strobe");
    csr_expect(CSR_TICK_PERIOD, 32'h0001_20EF, "TICK_PERIOD after empty strobe");
    expect_response(CSR_TICK_PERIOD, 32'h0000_0000, 4'b0110, RESP_OKAY, "TICK_PERIOD bytes 1 and 2");
    csr_expect(CSR_TICK_PERIOD, 1024, "TICK_PERIOD merged below 1024");
    expect_response(CSR_TICK_PERIOD, 32'h0C00_0000, 4'b1000, RESP_OKAY, "TICK_PERIOD byte 3");
    csr_expect(CSR_TICK_PERIOD, 32'h0C00_0400, "TICK_PERIOD after byte 3");

    // Address and data in either order
    csr_write_apart(CSR_TICK_PERIOD, 40000, 3, response);
    check(response == RESP_OKAY, $sformatf("write with the address first: response %0d", response));
    csr_expect(CSR_TICK_PERIOD, 40000, "TICK_PERIOD written address first");
    csr_write_apart(CSR_TICK_PERIOD, 50000, -3, response);
    check(response == RESP_OKAY, $sformatf("write with the data first: response %0d", response));
    csr_expect(CSR_TICK_PERIOD, 50000, "TICK_PERIOD written data first");
    csr_write_apart(CSR_ID, 50000, -2, response);
    check(response == RESP_SLVERR, $sformatf("write to ID with the data first: response %0d", response));

    // Epochs advance together in idle slices
    csr_set(CSR_TICK_PERIOD, 2048, "TICK_PERIOD");
    wait_cycles(5000);
    csr_set(CSR_TICK_PERIOD, TICK_PERIOD_RESET, "TICK_PERIOD");
    begin
      int first_epoch;
      read_epoch(0, first_epoch);
      check(first_epoch >= 1, "no tick reached slice 0 at TICK_PERIOD 2048");
      for (int s = 1; s < SLICES; s++) begin
        csr_expect(CSR_SLICE_EPOCH + 12'(4 * s), first_epoch, $sformatf("SLICE_EPOCH[%0d]", s));
      end
    end

    // Write and read of one register in the same cycle
    csr_set(CSR_TICK_PERIOD, 60000, "TICK_PERIOD");
    fork
      csr_write(CSR_TICK_PERIOD, 70000, response);
      csr_read(CSR_TICK_PERIOD, data, read_response);
    join
    check(data == 60000, $sformatf("read in the cycle of a write returned %0d, expected the old 60000", data));
    csr_expect(CSR_TICK_PERIOD, 70000, "TICK_PERIOD after the same-cycle write");
    set_tick_period(TICK_PERIOD_RESET);

    // INJECT registers, reserved bits and strobes
    csr_set(CSR_INJECT_LO, 32'hFFFF_FFFF, "INJECT_LO");
    csr_set(CSR_INJECT_HI, 32'hFFFF_FFFF, "INJECT_HI");
    csr_expect(CSR_INJECT_LO, 32'hFFFF_FFFF, "INJECT_LO");
    csr_expect(CSR_INJECT_HI, 32'h0000_00FF, "INJECT_HI reserved bits");
    expect_response(CSR_INJECT_LO, 32'h1234_5678, 4'b0101, RESP_OKAY, "INJECT_LO bytes 0 and 2");
    csr_expect(CSR_INJECT_LO, 32'hFF34_FF78, "INJECT_LO after strobes");

    // STATUS writes touch only bit 3
    expect_response(CSR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "write to STATUS");
    csr_expect(CSR_STATUS, 32'h1, "STATUS after write");

    // Injection of joins, refusals and a prune
    inject(join_word(side, 55, 10), "join");
    inject(record_word(side, 56, 10, 3), "opcode 3");
    inject(record_word(side, 57, 0, OPCODE_JOIN), "lifetime 0");
    inject(prune_word(side, 999), "missed prune");
    settle_group(side);
    check(model.is_member(side, 55), "injected join was not predicted as applied");
    load_injection(join_word(side, 58, 10));
    expect_response(CSR_INJECT_CTRL, 0, 4'hF, RESP_OKAY, "INJECT_CTRL with bit 0 clear");
    expect_response(CSR_INJECT_CTRL, 1, 4'b1110, RESP_OKAY, "INJECT_CTRL with strobe 0 low");
    wait_cycles(100);
    check_counters("injection");

    // An injected record goes ahead of a saturated parser stream
    for (int i = 0; i < 40; i++) begin
      send(join_word(stream, 200 + i, 127));
    end
    wait_cycles(10);
    inject(join_word(side, 60, 127), "injection in a parser stream");
    wait_sent();
    settle_group(stream);
    settle_group(side);
    check_counters("parser stream");

    // Refusals from the parser, and a prune of an empty list
    send(prune_word(5 * GROUPS_PER_SLICE + 42, 900));
    send(record_word(stream, 900, 10, 2));
    send(record_word(stream, 901, 0, OPCODE_JOIN));
    send(record_word(stream, 902, 200, OPCODE_JOIN));
    wait_sent();
    settle_group(stream);
    check_counters("parser refusals");

    // Injection while the intake is stalled
    stall_intake(slow);
    load_injection(join_word(side, 61, 127));
    csr_set(CSR_INJECT_CTRL, 1, "INJECT_CTRL while stalled");
    void'(model.record_accepted(join_word(side, 61, 127), cycle));
    csr_read(CSR_STATUS, data, response);
    check(data[STATUS_INJECT_BUSY], "the intake took an injection while it was stalled");
    expect_response(CSR_INJECT_CTRL, 1, 4'hF, RESP_SLVERR, "INJECT_CTRL while busy");
    expect_response(CSR_INJECT_LO, 32'h0, 4'hF, RESP_SLVERR, "INJECT_LO while busy");
    expect_response(CSR_INJECT_HI, 32'h0, 4'hF, RESP_SLVERR, "INJECT_HI while busy");
    begin
      logic [39:0] waiting = join_word(side, 61, 127);
      csr_expect(CSR_INJECT_LO, waiting[31:0], "INJECT_LO kept while busy");
    end
    wait_cycles(500);
    csr_read(CSR_STATUS, data, response);
    check(data[STATUS_INJECT_BUSY], "the injection passed the stalled intake");
    release_intake();
    wait_inject_idle(20000);
    wait_sent();
    settle_group(slow);
    settle_group(side);
    wait_cycles(100);
    check_counters("stalled intake");
    for (int s = 0; s < SLICES; s++) begin
      check_free_chunks(s);
    end
    csr_expect(CSR_TICKS_SKIPPED, 0, "TICKS_SKIPPED");
    csr_expect(CSR_EXPIRY_PRUNES, 0, "EXPIRY_PRUNES");
    csr_ready_delay = 0;
  endtask

  // ---- resets ---------------------------------------------------------------

  // Both pins change on a falling edge of clk. Eight clk cycles hold a pin
  // across eight clk and four reg_clk rising edges.
  task automatic pulse_resets(input bit core, input bit registers, input int core_cycles = CORE_RESET_MIN,
                              input int reg_cycles = 2 * REG_RESET_MIN);
    int longest = (core && core_cycles > reg_cycles) || !registers ? core_cycles : reg_cycles;
    @(negedge clk);
    if (core) begin
      rst_n = 1'b0;
    end
    if (registers) begin
      reg_rst_n = 1'b0;
    end
    for (int i = 1; i <= longest; i++) begin
      @(negedge clk);
      if (core && i == core_cycles) begin
        rst_n = 1'b1;
      end
      if (registers && i == reg_cycles) begin
        reg_rst_n = 1'b1;
      end
    end
  endtask

  task automatic reset_core_in_traffic(input string name, input bit registers, input int release_gap);
    int marker_group = 7 * GROUPS_PER_SLICE + 90;
    edit_stream_on = 0;
    wait_sent();
    fork
      begin
        if (release_gap >= 0) begin
          pulse_resets(1, registers, CORE_RESET_MIN, 2 * REG_RESET_MIN + release_gap);
        end else begin
          pulse_resets(1, registers, CORE_RESET_MIN - release_gap, 2 * REG_RESET_MIN);
        end
      end
      begin
        wait_cycles(CORE_RESET_DEPTH + 2);
        send(join_word(marker_group, 42, 127));
      end
    join
    wait_ready();
    wait_sent();
    check(records_sent > 0 && last_record_cycle > core_release_edge, {name, ": record offered through the reset was not taken after it"});
    drain_walks();
    check_lists_empty_but(marker_group, name);
  endtask

  task automatic check_lists_empty_but(input int marker_group, input string name);
    settle_group(marker_group);
    check(model.member_count(marker_group) == 1, {name, ": the marker join was not applied exactly once"});
    check_lists_empty_except(marker_group);
  endtask

  task automatic check_lists_empty_except(input int marker_group);
    walk_record results[$];
    for (int g = 0; g < GROUPS; g++) begin
      if (g != marker_group) begin
        walk_record result = new(g % CHANNELS, -1, g);
        directed[g % CHANNELS].push_back(result);
        results.push_back(result);
      end
    end
    foreach (results[i]) begin
      while (!results[i].done && cycle < watchdog_cycles) begin
        @(posedge clk);
      end
      check(results[i].ok && results[i].ids.size() == 0,
            $sformatf("group %0d returned %0d members after a core reset", results[i].group, results[i].ids.size()));
    end
  endtask

  task automatic check_register_defaults(input string name);
    csr_expect(CSR_TICK_PERIOD, TICK_PERIOD_RESET, {name, " TICK_PERIOD"});
    csr_expect(CSR_INJECT_LO, 0, {name, " INJECT_LO"});
    csr_expect(CSR_INJECT_HI, 0, {name, " INJECT_HI"});
  endtask

  // Reads ID from the first cycle after reg_rst_n rises.
  task automatic first_register_access(input string name);
    logic [31:0] data;
    logic [1:0]  response;
    longint      release_reg = reg_cycle;
    csr_read(CSR_ID, data, response, 50);
    check(response == RESP_OKAY && data == ID_VALUE,
          $sformatf("%s: first read after the register reset gave 0x%08h response %0d", name, data, response));
  endtask

  task automatic run_resets();
    int          groups[$];
    int          sizes[$];
    int          handshake_group = 6 * GROUPS_PER_SLICE + 60;
    int          prune_group     = 6 * GROUPS_PER_SLICE + 61;
    logic [31:0] data;
    logic [31:0] accepted_before;
    logic [31:0] missed_before;
    logic [31:0] accepted_after;
    logic [31:0] missed_after;
    logic [1:0]  response;
    longint      walks_before;
    walk_record  result;

    // Traffic on every port
    spread_groups(groups, 4, 30, 1);
    random_sizes(sizes, groups.size(), 1, 16);
    grow_groups(groups, sizes);
    fence();
    set_tick_period(777777);
    ready_percent = 70;
    all_ready(READY_RANDOM);
    random_requests(groups);
    edit_stream_on = 1;
    fork
      edit_stream(groups);
    join_none
    wait_cycles(300);

    // Core reset alone, at its minimum length
    reset_core_in_traffic("core reset", 0, 0);
    csr_expect(CSR_TICK_PERIOD, 777777, "TICK_PERIOD kept through the core reset");
    check_counters("after core reset");

    // Core reset long enough to read the register block during it
    random_requests(groups);
    wait_cycles(200);
    fork
      pulse_resets(1, 0, 60);
      begin
        wait_cycles(12);
        csr_read(CSR_STATUS, data, response);
        check(data[STATUS_CORE_IN_RESET] && !data[STATUS_INIT_DONE], $sformatf("STATUS 0x%08h during the core reset", data));
        csr_expect(CSR_RECORDS_ACCEPTED, 0, "RECORDS_ACCEPTED during the core reset");
        csr_expect(CSR_SLICE_FREE, 0, "SLICE_FREE[0] during the core reset");
        expect_response(CSR_INJECT_CTRL, 1, 4'hF, RESP_SLVERR, "INJECT_CTRL during the core reset");
      end
    join
    expect_response(CSR_INJECT_CTRL, 1, 4'hF, RESP_SLVERR, "INJECT_CTRL before initialization");
    wait_ready();
    drain_walks();
    check_lists_empty_except(-1);

    // Register reset alone, in traffic and in a read
    random_sizes(sizes, groups.size(), 1, 16);
    grow_groups(groups, sizes);
    random_requests(groups);
    edit_stream_on = 1;
    fork
      edit_stream(groups);
    join_none
    wait_cycles(300);
    walks_before = walks_done_total;
    fork
      csr_read(CSR_RECORDS_ACCEPTED, data, response, 20);
      begin
        wait_cycles(1);
        pulse_resets(0, 1);
        first_register_access("register reset");
      end
    join
    check(walks_done_total > walks_before, "walks stopped during the register reset");
    check_register_defaults("after register reset");
    csr_expect(CSR_STATUS, 32'h1, "STATUS after register reset");

    // Both resets, released together and in either order
    for (int gap = -2; gap <= 2; gap += 2) begin
      set_tick_period(5555);
      random_requests(groups);
      edit_stream_on = 1;
      fork
        edit_stream(groups);
      join_none
      wait_cycles(300);
      reset_core_in_traffic($sformatf("both resets, gap %0d", gap), 1, gap);
      check_register_defaults("after both resets");
      first_register_access("both resets");
      check_counters("after both resets");
    end

    // A reset in each cycle of the injection handshake
    all_ready(READY_HIGH);
    for (int offset = 0; offset < 12; offset++) begin

      // Core reset: the record is dropped or cleared with the core
      load_injection(join_word(handshake_group, 77, 127));
      csr_write_taken = -1;
      fork
        begin
          csr_write(CSR_INJECT_CTRL, 1, response, 4'hF, 40);
          check(response == RESP_OKAY, $sformatf("INJECT_CTRL at core reset offset %0d: response %0d", offset, response));
        end
        begin
          while (csr_write_taken < 0) begin
            @(posedge clk);
          end
          wait_cycles(offset);
          pulse_resets(1, 0);
        end
      join
      wait_ready();
      wait_inject_idle();
      wait_cycles(100);
      csr_read(CSR_STATUS, data, response);
      $display("core reset %0d cycles into the injection: inject_lost %0d", offset, data[STATUS_INJECT_LOST]);
      csr_set(CSR_STATUS, 32'h8, "STATUS inject_lost clear");
      csr_expect(CSR_STATUS, 32'h1, "STATUS after clearing inject_lost");
      csr_expect(CSR_RECORDS_ACCEPTED, 0, $sformatf("RECORDS_ACCEPTED after a core reset at offset %0d", offset));
      walk(handshake_group, 0, result);
      check(result.ids.size() == 0, $sformatf("injection cut by a core reset at offset %0d was applied", offset));

      // Register reset: the record is applied once or not at all
      send(join_word(prune_group, 81, 127));
      send(join_word(prune_group, 82, 127));
      wait_sent();
      settle_group(prune_group);
      wait_cycles(20);
      csr_get(CSR_RECORDS_ACCEPTED, accepted_before);
      csr_get(CSR_PRUNES_MISSED, missed_before);
      load_injection(prune_word(prune_group, 81));
      csr_write_taken = -1;
      fork
        csr_write(CSR_INJECT_CTRL, 1, response, 4'hF, 40);
        begin
          while (csr_write_taken < 0) begin
            @(posedge clk);
          end
          wait_cycles(offset);
          pulse_resets(0, 1);
        end
      join
      wait_cycles(100);
      csr_get(CSR_RECORDS_ACCEPTED, accepted_after);
      csr_get(CSR_PRUNES_MISSED, missed_after);
      if (accepted_after != accepted_before) begin
        void'(model.record_accepted(prune_word(prune_group, 81), csr_write_taken));
      end
      walk(prune_group, 0, result);
      $display("register reset %0d cycles into the injection: %0d records taken", offset, accepted_after - accepted_before);
      if (accepted_after == accepted_before) begin
        check(holds(result.ids, 81), $sformatf("offset %0d: prune applied without being counted", offset));
      end else begin
        check(accepted_after == accepted_before + 1 && missed_after == missed_before && !holds(result.ids, 81),
              $sformatf("offset %0d: injection cut by a register reset applied %0d times (%0d missed)",
                        offset, accepted_after - accepted_before, missed_after - missed_before));
      end
      csr_expect(CSR_STATUS, 32'h1, "STATUS after the register reset");
      check_register_defaults("after register reset in the handshake");
    end
    // Resets while the request waits at a stalled intake
    for (int offset = 0; offset < 12; offset += 4) begin
      logic [31:0] status;
      int          stalled = 6 * GROUPS_PER_SLICE + 70 + offset;

      // Core reset: the pending record is dropped and inject_lost set
      stall_intake(stalled);
      load_injection(join_word(handshake_group, 78, 127));
      csr_set(CSR_INJECT_CTRL, 1, "INJECT_CTRL at a stalled intake");
      wait_cycles(offset);
      pulse_resets(1, 0);
      ready_mode[3] = READY_HIGH;
      record_queue.delete();
      wait_ready();
      wait_inject_idle();
      csr_get(CSR_STATUS, status);
      check(status[STATUS_INJECT_LOST], $sformatf("inject_lost not set by a core reset %0d cycles into a waiting injection", offset));
      csr_set(CSR_STATUS, 32'h8, "STATUS inject_lost clear");
      csr_expect(CSR_RECORDS_ACCEPTED, 0, "RECORDS_ACCEPTED after a core reset at a stalled intake");

      // Register reset: the record is never applied
      stall_intake(stalled);
      csr_get(CSR_RECORDS_ACCEPTED, accepted_before);
      load_injection(join_word(handshake_group, 79, 127));
      csr_set(CSR_INJECT_CTRL, 1, "INJECT_CTRL at a stalled intake");
      wait_cycles(offset);
      pulse_resets(0, 1);
      wait_cycles(20);
      csr_expect(CSR_STATUS, 32'h1, "STATUS after a register reset at a stalled intake");
      release_intake();
      settle_group(stalled);
      wait_cycles(200);
      walk(handshake_group, 0, result);
      check(!holds(result.ids, 79), $sformatf("injection cut by a register reset %0d cycles in was applied after the intake drained", offset));
      check_counters("register reset at a stalled intake");
    end

    wait_cycles(100);
    check_counters("end of resets");
  endtask

  // ---- slices ---------------------------------------------------------------

  // Directed walks on several channels, returned once every one was accepted.
  task automatic offer_walks(input walk_record walks[$], input int limit = 4000);
    int     open;
    longint start = cycle;
    foreach (walks[i]) begin
      directed[walks[i].channel].push_back(walks[i]);
    end
    do begin
      @(posedge clk);
      open = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        open += directed[c].size() + (presented[c] != null);
      end
    end while (open > 0 && cycle - start < limit);
    check(open == 0, $sformatf("%0d directed walks still not accepted", open));
  endtask

  // Chunks of every slice wait behind all four held channels. Once they are
  // released, each column merge must take its two slices in turn and the
  // centre merge the four columns in turn, for as long as every slice still
  // has chunks on their way. The first chunks, already past the merges, and
  // the last ones of each slice are not judged.
  task automatic merge_order(input int groups[SLICES], input int walks_each);
    localparam int PASSED  = 12;
    localparam int PENDING = 12;
    walk_record walks[$];
    int         total[SLICES];
    int         expected      = 0;
    int         column_checks = 0;
    int         centre_checks = 0;

    note("merge order");
    all_ready(READY_LOW);
    for (int w = 0; w < walks_each; w++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          walk_record request = new(c, -1, groups[s]);
          walks.push_back(request);
        end
      end
    end
    offer_walks(walks);
    wait_cycles(300);
    for (int c = 0; c < CHANNELS; c++) begin
      merge_trace[c].delete();
    end
    merge_trace_on = 1;
    all_ready(READY_HIGH);
    drain_walks();
    merge_trace_on = 0;

    for (int s = 0; s < SLICES; s++) begin
      total[s] = walks_each * ((model.member_count(groups[s]) + 3) / 4);
      expected += total[s];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int left[SLICES] = total;
      int last_of_column[SLICES / 2] = '{default: -1};
      check(merge_trace[c].size() == expected,
            $sformatf("channel %0d took %0d chunks after the release, %0d expected", c, merge_trace[c].size(), expected));
      foreach (merge_trace[c][i]) begin
        int slice    = merge_trace[c][i];
        int column   = slice % (SLICES / 2);
        bit all_busy = 1;
        left[slice]--;
        for (int s = 0; s < SLICES; s++) begin
          all_busy &= left[s] >= PENDING;
        end
        if (i >= PASSED && left[column] >= PENDING && left[column + SLICES / 2] >= PENDING
            && last_of_column[column] >= 0) begin
          column_checks++;
          check(slice != last_of_column[column],
                $sformatf("channel %0d chunk %0d: column %0d sent slice %0d twice while slice %0d waited",
                          c, i, column, slice, (slice + SLICES / 2) % SLICES));
        end
        if (i >= PASSED && all_busy) begin
          int previous = merge_trace[c][i - 1] % (SLICES / 2);
          centre_checks++;
          check(column == (previous + 1) % (SLICES / 2),
                $sformatf("channel %0d chunk %0d: column %0d followed column %0d while every column waited",
                          c, i, column, previous));
        end
        last_of_column[column] = slice;
      end
    end
    $display("merge order: %0d column and %0d centre turns checked", column_checks, centre_checks);
    check(column_checks >= 64 && centre_checks >= 32, "too few merge turns were judged");
  endtask

  // One group of four chunks in each slice in turn takes requests on all
  // four channels, which start one cycle apart. The rate must reach the band
  // of the one-group ceiling, with every lane of that slice taking its share.
  task automatic lane_rates(input int groups[SLICES]);
    note("one group in each slice");
    for (int s = 0; s < SLICES; s++) begin
      measure_one_group(groups[s], "", 500, 200, 1);
    end
  endtask

  // Walks parked on held channel 3 pin the old chunks of one group in every
  // slice while the group is pruned, until every retire queue is full and
  // the intake stops. Once released, every retired chunk must be free again.
  task automatic retire_in_every_slice(input int groups[SLICES]);
    int         members[SLICES][$];
    walk_record walks[$];
    int         low = 0;
    longint     start;

    note("retire queues of every slice");
    foreach (groups[s]) begin
      grow_group(groups[s], 24);
    end
    wait_sent();
    foreach (groups[s]) begin
      settle_group(groups[s]);
      model.member_ids(groups[s], members[s]);
    end
    ready_mode[3] = READY_LOW;
    for (int i = 0; i < 8; i++) begin
      foreach (groups[s]) begin
        walk_record parked = new(3, -1, groups[s]);
        walks.push_back(parked);
      end
    end
    offer_walks(walks);
    wait_cycles(60);
    for (int i = 0; i < 20; i++) begin
      foreach (groups[s]) begin
        send(prune_word(groups[s], members[s][i]));
      end
    end
    start = cycle;
    while (low < 50 && cycle - start < 4000) begin
      @(posedge clk);
      low = rec_tready ? 0 : low + 1;
    end
    check(low >= 50, "walks parked in every slice did not stall the intake");
    release_intake();
    foreach (groups[s]) begin
      settle_group(groups[s]);
    end
    wait_cycles(400);
    for (int s = 0; s < SLICES; s++) begin
      check_free_chunks(s);
    end
  endtask

  // Every slice ages two groups. One holds only members of lifetime 1 in
  // all four banks, so each chunk of its sweep queues prunes. The other has
  // members joined after the first tick, whose expiry epochs reach 128 and
  // above, and loses one member of its second chunk, so that a member of the
  // head moves with its timer. Three ticks after the joins every short-lived
  // member must be gone and every long-lived one present.
  task automatic age_every_slice(input int short_groups[SLICES], input int long_groups[SLICES]);
    int     epoch[SLICES];
    int     joined_by[SLICES];
    bit     behind;
    longint start;

    note("aging in every slice");
    set_tick_period(TICK_PERIOD_MIN);
    start = cycle;
    do begin
      wait_cycles(200);
      behind = 0;
      for (int s = 0; s < SLICES; s++) begin
        read_epoch(s, epoch[s]);
        behind |= epoch[s] < 1;
      end
    end while (behind && cycle - start < 12 * TICK_PERIOD_MIN);
    check(!behind, "a slice took no tick at the shortest period");

    for (int i = 0; i < 16; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        send(join_word(short_groups[s], 2000 + i, 1));
        if (i < 8) begin
          send(join_word(long_groups[s], 2100 + i, 127));
        end
      end
    end
    wait_sent();
    for (int s = 0; s < SLICES; s++) begin
      settle_group(long_groups[s]);
      send(prune_word(long_groups[s], member_at(long_groups[s], 5)));
    end
    wait_sent();
    for (int s = 0; s < SLICES; s++) begin
      settle_group(long_groups[s]);
      read_epoch(s, joined_by[s]);
    end

    start = cycle;
    do begin
      wait_cycles(500);
      behind = 0;
      for (int s = 0; s < SLICES; s++) begin
        read_epoch(s, epoch[s]);
        behind |= epoch[s] < joined_by[s] + 3;
      end
    end while (behind && cycle - start < 12 * TICK_PERIOD_MIN);
    check(!behind, "a slice stopped taking ticks while its lists aged");
    set_tick_period(TICK_PERIOD_RESET);

    for (int s = 0; s < SLICES; s++) begin
      walk_record result;
      walk(short_groups[s], s % CHANNELS, result);
      check(result.ids.size() == 0,
            $sformatf("slice %0d: %0d members of lifetime 1 outlived three ticks", s, result.ids.size()));
      walk(long_groups[s], s % CHANNELS, result);
      check(result.ids.size() == 7,
            $sformatf("slice %0d: %0d of 7 members of lifetime 127 left after three ticks", s, result.ids.size()));
    end
    void'(model.settle_expired(cycle));
  endtask

  task automatic run_slices();
    int merge_groups[SLICES];
    int rate_groups[SLICES];
    int retire_groups[SLICES];
    int short_groups[SLICES];
    int long_groups[SLICES];
    int sizes[$];
    int group_list[$];

    for (int s = 0; s < SLICES; s++) begin
      merge_groups[s]  = s * GROUPS_PER_SLICE + 120;
      rate_groups[s]   = s * GROUPS_PER_SLICE + 124;
      retire_groups[s] = s * GROUPS_PER_SLICE + 121;
      short_groups[s]  = s * GROUPS_PER_SLICE + 122;
      long_groups[s]   = s * GROUPS_PER_SLICE + 123;
      group_list.push_back(merge_groups[s]);
      sizes.push_back(32);
      group_list.push_back(rate_groups[s]);
      sizes.push_back(16);
    end
    grow_groups(group_list, sizes);
    fence();

    merge_order(merge_groups, 3);
    lane_rates(rate_groups);
    retire_in_every_slice(retire_groups);
    age_every_slice(short_groups, long_groups);
    wait_cycles(100);
    check_counters("end of slices");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors            = 0;
    checks            = 0;
    records_sent      = 0;
    last_record_cycle = -1;
    walks_done_total  = 0;
    latency_max       = 0;
    latency_enable    = 0;
    ready_percent     = 100;
    request_percent   = 100;
    csr_ready_delay   = 0;
    csr_write_taken   = -1;
    edit_stream_on    = 0;
    merge_trace_on    = 0;
    core_rst_seen     = 1'b0;
    reg_rst_seen      = 1'b0;
    powered_up        = 1'b0;
    core_assert_edge  = 1;
    reg_assert_edge   = 1;
    core_release_edge = 0;
    reg_release_edge  = 0;
    rec_ready_seen    = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      req_mode[c]         = REQ_IDLE;
      ready_mode[c]       = READY_HIGH;
      next_tag[c]         = 0;
      walks_in_flight[c]  = 0;
      walks_done[c]       = 0;
      presented[c]        = null;
      last_rsp_stalled[c] = 0;
      req_ready_seen[c]   = -1;
    end
    for (int s = 0; s < SLICES; s++) begin
      fence_member[s] = -1;
    end
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("verbose=%d", verbose)) begin
      verbose = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    case (test_name)
      "workload":     watchdog_cycles = 80000;
      "latency":      watchdog_cycles = 30000;
      "one_group":    watchdog_cycles = 80000;
      "same_bank":    watchdog_cycles = 200000;
      "edits":        watchdog_cycles = 400000;
      "aging":        watchdog_cycles = 420000;
      "held_channel": watchdog_cycles = 60000;
      "two_held":     watchdog_cycles = 60000;
      "csr":          watchdog_cycles = 60000;
      "resets":       watchdog_cycles = 150000;
      "slices":       watchdog_cycles = 80000;
      default:        watchdog_cycles = 1000;
    endcase

    power_on_reset();
    wait_ready();
    note($sformatf("run %s started", test_name));

    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "one_group":    run_one_group();
      "same_bank":    run_same_bank();
      "edits":        run_edits();
      "aging":        run_aging();
      "held_channel": run_held(4'b1000, 90);
      "two_held":     run_held(4'b0011, 25);
      "csr":          run_csr();
      "resets":       run_resets();
      "slices":       run_slices();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    edit_stream_on = 0;
    stop_requests();
    wait_cycles(20);
    $display("run %s: %0d checks, %0d errors, %0d records, %0d walks, %0d cycles",
             test_name, checks, errors, records_sent, walks_done_total, cycle);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

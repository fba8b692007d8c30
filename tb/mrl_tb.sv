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

  initial begin
    watchdog_cycles = 200000;
    wait (cycle > 2);
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // Edges at which each reset was first seen low and first seen high again.
  longint core_assert_edge;
  longint core_release_edge;
  longint reg_assert_edge;
  longint reg_release_edge;
  bit     core_rst_seen;
  bit     reg_rst_seen;

  function automatic bit core_in_reset_window();
    if (!core_rst_seen) begin
      return cycle >= core_assert_edge + CORE_RESET_DEPTH + 1;
    end
    return cycle <= core_release_edge + CORE_RESET_DEPTH;
  endfunction

  function automatic bit core_quiet_window();
    if (!core_rst_seen) begin
      return cycle >= core_assert_edge + CORE_RESET_DEPTH + 1;
    end
    return cycle <= core_release_edge + CORE_RESET_DEPTH + INIT_CYCLES;
  endfunction

  function automatic bit reg_in_reset_window();
    if (!reg_rst_seen) begin
      return reg_cycle >= reg_assert_edge + REG_RESET_DEPTH + 1;
    end
    return reg_cycle <= reg_release_edge + REG_RESET_DEPTH;
  endfunction

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  typedef enum int {REQ_IDLE, REQ_DIRECTED, REQ_RANDOM} req_mode_e;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_e;

  logic [39:0] record_queue[$];
  longint      records_sent;
  longint      records_rejected_in_reset;

  req_mode_e   req_mode[CHANNELS];
  ready_mode_e ready_mode[CHANNELS];
  int          ready_percent;
  int          random_groups[$];
  walk_record  directed[CHANNELS][$];
  walk_record  presented[CHANNELS];
  walk_record  open_walks[CHANNELS][TAGS];
  int          next_tag[CHANNELS];
  int          walks_in_flight[CHANNELS];
  longint      walks_done[CHANNELS];
  longint      walks_done_total;
  longint      walks_accepted[CHANNELS];
  int          latency_max;
  bit          latency_enable;
  bit          cut_walks_tolerated;

  logic [59:0] last_rsp_data[CHANNELS];
  bit          last_rsp_stalled[CHANNELS];

  // ==========================================================================
  // Record and request drivers, response scoreboard
  // ==========================================================================

  function automatic logic [59:0] channel_chunk(int c);
    return rsp_data[60*c +: 60];
  endfunction

  function automatic int free_tag(int c);
    for (int i = 0; i < TAGS; i++) begin
      int t = (next_tag[c] + i) % TAGS;
      if (open_walks[c][t] == null && !(presented[c] != null && presented[c].tag == t)) begin
        next_tag[c] = (t + 1) % TAGS;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic walk_record next_request(int c);
    walk_record request;
    int         tag;
    if (directed[c].size() == 0 && (req_mode[c] != REQ_RANDOM || random_groups.size() == 0)) begin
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
      if (!cut_walks_tolerated) begin
        fail($sformatf("channel %0d: chunk with tag %0d that no open walk holds", c, tag));
      end
      return;
    end

    if (!(mask inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
      fail($sformatf("channel %0d tag %0d group %0d: mask %b is not packed from slot 0", c, tag, walk.group, mask));
    end
    if (mask == 4'b0000 && !(walk.chunks == 0 && last)) begin
      fail($sformatf("channel %0d tag %0d group %0d: empty mask on chunk %0d without last", c, tag, walk.group, walk.chunks));
    end
    if (walk.chunks > 0 && mask != 4'b1111) begin
      fail($sformatf("channel %0d tag %0d group %0d: chunk %0d behind the head holds mask %b", c, tag, walk.group, walk.chunks, mask));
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
      walk.ok = model.walk_completed(walk.group, walk.ids, walk.accepted, walk.floor, cycle, reason);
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
    end
    if (rst_n && !core_rst_seen) begin
      core_rst_seen     = 1'b1;
      core_release_edge = cycle;
      abandon_walks();
      model.reset_core(cycle);
    end

    // Readies and valids while the core is in reset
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
    cut_walks_tolerated = !core_rst_seen || (cycle <= core_release_edge + CORE_RESET_DEPTH + INIT_CYCLES);

    // Record stream
    if (rec_tvalid && rec_tready) begin
      void'(model.record_accepted(rec_tdata, cycle));
      records_sent++;
      if (record_queue.size() > 0) begin
        void'(record_queue.pop_front());
      end
    end
    if (record_queue.size() > 0) begin
      rec_tvalid <= 1'b1;
      rec_tdata  <= record_queue[0];
    end else begin
      rec_tvalid <= 1'b0;
      rec_tdata  <= {$urandom, $urandom};
    end

    // Responses
    for (int c = 0; c < CHANNELS; c++) begin
      logic [59:0] chunk;
      chunk = channel_chunk(c);
      if (last_rsp_stalled[c] && core_rst_seen && !cut_walks_tolerated) begin
        if (!rsp_valid[c]) begin
          fail($sformatf("channel %0d: rsp_valid fell before rsp_ready", c));
        end else if (chunk != last_rsp_data[c]) begin
          fail($sformatf("channel %0d: rsp_data changed while stalled", c));
        end
      end
      last_rsp_stalled[c] = rsp_valid[c] && !rsp_ready[c];
      last_rsp_data[c]    = chunk;
      if (rsp_valid[c]) begin
        walk_record walk;
        walk = open_walks[c][int'(chunk[58:52])];
        if (walk != null && walk.first_valid < 0) begin
          walk.first_valid = cycle;
          if (latency_enable && cycle - 1 - walk.accepted > latency_max) begin
            latency_max = int'(cycle - 1 - walk.accepted);
          end
        end
      end
      if (rsp_valid[c] && rsp_ready[c]) begin
        take_chunk(c, chunk);
      end
    end

    // Requests
    for (int c = 0; c < CHANNELS; c++) begin
      if (req_valid[c] && req_ready[c] && presented[c] != null) begin
        walk_record walk;
        walk = presented[c];
        walk.accepted = cycle;
        walk.floor    = model.walk_accepted(walk.group);
        open_walks[c][walk.tag] = walk;
        walks_in_flight[c]++;
        walks_accepted[c]++;
        presented[c] = null;
      end
      if (presented[c] == null) begin
        presented[c] = next_request(c);
      end
      if (presented[c] != null) begin
        req_valid[c]           <= 1'b1;
        req_group[11*c +: 11]  <= presented[c].group[10:0];
        req_tag[7*c +: 7]      <= presented[c].tag[6:0];
      end else begin
        req_valid[c]           <= 1'b0;
        req_group[11*c +: 11]  <= 11'($urandom);
        req_tag[7*c +: 7]      <= 7'($urandom);
      end
    end

    // Response readies
    for (int c = 0; c < CHANNELS; c++) begin
      case (ready_mode[c])
        READY_HIGH:   rsp_ready[c] <= 1'b1;
        READY_RANDOM: rsp_ready[c] <= ($urandom_range(99) < ready_percent);
        default:      rsp_ready[c] <= 1'b0;
      endcase
    end

  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit          csr_bvalid_stalled;
  bit          csr_rvalid_stalled;
  logic [1:0]  csr_last_bresp;
  logic [33:0] csr_last_r;
  int          csr_ready_delay;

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

  // Write with AW and W offered together. The response is RESP_NONE when none
  // came within the limit, such as after a register reset. Inputs change on
  // the falling edge of clk and are sampled on rising edges of reg_clk.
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

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0]  response;
    csr_read(address, data, response);
    check(response == RESP_OKAY, $sformatf("%s read: response %0d", name, response));
    check(data == expected, $sformatf("%s read 0x%08h, expected 0x%08h", name, data, expected));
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

  task automatic set_tick_period(input int value);
    csr_set(CSR_TICK_PERIOD, value, "TICK_PERIOD");
    model.tick_period_written(value);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Drives random values on every input, then holds both resets low together
  // for their minimum lengths.
  task automatic power_on_reset();
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    rec_tvalid  = 1'($urandom);
    rec_tdata   = {$urandom, $urandom};
    req_valid   = 4'($urandom);
    req_group   = {$urandom, $urandom};
    req_tag     = $urandom;
    rsp_ready   = 4'($urandom);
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
    @(negedge clk);
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready  = 1'b0;
    csr_rready  = 1'b0;
    repeat (CORE_RESET_MIN) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    logic [31:0] status;
    while (!(rec_tready && req_ready == 4'hF) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    check(rec_tready && req_ready == 4'hF, "readies did not rise after reset");
    csr_get(CSR_STATUS, status);
    check(status[STATUS_INIT_DONE] && !status[STATUS_CORE_IN_RESET],
          $sformatf("STATUS 0x%08h after initialization", status));
  endtask

  task automatic send(input logic [39:0] word);
    record_queue.push_back(word);
  endtask

  task automatic wait_sent(input int limit = 400000);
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

  // Walks a group until it returns exactly the model's latest list, which
  // shows that every earlier record of that slice has been applied.
  task automatic settle_group(input int group, input int channel = 0, input int limit = 400000);
    walk_record result;
    int         expected[$];
    int         waited = 0;
    bit         settled = 0;
    while (!settled && waited < limit) begin
      model.member_ids(group, expected);
      walk(group, channel, result);
      if (result.done && same_ids(result.ids, expected)) begin
        settled = 1;
      end else begin
        wait_cycles(32);
        waited += 32 + 20;
      end
    end
    check(settled, $sformatf("group %0d never showed its latest list", group));
  endtask

  // A fence joins a new marker member to the last group of each slice and
  // prunes the old one; once a walk shows only the new marker, every record
  // sent to that slice before it has been applied.
  int fence_member[SLICES];

  task automatic fence(input bit [SLICES-1:0] slices = '1, input int channel = 0);
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s]) begin
        int group  = s * GROUPS_PER_SLICE + GROUPS_PER_SLICE - 1;
        int marker = 4000 + (fence_member[s] + 1) % 96;
        send(join_word(group, marker, 127));
        if (fence_member[s] >= 0) begin
          send(prune_word(group, 4000 + fence_member[s] % 96));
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
    while (members.size() + pending < count) begin
      int member = $urandom_range(3999);
      if (!present.exists(member)) begin
        present[member] = 1;
        send(join_word(group, member, lifetime));
        pending++;
      end
    end
  endtask

  task automatic check_counter(input logic [11:0] address, input int unsigned expected, input string name);
    csr_expect(address, expected, name);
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

  task automatic drain_walks(input int limit = 20000);
    int waited = 0;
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

  task automatic stop_requests();
    for (int c = 0; c < CHANNELS; c++) begin
      req_mode[c] = REQ_IDLE;
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    int     groups[$];
    longint total;
    longint per_channel[CHANNELS];
    int     window = 4000;
    int     rate;

    // Churn
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 24; i++) begin
        groups.push_back(s * GROUPS_PER_SLICE + i * 10);
      end
    end
    foreach (groups[i]) begin
      grow_group(groups[i], $urandom_range(16, 1));
    end
    random_groups = groups;
    for (int c = 0; c < CHANNELS; c++) begin
      req_mode[c] = REQ_RANDOM;
    end
    ready_percent = 80;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_mode[c] = READY_RANDOM;
    end
    for (int round = 0; round < 3; round++) begin
      foreach (groups[i]) begin
        int members[$];
        model.member_ids(groups[i], members);
        if (members.size() > 1) begin
          send(prune_word(groups[i], members[$urandom_range(members.size() - 1)]));
        end
      end
      foreach (groups[i]) begin
        int members[$];
        model.member_ids(groups[i], members);
        grow_group(groups[i], $urandom_range(16, 1));
      end
      wait_sent();
    end
    fence();
    for (int c = 0; c < CHANNELS; c++) begin
      ready_mode[c] = READY_HIGH;
    end

    // Measurement
    random_groups.delete();
    foreach (groups[i]) begin
      int count = model.member_count(groups[i]);
      if (count >= 1 && count <= 16) begin
        random_groups.push_back(groups[i]);
      end
    end
    wait_cycles(500);
    measure_walks(window, total, per_channel);
    rate = int'(total * 1000 / window);
    $display("FIGURE walks_per_kcycle %0d", rate);
    check(rate >= 1000, $sformatf("walk rate %0d per 1000 cycles is below 1000", rate));

    stop_requests();
    drain_walks();
    wait_cycles(50);
    check_counter(CSR_WALKS_COMPLETED, model.counters.walks_completed, "WALKS_COMPLETED");
    check_counter(CSR_RECORDS_ACCEPTED, model.counters.records_accepted, "RECORDS_ACCEPTED");
    check_counter(CSR_PRUNES_MISSED, model.counters.prunes_missed, "PRUNES_MISSED");
    check_counter(CSR_JOINS_REFUSED, model.counters.joins_refused, "JOINS_REFUSED");
  endtask

  task automatic run_latency();
    walk_record result;
    int         groups[$];

    for (int s = 0; s < SLICES; s++) begin
      grow_group(s * GROUPS_PER_SLICE + 1, 1);
      grow_group(s * GROUPS_PER_SLICE + 2, 4);
      grow_group(s * GROUPS_PER_SLICE + 3, 16);
      groups.push_back(s * GROUPS_PER_SLICE + 1);
      groups.push_back(s * GROUPS_PER_SLICE + 2);
      groups.push_back(s * GROUPS_PER_SLICE + 3);
      groups.push_back(s * GROUPS_PER_SLICE + 4);
    end
    fence();
    wait_cycles(100);

    latency_enable = 1;
    foreach (groups[i]) begin
      walk(groups[i], i % CHANNELS, result);
      wait_cycles(20);
    end
    latency_enable = 0;
    $display("FIGURE first_chunk_cycles %0d", latency_max);
    check(latency_max <= 12, $sformatf("first chunk after %0d cycles, limit 12", latency_max));
    check(latency_max > 0, "no first chunk was measured");
  endtask

  task automatic run_one_group();
    int     sizes[3] = '{4, 8, 16};
    longint total;
    longint per_channel[CHANNELS];
    int     window = 2000;

    foreach (sizes[i]) begin
      grow_group(GROUPS_PER_SLICE + 16 * i, sizes[i]);
    end
    fence();

    foreach (sizes[i]) begin
      int rate;
      random_groups.delete();
      random_groups.push_back(GROUPS_PER_SLICE + 16 * i);
      for (int c = 0; c < CHANNELS; c++) begin
        req_mode[c] = REQ_RANDOM;
      end
      wait_cycles(200);
      measure_walks(window, total, per_channel);
      rate = int'(total * 1000 / window);
      $display("FIGURE one_group_%0d_chunks_walks_per_kcycle %0d", (sizes[i] + 3) / 4, rate);
      check(rate <= 1000, $sformatf("one group served above one walk a cycle (%0d)", rate));
      stop_requests();
      drain_walks();
    end
  endtask

  task automatic run_same_bank();
    longint total;
    longint per_channel[CHANNELS];
    int     window = 2000;
    int     rate;
    int     group = 2 * GROUPS_PER_SLICE + 7;

    // Five chunks built by joins alone take banks b, b-1, b-2, b-3 and b
    // again, so one bank holds two chunks of every walk.
    grow_group(group, 20);
    fence();
    random_groups.delete();
    random_groups.push_back(group);
    for (int c = 0; c < CHANNELS; c++) begin
      req_mode[c] = REQ_RANDOM;
    end
    wait_cycles(200);
    measure_walks(window, total, per_channel);
    rate = int'(total * 1000 / window);
    $display("FIGURE same_bank_walks_per_kcycle %0d", rate);
    check(rate <= 500, $sformatf("group with two chunks in one bank served above half a walk a cycle (%0d)", rate));
    check(rate > 0, "group with two chunks in one bank was not served");
    stop_requests();
    drain_walks();
  endtask

  task automatic run_edits();
    // Placeholder until the specification fixes the directed sequences.
    walk_record result;
    grow_group(GROUPS_PER_SLICE, 16);
    fence(8'h02);
    walk(GROUPS_PER_SLICE, 0, result);
  endtask

  task automatic run_aging();
    walk_record result;
    grow_group(3 * GROUPS_PER_SLICE, 4, 1);
    fence(8'h08);
    walk(3 * GROUPS_PER_SLICE, 0, result);
  endtask

  task automatic run_held(input int held_mask);
    int     groups[$];
    longint total;
    longint per_channel[CHANNELS];
    longint base_channel[CHANNELS];
    int     window = 3000;

    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 8; i++) begin
        groups.push_back(s * GROUPS_PER_SLICE + 20 + i);
      end
    end
    foreach (groups[i]) begin
      grow_group(groups[i], $urandom_range(16, 1));
    end
    fence();
    random_groups = groups;
    for (int c = 0; c < CHANNELS; c++) begin
      req_mode[c] = REQ_RANDOM;
    end
    wait_cycles(200);
    measure_walks(window, total, base_channel);

    for (int c = 0; c < CHANNELS; c++) begin
      if (held_mask[c]) begin
        ready_mode[c] = READY_LOW;
      end
    end
    wait_cycles(500);
    foreach (groups[i]) begin
      if (i % 4 == 0) begin
        int members[$];
        model.member_ids(groups[i], members);
        send(prune_word(groups[i], members[0]));
        grow_group(groups[i], members.size());
      end
    end
    measure_walks(window, total, per_channel);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!held_mask[c]) begin
        $display("channel %0d: %0d walks before, %0d while held", c, base_channel[c], per_channel[c]);
        check(per_channel[c] * 10 >= base_channel[c] * 9,
              $sformatf("channel %0d fell from %0d to %0d walks while others were held", c, base_channel[c], per_channel[c]));
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      ready_mode[c] = READY_HIGH;
    end
    stop_requests();
    drain_walks();
    wait_sent();
    fence();
    foreach (groups[i]) begin
      settle_group(groups[i]);
    end
  endtask

  task automatic run_csr();
    logic [31:0] data;
    logic [1:0]  response;

    csr_expect(CSR_ID, ID_VALUE, "ID");
    csr_expect(CSR_TICK_PERIOD, TICK_PERIOD_RESET, "TICK_PERIOD");
    csr_write(CSR_ID, 32'h1234_5678, response);
    check(response == RESP_SLVERR, $sformatf("write to ID: response %0d", response));
    csr_read(12'h100, data, response);
    check(response == RESP_SLVERR && data == 0, $sformatf("unmapped read: 0x%08h response %0d", data, response));
  endtask

  task automatic run_resets();
    walk_record result;
    grow_group(5 * GROUPS_PER_SLICE, 8);
    fence(8'h20);
    walk(5 * GROUPS_PER_SLICE, 1, result);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors  = 0;
    checks  = 0;
    records_sent = 0;
    walks_done_total = 0;
    latency_max = 0;
    latency_enable = 0;
    ready_percent = 100;
    csr_ready_delay = 0;
    core_rst_seen = 1'b0;
    reg_rst_seen = 1'b0;
    core_assert_edge = 1;
    reg_assert_edge = 1;
    core_release_edge = 0;
    reg_release_edge = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      req_mode[c] = REQ_IDLE;
      ready_mode[c] = READY_HIGH;
      next_tag[c] = 0;
      walks_in_flight[c] = 0;
      walks_done[c] = 0;
      walks_accepted[c] = 0;
      presented[c] = null;
      last_rsp_stalled[c] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      fence_member[s] = -1;
    end
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    power_on_reset();
    wait_ready();

    case (test_name)
      "workload":     begin watchdog_cycles = 150000; run_workload(); end
      "latency":      begin watchdog_cycles = 30000;  run_latency(); end
      "one_group":    begin watchdog_cycles = 30000;  run_one_group(); end
      "same_bank":    begin watchdog_cycles = 30000;  run_same_bank(); end
      "edits":        begin watchdog_cycles = 400000; run_edits(); end
      "aging":        begin watchdog_cycles = 400000; run_aging(); end
      "held_channel": begin watchdog_cycles = 60000;  run_held(4'b1000); end
      "two_held":     begin watchdog_cycles = 60000;  run_held(4'b0011); end
      "csr":          begin watchdog_cycles = 60000;  run_csr(); end
      "resets":       begin watchdog_cycles = 100000; run_resets(); end
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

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

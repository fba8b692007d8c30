// ============================================================================
// tb_top.sv  Top development bench with stub slices
// ============================================================================

`timescale 1ns/1ps

module tb_top;

  import top_dev_pkg::*;

  localparam int CHANNELS     = 4;
  localparam int SLICES       = 8;
  localparam int TAGS         = 128;
  localparam int SCAN_WIDTH   = mrl_pkg::SCAN_WIDTH;
  localparam int TOP_CHAINS   = mrl_pkg::TOP_SCAN_CHAINS;
  localparam int LATENCY      = 11;
  localparam int CORE_RESET_MIN = 8;
  localparam int REG_RESET_MIN  = 4;

  // Register addresses
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_TICK_PERIOD = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_INJECT_LO   = 12'h00C;
  localparam logic [11:0] ADDR_INJECT_HI   = 12'h010;
  localparam logic [11:0] ADDR_INJECT_CTRL = 12'h014;
  localparam logic [11:0] ADDR_COUNTERS    = 12'h020;
  localparam logic [11:0] ADDR_SLICE_FREE  = 12'h040;
  localparam logic [11:0] ADDR_SLICE_EPOCH = 12'h060;
  localparam logic [1:0]  OKAY             = 2'b00;
  localparam logic [1:0]  SLVERR           = 2'b10;

  // Counter index
  localparam int RECORDS_ACCEPTED = 0;
  localparam int REFUSED_OPCODE   = 1;
  localparam int REFUSED_LIFETIME = 2;
  localparam int JOINS_REFUSED    = 3;
  localparam int PRUNES_MISSED    = 4;
  localparam int EXPIRY_PRUNES    = 5;
  localparam int WALKS_COMPLETED  = 6;
  localparam int TICKS_SKIPPED    = 7;

  // ==========================================================================
  // Device and clocks
  // ==========================================================================

  logic                    clk;
  logic                    reg_clk;
  logic                    rst_n;
  logic                    reg_rst_n;
  logic                    rec_tvalid;
  logic                    rec_tready;
  logic [39:0]             rec_tdata;
  logic [3:0]              req_valid;
  logic [3:0]              req_ready;
  logic [43:0]             req_group;
  logic [27:0]             req_tag;
  logic [3:0]              rsp_valid;
  logic [3:0]              rsp_ready;
  logic [239:0]            rsp_data;
  logic                    csr_awvalid;
  logic                    csr_awready;
  logic [11:0]             csr_awaddr;
  logic                    csr_wvalid;
  logic                    csr_wready;
  logic [31:0]             csr_wdata;
  logic [3:0]              csr_wstrb;
  logic                    csr_bvalid;
  logic                    csr_bready;
  logic [1:0]              csr_bresp;
  logic                    csr_arvalid;
  logic                    csr_arready;
  logic [11:0]             csr_araddr;
  logic                    csr_rvalid;
  logic                    csr_rready;
  logic [31:0]             csr_rdata;
  logic [1:0]              csr_rresp;
  logic                    scan_en;
  logic [SCAN_WIDTH-1:0]   scan_in;
  logic [SCAN_WIDTH-1:0]   scan_out;

  mrl dut (.*);

  bind mrl_merge merge_checker #(
    .INPUTS (INPUTS)
  ) u_merge_checker (
    .clk        (clk),
    .rst        (rst),
    .head_valid (head_valid),
    .grant      (grant),
    .out_valid  (out_valid),
    .out_ready  (out_ready)
  );

  // The register clock rises with every second core clock edge
  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #1;
      clk     = 1'b1;
      reg_clk = !reg_clk;
      #1;
      clk     = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  bit core_reset_reached = 0;
  bit reg_reset_reached  = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int errors = 0;

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors = errors + 1;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  int errors_at_start = 0;

  task automatic begin_test(string name);
    $display("---- %s (cycle %0d)", name, cycle);
    errors_at_start = errors + stub_errors;
  endtask

  int errors_counted = 0;

  task automatic end_test(string name);
    errors_counted = errors + stub_errors;
    if (errors + stub_errors == errors_at_start) begin
      $display("PASS %s", name);
      tests_passed = tests_passed + 1;
    end else begin
      $display("FAIL %s", name);
      tests_failed = tests_failed + 1;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Requests and responses
  // ==========================================================================

  logic [17:0] request_queue [CHANNELS][$];
  int          tag_state     [CHANNELS][TAGS] = '{default: '{default: 0}};
  int          walk_group    [CHANNELS][TAGS] = '{default: '{default: 0}};
  int          walk_next     [CHANNELS][TAGS] = '{default: '{default: 0}};
  longint      walk_accept   [CHANNELS][TAGS] = '{default: '{default: 0}};
  int          tag_cursor    [CHANNELS] = '{default: 0};
  int          accepted_count  [CHANNELS] = '{default: 0};
  int          completed_count [CHANNELS] = '{default: 0};
  int          chunk_count     [CHANNELS][SLICES] = '{default: '{default: 0}};
  int          latency_last = 0;
  int          latency_max = 0;
  int          ready_percent [CHANNELS] = '{default: 0};
  bit          traffic_on    [CHANNELS] = '{default: 0};
  logic [7:0]  traffic_slices = '0;
  bit          flush = 0;
  bit          core_reset_seen = 0;

  localparam int TAG_FREE     = 0;
  localparam int TAG_QUEUED   = 1;
  localparam int TAG_ACCEPTED = 2;

  function automatic int allocate_tag(int channel);
    for (int n = 0; n < TAGS; n++) begin
      int tag;
      tag = (tag_cursor[channel] + n) % TAGS;
      if (tag_state[channel][tag] == TAG_FREE) begin
        tag_cursor[channel]     = (tag + 1) % TAGS;
        tag_state[channel][tag] = TAG_QUEUED;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void enqueue_request(int channel, int group);
    int tag;
    tag = allocate_tag(channel);
    if (tag < 0) begin
      fail("no free tag");
    end else begin
      request_queue[channel].push_back({7'(tag), 11'(group)});
    end
  endfunction

  function automatic int random_group();
    int slice;
    do begin
      slice = $urandom_range(SLICES - 1);
    end while (!traffic_slices[slice]);
    return slice * 256 + $urandom_range(255);
  endfunction

  function automatic int outstanding_walks();
    int total;
    total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      total = total + request_queue[c].size();
      for (int t = 0; t < TAGS; t++) begin
        if (tag_state[c][t] == TAG_ACCEPTED) begin
          total = total + 1;
        end
      end
    end
    return total;
  endfunction

  // Request drivers
  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (req_valid[c] && req_ready[c] && !flush && core_reset_reached) begin
        logic [17:0] entry;
        int          tag;
        entry = request_queue[c].pop_front();
        tag   = int'(entry[17:11]);
        tag_state[c][tag]   = TAG_ACCEPTED;
        walk_group[c][tag]  = int'(entry[10:0]);
        walk_next[c][tag]   = 0;
        walk_accept[c][tag] = cycle;
        accepted_count[c]   = accepted_count[c] + 1;
      end
      if (traffic_on[c] && request_queue[c].size() < 4) begin
        enqueue_request(c, random_group());
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (flush) begin
        req_valid[c] <= 1'b0;
      end else if (!(req_valid[c] && !req_ready[c])) begin
        if (request_queue[c].size() > 0) begin
          req_valid[c]            <= 1'b1;
          req_group[11*c +: 11]   <= request_queue[c][0][10:0];
          req_tag[7*c +: 7]       <= request_queue[c][0][17:11];
        end else begin
          req_valid[c]            <= 1'b0;
        end
      end
    end
  end

  // Response scoreboard
  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rsp_valid[c] && rsp_ready[c] && core_reset_reached) begin
        logic [59:0] chunk;
        int          tag;
        chunk = rsp_data[60*c +: 60];
        tag   = int'(chunk[58:52]);
        if (tag_state[c][tag] != TAG_ACCEPTED) begin
          fail($sformatf("channel %0d: chunk for tag %0d that has no walk", c, tag));
        end else begin
          int group;
          group = walk_group[c][tag];
          if (chunk !== chunk_of(group, walk_next[c][tag], 7'(tag))) begin
            fail($sformatf("channel %0d tag %0d group %0d chunk %0d: got %h expected %h", c, tag,
                           group, walk_next[c][tag], chunk, chunk_of(group, walk_next[c][tag], 7'(tag))));
          end
          if (walk_next[c][tag] == 0) begin
            latency_last = int'(cycle - walk_accept[c][tag]);
            if (latency_last > latency_max) begin
              latency_max = latency_last;
            end
          end
          chunk_count[c][group / 256] = chunk_count[c][group / 256] + 1;
          walk_next[c][tag] = walk_next[c][tag] + 1;
          if (chunk[59]) begin
            tag_state[c][tag]  = TAG_FREE;
            completed_count[c] = completed_count[c] + 1;
          end
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      rsp_ready[c] <= ($urandom_range(99) < ready_percent[c]);
    end
  end

  // A response chunk stays on the pins until it is taken, and the last one
  // taken stays there while rsp_valid is low. Resets and scan shift, which
  // opens every clock gate, are left out.
  logic         last_scan_en;
  logic         last_port_rst;
  logic [3:0]   last_rsp_valid;
  logic [3:0]   last_rsp_ready;
  logic [239:0] last_rsp_data;

  always @(posedge clk) begin
    if (core_reset_reached && !dut.port_rst && !last_port_rst && !scan_en && !last_scan_en) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!rsp_valid[c] || (last_rsp_valid[c] && !last_rsp_ready[c])) begin
          check(rsp_data[60*c +: 60] === last_rsp_data[60*c +: 60],
                $sformatf("channel %0d: rsp_data changed without a transfer", c));
        end
      end
    end
    last_scan_en   = scan_en;
    last_port_rst  = dut.port_rst;
    last_rsp_valid = rsp_valid;
    last_rsp_ready = rsp_ready;
    last_rsp_data  = rsp_data;
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  logic [39:0] record_queue [$];
  logic [27:0] expected_records [SLICES][$];
  int          expected_count   [8] = '{default: 0};
  int          event_count      [8] = '{default: 0};

  function automatic logic [39:0] make_record(int group, int id, int lifetime, int opcode);
    return {5'($urandom), 2'($urandom), 2'(opcode), 8'(lifetime), 12'(id), 11'(group)};
  endfunction

  function automatic void model_record(logic [39:0] record);
    logic [1:0] opcode;
    logic [7:0] lifetime;
    logic [6:0] clamped;
    opcode   = record[32:31];
    lifetime = record[30:23];
    clamped  = lifetime[7] ? 7'd127 : lifetime[6:0];
    expected_count[RECORDS_ACCEPTED] = expected_count[RECORDS_ACCEPTED] + 1;
    if (opcode[1]) begin
      expected_count[REFUSED_OPCODE] = expected_count[REFUSED_OPCODE] + 1;
    end else if (opcode == 2'd0 && lifetime == 8'd0) begin
      expected_count[REFUSED_LIFETIME] = expected_count[REFUSED_LIFETIME] + 1;
    end else begin
      expected_records[record[10:8]].push_back({opcode == 2'd1, clamped, record[22:11], record[7:0]});
    end
  endfunction

  // Stream driver
  always @(posedge clk) begin
    if (rec_tvalid && rec_tready && !flush && core_reset_reached) begin
      model_record(record_queue.pop_front());
    end
    if (flush) begin
      rec_tvalid <= 1'b0;
    end else if (!(rec_tvalid && !rec_tready)) begin
      if (record_queue.size() > 0) begin
        rec_tvalid <= 1'b1;
        rec_tdata  <= record_queue[0];
      end else begin
        rec_tvalid <= 1'b0;
      end
    end
  end

  // Slice events, as the counters should see them
  always @(posedge clk) begin
    if (!flush) begin
      event_count[JOINS_REFUSED]   = event_count[JOINS_REFUSED]   + $countones(dut.slice_join_refused);
      event_count[PRUNES_MISSED]   = event_count[PRUNES_MISSED]   + $countones(dut.slice_prune_missed);
      event_count[EXPIRY_PRUNES]   = event_count[EXPIRY_PRUNES]   + $countones(dut.slice_expiry_pruned);
      event_count[TICKS_SKIPPED]   = event_count[TICKS_SKIPPED]   + $countones(dut.slice_tick_skipped);
      event_count[WALKS_COMPLETED] = event_count[WALKS_COMPLETED] + $countones(dut.slice_walk_done);
    end
  end

  // ==========================================================================
  // Reset monitor
  // ==========================================================================

  // The bench forgets every walk and record when the core reset reaches the
  // top, and checks that no port is open while the core is in reset or
  // initializing.
  // Registers hold random values until the first reset has reached them. Both
  // pins are low from time zero, and the reset registers themselves start
  // random, so their first few values are not trusted either.
  always @(posedge clk) begin
    if (dut.core_rst && cycle >= 6) begin
      core_reset_reached <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    if (dut.reg_rst && cycle >= 8) begin
      reg_reset_reached <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (dut.core_rst && !flush) begin
      flush <= 1'b1;
      core_reset_seen <= 1'b1;
    end else if (!dut.core_rst && flush) begin
      flush <= 1'b0;
    end
    if (core_reset_reached && (dut.core_rst || !dut.slices_ready)) begin
      check(req_ready == '0, "req_ready high in reset or initialization");
      check(!rec_tready, "rec_tready high in reset or initialization");
    end
    if (core_reset_reached && dut.core_rst) begin
      check(rsp_valid == '0, "rsp_valid high in reset");
    end
  end

  always @(posedge clk) begin
    if (flush) begin
      for (int c = 0; c < CHANNELS; c++) begin
        request_queue[c].delete();
        for (int t = 0; t < TAGS; t++) begin
          tag_state[c][t] = TAG_FREE;
        end
      end
      record_queue.delete();
      for (int s = 0; s < SLICES; s++) begin
        expected_records[s].delete();
        received[s].delete();
      end
      for (int i = 0; i < 8; i++) begin
        expected_count[i] = 0;
        event_count[i]    = 0;
      end
    end
  end

  // AXI4-Lite rules: AW and W together, one write and one read outstanding
  int aw_transfers = 0;
  int w_transfers = 0;
  int b_transfers = 0;
  int ar_transfers = 0;
  int r_transfers = 0;

  // A port that was idle in the previous cycle must be ready in this one.
  bit port_was_idle = 0;

  always @(posedge reg_clk) begin
    if (port_was_idle) begin
      check(csr_awready && csr_wready && csr_arready, "register port not ready while idle");
    end
    if (dut.reg_port_rst || !reg_reset_reached) begin
      aw_transfers = 0;
      w_transfers  = 0;
      b_transfers  = 0;
      ar_transfers = 0;
      r_transfers  = 0;
      port_was_idle = 0;
    end else begin
      aw_transfers = aw_transfers + int'(csr_awvalid && csr_awready);
      w_transfers  = w_transfers  + int'(csr_wvalid && csr_wready);
      b_transfers  = b_transfers  + int'(csr_bvalid && csr_bready);
      ar_transfers = ar_transfers + int'(csr_arvalid && csr_arready);
      r_transfers  = r_transfers  + int'(csr_rvalid && csr_rready);
      check(aw_transfers - b_transfers inside {0, 1}, "more than one write address outstanding");
      check(w_transfers - b_transfers inside {0, 1}, "more than one write data outstanding");
      check(ar_transfers - r_transfers inside {0, 1}, "more than one read outstanding");
      port_was_idle = !csr_bvalid && !csr_rvalid && aw_transfers == b_transfers
                   && w_transfers == b_transfers && ar_transfers == r_transfers;
    end
  end

  // Register side of the injection handshake: raised by an accepted send,
  // dropped once the core acknowledges, and idle again only after the
  // acknowledge has fallen. A core reset while busy ends it as lost.
  bit model_request = 0;
  bit model_busy    = 0;
  bit model_lost    = 0;

  always @(posedge reg_clk) begin
    bit send;
    send = csr_awvalid && csr_awready && csr_wvalid && csr_awaddr[11:2] == ADDR_INJECT_CTRL[11:2]
        && csr_wstrb[0] && csr_wdata[0];
    if (dut.reg_rst || !reg_reset_reached) begin
      model_request = 1'b0;
      model_busy    = 1'b0;
      model_lost    = 1'b0;
    end else begin
      check(dut.inject_req == model_request && dut.u_csr.inject_busy == model_busy &&
            dut.u_csr.inject_lost == model_lost, $sformatf("injection handshake differs from the model: req %0b/%0b busy %0b/%0b lost %0b/%0b ack %0b", dut.inject_req, model_request, dut.u_csr.inject_busy, model_busy, dut.u_csr.inject_lost, model_lost, dut.inject_ack));
      if (model_busy && dut.core_in_reset) begin
        model_request = 1'b0;
        model_busy    = 1'b0;
        model_lost    = 1'b1;
      end else if (send && !model_busy && dut.slices_ready && !dut.core_in_reset) begin
        model_request = 1'b1;
        model_busy    = 1'b1;
      end else if (model_request && dut.inject_ack) begin
        model_request = 1'b0;
      end else if (model_busy && !model_request && !dut.inject_ack) begin
        model_busy = 1'b0;
      end
      if (csr_awvalid && csr_awready && csr_wvalid && csr_awaddr[11:2] == ADDR_STATUS[11:2]
          && csr_wstrb[0] && csr_wdata[3] && !(model_busy && dut.core_in_reset)) begin
        model_lost = 1'b0;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_reset_reached && dut.reg_rst) begin
      check(!csr_awready && !csr_wready && !csr_arready, "register port ready in reset");
      check(!csr_bvalid && !csr_rvalid, "register response in reset");
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Register master. Operations are queued by the tests and carried out by
  // a clocked process, so handshakes are sampled like the device samples them.
  logic [48:0] csr_operations [$];
  int          csr_state = 0;
  int          csr_waited = 0;
  int          csr_completed = 0;
  int          csr_abort_requests = 0;
  int          csr_aborts_done = 0;
  logic [31:0] csr_result_data;
  logic [1:0]  csr_result_response;
  bit          csr_result_timeout = 0;

  localparam int CSR_IDLE     = 0;
  localparam int CSR_ADDRESS  = 1;
  localparam int CSR_RESPONSE = 2;

  always @(posedge reg_clk) begin
    logic [48:0] operation;
    bit          write;
    if (csr_abort_requests != csr_aborts_done) begin
      csr_aborts_done = csr_abort_requests;
      if (csr_state != CSR_IDLE) begin
        void'(csr_operations.pop_front());
        csr_result_timeout = 1'b1;
        csr_completed      = csr_completed + 1;
      end
      csr_state   = CSR_IDLE;
      csr_awvalid <= 1'b0;
      csr_wvalid  <= 1'b0;
      csr_arvalid <= 1'b0;
    end else begin
      if (csr_operations.size() > 0) begin
        operation = csr_operations[0];
        write     = operation[48];
      end else begin
        operation = '0;
        write     = 1'b0;
      end
      case (csr_state)
        CSR_IDLE: begin
          if (csr_operations.size() > 0) begin
            if (write) begin
              csr_awvalid <= 1'b1;
              csr_wvalid  <= 1'b1;
              csr_awaddr  <= operation[47:36];
              csr_wdata   <= operation[35:4];
              csr_wstrb   <= operation[3:0];
            end else begin
              csr_arvalid <= 1'b1;
              csr_araddr  <= operation[47:36];
            end
            csr_state  = CSR_ADDRESS;
            csr_waited = 0;
          end
        end
        CSR_ADDRESS: begin
          csr_waited = csr_waited + 1;
          if (write ? (csr_awvalid && csr_awready) : (csr_arvalid && csr_arready)) begin
            if (write) begin
              check(csr_wready, "wready differs from awready");
            end
            csr_awvalid <= 1'b0;
            csr_wvalid  <= 1'b0;
            csr_arvalid <= 1'b0;
            csr_state   = CSR_RESPONSE;
          end else if (csr_waited > 40) begin
            csr_state = CSR_RESPONSE;
          end
        end
        default: begin
          csr_waited = csr_waited + 1;
          if (write ? (csr_bvalid && csr_bready) : (csr_rvalid && csr_rready)) begin
            csr_result_data     = write ? 32'd0 : csr_rdata;
            csr_result_response = write ? csr_bresp : csr_rresp;
            csr_result_timeout  = 1'b0;
            csr_state           = CSR_IDLE;
            void'(csr_operations.pop_front());
            csr_completed = csr_completed + 1;
          end else if (csr_waited > 80) begin
            csr_awvalid <= 1'b0;
            csr_wvalid  <= 1'b0;
            csr_arvalid <= 1'b0;
            csr_result_timeout = 1'b1;
            csr_state          = CSR_IDLE;
            void'(csr_operations.pop_front());
            csr_completed = csr_completed + 1;
          end
        end
      endcase
    end
  end

  task automatic csr_run(input logic [48:0] operation, output logic [31:0] data,
                         output logic [1:0] response, input bit may_be_lost = 1'b0);
    int ticket;
    ticket = csr_completed + csr_operations.size() + 1;
    csr_operations.push_back(operation);
    wait (csr_completed >= ticket);
    check(may_be_lost || !csr_result_timeout, $sformatf("register access to %h timed out", operation[47:36]));
    data     = csr_result_data;
    response = csr_result_response;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response,
                           input bit may_be_lost = 1'b0);
    logic [31:0] ignored;
    csr_run({1'b1, address, data, strobe}, ignored, response, may_be_lost);
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    csr_run({1'b0, address, 32'd0, 4'd0}, data, response);
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] expected);
    logic [1:0] response;
    csr_write(address, data, strobe, response);
    check(response == expected, $sformatf("write %h: response %0d, expected %0d", address,
                                          response, expected));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    csr_read(address, data, response);
    check(data == expected && response == expected_response,
          $sformatf("read %h: %h/%0d, expected %h/%0d", address, data, response, expected,
                    expected_response));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    csr_read(ADDR_STATUS, status, response);
  endtask

  task automatic inject(logic [39:0] record, logic [1:0] expected);
    expect_write(ADDR_INJECT_LO, record[31:0], 4'hF, OKAY);
    expect_write(ADDR_INJECT_HI, {24'd0, record[39:32]}, 4'hF, OKAY);
    expect_write(ADDR_INJECT_CTRL, 32'd1, 4'hF, expected);
  endtask

  task automatic wait_inject_idle();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls = polls + 1;
    end while (status[2] && polls < 200);
    check(!status[2], "injection stays busy");
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic core_reset(int length);
    #0.3;
    rst_n = 1'b0;
    wait_cycles(length);
    #0.3;
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(int length);
    #0.3;
    reg_rst_n = 1'b0;
    csr_abort_requests = csr_abort_requests + 1;
    repeat (length) @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(dut.slices_ready && req_ready == 4'hF && rec_tready) && waited < 2000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    check(waited < 2000, "ports never opened");
  endtask

  task automatic stop_traffic();
    for (int c = 0; c < CHANNELS; c++) begin
      traffic_on[c] = 1'b0;
    end
  endtask

  task automatic drain(int limit);
    int waited;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_percent[c] = 100;
    end
    waited = 0;
    while ((outstanding_walks() > 0 || record_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    check(waited < limit, $sformatf("%0d walks still open after %0d cycles", outstanding_walks(), limit));
    wait_cycles(20);
  endtask

  function automatic void check_records();
    for (int s = 0; s < SLICES; s++) begin
      check(received[s].size() == expected_records[s].size(),
            $sformatf("slice %0d received %0d records, expected %0d", s, received[s].size(),
                      expected_records[s].size()));
      for (int i = 0; i < received[s].size() && i < expected_records[s].size(); i++) begin
        check(received[s][i] == expected_records[s][i],
              $sformatf("slice %0d record %0d: %h expected %h", s, i, received[s][i],
                        expected_records[s][i]));
      end
    end
  endfunction

  task automatic check_counters();
    logic [31:0] data;
    logic [1:0]  response;
    wait_cycles(10);
    for (int i = 0; i < 8; i++) begin
      int expected;
      expected = (i <= REFUSED_LIFETIME) ? expected_count[i] : event_count[i];
      csr_read(ADDR_COUNTERS + 12'(4 * i), data, response);
      check(data == 32'(expected) && response == OKAY,
            $sformatf("counter %0d reads %0d, expected %0d", i, data, expected));
    end
  endtask

  function automatic void clear_statistics();
    for (int c = 0; c < CHANNELS; c++) begin
      accepted_count[c]  = 0;
      completed_count[c] = 0;
      for (int s = 0; s < SLICES; s++) begin
        chunk_count[c][s] = 0;
      end
    end
    latency_max = 0;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_power_on();
    begin_test("power_on");
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(12);
    #0.3;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(20);
    check(!dut.slices_ready && req_ready == '0 && !rec_tready, "ports open before initialization");
    wait_ready();
    check(cycle > 256, "ports opened too early");
    end_test("power_on");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    begin_test("registers");
    expect_read(ADDR_ID, 32'h4D52_4C01, OKAY);
    expect_read(ADDR_TICK_PERIOD, 32'd850000, OKAY);
    expect_read(ADDR_STATUS, 32'h1, OKAY);
    expect_write(ADDR_TICK_PERIOD, 32'd2000, 4'hF, OKAY);
    expect_read(ADDR_TICK_PERIOD, 32'd2000, OKAY);
    expect_write(ADDR_TICK_PERIOD, 32'hFFAB_CDEF, 4'b0001, OKAY);
    expect_read(ADDR_TICK_PERIOD, 32'h0000_07EF, OKAY);
    expect_write(ADDR_TICK_PERIOD, 32'd5, 4'hF, OKAY);
    expect_read(ADDR_TICK_PERIOD, 32'd1024, OKAY);
    expect_write(ADDR_TICK_PERIOD, 32'h0001_0000, 4'b0100, OKAY);
    expect_read(ADDR_TICK_PERIOD, 32'h0001_0400, OKAY);
    expect_write(ADDR_INJECT_LO, 32'h1234_5678, 4'b1010, OKAY);
    expect_read(ADDR_INJECT_LO, 32'h1200_5600, OKAY);
    expect_write(ADDR_INJECT_HI, 32'hFFFF_FFA5, 4'hF, OKAY);
    expect_read(ADDR_INJECT_HI, 32'h0000_00A5, OKAY);
    expect_write(ADDR_INJECT_HI, 32'hFFFF_FF3C, 4'b1110, OKAY);
    expect_read(ADDR_INJECT_HI, 32'h0000_00A5, OKAY);
    expect_write(ADDR_INJECT_CTRL, 32'd0, 4'hF, OKAY);
    expect_read(ADDR_INJECT_CTRL, 32'd0, OKAY);
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(ADDR_STATUS, 32'h1, OKAY);
    expect_write(ADDR_ID, 32'd0, 4'hF, SLVERR);
    expect_write(ADDR_COUNTERS, 32'd0, 4'hF, SLVERR);
    expect_write(ADDR_SLICE_FREE + 12'd4, 32'd0, 4'hF, SLVERR);
    expect_write(ADDR_SLICE_EPOCH + 12'd28, 32'd0, 4'hF, SLVERR);
    expect_write(12'h018, 32'd0, 4'hF, SLVERR);
    expect_write(12'h080, 32'd0, 4'hF, SLVERR);
    expect_write(12'hFFC, 32'd0, 4'hF, SLVERR);
    expect_read(12'h018, 32'd0, SLVERR);
    expect_read(12'h01C, 32'd0, SLVERR);
    expect_read(12'h080, 32'd0, SLVERR);
    expect_read(12'h800, 32'd0, SLVERR);
    expect_read(ADDR_ID | 12'h3, 32'h4D52_4C01, OKAY);
    expect_write(ADDR_INJECT_HI | 12'h2, 32'h0000_005A, 4'h1, OKAY);
    expect_read(ADDR_INJECT_HI | 12'h1, 32'h0000_005A, OKAY);
    for (int s = 0; s < SLICES; s++) begin
      expect_read(ADDR_SLICE_FREE + 12'(4 * s), {21'd0, dut.slice_free_chunks[s]}, OKAY);
      expect_read(ADDR_SLICE_EPOCH + 12'(4 * s), {24'd0, dut.slice_epoch[s]}, OKAY);
    end
    // Back-to-back reads with the ready held, and a slow response ready
    csr_rready = 1'b0;
    @(posedge reg_clk);
    csr_arvalid <= 1'b1;
    csr_araddr  <= ADDR_ID;
    repeat (6) @(posedge reg_clk);
    check(csr_rvalid && csr_rdata == 32'h4D52_4C01, "held read response lost");
    check(!csr_arready, "second read taken while the response waits");
    csr_rready  = 1'b1;
    csr_arvalid <= 1'b0;
    repeat (4) @(posedge reg_clk);
    csr_read(ADDR_TICK_PERIOD, data, response);
    check(data == 32'h0001_0400, "read after held response");
    csr_bready = 1'b0;
    @(posedge reg_clk);
    csr_awvalid <= 1'b1;
    csr_wvalid  <= 1'b1;
    csr_awaddr  <= ADDR_TICK_PERIOD;
    csr_wdata   <= 32'd3000;
    csr_wstrb   <= 4'hF;
    repeat (6) @(posedge reg_clk);
    check(csr_bvalid && !csr_awready, "held write response");
    csr_bready  = 1'b1;
    csr_awvalid <= 1'b0;
    csr_wvalid  <= 1'b0;
    repeat (4) @(posedge reg_clk);
    expect_read(ADDR_TICK_PERIOD, 32'd3000, OKAY);
    // A write address alone is taken and held until its data arrives
    @(posedge reg_clk);
    check(csr_awready && csr_wready, "write channels not ready while idle");
    csr_awvalid <= 1'b1;
    csr_awaddr  <= ADDR_TICK_PERIOD;
    @(posedge reg_clk);
    csr_awvalid <= 1'b0;
    repeat (4) @(posedge reg_clk);
    check(!csr_awready && csr_wready && !csr_bvalid, "write address alone not held");
    csr_bready = 1'b0;
    csr_wvalid <= 1'b1;
    csr_wdata  <= 32'd850000;
    csr_wstrb  <= 4'hF;
    @(posedge reg_clk);
    csr_wvalid <= 1'b0;
    repeat (2) @(posedge reg_clk);
    check(csr_bvalid && csr_bresp == OKAY, "write with the data after the address");
    csr_bready = 1'b1;
    repeat (2) @(posedge reg_clk);
    expect_read(ADDR_TICK_PERIOD, 32'd850000, OKAY);
    end_test("registers");
  endtask

  task automatic test_latency();
    begin_test("latency");
    clear_statistics();
    for (int s = 0; s < SLICES; s++) begin
      for (int g = 0; g < 4; g++) begin
        enqueue_request((s + g) % CHANNELS, s * 256 + 17 * g + 11);
        wait_cycles(40);
        check(latency_last == LATENCY, $sformatf("slice %0d: first chunk after %0d cycles, expected %0d",
                                                  s, latency_last, LATENCY));
      end
    end
    $display("latency: handshake to rsp_valid %0d cycles, skid register to rsp_valid %0d", latency_max,
             latency_max - 1);
    drain(200);
    end_test("latency");
  endtask

  task automatic test_traffic(int cycles, int percent);
    begin_test($sformatf("traffic_%0d", percent));
    clear_statistics();
    traffic_slices = 8'hFF;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_percent[c] = percent;
      traffic_on[c]    = 1'b1;
    end
    wait_cycles(cycles);
    stop_traffic();
    drain(5000);
    $display("traffic: %0d %0d %0d %0d walks, %0d cycles", completed_count[0], completed_count[1],
             completed_count[2], completed_count[3], cycles);
    for (int c = 0; c < CHANNELS; c++) begin
      check(completed_count[c] == accepted_count[c], "walks lost");
      check(completed_count[c] > cycles / 40, $sformatf("channel %0d served too little", c));
    end
    end_test($sformatf("traffic_%0d", percent));
  endtask

  task automatic test_request_fairness();
    int low;
    int high;
    begin_test("request_fairness");
    clear_statistics();
    traffic_slices = 8'h01;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_percent[c] = 100;
      traffic_on[c]    = 1'b1;
    end
    wait_cycles(4000);
    stop_traffic();
    drain(2000);
    low  = accepted_count[0];
    high = accepted_count[0];
    for (int c = 1; c < CHANNELS; c++) begin
      low  = (accepted_count[c] < low)  ? accepted_count[c] : low;
      high = (accepted_count[c] > high) ? accepted_count[c] : high;
    end
    $display("request fairness, one slice: %0d %0d %0d %0d walks", accepted_count[0],
             accepted_count[1], accepted_count[2], accepted_count[3]);
    check(high - low <= high / 20, "channels unevenly served by one slice");
    end_test("request_fairness");
  endtask

  task automatic test_merge_fairness();
    int contended;
    begin_test("merge_fairness");
    clear_statistics();
    contended        = merge_contended;
    traffic_slices   = 8'hFF;
    ready_percent[0] = 10;
    traffic_on[0]    = 1'b1;
    wait_cycles(8000);
    stop_traffic();
    $display("merge fairness, one channel at 10%%: %0d contended merges, chunks per slice %0d %0d %0d %0d %0d %0d %0d %0d",
             merge_contended - contended,
             chunk_count[0][0], chunk_count[0][1], chunk_count[0][2], chunk_count[0][3],
             chunk_count[0][4], chunk_count[0][5], chunk_count[0][6], chunk_count[0][7]);
    check(merge_contended - contended > 500, "merges rarely contended");
    check(merge_violations == 0, "an input waited longer than one round");
    drain(3000);
    end_test("merge_fairness");
  endtask

  task automatic test_credits();
    int served [CHANNELS];
    begin_test("credits");
    clear_statistics();
    traffic_slices   = 8'hFF;
    ready_percent[0] = 0;
    ready_percent[1] = 0;
    ready_percent[2] = 100;
    ready_percent[3] = 100;
    for (int c = 0; c < CHANNELS; c++) begin
      traffic_on[c] = 1'b1;
    end
    wait_cycles(1000);
    for (int c = 0; c < CHANNELS; c++) begin
      served[c] = completed_count[c];
    end
    wait_cycles(4000);
    $display("credits, channels 0 and 1 held: %0d %0d %0d %0d walks in 4000 cycles",
             completed_count[0] - served[0], completed_count[1] - served[1],
             completed_count[2] - served[2], completed_count[3] - served[3]);
    check(completed_count[0] == served[0] && completed_count[1] == served[1], "held channels moved");
    check(completed_count[2] - served[2] > 1000, "channel 2 starved by held channels");
    check(completed_count[3] - served[3] > 1000, "channel 3 starved by held channels");
    stop_traffic();
    drain(5000);
    for (int c = 0; c < CHANNELS; c++) begin
      check(completed_count[c] == accepted_count[c], "walks lost after release");
    end
    end_test("credits");
  endtask

  task automatic test_intake();
    int blocked;
    begin_test("intake");
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 6; i++) begin
        record_queue.push_back(make_record(s * 256 + 3 * i, $urandom_range(4095), $urandom_range(255),
                                           $urandom_range(1)));
      end
    end
    record_queue.push_back(make_record(5, 1, 0, 0));
    record_queue.push_back(make_record(6, 2, 0, 1));
    record_queue.push_back(make_record(7, 3, 1, 0));
    record_queue.push_back(make_record(8, 4, 127, 0));
    record_queue.push_back(make_record(9, 5, 128, 0));
    record_queue.push_back(make_record(10, 6, 255, 0));
    record_queue.push_back(make_record(11, 7, 40, 2));
    record_queue.push_back(make_record(12, 8, 40, 3));
    record_queue.push_back(make_record(13, 12'h800, 40, 0));
    record_queue.push_back(make_record(14, 12'h801, 40, 1));
    drain(500);
    check_records();
    // Head-of-line blocking behind a held slice
    hold_records[2] = 1'b1;
    for (int i = 0; i < 12; i++) begin
      record_queue.push_back(make_record(2 * 256 + i, i, 9, 0));
    end
    for (int i = 0; i < 3; i++) begin
      record_queue.push_back(make_record(5 * 256 + i, i, 9, 1));
    end
    blocked = 0;
    repeat (200) begin
      @(posedge clk);
      if (rec_tvalid && !rec_tready) begin
        blocked = blocked + 1;
      end
    end
    check(blocked > 150, "stream not held by a full queue");
    check(received[5].size() == expected_records[5].size(), $sformatf("records passed a blocked head: %0d of %0d", received[5].size(), expected_records[5].size()));
    check(received[2].size() + 6 <= expected_records[2].size() + record_queue.size(), "held slice took records");
    hold_records[2] = 1'b0;
    drain(500);
    check_records();
    check_counters();
    end_test("intake");
  endtask

  task automatic test_injection();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  response;
    logic [39:0] record;
    int          count_before;
    begin_test("injection");
    record = make_record(3 * 256 + 77, 12'h123, 20, 0);
    count_before = received[3].size();
    inject(record, OKAY);
    model_record(record);
    wait_inject_idle();
    wait_cycles(20);
    check(received[3].size() == count_before + 1, "injected record not delivered");
    check_records();
    // Busy while the intake is blocked, then injected ahead of the stream
    hold_records[6] = 1'b1;
    count_before    = expected_records[6].size();
    for (int i = 0; i < 10; i++) begin
      record_queue.push_back(make_record(6 * 256 + i, i, 9, 0));
    end
    wait_cycles(60);
    record = make_record(6 * 256 + 200, 12'h456, 30, 1);
    inject(record, OKAY);
    read_status(status);
    check(status[2], "inject_busy not set while blocked");
    // The staging registers hold the record until the handshake ends
    expect_write(ADDR_INJECT_LO, 32'hDEAD_BEEF, 4'hF, SLVERR);
    expect_write(ADDR_INJECT_HI, 32'h0000_00FF, 4'hF, SLVERR);
    expect_write(ADDR_INJECT_CTRL, 32'd1, 4'hF, SLVERR);
    csr_read(ADDR_INJECT_LO, data, response);
    check(data == record[31:0] && response == OKAY, $sformatf("INJECT_LO changed while busy: %h", data));
    csr_read(ADDR_INJECT_HI, data, response);
    check(data == {24'd0, record[39:32]} && response == OKAY, $sformatf("INJECT_HI changed while busy: %h", data));
    // Stream records 0 to 4 wait in the queue, 5 in the decode stage and 6 and
    // 7 in the stream buffer, so the injection lands between 5 and 6.
    model_record(record);
    expected_records[6].insert(count_before + 6, expected_records[6].pop_back());
    hold_records[6] = 1'b0;
    wait_inject_idle();
    wait_cycles(50);
    check_records();
    check_counters();
    end_test("injection");
  endtask

  task automatic test_aging();
    longint first;
    int     ticks;
    begin_test("aging");
    for (int s = 0; s < SLICES; s++) begin
      tick_log[s].delete();
    end
    wait_cycles(3000);
    expect_write(ADDR_TICK_PERIOD, 32'd1024, 4'hF, OKAY);
    wait_cycles(20);
    check(tick_log[0].size() == 1, "no tick when the period drops below the count");
    for (int s = 0; s < SLICES; s++) begin
      tick_log[s].delete();
    end
    wait_cycles(10 * 1024);
    ticks = tick_log[0].size();
    check(ticks >= 9 && ticks <= 11, $sformatf("%0d ticks in 10 periods", ticks));
    for (int s = 1; s < SLICES; s++) begin
      check(tick_log[s] == tick_log[0], $sformatf("slice %0d ticks differ from slice 0", s));
    end
    for (int i = 1; i < ticks; i++) begin
      check(tick_log[0][i] - tick_log[0][i-1] == 1024, "tick period");
    end
    expect_write(ADDR_TICK_PERIOD, 32'd3000, 4'hF, OKAY);
    wait_cycles(20);
    first = tick_log[0][tick_log[0].size() - 1];
    wait_cycles(7000);
    check(tick_log[0].size() >= ticks + 2, "ticks at 3000");
    check(tick_log[0][tick_log[0].size() - 1] - tick_log[0][tick_log[0].size() - 2] == 3000,
          "tick period 3000");
    check(first > 0, "tick log");
    for (int s = 0; s < SLICES; s++) begin
      expect_read(ADDR_SLICE_EPOCH + 12'(4 * s), {24'd0, dut.slice_epoch[s]}, OKAY);
      expect_read(ADDR_SLICE_FREE + 12'(4 * s), {21'd0, dut.slice_free_chunks[s]}, OKAY);
    end
    check(dut.slice_epoch[0] != 8'd0, "epoch never advanced");
    check_counters();
    check(event_count[TICKS_SKIPPED] > 0 && event_count[EXPIRY_PRUNES] > 0, "aging events missing");
    expect_write(ADDR_TICK_PERIOD, 32'd850000, 4'hF, OKAY);
    end_test("aging");
  endtask

  task automatic test_scan();
    logic [SCAN_WIDTH-1:0] pattern;
    begin_test("scan");
    for (int i = 0; i < SCAN_WIDTH; i++) begin
      pattern[i] = 1'($urandom);
    end
    scan_in = pattern;
    scan_en = 1'b1;
    wait_cycles(2);
    check(scan_out[TOP_CHAINS-1:0] == '0, "top chains not tied low");
    check(scan_out[SCAN_WIDTH-1:TOP_CHAINS] == pattern[SCAN_WIDTH-1:TOP_CHAINS], "slice chain wiring");
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(2);
    end_test("scan");
  endtask

  // Core reset alone in the middle of requests, responses, records and an
  // injection, at the minimum length, then the first access after it
  task automatic test_core_reset(int length, int delay);
    logic [31:0] status;
    begin_test($sformatf("core_reset_%0d_%0d", length, delay));
    expect_write(ADDR_TICK_PERIOD, 32'd4321, 4'hF, OKAY);
    clear_statistics();
    traffic_slices = 8'hFF;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_percent[c] = 60;
      traffic_on[c]    = 1'b1;
    end
    hold_records[1] = 1'b1;
    for (int i = 0; i < 12; i++) begin
      record_queue.push_back(make_record(256 + i, i, 5, 0));
    end
    wait_cycles(80);
    inject(make_record(256 + 99, 99, 5, 0), OKAY);
    wait_cycles(delay);
    core_reset_seen = 1'b0;
    core_reset(length);
    hold_records[1] = 1'b0;
    check(core_reset_seen, "core reset not seen at the top");
    // Requests and records are offered from before the ports open
    for (int c = 0; c < CHANNELS; c++) begin
      traffic_on[c] = 1'b0;
    end
    wait_cycles(8);
    clear_statistics();
    for (int c = 0; c < CHANNELS; c++) begin
      enqueue_request(c, c * 512 + 40);
      ready_percent[c] = 100;
    end
    record_queue.push_back(make_record(7 * 256 + 1, 1, 1, 0));
    read_status(status);
    check(status[3], "inject_lost not set");
    check(!status[0] && !status[2], "status during initialization");
    inject(make_record(0, 0, 1, 0), SLVERR);
    expect_read(ADDR_TICK_PERIOD, 32'd4321, OKAY);
    wait_ready();
    wait_cycles(40);
    check(completed_count[0] == 1 && completed_count[1] == 1 && completed_count[2] == 1 &&
          completed_count[3] == 1, "first requests after reset");
    check(latency_max == LATENCY, $sformatf("first access latency %0d", latency_max));
    check_records();
    check_counters();
    expect_write(ADDR_STATUS, 32'h8, 4'h1, OKAY);
    expect_read(ADDR_STATUS, 32'h1, OKAY);
    traffic_slices = 8'hFF;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_percent[c] = 70;
      traffic_on[c]    = 1'b1;
    end
    wait_cycles(500);
    stop_traffic();
    drain(3000);
    check_records();
    expect_write(ADDR_TICK_PERIOD, 32'd850000, 4'hF, OKAY);
    end_test($sformatf("core_reset_%0d_%0d", length, delay));
  endtask

  task automatic test_core_reset_status();
    logic [31:0] status;
    begin_test("core_reset_status");
    fork
      core_reset(60);
      begin
        wait_cycles(12);
        read_status(status);
        check(status[1] && !status[0], "STATUS during core reset");
      end
    join
    wait_ready();
    read_status(status);
    check(status == 32'h1, "STATUS after core reset");
    end_test("core_reset_status");
  endtask

  // Register reset alone while the core is busy and a read is in flight, then
  // a read offered in the first cycle after the reset ends. A read offered
  // before the reset reaches the port may be taken and lost with it.
  task automatic test_reg_reset(int delay);
    logic [31:0] data;
    logic [1:0]  response;
    int          ticket;
    begin_test($sformatf("reg_reset_%0d", delay));
    expect_write(ADDR_TICK_PERIOD, 32'd7777, 4'hF, OKAY);
    clear_statistics();
    traffic_slices = 8'hFF;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_percent[c] = 60;
      traffic_on[c]    = 1'b1;
    end
    wait_cycles(100);
    csr_operations.push_back({1'b0, ADDR_ID, 36'd0});
    repeat (delay) @(posedge clk);
    reg_reset(REG_RESET_MIN);
    ticket = csr_completed + csr_operations.size() + 1;
    csr_operations.push_back({1'b0, ADDR_TICK_PERIOD, 36'd0});
    wait (csr_completed >= ticket);
    check(!csr_result_timeout && csr_result_data == 32'd850000 && csr_result_response == OKAY,
          $sformatf("first read after register reset: %h", csr_result_data));
    wait_cycles(500);
    stop_traffic();
    drain(3000);
    for (int c = 0; c < CHANNELS; c++) begin
      check(completed_count[c] == accepted_count[c] && completed_count[c] > 20, "core traffic disturbed");
    end
    csr_read(ADDR_STATUS, data, response);
    check(data == 32'h1, "STATUS after register reset");
    end_test($sformatf("reg_reset_%0d", delay));
  endtask

  task automatic test_both_resets(int delay);
    begin_test($sformatf("both_resets_%0d", delay));
    clear_statistics();
    traffic_slices = 8'hFF;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_percent[c] = 50;
      traffic_on[c]    = 1'b1;
    end
    for (int i = 0; i < 20; i++) begin
      record_queue.push_back(make_record($urandom_range(2047), i, 3, 0));
    end
    wait_cycles(delay);
    fork
      core_reset(CORE_RESET_MIN);
      reg_reset(REG_RESET_MIN);
    join
    stop_traffic();
    wait_ready();
    clear_statistics();
    for (int c = 0; c < CHANNELS; c++) begin
      traffic_on[c] = 1'b1;
    end
    wait_cycles(300);
    stop_traffic();
    drain(3000);
    expect_read(ADDR_TICK_PERIOD, 32'd850000, OKAY);
    for (int c = 0; c < CHANNELS; c++) begin
      check(completed_count[c] == accepted_count[c] && completed_count[c] > 5, "traffic after both resets");
    end
    end_test($sformatf("both_resets_%0d", delay));
  endtask

  // A reset at every cycle of the injection handshake
  task automatic test_injection_cut(bit core_side);
    string name;
    name = core_side ? "injection_cut_by_core_reset" : "injection_cut_by_reg_reset";
    begin_test(name);
    for (int offset = 0; offset < 24; offset++) begin
      logic [39:0] record;
      logic [31:0] status;
      int          delivered;
      bit          acknowledged;
      wait_ready();
      expect_write(ADDR_STATUS, 32'h8, 4'h1, OKAY);
      record = make_record(4 * 256 + offset, 12'h300 + offset, 7, 0);
      expect_write(ADDR_INJECT_LO, record[31:0], 4'hF, OKAY);
      expect_write(ADDR_INJECT_HI, {24'd0, record[39:32]}, 4'hF, OKAY);
      received[4].delete();
      acknowledged = 1'b0;
      fork
        begin
          logic [1:0] response;
          csr_write(ADDR_INJECT_CTRL, 32'd1, 4'hF, response, !core_side);
        end
        begin
          repeat (4 + offset) @(posedge clk);
          if (core_side) begin
            core_reset(CORE_RESET_MIN);
          end else begin
            reg_reset(REG_RESET_MIN);
          end
        end
        begin
          repeat (4 + offset + 12) begin
            @(posedge clk);
            if (dut.inject_ack && !dut.core_rst) begin
              acknowledged = 1'b1;
            end
          end
        end
      join
      wait_ready();
      wait_cycles(40);
      delivered = 0;
      for (int i = 0; i < received[4].size(); i++) begin
        if (received[4][i][19:8] == record[22:11]) begin
          delivered = delivered + 1;
        end
      end
      read_status(status);
      if (core_side) begin
        check(delivered == 0, $sformatf("offset %0d: record applied after the core reset", offset));
        check(!status[2], "busy after core reset");
      end else begin
        check(delivered == (acknowledged ? 1 : 0),
              $sformatf("offset %0d: delivered %0d times, acknowledged %0b", offset, delivered, acknowledged));
        check(status[3:2] == 2'b00, "register reset left injection state");
      end
    end
    end_test(name);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    rec_tvalid   = 1'b0;
    rec_tdata    = '0;
    req_valid    = '0;
    req_group    = '0;
    req_tag      = '0;
    rsp_ready    = '0;
    csr_awvalid  = 1'b0;
    csr_awaddr   = '0;
    csr_wvalid   = 1'b0;
    csr_wdata    = '0;
    csr_wstrb    = '0;
    csr_bready   = 1'b1;
    csr_arvalid  = 1'b0;
    csr_araddr   = '0;
    csr_rready   = 1'b1;
    scan_en      = 1'b0;
    scan_in      = '0;
    hold_records = '0;
    flush        = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_percent[c] = 100;
      traffic_on[c]    = 1'b0;
    end

    test_power_on();
    test_registers();
    test_latency();
    test_traffic(3000, 100);
    test_traffic(3000, 40);
    test_request_fairness();
    test_merge_fairness();
    test_credits();
`ifdef REAL_SLICE
    // Records would change the lists, and the stub controls are missing
    for (int delay = 0; delay < 2; delay++) begin
      test_reg_reset(delay);
    end
`else
    test_intake();
    test_injection();
    test_aging();
    test_scan();
    test_core_reset(CORE_RESET_MIN, 13);
    test_core_reset(CORE_RESET_MIN, 250);
    test_core_reset(20, 77);
    test_core_reset_status();
    for (int delay = 0; delay < 4; delay++) begin
      test_reg_reset(delay);
    end
    test_both_resets(150);
    test_both_resets(333);
    test_injection_cut(1'b1);
    test_injection_cut(1'b0);
`endif

    if (errors + stub_errors != errors_counted) begin
      $display("FAIL errors outside the tests");
      tests_failed = tests_failed + 1;
    end
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  // Overall limit
  initial begin
    #4000000;
    $display("ERROR: time limit");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule

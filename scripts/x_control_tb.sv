// ============================================================================
// x_control_tb.sv  Four-state driver for the control-output check
// ============================================================================

`timescale 1ns/1ps

module x_control_tb;

  import mrl_pkg::*;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  localparam real CLK_HALF_NS          = 0.58825;
  localparam int  CORE_RESET_CYCLES    = 8;
  localparam int  CORE_RESET_LATENCY   = 5;
  localparam int  REG_RESET_CYCLES     = 4;
  localparam int  REG_RESET_LATENCY    = 3;
  localparam int  READY_TIMEOUT_CYCLES = 2000;

  // First clk cycle, counted from the fall of both reset pins, at which every
  // register of a domain has been cleared
  int core_check_from = CORE_RESET_CYCLES + CORE_RESET_LATENCY;
  int reg_check_from  = 2 * (REG_RESET_CYCLES + REG_RESET_LATENCY);
  int traffic_cycles  = 2500;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic                           clk = 1'b0;
  logic                           reg_clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           reg_rst_n = 1'b0;
  logic                           rec_tvalid = 1'b0;
  logic                           rec_tready;
  logic [RECORD_BITS-1:0]         rec_tdata = '0;
  logic [CHANNELS-1:0]            req_valid = '0;
  logic [CHANNELS-1:0]            req_ready;
  logic [CHANNELS*GROUP_BITS-1:0] req_group = '0;
  logic [CHANNELS*TAG_BITS-1:0]   req_tag = '0;
  logic [CHANNELS-1:0]            rsp_valid;
  logic [CHANNELS-1:0]            rsp_ready = '0;
  logic [CHANNELS*CHUNK_BITS-1:0] rsp_data;
  logic                           csr_awvalid = 1'b0;
  logic                           csr_awready;
  logic [11:0]                    csr_awaddr = '0;
  logic                           csr_wvalid = 1'b0;
  logic                           csr_wready;
  logic [31:0]                    csr_wdata = '0;
  logic [3:0]                     csr_wstrb = '0;
  logic                           csr_bvalid;
  logic                           csr_bready = 1'b0;
  logic [1:0]                     csr_bresp;
  logic                           csr_arvalid = 1'b0;
  logic                           csr_arready;
  logic [11:0]                    csr_araddr = '0;
  logic                           csr_rvalid;
  logic                           csr_rready = 1'b0;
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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both edges are made in one process, so that no register of either clock
  // sees the other clock's new values in the same time step.
  int cycle = 0;

  initial begin
    if ($value$plusargs("core_check_from=%d", core_check_from)) begin
      reg_check_from = core_check_from;
    end
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    forever begin
      #(CLK_HALF_NS);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      cycle++;
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------

  int core_samples = 0;
  int reg_samples = 0;
  int unknown_count = 0;
  int data_unknown_count = 0;

  task automatic report_unknown(input string name, input logic [31:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("XCHECK unknown %s = %b at cycle %0d (%0t)", name, value, cycle, $time);
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= core_check_from) begin
      core_samples++;
      if ($isunknown(rec_tready)) report_unknown("rec_tready", rec_tready);
      if ($isunknown(req_ready))  report_unknown("req_ready", req_ready);
      if ($isunknown(rsp_valid))  report_unknown("rsp_valid", rsp_valid);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (rsp_valid[channel] === 1'b1 && $isunknown(rsp_data[channel*CHUNK_BITS +: CHUNK_BITS])) begin
          data_unknown_count++;
        end
      end
    end
    if (cycle >= reg_check_from) begin
      reg_samples++;
      if ($isunknown(csr_awready)) report_unknown("csr_awready", csr_awready);
      if ($isunknown(csr_wready))  report_unknown("csr_wready", csr_wready);
      if ($isunknown(csr_bvalid))  report_unknown("csr_bvalid", csr_bvalid);
      if ($isunknown(csr_bresp))   report_unknown("csr_bresp", csr_bresp);
      if ($isunknown(csr_arready)) report_unknown("csr_arready", csr_arready);
      if ($isunknown(csr_rvalid))  report_unknown("csr_rvalid", csr_rvalid);
      if ($isunknown(csr_rresp))   report_unknown("csr_rresp", csr_rresp);
      if (csr_rvalid === 1'b1 && $isunknown(csr_rdata)) data_unknown_count++;
    end
  end

  // --------------------------------------------------------------------------
  // Ready values seen in mid-cycle
  // --------------------------------------------------------------------------

  // Outputs change only after a rising edge, so the value in mid-cycle is the
  // one that the next rising edge samples.
  logic                rec_ready_seen;
  logic [CHANNELS-1:0] req_ready_seen;
  logic                awready_seen;
  logic                wready_seen;
  logic                bvalid_seen;
  logic                arready_seen;
  logic                rvalid_seen;

  always @(negedge clk) begin
    rec_ready_seen = rec_tready;
    req_ready_seen = req_ready;
  end

  always @(negedge reg_clk) begin
    awready_seen = csr_awready;
    wready_seen  = csr_wready;
    bvalid_seen  = csr_bvalid;
    arready_seen = csr_arready;
    rvalid_seen  = csr_rvalid;
  end

  // --------------------------------------------------------------------------
  // Records and requests
  // --------------------------------------------------------------------------

  logic traffic = 1'b0;
  int   records_sent = 0;
  int   requests_sent = 0;
  int   chunks_taken = 0;

  // Groups 0 to 15 of every slice, so that walks find members
  function automatic logic [GROUP_BITS-1:0] random_group();
    return {3'($urandom_range(7)), 4'b0, 4'($urandom_range(15))};
  endfunction

  function automatic logic [RECORD_BITS-1:0] random_record();
    logic [RECORD_BITS-1:0] record = '0;
    int choice = $urandom_range(99);
    record[10:0]  = random_group();
    record[22:11] = 12'($urandom_range(31));
    record[30:23] = 8'($urandom_range(1, 3));
    record[32:31] = choice < 70 ? 2'd0 : choice < 95 ? 2'd1 : 2'd2;
    record[34:33] = 2'($urandom_range(2));
    if (choice == 99) begin
      record[30:23] = 8'd0;
    end
    return record;
  endfunction

  always @(posedge clk) begin
    if (rec_tvalid && rec_ready_seen === 1'b1) begin
      records_sent++;
    end
    if (!rec_tvalid || rec_ready_seen === 1'b1) begin
      rec_tvalid <= traffic && $urandom_range(3) != 0;
      rec_tdata  <= random_record();
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (req_valid[channel] && req_ready_seen[channel] === 1'b1) begin
        requests_sent++;
      end
      if (!req_valid[channel] || req_ready_seen[channel] === 1'b1) begin
        req_valid[channel] <= traffic && $urandom_range(1) != 0;
        req_group[channel*GROUP_BITS +: GROUP_BITS] <= random_group();
        req_tag[channel*TAG_BITS +: TAG_BITS] <= TAG_BITS'($urandom);
      end
      if (rsp_valid[channel] === 1'b1 && rsp_ready[channel]) begin
        chunks_taken++;
      end
      rsp_ready[channel] <= $urandom_range(3) != 0;
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken = 0;
    bit data_taken = 0;
    int waited = 0;
    @(posedge reg_clk);
    csr_awvalid <= 1'b1;
    csr_awaddr  <= address;
    csr_wvalid  <= 1'b1;
    csr_wdata   <= data;
    csr_wstrb   <= 4'hf;
    while (!(address_taken && data_taken)) begin
      @(posedge reg_clk);
      if (!address_taken && awready_seen === 1'b1) begin
        address_taken = 1;
        csr_awvalid <= 1'b0;
      end
      if (!data_taken && wready_seen === 1'b1) begin
        data_taken = 1;
        csr_wvalid <= 1'b0;
      end
      if (++waited > READY_TIMEOUT_CYCLES) $fatal(1, "XCHECK no write handshake at 0x%03h", address);
    end
    csr_bready <= 1'b1;
    do begin
      @(posedge reg_clk);
      if (++waited > READY_TIMEOUT_CYCLES) $fatal(1, "XCHECK no write response at 0x%03h", address);
    end while (bvalid_seen !== 1'b1);
    response = csr_bresp;
    csr_bready <= 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(posedge reg_clk);
    csr_arvalid <= 1'b1;
    csr_araddr  <= address;
    do begin
      @(posedge reg_clk);
      if (++waited > READY_TIMEOUT_CYCLES) $fatal(1, "XCHECK no read handshake at 0x%03h", address);
    end while (arready_seen !== 1'b1);
    csr_arvalid <= 1'b0;
    csr_rready  <= 1'b1;
    do begin
      @(posedge reg_clk);
      if (++waited > READY_TIMEOUT_CYCLES) $fatal(1, "XCHECK no read response at 0x%03h", address);
    end while (rvalid_seen !== 1'b1);
    data = csr_rdata;
    response = csr_rresp;
    csr_rready <= 1'b0;
  endtask

  task automatic wait_ready();
    int waited = 0;
    do begin
      @(posedge clk);
      if (++waited > READY_TIMEOUT_CYCLES) $fatal(1, "XCHECK rec_tready not high %0d cycles after reset", waited);
    end while (rec_ready_seen !== 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] value;
  logic [1:0]  response;

  initial begin
    // Both resets at their minimum length from power-up
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_HALF_NS / 2) rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(CLK_HALF_NS / 2) reg_rst_n = 1'b1;
      end
    join
    wait_ready();
    $display("XCHECK ready at cycle %0d", cycle);

    // Register accesses, a short tick period and an unmapped address
    csr_read(12'h000, value, response);
    $display("XCHECK ID 0x%08h response %0d", value, response);
    csr_write(12'h004, 32'd1024, response);
    csr_read(12'h0f0, value, response);
    $display("XCHECK unmapped read response %0d", response);
    csr_write(12'h000, 32'd0, response);
    $display("XCHECK read-only write response %0d", response);

    // Traffic, with ticks and expiries
    traffic = 1'b1;
    repeat (traffic_cycles) @(posedge clk);

    // Core reset alone in mid-traffic
    @(posedge clk);
    #(CLK_HALF_NS / 2) rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_HALF_NS / 2) rst_n = 1'b1;
    wait_ready();
    repeat (traffic_cycles / 4) @(posedge clk);

    // Register reset alone, with no access open
    @(posedge reg_clk);
    #(CLK_HALF_NS / 2) reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(CLK_HALF_NS / 2) reg_rst_n = 1'b1;
    wait_reg_cycles(REG_RESET_CYCLES + REG_RESET_LATENCY);
    csr_read(12'h008, value, response);
    $display("XCHECK status 0x%08h after register reset", value);

    // Record injection through the register port
    csr_write(12'h00c, 32'h0080_8005, response);
    csr_write(12'h010, 32'h0000_0000, response);
    csr_write(12'h014, 32'h0000_0001, response);
    $display("XCHECK injection response %0d", response);
    repeat (traffic_cycles / 4) @(posedge clk);

    // Drain
    traffic = 1'b0;
    repeat (200) @(posedge clk);
    $display("XCHECK records %0d, requests %0d, chunks %0d", records_sent, requests_sent, chunks_taken);
    $display("XCHECK samples core %0d, register %0d, from cycles %0d and %0d",
             core_samples, reg_samples, core_check_from, reg_check_from);
    $display("XCHECK unknown control %0d, unknown data under valid %0d", unknown_count, data_unknown_count);
    $display("XCHECK END");
    $finish;
  end

endmodule

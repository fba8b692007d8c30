// ============================================================================
// mrl.sv  Multicast replication-list manager, top level
// ============================================================================

module mrl
  import mrl_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              reg_clk,
  input  logic                              reg_rst_n,

  // Record stream
  input  logic                              rec_tvalid,
  output logic                              rec_tready,
  input  logic [RECORD_BITS-1:0]            rec_tdata,

  // Replication requests
  input  logic [CHANNELS-1:0]               req_valid,
  output logic [CHANNELS-1:0]               req_ready,
  input  logic [CHANNELS*GROUP_BITS-1:0]    req_group,
  input  logic [CHANNELS*TAG_BITS-1:0]      req_tag,

  // Replication responses
  output logic [CHANNELS-1:0]               rsp_valid,
  input  logic [CHANNELS-1:0]               rsp_ready,
  output logic [CHANNELS*CHUNK_BITS-1:0]    rsp_data,

  // Register port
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

  // Scan
  input  logic                              scan_en,
  input  logic [SCAN_WIDTH-1:0]             scan_in,
  output logic [SCAN_WIDTH-1:0]             scan_out
);

  // --------------------------------------------------------------------------
  // Slice connections
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]                              slice_rst;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0]       slice_scan_out;
  logic [SLICES-1:0]                              slice_rec_valid;
  logic [SLICES-1:0]                              slice_rec_ready;
  logic [SLICES-1:0][SLICE_GROUP_BITS-1:0]        slice_rec_group;
  logic [SLICES-1:0][ID_BITS-1:0]                 slice_rec_id;
  logic [SLICES-1:0][6:0]                         slice_rec_lifetime;
  logic [SLICES-1:0]                              slice_rec_prune;
  logic [SLICES-1:0]                              slice_tick;
  logic [SLICES-1:0]                              slice_init_done;
  logic [SLICES-1:0][10:0]                        slice_free_chunks;
  logic [SLICES-1:0][EPOCH_BITS-1:0]              slice_epoch;
  logic [SLICES-1:0]                              slice_join_refused;
  logic [SLICES-1:0]                              slice_prune_missed;
  logic [SLICES-1:0]                              slice_expiry_pruned;
  logic [SLICES-1:0]                              slice_tick_skipped;
  logic [SLICES-1:0]                              slice_req_valid;
  logic [SLICES-1:0][1:0]                         slice_req_channel;
  logic [SLICES-1:0][SLICE_GROUP_BITS-1:0]        slice_req_group;
  logic [SLICES-1:0][TAG_BITS-1:0]                slice_req_tag;
  logic [SLICES-1:0][CHANNELS-1:0]                slice_walk_done;
  logic [SLICES-1:0][CHANNELS-1:0]                slice_lane_valid;
  logic [SLICES-1:0][CHANNELS*CHUNK_BITS-1:0]     slice_lane_data;
  logic [SLICES-1:0][CHANNELS-1:0]                slice_lane_ready;

  // Applied joins and prunes have no counter in the register map.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0]                              slice_join_applied;
  logic [SLICES-1:0]                              slice_prune_applied;
  /* verilator lint_on UNUSEDSIGNAL */

  // The top's own scan chains are stitched after floorplan, so their inputs
  // are open and their outputs tied low in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0]                     top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[TOP_SCAN_CHAINS-1:0];
  assign scan_out    = {slice_scan_out, {TOP_SCAN_CHAINS{1'b0}}};

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst;
  logic core_in_reset;
  logic slices_ready;
  logic port_rst;
  logic reg_rst;
  logic reg_port_rst;

  mrl_reset_dist u_reset_dist (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .slice_init_done (slice_init_done),
    .slice_rst       (slice_rst),
    .core_rst        (core_rst),
    .core_in_reset   (core_in_reset),
    .slices_ready    (slices_ready),
    .port_rst        (port_rst),
    .reg_rst         (reg_rst),
    .reg_port_rst    (reg_port_rst)
  );

  // --------------------------------------------------------------------------
  // Record intake
  // --------------------------------------------------------------------------

  logic                        inject_req;
  logic [REC_PROTOCOL_LSB-1:0] inject_record;
  logic                        inject_ack;
  logic                        intake_accepted;
  logic                        intake_refused_opcode;
  logic                        intake_refused_lifetime;

  mrl_record_intake u_record_intake (
    .clk              (clk),
    .rst              (core_rst),
    .port_rst         (port_rst),
    .scan_en          (scan_en),
    .rec_tvalid       (rec_tvalid),
    .rec_tready       (rec_tready),
    .rec_tdata        (rec_tdata),
    .inject_req       (inject_req),
    .inject_record    (inject_record),
    .inject_ack       (inject_ack),
    .queue_valid      (slice_rec_valid),
    .queue_ready      (slice_rec_ready),
    .queue_group      (slice_rec_group),
    .queue_id         (slice_rec_id),
    .queue_lifetime   (slice_rec_lifetime),
    .queue_prune      (slice_rec_prune),
    .accepted         (intake_accepted),
    .refused_opcode   (intake_refused_opcode),
    .refused_lifetime (intake_refused_lifetime)
  );

  // --------------------------------------------------------------------------
  // Crossbars
  // --------------------------------------------------------------------------

  mrl_request_xbar u_request_xbar (
    .clk               (clk),
    .rst               (core_rst),
    .port_rst          (port_rst),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_group         (req_group),
    .req_tag           (req_tag),
    .slice_req_valid   (slice_req_valid),
    .slice_req_channel (slice_req_channel),
    .slice_req_group   (slice_req_group),
    .slice_req_tag     (slice_req_tag),
    .slice_walk_done   (slice_walk_done)
  );

  mrl_response_xbar u_response_xbar (
    .clk        (clk),
    .rst        (core_rst),
    .port_rst   (port_rst),
    .scan_en    (scan_en),
    .lane_valid (slice_lane_valid),
    .lane_ready (slice_lane_ready),
    .lane_data  (slice_lane_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data)
  );

  // --------------------------------------------------------------------------
  // Aging, counters and registers
  // --------------------------------------------------------------------------

  logic [31:0]                       tick_period;
  logic [7:0][31:0]                  counter_value;
  logic [SLICES-1:0][10:0]           status_free;
  logic [SLICES-1:0][EPOCH_BITS-1:0] status_epoch;

  mrl_aging u_aging (
    .clk         (clk),
    .rst         (core_rst),
    .tick_period (tick_period),
    .slice_tick  (slice_tick)
  );

  mrl_counters u_counters (
    .clk                     (clk),
    .rst                     (core_rst),
    .intake_accepted         (intake_accepted),
    .intake_refused_opcode   (intake_refused_opcode),
    .intake_refused_lifetime (intake_refused_lifetime),
    .join_refused            (slice_join_refused),
    .prune_missed            (slice_prune_missed),
    .expiry_pruned           (slice_expiry_pruned),
    .tick_skipped            (slice_tick_skipped),
    .walk_done               (slice_walk_done),
    .slice_free_in           (slice_free_chunks),
    .slice_epoch_in          (slice_epoch),
    .counter_value           (counter_value),
    .slice_free              (status_free),
    .slice_epoch             (status_epoch)
  );

  mrl_csr u_csr (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_port_rst  (reg_port_rst),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .slices_ready  (slices_ready),
    .core_in_reset (core_in_reset),
    .inject_ack    (inject_ack),
    .counter_value (counter_value),
    .slice_free    (status_free),
    .slice_epoch   (status_epoch),
    .tick_period   (tick_period),
    .inject_req    (inject_req),
    .inject_record (inject_record)
  );

  // --------------------------------------------------------------------------
  // Slices, north row 0 to 3 and south row 4 to 7, west to east
  // --------------------------------------------------------------------------

  mrl_slice u_slice0 (
    .clk               (clk),
    .core_rst          (slice_rst[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TOP_SCAN_CHAINS + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (slice_scan_out[0]),
    .rec_valid         (slice_rec_valid[0]),
    .rec_ready         (slice_rec_ready[0]),
    .rec_group         (slice_rec_group[0]),
    .rec_id            (slice_rec_id[0]),
    .rec_lifetime      (slice_rec_lifetime[0]),
    .rec_prune         (slice_rec_prune[0]),
    .tick              (slice_tick[0]),
    .init_done         (slice_init_done[0]),
    .free_chunks       (slice_free_chunks[0]),
    .epoch             (slice_epoch[0]),
    .evt_join_refused  (slice_join_refused[0]),
    .evt_prune_missed  (slice_prune_missed[0]),
    .evt_expiry_pruned (slice_expiry_pruned[0]),
    .evt_tick_skipped  (slice_tick_skipped[0]),
    .evt_join_applied  (slice_join_applied[0]),
    .evt_prune_applied (slice_prune_applied[0]),
    .req_valid         (slice_req_valid[0]),
    .req_channel       (slice_req_channel[0]),
    .req_group         (slice_req_group[0]),
    .req_tag           (slice_req_tag[0]),
    .walk_done         (slice_walk_done[0]),
    .lane_valid        (slice_lane_valid[0]),
    .lane_data         (slice_lane_data[0]),
    .lane_ready        (slice_lane_ready[0])
  );

  mrl_slice u_slice1 (
    .clk               (clk),
    .core_rst          (slice_rst[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TOP_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (slice_scan_out[1]),
    .rec_valid         (slice_rec_valid[1]),
    .rec_ready         (slice_rec_ready[1]),
    .rec_group         (slice_rec_group[1]),
    .rec_id            (slice_rec_id[1]),
    .rec_lifetime      (slice_rec_lifetime[1]),
    .rec_prune         (slice_rec_prune[1]),
    .tick              (slice_tick[1]),
    .init_done         (slice_init_done[1]),
    .free_chunks       (slice_free_chunks[1]),
    .epoch             (slice_epoch[1]),
    .evt_join_refused  (slice_join_refused[1]),
    .evt_prune_missed  (slice_prune_missed[1]),
    .evt_expiry_pruned (slice_expiry_pruned[1]),
    .evt_tick_skipped  (slice_tick_skipped[1]),
    .evt_join_applied  (slice_join_applied[1]),
    .evt_prune_applied (slice_prune_applied[1]),
    .req_valid         (slice_req_valid[1]),
    .req_channel       (slice_req_channel[1]),
    .req_group         (slice_req_group[1]),
    .req_tag           (slice_req_tag[1]),
    .walk_done         (slice_walk_done[1]),
    .lane_valid        (slice_lane_valid[1]),
    .lane_data         (slice_lane_data[1]),
    .lane_ready        (slice_lane_ready[1])
  );

  mrl_slice u_slice2 (
    .clk               (clk),
    .core_rst          (slice_rst[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TOP_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (slice_scan_out[2]),
    .rec_valid         (slice_rec_valid[2]),
    .rec_ready         (slice_rec_ready[2]),
    .rec_group         (slice_rec_group[2]),
    .rec_id            (slice_rec_id[2]),
    .rec_lifetime      (slice_rec_lifetime[2]),
    .rec_prune         (slice_rec_prune[2]),
    .tick              (slice_tick[2]),
    .init_done         (slice_init_done[2]),
    .free_chunks       (slice_free_chunks[2]),
    .epoch             (slice_epoch[2]),
    .evt_join_refused  (slice_join_refused[2]),
    .evt_prune_missed  (slice_prune_missed[2]),
    .evt_expiry_pruned (slice_expiry_pruned[2]),
    .evt_tick_skipped  (slice_tick_skipped[2]),
    .evt_join_applied  (slice_join_applied[2]),
    .evt_prune_applied (slice_prune_applied[2]),
    .req_valid         (slice_req_valid[2]),
    .req_channel       (slice_req_channel[2]),
    .req_group         (slice_req_group[2]),
    .req_tag           (slice_req_tag[2]),
    .walk_done         (slice_walk_done[2]),
    .lane_valid        (slice_lane_valid[2]),
    .lane_data         (slice_lane_data[2]),
    .lane_ready        (slice_lane_ready[2])
  );

  mrl_slice u_slice3 (
    .clk               (clk),
    .core_rst          (slice_rst[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TOP_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (slice_scan_out[3]),
    .rec_valid         (slice_rec_valid[3]),
    .rec_ready         (slice_rec_ready[3]),
    .rec_group         (slice_rec_group[3]),
    .rec_id            (slice_rec_id[3]),
    .rec_lifetime      (slice_rec_lifetime[3]),
    .rec_prune         (slice_rec_prune[3]),
    .tick              (slice_tick[3]),
    .init_done         (slice_init_done[3]),
    .free_chunks       (slice_free_chunks[3]),
    .epoch             (slice_epoch[3]),
    .evt_join_refused  (slice_join_refused[3]),
    .evt_prune_missed  (slice_prune_missed[3]),
    .evt_expiry_pruned (slice_expiry_pruned[3]),
    .evt_tick_skipped  (slice_tick_skipped[3]),
    .evt_join_applied  (slice_join_applied[3]),
    .evt_prune_applied (slice_prune_applied[3]),
    .req_valid         (slice_req_valid[3]),
    .req_channel       (slice_req_channel[3]),
    .req_group         (slice_req_group[3]),
    .req_tag           (slice_req_tag[3]),
    .walk_done         (slice_walk_done[3]),
    .lane_valid        (slice_lane_valid[3]),
    .lane_data         (slice_lane_data[3]),
    .lane_ready        (slice_lane_ready[3])
  );

  mrl_slice u_slice4 (
    .clk               (clk),
    .core_rst          (slice_rst[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TOP_SCAN_CHAINS + 4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (slice_scan_out[4]),
    .rec_valid         (slice_rec_valid[4]),
    .rec_ready         (slice_rec_ready[4]),
    .rec_group         (slice_rec_group[4]),
    .rec_id            (slice_rec_id[4]),
    .rec_lifetime      (slice_rec_lifetime[4]),
    .rec_prune         (slice_rec_prune[4]),
    .tick              (slice_tick[4]),
    .init_done         (slice_init_done[4]),
    .free_chunks       (slice_free_chunks[4]),
    .epoch             (slice_epoch[4]),
    .evt_join_refused  (slice_join_refused[4]),
    .evt_prune_missed  (slice_prune_missed[4]),
    .evt_expiry_pruned (slice_expiry_pruned[4]),
    .evt_tick_skipped  (slice_tick_skipped[4]),
    .evt_join_applied  (slice_join_applied[4]),
    .evt_prune_applied (slice_prune_applied[4]),
    .req_valid         (slice_req_valid[4]),
    .req_channel       (slice_req_channel[4]),
    .req_group         (slice_req_group[4]),
    .req_tag           (slice_req_tag[4]),
    .walk_done         (slice_walk_done[4]),
    .lane_valid        (slice_lane_valid[4]),
    .lane_data         (slice_lane_data[4]),
    .lane_ready        (slice_lane_ready[4])
  );

  mrl_slice u_slice5 (
    .clk               (clk),
    .core_rst          (slice_rst[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TOP_SCAN_CHAINS + 5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (slice_scan_out[5]),
    .rec_valid         (slice_rec_valid[5]),
    .rec_ready         (slice_rec_ready[5]),
    .rec_group         (slice_rec_group[5]),
    .rec_id            (slice_rec_id[5]),
    .rec_lifetime      (slice_rec_lifetime[5]),
    .rec_prune         (slice_rec_prune[5]),
    .tick              (slice_tick[5]),
    .init_done         (slice_init_done[5]),
    .free_chunks       (slice_free_chunks[5]),
    .epoch             (slice_epoch[5]),
    .evt_join_refused  (slice_join_refused[5]),
    .evt_prune_missed  (slice_prune_missed[5]),
    .evt_expiry_pruned (slice_expiry_pruned[5]),
    .evt_tick_skipped  (slice_tick_skipped[5]),
    .evt_join_applied  (slice_join_applied[5]),
    .evt_prune_applied (slice_prune_applied[5]),
    .req_valid         (slice_req_valid[5]),
    .req_channel       (slice_req_channel[5]),
    .req_group         (slice_req_group[5]),
    .req_tag           (slice_req_tag[5]),
    .walk_done         (slice_walk_done[5]),
    .lane_valid        (slice_lane_valid[5]),
    .lane_data         (slice_lane_data[5]),
    .lane_ready        (slice_lane_ready[5])
  );

  mrl_slice u_slice6 (
    .clk               (clk),
    .core_rst          (slice_rst[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TOP_SCAN_CHAINS + 6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (slice_scan_out[6]),
    .rec_valid         (slice_rec_valid[6]),
    .rec_ready         (slice_rec_ready[6]),
    .rec_group         (slice_rec_group[6]),
    .rec_id            (slice_rec_id[6]),
    .rec_lifetime      (slice_rec_lifetime[6]),
    .rec_prune         (slice_rec_prune[6]),
    .tick              (slice_tick[6]),
    .init_done         (slice_init_done[6]),
    .free_chunks       (slice_free_chunks[6]),
    .epoch             (slice_epoch[6]),
    .evt_join_refused  (slice_join_refused[6]),
    .evt_prune_missed  (slice_prune_missed[6]),
    .evt_expiry_pruned (slice_expiry_pruned[6]),
    .evt_tick_skipped  (slice_tick_skipped[6]),
    .evt_join_applied  (slice_join_applied[6]),
    .evt_prune_applied (slice_prune_applied[6]),
    .req_valid         (slice_req_valid[6]),
    .req_channel       (slice_req_channel[6]),
    .req_group         (slice_req_group[6]),
    .req_tag           (slice_req_tag[6]),
    .walk_done         (slice_walk_done[6]),
    .lane_valid        (slice_lane_valid[6]),
    .lane_data         (slice_lane_data[6]),
    .lane_ready        (slice_lane_ready[6])
  );

  mrl_slice u_slice7 (
    .clk               (clk),
    .core_rst          (slice_rst[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[TOP_SCAN_CHAINS + 7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out          (slice_scan_out[7]),
    .rec_valid         (slice_rec_valid[7]),
    .rec_ready         (slice_rec_ready[7]),
    .rec_group         (slice_rec_group[7]),
    .rec_id            (slice_rec_id[7]),
    .rec_lifetime      (slice_rec_lifetime[7]),
    .rec_prune         (slice_rec_prune[7]),
    .tick              (slice_tick[7]),
    .init_done         (slice_init_done[7]),
    .free_chunks       (slice_free_chunks[7]),
    .epoch             (slice_epoch[7]),
    .evt_join_refused  (slice_join_refused[7]),
    .evt_prune_missed  (slice_prune_missed[7]),
    .evt_expiry_pruned (slice_expiry_pruned[7]),
    .evt_tick_skipped  (slice_tick_skipped[7]),
    .evt_join_applied  (slice_join_applied[7]),
    .evt_prune_applied (slice_prune_applied[7]),
    .req_valid         (slice_req_valid[7]),
    .req_channel       (slice_req_channel[7]),
    .req_group         (slice_req_group[7]),
    .req_tag           (slice_req_tag[7]),
    .walk_done         (slice_walk_done[7]),
    .lane_valid        (slice_lane_valid[7]),
    .lane_data         (slice_lane_data[7]),
    .lane_ready        (slice_lane_ready[7])
  );

endmodule

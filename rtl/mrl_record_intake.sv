// ============================================================================
// mrl_record_intake.sv  Record stream and injection to slice queues
// ============================================================================

module mrl_record_intake
  import mrl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 port_rst,
  input  logic                                 scan_en,
  input  logic                                 rec_tvalid,
  output logic                                 rec_tready,
  input  logic [RECORD_BITS-1:0]               rec_tdata,
  input  logic                                 inject_req,
  input  logic [REC_PROTOCOL_LSB-1:0]          inject_record,
  output logic                                 inject_ack,
  output logic [SLICES-1:0]                    queue_valid,
  input  logic [SLICES-1:0]                    queue_ready,
  output logic [SLICES-1:0][SLICE_GROUP_BITS-1:0] queue_group,
  output logic [SLICES-1:0][ID_BITS-1:0]       queue_id,
  output logic [SLICES-1:0][6:0]               queue_lifetime,
  output logic [SLICES-1:0]                    queue_prune,
  output logic                                 accepted,
  output logic                                 refused_opcode,
  output logic                                 refused_lifetime
);

  localparam int ENTRY_BITS = 1 + 7 + ID_BITS + SLICE_GROUP_BITS;

  // Protocol and reserved bits are not used by the logic, so only the bits
  // below the protocol field are buffered.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RECORD_BITS-1:REC_PROTOCOL_LSB] unused_fields;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_fields = rec_tdata[RECORD_BITS-1:REC_PROTOCOL_LSB];

  // --------------------------------------------------------------------------
  // Stream buffer
  // --------------------------------------------------------------------------

  logic                        stream_valid;
  logic                        stream_taken;
  logic [REC_PROTOCOL_LSB-1:0] stream_record;

  mrl_gated_skid #(
    .WIDTH (REC_PROTOCOL_LSB)
  ) u_stream (
    .clk       (clk),
    .rst       (port_rst),
    .scan_en   (scan_en),
    .in_valid  (rec_tvalid),
    .in_ready  (rec_tready),
    .in_data   (rec_tdata[REC_PROTOCOL_LSB-1:0]),
    .out_valid (stream_valid),
    .out_ready (stream_taken),
    .out_data  (stream_record)
  );

  // --------------------------------------------------------------------------
  // Injection handshake
  // --------------------------------------------------------------------------

  // The request and record come from register-clock flops and are sampled
  // here once more, so both copies always belong to the same write.
  logic                        inject_seen;
  logic [REC_PROTOCOL_LSB-1:0] inject_seen_record;
  logic                        inject_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_seen <= 1'b0;
    end else begin
      inject_seen <= inject_req;
    end
  end

  always_ff @(posedge clk) begin
    inject_seen_record <= inject_record;
  end

  assign inject_pending = inject_seen && !inject_ack;

  // --------------------------------------------------------------------------
  // Decode stage
  // --------------------------------------------------------------------------

  logic                        stage_valid;
  logic                        stage_free;
  logic                        stage_load;
  logic                        stage_leaves;
  logic                        stage_accept;
  logic [2:0]                  stage_slice;
  logic                        stage_bad_opcode;
  logic                        stage_bad_lifetime;
  logic [ENTRY_BITS-1:0]       stage_entry;
  logic [REC_PROTOCOL_LSB-1:0] source;
  logic [1:0]                  source_opcode;
  logic [LIFETIME_BITS-1:0]    source_lifetime;
  logic [6:0]                  source_clamped;
  logic [SLICES-1:0]           queue_full;
  logic [SLICES-1:0]           push;

  assign stage_free   = !stage_valid || stage_leaves;
  assign stage_load   = stage_free && (inject_pending || stream_valid);
  assign stream_taken = stage_free && !inject_pending;
  assign source       = inject_pending ? inject_seen_record : stream_record;

  assign source_opcode   = source[REC_OPCODE_LSB +: 2];
  assign source_lifetime = source[REC_LIFETIME_LSB +: LIFETIME_BITS];
  assign source_clamped  = source_lifetime[7] ? 7'(MAX_LIFETIME) : source_lifetime[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= stage_load;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_slice        <= source[REC_GROUP_LSB + SLICE_GROUP_BITS +: 3];
      stage_bad_opcode   <= source_opcode[1];
      stage_bad_lifetime <= (source_opcode == OPCODE_JOIN) && (source_lifetime == '0);
      stage_entry        <= {source_opcode == OPCODE_PRUNE,
                             source_clamped,
                             source[REC_ID_LSB +: ID_BITS],
                             source[REC_GROUP_LSB +: SLICE_GROUP_BITS]};
    end
  end

  // Injected records win over the stream
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_ack <= 1'b0;
    end else if (inject_pending && stage_free) begin
      inject_ack <= 1'b1;
    end else if (!inject_seen) begin
      inject_ack <= 1'b0;
    end
  end

  // A refused record leaves at once, an accepted one waits for its queue
  assign stage_accept = stage_valid && !stage_bad_opcode && !stage_bad_lifetime
                     && !queue_full[stage_slice];
  assign stage_leaves = stage_accept || (stage_valid && (stage_bad_opcode || stage_bad_lifetime));

  // Events. A record counts as accepted when it enters the decode stage,
  // refused or not, so one that waits there for its queue counts once.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted         <= 1'b0;
      refused_opcode   <= 1'b0;
      refused_lifetime <= 1'b0;
    end else begin
      accepted         <= stage_load;
      refused_opcode   <= stage_valid && stage_bad_opcode;
      refused_lifetime <= stage_valid && stage_bad_lifetime;
    end
  end

  // --------------------------------------------------------------------------
  // Slice queues
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    assign push[s] = stage_accept && (stage_slice == 3'(s));

    mrl_record_queue #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (4)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (push[s]),
      .push_data (stage_entry),
      .full      (queue_full[s]),
      .out_valid (queue_valid[s]),
      .out_ready (queue_ready[s]),
      .out_data  ({queue_prune[s], queue_lifetime[s], queue_id[s], queue_group[s]})
    );
  end

endmodule

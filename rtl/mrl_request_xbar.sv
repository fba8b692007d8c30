// ============================================================================
// mrl_request_xbar.sv  Request channels to slices with walk credits
// ============================================================================

module mrl_request_xbar
  import mrl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 port_rst,
  input  logic                                 scan_en,
  input  logic [CHANNELS-1:0]                  req_valid,
  output logic [CHANNELS-1:0]                  req_ready,
  input  logic [CHANNELS*GROUP_BITS-1:0]       req_group,
  input  logic [CHANNELS*TAG_BITS-1:0]         req_tag,
  output logic [SLICES-1:0]                    slice_req_valid,
  output logic [SLICES-1:0][1:0]               slice_req_channel,
  output logic [SLICES-1:0][SLICE_GROUP_BITS-1:0] slice_req_group,
  output logic [SLICES-1:0][TAG_BITS-1:0]      slice_req_tag,
  input  logic [SLICES-1:0][CHANNELS-1:0]      slice_walk_done
);

  localparam int HALF_CONTEXTS = WALK_CONTEXTS / 2;
  localparam int USE_BITS      = $clog2(HALF_CONTEXTS + 1);
  localparam int FREE_BITS     = $clog2(WALK_CONTEXTS + 1);
  localparam int ENTRY_BITS    = GROUP_BITS + TAG_BITS;

  // --------------------------------------------------------------------------
  // Channel buffers
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0]                 head_valid;
  logic [CHANNELS-1:0]                 head_taken;
  logic [CHANNELS-1:0][GROUP_BITS-1:0] head_group;
  logic [CHANNELS-1:0][TAG_BITS-1:0]   head_tag;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    mrl_gated_skid #(
      .WIDTH (ENTRY_BITS)
    ) u_buffer (
      .clk       (clk),
      .rst       (port_rst),
      .scan_en   (scan_en),
      .in_valid  (req_valid[c]),
      .in_ready  (req_ready[c]),
      .in_data   ({req_tag[c*TAG_BITS +: TAG_BITS], req_group[c*GROUP_BITS +: GROUP_BITS]}),
      .out_valid (head_valid[c]),
      .out_ready (head_taken[c]),
      .out_data  ({head_tag[c], head_group[c]})
    );
  end

  // --------------------------------------------------------------------------
  // Per-slice arbitration and credits
  // --------------------------------------------------------------------------

  logic [SLICES-1:0][CHANNELS-1:0] grant;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice

    logic [CHANNELS-1:0][USE_BITS-1:0] in_use;
    logic [FREE_BITS-1:0]              free_contexts;
    logic [CHANNELS-1:0]               done;
    logic [CHANNELS-1:0]               idle;
    logic [CHANNELS-1:0]               credit_ok;
    logic [CHANNELS-1:0]               eligible;
    logic [2:0]                        done_count;
    logic                              granted;
    logic [1:0]                        channel;

    // Credit returns go straight into the context counters, so a context
    // freed by a walk_done pulse in one cycle can be granted in the next.
    assign done = slice_walk_done[s];

    // A channel may take a context only while it holds under half of them and
    // one free context is left for every other channel that holds none.
    for (genvar c = 0; c < CHANNELS; c++) begin : g_credit
      logic [2:0] reserved;

      assign idle[c] = (in_use[c] == '0);

      always_comb begin
        reserved = '0;
        for (int other = 0; other < CHANNELS; other++) begin
          if (other != c) begin
            reserved = reserved + 3'(idle[other]);
          end
        end
      end

      assign credit_ok[c] = (in_use[c] < USE_BITS'(HALF_CONTEXTS))
                         && (free_contexts > FREE_BITS'(reserved));
      assign eligible[c]  = head_valid[c]
                         && (head_group[c][GROUP_BITS-1:SLICE_GROUP_BITS] == 3'(s))
                         && credit_ok[c];
    end

    mrl_round_robin #(
      .REQUESTERS (CHANNELS)
    ) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (eligible),
      .advance (granted),
      .grant   (grant[s])
    );

    assign granted = |grant[s];
    assign channel = {grant[s][3] | grant[s][2], grant[s][3] | grant[s][1]};

    always_comb begin
      done_count = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        done_count = done_count + 3'(done[c]);
      end
    end

    // Context counters
    always_ff @(posedge clk) begin
      if (rst) begin
        free_contexts <= FREE_BITS'(WALK_CONTEXTS);
      end else begin
        free_contexts <= free_contexts + FREE_BITS'(done_count) - FREE_BITS'(granted);
      end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : g_use
      always_ff @(posedge clk) begin
        if (rst) begin
          in_use[c] <= '0;
        end else if (grant[s][c] && !done[c]) begin
          in_use[c] <= in_use[c] + 1'b1;
        end else if (done[c] && !grant[s][c]) begin
          in_use[c] <= in_use[c] - 1'b1;
        end
      end
    end

    // Grant register toward the slice
    always_ff @(posedge clk) begin
      if (rst) begin
        slice_req_valid[s] <= 1'b0;
      end else begin
        slice_req_valid[s] <= granted;
      end
    end

    always_ff @(posedge clk) begin
      if (granted) begin
        slice_req_channel[s] <= channel;
        slice_req_group[s]   <= head_group[channel][SLICE_GROUP_BITS-1:0];
        slice_req_tag[s]     <= head_tag[channel];
      end
    end

  end

  // A channel head targets one slice, so at most one grant takes it
  always_comb begin
    head_taken = '0;
    for (int s = 0; s < SLICES; s++) begin
      head_taken = head_taken | grant[s];
    end
  end

endmodule

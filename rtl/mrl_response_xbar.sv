// ============================================================================
// mrl_response_xbar.sv  Response lanes to the four response channels
// ============================================================================

module mrl_response_xbar
  import mrl_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     port_rst,
  input  logic                                     scan_en,
  input  logic [SLICES-1:0][CHANNELS-1:0]          lane_valid,
  output logic [SLICES-1:0][CHANNELS-1:0]          lane_ready,
  input  logic [SLICES-1:0][CHANNELS*CHUNK_BITS-1:0] lane_data,
  output logic [CHANNELS-1:0]                      rsp_valid,
  input  logic [CHANNELS-1:0]                      rsp_ready,
  output logic [CHANNELS*CHUNK_BITS-1:0]           rsp_data
);

  localparam int COLUMNS = SLICES / 2;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

    logic [COLUMNS-1:0]                 column_valid;
    logic [COLUMNS-1:0]                 column_ready;
    logic [COLUMNS-1:0][CHUNK_BITS-1:0] column_data;
    logic                               centre_valid;
    logic                               centre_ready;
    logic [CHUNK_BITS-1:0]              centre_data;

    // Column merges, north slice k and south slice k+4
    for (genvar k = 0; k < COLUMNS; k++) begin : g_column
      logic [1:0]                 merge_ready;

      mrl_merge #(
        .INPUTS (2),
        .WIDTH  (CHUNK_BITS)
      ) u_column_merge (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  ({lane_valid[k+COLUMNS][c], lane_valid[k][c]}),
        .in_ready  (merge_ready),
        .in_data   ({lane_data[k+COLUMNS][c*CHUNK_BITS +: CHUNK_BITS],
                     lane_data[k][c*CHUNK_BITS +: CHUNK_BITS]}),
        .out_valid (column_valid[k]),
        .out_ready (column_ready[k]),
        .out_data  (column_data[k])
      );

      assign lane_ready[k][c]         = merge_ready[0];
      assign lane_ready[k+COLUMNS][c] = merge_ready[1];
    end

    // Centre merge
    mrl_merge #(
      .INPUTS (COLUMNS),
      .WIDTH  (CHUNK_BITS)
    ) u_centre_merge (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (column_valid),
      .in_ready  (column_ready),
      .in_data   (column_data),
      .out_valid (centre_valid),
      .out_ready (centre_ready),
      .out_data  (centre_data)
    );

    // Output register
    mrl_gated_skid #(
      .WIDTH (CHUNK_BITS)
    ) u_output (
      .clk       (clk),
      .rst       (port_rst),
      .scan_en   (scan_en),
      .in_valid  (centre_valid),
      .in_ready  (centre_ready),
      .in_data   (centre_data),
      .out_valid (rsp_valid[c]),
      .out_ready (rsp_ready[c]),
      .out_data  (rsp_data[c*CHUNK_BITS +: CHUNK_BITS])
    );

  end

endmodule

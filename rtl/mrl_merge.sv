// ============================================================================
// mrl_merge.sv  Round-robin merge of buffered response lanes
// ============================================================================

module mrl_merge #(
  parameter int INPUTS = 2,
  parameter int WIDTH  = 60
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [INPUTS-1:0]            in_valid,
  output logic [INPUTS-1:0]            in_ready,
  input  logic [INPUTS-1:0][WIDTH-1:0] in_data,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data
);

  logic [INPUTS-1:0]            head_valid;
  logic [INPUTS-1:0]            head_taken;
  logic [INPUTS-1:0][WIDTH-1:0] head_data;
  logic [INPUTS-1:0]            grant;

  // Input buffers
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    mrl_gated_skid #(
      .WIDTH (WIDTH)
    ) u_buffer (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (in_valid[i]),
      .in_ready  (in_ready[i]),
      .in_data   (in_data[i]),
      .out_valid (head_valid[i]),
      .out_ready (head_taken[i]),
      .out_data  (head_data[i])
    );
  end

  // Arbitration
  mrl_round_robin #(
    .REQUESTERS (INPUTS)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (head_valid),
    .advance (out_valid && out_ready),
    .grant   (grant)
  );

  assign out_valid  = |head_valid;
  assign head_taken = grant & {INPUTS{out_ready}};

  // Output select
  always_comb begin
    out_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      out_data = out_data | (head_data[i] & {WIDTH{grant[i]}});
    end
  end

endmodule

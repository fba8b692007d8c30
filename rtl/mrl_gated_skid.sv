// ============================================================================
// mrl_gated_skid.sv  Two-entry buffer with registered ready, gated storage
// ============================================================================

module mrl_gated_skid #(
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Same behaviour as mrl_skid_buffer. Each data register has its own clock
  // gate, so that the registers need no hold multiplexer.
  logic             main_valid;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             in_fire;
  logic             out_fire;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;

  assign in_fire   = in_valid && in_ready;
  assign out_fire  = main_valid && out_ready;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  // Control
  always_comb begin
    skid_valid_next = skid_valid;
    if (out_fire || !main_valid) begin
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_fire || !main_valid) begin
        main_valid <= skid_valid || in_fire;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  // Storage
  assign main_load = (out_fire || !main_valid) && (skid_valid || in_fire);
  assign skid_load = in_fire && main_valid && !out_fire;

  mrl_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  mrl_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule

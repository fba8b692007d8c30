// ============================================================================
// mrl_skid_buffer.sv  Two-entry buffer with registered ready
// ============================================================================

module mrl_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The main register drives the output and the skid register catches the one
  // transfer that arrives while in_ready is still high after a stall.
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             main_valid;
  logic             skid_valid;
  logic             in_fire;
  logic             out_fire;

  assign in_fire   = in_valid && in_ready;
  assign out_fire  = main_valid && out_ready;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  logic             skid_valid_next;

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

  always_ff @(posedge clk) begin
    if (out_fire || !main_valid) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (in_fire && main_valid && !out_fire) begin
      skid_data <= in_data;
    end
  end

endmodule

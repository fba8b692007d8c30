// ============================================================================
// scan_clock_mix.v  One chain through both clock domains
// ============================================================================

module scan_pair (clk, reg_clk, scan_en, scan_in, scan_out, data);
 input clk;
 input reg_clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input data;
 wire a0, a1, a2, gated, reg_clk_buffered;

 // The second flop sits behind a clock gate on the register clock
 BUFx4_ASAP7_75t_R cb0 (.A(reg_clk), .Y(reg_clk_buffered));
 ICGx1_ASAP7_75t_R cg0 (.CLK(reg_clk_buffered), .ENA(data), .SE(scan_en), .GCLK(gated));
 SDFHx1_ASAP7_75t_R f00 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R f01 (.CLK(gated), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_R f02 (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
 assign scan_out[0] = a2;
endmodule

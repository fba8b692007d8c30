// ============================================================================
// scan_crossed.v  Two chains whose outputs are swapped
// ============================================================================

module scan_pair (clk, scan_en, scan_in, scan_out, data);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data;
 wire a0, a1, b0, b1;

 SDFHx1_ASAP7_75t_R f00 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R f01 (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_R f10 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R f11 (.CLK(clk), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
 assign scan_out[0] = b1;
 assign scan_out[1] = a1;
endmodule

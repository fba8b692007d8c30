// ============================================================================
// scan_enable_open.v  Two chains, one flop with its scan enable tied low
// ============================================================================

module scan_pair (clk, scan_en, scan_in, scan_out, data);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data;
 wire a0, a1, a2, b0, b1, b1_held, b2;

 // Chain 0: the middle flop keeps loading data in shift mode
 SDFHx1_ASAP7_75t_R f00 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R f01 (.CLK(clk), .D(data), .SE(1'b0), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_R f02 (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
 BUFx2_ASAP7_75t_R o0 (.A(a2), .Y(scan_out[0]));

 // Chain 1: sound, with a hold buffer and an inverter on the scan path
 SDFHx1_ASAP7_75t_R f10 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R f11 (.CLK(clk), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
 HB1xp67_ASAP7_75t_R h11 (.A(b1), .Y(b1_held));
 SDFHx1_ASAP7_75t_R f12 (.CLK(clk), .D(data), .SE(scan_en), .SI(b1_held), .QN(b2));
 INVx1_ASAP7_75t_R o1 (.A(b2), .Y(scan_out[1]));
endmodule

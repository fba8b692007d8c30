// ============================================================================
// reset_edges_clocks.v  Formal step counter for the clock pair
// ============================================================================

// Read with the Verilog frontend in formal mode, which takes the global
// clock, so that the counter advances in every step of the proof.
module reset_edges_clocks (
  output reg [1:0] phase
);

  initial phase = 2'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

endmodule

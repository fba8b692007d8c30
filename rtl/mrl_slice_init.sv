// ============================================================================
// mrl_slice_init.sv  Head table clear and free list build
// ============================================================================

module mrl_slice_init (
  input  logic       clk,
  input  logic       rst,
  input  logic [4:0] grant,
  output logic [4:0] request,
  output logic [7:0] row,
  output logic [7:0] next_row,
  output logic       last_row,
  output logic       done
);

  // Bits 0 to 3 are the list banks and bit 4 the head table. A row advances
  // once every macro has taken its write, whatever order the grants come in.
  logic [4:0] remaining;

  assign remaining = request & ~grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      request  <= 5'b11111;
      row      <= 8'd0;
      next_row <= 8'd1;
      last_row <= 1'b0;
      done     <= 1'b0;
    end else if (!done) begin
      if (remaining != 5'b00000) begin
        request <= remaining;
      end else if (last_row) begin
        request <= 5'b00000;
        done    <= 1'b1;
      end else begin
        request  <= 5'b11111;
        row      <= next_row;
        next_row <= next_row + 8'd1;
        last_row <= (next_row == 8'd255);
      end
    end
  end

endmodule

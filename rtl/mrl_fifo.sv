// ============================================================================
// mrl_fifo.sv  Synchronous FIFO, registered full and empty
// ============================================================================

module mrl_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic                  do_push;
  logic                  do_pop;

  assign do_push = push && !full;
  assign do_pop  = pop && !empty;

  // Storage
  always_ff @(posedge clk) begin
    if (do_push) begin
      storage[write_index] <= push_data;
    end
  end

  // Pointers and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
      empty       <= 1'b1;
      full        <= 1'b0;
    end else begin
      if (do_push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (do_pop) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      if (do_push && !do_pop) begin
        count <= count + 1'b1;
        empty <= 1'b0;
        full  <= (count == ($clog2(DEPTH+1))'(DEPTH - 1));
      end else if (do_pop && !do_push) begin
        count <= count - 1'b1;
        full  <= 1'b0;
        empty <= (count == ($clog2(DEPTH+1))'(1));
      end
    end
  end

  assign head_data = storage[read_index];

endmodule

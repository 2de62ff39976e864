// Partial products of (value + increment)^2, folded so that each cross product appears once.
// Row i holds x_i 2^2i and x_i x_j 2^(i+j+1) for j > i, which covers bits 2i to WIDTH + i, so rows
// i and i + WIDTH/2 + 1 never overlap and share one output row. The last row adds 2x + 1.
module sdm_squarer #(
  parameter int WIDTH = 8,
  localparam int ROWS = (WIDTH + 2) / 2 + 1
) (
  input  logic [WIDTH-1:0]    value,
  input  logic                increment,
  output logic [2*WIDTH:0]    rows [ROWS]
);

  localparam int OUT_BITS = 2 * WIDTH + 1;
  localparam int FOLD = (WIDTH + 2) / 2;

  logic [OUT_BITS-1:0] products [WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      products[i] = {OUT_BITS{value[i]}} & ((OUT_BITS'(1) << (2 * i)) | (OUT_BITS'(value >> (i + 1)) << (2 * i + 2)));
    end
    for (int i = 0; i < FOLD; i++) begin
      rows[i] = products[i];
      if (i + FOLD < WIDTH) begin
        rows[i] = products[i] | products[i+FOLD];
      end
    end
    rows[FOLD] = {OUT_BITS{increment}} & OUT_BITS'({value, 1'b1});
  end

endmodule

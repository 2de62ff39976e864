// Partial-product tree: multiplicand times the sum of the multiplier words, plus addend rows,
// reduced to carry-save form modulo 2^WIDTH. Each multiplier bit selects one shifted row of the
// multiplicand. The caller adds sum and carry where its stage has room, so a multiply and its
// carry-propagate add may fall in different stages.
module sdm_product_tree #(
  parameter int MULTIPLICAND_BITS = 16,
  parameter int MULTIPLIER_BITS = 16,
  parameter int MULTIPLIER_WORDS = 1,
  parameter int ADDENDS = 1,
  parameter int WIDTH = 32
) (
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [MULTIPLIER_BITS-1:0]   multiplier [MULTIPLIER_WORDS],
  input  logic [WIDTH-1:0]             addends [ADDENDS],
  output logic [WIDTH-1:0]             sum,
  output logic [WIDTH-1:0]             carry
);

  localparam int PRODUCT_ROWS = MULTIPLIER_BITS * MULTIPLIER_WORDS;
  localparam int ROWS = PRODUCT_ROWS + ADDENDS;

  logic [WIDTH-1:0] rows [ROWS];

  always_comb begin
    for (int w = 0; w < MULTIPLIER_WORDS; w++) begin
      for (int j = 0; j < MULTIPLIER_BITS; j++) begin
        rows[w*MULTIPLIER_BITS+j] = multiplier[w][j] ? WIDTH'(multiplicand) << j : '0;
      end
    end
    for (int a = 0; a < ADDENDS; a++) begin
      rows[PRODUCT_ROWS+a] = addends[a];
    end
  end

  sdm_carry_save #(
    .WIDTH(WIDTH),
    .ROWS(ROWS)
  ) u_carry_save (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule

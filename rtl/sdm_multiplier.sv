// Unsigned product plus addend rows, through a partial-product tree and one carry-propagate add,
// modulo 2^WIDTH and with the lowest SHIFT bits dropped
module sdm_multiplier #(
  parameter int MULTIPLICAND_BITS = 16,
  parameter int MULTIPLIER_BITS = 8,
  parameter int ADDENDS = 1,
  parameter int WIDTH = 24,
  parameter int SHIFT = 0
) (
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [MULTIPLIER_BITS-1:0]   multiplier,
  input  logic [WIDTH-1:0]             addends [ADDENDS],
  output logic [WIDTH-SHIFT-1:0]       product
);

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  sdm_product_tree #(
    .MULTIPLICAND_BITS(MULTIPLICAND_BITS),
    .MULTIPLIER_BITS(MULTIPLIER_BITS),
    .MULTIPLIER_WORDS(1),
    .ADDENDS(ADDENDS),
    .WIDTH(WIDTH)
  ) u_tree (
    .multiplicand(multiplicand),
    .multiplier('{multiplier}),
    .addends(addends),
    .sum(sum),
    .carry(carry)
  );

  assign product = (WIDTH-SHIFT)'((sum + carry) >> SHIFT);

endmodule

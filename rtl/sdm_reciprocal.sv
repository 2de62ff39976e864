// Reciprocal of a normalized value in three stages, exact to the Newton step of the seed table.
// The caller gives the fifteen bits below the leading one of the mantissa M. The seed r0 is
// looked up first, then the step r1 = min(65535, (r0 * ((2^32 - M r0) >> 16)) >> 15) follows in
// two multiply stages. With m the low nine bits of M, (2^32 - M r0) >> 16 equals
// 32512 + ((C + (511 - m) r0) >> 16), where C depends on the table entry alone, so the first
// multiply has nine rows. The quotient lies in 3 to 510, and r1 never exceeds 65531. Neither
// multiply ends in a full carry-propagate add: the quotient enters the second multiply as the
// nine-bit upper halves of its carry-save pair, with the carry out of the lower halves as one
// more row, and r1 leaves as the carry-save pair of 32768 r1 plus the bits that the shift drops,
// which the caller adds where its stage has room. A new value may enter every cycle.
module sdm_reciprocal (
  input  logic        clk,
  input  logic [14:0] mantissa,
  input  logic        zero,
  output logic [30:0] step_sum,
  output logic [30:0] step_carry,
  output logic        step_zero
);

  localparam longint TWO_31 = 64'd1 << 31;
  localparam longint TWO_32 = 64'd1 << 32;
  localparam longint TWO_24 = 64'd1 << 24;

  logic [15:0] seed_table [64];
  logic [24:0] base_table [64];

  logic [15:0] seed;
  logic [24:0] base;
  logic [8:0]  mantissa_complement;
  logic        zero_seed;
  logic [24:0] quotient_sum_next;
  logic [24:0] quotient_carry_next;
  logic [3:0]  block_generate;
  logic [3:0]  block_propagate;
  logic [8:0]  quotient_sum;
  logic [8:0]  quotient_carry;
  logic [3:0]  quotient_generate;
  logic [3:0]  quotient_propagate;
  logic [15:0] step_seed;
  logic [30:0] step_base;
  logic        zero_step;
  logic        quotient_round;
  logic [30:0] step_rows [3];
  logic [30:0] step_sum_next;
  logic [30:0] step_carry_next;

  // Seed r0 = floor(2^31 / (32768 + 512 i + 256)), and C = 2^32 + 2^24 - 2^31 - (33279 + 512 i) r0
  for (genvar i = 0; i < 64; i++) begin : g_table
    localparam longint SEED = TWO_31 / (64'd33024 + 64'd512 * i);
    assign seed_table[i] = 16'(SEED);
    assign base_table[i] = 25'(TWO_32 + TWO_24 - TWO_31 - (64'd33279 + 64'd512 * i) * SEED);
  end

  // First stage: look up
  always_ff @(posedge clk) begin
    seed <= seed_table[mantissa[14:9]];
    base <= base_table[mantissa[14:9]];
    mantissa_complement <= ~mantissa[8:0];
    zero_seed <= zero;
  end

  // Second stage: the quotient less 32512 as a carry-save pair. Every row is non-negative and the
  // rows add up to less than 511 * 2^16, so the pair adds up exactly. The upper nine bits of the
  // pair are kept, and the lower sixteen leave as four blocks of generate and propagate bits for
  // the carry that they add to the quotient.
  sdm_product_tree #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(9),
    .MULTIPLIER_WORDS(1),
    .ADDENDS(1),
    .WIDTH(25)
  ) u_quotient (
    .multiplicand(seed),
    .multiplier('{mantissa_complement}),
    .addends('{base}),
    .sum(quotient_sum_next),
    .carry(quotient_carry_next)
  );

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      block_generate[b] = 1'((5'(quotient_sum_next[4*b +: 4])
                              + 5'(quotient_carry_next[4*b +: 4])) >> 4);
      block_propagate[b] = &(quotient_sum_next[4*b +: 4] ^ quotient_carry_next[4*b +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    quotient_sum <= quotient_sum_next[24:16];
    quotient_carry <= quotient_carry_next[24:16];
    quotient_generate <= block_generate;
    quotient_propagate <= block_propagate;
    step_seed <= seed;
    step_base <= (31'(seed) << 15) - (31'(seed) << 8);
    zero_step <= zero_seed;
  end

  // Third stage: 32768 r1 + the dropped bits = 32512 r0 + (quotient + carry) r0, as a carry-save
  // pair below 2^31, with 32512 r0 formed beside the second stage. The quotient's pair enters
  // as two multiplier words, and the carry of its lower bits, ready before the tree, joins at
  // the last level.
  assign quotient_round = quotient_generate[3]
                          | (quotient_propagate[3] & quotient_generate[2])
                          | (quotient_propagate[3] & quotient_propagate[2] & quotient_generate[1])
                          | (&quotient_propagate[3:1] & quotient_generate[0]);

  sdm_product_tree #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(9),
    .MULTIPLIER_WORDS(2),
    .ADDENDS(1),
    .WIDTH(31)
  ) u_step (
    .multiplicand(step_seed),
    .multiplier('{quotient_sum, quotient_carry}),
    .addends('{step_base}),
    .sum(step_rows[0]),
    .carry(step_rows[1])
  );

  assign step_rows[2] = quotient_round ? 31'(step_seed) : 31'd0;

  sdm_carry_save #(
    .WIDTH(31),
    .ROWS(3)
  ) u_step_round (
    .rows(step_rows),
    .sum(step_sum_next),
    .carry(step_carry_next)
  );

  always_ff @(posedge clk) begin
    step_sum <= step_sum_next;
    step_carry <= step_carry_next;
    step_zero <= zero_step;
  end

endmodule

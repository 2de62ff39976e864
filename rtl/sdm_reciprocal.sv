// Reciprocal in three stages, exact to the Newton step of the seed table: the value is normalized
// to M with its leading one at bit 15 and the seed r0 is looked up, then the step
// r1 = min(65535, (r0 * ((2^32 - M r0) >> 16)) >> 15) follows in two multiply stages. With m the
// low nine bits of M, (2^32 - M r0) >> 16 equals 32512 + ((C + (511 - m) r0) >> 16), where C
// depends on the table entry alone, so the first multiply has nine rows. The quotient lies in
// 3 to 510, so the second has nine rows as well, and r1 never exceeds 65531. A new value may enter
// every cycle; a zero value gives r1 = 65535 and k = 0.
module sdm_reciprocal (
  input  logic        clk,
  input  logic [26:0] value,
  output logic [4:0]  shift,
  output logic [15:0] reciprocal
);

  localparam longint TWO_31 = 64'd1 << 31;
  localparam longint TWO_32 = 64'd1 << 32;
  localparam longint TWO_24 = 64'd1 << 24;

  logic [15:0] seed_table [64];
  logic [24:0] base_table [64];
  logic [26:0] at_or_above;
  logic [26:0] leading;
  logic [4:0]  leading_one;
  logic [14:0] normalized;
  logic        value_zero;

  logic [15:0] seed;
  logic [24:0] base;
  logic [8:0]  mantissa_complement;
  logic        zero_seed;
  logic [8:0]  quotient_next;
  logic [8:0]  quotient;
  logic [15:0] step_seed;
  logic [30:0] step_base;
  logic        zero_step;
  logic [15:0] step_next;

  // Seed r0 = floor(2^31 / (32768 + 512 i + 256)), and C = 2^32 + 2^24 - 2^31 - (33279 + 512 i) r0
  for (genvar i = 0; i < 64; i++) begin : g_table
    localparam longint SEED = TWO_31 / (64'd33024 + 64'd512 * i);
    assign seed_table[i] = 16'(SEED);
    assign base_table[i] = 25'(TWO_32 + TWO_24 - TWO_31 - (64'd33279 + 64'd512 * i) * SEED);
  end

  // First stage: normalize and look up. The leading one is found as a one-hot vector, which
  // selects the fifteen bits below it in one AND-OR level.
  always_comb begin
    at_or_above = value;
    for (int span = 1; span < 27; span = span * 2) begin
      at_or_above = at_or_above | (at_or_above >> span);
    end
  end

  assign leading = value & ~(at_or_above >> 1);

  always_comb begin
    leading_one = 5'd0;
    normalized = 15'd0;
    for (int i = 0; i < 27; i++) begin
      leading_one = leading_one | (leading[i] ? 5'(i) : 5'd0);
      normalized = normalized | (leading[i] ? 15'({value, 15'd0} >> i) : 15'd0);
    end
  end

  assign value_zero = value == 27'd0;

  always_ff @(posedge clk) begin
    shift <= leading_one;
    seed <= seed_table[normalized[14:9]];
    base <= base_table[normalized[14:9]];
    mantissa_complement <= ~normalized[8:0];
    zero_seed <= value_zero;
  end

  // Second stage: the quotient less 32512
  sdm_multiplier #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(9),
    .ADDENDS(1),
    .WIDTH(25),
    .SHIFT(16)
  ) u_quotient (
    .multiplicand(seed),
    .multiplier(mantissa_complement),
    .addends('{base}),
    .product(quotient_next)
  );

  always_ff @(posedge clk) begin
    quotient <= quotient_next;
    step_seed <= seed;
    step_base <= (31'(seed) << 15) - (31'(seed) << 8);
    zero_step <= zero_seed;
  end

  // Third stage: r1 = (32512 r0 + quotient r0) >> 15, with 32512 r0 formed beside the second
  sdm_multiplier #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(9),
    .ADDENDS(1),
    .WIDTH(31),
    .SHIFT(15)
  ) u_step (
    .multiplicand(step_seed),
    .multiplier(quotient),
    .addends('{step_base}),
    .product(step_next)
  );

  always_ff @(posedge clk) begin
    reciprocal <= zero_step ? 16'hFFFF : step_next;
  end

endmodule

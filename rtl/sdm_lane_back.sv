// Back end of one demap lane, 192 beats after the front end. The symbol is sliced again for its
// ring, whose scales A and B come from the record of the beat's interval, and per dimension
// |z| = B |y - aH| is formed by a radix-4 Booth product. The window metrics of both dimensions
// give per-bit decisions, and the slip states of the record combine them into six LLRs.
module sdm_lane_back
  import sdm_pkg::*;
(
  input  logic                               clk,

  // Stage 1: the symbol from the delay buffer and the grid of its interval
  input  logic [SYMBOL_BITS-1:0]             symbol,
  input  grid_multiples_t                    grid,

  // Stage 2: ring scales of the beat's record, ring r as {A, B} at bits 29r
  input  logic [RINGS*RING_BITS-1:0]         ring_table,

  // Stage 3: prior costs of the beat's interval for |a| = 1, 3, 5, 7
  input  logic [PRIOR_BITS-1:0]              prior [PRIORS],

  // Stage 8: slip states of the beat's record, and a pilot to be cleared
  input  logic [1:0]                         rotation [SLIP_STATES],
  input  logic [3:0]                         weight [SLIP_STATES],
  input  logic [SLIP_STATES-1:0]             used,
  input  logic                               clear,

  // Registered at the end of stage 8
  output logic [LLR_BITS*LLRS_PER_SYMBOL-1:0] llrs
);

  localparam int DIGITS = 4;
  localparam int MAGNITUDE_BITS = RING_B_BITS + 1;

  // Stage 1
  logic [LEVEL_BITS-1:0]              level_i;
  logic [LEVEL_BITS-1:0]              level_q;
  logic [SYMBOL_BITS-1:0]             symbol_1;
  logic [LEVEL_BITS-1:0]              level_i_1;
  logic [LEVEL_BITS-1:0]              level_q_1;

  // Stage 2
  logic [3:0]                         ring;
  logic [RING_A_BITS-1:0]             area_2;
  logic [RING_B_BITS-1:0]             bias_2;

  // Stage 3
  logic [RING_A_BITS-1:0]             area_3;

  // Stage 7
  logic [DECISION_BITS-1:0]           decision_i [3];
  logic [DECISION_BITS-1:0]           decision_q [3];

  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    return {bits[2], two, one};
  endfunction

  function automatic logic [PRODUCT_BITS-1:0] booth_row(input logic [2:0] digit,
                                                        input logic [RING_B_BITS-1:0] bias,
                                                        input int position);
    logic [MAGNITUDE_BITS-1:0] magnitude;
    logic [PRODUCT_BITS-1:0]   shifted;
    magnitude = ({MAGNITUDE_BITS{digit[0]}} & MAGNITUDE_BITS'(bias))
              | ({MAGNITUDE_BITS{digit[1]}} & MAGNITUDE_BITS'({bias, 1'b0}));
    shifted = digit[2] ? ~PRODUCT_BITS'(magnitude) : PRODUCT_BITS'(magnitude);
    return shifted << (2 * position);
  endfunction

  // Stage 1: slice, and the level's distance from 0 on the grid
  sdm_slicer u_slicer_i (
    .value(symbol[7:0]),
    .grid_one(grid.one),
    .grid_three(grid.three),
    .level(level_i)
  );

  sdm_slicer u_slicer_q (
    .value(symbol[15:8]),
    .grid_one(grid.one),
    .grid_three(grid.three),
    .level(level_q)
  );

  always_ff @(posedge clk) begin
    symbol_1 <= symbol;
    level_i_1 <= level_i;
    level_q_1 <= level_q;
  end

  // Stage 2: ring scales
  assign ring = ring_index(magnitude_index(level_i_1), magnitude_index(level_q_1));

  always_ff @(posedge clk) begin
    {area_2, bias_2} <= ring_table[RING_BITS*ring +: RING_BITS];
  end

  always_ff @(posedge clk) begin
    area_3 <= area_2;
  end

  // Per dimension, I then Q
  for (genvar d = 0; d < 2; d++) begin : g_dimension
    logic [LEVEL_BITS-1:0]          level;
    logic [LEVEL_BITS-1:0]          level_1;
    logic [7:0]                     level_value;
    logic [7:0]                     level_value_1;
    logic [7:0]                     error_up;
    logic [7:0]                     error_down;
    logic [7:0]                     error_size;
    logic [3*DIGITS-1:0]            booth;
    logic [3*DIGITS-1:0]            booth_2;
    logic                           negative_2;
    logic [LEVEL_BITS-1:0]          level_2;
    logic [PRODUCT_BITS-1:0]        rows [DIGITS];
    logic [PRODUCT_BITS-1:0]        product_sum;
    logic [PRODUCT_BITS-1:0]        product_carry;
    logic [PRODUCT_BITS-1:0]        product_3;
    logic                           negative_3;
    logic [LEVEL_BITS-1:0]          level_3;
    logic [PRIOR_BITS-1:0]          prior_3 [WINDOW];
    logic [DECISION_BITS-1:0]       decision [3];

    assign level = (d == 0) ? level_i : level_q;
    assign level_1 = (d == 0) ? level_i_1 : level_q_1;

    always_comb begin
      case (magnitude_index(level))
        2'd0: level_value = 8'(grid.one);
        2'd1: level_value = 8'(grid.three);
        2'd2: level_value = grid.five;
        default: level_value = grid.seven;
      endcase
    end

    always_ff @(posedge clk) begin
      level_value_1 <= level_value;
    end

    // Stage 2: |y - aH| in Booth digits, and its sign; a slice on the nearest level keeps
    // |y - aH| <= 121, so both signs fit 8 bits
    always_comb begin
      error_up = symbol_1[8*d +: 8] + (level_value_1 ^ {8{level_1[2]}}) + 8'(level_1[2]);
      error_down = ~symbol_1[8*d +: 8] + (level_value_1 ^ {8{!level_1[2]}}) + 8'(!level_1[2]) + 8'd1;
      error_size = error_up[7] ? error_down : error_up;
      for (int k = 0; k < DIGITS; k++) begin
        booth[3*k +: 3] = booth_digit({error_size[2*k+1], error_size[2*k], (k == 0) ? 1'b0 : error_size[2*k-1]});
      end
    end

    always_ff @(posedge clk) begin
      booth_2 <= booth;
      negative_2 <= error_up[7];
      level_2 <= level_1;
    end

    // Stage 3: |z| = B |y - aH|; a negative digit adds its inverted magnitude and a 1 at the digit's
    // place, which rides in the free low bits of the next row. The top digit of |y - aH| < 128 is
    // never negative. The window's prior costs follow the sliced level.
    always_comb begin
      for (int k = 0; k < DIGITS; k++) begin
        rows[k] = booth_row(booth_2[3*k +: 3], bias_2, k);
        if (k > 0) begin
          rows[k][2*k-2] = booth_2[3*k-1];
        end
      end
    end

    sdm_carry_save #(
      .WIDTH(PRODUCT_BITS),
      .ROWS(DIGITS)
    ) u_product (
      .rows(rows),
      .sum(product_sum),
      .carry(product_carry)
    );

    always_ff @(posedge clk) begin
      product_3 <= product_sum + product_carry;
      negative_3 <= negative_2;
      for (int slot = 0; slot < WINDOW; slot++) begin
        prior_3[slot] <= prior[magnitude_index(LEVEL_BITS'(32'(level_2) + slot - 2))];
      end
      level_3 <= level_2;
    end

    // Stages 4 to 7
    sdm_level_metrics u_metrics (
      .clk(clk),
      .product(product_3),
      .negative(negative_3),
      .level(level_3),
      .prior(prior_3),
      .area(area_3),
      .decision(decision)
    );

    if (d == 0) begin : g_i
      assign decision_i = decision;
    end else begin : g_q
      assign decision_q = decision;
    end
  end

  // Stage 8
  sdm_slip_combine u_combine (
    .clk(clk),
    .decision_i(decision_i),
    .decision_q(decision_q),
    .rotation(rotation),
    .weight(weight),
    .used(used),
    .clear(clear),
    .llrs(llrs)
  );

endmodule

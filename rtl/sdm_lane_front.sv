// Front end of one demap lane: slice, error and cross term, energies, and the reliability gate,
// which compares the error energy with the threshold of the beat's interval. The phase term
// c^2 - (R/2) eps takes R/2 = 4t + 1 and t eps as two shifted copies of eps, so it needs no
// multiplier.
module sdm_lane_front
  import sdm_pkg::*;
(
  input  logic                               clk,

  // Stage 1, the beat in the input register
  input  logic [SYMBOL_BITS-1:0]             symbol,
  input  logic [4:0]                         grid_slice_one,
  input  logic [6:0]                         grid_slice_three,

  // Stage 2
  input  grid_multiples_t                    grid_error,

  // Stage 4, the gate threshold of the beat's interval
  input  logic [THRESHOLD_BITS-1:0]          threshold,

  // Stage 4 results
  output logic                               pass,
  output logic [ENERGY_BITS-1:0]             energy,
  output logic signed [PHASE_TERM_BITS-1:0]  phase
);

  localparam int SHIFTED_BITS = ENERGY_BITS + 6;
  localparam int SQUARE_ROWS = (ERROR_BITS + 2) / 2;
  localparam int CROSS_ROWS = (CROSS_BITS + 1) / 2;

  // Stage 1
  logic signed [7:0]                  value_i;
  logic signed [7:0]                  value_q;
  logic [LEVEL_BITS-1:0]              level_i;
  logic [LEVEL_BITS-1:0]              level_q;
  logic signed [CROSS_BITS-1:0]       times_3_i;
  logic signed [CROSS_BITS-1:0]       times_5_i;
  logic signed [CROSS_BITS-1:0]       times_7_i;
  logic signed [CROSS_BITS-1:0]       times_3_q;
  logic signed [CROSS_BITS-1:0]       times_5_q;
  logic signed [CROSS_BITS-1:0]       times_7_q;
  logic signed [7:0]                  value_i_1;
  logic signed [7:0]                  value_q_1;
  logic [LEVEL_BITS-1:0]              level_i_1;
  logic [LEVEL_BITS-1:0]              level_q_1;
  logic signed [CROSS_BITS-1:0]       product_i_1;
  logic signed [CROSS_BITS-1:0]       product_q_1;

  // Stage 2
  logic [1:0]                         magnitude_i;
  logic [1:0]                         magnitude_q;
  logic [7:0]                         level_value_i;
  logic [7:0]                         level_value_q;
  // Of the differences only the sign and the magnitude bits are read; the bits between are zero
  // after a slice
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [9:0]                  below_i;
  logic signed [9:0]                  above_i;
  logic signed [9:0]                  below_q;
  logic signed [9:0]                  above_q;
  logic [CROSS_BITS-1:0]              cross_up;
  logic [CROSS_BITS-1:0]              cross_down;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ERROR_BITS-1:0]              under_i;
  logic [ERROR_BITS-1:0]              over_i;
  logic [ERROR_BITS-1:0]              under_q;
  logic [ERROR_BITS-1:0]              over_q;
  logic                               negative_i;
  logic                               negative_q;
  logic [8:0]                         phase_select;
  logic [ERROR_BITS-1:0]              error_i_2;
  logic [ERROR_BITS-1:0]              error_q_2;
  logic [CROSS_BITS-2:0]              cross_2;
  logic [8:0]                         phase_select_2;

  // Stage 3
  logic [2*ERROR_BITS:0]              square_rows_i [SQUARE_ROWS+1];
  logic [2*ERROR_BITS:0]              square_rows_q [SQUARE_ROWS+1];
  logic [ENERGY_BITS-1:0]             energy_rows [2*SQUARE_ROWS];
  logic [ENERGY_BITS-1:0]             energy_sum;
  logic [ENERGY_BITS-1:0]             energy_carry;
  logic [2*CROSS_BITS-2:0]            cross_rows_full [CROSS_ROWS+1];
  logic [CROSS_SQUARE_BITS-1:0]       cross_rows [CROSS_ROWS];
  logic [CROSS_SQUARE_BITS-1:0]       cross_sum;
  logic [CROSS_SQUARE_BITS-1:0]       cross_carry;
  logic [ENERGY_BITS-1:0]             energy_3;
  logic [CROSS_SQUARE_BITS-1:0]       cross_square_3;
  logic [8:0]                         phase_select_3;

  // Stage 4
  logic [SHIFTED_BITS-1:0]            shifted_a;
  logic [SHIFTED_BITS-1:0]            shifted_b;
  logic [PHASE_TERM_BITS-1:0]         phase_rows [6];
  logic [PHASE_TERM_BITS-1:0]         phase_sum;
  logic [PHASE_TERM_BITS-1:0]         phase_carry;

  // Stage 1: slice, and y |a| of the other dimension for the cross term
  assign value_i = symbol[7:0];
  assign value_q = symbol[15:8];

  sdm_slicer u_slicer_i (
    .value(value_i),
    .grid_one(grid_slice_one),
    .grid_three(grid_slice_three),
    .level(level_i)
  );

  sdm_slicer u_slicer_q (
    .value(value_q),
    .grid_one(grid_slice_one),
    .grid_three(grid_slice_three),
    .level(level_q)
  );

  assign times_3_i = CROSS_BITS'(value_i) + (CROSS_BITS'(value_i) <<< 1);
  assign times_5_i = CROSS_BITS'(value_i) + (CROSS_BITS'(value_i) <<< 2);
  assign times_7_i = (CROSS_BITS'(value_i) <<< 3) - CROSS_BITS'(value_i);
  assign times_3_q = CROSS_BITS'(value_q) + (CROSS_BITS'(value_q) <<< 1);
  assign times_5_q = CROSS_BITS'(value_q) + (CROSS_BITS'(value_q) <<< 2);
  assign times_7_q = (CROSS_BITS'(value_q) <<< 3) - CROSS_BITS'(value_q);

  always_ff @(posedge clk) begin
    value_i_1 <= value_i;
    value_q_1 <= value_q;
    level_i_1 <= level_i;
    level_q_1 <= level_q;
    case (magnitude_index(level_i))
      2'd0: product_i_1 <= CROSS_BITS'(value_q);
      2'd1: product_i_1 <= times_3_q;
      2'd2: product_i_1 <= times_5_q;
      default: product_i_1 <= times_7_q;
    endcase
    case (magnitude_index(level_q))
      2'd0: product_q_1 <= CROSS_BITS'(value_i);
      2'd1: product_q_1 <= times_3_i;
      2'd2: product_q_1 <= times_5_i;
      default: product_q_1 <= times_7_i;
    endcase
  end

  // Stage 2: error magnitudes, the cross term c = yQ aI - yI aQ, and the ring
  assign magnitude_i = magnitude_index(level_i_1);
  assign magnitude_q = magnitude_index(level_q_1);
  assign negative_i = !level_i_1[2];
  assign negative_q = !level_q_1[2];

  always_comb begin
    case (magnitude_i)
      2'd0: level_value_i = 8'(grid_error.one);
      2'd1: level_value_i = 8'(grid_error.three);
      2'd2: level_value_i = grid_error.five;
      default: level_value_i = grid_error.seven;
    endcase
    case (magnitude_q)
      2'd0: level_value_q = 8'(grid_error.one);
      2'd1: level_value_q = 8'(grid_error.three);
      2'd2: level_value_q = grid_error.five;
      default: level_value_q = grid_error.seven;
    endcase
  end

  // Both signs of y - aH are formed, and the non-negative one is kept
  assign below_i = 10'(value_i_1) - 10'(level_value_i);
  assign under_i = ERROR_BITS'(10'(level_value_i) - 10'(value_i_1));
  assign above_i = 10'(value_i_1) + 10'(level_value_i);
  assign over_i = ERROR_BITS'(-10'(value_i_1) - 10'(level_value_i));
  assign below_q = 10'(value_q_1) - 10'(level_value_q);
  assign under_q = ERROR_BITS'(10'(level_value_q) - 10'(value_q_1));
  assign above_q = 10'(value_q_1) + 10'(level_value_q);
  assign over_q = ERROR_BITS'(-10'(value_q_1) - 10'(level_value_q));

  // Both signs of c = yQ aI - yI aQ
  assign cross_up = CROSS_BITS'(product_i_1 ^ {CROSS_BITS{negative_i}}) + CROSS_BITS'(negative_i)
                  + CROSS_BITS'(product_q_1 ^ {CROSS_BITS{!negative_q}}) + CROSS_BITS'(!negative_q);
  assign cross_down = CROSS_BITS'(product_i_1 ^ {CROSS_BITS{!negative_i}}) + CROSS_BITS'(!negative_i)
                    + CROSS_BITS'(product_q_1 ^ {CROSS_BITS{negative_q}}) + CROSS_BITS'(negative_q);

  // Phase term rows: R/2 = 4t + 1, and t eps = A eps + B eps with A a power of two and B a
  // signed one. Bits [4:0] pick A as 2^k, [7:5] a negative B as 2^k, [8] B = +1.
  always_comb begin
    case ({magnitude_i, magnitude_q})
      4'b00_00: phase_select = 9'b0_000_00000;
      4'b00_01: phase_select = 9'b0_000_00001;
      4'b01_00: phase_select = 9'b0_000_00001;
      4'b01_01: phase_select = 9'b0_000_00010;
      4'b00_10: phase_select = 9'b0_001_00100;
      4'b10_00: phase_select = 9'b0_001_00100;
      4'b01_10: phase_select = 9'b0_000_00100;
      4'b10_01: phase_select = 9'b0_000_00100;
      4'b00_11: phase_select = 9'b0_010_01000;
      4'b11_00: phase_select = 9'b0_010_01000;
      4'b10_10: phase_select = 9'b0_010_01000;
      4'b01_11: phase_select = 9'b0_001_01000;
      4'b11_01: phase_select = 9'b0_001_01000;
      4'b10_11: phase_select = 9'b1_000_01000;
      4'b11_10: phase_select = 9'b1_000_01000;
      default: phase_select = 9'b0_100_10000;
    endcase
  end

  // Magnitudes; the slice keeps y and a of one sign, so |e| <= 121 and |c| <= 896
  always_ff @(posedge clk) begin
    if (negative_i) begin
      error_i_2 <= above_i[9] ? over_i : ERROR_BITS'(above_i);
    end else begin
      error_i_2 <= below_i[9] ? under_i : ERROR_BITS'(below_i);
    end
    if (negative_q) begin
      error_q_2 <= above_q[9] ? over_q : ERROR_BITS'(above_q);
    end else begin
      error_q_2 <= below_q[9] ? under_q : ERROR_BITS'(below_q);
    end
    cross_2 <= cross_up[CROSS_BITS-1] ? (CROSS_BITS-1)'(cross_down) : (CROSS_BITS-1)'(cross_up);
    phase_select_2 <= phase_select;
  end

  // Stage 3: energy and c^2
  sdm_squarer #(
    .WIDTH(ERROR_BITS)
  ) u_square_i (
    .value(error_i_2),
    .increment(1'b0),
    .rows(square_rows_i)
  );

  sdm_squarer #(
    .WIDTH(ERROR_BITS)
  ) u_square_q (
    .value(error_q_2),
    .increment(1'b0),
    .rows(square_rows_q)
  );

  always_comb begin
    for (int r = 0; r < SQUARE_ROWS; r++) begin
      energy_rows[r] = ENERGY_BITS'(square_rows_i[r]);
      energy_rows[SQUARE_ROWS+r] = ENERGY_BITS'(square_rows_q[r]);
    end
  end

  sdm_carry_save #(
    .WIDTH(ENERGY_BITS),
    .ROWS(2 * SQUARE_ROWS)
  ) u_energy_sum (
    .rows(energy_rows),
    .sum(energy_sum),
    .carry(energy_carry)
  );

  sdm_squarer #(
    .WIDTH(CROSS_BITS - 1)
  ) u_square_cross (
    .value(cross_2),
    .increment(1'b0),
    .rows(cross_rows_full)
  );

  always_comb begin
    for (int r = 0; r < CROSS_ROWS; r++) begin
      cross_rows[r] = CROSS_SQUARE_BITS'(cross_rows_full[r]);
    end
  end

  sdm_carry_save #(
    .WIDTH(CROSS_SQUARE_BITS),
    .ROWS(CROSS_ROWS)
  ) u_cross_sum (
    .rows(cross_rows),
    .sum(cross_sum),
    .carry(cross_carry)
  );

  always_ff @(posedge clk) begin
    energy_3 <= energy_sum + energy_carry;
    cross_square_3 <= cross_sum + cross_carry;
    phase_select_3 <= phase_select_2;
  end

  // Phase term u = c^2 - eps - 4 t eps, with each subtracted row inverted and its 1 added at the end
  always_comb begin
    shifted_a = '0;
    shifted_b = '0;
    for (int k = 0; k < 5; k++) begin
      shifted_a = shifted_a | ({SHIFTED_BITS{phase_select_3[k]}} & (SHIFTED_BITS'(energy_3) << (2 + k)));
    end
    for (int k = 0; k < 3; k++) begin
      shifted_b = shifted_b | ({SHIFTED_BITS{phase_select_3[5+k]}} & (SHIFTED_BITS'(energy_3) << (2 + k)));
    end
    phase_rows[0] = PHASE_TERM_BITS'(cross_square_3);
    phase_rows[1] = ~PHASE_TERM_BITS'(energy_3);
    phase_rows[2] = ~PHASE_TERM_BITS'(shifted_a);
    phase_rows[3] = PHASE_TERM_BITS'(shifted_b);
    phase_rows[4] = ~({PHASE_TERM_BITS{phase_select_3[8]}} & (PHASE_TERM_BITS'(energy_3) << 2));
    phase_rows[5] = PHASE_TERM_BITS'(3);
  end

  sdm_carry_save #(
    .WIDTH(PHASE_TERM_BITS),
    .ROWS(6)
  ) u_phase_sum (
    .rows(phase_rows),
    .sum(phase_sum),
    .carry(phase_carry)
  );

  always_ff @(posedge clk) begin
    pass <= THRESHOLD_BITS'(energy_3) <= threshold;
    energy <= energy_3;
    phase <= phase_sum + phase_carry;
  end

endmodule

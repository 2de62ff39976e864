// Demap scale and phase-factor products of both estimators on one multiplier. The estimators run
// in lockstep and hand over their count Wn, phase mantissa Uh, energy reciprocal r1e and shift
// ke together. The six products go through one 16-row tree a cycle, X and Y alternating, and one
// adder with a shifter finishes each product in the cycle after its tree. Seven cycles after the
// start, S = min(65535, (Wn r1e) >> ke) and (min(65535, (Uh r1e) >> 12) * weight) >> 10 stand for
// both polarizations, so the unit is free again when the next interval can start it.
module sdm_demap_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] count_x,
  input  logic [15:0] mantissa_x,
  input  logic [15:0] reciprocal_x,
  input  logic [4:0]  shift_x,
  input  logic [11:0] count_y,
  input  logic [15:0] mantissa_y,
  input  logic [15:0] reciprocal_y,
  input  logic [4:0]  shift_y,
  input  logic [7:0]  cfg_phase_weight,
  output logic        done,
  output logic [15:0] scale_x,
  output logic [13:0] weighted_x,
  output logic [15:0] scale_y,
  output logic [13:0] weighted_y
);

  logic [2:0]  step;
  logic        active;
  logic [7:0]  weight;
  logic [15:0] multiplicand;
  logic [15:0] multiplier;
  logic [31:0] sum_next;
  logic [31:0] carry_next;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [4:0]  amount;
  logic [31:0] shifted;
  logic [15:0] limited;
  logic [15:0] level_x;
  logic [15:0] level_y;

  // Steps: trees of Wn r1e and Uh r1e for X, then for Y, then the two weights; each result
  // leaves the adder one step after its tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 3'd0;
      done <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        step <= 3'd0;
      end else if (active) begin
        active <= step != 3'd6;
        step <= step + 3'd1;
      end
      done <= active && step == 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      weight <= cfg_phase_weight;
    end
  end

  always_comb begin
    case (step)
      3'd0: begin
        multiplicand = reciprocal_x;
        multiplier = 16'(count_x);
      end
      3'd1: begin
        multiplicand = reciprocal_x;
        multiplier = mantissa_x;
      end
      3'd2: begin
        multiplicand = reciprocal_y;
        multiplier = 16'(count_y);
      end
      3'd3: begin
        multiplicand = reciprocal_y;
        multiplier = mantissa_y;
      end
      3'd4: begin
        multiplicand = level_x;
        multiplier = 16'(weight);
      end
      default: begin
        multiplicand = level_y;
        multiplier = 16'(weight);
      end
    endcase
  end

  sdm_product_tree #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(16),
    .MULTIPLIER_WORDS(1),
    .ADDENDS(1),
    .WIDTH(32)
  ) u_tree (
    .multiplicand(multiplicand),
    .multiplier('{multiplier}),
    .addends('{32'd0}),
    .sum(sum_next),
    .carry(carry_next)
  );

  always_ff @(posedge clk) begin
    if (active) begin
      product_sum <= sum_next;
      product_carry <= carry_next;
    end
  end

  // Adder, shift and limit of the product of the step before
  always_comb begin
    case (step)
      3'd1: amount = shift_x;
      3'd3: amount = shift_y;
      3'd2, 3'd4: amount = 5'd12;
      default: amount = 5'd10;
    endcase
  end

  assign shifted = (product_sum + product_carry) >> amount;
  assign limited = |shifted[31:16] ? 16'hFFFF : shifted[15:0];

  always_ff @(posedge clk) begin
    if (active) begin
      case (step)
        3'd1: scale_x <= limited;
        3'd2: level_x <= limited;
        3'd3: scale_y <= limited;
        3'd4: level_y <= limited;
        3'd5: weighted_x <= shifted[13:0];
        3'd6: weighted_y <= shifted[13:0];
        default: begin
        end
      endcase
    end
  end

endmodule

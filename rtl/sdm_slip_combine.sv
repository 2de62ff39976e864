// Combination of the slip states of one symbol. A state reads the decisions of the I and Q tables,
// swapped and with the sign bit's decision negated as its quarter turns require. The other
// dimension's least metric and the least metric of the bit's own table form the same sum in every
// state, so the metric of a bit value in a state is the value's excess over that sum, the positive
// or negative part of the decision, plus the state's weight, capped at 15.
module sdm_slip_combine
  import sdm_pkg::*;
(
  input  logic                                 clk,
  input  logic [DECISION_BITS-1:0]             decision_i [3],
  input  logic [DECISION_BITS-1:0]             decision_q [3],
  input  logic [1:0]                           rotation [SLIP_STATES],
  input  logic [3:0]                           weight [SLIP_STATES],
  input  logic [SLIP_STATES-1:0]               used,
  input  logic                                 clear,
  output logic [LLR_BITS*LLRS_PER_SYMBOL-1:0]  llrs
);

  logic [DECISION_BITS-1:0]     chosen [SLIP_STATES][LLRS_PER_SYMBOL];
  logic [3:0]                   cost_one [SLIP_STATES][LLRS_PER_SYMBOL];
  logic [3:0]                   cost_zero [SLIP_STATES][LLRS_PER_SYMBOL];
  logic [3:0]                   least_one [LLRS_PER_SYMBOL];
  logic [3:0]                   least_zero [LLRS_PER_SYMBOL];
  logic [LLR_BITS*LLRS_PER_SYMBOL-1:0] llrs_next;

  function automatic logic [3:0] capped(input logic [3:0] part, input logic [3:0] state_weight);
    logic [4:0] total;
    total = 5'(part) + 5'(state_weight);
    return total[4] ? 4'd15 : total[3:0];
  endfunction

  // De-rotation: s1 takes I from Q and Q from mirrored I, s2 mirrors both, s3 takes I from
  // mirrored Q and Q from I; a mirror negates the sign bit's decision only
  always_comb begin
    for (int s = 0; s < SLIP_STATES; s++) begin
      for (int k = 0; k < 3; k++) begin
        chosen[s][k] = rotation[s][0] ? decision_q[k] : decision_i[k];
        chosen[s][3+k] = rotation[s][0] ? decision_i[k] : decision_q[k];
      end
      if (rotation[s] == 2'd2 || rotation[s] == 2'd3) begin
        chosen[s][0][4] = !chosen[s][0][4];
      end
      if (rotation[s] == 2'd1 || rotation[s] == 2'd2) begin
        chosen[s][3][4] = !chosen[s][3][4];
      end
    end
  end

  // Metrics of both bit values per state; only the costlier value carries the decision's
  // magnitude, and a state beyond the record's count never wins
  always_comb begin
    logic [3:0] loaded;
    for (int s = 0; s < SLIP_STATES; s++) begin
      for (int b = 0; b < LLRS_PER_SYMBOL; b++) begin
        loaded = capped(chosen[s][b][3:0], weight[s]);
        if (used[s]) begin
          cost_one[s][b] = chosen[s][b][4] ? weight[s] : loaded;
          cost_zero[s][b] = chosen[s][b][4] ? loaded : weight[s];
        end else begin
          cost_one[s][b] = 4'd15;
          cost_zero[s][b] = 4'd15;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < LLRS_PER_SYMBOL; b++) begin
      least_one[b] = cost_one[0][b];
      least_zero[b] = cost_zero[0][b];
      for (int s = 1; s < SLIP_STATES; s++) begin
        if (cost_one[s][b] < least_one[b]) begin
          least_one[b] = cost_one[s][b];
        end
        if (cost_zero[s][b] < least_zero[b]) begin
          least_zero[b] = cost_zero[s][b];
        end
      end
    end
  end

  // LLR k at bits 5k; a pilot symbol gives zeros
  always_comb begin
    for (int b = 0; b < LLRS_PER_SYMBOL; b++) begin
      llrs_next[LLR_BITS*b +: LLR_BITS] = clear ? '0 : LLR_BITS'(least_one[b]) - LLR_BITS'(least_zero[b]);
    end
  end

  always_ff @(posedge clk) begin
    llrs <= llrs_next;
  end

endmodule

// Slip-state weights of one record from the metrics of its two bounding pilots. Each state pays
// either both pilots' metrics, or one pilot's metric plus the slip weight and the best metric of
// the other pilot. Weights are taken relative to the best state, and the SLIP_STATES lightest
// states, ties to the lower state number, are packed as the record's state field six cycles
// after the start.
module sdm_slip_states
  import sdm_pkg::*;
(
  input  logic                       clk,
  input  logic                       start,
  input  logic [19:0]                metrics_current,
  input  logic                       pilot_ok_current,
  input  logic [19:0]                metrics_next,
  input  logic                       pilot_ok_next,
  input  logic [5:0]                 cfg_slip_weight,
  input  logic                       cfg_slip_enable,
  output logic [8*SLIP_STATES-1:0]   states,
  output logic [2:0]                 state_count
);

  logic [4:0] current [4];
  logic [4:0] next [4];
  logic [5:0] slip_weight;
  logic       slip_enable;
  logic [4:0] current_least;
  logic [4:0] next_least;
  logic [4:0] current_best;
  logic [4:0] next_best;
  logic [6:0] cost [4];
  logic       enable_cost;
  logic [6:0] cost_least;
  logic [6:0] cost_best;
  logic       enable_best;
  logic [5:0] weight [4];
  logic       enable_weight;
  logic [1:0] rank [4];

  // Stage 1: metrics of pilots that count
  always_ff @(posedge clk) begin
    if (start) begin
      for (int s = 0; s < 4; s++) begin
        current[s] <= pilot_ok_current ? metrics_current[5*s +: 5] : 5'd0;
        next[s] <= pilot_ok_next ? metrics_next[5*s +: 5] : 5'd0;
      end
      slip_weight <= cfg_slip_weight;
      slip_enable <= cfg_slip_enable;
    end
  end

  // Stage 2: best metric of each pilot
  always_comb begin
    current_least = current[0];
    next_least = next[0];
    for (int s = 1; s < 4; s++) begin
      if (current[s] < current_least) begin
        current_least = current[s];
      end
      if (next[s] < next_least) begin
        next_least = next[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    current_best <= current_least;
    next_best <= next_least;
  end

  // Stage 3: state costs
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      cost[s] <= min3(7'(current[s]) + 7'(next[s]),
                      7'(current[s]) + 7'(slip_weight) + 7'(next_best),
                      7'(current_best) + 7'(slip_weight) + 7'(next[s]));
    end
    enable_cost <= slip_enable;
  end

  function automatic logic [6:0] min3(input logic [6:0] a, input logic [6:0] b,
                                      input logic [6:0] c);
    logic [6:0] smaller;
    smaller = a < b ? a : b;
    min3 = smaller < c ? smaller : c;
  endfunction

  // Stage 4: best state cost
  always_comb begin
    cost_least = cost[0];
    for (int s = 1; s < 4; s++) begin
      if (cost[s] < cost_least) begin
        cost_least = cost[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    cost_best <= cost_least;
    enable_best <= enable_cost;
  end

  // Stage 5: weights relative to the best state, saturated to six bits; the costs hold
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      weight[s] <= (cost[s] - cost_best) > 7'd63 ? 6'd63 : 6'(cost[s] - cost_best);
    end
    enable_weight <= enable_best;
  end

  // Stage 6: order by weight, then state number, and keep the first SLIP_STATES
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rank[s] = 2'd0;
      for (int t = 0; t < 4; t++) begin
        if (weight[t] < weight[s] || (weight[t] == weight[s] && t < s)) begin
          rank[s] = rank[s] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    states <= '0;
    state_count <= 3'(SLIP_STATES);
    if (enable_weight) begin
      for (int i = 0; i < SLIP_STATES; i++) begin
        for (int s = 0; s < 4; s++) begin
          if (rank[s] == 2'(i)) begin
            states[8*i +: 8] <= {weight[s], 2'(s)};
          end
        end
      end
    end else begin
      state_count <= 3'd1;
    end
  end

endmodule

// Window metrics and per-bit decisions of one dimension of the lane back end. The five levels
// m + k, k = -2..2, around the sliced level m get T(k) = ((4k^2 A - 4k z) >>> 6) + P[|a + 2k|]
// with z = B (y - aH), and T'(k) = min(15, T(k) - min T), where levels outside 0..7 take no part.
// A label bit's decision is the least T' with the bit at 1 minus the least with it at 0, given as
// a sign and a magnitude; one of the two is always 0, because the least level has some value of
// every bit.
//
// The two levels on the side of z (the nearer ones) have 4k^2 A - 4|k||z| and need the full width.
// The two farther ones have 4k^2 A + 4|k||z| >= 0, and T(0) = P is at most 63, so min T <= 63 and a
// farther level with T >= 80 only ever gives T' = 15; they are kept to 8 bits. The nearer levels
// take part in comparisons with the others clipped to -32..255, which keeps every order and every
// difference up to 15, and their difference with each other is formed at full width.
module sdm_level_metrics
  import sdm_pkg::*;
(
  input  logic                               clk,

  // Stage 4: |z|, the sign of z, the sliced level, its window's prior costs for k = -2..2, and A
  input  logic [PRODUCT_BITS-1:0]            product,
  input  logic                               negative,
  input  logic [LEVEL_BITS-1:0]              level,
  input  logic [PRIOR_BITS-1:0]              prior [WINDOW],
  input  logic [RING_A_BITS-1:0]             area,

  // Stage 7 results, label bits msb first, each {negative, magnitude}
  output logic [DECISION_BITS-1:0]           decision [3]
);

  localparam int SUM_BITS = 24;
  localparam int NEAR_BITS = SUM_BITS - 6;
  localparam int CLIP_BITS = 10;

  // Roles: 0 the sliced level, 1 and 2 the nearer levels at |k| = 1, 2, 3 and 4 the farther ones
  localparam int ROLES = 5;

  // Stage 4
  logic [WINDOW-1:0]              present;
  logic [ROLES-1:0]               role_present;
  logic [PRIOR_BITS-1:0]          role_prior [ROLES];
  logic [SUM_BITS-1:0]            near_sum [2];
  logic [SUM_BITS-1:0]            near_carry [2];
  logic [7:0]                     far_value [2];
  logic signed [NEAR_BITS-1:0]    near_4 [2];
  logic [7:0]                     far_4 [2];
  logic [PRIOR_BITS-1:0]          center_4;
  logic [ROLES-1:0]               present_4;
  logic                           negative_4;
  logic [LEVEL_BITS-1:0]          level_4;

  // Stage 5
  logic signed [NEAR_BITS:0]      near_difference;
  logic signed [CLIP_BITS-1:0]    clipped [ROLES];
  logic                           below [ROLES][ROLES];
  logic [ROLES-1:0]               lowest;
  logic signed [CLIP_BITS-1:0]    clipped_5 [ROLES];
  logic signed [4:0]              near_spread_5;
  logic [ROLES-1:0]               lowest_5;
  logic [ROLES-1:0]               present_5;
  logic                           negative_5;
  logic [LEVEL_BITS-1:0]          level_5;

  // Stage 6
  logic signed [CLIP_BITS-1:0]    least_value;
  logic [3:0]                     excess [ROLES];
  logic [LEVEL_BITS-1:0]          label [WINDOW];
  logic [3:0]                     excess_6 [ROLES];
  logic [WINDOW-1:0]              slot_present_6;
  logic [LEVEL_BITS-1:0]          label_6 [WINDOW];
  logic                           negative_6;

  // Stage 7
  logic [3:0]                     slot_excess [WINDOW];
  logic [3:0]                     candidate [3][2][WINDOW];
  logic [3:0]                     least [3][2];

  function automatic logic [3:0] smaller(input logic [3:0] first, input logic [3:0] second);
    return (second < first) ? second : first;
  endfunction

  // Window slot of a role, slot = k + 2; the nearer levels lie on the side of z
  function automatic int slot_of(input int role, input logic side);
    if (role == 0) begin
      return 2;
    end else if ((role < 3) != side) begin
      return 2 + ((role - 1) % 2 + 1);
    end else begin
      return 2 - ((role - 1) % 2 + 1);
    end
  endfunction

  // Role at a window slot
  function automatic int role_of(input int slot, input logic side);
    if (slot == 2) begin
      return 0;
    end else if ((slot > 2) != side) begin
      return (slot > 2) ? slot - 2 : 2 - slot;
    end else begin
      return 2 + ((slot > 2) ? slot - 2 : 2 - slot);
    end
  endfunction

  // Stage 4
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      present[slot] = 32'(level) + slot >= 2 && 32'(level) + slot <= 9;
    end
    for (int role = 0; role < ROLES; role++) begin
      role_present[role] = present[slot_of(role, negative)];
      role_prior[role] = prior[slot_of(role, negative)];
    end
  end

  // Nearer levels: 4k^2 A - 4|k||z| + 64 P, whose shift by 6 adds P exactly; the 1 that completes
  // the inverted row rides in the prior's row
  for (genvar j = 0; j < 2; j++) begin : g_near
    logic [SUM_BITS-1:0] rows [3];

    always_comb begin
      rows[0] = SUM_BITS'(area) << ((j == 0) ? 2 : 4);
      rows[1] = ~(SUM_BITS'(product) << ((j == 0) ? 2 : 3));
      rows[2] = SUM_BITS'({role_prior[1+j], 6'd1});
    end

    sdm_carry_save #(
      .WIDTH(SUM_BITS),
      .ROWS(3)
    ) u_sum (
      .rows(rows),
      .sum(near_sum[j]),
      .carry(near_carry[j])
    );
  end

  // Farther levels: min(80, (4k^2 A + 4|k||z|) >> 6) + P, exact below 80
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [9:0] shifted;
      if (j == 0) begin
        shifted = 10'(({3'b000, area[10:0], 2'b00} + {3'b000, product[10:0], 2'b00}) >> 6);
      end else begin
        shifted = 10'(({1'b0, area[10:0], 4'b0000} + {2'b00, product[10:0], 3'b000}) >> 6);
      end
      if (area[RING_A_BITS-1:11] != '0 || product[PRODUCT_BITS-1:11] != '0 || shifted > 10'd80) begin
        far_value[j] = 8'd80 + 8'(role_prior[3+j]);
      end else begin
        far_value[j] = 8'(shifted) + 8'(role_prior[3+j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      // The shift by 6 drops the low bits of the sum
      /* verilator lint_off UNUSEDSIGNAL */
      logic [SUM_BITS-1:0] total;
      /* verilator lint_on UNUSEDSIGNAL */
      total = near_sum[j] + near_carry[j];
      near_4[j] <= total[SUM_BITS-1:6];
      far_4[j] <= far_value[j];
    end
    center_4 <= role_prior[0];
    present_4 <= role_present;
    negative_4 <= negative;
    level_4 <= level;
  end

  // Stage 5: the nearer pair is compared at full width, every other pair on clipped values; a
  // role is the lowest when it is below every present role after it and not above any before it
  assign near_difference = (NEAR_BITS + 1)'(near_4[0]) - (NEAR_BITS + 1)'(near_4[1]);

  always_comb begin
    clipped[0] = CLIP_BITS'(center_4);
    for (int j = 0; j < 2; j++) begin
      if (near_4[j] < -NEAR_BITS'(32)) begin
        clipped[1+j] = -CLIP_BITS'(32);
      end else if (near_4[j] > NEAR_BITS'(255)) begin
        clipped[1+j] = CLIP_BITS'(255);
      end else begin
        clipped[1+j] = near_4[j][CLIP_BITS-1:0];
      end
      clipped[3+j] = CLIP_BITS'(far_4[j]);
    end
    for (int i = 0; i < ROLES; i++) begin
      below[i][i] = 1'b1;
      for (int j = 0; j < ROLES; j++) begin
        if (j > i) begin
          if (i == 1 && j == 2) begin
            below[i][j] = near_difference <= 0;
          end else begin
            below[i][j] = clipped[i] <= clipped[j];
          end
          below[j][i] = !below[i][j];
        end
      end
    end
    // The sliced level is always inside 0..7
    for (int i = 0; i < ROLES; i++) begin
      lowest[i] = present_4[i] || i == 0;
      for (int j = 0; j < ROLES; j++) begin
        if ((present_4[j] || j == 0) && !below[i][j]) begin
          lowest[i] = 1'b0;
        end
      end
    end
  end

  // Exactly one role is the lowest, because ties go to the first one. The stage has no reset and
  // takes a value at every edge, so the check starts at the second edge; the start value keeps it
  // off before that in a simulation that begins from random register values.
  logic stage_written;

  initial stage_written = 1'b0;

  always_ff @(posedge clk) begin
    stage_written <= 1'b1;
  end

  lowest_check: assert property (@(posedge clk) disable iff (!stage_written)
    lowest != 0 && (lowest & (lowest - 1)) == 0);

  always_ff @(posedge clk) begin
    for (int role = 0; role < ROLES; role++) begin
      clipped_5[role] <= clipped[role];
    end
    if (near_difference[NEAR_BITS:4] == '0 || near_difference[NEAR_BITS:4] == '1) begin
      near_spread_5 <= near_difference[4:0];
    end else begin
      near_spread_5 <= near_difference[NEAR_BITS] ? -5'sd16 : 5'sd15;
    end
    lowest_5 <= lowest;
    present_5 <= present_4;
    negative_5 <= negative_4;
    level_5 <= level_4;
  end

  // Stage 6: T' = min(15, T - min T); between the nearer levels from their full difference
  always_comb begin
    least_value = '0;
    for (int role = 0; role < ROLES; role++) begin
      if (lowest_5[role]) begin
        least_value = least_value | clipped_5[role];
      end
    end
    for (int role = 0; role < ROLES; role++) begin
      logic signed [CLIP_BITS:0] gap;
      gap = (CLIP_BITS + 1)'(clipped_5[role]) - (CLIP_BITS + 1)'(least_value);
      if (role == 1 && lowest_5[2]) begin
        excess[role] = near_spread_5[4] ? 4'd0 : near_spread_5[3:0];
      end else if (role == 2 && lowest_5[1]) begin
        excess[role] = (near_spread_5 == -5'sd16) ? 4'd15 : 4'(-near_spread_5);
      end else if (gap[CLIP_BITS:4] != '0) begin
        excess[role] = 4'd15;
      end else begin
        excess[role] = gap[3:0];
      end
    end
  end

  // Gray labels m ^ (m >> 1) of the window slots
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      logic [LEVEL_BITS-1:0] index;
      index = LEVEL_BITS'(32'(level_5) + slot - 2);
      label[slot] = index ^ (index >> 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int role = 0; role < ROLES; role++) begin
      excess_6[role] <= excess[role];
    end
    for (int slot = 0; slot < WINDOW; slot++) begin
      slot_present_6[slot] <= present_5[role_of(slot, negative_5)];
      label_6[slot] <= label[slot];
    end
    negative_6 <= negative_5;
  end

  // Stage 7: back to window slots, bit 2 first; a bit value that no level of the window has counts
  // as 15
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      slot_excess[slot] = excess_6[role_of(slot, negative_6)];
      for (int b = 0; b < 3; b++) begin
        for (int v = 0; v < 2; v++) begin
          candidate[b][v][slot] = (slot_present_6[slot] && label_6[slot][2-b] == 1'(v)) ? slot_excess[slot] : 4'd15;
        end
      end
    end
    for (int b = 0; b < 3; b++) begin
      for (int v = 0; v < 2; v++) begin
        least[b][v] = smaller(smaller(smaller(candidate[b][v][0], candidate[b][v][1]),
                                      smaller(candidate[b][v][2], candidate[b][v][3])), candidate[b][v][4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      decision[b] <= (least[b][0] == '0) ? {1'b0, least[b][1]} : {1'b1, least[b][0]};
    end
  end

endmodule

// Ring scales of one record and their demap coefficients, two rings a cycle. Each ring's phase
// penalty R * q indexes a table of 4096 / (17 + 2 idx), which scales the demap scale, and the
// ring scale S_r then gives B = S_r H / 512 and A = S_r H^2 / 512, through the exact product
// S_r H, with the grid step taken at the start. Rings 2p and 2p+1 go through in pass p, and pass
// 4 carries ring 8 alone. Every multiply has a stage of its own, and the caller writes pass p at
// the fifth edge after it is issued. The scale and grid step travel with the passes, so a new
// record can start while the last passes of the previous one are still in flight.
module sdm_ring_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] start_scale,
  input  logic [11:0] start_phase,
  input  logic [4:0]  start_grid,
  output logic        issuing,
  output logic        write_valid,
  output logic [2:0]  write_pair,
  output logic [28:0] write_even,
  output logic [28:0] write_odd
);

  // Squared ring radii in units of the grid step, rings 0 to 8
  localparam logic [6:0] RING_SQUARE [12] = '{7'd2, 7'd10, 7'd18, 7'd26, 7'd34, 7'd50, 7'd58,
                                               7'd74, 7'd98, 7'd0, 7'd0, 7'd0};

  logic [7:0]  gain_table [64];
  logic [2:0]  pass;
  logic [6:0]  square_even;
  logic [6:0]  square_odd;
  logic [15:0] scale;
  logic [11:0] phase;
  logic [4:0]  grid;
  logic [13:0] penalty_even;
  logic [13:0] penalty_odd;

  logic        index_valid;
  logic [2:0]  index_pair;
  logic [5:0]  index_even;
  logic [5:0]  index_odd;
  logic [15:0] index_scale;
  logic [4:0]  index_grid;

  logic        gain_valid;
  logic [2:0]  gain_pair;
  logic [7:0]  gain_even;
  logic [7:0]  gain_odd;
  logic [15:0] gain_scale;
  logic [4:0]  gain_grid;

  logic        ring_valid;
  logic [2:0]  ring_pair;
  logic [15:0] ring_even;
  logic [15:0] ring_odd;
  logic [4:0]  ring_grid;

  logic        bias_valid;
  logic [2:0]  bias_pair;
  logic [20:0] bias_even;
  logic [20:0] bias_odd;
  logic [4:0]  bias_grid;
  logic [15:0] product_even;
  logic [15:0] product_odd;
  logic [20:0] bias_next_even;
  logic [20:0] bias_next_odd;
  logic [16:0] area_even;
  logic [16:0] area_odd;

  // Gain table, floor(4096 / (17 + 2 idx))
  for (genvar i = 0; i < 64; i++) begin : g_gain
    assign gain_table[i] = 8'(4096 / (17 + 2 * i));
  end

  // Passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      pass <= 3'd0;
      index_valid <= 1'b0;
      gain_valid <= 1'b0;
      ring_valid <= 1'b0;
      bias_valid <= 1'b0;
    end else begin
      if (start) begin
        issuing <= 1'b1;
        pass <= 3'd0;
      end else if (issuing) begin
        issuing <= pass != 3'd4;
        pass <= pass + 3'd1;
      end
      index_valid <= issuing;
      gain_valid <= index_valid;
      ring_valid <= gain_valid;
      bias_valid <= ring_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scale <= start_scale;
      phase <= start_phase;
      grid <= start_grid;
    end
  end

  // Ring radii of the pass in flight, from registers so that the multiply starts at the edge
  always_ff @(posedge clk) begin
    if (start) begin
      square_even <= RING_SQUARE[0];
      square_odd <= RING_SQUARE[1];
    end else begin
      square_even <= RING_SQUARE[2*pass+2];
      square_odd <= RING_SQUARE[2*pass+3];
    end
  end

  // Phase penalty and table index
  sdm_multiplier #(
    .MULTIPLICAND_BITS(12),
    .MULTIPLIER_BITS(7),
    .ADDENDS(1),
    .WIDTH(19),
    .SHIFT(5)
  ) u_penalty_even (
    .multiplicand(phase),
    .multiplier(square_even),
    .addends('{'0}),
    .product(penalty_even)
  );

  sdm_multiplier #(
    .MULTIPLICAND_BITS(12),
    .MULTIPLIER_BITS(7),
    .ADDENDS(1),
    .WIDTH(19),
    .SHIFT(5)
  ) u_penalty_odd (
    .multiplicand(phase),
    .multiplier(square_odd),
    .addends('{'0}),
    .product(penalty_odd)
  );

  always_ff @(posedge clk) begin
    index_pair <= pass;
    index_even <= penalty_even > 14'd63 ? 6'd63 : penalty_even[5:0];
    index_odd <= penalty_odd > 14'd63 ? 6'd63 : penalty_odd[5:0];
    index_scale <= scale;
    index_grid <= grid;
  end

  // Gain lookup
  always_ff @(posedge clk) begin
    gain_pair <= index_pair;
    gain_even <= gain_table[index_even];
    gain_odd <= gain_table[index_odd];
    gain_scale <= index_scale;
    gain_grid <= index_grid;
  end

  // Ring scales
  sdm_multiplier #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(8),
    .ADDENDS(1),
    .WIDTH(24),
    .SHIFT(8)
  ) u_ring_even (
    .multiplicand(gain_scale),
    .multiplier(gain_even),
    .addends('{'0}),
    .product(product_even)
  );

  sdm_multiplier #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(8),
    .ADDENDS(1),
    .WIDTH(24),
    .SHIFT(8)
  ) u_ring_odd (
    .multiplicand(gain_scale),
    .multiplier(gain_odd),
    .addends('{'0}),
    .product(product_odd)
  );

  always_ff @(posedge clk) begin
    ring_pair <= gain_pair;
    ring_even <= product_even;
    ring_odd <= product_odd;
    ring_grid <= gain_grid;
  end

  // S_r H, exact
  sdm_multiplier #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(5),
    .WIDTH(21)
  ) u_bias_even (
    .multiplicand(ring_even),
    .multiplier(ring_grid),
    .addends('{'0}),
    .product(bias_next_even)
  );

  sdm_multiplier #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(5),
    .WIDTH(21)
  ) u_bias_odd (
    .multiplicand(ring_odd),
    .multiplier(ring_grid),
    .addends('{'0}),
    .product(bias_next_odd)
  );

  always_ff @(posedge clk) begin
    bias_pair <= ring_pair;
    bias_even <= bias_next_even;
    bias_odd <= bias_next_odd;
    bias_grid <= ring_grid;
  end

  // Demap coefficients, written by the caller at the end of this cycle; with S_r below 61440
  // and H below 32, A and B never reach their limits
  sdm_multiplier #(
    .MULTIPLICAND_BITS(21),
    .MULTIPLIER_BITS(5),
    .ADDENDS(1),
    .WIDTH(26),
    .SHIFT(9)
  ) u_area_even (
    .multiplicand(bias_even),
    .multiplier(bias_grid),
    .addends('{'0}),
    .product(area_even)
  );

  sdm_multiplier #(
    .MULTIPLICAND_BITS(21),
    .MULTIPLIER_BITS(5),
    .ADDENDS(1),
    .WIDTH(26),
    .SHIFT(9)
  ) u_area_odd (
    .multiplicand(bias_odd),
    .multiplier(bias_grid),
    .addends('{'0}),
    .product(area_odd)
  );

  assign write_valid = bias_valid;
  assign write_pair = bias_pair;
  assign write_even = {area_even, bias_even[20:9]};
  assign write_odd = {area_odd, bias_odd[20:9]};

endmodule

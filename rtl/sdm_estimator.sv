// Noise and residual-phase estimator of one polarization. When its two partitions deliver an
// interval's statistics, the sums enter the window of the last 32 intervals while the interval
// that leaves, read from the record memory ahead of time, is taken out. The gate threshold, the
// error energy that the gate constant allows at the window's noise level, leaves for the
// partitions from registers loaded six cycles after the statistics: it needs the reciprocal of
// the gated count and the product of the energy sum with the gate constant, and its last shift
// and limits run between those registers and the partitions. The demap scale and phase factor of
// the record at the window's center need the reciprocal of the energy sum, which the same
// reciprocal unit forms one cycle later, and products from a multiplier that serves both
// polarizations.
module sdm_estimator
  import sdm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Interval statistics of both partitions
  input  logic                               stat_valid_a,
  input  logic [STAT_COUNT_BITS-1:0]         stat_count_a,
  input  logic [STAT_ENERGY_BITS-1:0]        stat_energy_a,
  input  logic signed [STAT_PHASE_BITS-1:0]  stat_phase_a,
  input  logic                               stat_valid_b,
  input  logic [STAT_COUNT_BITS-1:0]         stat_count_b,
  input  logic [STAT_ENERGY_BITS-1:0]        stat_energy_b,
  input  logic signed [STAT_PHASE_BITS-1:0]  stat_phase_b,

  // The closing interval: record word 0 bits 58:29, and the gate constant and floor of its
  // closing beat
  input  logic [29:0]                        interval_fields,
  input  logic [7:0]                         interval_gate,
  input  logic [15:0]                        interval_floor,

  // Configuration
  input  logic [11:0]                        cfg_min_count,
  input  logic                               cfg_gate_enable,

  // Gate threshold toward the partitions
  output logic                               thr_valid,
  output logic                               thr_parity,
  output logic [THRESHOLD_BITS-1:0]          thr_energy,

  // Demap products, on the multiplier that serves both polarizations
  output logic                               demap_start,
  output logic [11:0]                        demap_count,
  output logic [15:0]                        demap_mantissa,
  output logic [15:0]                        demap_reciprocal,
  output logic [4:0]                         demap_shift,
  input  logic                               demap_done,
  input  logic [15:0]                        demap_scale,
  input  logic [13:0]                        demap_weighted,

  // Estimates for the status registers
  output logic [15:0]                        estimate_scale,
  output logic [11:0]                        estimate_phase,
  output logic [11:0]                        window_count,

  // Record memory ports
  output logic                               record_write_enable,
  output logic [5:0]                         record_write_address,
  output logic [63:0]                        record_write_data,
  output logic [63:0]                        record_write_mask,
  output logic                               record_read_enable,
  output logic [5:0]                         record_read_address,
  input  logic [29:0]                        record_read_data,

  // Record reads of the broadcast, and the last record whose scales are written
  input  logic                               fetch_request,
  input  logic [5:0]                         fetch_address,
  output logic                               fetch_grant,
  output logic                               center_valid,
  output logic [5:0]                         center_index
);

  // stage[n] is high in the cycle that computes the registers of loop edge n; edge 6 is the cycle
  // in which stat_valid_a is high. The demap products go on past edge 11 while the next interval
  // may already be in the earlier stages, so what they need is kept at edge 11.
  logic [11:7]               stage;
  logic [5:0]                interval_index;
  logic [5:0]                intervals_seen;
  logic                      window_full;
  logic                      window_centered;

  logic                      window_clk;
  logic                      leaving_clk;
  logic                      estimate_clk;

  // Window
  logic [26:0]               window_energy;
  logic signed [34:0]        window_phase;
  logic [11:0]               base_count;
  logic [26:0]               base_energy;
  logic signed [34:0]        base_phase;
  logic signed [29:0]        interval_phase;
  logic [6:0]                leaving_count;
  logic [21:0]               leaving_energy;
  logic signed [29:0]        leaving_phase;
  logic [6:0]                closing_count;
  logic [21:0]               closing_energy;

  // Loop
  logic [11:0]               count_above;
  logic [11:0]               count_leading;
  logic [3:0]                count_msb;
  logic [14:0]               count_mantissa;
  logic [26:0]               energy_above;
  logic [26:0]               energy_leading;
  logic [4:0]                energy_msb;
  logic [25:0]               energy_mantissa_next;
  logic [7:0]                gate_above;
  logic [7:0]                gate_leading;
  logic [2:0]                gate_msb;
  logic [6:0]                gate_mantissa_next;
  logic [3:0]                count_shift;
  logic [25:0]               energy_mantissa;
  logic [4:0]                energy_exponent;
  logic                      energy_zero;
  logic [6:0]                gate_constant;
  logic [2:0]                gate_exponent;
  logic                      gate_constant_zero;
  logic                      force_open;
  logic [15:0]               gate_floor;
  logic [14:0]               reciprocal_mantissa;
  logic                      reciprocal_zero;
  logic [30:0]               step_sum;
  logic [30:0]               step_carry;
  logic                      step_zero;
  logic [34:0]               gate_sum_next;
  logic [34:0]               gate_carry_next;
  logic [34:0]               gate_sum;
  logic [34:0]               gate_carry;
  logic                      gate_zero;
  logic [5:0]                shift_base;
  logic [34:0]               gate_product;
  logic [15:0]               gate_mantissa;
  logic [5:0]                threshold_shift;
  logic [15:0]               step_low;
  logic [31:0]               round_row;
  logic [31:0]               threshold_rows_next [2];
  logic [5:0]                floor_shift;
  logic [47:0]               floor_shifted;
  logic [31:0]               threshold_rows [2];
  logic                      threshold_round;
  logic [31:0]               threshold_limit;
  logic [32:0]               floor_limit;
  logic [33:0]               threshold_difference;
  logic [31:0]               threshold_product;
  logic                      threshold_below;
  logic [15:0]               threshold_value;

  // Demap
  logic [33:0]               phase_shifted;
  logic                      demap_held;
  logic                      demap_flat;
  logic                      demap_zero;
  logic                      demap_centered;
  logic [5:0]                demap_index;
  logic [11:0]               phase_factor;

  // Record memory ports
  logic                      center_pending;
  logic [33:0]               center_word;
  logic [4:0]                center_slot;
  logic                      leaving_read;
  logic [5:0]                leaving_address;
  logic                      write_next;
  logic [5:0]                write_address_next;
  logic [63:0]               write_data_next;

  // Stage valid bits and interval index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
      interval_index <= 6'h3F;
      intervals_seen <= 6'd0;
    end else begin
      stage <= {stage[10:7], stat_valid_a};
      if (stat_valid_a) begin
        interval_index <= interval_index + 6'd1;
        if (!window_full) begin
          intervals_seen <= intervals_seen + 6'd1;
        end
      end
    end
  end

  assign window_full = intervals_seen[5];
  assign window_centered = intervals_seen[5] || intervals_seen[4];

  // Edge 6: both partitions added to the window less the interval that leaves, which was taken
  // out at edge 11 of the interval before
  assign closing_count = 7'(stat_count_a) + 7'(stat_count_b);
  assign closing_energy = 22'(stat_energy_a) + 22'(stat_energy_b);

  sdm_clock_gate u_window_gate (
    .clk(clk),
    .enable(stat_valid_a || stage[11] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      window_count <= 12'd0;
      window_energy <= 27'd0;
      window_phase <= 35'sd0;
    end else if (stat_valid_a) begin
      window_count <= base_count + 12'(stat_count_a) + 12'(stat_count_b);
      window_energy <= base_energy + 27'(stat_energy_a) + 27'(stat_energy_b);
      window_phase <= base_phase + 35'(stat_phase_a) + 35'(stat_phase_b);
    end
  end

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      base_count <= 12'd0;
      base_energy <= 27'd0;
      base_phase <= 35'sd0;
    end else if (stage[11]) begin
      base_count <= window_count - (window_full ? 12'(leaving_count) : 12'd0);
      base_energy <= window_energy - (window_full ? 27'(leaving_energy) : 27'd0);
      base_phase <= window_phase - (window_full ? 35'(leaving_phase) : 35'sd0);
    end
  end

  always_ff @(posedge window_clk) begin
    if (stat_valid_a) begin
      interval_phase <= 30'(stat_phase_a) + 30'(stat_phase_b);
    end
  end

  // Interval that leaves with the next one, read from its slot at edges 7 and 8 and captured at
  // edges 9 and 10
  sdm_clock_gate u_leaving_gate (
    .clk(clk),
    .enable(stage[9] || stage[10] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(leaving_clk)
  );

  always_ff @(posedge leaving_clk) begin
    if (stage[9]) begin
      leaving_count <= record_read_data[28:22];
      leaving_energy <= record_read_data[21:0];
    end
    if (stage[10]) begin
      leaving_phase <= record_read_data[29:0];
    end
  end

  // Edge 7: the count, the energy sum and the gate constant normalized, each to the bits below
  // its leading one. The count's mantissa goes straight into the reciprocal, and the energy
  // sum's follows one cycle later from its register.
  always_comb begin
    count_above = window_count;
    for (int span = 1; span < 12; span = span * 2) begin
      count_above = count_above | (count_above >> span);
    end
    energy_above = window_energy;
    for (int span = 1; span < 27; span = span * 2) begin
      energy_above = energy_above | (energy_above >> span);
    end
    gate_above = interval_gate;
    for (int span = 1; span < 8; span = span * 2) begin
      gate_above = gate_above | (gate_above >> span);
    end
  end

  assign count_leading = window_count & ~(count_above >> 1);
  assign energy_leading = window_energy & ~(energy_above >> 1);
  assign gate_leading = interval_gate & ~(gate_above >> 1);

  always_comb begin
    count_msb = 4'd0;
    count_mantissa = 15'd0;
    for (int i = 0; i < 12; i++) begin
      count_msb = count_msb | (count_leading[i] ? 4'(i) : 4'd0);
      count_mantissa = count_mantissa
                       | (count_leading[i] ? 15'({window_count, 15'd0} >> i) : 15'd0);
    end
    energy_msb = 5'd0;
    energy_mantissa_next = 26'd0;
    for (int i = 0; i < 27; i++) begin
      energy_msb = energy_msb | (energy_leading[i] ? 5'(i) : 5'd0);
      energy_mantissa_next = energy_mantissa_next
                             | (energy_leading[i] ? 26'({window_energy, 26'd0} >> i) : 26'd0);
    end
    gate_msb = 3'd0;
    gate_mantissa_next = 7'd0;
    for (int i = 0; i < 8; i++) begin
      gate_msb = gate_msb | (gate_leading[i] ? 3'(i) : 3'd0);
      gate_mantissa_next = gate_mantissa_next
                           | (gate_leading[i] ? 7'({interval_gate, 7'd0} >> i) : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[7]) begin
      count_shift <= count_msb;
      energy_mantissa <= energy_mantissa_next;
      energy_exponent <= energy_msb;
      energy_zero <= window_energy == 27'd0;
      gate_constant <= gate_mantissa_next;
      gate_exponent <= gate_msb;
      gate_constant_zero <= interval_gate == 8'd0;
      force_open <= window_count < cfg_min_count || window_count == 12'd0 || !cfg_gate_enable;
      gate_floor <= interval_floor;
    end
  end

  // Reciprocal of the count from edge 7 (rn at 9), and of the energy sum one cycle behind (r1e at
  // 10). Both leave as carry-save pairs.
  assign reciprocal_mantissa = stage[8] ? energy_mantissa[25:11] : count_mantissa;
  assign reciprocal_zero = stage[8] ? energy_zero : window_count == 12'd0;

  sdm_reciprocal u_reciprocal (
    .clk(clk),
    .mantissa(reciprocal_mantissa),
    .zero(reciprocal_zero),
    .step_sum(step_sum),
    .step_carry(step_carry),
    .step_zero(step_zero)
  );

  // Edge 8: the normalized energy sum times the normalized gate constant, in carry-save form.
  // With L = 33 - ke - kg the product is WG << L, which lies in 2^33 to 2^35, so the mantissa
  // Mw is one of two bit fields and kw = ke + kg + 1 or ke + kg. The shift 35 + kn - kw is
  // formed here for the lower case.
  sdm_product_tree #(
    .MULTIPLICAND_BITS(27),
    .MULTIPLIER_BITS(8),
    .MULTIPLIER_WORDS(1),
    .ADDENDS(1),
    .WIDTH(35)
  ) u_gate_tree (
    .multiplicand({1'b1, energy_mantissa}),
    .multiplier('{{1'b1, gate_constant}}),
    .addends('{35'd0}),
    .sum(gate_sum_next),
    .carry(gate_carry_next)
  );

  always_ff @(posedge clk) begin
    gate_sum <= gate_sum_next;
    gate_carry <= gate_carry_next;
    gate_zero <= energy_zero || gate_constant_zero;
    shift_base <= 6'd35 + 6'(count_shift) - 6'(energy_exponent) - 6'(gate_exponent);
  end

  // Edge 9: Mw and the shift s = 35 + kn - kw, between 1 and 46
  assign gate_product = gate_sum + gate_carry;

  always_ff @(posedge clk) begin
    gate_mantissa <= gate_product[34] ? gate_product[34:19] : gate_product[33:18];
    threshold_shift <= gate_product[34] ? shift_base - 6'd1 : shift_base;
  end

  // Edge 10: Mw rn in carry-save form, and the limits of the threshold at this shift. The
  // reciprocal's pair gives rn = (sum >> 15) + (carry >> 15) + the carry out of their low
  // fifteen bits, so the tree takes the two upper halves as multiplier words and the last term
  // waits for edge 11 as one more row of Mw.
  sdm_product_tree #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(16),
    .MULTIPLIER_WORDS(2),
    .ADDENDS(1),
    .WIDTH(32)
  ) u_threshold_tree (
    .multiplicand(gate_mantissa),
    .multiplier('{step_sum[30:15], step_carry[30:15]}),
    .addends('{32'd0}),
    .sum(threshold_rows_next[0]),
    .carry(threshold_rows_next[1])
  );

  assign step_low = 16'(step_sum[14:0]) + 16'(step_carry[14:0]);

  assign floor_shift = threshold_shift > 6'd32 ? 6'd32 : threshold_shift;
  assign floor_shifted = 48'(gate_floor) << floor_shift;

  always_ff @(posedge clk) begin
    threshold_rows <= threshold_rows_next;
    threshold_round <= step_low[15];
    threshold_limit <= threshold_shift >= 6'd16 ? 32'd0
                       : ~((32'd1 << (6'd16 + threshold_shift)) - 32'd1);
    floor_limit <= |floor_shifted[47:32] ? 33'h1_0000_0000 : 33'(floor_shifted);
  end

  // Edge 11: Mw rn, and the floor test (Mw rn < floor << s) beside it on the same three rows.
  // Every row is non-negative and Mw rn < 2^32, so the rows add up exactly.
  assign round_row = threshold_round ? 32'(gate_mantissa) : 32'd0;
  assign threshold_difference = 34'(threshold_rows[0]) + 34'(threshold_rows[1]) + 34'(round_row)
                                - 34'(floor_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thr_valid <= 1'b0;
    end else begin
      thr_valid <= stage[11];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[11]) begin
      thr_parity <= interval_index[0];
      threshold_product <= threshold_rows[0] + threshold_rows[1] + round_row;
      threshold_below <= threshold_difference[33];
    end
  end

  // Edge 12: T limited to 65535, raised to the floor, and opened on a low count; a zero product
  // of energy and gate constant means noiseless input, which takes the floor. This logic sits
  // between the registers of edge 11 and the partitions' threshold registers, whose path has
  // the room. Its inputs hold until the next interval reaches edge 7.
  assign threshold_value = |(threshold_product & threshold_limit) ? 16'hFFFF
                           : 16'(threshold_product >> threshold_shift);

  always_comb begin
    if (force_open) begin
      thr_energy = 16'hFFFF;
    end else if (gate_zero || threshold_below) begin
      thr_energy = gate_floor;
    end else begin
      thr_energy = threshold_value;
    end
  end

  // Demap inputs: the phase sum scaled like the energy sum at edge 10, the rest kept at edge 11
  assign phase_shifted = window_phase[33:0] >> energy_exponent;

  always_ff @(posedge clk) begin
    if (stage[10]) begin
      demap_mantissa <= |phase_shifted[33:16] ? 16'hFFFF : phase_shifted[15:0];
    end
    if (stage[11]) begin
      demap_reciprocal <= step_zero ? 16'hFFFF : 16'((step_sum + step_carry) >> 15);
    end
  end

  assign demap_start = stage[11];

  always_ff @(posedge clk) begin
    if (stage[11]) begin
      demap_count <= window_count;
      demap_shift <= energy_exponent;
      demap_held <= window_count < cfg_min_count;
      demap_flat <= window_energy == 27'd0;
      demap_zero <= window_phase <= 35'sd0;
      demap_centered <= window_centered;
      demap_index <= interval_index;
    end
  end

  // Demap scale and phase factor, seven cycles after the start
  always_comb begin
    if (demap_zero) begin
      phase_factor = 12'd0;
    end else if (demap_held) begin
      phase_factor = estimate_phase;
    end else if (|demap_weighted[13:12]) begin
      phase_factor = 12'hFFF;
    end else begin
      phase_factor = demap_weighted[11:0];
    end
  end

  sdm_clock_gate u_estimate_gate (
    .clk(clk),
    .enable(demap_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk(estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (!rst_n) begin
      estimate_scale <= 16'd4096;
      estimate_phase <= 12'd0;
    end else if (demap_done) begin
      if (!demap_held) begin
        estimate_scale <= demap_flat ? 16'hFFFF : demap_scale;
      end
      estimate_phase <= phase_factor;
    end
  end

  // The scales of the center record wait for a cycle in which the next interval writes nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_pending <= 1'b0;
    end else if (demap_done && demap_centered) begin
      center_pending <= 1'b1;
    end else if (!stat_valid_a && !stage[7]) begin
      center_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (demap_done) begin
      center_word <= {demap_index, phase_factor, demap_held ? estimate_scale
                                                  : (demap_flat ? 16'hFFFF : demap_scale)};
      center_slot <= 5'(demap_index - 6'd15);
    end
  end

  // Record writes: word 0 at edge 6 and the phase sum into word 1 at edge 7, ahead of the scales
  always_comb begin
    write_next = 1'b0;
    write_address_next = {center_slot, 1'b1};
    write_data_next = {center_word, interval_phase};
    if (stat_valid_a) begin
      write_next = 1'b1;
      write_address_next = {5'(interval_index + 6'd1), 1'b0};
      write_data_next = {5'd0, interval_fields, closing_count, closing_energy};
    end else if (stage[7]) begin
      write_next = 1'b1;
      write_address_next = {interval_index[4:0], 1'b1};
    end else if (center_pending) begin
      write_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_enable <= 1'b0;
    end else begin
      record_write_enable <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    record_write_address <= write_address_next;
    record_write_data <= write_data_next;
    record_write_mask[29:0] <= {30{stat_valid_a || stage[7]}};
    record_write_mask[63:30] <= {34{!stage[7]}};
  end

  // Reads: the leaving interval at edges 7 and 8 once 32 intervals are in, broadcast fetches
  // otherwise
  assign leaving_read = (stage[7] || stage[8]) && window_full;
  assign leaving_address = {5'(interval_index + 6'd1), stage[8]};
  assign fetch_grant = fetch_request && !leaving_read
                       && !(write_next && write_address_next == fetch_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_read_enable <= 1'b0;
    end else begin
      record_read_enable <= leaving_read || fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    record_read_address <= leaving_read ? leaving_address : fetch_address;
  end

  // Progress toward the broadcast, once the center record's scales are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_valid <= 1'b0;
      center_index <= 6'd0;
    end else if (record_write_enable && record_write_address[0] && record_write_mask[63]) begin
      center_valid <= 1'b1;
      center_index <= record_write_data[63:58] - 6'd15;
    end
  end

  // Checks run from the first edge after a reset has acted. The start value keeps them off in
  // a simulation that begins from random register values, where the synchronized reset is
  // itself undefined for the first edges.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Both partitions close every interval in the same cycle
  lockstep_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    stat_valid_a == stat_valid_b);

  // Intervals last at least eight cycles, so the loop edges are free for the next one
  overlap_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(stat_valid_a && |stage));

  // The center record's scales are written before the next ones arrive
  pending_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(demap_done && demap_centered && center_pending));

endmodule

// One partition of the demapper: four lanes of one polarization. The front end slices each
// symbol, gates its error statistics by the threshold of its interval and sends the interval sums
// to the estimator; the delay buffer holds the symbols for 192 beats, and the back end demaps them
// with the record of their interval, which reaches a staging register ahead of use.
module sdm_partition
  import sdm_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,

  // Scan; the chains are stitched in the flow
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                        scan_out,

  // Symbols from the south edge
  input  logic                              sym_valid,
  input  logic                              sym_pilot,
  input  logic [LANES*SYMBOL_BITS-1:0]      sym_data,

  // Strap and configuration
  input  logic                              cfg_pilot_lane,
  input  logic [GRID_BITS-1:0]              cfg_grid,
  input  logic [PRIORS*PRIOR_BITS-1:0]      cfg_prior,

  // Interval statistics
  output logic                              stat_valid,
  output logic [STAT_COUNT_BITS-1:0]        stat_count,
  output logic [STAT_ENERGY_BITS-1:0]       stat_energy,
  output logic [STAT_PHASE_BITS-1:0]        stat_phase,

  // Gate threshold
  input  logic                              thr_valid,
  input  logic                              thr_parity,
  input  logic [THRESHOLD_BITS-1:0]         thr_energy,

  // Records
  input  logic                              rec_valid,
  input  logic [2:0]                        rec_addr,
  input  logic [63:0]                       rec_data,
  output logic                              rec_ready,

  // LLRs to the north edge
  output logic                              llr_valid,
  output logic                              llr_pilot,
  output logic [LANES*LLR_BITS*LLRS_PER_SYMBOL-1:0] llr_data
);

  localparam int FRONT_STAGES = 4;
  localparam int BACK_STAGES = 8;

  // Input register
  logic                               input_clk;
  logic                               input_valid;
  logic                               input_pilot;
  logic [LANES*SYMBOL_BITS-1:0]       input_data;

  // Input framing
  logic                               beat_first;
  logic                               beat_last;
  logic                               beat_is_pilot;
  logic                               beat_parity;
  logic                               front_sample;

  // Front end configuration and thresholds
  grid_multiples_t                    cfg_multiples;
  grid_multiples_t                    grid_slice;
  grid_multiples_t                    grid_error;
  logic [1:0]                         threshold_clk;
  logic [THRESHOLD_BITS-1:0]          threshold [2];

  // Front end beat control, stages 1 to 4
  logic [FRONT_STAGES:1]              front_valid;
  logic [FRONT_STAGES:1]              front_parity;
  logic [FRONT_STAGES:1]              front_first;
  logic [FRONT_STAGES:1]              front_last;
  logic [FRONT_STAGES:1]              front_excluded;
  logic [LANES-1:0]                   lane_pass;
  logic [LANES-1:0]                   counted;
  logic [ENERGY_BITS-1:0]             lane_energy [LANES];
  logic [PHASE_TERM_BITS-1:0]         lane_phase [LANES];

  // Delay buffer and read framing
  logic                               read_issue;
  logic                               primed_next;
  logic [LANES*SYMBOL_BITS-1:0]       read_data;
  logic                               read_bank;
  logic                               read_first;
  logic                               read_last;
  logic                               read_pilot;
  logic                               back_sample;
  logic                               back_sample_bank;
  logic [FRAME_BITS-1:0]              frame_length;
  logic                               frame_pilot_first;
  logic [FRAME_BITS-1:0]              frame_pilot_position;

  // Back end configuration and beat control, stages 1 to 9
  grid_multiples_t                    back_grid [2];
  logic [PRIORS*PRIOR_BITS-1:0]       back_priors [2];
  grid_multiples_t                    slice_grid;
  logic [PRIORS*PRIOR_BITS-1:0]       prior_value;
  logic [PRIOR_BITS-1:0]              back_prior [PRIORS];
  logic [BACK_STAGES+1:1]             back_valid;
  logic [BACK_STAGES:1]               back_bank;
  logic [4:1]                         back_first;
  logic [4:1]                         back_last;
  logic [BACK_STAGES:1]               back_pilot;
  logic [RINGS*RING_BITS-1:0]         ring_table;
  logic [1:0]                         rotation [SLIP_STATES];
  logic [3:0]                         weight [SLIP_STATES];
  logic [SLIP_STATES-1:0]             used;

  assign scan_out = '0;

  // Input register at the south edge; beats during reset are dropped
  sdm_clock_gate u_input_gate (
    .clk(core_clk),
    .enable(sym_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_pilot <= sym_pilot;
    input_data <= sym_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sym_valid;
    end
  end

  // Input framing
  // verilator lint_off PINCONNECTEMPTY
  sdm_framing u_framing (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .beat_valid(input_valid),
    .beat_pilot(input_pilot),
    .beat_count(),
    .beat_position(),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_is_pilot(beat_is_pilot),
    .beat_parity(beat_parity),
    .interval_close(),
    .close_length(),
    .close_pilot_first(),
    .close_pilot_position(),
    .close_pilot_ok(),
    .realign_event(),
    .missing_event()
  );
  // verilator lint_on PINCONNECTEMPTY

  // The grid step of an interval is the one at the pins while its first beat is at sym_valid
  assign front_sample = sym_valid && (input_valid ? beat_last : beat_first);
  assign cfg_multiples = grid_multiples(cfg_grid);

  // The grid step is a register with an enable, not behind a clock gate: its enable comes from
  // sym_valid at the pins, and a clock gate's enable would lose the clock tree's insertion delay
  always_ff @(posedge core_clk) begin
    if (front_sample) begin
      grid_slice <= cfg_multiples;
    end
  end

  // The error stage runs one beat behind the slice
  always_ff @(posedge core_clk) begin
    grid_error <= grid_slice;
  end

  // Gate thresholds, one per interval parity; 65535 after reset passes every symbol
  for (genvar p = 0; p < 2; p++) begin : g_threshold
    logic [THRESHOLD_BITS-1:0] threshold_value;

    sdm_clock_gate u_threshold_gate (
      .clk(core_clk),
      .enable((thr_valid && thr_parity == 1'(p)) || !core_rst_n),
      .test_enable(scan_en),
      .gated_clk(threshold_clk[p])
    );

    always_ff @(posedge threshold_clk[p]) begin
      if (!core_rst_n) begin
        threshold_value <= '1;
      end else begin
        threshold_value <= thr_energy;
      end
    end

    assign threshold[p] = threshold_value;
  end

  // Front end beat control; lane 0 of a pilot partition never counts its pilot symbols
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      front_valid <= '0;
    end else begin
      front_valid <= {front_valid[FRONT_STAGES-1:1], input_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    front_parity <= {front_parity[FRONT_STAGES-1:1], beat_parity};
    front_first <= {front_first[FRONT_STAGES-1:1], beat_first};
    front_last <= {front_last[FRONT_STAGES-1:1], beat_last};
    front_excluded <= {front_excluded[FRONT_STAGES-1:1], cfg_pilot_lane && beat_is_pilot};
  end

  // Front lanes
  for (genvar l = 0; l < LANES; l++) begin : g_front
    logic signed [PHASE_TERM_BITS-1:0] phase;

    sdm_lane_front u_lane (
      .clk(core_clk),
      .symbol(input_data[SYMBOL_BITS*l +: SYMBOL_BITS]),
      .grid_slice_one(grid_slice.one),
      .grid_slice_three(grid_slice.three),
      .grid_error(grid_error),
      .threshold(threshold[front_parity[FRONT_STAGES-1]]),
      .pass(lane_pass[l]),
      .energy(lane_energy[l]),
      .phase(phase)
    );

    assign lane_phase[l] = phase;
  end

  assign counted = lane_pass & ~{{(LANES-1){1'b0}}, front_excluded[FRONT_STAGES]};

  // Interval sums to the north edge
  sdm_interval_sum u_interval_sum (
    .clk(core_clk),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .beat_valid(front_valid[FRONT_STAGES]),
    .beat_first(front_first[FRONT_STAGES]),
    .beat_last(front_last[FRONT_STAGES]),
    .pass(counted),
    .energy(lane_energy),
    .phase(lane_phase),
    .stat_valid(stat_valid),
    .stat_count(stat_count),
    .stat_energy(stat_energy),
    .stat_phase(stat_phase)
  );

  // Delay buffer
  sdm_delay_buffer u_delay_buffer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .write_valid(input_valid),
    .write_data(input_data),
    .read_issue(read_issue),
    .primed_next(primed_next),
    .read_data(read_data)
  );

  // Read side framing from the records' beat counts
  sdm_read_framing u_read_framing (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sym_valid(sym_valid),
    .primed_next(primed_next),
    .read_issue(read_issue),
    .record_length(frame_length),
    .record_pilot_first(frame_pilot_first),
    .record_pilot_position(frame_pilot_position),
    .read_bank(read_bank),
    .read_first(read_first),
    .read_last(read_last),
    .read_pilot(read_pilot),
    .sample(back_sample),
    .sample_bank(back_sample_bank)
  );

  // Back end grid step and priors, one register per bank, with enables rather than clock gates
  // for the same reason as the front end's grid step
  for (genvar b = 0; b < 2; b++) begin : g_back_config
    grid_multiples_t              grid_value;
    logic [PRIORS*PRIOR_BITS-1:0] prior_setting;

    always_ff @(posedge core_clk) begin
      if (back_sample && back_sample_bank == 1'(b)) begin
        grid_value <= cfg_multiples;
        prior_setting <= cfg_prior;
      end
    end

    assign back_grid[b] = grid_value;
    assign back_priors[b] = prior_setting;
  end

  // Back end beat control; stage k holds the beat read k cycles before
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      back_valid <= '0;
    end else begin
      back_valid <= {back_valid[BACK_STAGES:1], read_issue};
    end
  end

  always_ff @(posedge core_clk) begin
    back_bank <= {back_bank[BACK_STAGES-1:1], read_bank};
    back_first <= {back_first[3:1], read_first};
    back_last <= {back_last[3:1], read_last};
    back_pilot <= {back_pilot[BACK_STAGES-1:1], read_pilot};
  end

  // Records
  sdm_record_bank u_record_bank (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_addr(rec_addr),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .frame_bank(read_bank),
    .frame_start(read_issue && read_first),
    .frame_length(frame_length),
    .frame_pilot_first(frame_pilot_first),
    .frame_pilot_position(frame_pilot_position),
    .ring_valid(back_valid[2]),
    .ring_bank(back_bank[2]),
    .ring_table(ring_table),
    .hold_valid(back_valid[4]),
    .hold_bank(back_bank[4]),
    .hold_first(back_first[4]),
    .hold_last(back_last[4]),
    .state_bank(back_bank[BACK_STAGES]),
    .rotation(rotation),
    .weight(weight),
    .used(used)
  );

  assign slice_grid = back_grid[back_bank[1]];
  assign prior_value = back_priors[back_bank[3]];

  for (genvar j = 0; j < PRIORS; j++) begin : g_prior
    assign back_prior[j] = prior_value[PRIOR_BITS*j +: PRIOR_BITS];
  end

  // Back lanes, whose last stage registers are the LLR outputs
  for (genvar l = 0; l < LANES; l++) begin : g_back
    localparam int LLR_BASE = LLR_BITS * LLRS_PER_SYMBOL * l;

    logic [LLR_BITS*LLRS_PER_SYMBOL-1:0] llrs;

    sdm_lane_back u_lane (
      .clk(core_clk),
      .symbol(read_data[SYMBOL_BITS*l +: SYMBOL_BITS]),
      .grid(slice_grid),
      .ring_table(ring_table),
      .prior(back_prior),
      .rotation(rotation),
      .weight(weight),
      .used(used),
      .clear((l == 0) && cfg_pilot_lane && back_pilot[BACK_STAGES]),
      .llrs(llrs)
    );

    assign llr_data[LLR_BASE +: LLR_BITS*LLRS_PER_SYMBOL] = llrs;
  end

  assign llr_valid = back_valid[BACK_STAGES+1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      llr_pilot <= 1'b0;
    end else begin
      llr_pilot <= back_valid[BACK_STAGES] && back_pilot[BACK_STAGES];
    end
  end

endmodule

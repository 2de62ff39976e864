// Interval sums of the partition's four lanes; the sums stand at stat_* in the cycle of stat_valid
module sdm_interval_sum
  import sdm_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               rst_n,
  input  logic                               beat_valid,
  input  logic                               beat_first,
  input  logic                               beat_last,
  input  logic [LANES-1:0]                   pass,
  input  logic [ENERGY_BITS-1:0]             energy [LANES],
  input  logic [PHASE_TERM_BITS-1:0]         phase [LANES],
  output logic                               stat_valid,
  output logic [STAT_COUNT_BITS-1:0]         stat_count,
  output logic [STAT_ENERGY_BITS-1:0]        stat_energy,
  output logic [STAT_PHASE_BITS-1:0]         stat_phase
);

  logic                          sum_clk;
  logic [STAT_ENERGY_BITS-1:0]   energy_rows [LANES+1];
  logic [STAT_PHASE_BITS-1:0]    phase_rows [LANES+1];
  logic [STAT_ENERGY_BITS-1:0]   energy_sum;
  logic [STAT_ENERGY_BITS-1:0]   energy_carry;
  logic [STAT_PHASE_BITS-1:0]    phase_sum;
  logic [STAT_PHASE_BITS-1:0]    phase_carry;
  logic [STAT_COUNT_BITS-1:0]    count_next;

  // Rows of this beat, and the running sum unless the beat starts an interval
  always_comb begin
    count_next = beat_first ? '0 : stat_count;
    for (int l = 0; l < LANES; l++) begin
      energy_rows[l] = {STAT_ENERGY_BITS{pass[l]}} & STAT_ENERGY_BITS'(energy[l]);
      phase_rows[l] = {STAT_PHASE_BITS{pass[l]}} & STAT_PHASE_BITS'($signed(phase[l]));
      count_next = count_next + STAT_COUNT_BITS'(pass[l]);
    end
    energy_rows[LANES] = {STAT_ENERGY_BITS{!beat_first}} & stat_energy;
    phase_rows[LANES] = {STAT_PHASE_BITS{!beat_first}} & stat_phase;
  end

  sdm_carry_save #(
    .WIDTH(STAT_ENERGY_BITS),
    .ROWS(LANES + 1)
  ) u_energy_sum (
    .rows(energy_rows),
    .sum(energy_sum),
    .carry(energy_carry)
  );

  sdm_carry_save #(
    .WIDTH(STAT_PHASE_BITS),
    .ROWS(LANES + 1)
  ) u_phase_sum (
    .rows(phase_rows),
    .sum(phase_sum),
    .carry(phase_carry)
  );

  // Running sums, loaded on valid beats only; the first beat of an interval overwrites them
  sdm_clock_gate u_sum_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    stat_count <= count_next;
    stat_energy <= energy_sum + energy_carry;
    stat_phase <= phase_sum + phase_carry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
    end else begin
      stat_valid <= beat_valid && beat_last;
    end
  end

endmodule

// Interval records of the partition: a staging register that takes the six broadcast words, and
// two banks, one per interval parity. A full staging register is copied into the next bank once
// that bank's previous interval has passed stage 4 of the back end, the last stage that reads a
// bank; the slip states, read at stage 8, are kept per bank from stage 4 on.
module sdm_record_bank
  import sdm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Broadcast; bits 63 to 58 of a word are never set
  input  logic                          rec_valid,
  input  logic [2:0]                    rec_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                   rec_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          rec_ready,

  // Stage 0: framing of the read interval
  input  logic                          frame_bank,
  input  logic                          frame_start,
  output logic [FRAME_BITS-1:0]         frame_length,
  output logic                          frame_pilot_first,
  output logic [FRAME_BITS-1:0]         frame_pilot_position,

  // Stage 2: ring scales, ring r as {A, B} at bits 29r
  input  logic                          ring_valid,
  input  logic                          ring_bank,
  output logic [RINGS*RING_BITS-1:0]    ring_table,

  // Stage 4: the first beat of an interval keeps its slip states, the last releases its bank
  input  logic                          hold_valid,
  input  logic                          hold_bank,
  input  logic                          hold_first,
  input  logic                          hold_last,

  // Stage 8: slip states, with weights capped at 15
  input  logic                          state_bank,
  output logic [1:0]                    rotation [SLIP_STATES],
  output logic [3:0]                    weight [SLIP_STATES],
  output logic [SLIP_STATES-1:0]        used
);

  typedef struct packed {
    logic [FRAME_BITS-1:0]       pilot_position;
    logic                        pilot_first;
    logic [FRAME_BITS-1:0]       length;
  } framing_t;

  typedef struct packed {
    framing_t                    framing;
    logic [STATE_COUNT_BITS-1:0] count;
    logic [8*SLIP_STATES-1:0]    states;
  } control_t;

  localparam int STATE_BITS = 7 * SLIP_STATES;

  // Staging register
  logic [RINGS*RING_BITS-1:0] staging_rings;
  control_t                staging_control;
  logic [RECORD_WORDS-1:0] word_clk;
  logic                    staging_full;

  // Banks
  logic [RINGS*RING_BITS-1:0] bank_rings [2];
  framing_t                bank_framing [2];
  logic [STATE_BITS-1:0]   held_states [2];
  logic [1:0]              bank_clk;
  logic [1:0]              held_clk;
  framing_t                frame_control;
  logic [STATE_BITS-1:0]   state_value;
  logic [1:0]              loaded;
  logic                    load_bank;
  logic                    copy;

  // Staging words: 0 to 3 carry rings 2a and 2a + 1, word 4 ring 8, word 5 the states and framing
  for (genvar w = 0; w < RECORD_WORDS; w++) begin : g_word
    sdm_clock_gate u_gate (
      .clk(clk),
      .enable(rec_valid && rec_addr == 3'(w)),
      .test_enable(scan_en),
      .gated_clk(word_clk[w])
    );
  end

  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    logic [RING_BITS-1:0] ring_value;

    always_ff @(posedge word_clk[r/2]) begin
      ring_value <= rec_data[RING_BITS*(r%2) +: RING_BITS];
    end

    assign staging_rings[RING_BITS*r +: RING_BITS] = ring_value;
  end

  always_ff @(posedge word_clk[5]) begin
    staging_control.states <= rec_data[8*SLIP_STATES-1:0];
    staging_control.count <= rec_data[34:32];
    staging_control.framing.length <= rec_data[38:35];
    staging_control.framing.pilot_first <= rec_data[39];
    staging_control.framing.pilot_position <= rec_data[43:40];
  end

  // Copy into the next bank once it is free
  assign copy = staging_full && !loaded[load_bank];
  assign rec_ready = !staging_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_full <= 1'b0;
      load_bank <= 1'b0;
      loaded <= 2'b00;
    end else begin
      if (rec_valid && rec_addr == 3'd5) begin
        staging_full <= 1'b1;
      end else if (copy) begin
        staging_full <= 1'b0;
      end
      if (copy) begin
        load_bank <= !load_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (copy && load_bank == 1'(b)) begin
          loaded[b] <= 1'b1;
        end else if (hold_valid && hold_last && hold_bank == 1'(b)) begin
          loaded[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sdm_clock_gate u_bank_gate (
      .clk(clk),
      .enable(copy && load_bank == 1'(b)),
      .test_enable(scan_en),
      .gated_clk(bank_clk[b])
    );

    logic [RINGS*RING_BITS-1:0] rings;
    control_t               control;
    logic [STATE_BITS-1:0]  held_next;
    logic [STATE_BITS-1:0]  held;

    always_ff @(posedge bank_clk[b]) begin
      rings <= staging_rings;
      control <= staging_control;
    end

    assign bank_rings[b] = rings;
    assign bank_framing[b] = control.framing;

    sdm_clock_gate u_held_gate (
      .clk(clk),
      .enable(hold_valid && hold_first && hold_bank == 1'(b)),
      .test_enable(scan_en),
      .gated_clk(held_clk[b])
    );

    // A state's metrics are capped at 15, so its weight is too
    always_comb begin
      logic [8*SLIP_STATES-1:0] record_states;
      logic [WEIGHT_BITS-1:0]   state_weight;
      record_states = control.states;
      for (int i = 0; i < SLIP_STATES; i++) begin
        state_weight = record_states[8*i+2 +: WEIGHT_BITS];
        held_next[7*i +: 7] = {i == 0 || 32'(i) < 32'(control.count),
                                (state_weight > WEIGHT_BITS'(15)) ? 4'd15 : state_weight[3:0],
                                record_states[8*i +: 2]};
      end
    end

    always_ff @(posedge held_clk[b]) begin
      held <= held_next;
    end

    assign held_states[b] = held;
  end

  // Read ports
  assign frame_control = bank_framing[frame_bank];
  assign frame_length = frame_control.length;
  assign frame_pilot_first = frame_control.pilot_first;
  assign frame_pilot_position = frame_control.pilot_position;
  assign ring_table = bank_rings[ring_bank];
  assign state_value = held_states[state_bank];

  // State 0 is always used, so its bit is a constant rather than a held register bit: a
  // register that only ever loads a constant is removed by synthesis, and the RTL's copy,
  // undefined until the first load, then has no partner in the netlist.
  always_comb begin
    for (int s = 0; s < SLIP_STATES; s++) begin
      rotation[s] = state_value[7*s +: 2];
      weight[s] = state_value[7*s+2 +: 4];
      used[s] = (s == 0) ? 1'b1 : state_value[7*s+6];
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

  // A record word while the staging register is full would overwrite a record not yet copied
  staging_overrun_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(rec_valid && staging_full));

  // The read side starts an interval, or reads ring scales, only from a bank that holds its record
  late_record_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(frame_start && !loaded[frame_bank]));

  bank_in_use_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(ring_valid && !loaded[ring_bank]));

  // A record carries 8 to 15 beats and 1 to SLIP_STATES states
  record_length_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(copy && (staging_control.framing.length < 4'd8
               || staging_control.count == '0 || 32'(staging_control.count) > SLIP_STATES)));

endmodule

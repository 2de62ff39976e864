// Interval framing on the read side of the delay buffer. Intervals are counted by the beat counts
// of their records, so a short or long interval never shifts the records against the beats; the
// bank bit of a beat is its interval's parity. A look-ahead tells which input beat will start the
// readout of an interval, which is when the back end takes its grid step and priors.
module sdm_read_framing
  import sdm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Input beat at the pins and the buffer's state
  input  logic                   sym_valid,
  input  logic                   primed_next,
  input  logic                   read_issue,

  // Framing fields of the record of the current read interval
  input  logic [FRAME_BITS-1:0]  record_length,
  input  logic                   record_pilot_first,
  input  logic [FRAME_BITS-1:0]  record_pilot_position,

  // The beat read in this cycle
  output logic                   read_bank,
  output logic                   read_first,
  output logic                   read_last,
  output logic                   read_pilot,

  // Sample of the back end's configuration for the interval that the next beat starts
  output logic                   sample,
  output logic                   sample_bank
);

  logic [FRAME_BITS-1:0] position;
  logic                  bank;

  assign read_bank = bank;
  assign read_first = position == '0;
  assign read_last = (position + FRAME_BITS'(1)) >= record_length;
  assign read_pilot = (read_first && record_pilot_first) || position == record_pilot_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      bank <= 1'b0;
    end else if (read_issue) begin
      if (read_last) begin
        position <= '0;
        bank <= !bank;
      end else begin
        position <= position + FRAME_BITS'(1);
      end
    end
  end

  assign sample = sym_valid && primed_next && (read_issue ? read_last : read_first);
  assign sample_bank = (read_issue && read_last) ? !bank : bank;

endmodule

// Interval framing of the symbol stream, identical in every partition and in the top.
// A beat counter modulo 8 runs on valid beats and closes an interval on count 7; a pilot
// marker off count 0 restarts the count once per interval without closing it, so intervals
// last 8 to 15 beats. The beat outputs describe the beat presented in the same cycle and the
// close outputs describe the interval that this beat closes.
module sdm_framing (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       beat_valid,
  input  logic       beat_pilot,
  output logic [2:0] beat_count,
  output logic [3:0] beat_position,
  output logic       beat_first,
  output logic       beat_last,
  output logic       beat_is_pilot,
  output logic       beat_parity,
  output logic       interval_close,
  output logic [3:0] close_length,
  output logic       close_pilot_first,
  output logic [3:0] close_pilot_position,
  output logic       close_pilot_ok,
  output logic       realign_event,
  output logic       missing_event
);

  logic [2:0] count;
  logic [3:0] position;
  logic       restarted;
  logic       parity;
  logic       pilot_first;
  logic [3:0] pilot_position;

  logic       aligned;
  logic       restart;
  logic       ignored;
  logic       pilot_first_now;
  logic       restarted_now;
  logic [3:0] pilot_position_now;

  // Marker classification
  assign aligned = beat_pilot && count == 3'd0 && !restarted;
  assign restart = beat_pilot && count != 3'd0 && !restarted;
  assign ignored = beat_pilot && restarted;

  // This beat
  assign beat_count = restart ? 3'd0 : count;
  assign beat_position = position;
  assign beat_first = position == 4'd0;
  assign beat_last = beat_count == 3'd7;
  assign beat_is_pilot = aligned || restart;
  assign beat_parity = parity;

  // Interval flags including this beat
  assign pilot_first_now = beat_first ? aligned : pilot_first;
  assign restarted_now = restarted || restart;
  always_comb begin
    if (restart) begin
      pilot_position_now = position;
    end else if (beat_first) begin
      pilot_position_now = 4'd15;
    end else begin
      pilot_position_now = pilot_position;
    end
  end

  // Closed interval
  assign interval_close = beat_valid && beat_last;
  assign close_length = position + 4'd1;
  assign close_pilot_first = pilot_first_now;
  assign close_pilot_position = pilot_position_now;
  assign close_pilot_ok = pilot_first_now && !restarted_now;
  assign realign_event = beat_valid && (restart || ignored);
  assign missing_event = interval_close && !pilot_first_now && !restarted_now;

  // Counter state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      position <= 4'd0;
      restarted <= 1'b0;
      parity <= 1'b0;
    end else if (beat_valid) begin
      if (beat_last) begin
        count <= 3'd0;
        position <= 4'd0;
        restarted <= 1'b0;
        parity <= !parity;
      end else begin
        count <= beat_count + 3'd1;
        position <= position + 4'd1;
        restarted <= restarted_now;
      end
    end
  end

  // Interval flags, rewritten on every first beat
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      pilot_first <= pilot_first_now;
      pilot_position <= pilot_position_now;
    end
  end

endmodule

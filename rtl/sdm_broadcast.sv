// Record broadcast of one polarization. A record is fetched from the record memory once the
// window centered on it is done, or RECORD_FETCH_LEAD beats before the read side starts the
// interval ahead of it; a record fetched too early reads its scales again while it waits, and
// goes out late if they are still not written when it is formed. It is formed once the read side
// has read the last beat of the interval three before it: two ring pairs of A and B a cycle and
// the slip states, with the grid step, slip weight and slip enable of that moment. The send
// streams the six words behind the forming as soon as both partitions are ready, so a record
// handshake takes one cycle from rec_ready to the first word.
module sdm_broadcast
  import sdm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Configuration
  input  logic [4:0]            cfg_grid,
  input  logic [5:0]            cfg_slip_weight,
  input  logic                  cfg_slip_enable,

  // Write side of the delay buffers: valid beats written modulo 512, and the beat in the input
  // register, which is written and reads out the beat 192 before it in this cycle
  input  logic [8:0]            beats_written,
  input  logic                  beat_valid,

  // Last record whose scales are written
  input  logic                  center_valid,
  input  logic [5:0]            center_index,

  // Record memory reads
  output logic                  fetch_request,
  output logic [5:0]            fetch_address,
  input  logic                  fetch_grant,
  input  logic [58:29]          record_read_data,

  // Record words toward the polarization's two partitions
  input  logic                  rec_ready_a,
  input  logic                  rec_ready_b,
  output logic                  rec_valid,
  output logic [2:0]            rec_addr,
  output logic [63:0]           rec_data,

  output logic                  late_event
);

  // Fetch
  logic [5:0]                   fetch_index;
  logic                         fetch_active;
  logic [1:0]                   issue_step;
  logic                         return_valid_first;
  logic                         return_valid_second;
  logic [1:0]                   return_step_first;
  logic [1:0]                   return_step_second;
  logic                         fetched_full;
  logic [8:0]                   start_before_previous;
  logic [8:0]                   start_previous;
  logic [8:0]                   start_current;
  logic                         center_done;
  logic [8:0]                   read_lead;
  logic [8:0]                   read_progress;
  logic                         fetch_start;
  logic                         fetch_done;
  logic                         fetched_stale;
  logic                         read_in_flight;
  logic                         reread_request;
  logic                         fetch_clk;
  logic [15:0]                  fetched_scale;
  logic [11:0]                  fetched_phase;
  logic [8:0]                   fetched_framing;
  logic [19:0]                  fetched_metrics_current;
  logic                         fetched_ok_current;
  logic [19:0]                  fetched_metrics_next;
  logic                         fetched_ok_next;

  // Forming
  logic [1:0]                   formed_count;
  logic                         form_start;
  logic                         ring_issuing;
  logic                         ring_write;
  logic [2:0]                   ring_pair;
  logic [28:0]                  ring_even;
  logic [28:0]                  ring_odd;
  logic [8*SLIP_STATES-1:0]     states;
  logic [2:0]                   state_count;
  logic [8:0]                   form_framing;
  logic                         word_clk;
  logic [57:0]                  pair_word [5];
  logic [11:0]                  framing_word;
  logic [8*SLIP_STATES-1:0]     states_word;
  logic                         words_ready;
  logic                         words_free;

  // Sending
  logic                         send_start;
  logic                         send_active;
  logic [2:0]                   send_step;
  logic [2:0]                   send_word;
  logic [63:0]                  word_selected;

  // Kept for the checks only
  logic [5:0]                   form_index;
  logic [8:0]                   form_interval_start;
  logic [29:0]                  word_record;
  logic [5:0]                   send_record;
  logic [5:0]                   writing_index;
  logic [8:0]                   send_distance;

  // Fetch trigger: the window is done, or the read side is about to start the interval before
  assign center_done = center_valid && 6'(center_index - fetch_index) < 6'd32;
  assign read_lead = start_previous + 9'(DELAY_BEATS) - beats_written;
  assign fetch_start = !fetch_active && !fetched_full
                       && (center_done
                           || read_lead <= 9'(RECORD_FETCH_LEAD) || read_lead[8]);

  // Reads: word 1 of the record, its word 0, and word 0 of the next record; a record whose word 1
  // was stale reads it again while it waits to be formed. The first read is offered in the cycle
  // the fetch starts, so that a fetch that loses two cycles to the estimator's reads still ends
  // within the eight cycles of an interval at full rate.
  assign read_in_flight = return_valid_first || return_valid_second;
  assign reread_request = fetched_full && fetched_stale && !read_in_flight && !form_start;
  assign fetch_request = fetch_start || (fetch_active && issue_step != 2'd3) || reread_request;

  always_comb begin
    case (fetch_active ? issue_step : 2'd0)
      2'd0: fetch_address = {fetch_index[4:0], 1'b1};
      2'd1: fetch_address = {fetch_index[4:0], 1'b0};
      default: fetch_address = {5'(fetch_index + 6'd1), 1'b0};
    endcase
  end

  assign fetch_done = return_valid_second && return_step_second == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      issue_step <= 2'd0;
      return_valid_first <= 1'b0;
      return_valid_second <= 1'b0;
      fetched_full <= 1'b0;
      fetched_stale <= 1'b0;
      late_event <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_active <= 1'b1;
        issue_step <= fetch_grant ? 2'd1 : 2'd0;
      end else if (fetch_grant) begin
        issue_step <= issue_step + 2'd1;
      end

      // A read of word 1 still on its way when the record is formed is dropped
      return_valid_first <= fetch_grant;
      return_valid_second <= return_valid_first && !form_start;
      if (form_start) begin
        return_valid_first <= 1'b0;
      end

      if (fetch_done) begin
        fetch_active <= 1'b0;
        fetched_full <= 1'b1;
      end else if (form_start) begin
        fetched_full <= 1'b0;
      end

      // The record memory keeps its words over a core reset, so a word whose tag matches may
      // still be from before it; the scales are current only once the estimator has written
      // them, which it did before this read when the center index covers the record
      if (return_valid_second && return_step_second == 2'd0) begin
        fetched_stale <= !center_done;
      end

      late_event <= form_start && fetched_stale;
    end
  end

  always_ff @(posedge clk) begin
    return_step_first <= fetch_active ? issue_step : 2'd0;
    return_step_second <= return_step_first;
  end

  sdm_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(return_valid_second || !rst_n),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (return_valid_second) begin
      case (return_step_second)
        2'd0: begin
          fetched_scale <= record_read_data[45:30];
          fetched_phase <= record_read_data[57:46];
        end
        2'd1: begin
          fetched_framing <= record_read_data[57:49];
          fetched_metrics_current <= record_read_data[48:29];
          fetched_ok_current <= record_read_data[58];
        end
        default: begin
          fetched_metrics_next <= record_read_data[48:29];
          fetched_ok_next <= record_read_data[58];
        end
      endcase
    end
  end

  // Record index and interval starts; the starts before interval 0 are placed so that the
  // first records are neither forced nor held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_index <= 6'd0;
      formed_count <= 2'd0;
      start_before_previous <= 9'd496;
      start_previous <= 9'd504;
      start_current <= 9'd0;
    end else if (form_start) begin
      fetch_index <= fetch_index + 6'd1;
      if (formed_count != 2'd3) begin
        formed_count <= formed_count + 2'd1;
      end
      start_before_previous <= start_previous;
      start_previous <= start_current;
      start_current <= start_current + 9'(fetched_framing[3:0]);
    end
  end

  // Forming starts in the cycle in which the read side reads the last beat of the interval three
  // before, which is when it has gone 192 beats past the start of the interval two before
  assign read_progress = beats_written + 9'(beat_valid) - start_before_previous;
  assign form_start = fetched_full && !ring_issuing && words_free
                      && (formed_count != 2'd3 || read_progress >= 9'(DELAY_BEATS));

  sdm_ring_scale u_ring_scale (
    .clk(clk),
    .rst_n(rst_n),
    .start(form_start),
    .start_scale(fetched_scale),
    .start_phase(fetched_phase),
    .start_grid(cfg_grid == 5'd0 ? 5'd1 : cfg_grid),
    .issuing(ring_issuing),
    .write_valid(ring_write),
    .write_pair(ring_pair),
    .write_even(ring_even),
    .write_odd(ring_odd)
  );

  sdm_slip_states u_slip_states (
    .clk(clk),
    .start(form_start),
    .metrics_current(fetched_metrics_current),
    .pilot_ok_current(fetched_ok_current),
    .metrics_next(fetched_metrics_next),
    .pilot_ok_next(fetched_ok_next),
    .cfg_slip_weight(cfg_slip_weight),
    .cfg_slip_enable(cfg_slip_enable),
    .states(states),
    .state_count(state_count)
  );

  always_ff @(posedge clk) begin
    if (form_start) begin
      form_framing <= fetched_framing;
      form_index <= fetch_index;
      form_interval_start <= start_current;
    end
  end

  // Record words; pass 1 also stores word 5, whose states are ready by then
  sdm_clock_gate u_word_gate (
    .clk(clk),
    .enable(ring_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (ring_write) begin
      for (int a = 0; a < 5; a++) begin
        if (ring_pair == 3'(a)) begin
          pair_word[a] <= {a == 4 ? 29'd0 : ring_odd, ring_even};
        end
      end
      if (ring_pair == 3'd1) begin
        framing_word <= {form_framing, state_count};
        states_word <= states;
      end
    end
  end

  // Word 0 is written when the send may start, and words 1 to 5 follow one a cycle, ahead of
  // the send. The words are free again once the send has begun, because the next
  // forming writes word a at least seven cycles after the send has read it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_ready <= 1'b0;
      words_free <= 1'b1;
    end else begin
      if (ring_write && ring_pair == 3'd0) begin
        words_ready <= 1'b1;
      end else if (send_start) begin
        words_ready <= 1'b0;
      end

      if (form_start) begin
        words_free <= 1'b0;
      end else if (send_start) begin
        words_free <= 1'b1;
      end
    end
  end

  // Send; rec_ready is ignored while a word is on its way, because a partition lowers it only
  // once it has taken word 5
  assign send_start = words_ready && !send_active && !rec_valid && rec_ready_a && rec_ready_b;
  assign send_word = send_start ? 3'd0 : send_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_step <= 3'd0;
      rec_valid <= 1'b0;
    end else begin
      if (send_start) begin
        send_active <= 1'b1;
        send_step <= 3'd1;
      end else if (send_active) begin
        send_active <= send_step != 3'd5;
        send_step <= send_step + 3'd1;
      end
      rec_valid <= send_start || send_active;
    end
  end

  always_comb begin
    word_selected = {20'd0, framing_word, 32'(states_word)};
    for (int a = 0; a < 5; a++) begin
      if (send_word == 3'(a)) begin
        word_selected = {6'd0, pair_word[a]};
      end
    end
  end

  always_ff @(posedge clk) begin
    rec_addr <= send_word;
    rec_data <= word_selected;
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

  // Every word of a record is formed before the send reads it
  always_ff @(posedge word_clk) begin
    if (ring_write) begin
      for (int a = 0; a < 5; a++) begin
        if (ring_pair == 3'(a)) begin
          word_record[6*a +: 6] <= ring_pair == 3'd0 ? form_index : writing_index;
        end
      end
      if (ring_pair == 3'd0) begin
        writing_index <= form_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_start) begin
      send_record <= form_index;
    end
  end

  formed_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !send_active || send_word == 3'd5 || word_record[6*send_word +: 6] == send_record);

  formed_first_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !send_start || word_record[5:0] == form_index);

  // The send of a record begins before the read side starts its interval
  assign send_distance = beats_written - form_interval_start;

  deadline_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !send_start || send_distance <= 9'(DELAY_BEATS) || send_distance[8]);

  // Records are sent in order
  order_check: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !send_start || form_index + 6'd1 == fetch_index);

endmodule

// Shared sizes of the demapper
package sdm_pkg;

  // Slip states combined per symbol; 1 to 4 are supported
  localparam int SLIP_STATES = 1;

  // Stream geometry
  localparam int LANES = 4;
  localparam int SYMBOL_BITS = 16;
  localparam int LLR_BITS = 5;
  localparam int LLRS_PER_SYMBOL = 6;

  // Delay buffer
  localparam int DELAY_BEATS = 192;
  localparam int BUFFER_WORDS = 256;

  // Interval statistics from one partition
  localparam int STAT_COUNT_BITS = 6;
  localparam int STAT_ENERGY_BITS = 21;
  localparam int STAT_PHASE_BITS = 29;

  // Record words
  localparam int RING_A_BITS = 17;
  localparam int RING_B_BITS = 12;
  localparam int RING_BITS = RING_A_BITS + RING_B_BITS;
  localparam int RINGS = 9;
  localparam int RECORD_WORDS = 6;

  // Record broadcast: a record whose window is not done is fetched this many beats before the
  // read side starts the interval ahead of it, which leaves time to form and send it
  localparam int RECORD_FETCH_LEAD = 16;

  // Partition configuration and arithmetic
  localparam int GRID_BITS = 5;
  localparam int THRESHOLD_BITS = 16;
  localparam int PRIOR_BITS = 6;
  localparam int PRIORS = 4;
  localparam int LEVEL_BITS = 3;
  localparam int WINDOW = 5;
  localparam int FRAME_BITS = 4;
  localparam int ERROR_BITS = 7;
  localparam int ENERGY_BITS = 15;
  localparam int CROSS_BITS = 11;
  localparam int CROSS_SQUARE_BITS = 20;
  localparam int PHASE_TERM_BITS = 23;
  localparam int PRODUCT_BITS = 20;
  localparam int DECISION_BITS = 5;
  localparam int WEIGHT_BITS = 6;
  localparam int STATE_COUNT_BITS = 3;

  // Grid multiples H, 3H, 5H and 7H, with a grid step of 0 taken as 1
  typedef struct packed {
    logic [4:0] one;
    logic [6:0] three;
    logic [7:0] five;
    logic [7:0] seven;
  } grid_multiples_t;

  function automatic grid_multiples_t grid_multiples(input logic [GRID_BITS-1:0] grid);
    logic [GRID_BITS-1:0] step;
    grid_multiples_t multiples;
    step = (grid == '0) ? GRID_BITS'(1) : grid;
    multiples.one = step;
    multiples.three = {1'b0, step, 1'b0} + 7'(step);
    multiples.five = {1'b0, step, 2'b0} + 8'(step);
    multiples.seven = {step, 3'b0} - 8'(step);
    return multiples;
  endfunction

  // Ring of a sliced point from the magnitude indices (|a| = 2j + 1) of both dimensions
  function automatic logic [3:0] ring_index(input logic [1:0] magnitude_i, input logic [1:0] magnitude_q);
    logic [1:0] low;
    logic [1:0] high;
    low = (magnitude_i < magnitude_q) ? magnitude_i : magnitude_q;
    high = (magnitude_i < magnitude_q) ? magnitude_q : magnitude_i;
    case ({low, high})
      4'b00_00: return 4'd0;
      4'b00_01: return 4'd1;
      4'b01_01: return 4'd2;
      4'b00_10: return 4'd3;
      4'b01_10: return 4'd4;
      4'b00_11: return 4'd5;
      4'b10_10: return 4'd5;
      4'b01_11: return 4'd6;
      4'b10_11: return 4'd7;
      default: return 4'd8;
    endcase
  endfunction

  // Magnitude index of a level index (m = 0..7, a = 2m - 7)
  function automatic logic [1:0] magnitude_index(input logic [LEVEL_BITS-1:0] level);
    return level[2] ? level[1:0] : ~level[1:0];
  endfunction

endpackage
